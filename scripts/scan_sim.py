#!/usr/bin/env python3
# Scan shift and capture simulation

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time
import traceback

# Levels
# Chains 4k to 4k+3 shift on phase clock k. Each top chain passes chain j of slices 2k and 2k+1 before its own segment,
# so its length in the flow's reports is the segment plus twice the slice's chain.
LEVELS = {
    "vbw_slice": {
        "testbench": "vbw_slice_scan_tb",
        "clocks": ["core_clk"],
        "chains": 4,
        "captures": [0, 0],
        "inputs": {"rst": 0, "smp_credit": 1, "tri_valid": 1, "tri_data": None},
        "static": {"core_clk": 0},
        "block_passes": 0,
    },
    "vbw_top": {
        "testbench": "vbw_top_scan_tb",
        "clocks": ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"],
        "chains": 16,
        "captures": [0, 1, 2, 3],
        "inputs": {"core_rst_n": 1, "bist_start": 0, "tri_valid": 1, "tri_data": None, "list_ready": None},
        "static": {"core_clk": 0, "test_mode": 1},
        "block_passes": 2,
    },
}
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SYNC_FIRST_STAGE = re.compile(r"first_stage")
PERIOD_NS = 5.0
SHIFT_MARGIN = 64
VCD_CYCLES = 20
SEED = 1
TIME_LIMIT = 1800

STARTED = time.time()


def log(message):
    print(f"[scan_sim {time.time() - STARTED:7.1f} s] {message}", flush=True)


class ScanError(Exception):
    pass


# Netlist reading

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.model = False

    def port_bits(self, port):
        if port not in self.widths:
            return [port]
        msb, lsb = self.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return ["1'b1" if number >> i & 1 else "1'b0" for i in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.tokens = []
        for match in TOKEN.finditer(COMMENT.sub("", text)):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped))
            elif word is not None:
                self.tokens.append(("name", word))
            elif constant is not None:
                self.tokens.append(("constant", constant))
            elif number is not None:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("mark", mark))
        self.position = 0

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position]

    def expect(self, mark):
        kind, value = self.take()
        if kind != "mark" or value != mark:
            raise ScanError(f"netlist: expected '{mark}' but found '{value}' at token {self.position}")

    def at(self, mark):
        kind, value = self.peek()
        return kind == "mark" and value == mark

    def modules(self):
        modules = []
        while self.position < len(self.tokens):
            kind, value = self.take()
            if kind == "name" and value == "module":
                modules.append(self.module())
        return modules

    def range(self):
        if not self.at("["):
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return msb, lsb

    def module(self):
        module = Module(self.take()[1])
        if self.at("("):
            self.take()
            while not self.at(")"):
                kind, value = self.take()
                if kind == "name":
                    module.ports.append(value)
            self.take()
        self.expect(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()[1]
                    if width:
                        module.widths[name] = width
                    if value != "wire":
                        module.directions[name] = value
                    if self.at(";"):
                        self.take()
                        break
                    self.expect(",")
            elif value == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                module.assigns.extend(zip(left, right))
            else:
                name = self.take()[1]
                self.expect("(")
                pins = {}
                while not self.at(")"):
                    self.expect(".")
                    pin = self.take()[1]
                    self.expect("(")
                    pins[pin] = [] if self.at(")") else self.expression(module)
                    self.expect(")")
                    if self.at(","):
                        self.take()
                self.take()
                self.expect(";")
                module.instances.append((value, name, pins))

    def expression(self, module):
        kind, value = self.take()
        if kind == "mark" and value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.at("}"):
                    self.take()
                    return bits
                self.expect(",")
        if kind == "constant":
            return constant_bits(value)
        if kind != "name":
            raise ScanError(f"netlist: unexpected '{value}' in a connection")
        if self.at("["):
            self.take()
            msb = int(self.take()[1])
            lsb = msb
            if self.at(":"):
                self.take()
                lsb = int(self.take()[1])
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        if value in module.widths:
            return module.port_bits(value)
        return [value]


def read_netlist(path):
    if not os.path.exists(path):
        raise ScanError(f"no netlist {path}")
    with open(path) as handle:
        return {module.name: module for module in Parser(handle.read()).modules()}


MODEL_PORT = re.compile(r"\b(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


def read_model(path):
    with open(path) as handle:
        text = COMMENT.sub("", handle.read())
    name = re.search(r"\bmodule\s+(\w+)", text).group(1)
    module = Module(name)
    module.model = True
    for direction, msb, lsb, port in MODEL_PORT.findall(text):
        module.ports.append(port)
        module.directions[port] = direction
        if msb:
            module.widths[port] = (int(msb), int(lsb))
    return module


# Flattened design

class Cell:
    __slots__ = ("kind", "path", "pins")

    def __init__(self, kind, path, pins):
        self.kind = kind
        self.path = path
        self.pins = pins

    def name(self):
        return "/".join(self.path)


class Design:
    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.cells = []
        self.ports = {}
        self.port_directions = {}
        self.blocks = []
        self.block_modules = set()

    def new_net(self, name):
        self.net_ids[name] = len(self.net_names)
        self.net_names.append(name)
        return self.net_ids[name]

    def constant(self, name):
        if name not in self.net_ids:
            self.new_net(name)
        return self.net_ids[name]


def flatten(modules, top):
    design = Design()
    for name in ("1'b0", "1'b1"):
        design.constant(name)
    module = modules[top]
    nets = {}
    for port in module.ports:
        for bit in module.port_bits(port):
            nets[bit] = design.new_net(bit)
            design.ports[bit] = nets[bit]
            design.port_directions[bit] = module.directions[port]
    flatten_module(design, modules, module, (), nets)
    return design


def flatten_module(design, modules, module, path, nets):
    prefix = "/".join(path) + "/" if path else ""

    def resolve(bit):
        if bit in ("1'b0", "1'b1"):
            return design.net_ids[bit]
        if bit not in nets:
            nets[bit] = design.new_net(prefix + bit)
        return nets[bit]

    for left, right in module.assigns:
        design.cells.append(Cell("assign", path + (f"assign_{left}",), {"A": resolve(right), "Y": resolve(left)}))
    for kind, name, pins in module.instances:
        child = modules.get(kind)
        if child is not None and not child.model:
            child_nets = {}
            for pin, bits in pins.items():
                port_bits = child.port_bits(pin)
                if bits and len(bits) != len(port_bits):
                    raise ScanError(f"netlist: {name}.{pin} has {len(bits)} bits for {len(port_bits)}")
                for port_bit, bit in zip(port_bits, bits):
                    child_nets[port_bit] = resolve(bit)
            design.blocks.append(path + (name,))
            design.block_modules.add(kind)
            flatten_module(design, modules, child, path + (name,), child_nets)
            continue
        cell_pins = {}
        for pin, bits in pins.items():
            if not bits:
                continue
            if child is not None:
                for port_bit, bit in zip(child.port_bits(pin), bits):
                    cell_pins[port_bit] = resolve(bit)
            elif len(bits) == 1:
                cell_pins[pin] = resolve(bits[0])
            else:
                raise ScanError(f"netlist: cell pin {name}.{pin} has {len(bits)} bits")
        design.cells.append(Cell(kind, path + (name,), cell_pins))


# Cell library

LIBERTY_GROUP = re.compile(r"^\s*(cell|pin|pg_pin|ff|latch|statetable)\s*\((.*)\)")
LIBERTY_ATTRIBUTE = re.compile(
    r"^\s*(direction|function|state_function|clocked_on|next_state|clear|preset|enable|data_in"
    r"|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")
LIBERTY_FILTER = (r"^\s*(cell|pin|pg_pin|ff|latch|statetable)\s*\(|^\s*(direction|function|state_function|clocked_on"
                  r"|next_state|clear|preset|enable|data_in|clock_gating_integrated_cell)\s*:")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def liberty_files(kinds):
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(lib_dir):
        raise ScanError(f"no Liberty folder {lib_dir} (is FLOW_HOME set?)")
    flavors = set()
    for kind in kinds:
        match = re.search(r"_ASAP7_75t_(\w+)$", kind)
        if match:
            flavors.add(match.group(1))
    files = []
    for flavor in sorted(flavors):
        if flavor not in VT_NAMES:
            raise ScanError(f"no Liberty flavor for cells ending in _{flavor}")
        found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{VT_NAMES[flavor]}_TT_nldm_*.lib*")))
        files.extend(path for path in found if "FAKE" not in path)
    return files


def read_liberty(kinds):
    wanted = set(kinds)
    cells = {}
    for path in liberty_files(kinds):
        command = f"zcat -f {path} | grep -E '{LIBERTY_FILTER}'"
        text = subprocess.run(command, shell=True, capture_output=True, text=True, check=True).stdout
        cell = pin = group = None
        for line in text.splitlines():
            match = LIBERTY_GROUP.match(line)
            if match:
                kind, arguments = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = None
                    if arguments in wanted and arguments not in cells:
                        cell = {"name": arguments, "file": os.path.basename(path), "pins": {}, "ff": None,
                                "latch": None, "gating": None, "statetable": False}
                        cells[arguments] = cell
                    pin = group = None
                elif cell is None:
                    continue
                elif kind == "pin":
                    pin = cell["pins"].setdefault(arguments, {})
                    group = None
                elif kind == "pg_pin":
                    pin = group = None
                elif kind in ("ff", "latch"):
                    cell[kind] = {"names": [name.strip() for name in arguments.split(",")]}
                    group = cell[kind]
                    pin = None
                elif kind == "statetable":
                    cell["statetable"] = True
                    pin = group = None
                continue
            match = LIBERTY_ATTRIBUTE.match(line)
            if not match or cell is None:
                continue
            key, value = match.group(1), match.group(2).strip()
            if key == "clock_gating_integrated_cell":
                cell["gating"] = value
            elif group is not None and key in ("clocked_on", "next_state", "clear", "preset", "enable", "data_in"):
                group[key] = value
            elif pin is not None and key in ("direction", "function", "state_function"):
                pin[key] = value
    return cells


def verilog_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b1\b", "MASK", text)


# Library cell behaviour
class CellType:

    def __init__(self, name, liberty):
        self.name = name
        self.liberty = liberty
        self.kind = "empty"
        self.inputs = []
        self.outputs = {}
        self.state = None
        if liberty is None:
            return
        for pin, attributes in liberty["pins"].items():
            direction = attributes.get("direction")
            if direction == "input":
                self.inputs.append(pin)
            elif direction == "output":
                self.outputs[pin] = attributes.get("function") or attributes.get("state_function")
        if liberty["gating"]:
            if not liberty["gating"].startswith("latch_posedge"):
                raise ScanError(f"cells: clock gate {name} is {liberty['gating']}, not a positive-edge gate")
            for pin in ("CLK", "ENA", "SE", "GCLK"):
                if pin not in liberty["pins"]:
                    raise ScanError(f"cells: clock gate {name} has no pin {pin}")
            self.kind = "gate"
        elif liberty["ff"]:
            ff = liberty["ff"]
            if "clear" in ff or "preset" in ff:
                raise ScanError(f"cells: {name} has an asynchronous clear or preset, which the model leaves out")
            clock = ff["clocked_on"].strip()
            self.kind = "flop"
            self.edge = "negedge" if clock.startswith("!") else "posedge"
            self.clock = clock.lstrip("!").strip()
            self.state = ff["names"]
            self.next_state = ff["next_state"]
            for pin, function in self.outputs.items():
                if function not in self.state:
                    raise ScanError(f"cells: {name}.{pin} is {function}, not a state of the flop")
        elif liberty["latch"]:
            raise ScanError(f"cells: latch {name} has no model here")
        elif liberty["statetable"]:
            raise ScanError(f"cells: {name} has a state table and no model here")
        else:
            self.kind = "logic"
            for pin, function in self.outputs.items():
                if not function:
                    raise ScanError(f"cells: {name}.{pin} has no function")
        self.compile()

    def compile(self):
        names = {"MASK": 0}
        self.functions = {}
        if self.kind == "logic":
            for pin, function in self.outputs.items():
                self.functions[pin] = eval(f"lambda MASK, {', '.join(self.inputs)}: ({python_expression(function)}) & MASK",
                                           names)
        elif self.kind == "flop":
            arguments = ", ".join(self.inputs + self.state)
            self.functions["next"] = eval(f"lambda MASK, {arguments}: ({python_expression(self.next_state)}) & MASK", names)

    # Inversion from SI to the output with SE high
    def scan_inversion(self):
        if not hasattr(self, "inversion"):
            self.inversion = self.find_scan_inversion()
        return self.inversion

    def find_scan_inversion(self):
        if self.kind != "flop" or "SI" not in self.inputs or "SE" not in self.inputs:
            return None
        values = []
        for scan_in in (0, 1):
            arguments = {pin: 0 for pin in self.inputs}
            arguments.update({"SE": 1, "SI": scan_in, self.state[0]: 0, self.state[1]: 1})
            state = self.functions["next"](1, *[arguments[name] for name in self.inputs + self.state])
            output = self.outputs[self.output_pin()]
            values.append(state if output == self.state[0] else state ^ 1)
        if values == [0, 1]:
            return 0
        if values == [1, 0]:
            return 1
        raise ScanError(f"cells: {self.name} does not pass SI to its output with SE high")

    def output_pin(self):
        return sorted(self.outputs)[0]

    def model(self, open_gate=False):
        source = f"from {self.liberty['file']}" if self.liberty else "as an empty cell, which has no Liberty entry"
        lines = [f"// Model of {self.name}, generated by scripts/scan_sim.py {source}",
                 "", "/* verilator tracing_off */", "", f"module {self.name} ("]
        ports = [f"  input  logic {pin}" for pin in self.inputs] + [f"  output logic {pin}" for pin in self.outputs]
        lines.append(",\n".join(ports))
        lines.append(");")
        lines.append("")
        if self.kind == "logic":
            for pin, function in self.outputs.items():
                lines.append(f"  assign {pin} = {verilog_expression(function)};")
        elif self.kind == "flop":
            state, inverse = self.state
            lines.append(f"  logic {state};")
            lines.append(f"  logic {inverse};")
            lines.append("")
            lines.append(f"  always_ff @({self.edge} {self.clock}) begin")
            lines.append(f"    {state} <= {verilog_expression(self.next_state)};")
            lines.append("  end")
            lines.append("")
            lines.append(f"  assign {inverse} = ~{state};")
            for pin, function in self.outputs.items():
                lines.append(f"  assign {pin} = {function};")
        elif self.kind == "gate":
            lines.append("  logic enable_latch;")
            lines.append("")
            lines.append("  // Hold the enable while the clock is high")
            lines.append("  always_latch begin")
            lines.append("    if (!CLK) begin")
            lines.append("      enable_latch = 1'b1;" if open_gate else "      enable_latch = ENA | SE;")
            lines.append("    end")
            lines.append("  end")
            lines.append("")
            lines.append("  assign GCLK = CLK & enable_latch;")
        lines.append("")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def cell_library(design, modules, folder, open_gates=False):
    kinds = sorted({cell.kind for cell in design.cells if cell.kind not in modules and cell.kind != "assign"})
    liberty = read_liberty(kinds)
    types = {}
    for kind in kinds:
        if kind not in liberty:
            used = [cell for cell in design.cells if cell.kind == kind]
            if any(cell.pins for cell in used):
                raise ScanError(f"cells: {kind} has no Liberty cell and is connected, as at {used[0].name()}")
        types[kind] = CellType(kind, liberty.get(kind))
    types["assign"] = CellType("assign", None)
    types["assign"].kind = "logic"
    types["assign"].inputs = ["A"]
    types["assign"].outputs = {"Y": "A"}
    types["assign"].compile()
    if folder:
        os.makedirs(folder, exist_ok=True)
        for kind in kinds:
            write_if_changed(os.path.join(folder, f"{kind}.sv"), types[kind].model(open_gates))
    return types


# Chains

BUFFER = "buffer"
INVERTER = "inverter"


def gate_role(cell_type):
    if cell_type.kind != "logic" or len(cell_type.inputs) != 1 or len(cell_type.outputs) != 1:
        return None
    function = next(iter(cell_type.outputs.values())).replace(" ", "").strip("()")
    if function == cell_type.inputs[0]:
        return BUFFER
    if function in (f"!{cell_type.inputs[0]}", f"(!{cell_type.inputs[0]})"):
        return INVERTER
    return None


# Drivers of every net
class Netlist:

    def __init__(self, design, types, modules):
        self.design = design
        self.types = types
        self.drivers = {}
        self.loads = {}
        for index, cell in enumerate(design.cells):
            cell_type = types.get(cell.kind)
            module = modules.get(cell.kind)
            for pin, net in cell.pins.items():
                if cell_type is not None:
                    output = pin in cell_type.outputs
                else:
                    output = module.directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output"
                if output:
                    if net in self.drivers:
                        other = design.cells[self.drivers[net][0]]
                        raise ScanError(f"netlist: {design.net_names[net]} has two drivers, {cell.name()} and {other.name()}")
                    self.drivers[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    # Walk back through buffers and inverters
    def back_through_gates(self, net):
        inversions = 0
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            index, pin = self.drivers[net]
            cell = self.design.cells[index]
            role = gate_role(self.types[cell.kind]) if cell.kind in self.types else None
            if role is None:
                break
            if role == INVERTER:
                inversions ^= 1
            net = cell.pins[self.types[cell.kind].inputs[0]]
        return net, inversions


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.links = []
        self.error = None
        self.phase = None

    def length(self):
        return len(self.flops)


def trace_chains(netlist, chains):
    design = netlist.design
    traced = []
    for index in range(chains):
        chain = Chain(index)
        traced.append(chain)
        start = design.ports.get(f"{SCAN_IN}[{index}]")
        net = design.ports.get(f"{SCAN_OUT}[{index}]")
        if start is None or net is None:
            chain.error = f"no port {SCAN_IN}[{index}] or {SCAN_OUT}[{index}]"
            continue
        flops = []
        links = []
        seen = set()
        while True:
            net, inversions = netlist.back_through_gates(net)
            links.append(inversions)
            if net == start:
                break
            if net not in netlist.drivers:
                chain.error = f"the chain stops at {design.net_names[net]}, which nothing drives"
                break
            cell_index, pin = netlist.drivers[net]
            cell = design.cells[cell_index]
            cell_type = netlist.types.get(cell.kind)
            if cell_type is None or cell_type.scan_inversion() is None or pin != cell_type.output_pin():
                chain.error = f"the chain passes {cell.name()} ({cell.kind}) at pin {pin}"
                break
            if cell_index in seen:
                chain.error = f"the chain loops at {cell.name()}"
                break
            seen.add(cell_index)
            flops.append(cell_index)
            if "SI" not in cell.pins:
                chain.error = f"{cell.name()} has no scan input"
                break
            net = cell.pins["SI"]
        flops.reverse()
        links.reverse()
        chain.flops = flops
        chain.links = links
    return traced


# Clock ports that reach a net
def clock_sources(netlist, net, memory, clocks):
    if net in memory:
        return memory[net]
    memory[net] = frozenset()
    design = netlist.design
    found = set()
    name = design.net_names[net]
    if name in clocks:
        found.add(name)
    elif net in netlist.drivers:
        index, pin = netlist.drivers[net]
        cell = design.cells[index]
        cell_type = netlist.types.get(cell.kind)
        if cell_type is not None and cell_type.kind == "gate":
            found |= clock_sources(netlist, cell.pins["CLK"], memory, clocks)
        elif cell_type is not None and cell_type.kind == "logic":
            for input_pin in cell_type.inputs:
                if input_pin in cell.pins:
                    found |= clock_sources(netlist, cell.pins[input_pin], memory, clocks)
    memory[net] = frozenset(found)
    return memory[net]


def block_of(cell, blocks):
    for block in blocks:
        if cell.path[:len(block)] == block:
            return "/".join(block)
    return "top"


def read_report(path):
    lengths = {}
    if not path:
        return lengths
    if not os.path.exists(path):
        raise ScanError(f"no chain report {path}")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# Flops whose D pin a net reaches through buffers and inverters
def data_loads(netlist, net):
    design = netlist.design
    found = []
    nets = [net]
    while nets:
        for index, pin in netlist.loads.get(nets.pop(), []):
            cell = design.cells[index]
            cell_type = netlist.types.get(cell.kind)
            if cell_type is None:
                continue
            if gate_role(cell_type):
                output = cell.pins.get(next(iter(cell_type.outputs)))
                if output is not None:
                    nets.append(output)
            elif cell_type.kind == "flop" and pin == "D":
                found.append(index)
    return found


# Structural checks of the chains
def check_structure(netlist, chains, level, reports):
    design = netlist.design
    settings = LEVELS[level]
    clocks = settings["clocks"]
    per_phase = settings["chains"] // len(clocks)
    problems = {chain.index: [] for chain in chains}
    notes = []
    top_lengths, block_lengths = reports

    # Expected lengths from the flow's stitching reports
    for chain in chains:
        if chain.error:
            problems[chain.index].append(chain.error)
            continue
        if chain.index not in top_lengths:
            problems[chain.index].append("no length in the flow's chain report")
            continue
        expected = top_lengths[chain.index]
        if settings["block_passes"]:
            expected += settings["block_passes"] * block_lengths.get(chain.index % per_phase, 0)
        if chain.length() != expected:
            problems[chain.index].append(f"{chain.length()} flops traced, {expected} in the flow's reports")

    # Scan flops on no chain
    on_chain = set()
    for chain in chains:
        on_chain.update(chain.flops)
    scan_flops = [index for index, cell in enumerate(design.cells)
                  if cell.kind in netlist.types and netlist.types[cell.kind].scan_inversion() is not None]
    orphans = [design.cells[index].name() for index in scan_flops if index not in on_chain]
    if orphans:
        notes.append(f"FAIL: {len(orphans)} scan flops on no chain, such as {', '.join(orphans[:3])}")

    # Phase clock of every flop
    memory = {}
    phases = {}
    for index in scan_flops:
        cell = design.cells[index]
        sources = clock_sources(netlist, cell.pins.get(netlist.types[cell.kind].clock, -1), memory, set(clocks)) \
            if netlist.types[cell.kind].clock in cell.pins else frozenset()
        phases[index] = sources
    for chain in chains:
        expected_clock = clocks[chain.index // per_phase]
        chain.phase = chain.index // per_phase
        wrong = [design.cells[index].name() for index in chain.flops if phases[index] != {expected_clock}]
        if wrong:
            problems[chain.index].append(f"{len(wrong)} flops not clocked by {expected_clock} alone, such as {wrong[0]}")

    # Scan enable of flops and clock gates
    scan_enable = design.ports.get(SCAN_ENABLE)
    for chain in chains:
        wrong = []
        for index in chain.flops:
            cell = design.cells[index]
            source, inversions = netlist.back_through_gates(cell.pins.get("SE", -1)) if "SE" in cell.pins else (None, 0)
            if source != scan_enable or inversions:
                wrong.append(cell.name())
        if wrong:
            problems[chain.index].append(f"{len(wrong)} flops without {SCAN_ENABLE} on SE, such as {wrong[0]}")
    gates = [cell for cell in design.cells if cell.kind in netlist.types and netlist.types[cell.kind].kind == "gate"]
    loose = [cell.name() for cell in gates if netlist.back_through_gates(cell.pins.get("SE", -1)) != (scan_enable, 0)]
    if loose:
        notes.append(f"FAIL: {len(loose)} clock gates without {SCAN_ENABLE} on SE, such as {loose[0]}")
    notes.append(f"{len(gates)} clock gates, all with {SCAN_ENABLE} on their test enable" if not loose else
                 f"{len(gates) - len(loose)} of {len(gates)} clock gates with {SCAN_ENABLE} on their test enable")

    # Chain ends, lockups and crossings between blocks
    latches = [cell for cell in design.cells if cell.kind.startswith(("DHL", "DLL"))]
    for chain in chains:
        if not chain.flops:
            continue
        last = design.cells[chain.flops[-1]]
        if SYNC_FIRST_STAGE.search(last.name()):
            problems[chain.index].append(f"ends on the synchronizer stage {last.name()}")
        chain.crossings = []
        for position in range(1, chain.length()):
            before = block_of(design.cells[chain.flops[position - 1]], design.blocks)
            after = block_of(design.cells[chain.flops[position]], design.blocks)
            if before != after:
                chain.crossings.append((before, after))
        chain.inverters = sum(chain.links)

        # Check that each synchronizer's first stage is followed in its chain by its second stage
        for position, index in enumerate(chain.flops[:-1]):
            first = design.cells[index]
            if not SYNC_FIRST_STAGE.search(first.name()):
                continue
            seconds = data_loads(netlist, first.pins[netlist.types[first.kind].output_pin()])
            following = design.cells[chain.flops[position + 1]]
            if seconds == [chain.flops[position + 1]]:
                notes.append(f"chain {chain.index}: synchronizer stage {first.name()} is followed by its second stage")
            else:
                notes.append(f"WARNING: chain {chain.index}: synchronizer stage {first.name()} drives "
                             f"{len(seconds)} flops and is followed by {following.name()}")
    notes.append(f"{len(latches)} latches in the netlist; no chain needs a lockup when each stays on one phase")
    return problems, notes


# Stimulus and responses

# Inversions from scan_in to each flop output, and from there to scan_out
def chain_parities(chain, inversion):
    length = chain.length()
    into = []
    total = 0
    for position in range(length):
        total ^= chain.links[position] ^ inversion[position]
        into.append(total)
    out = [0] * length
    total = chain.links[length]
    for position in range(length - 1, -1, -1):
        out[position] = total
        total ^= inversion[position] ^ chain.links[position]
    return into, out


def write_stimulus(path, streams, cycles, chains):
    with open(path, "w") as handle:
        for t in range(cycles):
            word = 0
            for index in range(chains):
                word |= streams[index][t] << index
            handle.write(f"{word:0{(chains + 3) // 4}x}\n")


def read_response(path, chains, cycles):
    streams = [[] for _ in range(chains)]
    probes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "probe":
                probes[(int(fields[1]), int(fields[2]))] = fields[3]
                continue
            text = fields[0].lower()
            if "x" in text or "z" in text:
                raise ScanError(f"response has unknown bits: {text}")
            word = int(text, 16)
            for index in range(chains):
                streams[index].append(word >> index & 1)
    if any(len(stream) != cycles for stream in streams):
        raise ScanError(f"response has {len(streams[0])} cycles, expected {cycles}")
    return streams, probes


# Capture evaluation

# Zero-delay evaluation, one bit per capture
class Evaluator:

    def __init__(self, netlist, modules):
        design = netlist.design
        self.netlist = netlist
        self.design = design
        types = netlist.types
        self.flops = []
        order = []
        waiting = {}
        ready_nets = {net for bit, net in design.ports.items() if design.port_directions[bit] == "input"}
        ready_nets |= {design.net_ids["1'b0"], design.net_ids["1'b1"]}
        for index, cell in enumerate(design.cells):
            cell_type = types.get(cell.kind)
            if cell_type is None:
                ready_nets.update(net for pin, net in cell.pins.items()
                                  if modules[cell.kind].directions.get(re.sub(r"\[\d+\]$", "", pin)) == "output")
            elif cell_type.kind == "flop":
                self.flops.append(index)
                ready_nets.update(cell.pins[pin] for pin in cell_type.outputs if pin in cell.pins)
            elif cell_type.kind in ("logic", "gate"):
                inputs = [cell.pins[pin] for pin in cell_type.inputs if pin in cell.pins]
                waiting[index] = inputs
        driven = set(netlist.drivers)
        self.floating = [net for net in range(len(design.net_names)) if net not in driven and net not in ready_nets]
        ready_nets.update(self.floating)
        count = {}
        users = {}
        queue = []
        for index, inputs in waiting.items():
            pending = [net for net in set(inputs) if net not in ready_nets]
            count[index] = len(pending)
            for net in pending:
                users.setdefault(net, []).append(index)
            if not pending:
                queue.append(index)
        while queue:
            index = queue.pop()
            order.append(index)
            cell = design.cells[index]
            for pin in types[cell.kind].outputs:
                net = cell.pins.get(pin)
                for user in users.get(net, []):
                    count[user] -= 1
                    if count[user] == 0:
                        queue.append(user)
        if len(order) != len(waiting):
            stuck = [design.cells[index].name() for index in waiting if count[index]]
            raise ScanError(f"evaluator: {len(stuck)} cells in loops or behind undriven nets, such as {stuck[0]}")
        self.order = order
        self.programs = []
        for index in order:
            cell = design.cells[index]
            cell_type = types[cell.kind]
            inputs = [cell.pins.get(pin, design.net_ids["1'b0"]) for pin in cell_type.inputs]
            if cell_type.kind == "gate":
                self.programs.append((None, cell.pins.get("GCLK"), index,
                                      (cell.pins["CLK"], cell.pins["ENA"], cell.pins["SE"])))
                continue
            for pin, function in cell_type.functions.items():
                if pin in cell.pins:
                    self.programs.append((function, cell.pins[pin], index, inputs))

    def run(self, values, mask, latches):
        for function, output, index, inputs in self.programs:
            if function is None:
                clock, enable, test = inputs
                if latches is None:
                    state = values[enable] | values[test]
                    self.latch_values[index] = state
                else:
                    state = latches[index]
                values[output] = values[clock] & state
            else:
                values[output] = function(mask, *[values[net] for net in inputs])

    # Flop outputs after one capture pulse
    def capture(self, inputs, states, model_outputs, clock_nets, captures):
        design = self.design
        types = self.netlist.types
        mask = (1 << captures) - 1
        values = [0] * len(design.net_names)
        values[design.net_ids["1'b1"]] = mask
        for net, value in inputs.items():
            values[net] = value
        for net, value in model_outputs.items():
            values[net] = value
        internal = {}
        for index in self.flops:
            cell = design.cells[index]
            cell_type = types[cell.kind]
            direct = cell_type.outputs[cell_type.output_pin()] == cell_type.state[0]
            internal[index] = states[index] if direct else states[index] ^ mask
            for pin, function in cell_type.outputs.items():
                if pin in cell.pins:
                    values[cell.pins[pin]] = internal[index] if function == cell_type.state[0] else internal[index] ^ mask
        self.latch_values = {}
        self.run(values, mask, None)
        before = list(values)
        latches = self.latch_values
        for net, value in clock_nets.items():
            values[net] = value
        self.run(values, mask, latches)
        result = {}
        for index in self.flops:
            cell = design.cells[index]
            cell_type = types[cell.kind]
            clock = cell.pins.get(cell_type.clock)
            if clock is None:
                edge = 0
            elif cell_type.edge == "posedge":
                edge = ~before[clock] & values[clock] & mask
            else:
                edge = before[clock] & ~values[clock] & mask
            arguments = [before[cell.pins.get(pin, design.net_ids["1'b0"])] for pin in cell_type.inputs]
            state = internal[index]
            following = cell_type.functions["next"](mask, *arguments, state, state ^ mask)
            following = (following & edge) | (state & ~edge & mask)
            direct = cell_type.outputs[cell_type.output_pin()] == cell_type.state[0]
            result[index] = following if direct else following ^ mask
        return result


# Simulation

# Macro outputs for the evaluation
def probe_include(design, modules, path):
    lines = ["// Macro outputs before each capture, generated by scripts/scan_sim.py", "",
             "task automatic write_probes(input int file, input int capture);"]
    probes = []
    for index, cell in enumerate(design.cells):
        module = modules.get(cell.kind)
        if module is None or not module.model:
            continue
        for port in module.ports:
            if module.directions[port] != "output":
                continue
            reference = "dut." + ".".join(f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
                                          for name in cell.path)
            number = len(probes)
            probes.append((index, port))
            lines.append(f"  $fwrite(file, \"probe %0d {number} %h\\n\", capture, {reference}.{port});")
    lines.append("endtask")
    write_if_changed(path, "\n".join(lines) + "\n")
    return probes


def build_simulator(level, work, sources, cell_folder, blocks, trace):
    settings = LEVELS[level]
    folder = os.path.join(work, "obj_vcd" if trace else "obj")
    binary = os.path.join(folder, settings["testbench"])

    # Build each hardened block once and without the DFG pass, and compile the C++ at -O1
    # On the placed top netlist this took the build from 283 to 107 s and the run from 177 to 39 s (Verilator 5.046).
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--build-jobs", "4", "-j", "4", "-fno-dfg",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", settings["testbench"], "-Mdir", folder, "-o", settings["testbench"],
               f"-I{work}", "-y", cell_folder, "+libext+.sv"]
    # Verilator traces nothing inside a hierarchical block, so the dump is built flat
    if blocks and not trace:
        configuration = os.path.join(work, "blocks.vlt")
        write_if_changed(configuration, "`verilator_config\n" +
                         "".join(f'hier_block -module "{block}"\n' for block in sorted(blocks)))
        command += ["--hierarchical", configuration]
        sources = sources + [configuration]
    if trace:
        command += ["--trace", "-DSCAN_VCD"]
    command += [path for path in sources if not path.endswith(".vlt")]
    if shutil.which("verilator") is None:
        raise ScanError("no verilator on the path")
    stamp = os.path.join(folder, "command.txt")
    inputs = sources + [os.path.join(cell_folder, name) for name in os.listdir(cell_folder)] + \
        [os.path.join(work, "scan_probes.svh")]
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == " ".join(command) and \
            os.path.getmtime(binary) > max(os.path.getmtime(path) for path in inputs):
        log(f"simulator {binary} is up to date")
        return binary
    log(f"building the simulator in {folder}")
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    with open(os.path.join(work, "build_vcd.log" if trace else "build.log"), "w") as handle:
        result = subprocess.run(["timeout", str(TIME_LIMIT)] + command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        raise ScanError(f"verilator failed with code {result.returncode}, see {handle.name}")
    with open(stamp, "w") as handle:
        handle.write(" ".join(command))
    log(f"built in {time.time() - started:.0f} s")
    return binary


def run_simulator(binary, work, plusargs, log_name):
    started = time.time()
    with open(os.path.join(work, log_name.replace(".log", "_command.txt")), "w") as handle:
        handle.write(" ".join([binary] + plusargs) + "\n")
    log(f"simulating: {os.path.basename(binary)} {' '.join(plusargs[:4])} ...")
    with open(os.path.join(work, log_name), "w") as handle:
        process = subprocess.Popen(["timeout", str(TIME_LIMIT), binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan_tb"):
                log(line.strip())
        process.wait()
    if process.returncode != 0:
        raise ScanError(f"the simulation stopped with code {process.returncode}, see {handle.name}")
    log(f"simulated in {time.time() - started:.0f} s")


# Shift count and polarity of the first shift
def measured_lag(stream_in, stream_out, cycles, minimum_bits=32):
    bits_in = sum(bit << t for t, bit in enumerate(stream_in[:cycles]))
    bits_out = sum(bit << t for t, bit in enumerate(stream_out[:cycles]))
    for lag in range(1, cycles - minimum_bits + 1):
        width = cycles - lag
        window = (1 << width) - 1
        difference = (bits_out >> lag) ^ (bits_in & window)
        if difference == 0:
            return lag, 0
        if difference == window:
            return lag, 1
    return None, None


def simulate(args):
    level = args.level
    settings = LEVELS[level]
    work = args.work
    os.makedirs(work, exist_ok=True)
    chains_count = settings["chains"]
    clocks = settings["clocks"]
    per_phase = chains_count // len(clocks)

    # Read the netlists
    log(f"{level}: reading {args.netlist}" + (f" and {args.block_netlist}" if args.block_netlist else ""))
    modules = read_netlist(args.netlist)
    if level not in modules:
        raise ScanError(f"{args.netlist} has no module {level}")
    sources = [args.netlist]
    if args.block_netlist:
        block_modules = read_netlist(args.block_netlist)
        for name, module in block_modules.items():
            modules.setdefault(name, module)
        sources.append(args.block_netlist)
    for path in args.model:
        module = read_model(path)
        modules[module.name] = module
        sources.append(path)
    design = flatten(modules, level)
    log(f"{level}: {len(design.cells)} cells, {len(design.net_names)} nets, {len(design.blocks)} blocks")

    # Cell models
    cell_folder = os.path.join(work, "cells")
    types = cell_library(design, modules, cell_folder, args.open_gates)
    log(f"{level}: {len(types) - 1} cell models in {cell_folder}")
    if args.open_gates:
        log("planted fault: every clock gate model passes the clock whatever its enable")
    netlist = Netlist(design, types, modules)

    # Trace the chains
    chains = trace_chains(netlist, chains_count)
    reports = (read_report(args.report), read_report(args.block_report))
    problems, notes = check_structure(netlist, chains, level, reports)
    for note in notes:
        log(note)
    structure_failed = any(note.startswith("FAIL") for note in notes)
    for chain in chains:
        if chain.flops:
            first = design.cells[chain.flops[0]].name()
            last = design.cells[chain.flops[-1]].name()
            crossings = ", ".join(f"{a} -> {b}" for a, b in getattr(chain, "crossings", []))
            log(f"chain {chain.index}: {chain.length()} flops on {clocks[chain.index // per_phase]}, "
                f"{chain.inverters} inverters on links, from {first} to {last}" +
                (f", block crossings {crossings}" if crossings else ""))
    traced = [chain for chain in chains if not chain.error and chain.flops]
    if not traced:
        raise ScanError("no chain could be traced")
    longest = max(chain.length() for chain in chains)
    if args.vcd:
        captures = []
        alternate_from = longest + 8
        vcd_first = alternate_from + longest + 2
        cycles = vcd_first + VCD_CYCLES
    else:
        captures = settings["captures"]
        cycles = longest + SHIFT_MARGIN
    total = cycles * (len(captures) + 1)

    # Stimulus: random bits, and for the dump alternating bits once the chains have been checked
    random_source = random.Random(SEED)
    streams_in = [[random_source.getrandbits(1) for _ in range(total)] for _ in range(chains_count)]
    if args.vcd:
        for stream in streams_in:
            stream[alternate_from:] = [t & 1 for t in range(alternate_from, total)]
    write_stimulus(os.path.join(work, "stimulus.hex"), streams_in, total, chains_count)
    values = {}
    plusargs = []
    for name, value in settings["inputs"].items():
        width = sum(1 for bit in design.ports if bit == name or bit.startswith(name + "["))
        if value is None:
            value = random_source.getrandbits(width)
        values[name] = value
        plusargs.append(f"+{name}={value:x}")

    # Build and run
    probe_path = os.path.join(work, "scan_probes.svh")
    probes = probe_include(design, modules, probe_path)
    testbench = os.path.join(args.testbench_dir, f"{settings['testbench']}.sv")
    binary = build_simulator(level, work, sources + [testbench], cell_folder, design.block_modules, bool(args.vcd))
    response = os.path.join(work, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    plusargs = [f"+stimulus={os.path.join(work, 'stimulus.hex')}", f"+response={response}", f"+cycles={cycles}",
                f"+captures={''.join(str(phase) for phase in captures)}"] + plusargs
    if args.vcd:
        plusargs += [f"+vcd={args.vcd}", f"+vcd_first={vcd_first}"]
    run_simulator(binary, work, plusargs, "sim_vcd.log" if args.vcd else "sim.log")
    streams_out, probe_values = read_response(response, chains_count, total)

    # Expected flop states before each capture, from the bits shifted in
    inversions = {}
    for chain in traced:
        flop_types = [types[design.cells[index].kind] for index in chain.flops]
        inversions[chain.index] = [cell_type.scan_inversion() for cell_type in flop_types]
    parities = {chain.index: chain_parities(chain, inversions[chain.index]) for chain in traced}
    states = {}
    for capture in range(len(captures)):
        boundary = (capture + 1) * cycles
        for chain in traced:
            into, _ = parities[chain.index]
            stream = streams_in[chain.index]
            for position, index in enumerate(chain.flops):
                bit = stream[boundary - 1 - position] ^ into[position]
                states[index] = states.get(index, 0) | bit << capture

    # Expected captures from an evaluation of the same netlist outside the simulator
    captured = {}
    if captures:
        started = time.time()
        evaluator = Evaluator(netlist, modules)
        mask = (1 << len(captures)) - 1
        inputs = {}
        for name, value in list(values.items()) + list(settings["static"].items()):
            bits = [bit for bit in design.ports if bit == name or bit.startswith(name + "[")]
            for bit in bits:
                position = int(bit[len(name) + 1:-1]) if bit != name else 0
                inputs[design.ports[bit]] = mask if value >> position & 1 else 0
        inputs[design.ports[SCAN_ENABLE]] = 0
        for index in range(chains_count):
            word = 0
            for capture in range(len(captures)):
                word |= streams_in[index][(capture + 1) * cycles - 1] << capture
            inputs[design.ports[f"{SCAN_IN}[{index}]"]] = word
        model_outputs = {}
        for number, (cell_index, port) in enumerate(probes):
            cell = design.cells[cell_index]
            bits = modules[cell.kind].port_bits(port)
            for capture in range(len(captures)):
                if (capture, number) not in probe_values:
                    raise ScanError(f"no probe {number} for capture {capture + 1}")
                word = int(probe_values[(capture, number)], 16)
                for offset, bit in enumerate(reversed(bits)):
                    if bit in cell.pins:
                        net = cell.pins[bit]
                        model_outputs[net] = model_outputs.get(net, 0) | (word >> offset & 1) << capture
        all_states = {index: states.get(index, 0) for index in evaluator.flops}
        clock_nets = {}
        for phase, clock in enumerate(clocks):
            clock_nets[design.ports[clock]] = sum(1 << capture for capture, value in enumerate(captures) if value == phase)
        captured = evaluator.capture(inputs, all_states, model_outputs, clock_nets, len(captures))
        floating = [net for net in evaluator.floating if net in netlist.loads]
        if floating:
            log(f"{len(floating)} undriven nets with loads, taken as 0 like the simulator, such as "
                f"{design.net_names[floating[0]]}")
        log(f"evaluated {len(evaluator.order)} cells for {len(captures)} captures in {time.time() - started:.1f} s")

    # Compare every chain
    failed = structure_failed
    lines = []
    polarity_of = {}
    for chain in chains:
        reasons = list(problems[chain.index])
        stream_in = streams_in[chain.index]
        stream_out = streams_out[chain.index]
        if not any(stream_out[t] != stream_out[0] for t in range(total)):
            reasons.append("scan_out never toggles")
        lag, polarity = measured_lag(stream_in, stream_out, cycles)
        polarity_of[chain.index] = polarity
        if lag is None:
            reasons.append("the shifted pattern never comes out")
        if chain.error or not chain.flops:
            lines.append((chain.index, lag, reasons))
            continue
        length = chain.length()
        into, out = parities[chain.index]
        through = into[length - 1] ^ out[length - 1]
        if lag is not None and (lag != length or polarity != through):
            reasons.append(f"the pattern comes out after {lag} shifts, {'inverted' if polarity else 'true'}; "
                           f"the netlist gives {length}, {'inverted' if through else 'true'}")
        flush_errors = 0
        flush_bits = 0
        capture_errors = []
        captured_changes = 0
        last_capture = None
        for t in range(total):
            segment = t // cycles
            if t % cycles == 0 and segment > 0 and captures[segment - 1] == chain.phase:
                last_capture = segment - 1
            if last_capture is not None and t - (last_capture + 1) * cycles < length:
                position = length - 1 - (t - (last_capture + 1) * cycles)
                index = chain.flops[position]
                expected = (captured[index] >> last_capture & 1) ^ out[position]
                if (states[index] >> last_capture & 1) != (captured[index] >> last_capture & 1):
                    captured_changes += 1
                if stream_out[t] != expected:
                    capture_errors.append((last_capture, design.cells[index].name(), expected, stream_out[t]))
            elif t >= length:
                flush_bits += 1
                if stream_out[t] != stream_in[t - length] ^ through:
                    flush_errors += 1
        if flush_errors:
            reasons.append(f"{flush_errors} of {flush_bits} shifted bits wrong")
        if capture_errors:
            capture, name, expected, got = capture_errors[0]
            reasons.append(f"{len(capture_errors)} captured bits differ from the evaluation, first in capture "
                           f"{capture + 1} at {name}: expected {expected}, got {got}")
        chain.captured_changes = captured_changes
        lines.append((chain.index, lag, reasons))

    # Per-chain lines
    for index, lag, reasons in lines:
        chain = chains[index]
        status = "FAIL" if reasons else "ok"
        failed |= bool(reasons)
        detail = f"{chain.length()} flops" if chain.flops else "not traced"
        if chain.flops:
            if lag is not None:
                detail += f", comes out after {lag} shifts {'inverted' if polarity_of[index] else 'true'}"
            else:
                detail += ", no pattern out"
            detail += f", phase {clocks[chain.phase]}"
            if captures and chain.phase in captures:
                count = captures.count(chain.phase)
                detail += f", {chain.captured_changes} flop changes in {count} capture{'s' if count > 1 else ''}"
        print(f"chain {index}: {detail}: {status}" + (f" ({'; '.join(reasons)})" if reasons else ""), flush=True)
    if captures and len(clocks) > 1:
        for capture, phase in enumerate(captures):
            kept = sum(chain.length() for chain in traced if chain.phase != phase)
            log(f"capture {capture + 1} on {clocks[phase]}: {kept} flops of other phases checked unchanged")
    if args.vcd:
        log(f"dump of {VCD_CYCLES} shift cycles with 0101 in every chain in {args.vcd}, timescale 1 ps, "
            f"from {vcd_first * PERIOD_NS:.0f} ns to the end of the run")
    return not failed


# Planted fault

# Swap the scan inputs of two neighbouring flops
def break_chain(args):
    modules = read_netlist(args.netlist)
    if len(modules) != 1:
        raise ScanError("break: the netlist must hold one module")
    level = next(iter(modules))
    design = flatten(modules, level)
    types = cell_library(design, modules, None)
    netlist = Netlist(design, types, modules)
    chain = trace_chains(netlist, args.chain + 1)[args.chain]
    if chain.error or chain.length() < 4:
        raise ScanError(f"break: chain {args.chain} cannot be traced")
    first = design.cells[chain.flops[chain.length() // 2]]
    second = design.cells[chain.flops[chain.length() // 2 + 1]]
    with open(args.netlist) as handle:
        text = handle.read()
    pins = {}
    spans = {}
    for cell in (first, second):
        name = cell.path[-1]
        written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "
        start = text.find(f" {cell.kind} {written} (")
        end = text.find(";", start)
        match = re.search(r"\.SI\(([^)]*)\)", text[start:end]) if start >= 0 else None
        if not match:
            raise ScanError(f"break: cannot find the scan input of {name}")
        pins[name] = match.group(1)
        spans[name] = (start + match.start(1), start + match.end(1))
    (first_name, first_span), (second_name, second_span) = sorted(spans.items(), key=lambda item: item[1][0])
    text = (text[:first_span[0]] + pins[second_name] + text[first_span[1]:second_span[0]] + pins[first_name]
            + text[second_span[1]:])
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    log(f"break: chain {args.chain}, swapped the scan inputs of {first.name()} and {second.name()} in {args.out}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Scan shift and capture simulation of a gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run")
    run.add_argument("--level", required=True, choices=sorted(LEVELS))
    run.add_argument("--netlist", required=True)
    run.add_argument("--block-netlist")
    run.add_argument("--model", action="append", default=[])
    run.add_argument("--report")
    run.add_argument("--block-report")
    run.add_argument("--work", required=True)
    run.add_argument("--testbench-dir", default="tests/scan")
    run.add_argument("--vcd")
    run.add_argument("--open-gates", action="store_true", help="plant clock gate models that ignore their enable")
    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chain", type=int, required=True)
    broken.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        passed = simulate(args) if args.command == "run" else break_chain(args)
    except (ScanError, OSError, subprocess.CalledProcessError) as error:
        print(f"scan_sim: {error}", flush=True)
        passed = False
    except Exception:
        traceback.print_exc()
        passed = False
    log(f"finished in {time.time() - STARTED:.0f} s")
    if args.command == "run":
        print("SCAN_SIM PASS" if passed else "SCAN_SIM FAIL", flush=True)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
