import re

TOKEN = re.compile(
    r"(\\\S+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)

# cells without logic ports, dropped from the simulation copy
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_(R|L|SL)$")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.decl = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        kind, msb, lsb = self.decl[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def direction(self, name):
        return self.decl[name][0] if name in self.decl else None


class Instance:
    def __init__(self, cell, name, pins, line, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line
        self.end = end


def tokenize(text):
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, comment, word, constant, number, other = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(("id", escaped, line))
        elif word:
            tokens.append(("id", word, line))
        elif constant:
            tokens.append(("const", constant, line))
        elif number:
            tokens.append(("num", number, line))
        else:
            tokens.append(("op", other, line))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits, 10 if base == "d" else 8), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{b}" for b in bits]


class Parser:
    def __init__(self, text, path):
        self.tokens = tokenize(text)
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("eof", "", -1)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{value}', found '{token[1]}'")
        return token

    def error(self, message):
        raise NetlistError(f"{self.path}:{self.peek()[2]}: {message}")

    def modules(self):
        result = {}
        while self.peek()[0] != "eof":
            if self.peek()[1] != "module":
                self.error(f"unparsed statement starting with '{self.peek()[1]}'")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        self.expect("module")
        name = self.take()[1]
        ports = []
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, word, line = self.take()
                if kind != "id":
                    self.error(f"bad port list entry '{word}'")
                ports.append(word)
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")
        module = Module(name, ports)
        while True:
            kind, word, line = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif kind == "id":
                self.instance(module)
            else:
                self.error(f"unparsed statement starting with '{word}'")

    def declaration(self, module):
        kind = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.expect(":")
            lsb = int(self.take()[1])
            self.expect("]")
        while True:
            token = self.take()
            if token[0] != "id":
                self.error(f"bad declaration entry '{token[1]}'")
            name = token[1]
            # a port named again as a wire keeps its direction
            if not (kind == "wire" and name in module.decl):
                module.decl[name] = (kind, msb, lsb)
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                self.error(f"bad declaration separator '{separator}'")

    def expression(self, module):
        kind, word, line = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self.error(f"bad concatenation separator '{separator}'")
        if kind == "const":
            self.take()
            return constant_bits(word)
        if kind != "id":
            self.error(f"bad net expression '{word}'")
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{word}[{i}]" for i in range(high, low + step, step)]
            self.expect("]")
            return [f"{word}[{high}]"]
        if word in module.decl:
            return module.bits(word)
        return [word]

    def assign(self, module):
        self.expect("assign")
        left = self.expression(module)
        self.expect("=")
        right = self.expression(module)
        self.expect(";")
        if len(left) != len(right):
            self.error("assignment of unequal widths")
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        kind, cell, line = self.take()
        if self.peek()[1] == "#":
            self.error(f"parameterised instance of {cell}")
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.take()
        end = self.expect(";")[2]
        module.instances.append(Instance(cell, name, pins, line, end))


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules()


def top_module(modules, wanted=None):
    if wanted:
        if wanted not in modules:
            raise NetlistError(f"no module {wanted}")
        return modules[wanted]
    used = {inst.cell for module in modules.values() for inst in module.instances}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {', '.join(m.name for m in tops)}")
    return tops[0]


class Graph:
    def __init__(self, module):
        self.module = module
        self.loads = {}
        for inst in module.instances:
            for pin, bits in inst.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((inst, pin, position))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append((None, left, 0))

    # chain ends reached through buffers and inverters
    def ends(self, net, is_end):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.module.direction(net.split("[")[0]) == "output" and is_end(None, net, 0):
                found.append((None, net, 0, inverted))
            for inst, pin, position in self.loads.get(net, []):
                if inst is None:
                    stack.append((pin, inverted))
                elif BUFFER.match(inst.cell) and pin == "A":
                    stack.extend((bit, inverted) for bit in inst.pins.get("Y", []))
                elif INVERTER.match(inst.cell) and pin == "A":
                    stack.extend((bit, inverted ^ 1) for bit in inst.pins.get("Y", []))
                elif is_end(inst, pin, position):
                    found.append((inst, pin, position, inverted))
        return found


# bus pins are listed from the most significant bit
def chain_pin(pins, name, index, width):
    bits = pins.get(name, [])
    if len(bits) != width:
        return None
    return bits[width - 1 - index]


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.length = 0
        self.inverted = 0
        self.flops = []
        self.through = []
        self.last = None
        self.error = None


# blocks maps a hardened block to its own traced chains by bit
def trace_chains(module, bits, scan_in="scan_in", scan_out="scan_out", blocks=None):
    blocks = blocks or {}
    graph = Graph(module)
    chains = []
    owner = {}

    def is_end(inst, pin, position):
        if inst is None:
            return pin.startswith(scan_out + "[")
        if SCAN_FLOP.match(inst.cell):
            return pin == "SI"
        if inst.cell in blocks:
            return pin == scan_in
        return False

    for bit in bits:
        chain = Chain(bit)
        chains.append(chain)
        net = f"{scan_in}[{bit}]"
        if module.direction(scan_in) != "input":
            chain.error = f"no input port {scan_in}"
            continue
        while True:
            ends = graph.ends(net, is_end)
            if not ends:
                chain.error = f"net {net} after {chain.length} flops reaches no scan input and no {scan_out} port"
                break
            if len(ends) > 1:
                names = ", ".join(describe(end) for end in ends[:4])
                chain.error = f"net {net} after {chain.length} flops fans out to {len(ends)} chain ends ({names})"
                break
            inst, pin, position, inverted = ends[0]
            chain.inverted ^= inverted
            if inst is None:
                if pin != f"{scan_out}[{bit}]":
                    chain.error = f"chain from {scan_in}[{bit}] ends on {pin}"
                break
            key = inst.name if SCAN_FLOP.match(inst.cell) else f"{inst.name} {scan_in}[{len(inst.pins[scan_in]) - 1 - position}]"
            if key in owner:
                chain.error = f"{key} is reached twice, by chains {owner[key]} and {bit}"
                break
            owner[key] = bit
            chain.last = key
            if SCAN_FLOP.match(inst.cell):
                chain.length += 1
                chain.inverted ^= 1
                chain.flops.append(inst.name)
                outputs = inst.pins.get("QN", [])
                if len(outputs) != 1:
                    chain.error = f"{inst.name} has no QN connection"
                    break
                net = outputs[0]
            else:
                inner_bits = blocks[inst.cell]
                inner_bit = len(inst.pins[scan_in]) - 1 - position
                inner = inner_bits.get(inner_bit)
                if inner is None or inner.error:
                    chain.error = f"{inst.name} chain {inner_bit} is not traced"
                    break
                chain.length += inner.length
                chain.inverted ^= inner.inverted
                chain.through.append((inst.name, inner_bit, inner.length))
                net = chain_pin(inst.pins, scan_out, inner_bit, len(inst.pins[scan_in]))
                if net is None:
                    chain.error = f"{inst.name} {scan_out}[{inner_bit}] is not connected"
                    break
    flops = [inst.name for inst in module.instances if SCAN_FLOP.match(inst.cell)]
    unchained = [name for name in flops if name not in owner]
    for inst in module.instances:
        for inner_bit in sorted(blocks.get(inst.cell, {})):
            key = f"{inst.name} {scan_in}[{inner_bit}]"
            if key not in owner:
                unchained.append(key)
    return chains, len(flops), unchained


def describe(end):
    inst, pin, position, inverted = end
    if inst is None:
        return f"port {pin}"
    return f"{inst.name}/{pin}"


def kit_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([^;]+);", match.group(2), re.M):
                names |= {name.strip() for name in declaration.split(",")}
            outputs[match.group(1)] = names
    return outputs


def module_outputs(modules):
    return {name: {port for port in module.ports if module.direction(port) == "output"}
            for name, module in modules.items()}


# instances in the fan-in of the scan flops' SI, SE and CLK pins and of scan_out, and the ports
# they reach; blocks maps a hardened block to the input pins that its own cone needs
def shift_cone(module, outputs, blocks):
    def cell_outputs(cell):
        kit = KIT_CELL.match(cell)
        name = f"{kit.group(1)}_ASAP7_75t_R" if kit else cell
        if name not in outputs:
            raise NetlistError(f"no pin directions for {cell}")
        return outputs[name]

    drivers = {}
    for inst in module.instances:
        if FILL.match(inst.cell):
            continue
        for pin in cell_outputs(inst.cell) & set(inst.pins):
            for bit in inst.pins[pin]:
                drivers.setdefault(bit, []).append(inst)
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(left, []).append(right)

    def inputs_of(inst):
        if SCAN_FLOP.match(inst.cell):
            pins = ("SI", "SE", "CLK")
        elif inst.cell in blocks:
            pins = blocks[inst.cell]
        else:
            pins = set(inst.pins) - cell_outputs(inst.cell)
        return [bit for pin in pins for bit in inst.pins.get(pin, [])]

    kept = set()
    nets = [bit for port in module.ports if port == "scan_out" for bit in module.bits(port)]
    for inst in module.instances:
        if SCAN_FLOP.match(inst.cell) or inst.cell in blocks:
            kept.add(inst.name)
            nets.extend(inputs_of(inst))
    seen = set()
    ports = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        base = net.split("[")[0]
        if module.direction(base) == "input":
            ports.add(base)
        nets.extend(aliases.get(net, []))
        for inst in drivers.get(net, []):
            if inst.name not in kept:
                kept.add(inst.name)
                nets.extend(inputs_of(inst))
    return kept, ports


# the kit has models of its RVT cells only, which the other threshold voltages share, and the
# flops named in delayed go on their wrappers; keep maps a module to the only instances that stay
def simulation_copy(source, target, modules, delayed, keep=None):
    edits = {}
    removed = {}
    for module in modules.values():
        for inst in module.instances:
            if inst.line in edits:
                raise NetlistError(f"{source}:{inst.line}: two instances start on one line")
            if FILL.match(inst.cell) or (keep and module.name in keep and inst.name not in keep[module.name]):
                edits[inst.line] = (inst.cell, None)
                removed[inst.line] = inst.end
                continue
            kit = KIT_CELL.match(inst.cell)
            if kit:
                base = kit.group(1)
                edits[inst.line] = (inst.cell, f"{base}_delayed" if base in delayed else f"{base}_ASAP7_75t_R")
    dropped = 0
    skip_to = 0
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            if number <= skip_to:
                if number in edits:
                    raise NetlistError(f"{source}:{number}: two statements on one line")
                continue
            if number in edits:
                cell, replacement = edits[number]
                if not line.lstrip().startswith(cell + " "):
                    raise NetlistError(f"{source}:{number}: instance of {cell} not at the start of its line")
                if replacement is None:
                    dropped += 1
                    skip_to = removed[number]
                    continue
                line = line.replace(cell, replacement, 1)
            writer.write(line)
    cells = {replacement for number, (cell, replacement) in edits.items() if replacement}
    cells |= {inst.cell for module in modules.values() for inst in module.instances
              if not KIT_CELL.match(inst.cell) and not (keep and module.name in keep and inst.name not in keep[module.name])}
    return dropped, cells
