#!/usr/bin/env python3
import json
import sys

ASYNCHRONOUS = {"$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"}
SYNCHRONOUS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}


def fail(message):
    print(f"synchronous source check failed: {message}")
    sys.exit(1)


def parse_arguments(arguments):
    if len(arguments) < 3 or arguments[1] != "--synchronous":
        fail("usage: check_sync_sources.py NETLIST --synchronous NAME... [--not-reset-by NET NAME...]")
    netlist, synchronous, not_reset = arguments[0], [], []
    index = 2
    while index < len(arguments) and arguments[index] != "--not-reset-by":
        synchronous.append(arguments[index])
        index += 1
    if index < len(arguments):
        if index + 2 >= len(arguments):
            fail("--not-reset-by needs a net and at least one register")
        net = arguments[index + 1]
        not_reset = [(net, name) for name in arguments[index + 2:]]
    if not synchronous:
        fail("no register named after --synchronous")
    return netlist, synchronous, not_reset


# yosys writes attributes as binary strings, or as integers
def attribute_set(value):
    text = str(value)
    return int(text, 2 if set(text) <= {"0", "1"} else 10) != 0


def load_top(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    tops = [module for module in design.get("modules", {}).values()
            if attribute_set(module.get("attributes", {}).get("top", 0))]
    if len(tops) != 1:
        fail(f"{path}: expected one flattened top module, found {len(tops)}")
    return tops[0]


def main():
    path, synchronous, not_reset = parse_arguments(sys.argv[1:])
    top = load_top(path)
    nets = top.get("netnames", {})

    # flip-flop driving each bit
    drivers = {}
    for name, cell in top.get("cells", {}).items():
        kind = cell.get("type", "")
        if kind in ASYNCHRONOUS or kind in SYNCHRONOUS:
            for bit in cell["connections"].get("Q", []):
                drivers[bit] = (name, cell)

    def registers(name):
        if name not in nets:
            fail(f"{path}: no net named {name}")
        found = []
        for bit in nets[name]["bits"]:
            if bit not in drivers:
                fail(f"{name}: bit {bit} is driven by no flip-flop")
            if drivers[bit] not in found:
                found.append(drivers[bit])
        return found

    errors = []
    for name in synchronous:
        asynchronous = [(cell_name, cell["type"]) for cell_name, cell in registers(name)
                        if cell["type"] in ASYNCHRONOUS]
        if asynchronous:
            errors.append(f"{name} has an asynchronous set or reset ({asynchronous[0][1]} {asynchronous[0][0]})")
        else:
            print(f"{name}: {len(nets[name]['bits'])} bits, no asynchronous reset")

    for net, name in not_reset:
        if net not in nets:
            fail(f"{path}: no net named {net}")
        reset_bits = set(nets[net]["bits"])
        reset_by = [(cell_name, cell["type"], port) for cell_name, cell in registers(name)
                    if cell["type"] in ASYNCHRONOUS
                    for port in ("ARST", "CLR", "SET", "AD", "ALOAD")
                    if reset_bits & set(cell["connections"].get(port, []))]
        if reset_by:
            errors.append(f"{name} is reset by {net} ({reset_by[0][1]} {reset_by[0][0]}, port {reset_by[0][2]})")
        else:
            print(f"{name}: {len(nets[name]['bits'])} bits, not reset by {net}")

    for error in errors:
        print(f"synchronous source check: {error}")
    if errors:
        fail(f"{len(errors)} of {len(synchronous) + len(not_reset)} registers")
    print(f"synchronous source check passed: {len(synchronous) + len(not_reset)} registers")


if __name__ == "__main__":
    main()
