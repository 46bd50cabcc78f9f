#!/usr/bin/env python3
import re
import sys
from pathlib import Path

LUT = re.compile(r"(  LUT4 #\(\n    \.INIT\(16'h)([0-9a-fA-F]{4})(\)\n  \) (\S+)\s+\(.*?\n  \);)", re.S)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gate_fault.py NETLIST FAULTY_NETLIST NET")
    source, target, net = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if not source.is_file():
        sys.exit(f"gate fault: no netlist {source}")
    text = source.read_text()
    output = re.compile(r"\.Z\(\\?" + re.escape(net) + r"\s*\)")

    # the lut that drives the net gets its truth table inverted
    hits = [match for match in LUT.finditer(text) if output.search(match.group(3))]
    if len(hits) != 1:
        sys.exit(f"gate fault: {len(hits)} LUT4 cells drive {net}, expected one")
    hit = hits[0]
    value = int(hit.group(2), 16)
    inverted = value ^ 0xffff
    target.write_text(text[:hit.start(2)] + f"{inverted:04x}" + text[hit.end(2):])
    print(f"gate fault: {hit.group(4)} drives {net}, INIT 16'h{value:04x} changed to 16'h{inverted:04x}")


if __name__ == "__main__":
    main()
