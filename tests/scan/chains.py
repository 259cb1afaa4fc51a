import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)

DIRECTIONS = ("input", "output", "inout")


# comments are blanked, not removed, so that offsets into the text hold
def tokenize(text):
    text = COMMENT.sub(lambda match: " " * len(match.group(0)), text)
    tokens = []
    offsets = []
    for match in TOKEN.finditer(text):
        tokens.append(match.group(0))
        offsets.append(match.start())
    return tokens, offsets


def constant_bits(token):
    width, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d == "x" else "zzz" if d == "z" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else max(len(bits), 32)
    bits = bits[-size:].rjust(size, bits[0] if bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.path = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    # most significant bit first
    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, offsets, path):
        self.tokens = tokens
        self.offsets = offsets
        self.path = path
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
            raise NetlistError(f"expected '{expected}' but found '{token}' near: {context}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self, ports_only=False):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module(ports_only)
                found[module.name] = module
            elif token == "primitive":
                self.skip_to("endprimitive")
        return found

    def module(self, ports_only=False):
        module = Module(self.take().lstrip("\\"))
        module.path = self.path
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters are not expected in a netlist")
        if self.peek() == "(":
            self.take("(")
            depth = 1
            pending = None
            while depth:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token in DIRECTIONS:
                    pending = token
                elif token == "[":
                    self.position -= 1
                    declared = self.range()
                    name = self.take()
                    module.ranges[name] = declared
                    module.ports.append(name)
                    module.directions[name] = pending
                elif token in ("wire", "reg", "logic", ","):
                    pass
                else:
                    module.ports.append(token)
                    if pending:
                        module.directions[token] = pending
        self.take(";")

        # cell and macro models: only the port directions are needed
        if ports_only:
            while True:
                token = self.take()
                if token == "endmodule":
                    return module
                if token in DIRECTIONS:
                    self.declaration(module, token)

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif token in ("specify", "initial", "always", "function", "task", "generate"):
                raise NetlistError(f"{module.name}: behavioural code is not expected in a netlist")
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        declared = None
        while True:
            token = self.take()
            if token == ";":
                return
            if token == "[":
                self.position -= 1
                declared = self.range()
            elif token in ("wire", "reg", "signed", ","):
                continue
            else:
                if kind in DIRECTIONS:
                    module.directions[token] = kind
                if declared is not None:
                    module.ranges[token] = declared

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                    count = self.number()
                    self.take("{")
                    repeated = self.expression(module)
                    self.take("}")
                    bits.extend(repeated * count)
                else:
                    bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{module.name}: bad concatenation at '{token}'")
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def instance(self, module, master):
        start = self.offsets[self.position - 1]
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        end = self.offsets[self.position - 1] + 1
        module.instances.append((master, name, pins, (start, end)))


def read_modules(paths, ports_only=False):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(*tokenize(handle.read()), path).modules(ports_only)
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules


def instance_name(written):
    return written[1:] if written.startswith("\\") else written


class Cell:
    def __init__(self, name, master, written, module, span):
        self.name = name
        self.master = master
        self.written = written
        self.module = module
        self.span = span
        self.pins = {}
        self.wired = {}


# netlist flattened to leaf cells, nets merged through ports and assigns
class Design:
    def __init__(self, modules, top, library):
        self.parent = {}
        self.cells = []
        self.modules = modules
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.top = modules[top]
        self.library = library
        self.flatten(modules, self.top, "")
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = (self.top.directions.get(port), self.find(bit))
        self.index()

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants stay roots, so a net tied off is recognised as such
        if first.startswith("'"):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, modules, module, prefix):
        def net(bit):
            return bit if bit.startswith("'") else prefix + bit

        for left, right in module.assigns:
            self.union(net(left), net(right))
        for master, written, pins, span in module.instances:
            name = prefix + instance_name(written)
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    if pin not in child.directions:
                        raise NetlistError(f"{name}: {master} has no port {pin}")
                    if len(inner) != len(bits):
                        raise NetlistError(f"{name}.{pin}: {len(bits)} bits on a {len(inner)}-bit port")
                    for outer, bit in zip(bits, inner):
                        self.union(net(outer), name + "/" + bit)
                self.flatten(modules, child, name + "/")
                continue
            cell = Cell(name, master, written, module, span)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    cell.pins[key] = net(bit)
                    cell.wired[key] = bit
            self.cells.append(cell)

    def index(self):
        self.drivers = {}
        self.by_name = {}
        for cell in self.cells:
            self.by_name[cell.name] = cell
            directions = self.library.get(cell.master) or {}
            for key, bit in list(cell.pins.items()):
                root = self.find(bit)
                cell.pins[key] = root
                direction = directions.get(key.split("[")[0])
                if direction == "output":
                    self.drivers.setdefault(root, []).append((cell, key))
        for bit, (direction, root) in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(root, []).append((None, bit))


def base_master(master):
    return re.sub(r"_ASAP7_75t_(L|SL|SRAM)$", "_ASAP7_75t_R", master)


# pin directions and the cell kinds that the tracer walks through
class Library:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def get(self, master):
        if master not in self.cache:
            module = self.modules.get(master) or self.modules.get(base_master(master))
            self.cache[master] = None if module is None else {port: module.directions.get(port) for port in module.ports}
        return self.cache[master]

    def kind(self, master):
        name = base_master(master)
        if re.match(r"SDF[HL]x\d", name):
            return "scan"
        if re.match(r"DFF[HL]Q", name):
            return "plain"
        if re.match(r"ICGx", name):
            return "gate"
        if re.match(r"(BUFx|HB\dx)", name):
            return "buffer"
        if re.match(r"(INVx|CKINVDCx)", name):
            return "inverter"
        return "other"


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.stages = 0
        self.inversions = 0
        self.clocks = set()
        self.errors = []


# clock port behind a clock pin
def trace_clock(design, library, net):
    for _ in range(64):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        cell, pin = drivers[0]
        if cell is None:
            return pin
        kind = library.kind(cell.master)
        if kind in ("buffer", "inverter"):
            net = cell.pins.get("A")
        elif kind == "gate":
            net = cell.pins.get("CLK")
        else:
            return None
        if net is None:
            return None
    return None


# from scan_out back to scan_in, through QN to SI and through buffers
def trace_chain(design, library, number):
    chain = Chain(number)
    port = f"scan_out[{number}]"
    if port not in design.ports:
        chain.errors.append(f"no port {port}")
        return chain
    net = design.ports[port][1]
    seen = set()
    path = []
    while True:
        if net.startswith("'"):
            chain.errors.append(f"tied to {net[1:]} behind {describe(path, port)}")
            break
        drivers = design.drivers.get(net, [])
        if not drivers:
            chain.errors.append(f"undriven net behind {describe(path, port)}")
            break
        if len(drivers) > 1:
            chain.errors.append(f"{len(drivers)} drivers behind {describe(path, port)}")
            break
        cell, pin = drivers[0]
        if cell is None:
            if pin != f"scan_in[{number}]":
                chain.errors.append(f"starts at {pin}, not scan_in[{number}]")
            break
        if cell.name in seen:
            chain.errors.append(f"loop through {cell.name}")
            break
        seen.add(cell.name)
        kind = library.kind(cell.master)
        if kind in ("buffer", "inverter") and pin == "Y":
            chain.inversions += kind == "inverter"
            net = cell.pins.get("A")
        elif kind == "scan" and pin == "QN":
            chain.flops.append(cell.name)
            chain.stages += 1
            chain.inversions += 1
            clock = trace_clock(design, library, cell.pins.get("CLK", "'x"))
            chain.clocks.add(clock or "unknown")
            net = cell.pins.get("SI")
        elif kind == "plain" and pin in ("QN", "Q"):
            chain.errors.append(f"non-scan flop {cell.name} in the chain")
            chain.stages += 1
            chain.inversions += pin == "QN"
            net = cell.pins.get("D")
        else:
            chain.errors.append(f"driven by {cell.master} {cell.name}/{pin}")
            break
        path.append(cell.name)
        if net is None:
            chain.errors.append(f"{cell.name} has an unconnected input")
            break
    chain.flops.reverse()
    if len(chain.clocks) > 1:
        chain.errors.append("mixes clocks " + " ".join(sorted(chain.clocks)))
    return chain


def describe(path, port):
    return path[-1] if path else port


def scan_flops(design, library):
    return [cell.name for cell in design.cells if library.kind(cell.master) == "scan"]


def plain_flops(design, library):
    return [cell.name for cell in design.cells if library.kind(cell.master) == "plain"]


# cells that can reach a scan output; a scan flop's D and a clock gate's ENA
# are not followed, so they are left open in the simulated copy and a flop
# that does not take SI, or a gate that SE does not hold open, shows unknown
CUT_PINS = {"scan": ("D",), "gate": ("ENA",)}


def shift_cone(design, library):
    kept = set()
    pending = [root for bit, (direction, root) in design.ports.items()
               if direction == "output" and bit.startswith("scan_out[")]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for cell, _ in design.drivers.get(net, []):
            if cell is None or cell in kept:
                continue
            kept.add(cell)
            cut = CUT_PINS.get(library.kind(cell.master), ())
            directions = library.get(cell.master) or {}
            for key, root in cell.pins.items():
                pin = key.split("[")[0]
                if directions.get(pin) == "output" or pin in cut or root in seen:
                    continue
                seen.add(root)
                pending.append(root)
    return kept


# netlist copies without the leaf instances outside the cone
def write_cone(design, kept, folder):
    spans = {}
    for cell in kept:
        spans.setdefault(cell.module.name, set()).add(cell.span)
    written = []
    for path in dict.fromkeys(module.path for module in design.modules.values()):
        with open(path) as handle:
            text = handle.read()
        removed = []
        for module in design.modules.values():
            if module.path != path:
                continue
            keep = spans.get(module.name, set())
            for master, _, _, span in module.instances:
                if master not in design.modules and span not in keep:
                    removed.append(span)
        pieces = []
        position = 0
        for start, end in sorted(removed):
            pieces.append(text[position:start])
            position = end
        pieces.append(text[position:])
        first = next(module.name for module in design.modules.values() if module.path == path)
        target = f"{folder}/{first}.v"
        with open(target, "w") as handle:
            handle.write("".join(pieces))
        written.append(target)
    return written
