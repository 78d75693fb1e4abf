# ======================================================================
# eco_cones.py    Changed register cones between two synthesized netlists
# ======================================================================
"""usage: eco_cones.py BASE.v ECO.v DB_CELLS.txt --lef LEF... --liberty LIB... [--slack SLACK.txt
       [--margin PS]] -o PATCH.tcl -r REPORT.txt

Registers, macros and ports of the two synthesized netlists are paired
by name, without Yosys's cell suffix ($_SDFFE_PP0P_ and the like). Every
net gets its value over PATTERNS random patterns of the leaves (register
and macro outputs, input ports), simulated with the Liberty functions.
An endpoint whose value differs between the netlists has changed. Its
cone in the new netlist is taken down to the first net whose value the
base netlist also has, at a register, a port, or a gate that still
stands in the database (DB_CELLS.txt); that net is reused. Pairing by
structure does not serve, since the flat technology mapping restructures
unchanged logic. With --slack, a net whose driver's setup slack in the
database lies within the margin of the worst slack is never reused, so
that the patch puts no load on the worst paths; of several nets with
one value, the one with most slack is taken. Simulation can only show a
difference; the sign-off equivalence check proves the patched netlist."""

import argparse
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE(HI|LO)")
MACRO = re.compile(r"^fakeram")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
ANONYMOUS = re.compile(r"^_(\d+)_$")


# ----------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.read(path)

    def declare(self, kind, text):
        match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", text)
        msb, lsb, name = match.groups()
        name = name.lstrip("\\")
        if msb is None:
            self.widths[name] = None
            bits = [name]
        else:
            self.widths[name] = (int(msb), int(lsb))
            step = -1 if int(msb) >= int(lsb) else 1
            bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
        if kind == "input":
            self.inputs.update(bits)
        elif kind == "output":
            self.outputs.update(bits)

    def expand(self, text):
        text = text.strip()
        if text == "":
            return []
        if text.startswith("{"):
            bits = []
            for part in split_concat(text[1:-1]):
                bits += self.expand(part)
            return bits
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", text)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            value = int(digits, 2 if base == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
        select = re.match(r"^\\?(\S+)\s*\[(\d+)(?::(\d+))?\]$", text)
        if select and select.group(1) in self.widths:
            name = select.group(1)
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) else high
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        name = text.lstrip("\\").strip()
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text)
        for kind, rest in re.findall(r"^\s*(input|output|wire)\b(.*?;)", text, re.M):
            self.declare(kind, rest)
        for line in re.findall(r"^\s*assign\b.*?;", text, re.M):
            sys.exit(f"eco_cones: assign statements are not handled: {line.strip()}")
        pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, expr in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", body.strip(), re.S):
                pins[pin] = self.expand(expr)
            self.cells[name.lstrip("\\")] = (master, pins)


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return parts


def register_key(name):
    return SUFFIX.sub("", name)


def pair_anonymous(netlist):
    """Registers that Yosys left unnamed, keyed by their order in the netlist"""
    names = sorted((int(ANONYMOUS.match(name).group(1)), name) for name, (master, _) in netlist.cells.items()
                   if ANONYMOUS.match(name) and SEQUENTIAL.match(master))
    return {name: f"unnamed{index}:{netlist.cells[name][0]}" for index, (_, name) in enumerate(names)}


# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------
# A signature is the net's value over PATTERNS random patterns of the
# leaves, in three families. In the first every bit is drawn alone. In
# the second, in each pattern, every bit of a bus takes the value of one
# of four pool words, the bus choosing its word anew in each pattern, so
# that whole buses are all zeros or all ones and two buses are often
# equal, whatever their bit offsets; in the third those values have one
# bit in eight flipped. Without the last two, a compare of two wide
# fields is never true and the logic behind it goes unseen.

FAMILY = 8192
PATTERNS = 3 * FAMILY
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', words)
                if match and cell and pin:
                    text = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text.strip(), cell, "eval")
    return functions


POOL = [random.Random(f"pool word {index}").getrandbits(FAMILY) for index in range(4)]


def leaf_value(leaf):
    bus = re.sub(r"\[(\d+)\]", "", leaf)
    uniform = random.Random("uniform:" + leaf).getrandbits(FAMILY)
    select = random.Random("select:" + bus)
    low, high = select.getrandbits(FAMILY), select.getrandbits(FAMILY)
    constant = ((POOL[0] & ~high & ~low) | (POOL[1] & ~high & low) | (POOL[2] & high & ~low)
                | (POOL[3] & high & low)) & ((1 << FAMILY) - 1)
    flips = random.Random("flip:" + leaf)
    near = constant ^ (flips.getrandbits(FAMILY) & flips.getrandbits(FAMILY) & flips.getrandbits(FAMILY))
    return uniform | (constant << FAMILY) | (near << (2 * FAMILY))


class Signatures:
    def __init__(self, netlist, directions, functions):
        self.netlist = netlist
        self.functions = functions
        self.anonymous = pair_anonymous(netlist)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, bits in pins.items():
                direction = self.direction(directions, master, pin)
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "OUTPUT":
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        self.memo = {}
        self.kind = {}

    @staticmethod
    def direction(directions, master, pin):
        table = directions.get(master)
        if table is None:
            sys.exit(f"eco_cones: no LEF for {master}")
        if pin in table:
            return table[pin]
        bus = [key for key in table if key.startswith(pin + "[")]
        if bus:
            return table[bus[0]]
        sys.exit(f"eco_cones: {master} has no pin {pin}")

    def key(self, name):
        return self.anonymous.get(name) or register_key(name)

    def leaf(self, bit):
        if bit.startswith("1'b"):
            return "const", (MASK if bit[3] == "1" else 0)
        if bit in self.netlist.inputs:
            return "port:" + bit, leaf_value("port:" + bit)
        if bit not in self.driver:
            sys.exit(f"eco_cones: net {bit} has no driver")
        name, pin = self.driver[bit]
        master = self.netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            leaf = f"seq:{self.key(name)}/{pin}"
            return leaf, leaf_value(leaf)
        return None

    def of(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.kind[top], self.memo[top] = leaf
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = {p: b[0] for p, b in pins.items() if self.driver.get(b[0]) != (name, p)}
            missing = [b for b in inputs.values() if b not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
            values = {p: self.memo[b] for p, b in inputs.items()}
            self.memo[top] = eval(function, {}, values) & MASK
            self.kind[top] = "gate"
            stack.pop()
        return self.memo[bit]


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def endpoints(netlist, signatures):
    """Register, macro and output-port inputs, keyed by name without suffix"""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                points[(signatures.key(name), pin_bit)] = (name, bit)
    for bit in netlist.outputs:
        points[("port", bit)] = ("port", bit)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("db_cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", dest="patch", required=True)
    parser.add_argument("-r", dest="report", required=True)
    parser.add_argument("--slack", help="eco_slack.tcl's setup slack of each driver pin (ps)")
    parser.add_argument("--margin", type=float, default=None,
                        help="nets whose driver is within this many ps of the worst slack are not reused; "
                             "without it the slack of each reused net is only reported")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    base = Netlist(args.base)
    eco = Netlist(args.eco)
    base_sig = Signatures(base, directions, functions)
    eco_sig = Signatures(eco, directions, functions)

    db_cells = set(open(args.db_cells).read().split())
    report = open(args.report, "w")

    # Setup slack of the database's driver pins. A net whose driver lies
    # within the margin of the worst slack is on or beside a worst path:
    # a new load there would slow it, so such nets are not reused.
    slack = {}
    threshold = None
    if args.slack:
        with open(args.slack) as slack_file:
            for number, line in enumerate(slack_file, 1):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"eco_cones: {args.slack}:{number}: unparsed line {line.strip()!r}")
                inst, pin, value = words
                slack[(inst.replace("\\", ""), pin)] = float(value)
        finite = [value for value in slack.values() if value != float("inf")]
        if not finite:
            sys.exit(f"eco_cones: no timed pin in {args.slack}")
        if args.margin is None:
            print(f"eco_cones: worst setup slack {min(finite):.2f} ps; every net may be reused", file=report)
        else:
            threshold = min(finite) + args.margin
            print(f"eco_cones: worst setup slack {min(finite):.2f} ps; nets whose driver has less than "
                  f"{threshold:.2f} ps are not reused", file=report)

    def slack_of(anchor):
        kind, name, pin = anchor
        if not slack or kind == "port":
            return float("inf")
        if (name, pin) not in slack:
            sys.exit(f"eco_cones: no slack for {name}/{pin} in {args.slack}")
        return slack[(name, pin)]

    # A memory's output is the exception: its Liberty delay does not
    # depend on its load (0.218 ns at every load in the fakeram views),
    # and a gate input adds about 0.3 ps to its slew (0.44 ps/fF), so a
    # cone may read the memory pin at the head of a worst path.
    def usable(anchor):
        kind, name, _ = anchor
        if threshold is None or kind == "port":
            return True
        if name in base.cells and MACRO.match(base.cells[name][0]):
            return True
        return slack_of(anchor) >= threshold

    # Same registers, macros and ports
    base_points = endpoints(base, base_sig)
    eco_points = endpoints(eco, eco_sig)
    if set(base_points) != set(eco_points):
        only_base = sorted(set(base_points) - set(eco_points))[:20]
        only_eco = sorted(set(eco_points) - set(base_points))[:20]
        sys.exit(f"eco_cones: endpoints differ\n  only in base: {only_base}\n  only in eco: {only_eco}")
    if set(base.inputs) != set(eco.inputs) or set(base.outputs) != set(eco.outputs):
        sys.exit("eco_cones: ports differ")

    # Endpoints whose function changed
    changed = []
    for key in sorted(eco_points):
        if base_sig.of(base_points[key][1]) != eco_sig.of(eco_points[key][1]):
            changed.append(key)
    print(f"eco_cones: {len(eco_points)} endpoints, {len(changed)} changed", file=report)
    for key in changed:
        print(f"  changed {key[0]}/{key[1]}", file=report)

    # Base nets by function, with a gate driver that the database still
    # holds; of several nets with one function, the one with most slack
    reusable = {}
    skipped = {}

    def offer(value, anchor):
        if not usable(anchor):
            skipped.setdefault(value, anchor)
            return
        if value not in reusable or slack_of(anchor) > slack_of(reusable[value]):
            reusable[value] = anchor

    for bit in base.inputs:
        offer(base_sig.of(bit), ("port", bit, ""))
    for bit, (name, pin) in base_sig.driver.items():
        value = base_sig.of(bit)
        if value in (0, MASK):
            continue
        if base_sig.kind[bit].startswith("seq:"):
            key, leaf_pin = base_sig.kind[bit][4:].rsplit("/", 1)
            offer(value, ("inst", base_points[(key, leaf_pin)][0], leaf_pin))
        elif name in db_cells:
            offer(value, ("inst", name, pin))

    # Cone of each changed endpoint in the new netlist
    new_cells = []
    anchors = {}
    visited = set()

    def source(bit):
        value = eco_sig.of(bit)
        kind = eco_sig.kind[bit]
        if kind.startswith("port:"):
            anchors[bit] = ("port", kind[5:], "")
            return
        if kind.startswith("seq:"):
            key, pin = kind[4:].rsplit("/", 1)
            anchor = ("inst", base_points[(key, pin)][0], pin)
            if not usable(anchor):
                # A register or macro output on a worst path: another net
                # with its value, or no patch
                if value not in reusable:
                    sys.exit(f"eco_cones: {' '.join(anchor)} ({slack_of(anchor):.2f} ps) is on a worst path "
                             "and no other net carries its value")
                anchor = reusable[value]
            anchors[bit] = anchor
            return
        if kind == "const":
            sys.exit(f"eco_cones: constant net {bit} in the cone")
        if value in reusable:
            anchors[bit] = reusable[value]
            return
        name, pin = eco_sig.driver[bit]
        if name in visited:
            return
        visited.add(name)
        master, pins = eco.cells[name]
        for other, bits in pins.items():
            if other != pin:
                source(bits[0])
        new_cells.append(name)

    for key in changed:
        source(eco_points[key][1])

    print(f"eco_cones: {len(new_cells)} new cells, {len(anchors)} reused nets", file=report)
    for name in new_cells:
        print(f"  new {eco.cells[name][0]} {name}", file=report)
    for bit, anchor in sorted(anchors.items()):
        shown = "" if not slack else f" ({slack_of(anchor):.2f} ps)"
        print(f"  reuse {bit} <- {' '.join(anchor)}{shown}", file=report)
    passed = sorted({" ".join(skipped[eco_sig.of(bit)]) for bit in eco_sig.memo
                     if eco_sig.of(bit) in skipped and eco_sig.of(bit) not in reusable
                     and eco_sig.kind.get(bit) == "gate" and eco_sig.driver[bit][0] in visited})
    for anchor in passed:
        print(f"  not reused (worst path) {anchor}", file=report)

    # Tcl patch: anchors, cells, then the changed endpoints
    with open(args.patch, "w") as tcl:
        print("# Written by flow/eco_cones.py", file=tcl)
        for bit, (kind, name, pin) in sorted(anchors.items()):
            print(f"eco_anchor {{{bit}}} {kind} {{{name}}} {{{pin}}}", file=tcl)
        for name in new_cells:
            master, pins = eco.cells[name]
            connections = " ".join(f"{pin} {{{bits[0]}}}" for pin, bits in sorted(pins.items()))
            print(f"eco_cell {{{name}}} {master} {{{connections}}}", file=tcl)
        for key in changed:
            name, bit = eco_points[key]
            if name == "port":
                print(f"eco_port {{{bit}}} {{{bit}}}", file=tcl)
            else:
                print(f"eco_endpoint {{{base_points[key][0]}}} {key[1]} {{{bit}}}", file=tcl)


if __name__ == "__main__":
    main()
