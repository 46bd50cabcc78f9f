#!/usr/bin/env python3
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_timing import CLOCKS, FREQUENCY, clock_name, last_block  # noqa: E402

HEADER = re.compile(r"Critical path report for clock '([^']+)' \((\w+) -> (\w+)\)")
STEP = re.compile(r"Info:\s+(clk-to-q|routing|logic|setup)\s+([\d.]+)\s+([\d.]+) (Source|Net) (\S+)(?: \((\d+),(\d+)\) -> \((\d+),(\d+)\))?")
TOTAL = re.compile(r"Info: ([\d.]+) ns logic, ([\d.]+) ns routing")


def unit(name):
    """hierarchy prefix of a cell, down to two levels"""
    return ".".join(name.split(".")[:3]) if "." in name else name.split("_")[0]


def main():
    if len(sys.argv) != 2:
        print("usage: path_summary.py PNR_LOG")
        return 2
    lines = open(sys.argv[1]).read().splitlines()
    targets = {}
    for match in last_block(lines, FREQUENCY):
        name = clock_name(match.group(1))
        if name:
            targets[name] = (float(match.group(2)), float(match.group(4)))
    if not targets:
        print("FAIL no clock summary in the log")
        return 1

    # the last report of each clock, rising to rising edge only
    reports = {}
    for index, line in enumerate(lines):
        header = HEADER.search(line)
        if header and header.group(2) == "posedge" and header.group(3) == "posedge":
            name = clock_name(header.group(1))
            if name:
                reports[name] = index

    print(f"{'clock':7s} {'MHz':>6s} {'margin':>6s} {'logic':>6s} {'route':>6s}  longest net and path ends")
    for name, _ in sorted(set(CLOCKS.values()), key=lambda item: item[0]):
        if name not in targets:
            print(f"{name:7s} no routed frequency")
            continue
        achieved, target = targets[name]
        margin = 100.0 * (achieved - target) / target
        if name not in reports:
            print(f"{name:7s} {achieved:6.1f} {margin:5.1f}% no path report")
            continue
        source = sink = None
        longest = (0.0, "", None)
        logic = routing = None
        for line in lines[reports[name] + 1:]:
            total = TOTAL.search(line)
            if total:
                logic, routing = float(total.group(1)), float(total.group(2))
                break
            step = STEP.search(line)
            if not step:
                continue
            if step.group(4) == "Source":
                source = source or step.group(5)
                sink = step.group(5)
            if step.group(1) == "routing" and float(step.group(2)) > longest[0]:
                ends = step.groups()[5:9]
                longest = (float(step.group(2)), step.group(5), ends)
        if logic is None:
            print(f"{name:7s} {achieved:6.1f} {margin:5.1f}% unparsed path report")
            continue
        hop = ""
        if longest[2] and longest[2][0] is not None:
            hop = f"({longest[2][0]},{longest[2][1]})->({longest[2][2]},{longest[2][3]})"
        print(f"{name:7s} {achieved:6.1f} {margin:5.1f}% {logic:6.2f} {routing:6.2f}  "
              f"{longest[0]:.2f} ns {hop} {unit(source)} -> {unit(sink)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
