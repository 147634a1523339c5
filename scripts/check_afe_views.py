#!/usr/bin/env python3
"""AFE views: rebuilt unchanged by their generators, and afe_ref a digital input in every view."""

import argparse
import pathlib
import re
import sys

VIEWS = ["cierzo_afe.lef", "cierzo_afe_slow.lib", "cierzo_afe_typ.lib", "cierzo_afe_fast.lib"]


def lef_pin(text, name):
    block = re.search(r"^  PIN " + re.escape(name) + r"\n(.*?)^  END " + re.escape(name) + r"\n", text, re.M | re.S)
    if not block:
        return None
    direction = re.search(r"DIRECTION (\w+) ;", block.group(1))
    use = re.search(r"USE (\w+) ;", block.group(1))
    layers = re.findall(r"LAYER (\w+) ;", block.group(1))
    return (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", layers)


def liberty_direction(text, name):
    block = re.search(r"pin \(" + re.escape(name) + r"\) \{(.*?)\}", text, re.S)
    if not block:
        return None
    direction = re.search(r"direction : (\w+) ;", block.group(1))
    return direction.group(1) if direction else None


def model_direction(text, name):
    port = re.search(r"^\s*(input|output|inout)\s+wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*[,)]", text, re.M)
    return port.group(1) if port else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the committed views and model")
    parser.add_argument("--rebuilt", required=True, help="folder of the same views written by the generators")
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    rebuilt = pathlib.Path(args.rebuilt)
    faults = []

    # generators
    for view in VIEWS:
        committed, fresh = views / view, rebuilt / view
        if not committed.is_file() or not fresh.is_file():
            faults.append(f"{view}: missing in {committed.parent if not committed.is_file() else fresh.parent}")
        elif committed.read_bytes() != fresh.read_bytes():
            faults.append(f"{view}: differs from its generator's output")

    # the reference pin
    lef = (views / "cierzo_afe.lef").read_text() if (views / "cierzo_afe.lef").is_file() else ""
    pin = lef_pin(lef, "afe_ref")
    if pin is None:
        faults.append("cierzo_afe.lef: no pin afe_ref")
    else:
        direction, use, layers = pin
        if direction != "INPUT" or use == "ANALOG" or any(layer.startswith("Top") for layer in layers):
            faults.append(f"cierzo_afe.lef: afe_ref is {direction} {use} on {', '.join(layers)}, not a digital input")
    for view in VIEWS[1:]:
        path = views / view
        direction = liberty_direction(path.read_text(), "afe_ref") if path.is_file() else None
        if direction != "input":
            faults.append(f"{view}: afe_ref is {direction}, not an input")
    model = views / "cierzo_afe_model.sv"
    direction = model_direction(model.read_text(), "afe_ref") if model.is_file() else None
    if direction != "input":
        faults.append(f"cierzo_afe_model.sv: afe_ref is {direction}, not an input")

    for fault in faults:
        print(f"AFE views: {fault}")
    print(f"AFE views: {'FAIL' if faults else 'PASS'}, {len(VIEWS)} views compared with their generators")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
