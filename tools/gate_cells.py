#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

KEYWORDS = {"wire", "reg", "input", "output", "inout", "assign", "always", "initial", "module", "endmodule",
            "parameter", "localparam", "generate", "endgenerate", "begin", "end", "if", "else", "case", "integer"}

CELL = re.compile(r"^  (\\?[A-Za-z_$][\w$]*)\s+(?:#\(|\\?[^\s(]+\s*\()", re.M)
MODULE = re.compile(r"^\s*module\s+(\\?[\w$]+)", re.M)
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)


def expanded(path, seen):
    # includes are resolved next to the including file, as the tools do
    text = path.read_text()
    def replace(match):
        name = path.parent / match.group(1)
        if name in seen:
            return ""
        seen.add(name)
        return expanded(name, seen)
    return INCLUDE.sub(replace, text)


def modules(text):
    found = {}
    for match in MODULE.finditer(text):
        end = text.find("endmodule", match.end())
        if end < 0:
            sys.exit(f"gate cells: unterminated module {match.group(1)}")
        attributes = text[max(0, match.start() - 200):match.start()]
        blackbox = re.search(r"\(\*[^*]*\bblackbox\b[^*]*\*\)\s*$", attributes) is not None
        found[match.group(1).lstrip("\\")] = (text[match.start():end + len("endmodule")].strip(), blackbox)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("primitives", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"gate cells: no netlist {args.netlist}")
    datdir = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip())
    libraries = [datdir / "ecp5" / "cells_sim.v", datdir / "simcells.v"]
    for library in libraries:
        if not library.is_file():
            sys.exit(f"gate cells: no cell library {library}")

    project = {}
    for path in sorted(args.primitives.glob("*.v")):
        for name in modules(path.read_text()):
            project[name] = path
    installed = {}
    for library in libraries:
        for name, entry in modules(expanded(library, set())).items():
            installed.setdefault(name, entry)

    netlist = args.netlist.read_text()
    top = {name.lstrip("\\") for name in MODULE.findall(netlist)}
    used = {name.lstrip("\\") for name in CELL.findall(netlist)} - KEYWORDS - top

    # installed models, with the cells they instantiate in turn
    wanted = sorted(used - set(project))
    chosen = {}
    missing = []
    while wanted:
        name = wanted.pop()
        if name in chosen or name in project:
            continue
        if name not in installed or installed[name][1]:
            missing.append(name)
            continue
        chosen[name] = installed[name][0]
        for other in installed:
            if other not in chosen and re.search(r"^\s*\\?" + re.escape(other) + r"\s+(#|\\?[A-Za-z_])", chosen[name], re.M):
                wanted.append(other)
    if missing:
        sys.exit("gate cells: no simulation model for " + ", ".join(sorted(missing)))

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n\n".join(chosen[name] for name in sorted(chosen)) + "\n")
    for name in sorted(used):
        source = project[name] if name in project else "installed library"
        print(f"gate cells: {name} from {source}")


if __name__ == "__main__":
    main()
