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
PARAMETER = re.compile(r"\bparameter\s+(?:\[[^]]*\]\s*)?(\w+)\s*=\s*([^,;)\n]+)")
SETTING = re.compile(r"^    \.(\w+)\((.*)\),?$")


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


def value(text):
    text = text.strip()
    number = re.fullmatch(r"(?:\d+)?'([hdb])([0-9a-fA-F_]+)", text)
    if number:
        return int(number.group(2).replace("_", ""), {"h": 16, "d": 10, "b": 2}[number.group(1)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    return text


def declared(text):
    return {name: value(default) for name, default in PARAMETER.findall(text)}


def prepared(netlist, project, defaults):
    # settings that a project model does not declare are dropped when they
    # equal the installed declaration's default, and are an error otherwise
    lines = netlist.split("\n")
    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.fullmatch(r"  (\w+) #\(", line)
        if not match or match.group(1) not in project:
            output.append(line)
            index += 1
            continue
        cell = match.group(1)
        index += 1
        kept = []
        while not lines[index].startswith("  ) "):
            setting = SETTING.match(lines[index])
            if not setting:
                sys.exit(f"gate cells: unparsed line {index + 1}: {lines[index]}")
            name, text = setting.groups()
            if name in project[cell]:
                kept.append(f"    .{name}({text})")
            elif cell in defaults and defaults[cell].get(name) == value(text):
                pass
            else:
                sys.exit(f"gate cells: {cell} setting {name}={text} on line {index + 1} is not modelled")
            index += 1
        if kept:
            output.append(line)
            output.append(",\n".join(kept))
            output.append(lines[index])
        else:
            output.append(f"  {cell} {lines[index][4:]}")
        index += 1
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("primitives", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("netlist_output", type=Path)
    args = parser.parse_args()

    if not args.netlist.is_file():
        sys.exit(f"gate cells: no netlist {args.netlist}")
    datdir = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip())
    libraries = [datdir / "ecp5" / "cells_sim.v", datdir / "simcells.v"]
    declarations = datdir / "ecp5" / "cells_bb.v"
    for library in libraries + [declarations]:
        if not library.is_file():
            sys.exit(f"gate cells: no cell library {library}")

    project = {}
    parameters = {}
    for path in sorted(args.primitives.glob("*.v")):
        for name, (text, _) in modules(path.read_text()).items():
            project[name] = path
            parameters[name] = declared(text)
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

    defaults = {}
    for name, (text, _) in modules(declarations.read_text()).items():
        defaults[name] = declared(text)
    for name, (text, _) in installed.items():
        defaults[name] = declared(text)

    # written aside and renamed, so that a build reading the old files never sees half of one
    netlist = prepared(netlist, {name: parameters[name] for name in used & set(project)}, defaults)
    for path, text in ((args.output, "\n\n".join(chosen[name] for name in sorted(chosen)) + "\n"),
                       (args.netlist_output, netlist)):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.with_name(path.name + ".part").write_text(text)
        path.with_name(path.name + ".part").replace(path)
    for name in sorted(used):
        source = project[name] if name in project else "installed library"
        print(f"gate cells: {name} from {source}")


if __name__ == "__main__":
    main()
