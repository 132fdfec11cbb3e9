#!/usr/bin/env python3
"""Standard cells, flip-flops and cell area of the flat synthesised netlist by unit."""
import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys

UNITS = [
    ("u_bank0", "bank 0"),
    ("u_bank1", "bank 1"),
    ("u_bank2", "bank 2"),
    ("u_bank3", "bank 3"),
    ("u_ingress", "ingress"),
    ("u_pending", "pending-snoop queue"),
    ("u_victims", "victim table"),
    ("u_egress", "egress"),
    ("u_csr", "control, status and crossings"),
    ("top", "top"),
    ("ports", "top (ports)"),
    ("shared", "top (shared)"),
    ("unloaded", "no load"),
]
ORDER = {key: index for index, (key, _) in enumerate(UNITS)}
FLIP_FLOP = re.compile(r"^(DFF|SDF)")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# liberty

LIBERTY_ITEM = re.compile(r"\b(cell|pin|bus|pg_pin)\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\b(area|direction)\s*:\s*\"?([^;\"\s]+)")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    cell = pin = None
    for match in LIBERTY_ITEM.finditer(text):
        group, name, attribute, value = match.groups()
        if group == "cell":
            cell = cells.setdefault(name, {"area": None, "pins": {}})
            pin = None
        elif group == "pg_pin":
            pin = None
        elif group and cell is not None:
            pin = name
        elif attribute == "area" and cell is not None and pin is None:
            cell["area"] = float(value)
        elif attribute == "direction" and pin is not None:
            cell["pins"][pin] = value


def kit_cells(lib_dir, masters):
    cells = {}
    for vt in ("RVT", "LVT", "SLVT"):
        paths = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*")))
        if not paths:
            fail(f"no {vt} SS Liberty file in {lib_dir}")
        for path in paths:
            read_liberty(path, cells)

    # macros have a Liberty file of their own, named after the master
    macros = set()
    for master in sorted(set(masters) - set(cells)):
        path = os.path.join(lib_dir, f"{master}.lib")
        if os.path.exists(path):
            read_liberty(path, cells)
            macros.add(master)
    unknown = sorted(set(masters) - set(cells))
    if unknown:
        fail(f"unknown master {unknown[0]}" + (f" and {len(unknown) - 1} more" if len(unknown) > 1 else ""))
    for master in set(masters):
        if cells[master]["area"] is None or not cells[master]["pins"]:
            fail(f"no area or pins for {master} in the Liberty files")
    return cells, macros


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.path = path
        self.text = text
        self.matches = TOKEN.finditer(text)
        self.current = next(self.matches, None)
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.bit_ids = {}
        self.aliases = []
        self.instances = []
        self.parse()

    def where(self):
        offset = self.current.start() if self.current else len(self.text)
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        return self.current.group() if self.current else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"cannot parse {self.where()}: expected {expected or 'a token'}, found {token or 'the end'}")
        self.current = next(self.matches, None)
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            fail(f"cannot parse {self.where()}: expected a name, found {token}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            fail(f"cannot parse {self.where()}: expected a number, found {token}")
        return int(token)

    def bit(self, net, index):
        key = (net, index)
        if key not in self.bit_ids:
            self.bit_ids[key] = len(self.bit_ids)
        return self.bit_ids[key]

    def net_bits(self, net, msb=None, lsb=None):
        if net not in self.widths:
            fail(f"cannot parse {self.where()}: undeclared net {net}")
        declared = self.widths[net]
        if declared is None:
            if msb is not None:
                fail(f"cannot parse {self.where()}: scalar net {net} indexed")
            return [self.bit(net, None)]
        if msb is None:
            msb, lsb = declared
        step = -1 if msb >= lsb else 1
        bits = []
        for index in range(msb, lsb + step, step):
            if not min(declared) <= index <= max(declared):
                fail(f"cannot parse {self.where()}: {net}[{index}] outside its declaration")
            bits.append(self.bit(net, index))
        return bits

    # bits of an expression, most significant first; constants are None
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if token is not None and re.match(r"\d*'", token):
            self.take()
            size = token.split("'")[0]
            if not size:
                fail(f"cannot parse {self.where()}: unsized constant {token}")
            return [None] * int(size)
        net = self.name()
        if self.peek() != "[":
            return self.net_bits(net)
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        return self.net_bits(net, msb, lsb)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        while True:
            net = self.name()
            if kind == "wire" and net in self.widths and self.widths[net] != width:
                fail(f"cannot parse {self.where()}: {net} declared twice with different widths")
            self.widths[net] = width
            if kind == "input":
                self.inputs.add(net)
            elif kind == "output":
                self.outputs.add(net)
            elif kind == "inout":
                fail(f"cannot parse {self.where()}: inout port {net}")
            if self.peek() != ",":
                break
            self.take()
        self.take(";")

    def instance(self):
        master = self.name()
        if self.peek() == "#":
            fail(f"cannot parse {self.where()}: parameters on instance of {master}")
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                fail(f"cannot parse {self.where()}: positional connection on {name}")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((name, master, pins))

    def parse(self):
        if self.peek() != "module":
            fail(f"cannot parse {self.where()}: no module")
        self.take("module")
        self.top = self.name()
        self.take("(")
        while self.peek() != ")":
            self.name()
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            token = self.peek()
            if token is None:
                fail(f"cannot parse {self.where()}: no endmodule")
            if token in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(token)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    fail(f"cannot parse {self.where()}: assign of {len(right)} bits to {len(left)}")
                self.aliases += zip(left, right)
            elif token in ("reg", "supply0", "supply1", "parameter", "localparam", "always", "initial"):
                fail(f"cannot parse {self.where()}: {token} in a mapped netlist")
            else:
                self.instance()
        self.take("endmodule")
        if self.peek() is not None:
            fail(f"cannot parse {self.where()}: more than one module, a flat netlist is expected")


# units of the top-level signals, from the instance that drives each of them in the top-level rtl

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses in the top-level rtl")


def port_directions(text, module):
    cursor = re.search(rf"^\s*module\s+{module}\b", text, re.M).end()
    while True:
        ahead = re.match(r"\s*(import\b[^;]*;|#|\()", text[cursor:])
        if not ahead:
            fail(f"cannot find the port list of {module}")
        if ahead.group(1) == "#":
            cursor = closing(text, text.index("(", cursor)) + 1
        elif ahead.group(1) == "(":
            start = cursor + ahead.end() - 1
            header = text[start + 1:closing(text, start)]
            break
        else:
            cursor += ahead.end()

    # ansi ports: a direction holds for the names after it until the next one
    items = [""]
    depth = 0
    for character in header:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            items.append("")
        else:
            items[-1] += character
    ports = {}
    direction = None
    for item in items:
        words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", item))
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction is None:
            fail(f"port {words[-1]} of {module} has no direction")
        ports[words[-1]] = direction
    return ports


def signal_drivers(design_path, top):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        root = os.path.dirname(os.path.abspath(design_path))
        sources = {}
        for path in design["files"]:
            with open(os.path.join(root, path)) as handle:
                text = strip_comments(handle.read())
            for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
                sources[module] = text
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the rtl named in {design_path}: {error}")
    if top not in sources:
        fail(f"module {top} is not in the rtl of {design_path}")

    directions = {module: port_directions(text, module) for module, text in sources.items()}

    body = sources[top]
    drivers = {}
    pattern = re.compile(r"^\s*(" + "|".join(m for m in sources if m != top) + r")\b", re.M)
    for found in pattern.finditer(body):
        module = found.group(1)
        cursor = found.end()
        parameters = re.match(r"\s*#\s*\(", body[cursor:])
        if parameters:
            cursor = closing(body, cursor + parameters.end() - 1) + 1
        named = re.match(r"\s*(\w+)\s*\(", body[cursor:])
        if not named:
            continue
        instance = named.group(1)
        start = cursor + named.end() - 1
        connections = body[start + 1:closing(body, start)]
        for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", connections):
            if port not in directions[module]:
                fail(f"port {port} of {instance} is not declared in {module}")
            if directions[module][port] != "output":
                continue
            for signal in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", expression)):
                drivers.setdefault(signal, set()).add(instance)
    return drivers


# attribution

def unit_of_name(name, drivers):
    head = re.match(r"(u_\w+)\.", name)
    if head:
        if head.group(1) not in ORDER:
            fail(f"instance {name} lies in no known unit")
        return head.group(1)

    # a register on a signal between units is named after the top-level signal
    signal = re.match(r"[A-Za-z_]\w*", name)
    if not signal:
        fail(f"cannot tell the unit of instance {name}")
    owners = drivers.get(signal.group(), set())
    if len(owners) > 1:
        fail(f"instance {name} is on {signal.group()}, which {len(owners)} units drive")
    if owners:
        owner = next(iter(owners))
        if owner not in ORDER:
            fail(f"instance {name} is on {signal.group()}, driven by {owner}, which is no known unit")
        return owner
    return "top"


def attribute(netlist, cells, drivers):
    output_bits = [bit for net in netlist.outputs for bit in netlist.net_bits(net)]
    input_bits = [bit for net in netlist.inputs for bit in netlist.net_bits(net)]
    parent = list(range(len(netlist.bit_ids)))

    def root(bit):
        while parent[bit] != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    for left, right in netlist.aliases:
        if left is not None and right is not None:
            parent[root(left)] = root(right)

    port_bits = {root(bit) for bit in output_bits}
    input_bits = {root(bit) for bit in input_bits}

    loads = collections.defaultdict(list)
    driver = {}
    outputs = []
    inputs = []
    for number, (name, master, pins) in enumerate(netlist.instances):
        library_pins = cells[master]["pins"]
        driven = []
        read = []
        for pin, bits in pins.items():
            if pin not in library_pins:
                fail(f"pin {pin} of {name} is not a pin of {master}")
            output = library_pins[pin] == "output"
            for bit in bits:
                if bit is None:
                    continue
                bit = root(bit)
                if output:
                    if bit in driver:
                        fail(f"{netlist.instances[driver[bit]][0]} and {name} drive the same net")
                    driver[bit] = number
                    driven.append(bit)
                else:
                    loads[bit].append(number)
                    read.append(bit)
        outputs.append(driven)
        inputs.append(read)

    units = [None] * len(netlist.instances)
    anonymous = []
    by_signal = 0
    for number, (name, master, pins) in enumerate(netlist.instances):
        if re.fullmatch(r"_\d+_", name):
            anonymous.append(number)
            continue
        units[number] = unit_of_name(name, drivers)
        if not name.startswith("u_") and units[number] != "top":
            by_signal += 1

    def fanout(number):
        for bit in outputs[number]:
            if bit in port_bits:
                yield "ports", None
            for load in loads[bit]:
                yield units[load], load

    def fanin(number):
        for bit in inputs[number]:
            if bit in driver:
                yield units[driver[bit]], driver[bit]
            elif bit in input_bits:
                yield "ports", None

    # An unnamed cell goes to the unit of the nearest named cells (registers, clock gates, macros) or output
    # ports in its fanout cone, counted in cell stages, and to the unit reached by the most shortest paths
    # where the nearest lie in several units. Logic shared alike by several units (the pending-snoop compare
    # that every bank registers, for one) would otherwise fall to the first of them, so a tie is settled the
    # same way on the fanin cone.
    ahead = nearest(anonymous, fanout, netlist)
    behind = nearest(anonymous, fanin, netlist)
    decided = collections.Counter()
    for number in anonymous:
        if not ahead[number]:
            unit, way = "unloaded", "unloaded"
        elif winner(ahead[number]):
            unit, way = winner(ahead[number]), "fanout"
        elif winner(behind[number]):
            unit, way = winner(behind[number]), "fanin"
        else:
            unit, way = "shared", "shared"
        units[number] = unit
        decided[way] += 1
    return units, len(anonymous), by_signal, decided


def winner(counts):
    ranked = counts.most_common(2)
    if not ranked or (len(ranked) == 2 and ranked[0][1] == ranked[1][1]):
        return None
    return ranked[0][0]


def nearest(anonymous, neighbours, netlist):
    distance = {}
    paths = {}
    state = {}
    for start in anonymous:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            number, expanded = stack.pop()
            if expanded:
                best = None
                counts = collections.Counter()
                for unit, other in neighbours(number):
                    if unit is not None:
                        steps, through = 1, {unit: 1}
                    elif distance[other] is not None:
                        steps, through = distance[other] + 1, paths[other]
                    else:
                        continue
                    if best is None or steps < best:
                        best = steps
                        counts = collections.Counter()
                    if steps == best:
                        counts.update(through)
                distance[number] = best
                paths[number] = counts
                state[number] = "done"
                continue
            if state.get(number) is not None:
                continue
            state[number] = "open"
            stack.append((number, True))
            for unit, other in neighbours(number):
                if unit is None:
                    if state.get(other) == "open":
                        fail(f"combinational loop through {netlist.instances[other][0]}")
                    if state.get(other) is None:
                        stack.append((other, False))
    return paths


# synthesis hierarchy

def hierarchy_counts(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    counts = {}
    for module, body in re.findall(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
        cells = re.search(r"^\s*(\d+)\s+\S+\s+cells$", body, re.M)
        bank = re.search(r"\.(u_bank\d)$", module)
        if bank and cells:
            counts[bank.group(1)] = int(cells.group(1))
    total = re.search(r"^=== design hierarchy ===\n.*?^\s*(\d+)\s+\S+\s+\S+$", text, re.M | re.S)
    if len(counts) != 4 or not total:
        fail(f"cannot read the four banks and the total from {path}")
    return counts, int(total.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat Verilog netlist after synthesis")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--hierarchy", help="synthesis statistics by module, for the bank cross-check")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    cells, macros = kit_cells(args.lib_dir, [master for _, master, _ in netlist.instances])
    drivers = signal_drivers(args.design, netlist.top)
    units, anonymous, by_signal, decided = attribute(netlist, cells, drivers)

    rows = {key: collections.Counter() for key, _ in UNITS}
    for (name, master, _), unit in zip(netlist.instances, units):
        row = rows[unit]
        if master in macros:
            row["macros"] += 1
            continue
        row["cells"] += 1
        row["area"] += cells[master]["area"]
        if FLIP_FLOP.match(master):
            row["flops"] += 1
    total = sum(rows.values(), collections.Counter())
    if total["cells"] == 0:
        fail(f"no standard cell in {args.netlist}")

    print(f"{args.netlist}: {len(netlist.instances)} instances, {total['cells']} standard cells and "
          f"{total['macros']} macros")
    print(f"named: {len(netlist.instances) - anonymous}, of which {by_signal} carry the name of a top-level "
          "signal and go to the unit that drives it")
    print(f"unnamed: {anonymous}, given to a unit by the nearest named cells or ports in the fanout cone "
          f"({decided['fanout']}), in the fanin cone where the fanout ties ({decided['fanin']}), or left "
          f"shared where both tie ({decided['shared']}); {decided['unloaded']} have no load")
    print()
    header = f"{'unit':<32}{'cells':>8}{'share':>8}{'flip-flops':>12}{'area um2':>11}{'macros':>8}"
    print(header)
    print("-" * len(header))
    for key, label in UNITS + [("total", "total")]:
        row = total if key == "total" else rows[key]
        if key in ("shared", "unloaded") and not row["cells"]:
            continue
        if key == "total":
            print("-" * len(header))
        print(f"{label:<32}{row['cells']:>8,}{100 * row['cells'] / total['cells']:>7.1f}%{row['flops']:>12,}"
              f"{row['area']:>11,.1f}{row['macros']:>8}")

    if args.hierarchy:
        banks, hierarchy_total = hierarchy_counts(args.hierarchy)
        print()
        print(f"banks against the synthesis hierarchy ({args.hierarchy}), macros included")
        print(f"{'bank':<10}{'hierarchy':>10}{'this table':>12}{'difference':>12}")
        for key, label in UNITS[:4]:
            ours = rows[key]["cells"] + rows[key]["macros"]
            difference = ours - banks[key]
            print(f"{label:<10}{banks[key]:>10,}{ours:>12,}{difference:>+12,}{100 * difference / banks[key]:>+8.1f}%")
        if hierarchy_total != len(netlist.instances):
            fail(f"the hierarchy counts {hierarchy_total} instances and the netlist {len(netlist.instances)}, "
                 "so they are not from the same synthesis")
    print("UNITS PASS")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"UNITS FAIL {failure}")
        sys.exit(1)
