#!/usr/bin/env python3
"""Find the four scan chains of a cierzo netlist and write their lengths for the shift bench."""
import argparse
import re
import sys

CHAINS = 4
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LATCH = re.compile(r"sg13g2_dllr")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb|clkbuf)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_outputs(paths):
    """Output pins of every cell in the given Liberty files."""
    outputs = {}
    for path in paths:
        cell = pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell, pin = found.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and cell and pin and found.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    """Instances of the top module: name -> (master, {pin: net}), and net -> [(instance, pin)]."""
    with open(path) as stream:
        text = stream.read()
    body = text[text.find("module cierzo_chip"):]
    if not body:
        fail(f"{path} holds no module cierzo_chip")
    instances, loads = {}, {}
    for statement in body.split(";")[1:]:
        found = STATEMENT.match(statement)
        if not found or found.group(1) in KEYWORDS:
            continue
        master, name, pins = found.group(1), net_name(found.group(2)), found.group(3)
        wiring = {pin: net_name(net) for pin, net in CONNECTION.findall(pins) if net.strip()}
        instances[name] = (master, wiring)
        for pin, net in wiring.items():
            loads.setdefault(net, []).append((name, pin))
    if not instances:
        fail(f"no instances read from {path}")
    return instances, loads


def driver(net, instances, loads, outputs):
    found = [(name, pin) for name, pin in loads.get(net, []) if pin in outputs.get(instances[name][0], ())]
    if len(found) != 1:
        fail(f"net {net} has {len(found)} drivers")
    return found[0]


def trace(chain, instances, loads, outputs):
    """Walk back from the scan-out mux to the scan-in pad: flops from head to tail, lockup latches, inversion."""
    mux = f"u_core.g_scan_out[{chain}].u_scan_mux.u_mux"
    if mux not in instances:
        fail(f"no scan-out mux {mux}")
    head = f"u_pad_hi_data{chain}"
    net = instances[mux][1].get("A1")
    flops, latches, inverted, seen = [], 0, False, set()
    while True:
        if net is None:
            fail(f"chain {chain} has an open scan input after {flops[-1] if flops else mux}")
        name, pin = driver(net, instances, loads, outputs)
        if name in seen:
            fail(f"chain {chain} runs in a loop at {name}")
        seen.add(name)
        master, wiring = instances[name]
        if name == head and pin == "p2c":
            break
        if SCAN_FLOP.match(master) and pin == "Q":
            flops.append(name)
            net = wiring.get("SCD")
        elif LATCH.match(master):
            latches += 1
            net = wiring.get("D")
        elif BUFFER.match(master):
            net = wiring.get("A")
        elif INVERTER.match(master):
            inverted = not inverted
            net = wiring.get("A")
        else:
            fail(f"chain {chain} passes through {name} ({master}) on pin {pin}")
    flops.reverse()
    return flops, latches, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chain lengths")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.liberty)
    instances, loads = read_netlist(args.netlist)
    chains = [trace(chain, instances, loads, outputs) for chain in range(CHAINS)]

    # every scan flop must sit on a chain, or the shift leaves it untested
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    on_chains = [flop for flops, _, _ in chains for flop in flops]
    if len(on_chains) != len(set(on_chains)):
        fail("a flop sits on two chains")
    missing = sorted(scan_flops - set(on_chains))
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")

    with open(args.report, "w") as report:
        report.write("chain  flops  lockups  inverted  first flop  last flop\n")
        for chain, (flops, latches, inverted) in enumerate(chains):
            report.write(f"{chain}  {len(flops)}  {latches}  {int(inverted)}  {flops[0]}  {flops[-1]}\n")
        report.write(f"total  {len(on_chains)}\n")
    lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
    inversions = ", ".join(str(int(inverted)) for _, _, inverted in chains)
    with open(args.header, "w") as header:
        header.write(f"localparam int SCAN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        header.write(f"localparam bit SCAN_INVERTED [{CHAINS}] = '{{{inversions}}};\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
