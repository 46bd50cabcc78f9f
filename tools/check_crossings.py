#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
import threading

REGISTERS = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$adff": ("D",), "$adffe": ("D", "EN"),
    "$sdff": ("D", "SRST"), "$sdffe": ("D", "EN", "SRST"), "$sdffce": ("D", "EN", "SRST"),
    "$aldff": ("D", "AD"), "$aldffe": ("D", "EN", "AD"), "$dffsr": ("D",), "$dffsre": ("D", "EN"),
}
ASYNCHRONOUS_PINS = ("ARST", "ALOAD", "SET", "CLR")

BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$neg", "$logic_not", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor",
    "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne",
    "$eqx", "$nex", "$ge", "$gt", "$pmux", "$bmux", "$demux", "$lut", "$sop", "$concat", "$slice",
}
IGNORED = {"$meminit_v2", "$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover"}

# vendor cells: clock pin, inputs sampled on it, asynchronous pins, outputs
PIN_REGISTERS = {
    "IDDRX1F": [("SCLK", ("D",), ("RST",), ("Q0", "Q1"))],
    "IDDRX2F": [("SCLK", ("D", "ALIGNWD"), ("RST",), ("Q0", "Q1", "Q2", "Q3"))],
    "ODDRX1F": [("SCLK", ("D0", "D1"), ("RST",), ("Q",))],
}
# outputs that change without regard to any fabric clock
ASYNCHRONOUS_OUTPUTS = {"EHXPLLL": ("LOCK",), "BB": ("O",), "IB": ("O",), "IBPU": ("O",), "IBPD": ("O",),
                        "BBPU": ("O",), "BBPD": ("O",), "ILVDS": ("Z",)}
CLOCK_CELLS = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA"}
PASSING = {"DELAYG": ("A", "Z")}
OUTPUT_ONLY = {"OB", "OBZ", "OBZPU", "OBZPD", "OBCO", "OLVDS"}


class CheckError(Exception):
    pass


def number(value):
    text = str(value)
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    return int(text)


class Register:
    def __init__(self, name, clock_bit, inputs, asynchronous, outputs, kind):
        self.name = name
        self.clock_bit = clock_bit
        self.inputs = inputs
        self.asynchronous = [bit for bit in asynchronous if isinstance(bit, int)]
        self.outputs = outputs
        self.kind = kind
        self.clock = None
        self.module = None
        self.reset_inputs = []
        self.synchronous_reset = False
        self.sources = frozenset()
        self.foreign = frozenset()


class Design:
    def __init__(self, path, clocks, power_on):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: {error}")
        modules = design.get("modules", {})
        tops = [name for name, module in modules.items() if number(module.get("attributes", {}).get("top", 0))]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one flattened top module, found {len(tops)}")
        self.top = modules[tops[0]]
        self.nets = self.top.get("netnames", {})
        self.registers = []
        self.driver = {}
        self.input_bits = {}
        self.name_of_bit = {}
        self.name_of_bits = {}
        self.async_reg_bits = set()
        self.load_names()
        self.load_ports()
        self.load_cells()
        self.name_registers()
        self.name_clocks(clocks)
        self.power_on = self.power_on_registers(power_on)

    # names
    def load_names(self):
        ranked = {}
        for name, net in self.nets.items():
            hidden = number(net.get("hide_name", 0)) or name.startswith("$")
            flag = str(net.get("attributes", {}).get("async_reg", "0")).strip().lower()
            if flag not in ("0", "false", "") and set(flag) != {"0"}:
                self.async_reg_bits.update(bit for bit in net["bits"] if isinstance(bit, int))
            if not hidden:
                self.name_of_bits.setdefault(tuple(net["bits"]), name)
            width = len(net["bits"])
            offset = number(net.get("offset", 0))
            upto = number(net.get("upto", 0))
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                position = offset + (width - 1 - index if upto else index)
                label = name if width == 1 else f"{name}[{position}]"
                rank = (hidden, width, name.count("."), len(name))
                if bit not in ranked or rank < ranked[bit]:
                    ranked[bit] = rank
                    self.name_of_bit[bit] = label

    def bit_name(self, bit):
        return self.name_of_bit.get(bit, f"net {bit}")

    def bits_name(self, bits):
        bits = [bit for bit in bits if isinstance(bit, int)]
        if not bits:
            return "constant"
        if tuple(bits) in self.name_of_bits:
            return self.name_of_bits[tuple(bits)]
        first = self.bit_name(bits[0])
        return first if len(bits) == 1 else re.sub(r"\[\d+\]$", "", first)

    # read_slang names a process's flip-flops after the signal it drives
    def register_name(self, cell_name, bits):
        if "$driver$" in cell_name:
            prefix, signal = cell_name.split("$driver$", 1)
            prefix = prefix.replace("$flatten", "").replace("\\", "")
            return prefix + signal
        return None

    # A register that synthesis split or renamed takes the name of its net
    # in an instance of the module that assigns it, not that of a port.
    def name_registers(self):
        owners = {}
        for register in self.registers:
            if register.name and register.module and "." in register.name:
                owners[register.name.rsplit(".", 1)[0]] = register.module
        wanted = {}
        for register in self.registers:
            if register.name is None:
                register.name = self.bits_name(register.outputs)
                if register.module and register.outputs and isinstance(register.outputs[0], int):
                    wanted[register.outputs[0]] = register
        candidates = collections.defaultdict(list)
        for name, net in self.nets.items():
            if name.startswith("$") or number(net.get("hide_name", 0)) or "." not in name:
                continue
            for index, bit in enumerate(net["bits"]):
                if bit in wanted and owners.get(name.rsplit(".", 1)[0]) == wanted[bit].module:
                    candidates[bit].append((name.count("."), len(net["bits"]), name, index, net))
        for bit, register in wanted.items():
            if not candidates[bit]:
                continue
            _, width, name, index, net = min(candidates[bit])
            if net["bits"] == register.outputs or len(register.outputs) > 1:
                register.name = name
            else:
                position = number(net.get("offset", 0)) + (width - 1 - index if number(net.get("upto", 0)) else index)
                register.name = name if width == 1 else f"{name}[{position}]"

    def load_ports(self):
        for name, port in self.top.get("ports", {}).items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.input_bits[bit] = f"input {name}"

    # cells
    def load_cells(self):
        unknown = collections.Counter()
        for cell_name, cell in self.top.get("cells", {}).items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in REGISTERS:
                register = Register(self.register_name(cell_name, pins["Q"]), pins["CLK"][0],
                                    [bit for pin in REGISTERS[kind] for bit in pins.get(pin, [])],
                                    [bit for pin in ASYNCHRONOUS_PINS for bit in pins.get(pin, [])],
                                    pins["Q"], kind)
                register.reset_inputs = pins.get("SRST", [])
                self.add_register(register, cell)
            elif kind in COMBINATIONAL:
                for bit in pins.get("Y", []):
                    self.set_driver(bit, ("logic", cell_name, cell))
            elif kind == "$memwr_v2":
                if not number(cell["parameters"].get("CLK_ENABLE", 0)):
                    raise CheckError(f"{cell_name}: memory write port without a clock")
                memory = str(cell["parameters"]["MEMID"]).lstrip("\\")
                self.add_register(Register(f"{memory} (write port)", pins["CLK"][0],
                                           pins["ADDR"] + pins["DATA"] + pins["EN"], [], [], kind), cell)
            elif kind == "$memrd_v2":
                if number(cell["parameters"].get("CLK_ENABLE", 0)):
                    memory = str(cell["parameters"]["MEMID"]).lstrip("\\")
                    self.add_register(Register(f"{memory} (read port {self.bits_name(pins['DATA'])})", pins["CLK"][0],
                                               pins["ADDR"] + pins["EN"] + pins["SRST"], pins["ARST"], pins["DATA"], kind))
                else:
                    for bit in pins["DATA"]:
                        self.set_driver(bit, ("memory", cell_name, cell))
            elif kind in IGNORED:
                continue
            elif kind in PIN_REGISTERS:
                for clock, inputs, asynchronous, outputs in PIN_REGISTERS[kind]:
                    bits = [bit for pin in outputs for bit in pins.get(pin, [])]
                    self.add_register(Register(f"{cell_name} ({kind})", pins[clock][0],
                                               [bit for pin in inputs for bit in pins.get(pin, [])],
                                               [bit for pin in asynchronous for bit in pins.get(pin, [])],
                                               bits, kind), cell)
            elif kind == "DP16KD":
                self.add_block_ram(cell_name, cell)
            elif kind in PASSING:
                source, target = PASSING[kind]
                for bit in pins.get(target, []):
                    self.set_driver(bit, ("pass", cell_name, pins[source]))
            elif kind in ASYNCHRONOUS_OUTPUTS or kind in CLOCK_CELLS or kind in OUTPUT_ONLY:
                for pin in ASYNCHRONOUS_OUTPUTS.get(kind, ()):
                    for bit in pins.get(pin, []):
                        self.set_driver(bit, ("input", f"{cell_name} {pin}"))
                directions = cell.get("port_directions", {})
                for pin, bits in pins.items():
                    if directions.get(pin) == "output" and pin not in ASYNCHRONOUS_OUTPUTS.get(kind, ()):
                        for bit in bits:
                            self.set_driver(bit, ("clock", f"{cell_name} {pin}"))
            else:
                unknown[kind] += 1
        if unknown:
            listed = ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items()))
            raise CheckError(f"unknown cell types: {listed}")

    def add_block_ram(self, cell_name, cell):
        pins = cell["connections"]
        parameters = cell["parameters"]
        for port in ("A", "B"):
            mode = str(parameters.get("RESETMODE", "SYNC")).strip()
            inputs, asynchronous, outputs = [], [], []
            for pin, bits in sorted(pins.items()):
                if pin.startswith("DO" + port):
                    outputs += bits
                elif pin == "CLK" + port:
                    continue
                elif pin == "RST" + port and mode == "ASYNC":
                    asynchronous += bits
                elif pin.endswith(port) or pin[:3] in (f"DI{port}", f"AD{port}", f"CS{port}"):
                    inputs += bits
            self.add_register(Register(f"{cell_name} (DP16KD port {port})", pins["CLK" + port][0],
                                       inputs, asynchronous, outputs, "DP16KD"), cell)

    def set_driver(self, bit, driver):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise CheckError(f"{self.bit_name(bit)} has more than one driver")
        self.driver[bit] = driver

    def add_register(self, register, cell=None):
        source = str((cell or {}).get("attributes", {}).get("src", ""))
        if source:
            register.module = source.split("|")[0].split(":")[0].rsplit("/", 1)[-1].rsplit(".", 1)[0]
        index = len(self.registers)
        self.registers.append(register)
        for bit in register.outputs:
            self.set_driver(bit, ("register", index))

    # clocks
    def name_clocks(self, clocks):
        clock_of_bit = {}
        for label, net in clocks:
            if net not in self.nets:
                raise CheckError(f"clock {label}: no net named {net}")
            bits = self.nets[net]["bits"]
            if len(bits) != 1 or not isinstance(bits[0], int):
                raise CheckError(f"clock {label}: {net} is not a single driven net")
            if bits[0] in clock_of_bit and clock_of_bit[bits[0]] != label:
                raise CheckError(f"clock {label}: {net} is the same net as clock {clock_of_bit[bits[0]]}")
            clock_of_bit[bits[0]] = label
        missing = collections.Counter()
        for register in self.registers:
            bit = register.clock_bit
            seen = set()
            while bit not in clock_of_bit and isinstance(bit, int) and bit not in seen:
                seen.add(bit)
                driver = self.driver.get(bit)
                if driver and driver[0] == "logic" and driver[2]["type"] in ("$pos", "$buf"):
                    bit = driver[2]["connections"]["A"][0]
                elif driver and driver[0] == "logic" and driver[2]["type"] == "$mux" \
                        and driver[2]["connections"]["S"][0] in ("0", "1"):
                    pins = driver[2]["connections"]
                    side = pins["B"] if pins["S"][0] == "1" else pins["A"]
                    bit = side[pins["Y"].index(bit)]
                elif driver and driver[0] == "pass":
                    bit = driver[2][0]
                else:
                    break
            if bit in clock_of_bit:
                register.clock = clock_of_bit[bit]
            else:
                missing[self.bit_name(bit) if isinstance(bit, int) else f"constant {bit}"] += 1
        if missing:
            listed = ", ".join(f"{name} ({count} registers)" for name, count in sorted(missing.items()))
            raise CheckError(f"registers clocked by a net that is no named clock: {listed}")

    def power_on_registers(self, names):
        found = set()
        for name in names:
            if name not in self.nets:
                raise CheckError(f"power-on reset: no net named {name}")
            for bit in self.nets[name]["bits"]:
                driver = self.driver.get(bit)
                if not driver or driver[0] != "register":
                    raise CheckError(f"power-on reset: {name} is not driven by a register")
                found.add(driver[1])
        return found

    # combinational inputs of a driven bit
    def logic_inputs(self, cell, bit):
        pins = cell["connections"]
        if cell["type"] in BITWISE:
            position = pins["Y"].index(bit)
            found = []
            for pin in ("A", "B"):
                if pin in pins:
                    bits = pins[pin]
                    if position < len(bits):
                        found.append(bits[position])
                    elif cell["type"] not in ("$mux", "$bwmux") and number(cell["parameters"].get(f"{pin}_SIGNED", 0)) and bits:
                        found.append(bits[-1])
            if "S" in pins:
                found += pins["S"] if cell["type"] == "$mux" else [pins["S"][position]]
            return found
        return [value for pin, bits in pins.items() if pin != "Y" for value in bits]


# assertion of an asynchronous reset, traced to the registers and inputs that raise it
def reset_tracer(design):
    memo = {}

    def trace(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            if memo[bit] is None:
                raise CheckError(f"combinational loop through {design.bit_name(bit)}")
            return memo[bit]
        memo[bit] = None
        driver = design.driver.get(bit)
        if bit in design.input_bits and driver is None:
            found = frozenset([("input", design.input_bits[bit])])
        elif driver is None:
            raise CheckError(f"{design.bit_name(bit)} is on a reset path and has no driver")
        elif driver[0] == "register":
            found = register_sources(driver[1])
        elif driver[0] == "logic":
            found = frozenset().union(*[trace(value) for value in design.logic_inputs(driver[2], bit)])
        elif driver[0] == "pass":
            found = frozenset().union(*[trace(value) for value in driver[2]])
        elif driver[0] in ("input", "clock"):
            found = frozenset([("input", driver[1])])
        else:
            raise CheckError(f"{design.bit_name(bit)}: a memory read is on a reset path")
        memo[bit] = found
        return found

    def register_sources(index):
        register = design.registers[index]
        if index in design.power_on:
            return frozenset()
        through = frozenset().union(*[trace(bit) for bit in register.asynchronous])
        if register.asynchronous and synchronizer_chain(register):
            return through
        return through | {("register", index)}

    # a reset synchronizer stage is set only through its asynchronous pin:
    # its inputs are constants or its own outputs
    def synchronizer_chain(register):
        own = set(register.outputs)
        return all(not isinstance(bit, int) or bit in own for bit in register.inputs)

    return trace


def foreign(design, sources, clock):
    return frozenset(source for source in sources
                     if source[0] == "input" or design.registers[source[1]].clock != clock)


# registers that only pass a reset on: each input a reset net, a stage
# before it, or a constant
def reset_stages(design, carrying):
    stages = set()
    changed = True
    while changed:
        changed = False
        for index, register in enumerate(design.registers):
            if index in stages or register.kind not in REGISTERS:
                continue
            data = register.inputs[:len(register.outputs)]
            plain = [through_inverters(design, bit) for bit in data]
            own = set(register.outputs)
            if any(isinstance(bit, int) and bit not in own for bit in plain) and all(
                    not isinstance(bit, int) or bit in carrying
                    or (design.driver.get(bit, ("",))[0] == "register" and design.driver[bit][1] in stages | {index})
                    for bit in plain):
                stages.add(index)
                changed = True
    return stages


def through_inverters(design, bit):
    while isinstance(bit, int):
        driver = design.driver.get(bit)
        if driver and driver[0] == "logic" and driver[2]["type"] in ("$not", "$pos", "$buf", "$logic_not") \
                and len(driver[2]["connections"]["A"]) == 1:
            bit = driver[2]["connections"]["A"][0]
        else:
            break
    return bit


def source_label(design, source):
    if source[0] == "input":
        return source[1]
    register = design.registers[source[1]]
    return f"{register.name} ({register.clock})"


def registers_read(design, label, carrying=frozenset()):
    memo = {}

    def trace(bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            if memo[bit] is None:
                raise CheckError(f"combinational loop through {design.bit_name(bit)}")
            return memo[bit]
        memo[bit] = None
        driver = design.driver.get(bit)
        if bit in carrying:
            found = frozenset([True])
        elif driver is None or driver[0] in ("input", "clock"):
            found = frozenset()
        elif driver[0] == "register":
            value = label(driver[1])
            found = frozenset() if value is None else frozenset([value])
        elif driver[0] == "logic":
            found = frozenset().union(*[trace(value) for value in design.logic_inputs(driver[2], bit)])
        elif driver[0] == "pass":
            found = frozenset().union(*[trace(value) for value in driver[2]])
        else:
            pins = driver[2]["connections"]
            found = frozenset().union(*[trace(value) for value in pins["ADDR"] + pins["EN"]])
        memo[bit] = found
        return found

    return trace


def check_resets(design, allowed, domain_resets):
    for clock, net in domain_resets:
        if net not in design.nets:
            raise CheckError(f"domain reset of {clock}: no net named {net}")

    # reset nets, and the registers that only delay them
    carrying = {bit for register in design.registers for bit in register.asynchronous if isinstance(bit, int)}
    for _, net in domain_resets:
        carrying.update(bit for bit in design.nets[net]["bits"] if isinstance(bit, int))
    stages = reset_stages(design, carrying)

    trace = reset_tracer(design)
    for register in design.registers:
        register.sources = frozenset().union(*[trace(bit) for bit in register.asynchronous])
        register.foreign = foreign(design, register.sources, register.clock)
    cleared = [index for index, register in enumerate(design.registers) if register.foreign]

    domain = {}
    for clock, net in domain_resets:
        sources = frozenset().union(*[trace(bit) for bit in design.nets[net]["bits"]])
        domain[clock] = foreign(design, sources, clock)

    # a synchronous reset is one whose select comes from a reset net or its stages
    reaches = registers_read(design, lambda index: True if index in stages else None, carrying)
    for register in design.registers:
        register.synchronous_reset = any(reaches(bit) for bit in register.reset_inputs)

    # registers that share a clock and foreign sources form one class
    classes, class_of = {}, {}
    for index in cleared:
        register = design.registers[index]
        class_of[index] = classes.setdefault((register.clock, register.foreign), len(classes))
    members = [key for key, _ in sorted(classes.items(), key=lambda item: item[1])]
    trace = registers_read(design, class_of.get)

    # synchronizer stages and reset stages are where a reset is taken on the clock
    suspects = []
    for reader_index, reader in enumerate(design.registers):
        if reader_index in stages or (reader.outputs and all(
                bit in design.async_reg_bits for bit in reader.outputs if isinstance(bit, int))):
            continue
        read = frozenset().union(*[trace(bit) for bit in reader.inputs])
        kept = reader.asynchronous or reader.synchronous_reset
        bad = {group for group in read
               if members[group][0] == reader.clock and members[group][1] - reader.sources
               and (kept or not members[group][1] <= domain.get(reader.clock, frozenset()))}
        if bad:
            suspects.append((reader_index, bad))

    # the registers themselves, for the readers that fail
    wanted = {group for _, bad in suspects for group in bad}
    trace = registers_read(design, lambda index: index if class_of.get(index) in wanted else None)
    findings = []
    for reader_index, bad in suspects:
        reader = design.registers[reader_index]
        read = frozenset().union(*[trace(bit) for bit in reader.inputs])
        for index in sorted(read, key=lambda index: design.registers[index].name):
            register = design.registers[index]
            if index == reader_index or class_of[index] not in bad:
                continue
            findings.append((register, reader, register.foreign - reader.sources))

    # one finding per pair of signals, the bits of a split register together
    merged = collections.OrderedDict()
    for register, reader, missing in findings:
        key = (signal(register.name), signal(reader.name))
        if key in merged:
            merged[key][2] |= missing
            merged[key][3] |= register.foreign
        else:
            merged[key] = [register, reader, set(missing), set(register.foreign)]

    # memories and vendor cells take the module of the other registers beside them
    beside = collections.defaultdict(collections.Counter)
    for register in design.registers:
        if register.module and "." in register.name:
            beside[register.name.rsplit(".", 1)[0]][register.module] += 1
    for register in design.registers:
        path = register.name.split(" ")[0].rsplit(".", 1)[0]
        if not register.module and beside.get(path):
            register.module = beside[path].most_common(1)[0][0]

    reported, keys, pairs, waived = [], [], collections.Counter(), 0
    for (register_name, reader_name), (register, reader, missing, sources) in merged.items():
        entry = allowed_entry(allowed, ("reset", register_name, reader_name))
        if entry:
            entry[1] = True
            waived += 1
            continue
        listed = ", ".join(sorted(source_label(design, source) for source in sources))
        line = (f"reset crossing: {reader_name} ({reader.clock}) reads {register_name} "
                f"({register.clock}), cleared by {listed}")
        if missing != sources:
            line += f"; the reader misses {', '.join(sorted(source_label(design, source) for source in missing))}"
        reported.append(line)
        keys.append((register_name, reader_name))
        pairs[(module_of(register), module_of(reader))] += 1
    return reported, keys, pairs, waived, len(cleared)


def signal(name):
    return re.sub(r"\[\d+\]$", "", name)


def module_of(register):
    if register.module:
        return register.module
    path = register.name.split(" ")[0]
    return re.sub(r"\[\d+\]", "[*]", path.rsplit(".", 1)[0] if "." in path else "(top)")


def check_sources(design, allowed):
    reported, waived, count = [], 0, 0
    for register in design.registers:
        if register.kind not in REGISTERS or not any(bit in design.async_reg_bits for bit in register.outputs):
            continue
        problems = collections.OrderedDict()
        for position, bit in enumerate(register.outputs):
            if bit not in design.async_reg_bits:
                continue
            data = register.inputs[position] if position < len(register.inputs) else None
            problem = source_problem(design, register, data)
            if problem is None:
                continue
            count += 1
            if problem:
                problems.setdefault(problem, []).append(design.bit_name(bit))
        for problem, names in problems.items():
            name = signal(names[0]) if len(names) > 1 else names[0]
            entry = allowed_entry(allowed, ("source", name))
            if entry:
                entry[1] = True
                waived += 1
                continue
            bits = f" ({len(names)} bits)" if len(names) > 1 else ""
            reported.append(f"synchronizer source: {name}{bits} ({register.clock}) {problem}")
    return reported, waived, count


# "" for a register of another clock or an asynchronous input, None for a
# later stage of a chain or a constant, and a description otherwise
def source_problem(design, register, bit):
    bit = through_inverters(design, bit)
    if not isinstance(bit, int):
        return None
    driver = design.driver.get(bit)
    if driver is None:
        return "" if bit in design.input_bits else "takes an undriven net"
    if driver[0] in ("input",):
        return ""
    if driver[0] == "register":
        source = design.registers[driver[1]]
        if source.clock != register.clock:
            return ""
        if bit in design.async_reg_bits:
            return None
        return f"takes {signal(design.bit_name(bit))}, a register of its own clock"
    if driver[0] == "clock":
        return f"takes the clock {driver[1]}"
    found = collections.OrderedDict()
    stack, seen = [bit], set()
    while stack:
        current = stack.pop()
        if not isinstance(current, int) or current in seen:
            continue
        seen.add(current)
        source = design.driver.get(current)
        if source is None or source[0] in ("input", "clock"):
            found[design.input_bits.get(current, design.bit_name(current))] = True
        elif source[0] == "register":
            origin = design.registers[source[1]]
            found[f"{design.bit_name(current)} ({origin.clock})"] = True
        elif source[0] == "logic":
            stack += design.logic_inputs(source[2], current)
        elif source[0] == "pass":
            stack += source[2]
        else:
            pins = source[2]["connections"]
            found[f"memory {str(source[2]['parameters']['MEMID']).lstrip(chr(92))}"] = True
            stack += pins["ADDR"]
    kind = driver[2]["type"] if driver[0] in ("logic", "memory") else driver[0]
    return f"takes {design.bit_name(bit)} through logic ({kind}) of {', '.join(found)}"


# an allow list name may hold *, which stands for any text, so one line can
# cover the same register in every link
def allowed_entry(allowed, key):
    if key in allowed:
        return allowed[key]
    for listed, entry in allowed.items():
        if listed[0] != key[0] or len(listed) != len(key):
            continue
        patterns = ["^" + ".*".join(re.escape(part) for part in name.split("*")) + "$" for name in listed[1:]]
        if all(re.match(pattern, name) for pattern, name in zip(patterns, key[1:])):
            return entry
    return None


# findings that are known and not yet mended: listed, so that any other
# finding still fails, and an entry that no longer matches fails as well
def read_known(path):
    known = {}
    if not path:
        return known
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] != "reset" or len(fields) != 3:
            raise CheckError(f"{path}:{line_number}: expected 'reset<TAB>register<TAB>reader'")
        known[(fields[1], fields[2])] = False
    return known


def read_allowed(path):
    allowed = {}
    if not path:
        return allowed
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"{path}: {error}")
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "reset" and len(fields) == 4 and fields[3].strip():
            allowed[("reset", fields[1], fields[2])] = [fields[3], False]
        elif fields[0] == "source" and len(fields) == 3 and fields[2].strip():
            allowed[("source", fields[1])] = [fields[2], False]
        else:
            raise CheckError(f"{path}:{line_number}: expected 'reset<TAB>register<TAB>reader<TAB>reason' "
                             f"or 'source<TAB>synchronizer<TAB>reason'")
    return allowed


def main():
    parser = argparse.ArgumentParser(description="structural checks of reset crossings and synchronizer sources")
    parser.add_argument("netlist")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=NET", required=True)
    parser.add_argument("--power-on", action="append", default=[], metavar="NET")
    parser.add_argument("--domain-reset", action="append", default=[], metavar="CLOCK=NET")
    parser.add_argument("--allow", metavar="FILE")
    parser.add_argument("--known", metavar="FILE")
    parser.add_argument("--write-known", metavar="FILE")
    parser.add_argument("--rule", choices=("resets", "sources", "both"), default="both")
    arguments = parser.parse_args()

    try:
        clocks = []
        for item in arguments.clock:
            if "=" not in item:
                raise CheckError(f"--clock {item}: expected NAME=NET")
            clocks.append(tuple(item.split("=", 1)))
        allowed = read_allowed(arguments.allow)
        known = read_known(arguments.known)
        design = Design(arguments.netlist, clocks, arguments.power_on)

        failed = 0
        if arguments.rule in ("resets", "both"):
            domain_resets = []
            for item in arguments.domain_reset:
                if "=" not in item:
                    raise CheckError(f"--domain-reset {item}: expected CLOCK=NET")
                domain_resets.append(tuple(item.split("=", 1)))
            reported, keys, pairs, waived, cleared = check_resets(design, allowed, domain_resets)
            listed = 0
            for line, key in zip(reported, keys):
                if key in known:
                    known[key] = True
                    listed += 1
                    print(f"listed {line}")
                else:
                    print(line)
            for (register_module, reader_module), count in sorted(pairs.items()):
                print(f"reset crossings from {register_module} to {reader_module}: {count}")
            print(f"reset crossing check: {len(reported) - listed} violations, {listed} listed as known and not "
                  f"mended, {waived} allowed, {cleared} registers with a reset from another clock or an input")
            failed += len(reported) - listed
            if arguments.write_known:
                with open(arguments.write_known, "w") as output:
                    output.write("# written by make crossings-known (tools/check_crossings.py --write-known): reset\n"
                                 "# crossings found and not yet mended, a register and a reader a line\n")
                    for register_name, reader_name in sorted(keys):
                        output.write(f"reset\t{register_name}\t{reader_name}\n")
            for key, used in known.items():
                if not used:
                    print(f"known crossing no longer found: {' '.join(key)}")
                    failed += 1
        if arguments.rule in ("sources", "both"):
            reported, waived, count = check_sources(design, allowed)
            for line in reported:
                print(line)
            print(f"synchronizer source check: {len(reported)} violations, {waived} allowed, "
                  f"{count} synchronizer inputs")
            if count == 0:
                raise CheckError("no synchronizer found (no register with async_reg)")
            failed += len(reported)
        stale = [key for key, (reason, used) in allowed.items() if not used]
        for key in stale:
            print(f"allow list entry matches nothing: {' '.join(key)}")
        if stale:
            failed += len(stale)
    except CheckError as error:
        print(f"crossing check failed: {error}")
        return 1
    print(f"crossing check {'failed' if failed else 'passed'}")
    return 1 if failed else 0


# the traces recurse once per logic level, deeper than the default stack
if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
