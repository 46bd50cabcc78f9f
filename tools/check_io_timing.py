#!/usr/bin/env python3
import re
import sys

from check_timing import CLOCKS, DELAY, clock_name, last_block

USAGE = "usage: check_io_timing.py INTERFACE_RST PNR_LOG [PNR_LOG ...]"
CELLS = ("IDDRX2F", "IDDRX1F", "ODDRX1F")

OUTPUT_ROW = re.compile(r"^(\S+)\s{2,}(\S+)\s{2,}([\d.]+) ns\s")
CELL_ROW = re.compile(r"^(\S+)\s{2,}(" + "|".join(CELLS) + r")\b")
PIN = re.compile(r"pin '(.+?)' constrained to Bel '([^']+)'")
FEEDS = re.compile(r"Info: (\S+) feeds TRELLIS_IO (\S+), removing")
IOLOGIC = re.compile(r"IOLOGIC component (\S+) connected to PIO Bel (\S+)")
REPORT = re.compile(r"Critical path report for cross-domain path '(posedge|negedge) (\S+)' -> '<async>'")
SINK = re.compile(r"Sink (\S+)")

# nextpnr prints these only for clocks it takes as related, or for clock
# networks with routed skew; the hold arithmetic of the design assumes neither
RELATED = re.compile(r"clk-to-clk|clk-skew|Clock to clock delay|Hold/min time violation")


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_rules(path):
    """routed output limits and pins that must be registered in their I/O cell"""
    known = {name for name, _ in CLOCKS.values()}
    outputs, registered = [], []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = OUTPUT_ROW.match(line)
            if match and match.group(1) in known:
                outputs.append((match.group(1), match.group(2), float(match.group(3))))
                continue
            match = CELL_ROW.match(line)
            if match:
                registered.append((match.group(1), match.group(2)))
    return outputs, registered


def port_names(lines):
    """top-level port of each pad cell that the design instantiates itself"""
    ports = {}
    for line in lines:
        match = FEEDS.search(line)
        if match:
            ports[match.group(2)] = match.group(1)
    return ports


def port_of(name, ports):
    """pad cell or pad pin in the log, named by its top-level port"""
    if name.endswith("$tr_io"):
        return name[:-len("$tr_io")]
    cell, dot, pin = name.rpartition(".")
    if dot and cell in ports:
        return ports[cell] + "." + pin
    return ports.get(name, name)


def output_paths(lines, ports):
    """worst register-to-pad path of each clock: clock, delay and endpoint"""
    sinks = {}
    current = None
    for line in lines:
        match = REPORT.search(line)
        if match:
            current = clock_name(match.group(2))
            sinks[current] = None
            continue
        if current is not None:
            match = SINK.search(line)
            if match:
                sinks[current] = port_of(match.group(1).replace("$tr_io", ""), ports)
            elif not line.startswith("Info:") or "Critical path report" in line:
                current = None
    paths = []
    for match in last_block(lines, DELAY):
        if match.group(4) is None:
            name = clock_name(match.group(2))
            paths.append((name, float(match.group(5)), sinks.get(name)))
    return paths


def check_log(path, outputs, registered):
    failures = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    print(f"log {path}")
    if not any("Program finished normally" in line for line in lines):
        failures.append("the log does not end normally")

    # register to pad paths
    ports = port_names(lines)
    paths = output_paths(lines, ports)
    if not paths:
        failures.append("no register-to-pad delays in the log")
    for clock, delay, sink in paths:
        if clock is None:
            failures.append("a register-to-pad path starts on an unknown clock")
            continue
        if sink is None:
            failures.append(f"no endpoint found for the {clock} register-to-pad path")
            continue
        rows = [row for row in outputs if row[0] == clock and pattern(row[1]).match(sink)]
        if not rows:
            failures.append(f"{clock} reaches {sink}, which no budget allows")
            print(f"  output {clock:7s} {delay:6.2f} ns  {sink}  NOT BUDGETED")
            continue
        limit = rows[0][2]
        state = "ok" if delay <= limit else "OVER"
        print(f"  output {clock:7s} {delay:6.2f} ns  limit {limit:6.2f} ns  {sink}  {state}")
        if delay > limit:
            failures.append(f"{clock} to {sink} takes {delay} ns, over the {limit} ns of its budget")
    reported = {clock for clock, _, _ in paths}
    for clock, endpoint, limit in outputs:
        if clock not in reported:
            print(f"  output {clock:7s}   none  limit {limit:6.2f} ns  {endpoint}  no path")

    # pins registered in their I/O cell
    bels = {}
    for line in lines:
        match = PIN.search(line)
        if match:
            bels[port_of(match.group(1), ports)] = match.group(2)
    cells = {}
    for line in lines:
        match = IOLOGIC.search(line)
        if match:
            cells[match.group(2)] = match.group(1)
    if not bels or not cells:
        failures.append("no pin or I/O cell placement lines in the log")
    for port_pattern, cell_type in registered:
        ports = [port for port in bels if pattern(port_pattern).match(port)]
        missing = [port for port in ports if bels[port] not in cells]
        state = "ok" if ports and not missing else "FAIL"
        print(f"  {cell_type} {port_pattern:16s} {len(ports):3d} pins, {len(missing)} without an I/O cell register  {state}")
        if not ports:
            failures.append(f"no pin matches {port_pattern}")
        for port in missing:
            failures.append(f"{port} has no I/O cell register")

    # hold premise
    related = [line.strip() for line in lines if RELATED.search(line)]
    print(f"  related clocks, clock skew or hold violations: {len(related)}")
    if related:
        failures.append(f"related clocks, clock skew or a hold violation: {related[0]}")
    return failures


def main():
    if len(sys.argv) < 3:
        print(USAGE)
        return 2
    try:
        outputs, registered = read_rules(sys.argv[1])
    except OSError as error:
        print(f"FAIL cannot read {sys.argv[1]}: {error}")
        return 1
    failures = []
    if not outputs or not registered:
        failures.append(f"no output limits or registered pins in {sys.argv[1]}")
    for path in sys.argv[2:]:
        failures += [f"{path}: {text}" for text in check_log(path, outputs, registered)]
    for failure in failures:
        print(f"FAIL {failure}")
    print("io timing check", "passed" if not failures else "failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
