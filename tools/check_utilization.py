#!/usr/bin/env python3
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%\s*$")


def fail(message):
    print(f"utilization check failed: {message}")
    sys.exit(1)


def log_section(path):
    lines = path.read_text(errors="replace").splitlines()
    starts = [i for i, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not starts:
        fail(f"{path}: no device utilisation section")
    # the last section is the one after packing
    resources = {}
    for line in lines[starts[-1] + 1:]:
        if not line.strip() or line.strip() == "Info:":
            break
        match = LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line in the utilisation section: {line.strip()!r}")
        resources[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not resources:
        fail(f"{path}: the utilisation section is empty")
    return resources


def report_section(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    utilization = report.get("utilization")
    if not utilization:
        fail(f"{path}: no utilization in the report")
    try:
        return {name: (int(entry["used"]), int(entry["available"])) for name, entry in utilization.items()}
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: unreadable utilization entry")


def main():
    if len(sys.argv) != 3:
        print("usage: check_utilization.py PACK_LOG REPORT_JSON")
        sys.exit(2)
    log, report = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (log, report):
        if not path.is_file():
            fail(f"no {path}")

    resources = log_section(log)
    if report_section(report) != resources:
        fail(f"the log and {report} give different figures")

    # logic cells and block RAMs first, then every other resource in use
    main_resources = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO"]
    missing = [name for name in main_resources if name not in resources]
    if missing:
        fail(f"no figure for {', '.join(missing)}")
    order = main_resources + sorted(name for name, (used, _) in resources.items()
                                    if used and name not in main_resources)
    over = []
    print(f"{'resource':16} {'used':>7} {'device':>7} {'share':>6}")
    for name in order:
        used, available = resources[name]
        share = 100.0 * used / available if available else 0.0
        print(f"{name:16} {used:7d} {available:7d} {share:5.1f}%")
        if used > available:
            over.append(f"{name} {used} of {available}")

    if over:
        fail("over the device: " + ", ".join(over))
    print("utilization check passed")


if __name__ == "__main__":
    main()
