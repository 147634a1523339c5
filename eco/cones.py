#!/usr/bin/env python3
"""Functional patch for a routed database from two synthesized netlists.

Synthesis of a changed RTL restructures logic far from the change, so cones are compared by function, not by
structure. The first step writes the old netlist with a stub for each register that only the new one has, so
that the equivalence checker can pair every register by name and list each register, macro and pad input
whose next state or value differs. The second step reads that list and copies the new cone of each such pin
whole, down to register and macro outputs, as edits for the layout tool: new gates, new nets, and the pin
that the cone now drives. Input pins of new registers are joined where an old register's same pin meets the
same signal, found by simulating both netlists from the same random leaf values, so that new flops hang on
the leaves of the existing clock, reset and scan enable trees.
"""

import argparse
import hashlib
import random
import re
import sys

sys.setrecursionlimit(1000000)

BOUNDARY = re.compile(r"^(sg13g2_s?dfrbp|sg13g2_s?dfrbpq|sg13g2_dl|sg13g2_s?lgcp|sg13g2_IOPad|RM_IHPSG13|cierzo_afe)")
TIES = {"sg13g2_tielo": ("L_LO", "0"), "sg13g2_tiehi": ("L_HI", "1")}
SCAN_MASTER = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
# pins that a register's sibling can lend its net for: clock, reset and scan enable trees, and a clock gate's
# enable, which gets a cone of its own where no old gate meets the same signal
TREE_PINS = {"CLK", "RESET_B", "SCE", "GATE", "GATE_N"}


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
                directions[macro][pin] = "INOUT"
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# Liberty functions as small expression trees: ("var", NAME), ("const", 0 or 1), ("not", X), (OP, X, Y)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = sum_of()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_of():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = xor_of()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_of())
        return node

    def sum_of():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = sum_of()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path, errors="replace"):
        match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Random words for a leaf: one 64-bit word for each bias, the same biases for every leaf, so that a decode of
# many inputs meets all of them high or all low in some word.
WORDS = 64
MASK = (1 << (64 * WORDS)) - 1


def leaf_value(key):
    generator = random.Random(hashlib.sha1(key.encode()).digest())
    value = 0
    for word in range(WORDS):
        depth = word % 12
        bits = generator.getrandbits(64)
        for _ in range(depth // 2):
            if depth % 2:
                bits |= generator.getrandbits(64)
            else:
                bits &= generator.getrandbits(64)
        value |= bits << (64 * word)
    return value


def exhaustive_equal(first, first_net, second, second_net, functions, limit=22):
    """Whether two nets agree on every assignment of their leaves, or None past limit leaves."""
    leaves = sorted(first.support(first_net) | second.support(second_net))
    if len(leaves) > limit:
        return None
    patterns = 1 << len(leaves)
    mask = (1 << patterns) - 1
    columns = {}
    for index, key in enumerate(leaves):
        column = ((1 << (1 << index)) - 1) << (1 << index)
        length = 2 << index
        while length < patterns:
            column |= column << length
            length *= 2
        columns[key] = column & mask
    salt = "exhaustive:"
    leaf = lambda key: columns.get(key[len(salt):], 0)
    try:
        return (first.value(first_net, functions, salt, leaf, mask)
                == second.value(second_net, functions, salt, leaf, mask))
    finally:
        first.salted.pop(salt, None)
        second.salted.pop(salt, None)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+|[(){}.,;\[\]:]|\S")


def name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.ports = set()
        text = open(path).read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in body.split(";\n"):
            statement = statement.strip()
            if not statement:
                continue
            tokens = TOKEN.findall(statement)
            keyword = tokens[0]
            if keyword in ("input", "output", "inout"):
                width = 1
                if tokens[1] == "[":
                    high, low = int(tokens[2]), int(tokens[4])
                    self.ports.update(f"{tokens[6]}[{bit}]" for bit in range(low, high + 1))
                    if keyword == "input":
                        for bit in range(low, high + 1):
                            self.drivers[f"{tokens[6]}[{bit}]"] = ("port", f"{tokens[6]}[{bit}]")
                else:
                    self.ports.add(name(tokens[1]))
                    if keyword == "input":
                        self.drivers[name(tokens[1])] = ("port", name(tokens[1]))
                continue
            if keyword == "wire":
                continue
            if keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:120]}")
            master, instance = keyword, name(tokens[1])
            pins = {}
            position = 2
            while position < len(tokens):
                if tokens[position] == "." and position + 1 < len(tokens):
                    pin = tokens[position + 1]
                    depth = 0
                    expression = []
                    position += 2
                    while position < len(tokens):
                        token = tokens[position]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                position += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(token)
                        position += 1
                    bits = [name(token) for token in expression if token not in "{},"]
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    elif len(bits) > 1:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position += 1
            self.instances[instance] = (master, pins)
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise SystemExit(f"{path}: no LEF view of {master}")
            for pin, net in pins.items():
                base = pin.split("[")[0] if pin not in pin_directions else pin
                direction = pin_directions.get(pin, pin_directions.get(base))
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.directions = directions
        self.values = {}
        self.salted = {}

    def boundary(self, instance):
        return BOUNDARY.match(self.instances[instance][0]) is not None

    def inputs(self, instance):
        master, pins = self.instances[instance]
        directions = self.directions[master]
        return sorted((pin, net) for pin, net in pins.items()
                      if directions.get(pin, directions.get(pin.split("[")[0])) != "OUTPUT")

    def value(self, net, functions, salt="", leaf=None, mask=None):
        """Simulated value of a net, evaluated through combinational gates back to leaves. Another salt draws
        other random leaf values, with a cache of their own; leaf and mask give leaf values of one's own."""
        if salt:
            keep = self.values
            self.values = self.salted.setdefault(salt, {})
            try:
                return self.value_unsalted(net, functions, salt, leaf, mask)
            finally:
                self.values = keep
        return self.value_unsalted(net, functions, salt, leaf, mask)

    def support(self, net):
        """The leaves that a net's value depends on, as keys of leaf_value."""
        leaves = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "port":
                leaves.add(f"port:{current}")
                continue
            instance, pin = driver
            if self.instances[instance][0] in TIES:
                continue
            if self.boundary(instance):
                leaves.add(f"leaf:{instance}/{pin}")
                continue
            stack.extend(input_net for _, input_net in self.inputs(instance))
        return leaves

    def value_unsalted(self, net, functions, salt, leaf=None, mask=None):
        leaf = leaf or leaf_value
        mask = MASK if mask is None else mask
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "port":
                self.values[current] = leaf(f"{salt}port:{current}")
                stack.pop()
                continue
            instance, pin = driver
            master = self.instances[instance][0]
            if master in TIES:
                self.values[current] = mask if TIES[master][1] == "1" else 0
                stack.pop()
                continue
            if self.boundary(instance):
                self.values[current] = leaf(f"{salt}leaf:{instance}/{pin}")
                stack.pop()
                continue
            waiting = [input_net for _, input_net in self.inputs(instance) if input_net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {input_pin: self.values[input_net] for input_pin, input_net in self.inputs(instance)}
            for output_pin, output_net in self.instances[instance][1].items():
                tree = functions.get(master, {}).get(output_pin)
                if self.directions[master].get(output_pin) != "OUTPUT":
                    continue
                if tree is None:
                    raise SystemExit(f"no Liberty function for {master}/{output_pin}")
                self.values[output_net] = evaluate(tree, inputs, mask)
            stack.pop()
        return self.values[net]


POINT_PINS = {"data": "D", "clear": "RESET_B", "clock": "CLK"}


def register_renames(old, new):
    """New registers that are old ones under another mapping suffix ($_DFF_PN0_ against $_DFFE_PN0P_, say)."""
    def base(instance):
        return instance.split("$_")[0]

    gone = {}
    for instance in set(old.instances) - set(new.instances):
        if old.boundary(instance):
            gone.setdefault(base(instance), []).append(instance)
    renames = {}
    for instance in sorted(set(new.instances) - set(old.instances)):
        candidates = gone.get(base(instance), [])
        if new.boundary(instance) and len(candidates) == 1 and "$_" in instance:
            renames[instance] = candidates[0]
    return renames


def rename_registers(netlist, renames):
    for new_name, old_name in renames.items():
        netlist.instances[old_name] = netlist.instances.pop(new_name)
    for table in (netlist.drivers,):
        for net, (instance, pin) in list(table.items()):
            if instance in renames:
                table[net] = (renames[instance], pin)
    for net, loads in netlist.loads.items():
        netlist.loads[net] = [(renames.get(instance, instance), pin) for instance, pin in loads]


def stub(master, instance):
    return (f"  {master} \\{instance}  (\n    .D(1'b0),\n    .CLK(clk_core),\n    .RESET_B(rst_n),\n"
            f"    .Q()\n  );\n")


def removed_registers(old, new):
    return sorted(instance for instance in set(old.instances) - set(new.instances)
                  if old.boundary(instance) and old.instances[instance][0] in SCAN_MASTER)


def write_candidate(path, old, new, renames, candidate):
    """The new netlist with each renamed register under its old name and a stub of each removed one."""
    text = open(path).read()
    for new_name, old_name in renames.items():
        token = "\\" + new_name + " "
        if text.count(token) != 1:
            raise SystemExit(f"{path}: register {new_name} is named {text.count(token)} times")
        text = text.replace(token, "\\" + old_name + " ")
    removed = removed_registers(old, new)
    end = text.rindex("endmodule")
    text = text[:end] + "".join(stub(old.instances[instance][0], instance) for instance in removed) + text[end:]
    with open(candidate, "w") as output:
        output.write(text)
    print(f"candidate: {len(renames)} registers take their old names, {len(removed)} removed ones stubbed")


def write_golden(path, old, new, golden):
    """The old netlist with a stub of each new register, on constant data and the chip's clock and reset."""
    text = open(path).read()
    stubs = []
    for instance in sorted(set(new.instances) - set(old.instances)):
        master, pins = new.instances[instance]
        if master not in SCAN_MASTER:
            continue
        stubs.append(stub(master, instance))
    end = text.rindex("endmodule")
    with open(golden, "w") as output:
        output.write(text[:end] + "".join(stubs) + text[end:])
    print(f"golden: {len(stubs)} new registers stubbed")


def changed_points(path, new, removed):
    """Register and macro pins that the checker found different or could not decide, one a line."""
    points = []
    for line in open(path):
        words = line.split()
        if words and (words[0] in removed or line.strip().rpartition("/")[0] in removed
                      or line.strip().rpartition(":")[0] in removed):
            continue
        if len(words) == 2 and words[0] in new.instances and words[1] in POINT_PINS:
            pin = POINT_PINS[words[1]]
            if pin == "D" and "GATE" in new.instances[words[0]][1]:
                pin = "GATE"
            points.append((words[0], pin))
            continue
        for separator in ("/", ":", "."):
            instance, _, pin = line.strip().rpartition(separator)
            if instance in new.instances and pin in new.instances[instance][1]:
                points.append((instance, pin))
                break
        else:
            raise SystemExit(f"{path}: can't place the point '{line.strip()}' in the new netlist")
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--golden", help="write the old netlist with stubs for the new registers here, and stop")
    parser.add_argument("--candidate", help="with --golden, write the new netlist with renamed registers here")
    parser.add_argument("--points", help="the pins that the equivalence checker left on that netlist and the new one")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--liberty")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--edits")
    parser.add_argument("--report")
    parser.add_argument("--reuse", metavar="NETLIST",
                        help="the start database's own netlist: a new cone takes a net from one of its gates wherever "
                             "that gate computes the same function")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    renames = register_renames(old, new)
    rename_registers(new, renames)
    if args.golden:
        if args.candidate is None:
            parser.error("--candidate is needed with --golden")
        write_candidate(args.new, old, new, renames, args.candidate)
        write_golden(args.old, old, new, args.golden)
        return
    for option in ("points", "def_file", "liberty", "edits", "report"):
        if getattr(args, option) is None:
            parser.error(f"--{option.replace('_file', '')} is needed to write the edits")

    # instances of the database
    placed = set()
    in_components = False
    for line in open(args.def_file):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.startswith("    - "):
            placed.add(line.split()[1].replace("\\", ""))

    # boundary instances in both, and those that came or went
    old_boundary = {instance for instance in old.instances if old.boundary(instance)}
    new_boundary = {instance for instance in new.instances if new.boundary(instance)}
    added = sorted(new_boundary - old_boundary)
    removed = removed_registers(old, new)
    others = sorted(old_boundary - new_boundary - set(removed))
    missing = sorted(instance for instance in new_boundary & old_boundary if instance not in placed)
    if others:
        raise SystemExit("macros, latches or clock gates removed by the change, not handled: " + " ".join(others[:10]))
    if any(instance not in placed for instance in removed):
        raise SystemExit("removed registers missing from the database: "
                         + " ".join(instance for instance in removed if instance not in placed)[:300])
    if missing:
        raise SystemExit("boundary instances missing from the database: " + " ".join(missing[:10]))
    for instance in added:
        if new.instances[instance][0] not in SCAN_MASTER:
            raise SystemExit(f"new boundary instance {instance} of {new.instances[instance][0]} is not a register")

    # roots whose cone changed, as the equivalence checker found them
    functions = liberty_functions(args.liberty)
    changed = []
    for instance, pin in changed_points(args.points, new, set(removed)):
        if instance in added:
            continue
        net = new.instances[instance][1].get(pin)
        if net is None:
            raise SystemExit(f"{instance} has no pin {pin} in the new netlist")
        changed.append((instance, pin, net))
    roots = changed + [(instance, pin, net) for instance in added for pin, net in new.inputs(instance)]

    # old register pins on the clock, reset and scan enable trees, by the signal they meet
    siblings = {}
    for instance in sorted(old_boundary):
        for pin, net in old.inputs(instance):
            if pin in TREE_PINS:
                siblings.setdefault((pin, old.value(net, functions)), []).append(instance)

    # new cone gates, from the roots back to register, macro and pad outputs
    gates = {}
    nets = {}
    ties = set()
    lines = []

    # Gate outputs of the start database by simulated value, for a cone that keeps most of the old logic and
    # only gates its end. The database's own netlist gives them, since its gates are not the synthesized
    # netlist's. A value shared by several nets goes to the first gate by name, and constants are left to tie
    # cells.
    reusable = {}
    if args.reuse:
        final = Netlist(args.reuse, directions)
        for net, driver in sorted(final.drivers.items(), key=lambda item: item[1]):
            instance, pin = driver
            if instance == "port" or instance not in placed or "[" in instance or final.boundary(instance) \
                    or final.instances[instance][0] in TIES:
                continue
            value = final.value(net, functions)
            if value not in (0, MASK):
                reusable.setdefault(value, (instance, pin))
    reused = set()

    def source(net):
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port":
            raise SystemExit(f"cone reaches the port or open net {net}, not handled")
        instance, pin = driver
        master = new.instances[instance][0]
        if master in TIES:
            ties.add(TIES[master][1])
            return f"tie {TIES[master][1]}"
        if new.boundary(instance):
            if instance in added:
                return f"net {{{nets.setdefault(net, f'{args.prefix}_net_{len(nets)}')}}}"
            return f"pin {{{instance}}} {pin}"
        if instance not in gates and reusable:
            match = reusable.get(new.value(net, functions))
            # Random values can meet by chance where a compare or a decode is seldom true (with one draw, 4 of
            # ECO 2's 344 matches were false, and with nine one more, wrong in 72 of the 4 million states of
            # its 22 leaves). A match on up to 22 leaves must hold on all their values, a wider one over eight
            # more draws. The equivalence check of the finished layout stays the proof.
            exact = False
            if match:
                old_net = final.instances[match[0]][1][match[1]]
                exact = exhaustive_equal(final, old_net, new, net, functions)
                if exact is None:
                    exact = all(final.value(old_net, functions, f"draw{draw}:")
                                == new.value(net, functions, f"draw{draw}:") for draw in range(8))
            if exact:
                reused.add(match)
                return f"pin {{{match[0]}}} {match[1]}"
        if instance not in gates:
            gates[instance] = f"{args.prefix}_gate_{len(gates)}"
            lines.append(f"eco_gate {{{gates[instance]}}} {master}")
            for output_pin, output_net in new.instances[instance][1].items():
                if directions[master].get(output_pin) == "OUTPUT":
                    net_name = nets.setdefault(output_net, f"{args.prefix}_net_{len(nets)}")
                    lines.append(f"eco_connect {{{gates[instance]}}} {output_pin} net {{{net_name}}}")
            for input_pin, input_net in new.inputs(instance):
                lines.append(f"eco_connect {{{gates[instance]}}} {input_pin} {source(input_net)}")
        return f"net {{{nets[net]}}}"

    # The database keeps the brackets of a name escaped, as the DEF writes them.
    for instance in removed:
        lines.append(f"eco_remove_flop {{{instance.replace('[', chr(92) + '[').replace(']', chr(92) + ']')}}}")
    for instance in added:
        master = new.instances[instance][0]
        escaped = instance.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"eco_flop {{{escaped}}} {SCAN_MASTER[master]}")
        for pin, net in new.instances[instance][1].items():
            if directions[master].get(pin) == "OUTPUT":
                net_name = nets.setdefault(net, f"{args.prefix}_net_{len(nets)}")
                lines.append(f"eco_connect {{{escaped}}} {pin} net {{{net_name}}}")
    for instance, pin, net in roots:
        found = siblings.get((pin, new.value(net, functions))) if pin in TREE_PINS else None
        if instance in added:
            instance = instance.replace("[", "\\[").replace("]", "\\]")
        if found:
            lines.append(f"eco_root {{{instance}}} {pin} sibling {{{' '.join('{' + s + '}' for s in found)}}}")
        elif pin in TREE_PINS and pin != "GATE":
            raise SystemExit(f"{instance}/{pin} meets a signal that no old register's {pin} meets")
        else:
            lines.append(f"eco_root {{{instance}}} {pin} {source(net)}")

    with open(args.edits, "w") as edits:
        edits.write(f"# generated by eco/cones.py from {args.old} and {args.new}\n")
        edits.write("\n".join(lines) + "\n")

    masters = {}
    for instance in gates:
        masters[new.instances[instance][0]] = masters.get(new.instances[instance][0], 0) + 1
    with open(args.report, "w") as report:
        report.write(f"changed register and macro pins: {len(changed)}\n")
        for instance, pin, _ in changed:
            report.write(f"  changed {instance}/{pin}\n")
        report.write(f"removed registers: {len(removed)}\n")
        for instance in removed:
            report.write(f"  removed {instance}\n")
        report.write(f"new registers: {len(added)}\n")
        for instance in added:
            report.write(f"  new {instance} {new.instances[instance][0]}\n")
        report.write(f"gates copied: {len(gates)}\n")
        for master, count in sorted(masters.items()):
            report.write(f"  {master} {count}\n")
        report.write(f"ties: {' '.join(sorted(ties)) or 'none'}\n")
        if args.reuse:
            report.write(f"old gate outputs reused: {len(reused)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
