# ------------------------------------------------------------------------------
# cell_classes.py         cells of a netlist by role, with count bounds
# ------------------------------------------------------------------------------
import argparse
import collections
import glob
import gzip
import os
import re
import sys

# Instance name prefixes of the cells that the layout steps insert
INSERTED_PREFIXES = (
    ("clock tree", ("clkbuf_", "clkload", "delaybuf_", "cts_")),
    ("hold", ("hold",)),
    ("port buffer", ("input", "output")),
    ("repair", ("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew",
                "fanout", "place", "clone", "gate_sizing", "repair")),
    ("tie", ("tie",)),
)

# Cells kept for a metal-only ECO, counted apart from the block
SPARE_PREFIX = "spare_"

# Ends that hold cells mend
HOLD_ENDS = ("scan link", "fill data input", "macro input", "other")
FILL_REGISTERS = re.compile(r"u_core\.u_fill\..*data_q")
FILL_PORT = "fill_data"

# Clock pins of the macros (the register files have separate read and write clocks)
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")

ROW_ORDER = (
    "flop output to logic",
    "flop output to flop",
    "flop output to macro",
    "flop output to port",
    "flop output, mixed loads",
    "into flop D",
    "into macro pin",
    "from input port",
    "to output port",
    "inverter pair",
    "clock, synthesis",
    "clock tree",
    "hold",
    "port buffer",
    "repair",
    "scan enable tree",
    "tie",
    "other logic",
    "spare",
)


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------------------
def read_directions(paths):
    directions = {}
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)')
    direction_pattern = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell].setdefault(pin, match.group(1))
    return directions


def platform_libraries(platform):
    paths = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_SS_*.lib*")))
    paths += sorted(glob.glob(os.path.join(platform, "macros", "*.lib")))
    if not paths:
        fail(f"no Liberty under {platform}")
    return paths


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = []


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def expand_expression(tokens, ranges):
    """Bits of a connection, most significant first; None for a constant bit."""
    bits = []
    position = 0

    def single():
        nonlocal position
        token = tokens[position]
        if re.match(r"\d+'", token):
            position += 1
            width = int(token.split("'")[0])
            return [None] * width
        name = strip_escape(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = tokens[position]
        if token in "{},":
            position += 1
            continue
        bits.extend(single())
    return bits


def read_netlist(path):
    netlist = Netlist()
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = text.find("module ")
    if start < 0:
        fail(f"no module in {path}")
    modules = text.count("\nmodule ") + (1 if text.startswith("module ") else 0)
    if modules != 1:
        fail(f"{path} holds {modules} modules, a flat netlist is expected")
    header_end = text.find(";", start)
    body = text[header_end + 1:text.rfind("endmodule")]

    statement = re.compile(r"((?:\\\S+\s|[^;\\])+);")
    for match in statement.finditer(body):
        words = match.group(1).strip()
        if not words:
            continue
        head = words.split(None, 1)[0]
        if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            declaration = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", words, re.S)
            kind, high, low, names = declaration.groups()
            for name in re.findall(IDENTIFIER, names):
                name = strip_escape(name)
                if high is not None:
                    netlist.ranges[name] = (int(high), int(low))
                if kind == "input":
                    netlist.inputs.add(name)
                elif kind == "output":
                    netlist.outputs.add(name)
            continue
        if head == "assign":
            left, right = words[len("assign"):].split("=", 1)
            left_bits = expand_expression(TOKEN.findall(left), netlist.ranges)
            right_bits = expand_expression(TOKEN.findall(right), netlist.ranges)
            if len(left_bits) != len(right_bits):
                fail(f"unequal widths in assign {words[:80]}")
            netlist.aliases.extend(zip(left_bits, right_bits))
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", words, re.S)
        if not instance:
            fail(f"unparsed statement: {words[:120]}")
        master, name, connections = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", connections):
            if expression.strip():
                pins[pin] = expand_expression(TOKEN.findall(expression), netlist.ranges)
        netlist.instances.append((master, strip_escape(name), pins))
    if not netlist.instances:
        fail(f"no instances in {path}")
    return netlist


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            if left is not None and right is not None:
                self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root


def kind_of(master):
    base = master.split("_ASAP7")[0]
    if re.match(r"(DFF|SDF|ASYNC_DFF)", base):
        return "flop"
    if base.startswith("ICG"):
        return "clock gate"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if re.match(r"(BUF|HB|CKBUF)", base):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    if re.match(r"(TAPCELL|FILLER|DECAP|FILL)", base):
        return "physical"
    if base.startswith("fake"):
        return "macro"
    return "logic"


def inserted_label(name):
    for label, prefixes in INSERTED_PREFIXES:
        if name.startswith(prefixes):
            return label
    return None


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


# Repair also sizes port buffers and rebuffered nets to HB masters, so a hold
# cell is told by its name alone, whatever its master
def is_hold(name):
    return inserted_label(name) == "hold"


def module_of(name, depth=3):
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth]) or "top"


class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.nets = Nets(netlist.aliases)
        self.kinds = [kind_of(master) for master, _, _ in netlist.instances]
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.port_of_net = {}
        unknown = set()

        for port in netlist.inputs:
            for bit in expand_expression([port], netlist.ranges):
                self.drivers[self.nets.find(bit)] = ("port", None, None)
                self.port_of_net[self.nets.find(bit)] = port
        for port in netlist.outputs:
            for bit in expand_expression([port], netlist.ranges):
                self.loads[self.nets.find(bit)].append(("port", None, None))

        for index, (master, name, pins) in enumerate(netlist.instances):
            if self.kinds[index] == "physical":
                continue
            pin_directions = directions.get(master)
            if pin_directions is None:
                unknown.add(master)
                continue
            for pin, bits in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    fail(f"pin {pin} of {master} has no direction in the Liberty")
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.nets.find(bit)
                    if direction == "output":
                        self.drivers[net] = ("cell", index, pin)
                    else:
                        self.loads[net].append(("cell", index, pin))
        if unknown:
            fail("cells without Liberty: " + ", ".join(sorted(unknown)))

    def input_net(self, index):
        master, _, pins = self.netlist.instances[index]
        for pin, bits in pins.items():
            if self.directions[master][pin] != "output" and bits and bits[0] is not None:
                return self.nets.find(bits[0])
        return None

    def output_net(self, index):
        master, _, pins = self.netlist.instances[index]
        for pin, bits in pins.items():
            if self.directions[master][pin] == "output" and bits and bits[0] is not None:
                return self.nets.find(bits[0])
        return None

    def pin_net(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin)
        if not bits or bits[0] is None:
            return None
        return self.nets.find(bits[0])

    def load_kind(self, load):
        where, index, pin = load
        if where == "port":
            return "port"
        kind = self.kinds[index]
        if kind == "flop":
            return "clock" if pin == "CLK" else "flop"
        if kind == "clock gate":
            return "clock" if pin == "CLK" else "logic"
        if kind == "macro":
            return "clock" if pin in MACRO_CLOCK_PINS else "macro"
        return kind

    # Port and repair buffers are looked through, so that an inverter keeps
    # the class that its real driver and loads give it
    def through_buffers(self, start):
        found = []
        pending = list(start)
        while pending:
            load = pending.pop()
            if load[0] == "cell" and self.kinds[load[1]] == "buffer":
                pending.extend(self.loads.get(self.output_net(load[1]), []))
            else:
                found.append(load)
        return found

    def through_buffers_back(self, source):
        for _ in range(64):
            if source is None or source[0] == "port":
                return source
            if self.kinds[source[1]] != "buffer":
                return source
            source = self.drivers.get(self.input_net(source[1]))
        return source

    def inserted_origin(self, index):
        for _ in range(64):
            source = self.drivers.get(self.input_net(index))
            if source is None:
                return None
            if source[0] == "port":
                return self.port_of_net.get(self.input_net(index), "port")
            master, name, _ = self.netlist.instances[source[1]]
            if self.kinds[source[1]] not in ("inverter", "buffer") or inserted_label(name) is None:
                return name
            index = source[1]
        return None

    def ends(self, index):
        """Pins reached from a cell's output through buffers and inverters."""
        found = []
        seen = set()
        pending = list(self.loads.get(self.output_net(index), []))
        while pending:
            load = pending.pop()
            if load[0] == "cell" and self.kinds[load[1]] in ("buffer", "inverter"):
                if load[1] not in seen:
                    seen.add(load[1])
                    pending.extend(self.loads.get(self.output_net(load[1]), []))
            else:
                found.append(load)
        return found

    def origin(self, net):
        """Port name or driving cell of a net, back through buffers and inverters."""
        for _ in range(256):
            source = self.drivers.get(net)
            if source is None:
                return None
            if source[0] == "port":
                return self.port_of_net.get(net, "port")
            if self.kinds[source[1]] not in ("buffer", "inverter"):
                return source[1]
            net = self.input_net(source[1])
        return None


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def buffer_roles(graph):
    """Row of ROW_ORDER for every inverter, buffer and tie cell, by instance."""
    netlist = graph.netlist
    roles = {}
    modules = collections.Counter()
    for index, (master, name, pins) in enumerate(netlist.instances):
        kind = graph.kinds[index]
        if kind not in ("inverter", "buffer", "tie"):
            continue
        if is_spare(name):
            roles[index] = "spare"
            continue

        inserted = inserted_label(name)
        if kind == "tie":
            roles[index] = "tie"
            continue

        source = graph.through_buffers_back(graph.drivers.get(graph.input_net(index)))
        sinks = graph.through_buffers(graph.loads.get(graph.output_net(index), []))
        sink_kinds = {graph.load_kind(load) for load in sinks}
        source_kind = None
        if source is not None:
            source_kind = "port" if source[0] == "port" else graph.kinds[source[1]]

        if inserted == "repair" and graph.inserted_origin(index) == "scan_en":
            row = "scan enable tree"
        elif inserted:
            row = inserted
        elif "clock" in sink_kinds:
            row = "clock, synthesis"
        elif kind == "inverter" and source_kind == "flop":
            if sink_kinds <= {"logic", "inverter", "buffer"}:
                row = "flop output to logic"
            elif sink_kinds == {"flop"}:
                row = "flop output to flop"
            elif sink_kinds == {"macro"}:
                row = "flop output to macro"
            elif sink_kinds == {"port"}:
                row = "flop output to port"
            else:
                row = "flop output, mixed loads"
            modules[(row, module_of(netlist.instances[source[1]][1]))] += 1
        elif source_kind == "inverter" and kind == "inverter":
            row = "inverter pair"
        elif sink_kinds == {"flop"}:
            row = "into flop D"
            first_load = sinks[0]
            modules[(row, module_of(netlist.instances[first_load[1]][1]))] += 1
        elif sink_kinds == {"macro"}:
            row = "into macro pin"
        elif source_kind == "port":
            row = "from input port"
        elif "port" in sink_kinds:
            row = "to output port"
        else:
            row = "other logic"
        roles[index] = row
    return roles, modules


def end_kind(graph, load):
    where, index, pin = load
    if where == "port":
        return "other"
    kind = graph.kinds[index]
    if kind == "macro":
        return "macro input"
    if kind == "flop" and pin == "SI":
        return "scan link"
    if kind == "flop" and pin == "D" and FILL_REGISTERS.search(graph.netlist.instances[index][1]):
        origin = graph.origin(graph.pin_net(index, pin))
        if isinstance(origin, str) and origin.startswith(FILL_PORT):
            return "fill data input"
    return "other"


def hold_ends(graph):
    """End kind of every hold cell, by instance, and the count with mixed ends."""
    ends = {}
    mixed = 0
    for index, (_, name, _) in enumerate(graph.netlist.instances):
        if not is_hold(name) or is_spare(name):
            continue
        kinds = {end_kind(graph, load) for load in graph.ends(index)}
        if len(kinds) > 1:
            mixed += 1
        # A cell with ends of several kinds is put with the end that asks the
        # most hold, in the order of HOLD_ENDS
        ends[index] = next((end for end in HOLD_ENDS if end in kinds), "other")
    return ends, mixed


def cell_totals(netlist):
    totals = collections.Counter()
    for master, name, _ in netlist.instances:
        totals["spare" if is_spare(name) else kind_of(master)] += 1
    return totals


def block_cells(totals):
    return sum(count for kind, count in totals.items() if kind not in ("physical", "spare"))


# ------------------------------------------------------------------------------
# Tables and bounds
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Classify the cells of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--platform", default="build/platform/asap7_m7")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--modules", type=int, default=0,
                        help="list this many modules with the most inverters at their flops")
    parser.add_argument("--macro-ends", action="store_true",
                        help="list the hold cells that reach each macro's inputs")
    parser.add_argument("--max-hold-cells", type=int)
    parser.add_argument("--max-cells", type=int, help="bound on the standard cells in the block, as sign-off counts placed cells")
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty or platform_libraries(arguments.platform))
    netlist = read_netlist(arguments.netlist)
    graph = Graph(netlist, directions)
    roles, modules = buffer_roles(graph)
    ends, mixed = hold_ends(graph)
    totals = cell_totals(netlist)

    # Inverters and buffers by role
    rows = collections.Counter((row, graph.kinds[index]) for index, row in roles.items())
    print(f"{'Class':28s} {'Inverters':>10s} {'Buffers':>10s} {'Total':>10s}")
    print("-" * 61)
    for row in ROW_ORDER:
        inverters = rows[(row, "inverter")]
        buffers = rows[(row, "buffer")] + rows[(row, "tie")]
        if inverters or buffers:
            print(f"{row:28s} {inverters:10d} {buffers:10d} {inverters + buffers:10d}")
    all_inverters = sum(count for (row, kind), count in rows.items() if kind == "inverter")
    all_buffers = sum(count for (row, kind), count in rows.items() if kind != "inverter")
    print("-" * 61)
    print(f"{'all':28s} {all_inverters:10d} {all_buffers:10d} {all_inverters + all_buffers:10d}")

    # Hold cells by end
    print()
    hold_masters = collections.Counter((ends[index], netlist.instances[index][0].startswith("HB"))
                                       for index in ends)
    print(f"{'Hold cells by end':28s} {'HB':>10s} {'Other':>10s} {'Total':>10s}")
    print("-" * 61)
    for end in HOLD_ENDS:
        hb = hold_masters[(end, True)]
        other = hold_masters[(end, False)]
        print(f"{end:28s} {hb:10d} {other:10d} {hb + other:10d}")
    all_hb = sum(count for (end, hb), count in hold_masters.items() if hb)
    print("-" * 61)
    print(f"{'all':28s} {all_hb:10d} {len(ends) - all_hb:10d} {len(ends):10d}")
    print(f"{'with ends of several kinds':28s} {'':10s} {'':10s} {mixed:10d}")

    # Cells by kind
    print()
    for kind in ("flop", "clock gate", "logic", "inverter", "buffer", "tie", "macro", "physical", "spare"):
        print(f"{kind + ' cells':28s} {totals[kind]:10d}")
    cells = block_cells(totals)
    print(f"{'cells in the block':28s} {cells:10d}")
    print(f"{'standard cells in the block':28s} {cells - totals['macro']:10d}")

    if arguments.macro_ends:
        # A hold cell that reaches several macros counts at each of them
        reach = collections.Counter()
        for index, end in ends.items():
            if end != "macro input":
                continue
            macros = {netlist.instances[load[1]][1] for load in graph.ends(index)
                      if load[0] != "port" and graph.kinds[load[1]] == "macro"}
            reach.update(macros)
        print()
        print(f"{'Hold cells reaching a macro input':50s} {'Cells':>10s}")
        for macro in sorted(reach):
            print(f"{macro:50s} {reach[macro]:10d}")

    if arguments.modules:
        print()
        print(f"{'Class':28s} {'Module of the flop':40s} {'Count':>8s}")
        for (row, module), count in modules.most_common(arguments.modules):
            print(f"{row:28s} {module:40s} {count:8d}")

    bounds = (("hold cells", len(ends), arguments.max_hold_cells),
              ("standard cells in the block", cells - totals["macro"], arguments.max_cells))
    missed = False
    if any(limit is not None for _, _, limit in bounds):
        print()
    for label, figure, limit in bounds:
        if limit is None:
            continue
        verdict = "PASS" if figure <= limit else "FAIL"
        missed |= verdict == "FAIL"
        print(f"{verdict} {label} {figure} (at most {limit})")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
