import re
from pathlib import Path


class Unreadable(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        value = self.attributes.get(name, default)
        if isinstance(value, str):
            value = value.strip().strip('"')
        return value


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(Path(path).read_text())
              if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def expect(text):
        nonlocal position
        if position >= len(tokens) or tokens[position] != text:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise Unreadable(f"{path}: expected '{text}', found '{found}'")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        expect("{")
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                # One token: some kit files leave out the semicolon.
                node.attributes[name] = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                args = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    node.groups.append(group(name, args))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node.attributes[name] = args
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        position += 1
        return node

    name = tokens[position]
    position += 1
    library = group(name, arguments())
    return library


def pin_directions(library):
    """Per cell, each pin's or bus's bits with their direction, for cells read as black boxes."""
    widths = {}
    for kind in library.find("type"):
        low, high = int(kind.get("bit_from")), int(kind.get("bit_to"))
        widths[kind.arguments[0]] = (low, high)
    cells = {}
    for cell in library.find("cell"):
        pins = {}
        for pin in cell.find("pin"):
            pins[pin.arguments[0]] = pin.get("direction")
        for bus in cell.find("bus"):
            first, last = widths[bus.get("bus_type")]
            for bit in range(min(first, last), max(first, last) + 1):
                pins[f"{bus.arguments[0]}[{bit}]"] = bus.get("direction")
        cells[cell.arguments[0]] = pins
    return cells


# BOOLEAN FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&|+^])")


def to_program(text, pins):
    """Liberty function to reverse Polish over pin indices."""
    tokens = []
    position = 0
    text = text.strip().strip('"')
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise Unreadable(f"function '{text}': cannot read at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = peek()
        if token is None:
            raise Unreadable(f"function '{text}': ends early")
        if token == "!":
            take()
            result = primary() + ["!"]
        elif token == "(":
            take()
            result = disjunction()
            if take() != ")":
                raise Unreadable(f"function '{text}': unbalanced parentheses")
        elif token in ("0", "1"):
            take()
            result = [token]
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in pins:
                raise Unreadable(f"function '{text}': unknown pin {token}")
            result = [f"i{pins.index(token)}"]
        else:
            raise Unreadable(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            result = result + ["!"]
        return result

    def conjunction():
        result = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            result = result + primary() + ["&"]
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = result + conjunction() + ["^"]
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = result + exclusive() + ["|"]
        return result

    program = disjunction()
    if index != len(tokens):
        raise Unreadable(f"function '{text}': trailing '{' '.join(tokens[index:])}'")
    return program


def evaluate_program(program, values):
    stack = []
    for op in program:
        if op == "!":
            stack.append(1 - stack.pop())
        elif op in ("&", "|", "^"):
            b, a = stack.pop(), stack.pop()
            stack.append(a & b if op == "&" else a | b if op == "|" else a ^ b)
        elif op in ("0", "1"):
            stack.append(int(op))
        else:
            stack.append(values[int(op[1:])])
    return stack[0]


# CELL KINDS

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind           # logic, tie, flop, gate, empty, macro
        self.inputs = []           # data inputs in model order
        self.outputs = []
        self.program = None        # logic, tie, flop capture, clock gate enable
        self.clock = None          # flop and clock gate clock pin
        self.scan_in = None
        self.scan_enable = None
        self.data = None           # the flop's functional data pin
        self.directions = {}


def classify_cells(library, used, macros):
    cells = {}
    by_name = {cell.arguments[0]: cell for cell in library.find("cell")}
    for name in used:
        if name in macros:
            cell = Cell(name, "macro")
            cell.directions = macros[name]
            cells[name] = cell
            continue
        if name not in by_name:
            raise Unreadable(f"cell {name} is in neither the cell library nor the macro libraries")
        group = by_name[name]
        pins = {pin.arguments[0]: pin for pin in group.find("pin")
                if pin.get("direction") in ("input", "output")}
        inputs = [pin for pin, node in pins.items() if node.get("direction") == "input"]
        outputs = [pin for pin, node in pins.items() if node.get("direction") == "output"]
        flops = group.find("ff")
        tables = group.find("statetable")
        if group.find("latch"):
            raise Unreadable(f"cell {name}: latches are not modelled")
        if flops:
            cell = flop_cell(name, group, pins, inputs, outputs, flops[0])
        elif group.get("clock_gating_integrated_cell"):
            cell = gate_cell(name, group, pins, inputs, outputs, tables)
        elif not outputs:
            cell = Cell(name, "empty")
            cell.inputs = inputs
        else:
            if len(outputs) != 1:
                raise Unreadable(f"cell {name}: combinational cells with {len(outputs)} outputs are not modelled")
            function = pins[outputs[0]].get("function")
            if function is None:
                raise Unreadable(f"cell {name}: output {outputs[0]} has no function")
            cell = Cell(name, "tie" if not inputs else "logic")
            cell.inputs = inputs
            cell.outputs = outputs
            cell.program = to_program(function, inputs)
        cell.directions = {pin: node.get("direction") for pin, node in pins.items()}
        cells[name] = cell
    return cells


def flop_cell(name, group, pins, inputs, outputs, flop):
    state = flop.arguments[0]
    clock = flop.get("clocked_on")
    if clock not in inputs:
        raise Unreadable(f"cell {name}: clock '{clock}' is not a single pin")
    if flop.get("preset"):
        raise Unreadable(f"cell {name}: preset is not modelled")
    cell = Cell(name, "flop")
    cell.clock = clock
    cell.inputs = [pin for pin in inputs if pin != clock]
    for pin in outputs:
        if pins[pin].get("function") != state:
            raise Unreadable(f"cell {name}: output {pin} is not the state '{state}'")
    cell.outputs = outputs
    for pin in cell.inputs:
        if pins[pin].get("nextstate_type") == "scan_enable":
            cell.scan_enable = pin
    for test in group.find("test_cell"):
        for pin in test.find("pin"):
            if pin.get("signal_type") == "test_scan_in":
                cell.scan_in = pin.arguments[0]
            if pin.get("signal_type") == "test_scan_enable":
                cell.scan_enable = pin.arguments[0]
        for function in test.find("ff"):
            if function.get("next_state") in cell.inputs:
                cell.data = function.get("next_state")
    # capture = !clear & (enable ? next_state : state)
    enable, held = f"i{len(cell.inputs)}", f"i{len(cell.inputs) + 1}"
    captured = to_program(flop.get("next_state"), cell.inputs)
    program = [enable] + captured + ["&", enable, "!", held, "&", "|"]
    clear = flop.get("clear")
    if clear:
        program = to_program(clear, cell.inputs) + ["!"] + program + ["&"]
    cell.program = program
    return cell


def gate_cell(name, group, pins, inputs, outputs, tables):
    if len(tables) != 1 or len(outputs) != 1:
        raise Unreadable(f"cell {name}: clock gate without one statetable and one output")
    table = tables[0]
    columns = table.arguments[0].split()
    clock = next((pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"), None)
    if clock is None or clock not in columns:
        raise Unreadable(f"cell {name}: no clock pin in the statetable")
    cell = Cell(name, "gate")
    cell.clock = clock
    cell.inputs = [pin for pin in inputs if pin != clock]
    cell.outputs = outputs
    for pin in cell.inputs:
        if pins[pin].get("clock_gate_test_pin") == "true":
            cell.scan_enable = pin
    # The latch is open while the clock is low: its rows give the enable.
    terms = []
    rows = table.get("table").replace("\\", " ").split(",")
    for row in rows:
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(columns):
            raise Unreadable(f"cell {name}: unreadable statetable row '{row.strip()}'")
        levels = dict(zip(columns, parts[0]))
        if levels[clock] != "L":
            continue
        if parts[2] not in (["H"], ["L"]):
            raise Unreadable(f"cell {name}: statetable row '{row.strip()}' is not a plain level")
        if parts[2] == ["H"]:
            term = []
            for pin in cell.inputs:
                level = levels.get(pin, "-")
                if level == "H":
                    term.append(pin)
                elif level == "L":
                    term.append(pin + "'")
            terms.append("(" + "*".join(term) + ")" if term else "1")
    cell.program = to_program("+".join(terms) if terms else "0", cell.inputs)
    return cell


# VERILOG

VERILOG_TOKEN = re.compile(r"\s*(//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=])",
                           re.S)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}    # pin name to list of net names, most significant first


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = []           # (direction, name) per bit
        self.vectors = {}
        self.instances = []


def read_verilog(path):
    text = Path(path).read_text()
    tokens = []
    lines = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            rest = text[position:]
            if not rest.strip():
                break
            line += rest[:len(rest) - len(rest.lstrip())].count("\n")
            raise Unreadable(f"{path}:{line}: cannot read '{rest.strip()[:40]}'")
        line += text.count("\n", position, match.start(1))
        token = match.group(1)
        if not token.startswith("//") and not token.startswith("/*"):
            tokens.append(token[1:] if token.startswith("\\") else token)
            lines.append(line)
        line += token.count("\n")
        position = match.end()

    netlist = Netlist()
    index = 0

    def where():
        return f"{path}:{lines[min(index, len(lines) - 1)]}"

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable(f"{path}: ends early")
        token = tokens[index]
        if expected is not None and token != expected:
            raise Unreadable(f"{where()}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def peek():
        return tokens[index] if index < len(tokens) else None

    def bits(name):
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression():
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression()
                if take() == "}":
                    return result
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            if re.search(r"[xXzZ]", value):
                raise Unreadable(f"{where()}: unknown constant {token}")
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if not re.match(r"[^\d(){}\[\],;.:=]", token):
            raise Unreadable(f"{where()}: unexpected '{token}' in a connection")
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return bits(token)

    def declaration(kind):
        high = low = None
        if peek() == "[":
            take("[")
            high = int(take())
            take(":")
            low = int(take())
            take("]")
        names = []
        while True:
            names.append(take())
            if take() == ";":
                break
        for name in names:
            if high is not None:
                netlist.vectors[name] = (high, low)
            if kind in ("input", "output"):
                for bit in bits(name):
                    netlist.ports.append((kind, bit))

    take("module")
    netlist.top = take()
    if peek() == "(":
        take("(")
        while take() != ")":
            pass
    take(";")
    while True:
        token = peek()
        if token is None:
            raise Unreadable(f"{path}: no endmodule")
        if token == "endmodule":
            take()
            break
        if token in ("input", "output", "wire"):
            take()
            declaration(token)
            continue
        if token in ("inout", "assign", "module", "reg", "always", "initial", "supply0", "supply1", "tri"):
            raise Unreadable(f"{where()}: unparsed statement '{token}'")
        if not re.match(r"[A-Za-z_]", token):
            raise Unreadable(f"{where()}: unparsed line at '{token}'")
        instance = Instance(take(), take())
        take("(")
        while peek() != ")":
            take(".")
            pin = take()
            take("(")
            instance.pins[pin] = [] if peek() == ")" else expression()
            take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append(instance)
    if index != len(tokens):
        raise Unreadable(f"{where()}: text after endmodule (one flat module is expected)")
    return netlist


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise Unreadable(f"{path}: header is not 'chain position clock instance'")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise Unreadable(f"{path}:{number}: unparsed line")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, {"clock": fields[2], "instances": []})
        if position != len(members["instances"]):
            raise Unreadable(f"{path}:{number}: chain {chain} position {position} out of order")
        members["instances"].append(fields[3])
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains
