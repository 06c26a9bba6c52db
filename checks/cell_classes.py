# ------------------------------------------------------------------------------
# cell_classes.py         inverters and buffers of a netlist by role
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


def module_of(name, depth=3):
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:depth]) or "top"


def classify(netlist, directions):
    nets = Nets(netlist.aliases)
    drivers = {}
    loads = collections.defaultdict(list)
    unknown = set()

    port_of_net = {}
    for port in netlist.inputs:
        for bit in expand_expression([port], netlist.ranges):
            drivers[nets.find(bit)] = ("port", None, None)
            port_of_net[nets.find(bit)] = port
    for port in netlist.outputs:
        for bit in expand_expression([port], netlist.ranges):
            loads[nets.find(bit)].append(("port", None, None))

    for index, (master, name, pins) in enumerate(netlist.instances):
        if kind_of(master) == "physical":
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
                net = nets.find(bit)
                if direction == "output":
                    drivers[net] = ("cell", index, pin)
                else:
                    loads[net].append(("cell", index, pin))
    if unknown:
        fail("cells without Liberty: " + ", ".join(sorted(unknown)))

    def input_net(index):
        master, _, pins = netlist.instances[index]
        for pin, bits in pins.items():
            if directions[master][pin] != "output" and bits and bits[0] is not None:
                return nets.find(bits[0])
        return None

    def output_net(index):
        master, _, pins = netlist.instances[index]
        for pin, bits in pins.items():
            if directions[master][pin] == "output" and bits and bits[0] is not None:
                return nets.find(bits[0])
        return None

    def load_kind(load):
        where, index, pin = load
        if where == "port":
            return "port"
        kind = kind_of(netlist.instances[index][0])
        if kind == "flop":
            return "clock" if pin == "CLK" else "flop"
        if kind == "clock gate":
            return "clock" if pin == "CLK" else "logic"
        if kind == "macro":
            return "clock" if pin == "clk" else "macro"
        return kind

    # Port and repair buffers are looked through, so that an inverter keeps
    # the class that its real driver and loads give it
    def through_buffers(start):
        found = []
        pending = list(start)
        while pending:
            load = pending.pop()
            if load[0] == "cell" and kind_of(netlist.instances[load[1]][0]) == "buffer":
                pending.extend(loads.get(output_net(load[1]), []))
            else:
                found.append(load)
        return found

    def through_buffers_back(source):
        for _ in range(64):
            if source is None or source[0] == "port":
                return source
            if kind_of(netlist.instances[source[1]][0]) != "buffer":
                return source
            source = drivers.get(input_net(source[1]))
        return source

    def inserted_origin(index):
        for _ in range(64):
            source = drivers.get(input_net(index))
            if source is None:
                return None
            if source[0] == "port":
                return port_of_net.get(input_net(index), "port")
            master, name, _ = netlist.instances[source[1]]
            if kind_of(master) not in ("inverter", "buffer") or not name.startswith(
                    tuple(prefix for _, prefixes in INSERTED_PREFIXES for prefix in prefixes)):
                return name
            index = source[1]
        return None

    rows = collections.Counter()
    modules = collections.Counter()
    for index, (master, name, pins) in enumerate(netlist.instances):
        kind = kind_of(master)
        if kind not in ("inverter", "buffer", "tie"):
            continue

        inserted = None
        for label, prefixes in INSERTED_PREFIXES:
            if name.startswith(prefixes):
                inserted = label
                break
        if kind == "tie":
            rows[("tie", kind)] += 1
            continue

        source = through_buffers_back(drivers.get(input_net(index)))
        sinks = through_buffers(loads.get(output_net(index), []))
        sink_kinds = {load_kind(load) for load in sinks}
        source_kind = None
        if source is not None:
            source_kind = "port" if source[0] == "port" else kind_of(netlist.instances[source[1]][0])

        if inserted == "repair" and inserted_origin(index) == "scan_en":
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
        rows[(row, kind)] += 1

    totals = collections.Counter(kind_of(master) for master, _, _ in netlist.instances)
    return rows, modules, totals


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Classify the inverters and buffers of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--platform", default="build/platform/asap7_m7")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--modules", type=int, default=0,
                        help="list this many modules with the most inverters at their flops")
    arguments = parser.parse_args()

    directions = read_directions(arguments.liberty or platform_libraries(arguments.platform))
    netlist = read_netlist(arguments.netlist)
    rows, modules, totals = classify(netlist, directions)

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
    print()
    functional = sum(count for kind, count in totals.items() if kind != "physical")
    for kind in ("flop", "clock gate", "logic", "inverter", "buffer", "tie", "macro", "physical"):
        print(f"{kind + ' cells':28s} {totals[kind]:10d}")
    print(f"{'cells without physical':28s} {functional:10d}")

    if arguments.modules:
        print()
        print(f"{'Class':28s} {'Module of the flop':40s} {'Count':>8s}")
        for (row, module), count in modules.most_common(arguments.modules):
            print(f"{row:28s} {module:40s} {count:8d}")


if __name__ == "__main__":
    main()
