#!/usr/bin/env python3
import collections
import sys

USAGE = "usage: line_coverage.py COVERAGE_DAT... [--prefix rtl/] [--target 90]"


def points(path):
    """(file, line, count) of every line and branch point in a Verilator coverage file"""
    with open(path, encoding="latin-1") as handle:
        header = handle.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise ValueError(f"{path} is not a Verilator coverage file")
        for line in handle:
            if not line.startswith("C '"):
                continue
            key, count = line[3:].rsplit("' ", 1)
            fields = {}
            for item in key.split("\x01"):
                if "\x02" in item:
                    name, value = item.split("\x02", 1)
                    fields[name] = value
            page = fields.get("page", "")
            if not (page.startswith("v_line") or page.startswith("v_branch")):
                continue
            yield fields.get("f", ""), int(fields.get("l", "0")), int(count)


def main():
    arguments = sys.argv[1:]
    prefix, target = "rtl/", 90.0
    if "--prefix" in arguments:
        index = arguments.index("--prefix")
        prefix = arguments[index + 1]
        del arguments[index:index + 2]
    if "--target" in arguments:
        index = arguments.index("--target")
        target = float(arguments[index + 1])
        del arguments[index:index + 2]
    if not arguments:
        print(USAGE)
        return 2

    lines = collections.defaultdict(int)
    try:
        for path in arguments:
            for name, number, count in points(path):
                position = name.find(prefix)
                if position < 0:
                    continue
                key = (name[position:], number)
                lines[key] = max(lines[key], count)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if not lines:
        print(f"FAIL no line points under {prefix}")
        return 1

    per_file = collections.defaultdict(lambda: [0, 0])
    for (name, _), count in lines.items():
        per_file[name][1] += 1
        if count > 0:
            per_file[name][0] += 1
    for name in sorted(per_file):
        hit, total = per_file[name]
        print(f"{100.0 * hit / total:6.1f} %  {hit:5d} of {total:5d}  {name}")
    hit = sum(value[0] for value in per_file.values())
    total = sum(value[1] for value in per_file.values())
    share = 100.0 * hit / total
    print(f"{share:6.1f} %  {hit:5d} of {total:5d}  all, target {target:.0f} %")

    # points never reached, grouped by unit folder, with their source text
    missed = collections.defaultdict(list)
    for (name, number), count in sorted(lines.items()):
        if count == 0:
            missed[name.rsplit("/", 1)[0]].append((name, number))
    for unit in sorted(missed):
        print(f"\nmissed in {unit}: {len(missed[unit])}")
        for name, number in missed[unit]:
            try:
                with open(name, encoding="utf-8") as handle:
                    text = handle.read().splitlines()[number - 1].strip()
            except (OSError, IndexError):
                text = "(source not found)"
            print(f"  {name}:{number}  {text}")
    return 0 if share >= target else 1


if __name__ == "__main__":
    sys.exit(main())
