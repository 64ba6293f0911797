# Cell models from Liberty functions
import argparse
import gzip
import re
import sys

STATEMENT = re.compile(r"([^{};]*)([{};])")
GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$", re.S)
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*$", re.S)
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")
PHYSICAL = re.compile(r"^(FILL|TAP|DECAP)")


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.storage = None
        self.table = None


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


# Read the cells, their pins and their storage groups, skipping the timing and power tables
def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pending = ""
    with opener(path, "rt") as lines:
        for line in lines:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line = pending + line
            pending = ""
            for text, mark in STATEMENT.findall(line):
                if mark == "{":
                    group = GROUP.match(text)
                    kind = group.group(1) if group else ""
                    args = [unquote(arg) for arg in group.group(2).split(",")] if group else []
                    stack.append((kind, args))
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(args[0], path)
                        cells.setdefault(cell.name, cell)
                    elif cell and len(stack) == 3 and kind == "pin":
                        cell.pins[args[0]] = {}
                    elif cell and len(stack) == 3 and kind in ("ff", "latch"):
                        cell.storage = {"kind": kind, "names": args}
                    elif cell and len(stack) == 3 and kind == "statetable":
                        cell.table = {"inputs": args[0].split(), "outputs": args[1].split()}
                elif mark == "}":
                    if text.strip():
                        raise SystemExit(f"liberty_models: {path}: statement without ';' before '}}': {text.strip()}")
                    if not stack:
                        raise SystemExit(f"liberty_models: {path}: unbalanced braces")
                    kind, args = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                else:
                    attribute = ATTRIBUTE.match(text)
                    if not attribute or not cell or len(stack) != 3:
                        continue
                    kind, args = stack[-1]
                    name, value = attribute.group(1), unquote(attribute.group(2))
                    if kind == "pin":
                        cell.pins[args[0]][name] = value
                    elif kind in ("ff", "latch"):
                        cell.storage[name] = value
                    elif kind == "statetable" and name == "table":
                        cell.table["rows"] = value
    if stack or pending:
        raise SystemExit(f"liberty_models: {path}: file ends inside a group")


# Translate a Liberty function into a Verilog expression
# Precedence from high to low: ' and !, ^, * & and juxtaposition, + and |.
def translate(function, names):
    tokens = TOKEN.findall(function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"unexpected characters in '{function}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else None
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = sum_of()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in '{function}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise ValueError(f"unknown name {token} in '{function}'")
            value = token
        else:
            raise ValueError(f"unexpected '{token}' in '{function}'")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def xor_of():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def product():
        value = xor_of()
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {xor_of()})"
        return value

    def sum_of():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {product()})"
        return value

    result = sum_of()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in '{function}'")
    return result


# Turn a latch-like state table into a hold condition and a next value
# Each row reads "inputs : state : next"; a next of N holds, H and L set the node.
def table_logic(cell, names):
    inputs = cell.table["inputs"]
    outputs = cell.table["outputs"]
    if len(outputs) != 1:
        raise ValueError("state table with more than one node")
    hold = []
    high = []
    for row in cell.table.get("rows", "").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"]:
            raise ValueError(f"state table row '{row.strip()}' not supported")
        terms = []
        for name, level in zip(inputs, fields[0]):
            if name not in names:
                raise ValueError(f"state table input {name} is no pin")
            if level == "H":
                terms.append(name)
            elif level == "L":
                terms.append(f"(~{name})")
            elif level != "-":
                raise ValueError(f"state table level {level} not supported")
        term = " & ".join(terms) if terms else "1'b1"
        if fields[2] == ["N"]:
            hold.append(f"({term})")
        elif fields[2] == ["H"]:
            high.append(f"({term})")
        elif fields[2] != ["L"]:
            raise ValueError(f"state table next value {fields[2]} not supported")
    return outputs[0], " | ".join(hold) or "1'b0", " | ".join(high) or "1'b0"


# Write one model, or raise ValueError for a cell that the models do not cover
def model(cell):
    inputs = sorted(pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "output")
    names = set(inputs)
    body = []
    if cell.storage and cell.table:
        raise ValueError("both a storage group and a state table")
    if cell.storage:
        storage = cell.storage
        if "clear" in storage or "preset" in storage:
            raise ValueError("asynchronous clear or preset")
        state, inverse = storage["names"][0], storage["names"][1]
        names.update([state, inverse])
        body.append(f"  logic {state};")
        body.append(f"  logic {inverse};")
        if storage["kind"] == "ff":
            clock = translate(storage["clocked_on"], set(inputs))
            edge = "posedge"
            if re.fullmatch(r"\(~\w+\)", clock):
                edge = "negedge"
                clock = clock[2:-1]
            elif not re.fullmatch(r"\w+", clock):
                raise ValueError(f"clock '{storage['clocked_on']}' is no single pin")
            body.append(f"  always_ff @({edge} {clock}) begin")
            body.append(f"    {state} <= {translate(storage['next_state'], set(inputs))};")
            body.append("  end")
        else:
            body.append("  always_latch begin")
            body.append(f"    if ({translate(storage['enable'], set(inputs))}) begin")
            body.append(f"      {state} = {translate(storage['data_in'], set(inputs))};")
            body.append("    end")
            body.append("  end")
        body.append(f"  assign {inverse} = ~{state};")
    if cell.table:
        node, hold, high = table_logic(cell, set(inputs))
        names.add(node)
        body.append(f"  logic {node};")
        body.append("  always_latch begin")
        body.append(f"    if (!({hold})) begin")
        body.append(f"      {node} = {high};")
        body.append("    end")
        body.append("  end")
    if not outputs:
        raise ValueError("no output pin")
    for pin in outputs:
        function = cell.pins[pin].get("function") or cell.pins[pin].get("state_function")
        if not function:
            raise ValueError(f"output {pin} has no function")
        body.append(f"  assign {pin} = {translate(function, names)};")
    ports = [f"  input  logic {pin}" for pin in inputs] + [f"  output logic {pin}" for pin in outputs]
    return [f"module {cell.name} (", ",\n".join(ports), ");", *body, "endmodule", ""]


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--require", action="append", default=[])
parser.add_argument("liberty", nargs="+")
args = parser.parse_args()

# Read every library
cells = {}
for path in args.liberty:
    print(f"liberty_models: reading {path}")
    read_liberty(path, cells)

# Write the models, then empty modules for the physical cells that Liberty does not describe
lines = ["// Cell models generated from Liberty functions", ""]
skipped = {}
for name in sorted(cells):
    try:
        lines += model(cells[name])
    except ValueError as error:
        skipped[name] = str(error)
physical = []
for path in args.lef:
    for macro in re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M):
        if macro not in cells and PHYSICAL.match(macro) and macro not in physical:
            physical.append(macro)
            lines += [f"module {macro};", "endmodule", ""]
with open(args.out, "w") as output:
    output.write("\n".join(lines))
print(f"liberty_models: {len(cells) - len(skipped)} cells from Liberty, {len(physical)} physical cells, "
      f"{len(skipped)} skipped")
for name, reason in sorted(skipped.items()):
    print(f"liberty_models: skipped {name}: {reason}")

# Stop when a cell that a netlist uses has no model
modelled = (set(cells) - set(skipped)) | set(physical)
used = set()
for path in args.require:
    used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(path).read(), re.M))
missing = sorted(used - modelled)
if missing:
    sys.exit(f"liberty_models: no model for {len(missing)} used cells: {' '.join(missing)}")
if args.require:
    print(f"liberty_models: all {len(used)} cell types of {' '.join(args.require)} have models")
