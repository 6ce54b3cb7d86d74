# ============================================================================
# scan_netlist.py -- structural Verilog reader and scan chain tracer
# ============================================================================

import csv
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<directive>`[^\n]*)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}

BUFFER = re.compile(r"^(BUFx|HB\d|INVx|INVxp|CKINVDCx)")
INVERTER = re.compile(r"^(INVx|INVxp|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")


class ParseError(Exception):
    pass


class TraceError(Exception):
    def __init__(self, reason, cells):
        super().__init__(reason)
        self.reason = reason
        self.cells = cells


class Instance:
    __slots__ = ("name", "master", "pins", "spans")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.drivers = None
        self.alias = None

    def port_bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        if kind == "other":
            raise ParseError(f"unreadable character '{match.group()}' at offset {match.start()}")
        yield kind, match.group(kind), match.start(), match.end()


def statements(text):
    """Token lists split at semicolons, with endmodule on its own."""
    current = []
    for token in tokens(text):
        if token[1] == "endmodule":
            if current:
                raise ParseError(f"statement not closed before endmodule at offset {token[2]}")
            yield [token]
            continue
        if token[1] == ";":
            yield current
            current = []
            continue
        current.append(token)
    if current:
        raise ParseError("text ends inside a statement")


def number_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [("'const", str((value >> bit) & 1)) for bit in range(31, -1, -1)]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if bits_per_digit:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * bits_per_digit
            else:
                bits += format(int(digit, 16), f"0{bits_per_digit}b")
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return [("'const", bit) for bit in bits]


class ExpressionReader:
    def __init__(self, module, items):
        self.module = module
        self.items = items
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ParseError("expression ends early")
        token = self.items[self.index]
        if expected is not None and token[1] != expected:
            raise ParseError(f"expected '{expected}' at offset {token[2]}, found '{token[1]}'")
        self.index += 1
        return token

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            if self.items[self.index][0] == "number" and self.index + 1 < len(self.items) \
                    and self.items[self.index + 1][1] == "{":
                count = int(self.take()[1])
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, text, start, _ = self.take()
        if kind == "number":
            return number_bits(text)
        if kind not in ("name", "escaped"):
            raise ParseError(f"unexpected '{text}' at offset {start}")
        if self.peek() == "[":
            self.take("[")
            first = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [(text, index) for index in range(first, last + step, step)]
            self.take("]")
            return [(text, first)]
        return self.module.port_bits(text)


def read_range(items, index):
    if index < len(items) and items[index][1] == "[":
        msb = int(items[index + 1][1])
        lsb = int(items[index + 3][1])
        if items[index + 2][1] != ":" or items[index + 4][1] != "]":
            raise ParseError(f"bad range at offset {items[index][2]}")
        return (msb, lsb), index + 5
    return None, index


def read_instance(module, items):
    master = items[0][1]
    index = 1
    if index < len(items) and items[index][1] == "#":
        depth = 0
        index += 1
        while index < len(items):
            if items[index][1] == "(":
                depth += 1
            elif items[index][1] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
            index += 1
    if index + 1 >= len(items) or items[index][0] not in ("name", "escaped") or items[index + 1][1] != "(":
        raise ParseError(f"unreadable statement at offset {items[0][2]}")
    instance = Instance(items[index][1], master)
    if items[-1][1] != ")":
        raise ParseError(f"instance {instance.name} not closed")
    body = items[index + 2:-1]
    position = 0
    while position < len(body):
        if body[position][1] != ".":
            raise ParseError(f"instance {instance.name}: only named connections are read")
        pin = body[position + 1][1]
        if body[position + 2][1] != "(":
            raise ParseError(f"instance {instance.name}: bad connection of {pin}")
        depth = 1
        end = position + 3
        while depth:
            if end >= len(body):
                raise ParseError(f"instance {instance.name}: connection of {pin} not closed")
            if body[end][1] == "(":
                depth += 1
            elif body[end][1] == ")":
                depth -= 1
            end += 1
        inner = body[position + 3:end - 1]
        opening = body[position + 2][3]
        closing = body[end - 1][2]
        instance.spans[pin] = (opening, closing)
        bits = ExpressionReader(module, inner).expression() if inner else []
        instance.pins[pin] = bits
        position = end
        if position < len(body):
            if body[position][1] != ",":
                raise ParseError(f"instance {instance.name}: ',' expected after {pin}")
            position += 1
    if instance.name in module.instances:
        raise ParseError(f"instance {instance.name} declared twice in {module.name}")
    module.instances[instance.name] = instance


def read_netlist(text, modules=None):
    """Reads every module of a structural netlist into a dictionary."""
    modules = {} if modules is None else modules
    module = None
    for items in statements(text):
        if not items:
            continue
        head = items[0][1]
        if head == "module":
            if module is not None:
                raise ParseError(f"module {items[1][1]} starts inside {module.name}")
            module = Module(items[1][1])
            continue
        if module is None:
            raise ParseError(f"'{head}' outside a module at offset {items[0][2]}")
        if head == "endmodule":
            if module.name in modules:
                raise ParseError(f"module {module.name} defined twice")
            modules[module.name] = module
            module = None
            continue
        if head in DECLARATIONS:
            index = 1
            if index < len(items) and items[index][1] in ("wire", "reg", "logic"):
                index += 1
            span, index = read_range(items, index)
            names = [token[1] for token in items[index:] if token[1] != ","]
            for name in names:
                if span:
                    module.ranges[name] = span
                if head in ("input", "output", "inout"):
                    module.ports.append(name)
                    module.directions[name] = head
            continue
        if head == "assign":
            split = next((position for position, token in enumerate(items) if token[1] == "="), None)
            if split is None:
                raise ParseError(f"assign without '=' at offset {items[0][2]}")
            left = ExpressionReader(module, items[1:split]).expression()
            right = ExpressionReader(module, items[split + 1:]).expression()
            if len(right) < len(left):
                right = [("'const", "0")] * (len(left) - len(right)) + right
            module.assigns.append((left, right[-len(left):]))
            continue
        read_instance(module, items)
    if module is not None:
        raise ParseError(f"module {module.name} has no endmodule")
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    """Modules of the netlists and the cell library's pin directions."""

    def __init__(self, modules, cell_pins):
        self.modules = modules
        self.cell_pins = cell_pins
        self.port_traces = {}

    def missing_masters(self, top):
        missing = set()
        pending = [top]
        seen = set()
        while pending:
            module = self.modules[pending.pop()]
            if module.name in seen:
                continue
            seen.add(module.name)
            for instance in module.instances.values():
                if instance.master in self.modules:
                    pending.append(instance.master)
                elif instance.master not in self.cell_pins:
                    missing.add(instance.master)
        return sorted(missing)

    def pin_direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return self.cell_pins.get(master, {}).get(pin)

    def connect(self, module):
        if module.drivers is not None:
            return
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in module.assigns:
            for a, b in zip(left, right):
                root_a, root_b = find(a), find(b)
                if root_a != root_b:
                    # Constants and ports stay roots, so that a port keeps its name
                    if root_a[0] == "'const" or root_a[0] in module.directions:
                        parent[root_b] = root_a
                    else:
                        parent[root_a] = root_b

        drivers = {}
        for name in module.ports:
            if module.directions[name] == "input":
                for bit in module.port_bits(name):
                    drivers.setdefault(find(bit), ("port", bit))
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.master, pin) != "output":
                    continue
                pin_bits = self.modules[instance.master].port_bits(pin) \
                    if instance.master in self.modules else [(pin, None)]
                for pin_bit, net in zip(pin_bits, bits):
                    drivers.setdefault(find(net), ("pin", instance, pin_bit))
        module.alias = find
        module.drivers = drivers

    def instance_net(self, module, instance, pin_bit):
        name, index = pin_bit
        bits = instance.pins.get(name)
        if not bits:
            return None
        if index is None:
            return bits[0]
        pin_bits = self.modules[instance.master].port_bits(name)
        return bits[pin_bits.index(pin_bit)]

    # ------------------------------------------------------------------------
    # Tracing
    # ------------------------------------------------------------------------

    def trace(self, module, net, limit):
        """Walks back from a net through buffers, inverters, scan flops and
        hardened blocks to an input port. Returns the cells from the scan
        output side, each as (path, master, inversions after the cell), the
        inversions between the port and the first cell, and the port bit."""
        self.connect(module)
        cells = []
        pending = 0
        visited = set()
        while True:
            if len(cells) > limit:
                raise TraceError(f"on a loop, since the chain is longer than the {limit} scan flops", cells)
            root = module.alias(net)
            if root[0] == "'const":
                raise TraceError(f"tied to constant {root[1]}", cells)
            driver = module.drivers.get(root)
            if driver is None:
                raise TraceError(f"undriven (net {format_net(root)})", cells)
            if driver[0] == "port":
                return cells, pending, driver[1]
            _, instance, pin_bit = driver
            if (instance.name, pin_bit) in visited:
                raise TraceError(f"on a loop through {instance.name}", cells)
            visited.add((instance.name, pin_bit))
            master = instance.master
            if BUFFER.match(master) and pin_bit == ("Y", None):
                pending ^= 1 if INVERTER.match(master) else 0
                net = self.instance_net(module, instance, ("A", None))
                if net is None:
                    raise TraceError(f"driven by {master} {instance.name}, whose input is unconnected", cells)
                continue
            if SCAN_FLOP.match(master) and pin_bit == ("QN", None):
                cells.append(([instance.name], master, pending))
                pending = 0
                net = self.instance_net(module, instance, ("SI", None))
                if net is None:
                    raise TraceError("unconnected", cells)
                continue
            if master in self.modules:
                try:
                    inner, inner_pending, port = self.port_trace(master, pin_bit, limit - len(cells))
                except TraceError as error:
                    inner = [([instance.name] + path, cell, inversions)
                             for path, cell, inversions in error.cells]
                    raise TraceError(error.reason, cells + inner) from None
                inner = [([instance.name] + path, cell, inversions) for path, cell, inversions in inner]
                if inner:
                    path, cell, inversions = inner[0]
                    inner[0] = (path, cell, inversions ^ pending)
                    pending = 0
                cells += inner
                pending ^= inner_pending
                net = self.instance_net(module, instance, port)
                if net is None:
                    raise TraceError(f"driven through pin {format_net(port)} of {instance.name}, "
                                     "which is unconnected", cells)
                continue
            raise TraceError(f"driven by {master} {instance.name} pin {format_net(pin_bit)}", cells)

    def port_trace(self, master, port, limit):
        key = (master, port)
        if key not in self.port_traces:
            module = self.modules[master]
            self.port_traces[key] = self.trace(module, port, limit)
        return self.port_traces[key]

    def scan_flops(self, name, prefix=()):
        """Every scan flop below a module, as instance paths."""
        found = []
        for instance in self.modules[name].instances.values():
            if instance.master in self.modules:
                found += self.scan_flops(instance.master, prefix + (instance.name,))
            elif SCAN_FLOP.match(instance.master):
                found.append(prefix + (instance.name,))
        return found


def format_net(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def hierarchical(path):
    """Verilog hierarchical name of an instance path; escaped names keep
    their terminating space."""
    return ".".join(part + " " if part.startswith("\\") else part for part in path)


def readable(path):
    return "/".join(part[1:] if part.startswith("\\") else part for part in path)


# ----------------------------------------------------------------------------
# Designs and chains
# ----------------------------------------------------------------------------

class DesignError(Exception):
    pass


def load_design(top, netlists, cell_pins, linked=None):
    """Reads the netlists in turn into one design. A file after the first
    is read only while the linked module is still missing, so that a top
    netlist holding its blocks is used alone. Returns the design and the
    files read."""
    modules = {}
    files = []
    for path in netlists:
        if files and linked in modules:
            break
        if not path.is_file():
            raise DesignError(f"netlist {path} not found")
        try:
            read_netlist(path.read_text(), modules)
        except ParseError as error:
            raise DesignError(f"{path}: {error}") from None
        files.append(path)
    if top not in modules:
        raise DesignError(f"module {top} not found in {netlists[0]}")
    if linked and linked not in modules:
        raise DesignError(f"module {linked} not found in {', '.join(str(path) for path in netlists[1:])}")
    design = Design(modules, cell_pins)
    missing = design.missing_masters(top)
    if missing:
        raise DesignError(f"no cell model for {', '.join(missing[:10])}")
    return design, files


def trace_chains(design, top):
    """Chains of the design by index, from scan-out to scan-in, and the
    faults found on the way."""
    module = design.modules[top]
    outputs = module.port_bits("scan_out") if "scan_out" in module.directions else []
    if not outputs:
        return {}, [f"{top} has no scan_out port"]
    flops = design.scan_flops(top)
    chains = {}
    faults = []
    for port in outputs:
        index = port[1]
        try:
            cells, inversions, start = design.trace(module, port, len(flops))
        except TraceError as error:
            position = len(error.cells)
            if position == 0:
                faults.append(f"chain {index}: scan_out[{index}] is {error.reason}")
            else:
                above = readable(error.cells[-1][0])
                faults.append(f"chain {index} position {position - 1} instance {above}: "
                              f"scan input is {error.reason}")
            continue
        if start != ("scan_in", index):
            faults.append(f"chain {index} starts at port {format_net(start)}, not at scan_in[{index}]")
            continue
        if not cells:
            faults.append(f"chain {index} holds no scan cell")
            continue
        chains[index] = {"cells": cells, "input_inversions": inversions}

    seen = {}
    for index, chain in chains.items():
        for position, (path, _, _) in enumerate(chain["cells"]):
            key = tuple(path)
            if key in seen:
                faults.append(f"{readable(path)} is on chain {seen[key][0]} position {seen[key][1]} "
                              f"and on chain {index} position {position}")
            seen[key] = (index, position)
    if len(faults) == 0:
        outside = [flop for flop in flops if flop not in seen]
        if outside:
            listed = ", ".join(readable(flop) for flop in outside[:5])
            faults.append(f"{len(outside)} of {len(flops)} scan flops are on no chain ({listed} ...)")
    return chains, faults


def stored_phases(chain):
    """A bit b entering at scan-in is stored as b ^ phase[p] at position p,
    where the stored value is the inverse of the cell's QN."""
    cells = chain["cells"]
    phase = [0] * len(cells)
    phase[-1] = chain["input_inversions"]
    for position in range(len(cells) - 2, -1, -1):
        phase[position] = phase[position + 1] ^ 1 ^ cells[position + 1][2]
    return phase


def unload_phases(chain):
    """The value stored at position p leaves at scan-out as itself ^ phase[p]."""
    phase = stored_phases(chain)
    output_inversions = chain["cells"][0][2]
    return [1 ^ stored ^ phase[0] ^ output_inversions for stored in phase]


def write_listing(path, chains):
    """Every cell of every chain, from scan-out, with the inversion between
    each port and the value the cell stores."""
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["chain", "position", "instance", "cell", "inverted_from_scan_in", "inverted_to_scan_out"])
        for index in sorted(chains):
            loads = stored_phases(chains[index])
            unloads = unload_phases(chains[index])
            for position, (cell_path, master, _) in enumerate(chains[index]["cells"]):
                writer.writerow([index, position, readable(cell_path), master, loads[position], unloads[position]])
