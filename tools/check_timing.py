#!/usr/bin/env python3
import re
import sys

# project clock names of the global nets and their targets in MHz
CLOCKS = {
    "sample_clock_left": ("sclk_l", 100.0),
    "sample_clock_right": ("sclk_r", 100.0),
    "track_clock_left": ("trk_l", 50.0),
    "track_clock_right": ("trk_r", 50.0),
    "system_clock": ("sys", 60.0),
    "machine_clock": ("mach", 40.0),
    "ethernet_clock": ("eth", 125.0),
    "rgmii_rxc": ("rx", 125.0),
    "osc_25m": ("osc", 25.0),
    "sdram_clock": ("sdr", 100.0),
}

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
DELAY = re.compile(r"Max delay (posedge|negedge) (\S+)\s+-> (?:(posedge|negedge) (\S+)|<async>)\s*:\s+([\d.]+) ns")
USAGE = "usage: check_timing.py PNR_LOG CROSSINGS_RST [--allow-fail]"
HOLD = re.compile(r"hold/min time violation|hold time violation", re.IGNORECASE)


def clock_name(net):
    base = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    if base not in CLOCKS:
        return None
    return CLOCKS[base][0]


def read_crossings(path):
    """rows of the simple table whose first two columns are clock names"""
    known = {name for name, _ in CLOCKS.values()}
    pairs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0] in known and fields[1] in known:
                pairs.setdefault((fields[0], fields[1]), []).append(" ".join(fields[2:]))
    return pairs


def last_block(lines, pattern):
    """matches of the last run of consecutive lines that match"""
    blocks, current = [], []
    for line in lines:
        match = pattern.search(line)
        if match:
            current.append(match)
        elif current and line.strip() and not line.startswith("Info: Clock "):
            blocks.append(current)
            current = []
    if current:
        blocks.append(current)
    return blocks[-1] if blocks else []


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("--")]
    allow_fail = "--allow-fail" in sys.argv
    if len(arguments) != 2:
        print(USAGE)
        return 2
    log_path, crossings_path = arguments
    try:
        lines = open(log_path).read().splitlines()
        crossings = read_crossings(crossings_path)
    except OSError as error:
        print(f"FAIL cannot read input: {error}")
        return 1

    failures = []
    if not any("Program finished normally" in line for line in lines):
        failures.append("the log does not end normally")
    if not crossings:
        failures.append(f"no crossing rows in {crossings_path}")

    # clocks
    periods = {}
    seen = set()
    for match in last_block(lines, FREQUENCY):
        net, achieved, verdict, target = match.group(1), float(match.group(2)), match.group(3), float(match.group(4))
        name = clock_name(net)
        if name is None:
            failures.append(f"clock net {net} is not a known clock")
            continue
        expected = dict(CLOCKS.values())[name]
        seen.add(name)
        periods[name] = 1000.0 / target
        state = "met" if verdict == "PASS" else "MISSED"
        print(f"clock {name:7s} target {target:6.1f} MHz  achieved {achieved:6.1f} MHz  {state}")
        if abs(target - expected) > 0.01:
            failures.append(f"clock {name} constrained to {target} MHz, the specification's is {expected}")
        if verdict != "PASS" and not allow_fail:
            failures.append(f"clock {name} misses {target} MHz ({achieved} MHz)")
    for net, (name, _) in CLOCKS.items():
        if name not in seen:
            failures.append(f"no routed frequency for clock {name} ({net})")

    # hold
    holds = [line for line in lines if HOLD.search(line)]
    print(f"hold violations reported: {len(holds)}")
    if holds:
        failures.append(f"hold violations: {holds[0].strip()}")

    # crossings
    delays = last_block(lines, DELAY)
    if not delays:
        failures.append("no cross-domain delay section in the log")
    routed = set()
    for match in delays:
        if match.group(4) is None:
            continue
        source, target, delay = clock_name(match.group(2)), clock_name(match.group(4)), float(match.group(5))
        if source is None or target is None:
            failures.append(f"crossing between unknown nets {match.group(2)} -> {match.group(4)}")
            continue
        routed.add((source, target))
        bound = min(periods.get(source, 0.0), periods.get(target, 0.0))
        listed = (source, target) in crossings
        state = "ok" if listed and delay <= bound else "FAIL"
        print(f"crossing {source:7s} -> {target:7s} {delay:5.2f} ns  bound {bound:5.2f} ns  {'listed' if listed else 'NOT LISTED'}  {state}")
        if not listed:
            failures.append(f"crossing {source} -> {target} is not in the list")
        elif delay > bound:
            failures.append(f"crossing {source} -> {target} takes {delay} ns, over {bound:.2f} ns")
    for pair in sorted(set(crossings) - routed):
        print(f"listed crossing {pair[0]} -> {pair[1]} has no routed path in this run")

    for failure in failures:
        print(f"FAIL {failure}")
    print("timing check", "passed" if not failures else "failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
