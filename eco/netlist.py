import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


# LIBERTY
@dataclass
class Master:
    name: str
    area: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)   # pin to function text
    output_pins: list = field(default_factory=list)
    sequential: bool = False
    clock: str = ""
    next_state: str = ""

    def evaluators(self):
        if not hasattr(self, "_compiled"):
            self._compiled = {pin: compile_function(text) for pin, text in self.outputs.items()}
        return self._compiled


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


LIBERTY_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(paths):
    # Cells, their pins' directions and output functions, and flip-flops.
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        text = text.replace("\\\n", " ")
        tokens = LIBERTY_TOKEN.findall(text)
        stack = []
        master = None
        pin = None
        pin_direction = ""
        pin_function = ""
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                group = stack.pop()
                if group[0] == "pin" and master is not None:
                    if pin_direction == "input":
                        master.inputs.append(pin)
                    elif pin_direction == "output":
                        master.output_pins.append(pin)
                        if pin_function:
                            master.outputs[pin] = pin_function
                    pin = None
                elif group[0] == "cell":
                    master = None
                position += 1
                continue
            if position + 1 < len(tokens) and tokens[position + 1] == "(":
                close = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
                after = tokens[close + 1] if close + 1 < len(tokens) else ""
                if after == "{":
                    stack.append((token, arguments))
                    if token == "cell":
                        master = masters.setdefault(arguments[0], Master(arguments[0]))
                    elif token == "pin" and master is not None and len(stack) == 3:
                        pin = arguments[0]
                        pin_direction = ""
                        pin_function = ""
                    elif token in ("ff", "latch") and master is not None:
                        master.sequential = True
                    position = close + 2
                else:
                    position = close + 2 if after == ";" else close + 1
                continue
            if position + 2 < len(tokens) and tokens[position + 1] == ":":
                value = tokens[position + 2].strip('"')
                if master is not None and stack:
                    if stack[-1][0] == "cell" and token == "area":
                        master.area = float(value)
                    elif stack[-1][0] == "pin" and pin is not None:
                        if token == "direction":
                            pin_direction = value
                        elif token == "function":
                            pin_function = value
                    elif stack[-1][0] == "ff":
                        if token == "clocked_on":
                            master.clock = value.lstrip("!")
                        elif token == "next_state":
                            master.next_state = value
                    elif token == "clock_gating_integrated_cell":
                        master.sequential = True
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            position += 1
    return masters


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[!'*&+|^()]|[01])")


def compile_function(text):
    # A Liberty function as a Python lambda of a pin dictionary, on integers
    # used as bit vectors, with the vector's mask for negation.
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(mask ^ {primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            result = inner
        elif token in ("0", "1"):
            result = "0" if token == "0" else "mask"
        else:
            result = f"p[{token!r}]"
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def expression():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    body = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda p, mask: {body}")


def cell_libraries(platform, corner="SS", vts=("LVT", "SLVT")):
    nldm = Path(platform) / "lib" / "NLDM"
    names = []
    for vt in vts:
        for group, date in (("SEQ", "220123"), ("INVBUF", "220122"), ("SIMPLE", "211120"),
                            ("AO", "211120"), ("OA", "211120")):
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            names.append(nldm / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}{suffix}")
    return names


# VERILOG
@dataclass
class Instance:
    name: str
    master: str
    pins: dict   # pin to net, single bits


@dataclass
class Netlist:
    module: str
    ports: dict                     # bit name to direction
    instances: dict                 # name to Instance
    drivers: dict = field(default_factory=dict)     # net to (instance, pin), or ("", port)
    loads: dict = field(default_factory=dict)       # net to [(instance, pin)]

    def index(self, masters):
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("", name)
            else:
                self.loads.setdefault(name, []).append(("", name))
        for instance in self.instances.values():
            master = masters.get(instance.master)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if master is not None and pin in master.output_pins:
                    self.drivers[net] = (instance.name, pin)
                elif master is not None and pin in master.inputs:
                    self.loads.setdefault(net, []).append((instance.name, pin))
                elif master is None and is_macro_output(pin):
                    self.drivers[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))


def is_macro_output(pin):
    return pin.startswith("rd_out")


def plain_name(name):
    # Escaped identifiers lose the backslash and the space that ends them.
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
RANGE = re.compile(r"\[(\d+):(\d+)\]")


def split_statements(text):
    # Statements end with ';' outside escaped names.
    statements = []
    current = []
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[position:end])
            position = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        position += 1
    return statements


def expand_connection(expression, widths, pin):
    # Pin bits to net names for a connection expression.
    expression = expression.strip()
    if expression == "":
        return {}
    if expression.startswith("{"):
        items = [item.strip() for item in split_concatenation(expression[1:-1])]
        bits = []
        for item in items:
            bits.extend(expand_signal(item, widths))
        count = len(bits)
        return {f"{pin}[{count - 1 - index}]": net for index, net in enumerate(bits)}
    bits = expand_signal(expression, widths)
    if len(bits) == 1:
        return {pin: bits[0]}
    count = len(bits)
    return {f"{pin}[{count - 1 - index}]": net for index, net in enumerate(bits)}


def split_concatenation(text):
    items = []
    current = []
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end])
            position = end
            continue
        if char == ",":
            items.append("".join(current))
            current = []
        else:
            current.append(char)
        position += 1
    if "".join(current).strip():
        items.append("".join(current))
    return items


def expand_signal(item, widths):
    # One signal, bit select or part select, MSB first.
    item = item.strip()
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", item)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        value = int(digits, 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if item.startswith("\\"):
        return [plain_name(item)]
    part = re.match(r"^(" + IDENTIFIER + r")\s*\[(\d+)(?::(\d+))?\]$", item)
    if part:
        base = part.group(1)
        high = int(part.group(2))
        low = int(part.group(3)) if part.group(3) is not None else None
        if low is None:
            return [f"{base}[{high}]"]
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if item in widths:
        high, low = widths[item]
        step = -1 if high >= low else 1
        return [f"{item}[{bit}]" for bit in range(high, low + step, step)]
    return [item]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    widths = {}
    instances = {}
    module = ""
    for statement in split_statements(text):
        words = statement.strip()
        if not words:
            continue
        if words.startswith("module"):
            module = words.split()[1].split("(")[0]
            continue
        if words.startswith("endmodule"):
            words = words[len("endmodule"):].strip()
            if not words:
                continue
        keyword = words.split(None, 1)[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[len(keyword):].strip()
            width = RANGE.match(rest)
            if width:
                rest = rest[width.end():].strip()
            for name in rest.split(","):
                name = plain_name(name)
                if not name:
                    continue
                if width:
                    widths[name] = (int(width.group(1)), int(width.group(2)))
                if keyword != "wire":
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = keyword
                    else:
                        ports[name] = keyword
            continue
        if keyword == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {words[:80]}")
        match = INSTANCE.match(words)
        if not match:
            raise ValueError(f"{path}: cannot read statement: {words[:120]}")
        master = match.group(1)
        name = plain_name(match.group(2))
        pins = {}
        body = match.group(3)
        for connection in split_connections(body):
            pin_match = re.match(r"^\.(" + IDENTIFIER + r")\s*\((.*)\)$", connection.strip(), re.S)
            if not pin_match:
                raise ValueError(f"{path}: cannot read connection {connection[:80]} of {name}")
            pin = plain_name(pin_match.group(1))
            pins.update(expand_connection(pin_match.group(2), widths, pin))
        instances[name] = Instance(name, master, pins)
    return Netlist(module, ports, instances)


def split_connections(body):
    # Top-level comma separated .pin(expr) items.
    items = []
    depth = 0
    current = []
    position = 0
    while position < len(body):
        char = body[position]
        if char == "\\":
            end = position
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[position:end])
            position = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
        position += 1
    if "".join(current).strip():
        items.append("".join(current))
    return items


# REGISTER RECORD
@dataclass
class Register:
    source: str
    fate: str
    instance: str
    pin: str
    polarity: str


def read_registers(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                continue
            registers[fields[0]] = Register(*fields[:5])
    return registers


# SIMULATION
def topological_cells(netlist, masters, cells):
    # Combinational cells of the given set, each after the cells that drive it.
    order = []
    state = {}
    for start in cells:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name):
                continue
            state[name] = 1
            stack.append((name, True))
            instance = netlist.instances[name]
            master = masters[instance.master]
            for pin in master.inputs:
                net = instance.pins.get(pin)
                driver = netlist.drivers.get(net)
                if driver and driver[0] and driver[0] in cells and not state.get(driver[0]):
                    stack.append((driver[0], False))
    return order


def evaluate(netlist, masters, order, values, mask):
    # Net values, as bit vectors, for the cells in order.
    for name in order:
        instance = netlist.instances[name]
        master = masters[instance.master]
        pins = {}
        for pin in master.inputs:
            net = instance.pins.get(pin)
            if net is None:
                raise ValueError(f"{name}/{pin} is unconnected")
            if net.startswith("1'b"):
                pins[pin] = mask if net.endswith("1") else 0
            else:
                pins[pin] = values[net]
        for pin, function in master.evaluators().items():
            net = instance.pins.get(pin)
            if net is not None:
                values[net] = function(pins, mask) & mask
    return values
