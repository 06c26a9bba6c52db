# ------------------------------------------------------------------------------
# scan_chains.py          traces the scan chains of a netlist
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUFx\w+|HB\d+xp\d+)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
LATCH = re.compile(r"D[HL]Lx\d+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICGx\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCKS = ("clk_l2", "pclk")


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed concatenation {expression[:60]}")
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path):
        text = open(path, errors="replace").read()
        self.text = text
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
        if len(modules) != 1:
            fail(f"expected one flat module, found {len(modules)}")
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

        self.instances = {}
        self.aliases = {}
        self.ports = {}
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in ("input", "output", "inout"):
                match = re.match(r"\w+\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
                for name in match.group(3).split(","):
                    name = net_name(name)
                    if match.group(1) is None:
                        self.ports[name] = first
                    else:
                        high, low = int(match.group(1)), int(match.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = first
                continue
            if first in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            if first == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    fail(f"unparsed assign: {statement[:80]}")
                left, right = split_bits(match.group(1)), split_bits(match.group(2))
                if len(left) != len(right):
                    fail(f"unparsed assign: {statement[:80]}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"unparsed statement: {statement[:80]}")
            master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                bits = split_bits(expression) if expression.strip() else []
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[name] = (master, pins)

        # Net connectivity
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 1000:
            net = self.aliases[net]
            seen += 1
        return net

    def port_nets(self, direction):
        nets = {}
        for port, kind in self.ports.items():
            if kind == direction:
                nets.setdefault(self.resolve(port), []).append(port)
        return nets

    def clock_of(self, net):
        for _ in range(200):
            net = self.resolve(net)
            if net in CLOCKS:
                return net
            if net not in self.drivers:
                return f"undriven {net}"
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if BUFFER.match(master) or INVERTER.match(master):
                net = pins.get("A", "")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK", "")
            else:
                return f"{master} {name}"
        return "clock path too deep"


def follow(netlist, net, scan_outputs):
    # Next chain stage behind a net, through buffers, inverters and latches
    found = []
    pending = [(netlist.resolve(net), 0)]
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for port in scan_outputs.get(net, []):
            found.append(("port", port, inversions))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                pending.append((netlist.resolve(pins["Y"]), inversions + (1 if INVERTER.match(master) else 0)))
            elif LATCH.match(master) and pin == "D" and "Q" in pins:
                pending.append((netlist.resolve(pins["Q"]), inversions))
    return found


def trace(netlist):
    scan_inputs = {port: netlist.resolve(port) for port, kind in netlist.ports.items()
                   if kind == "input" and port.startswith("scan_in[")}
    scan_outputs = {}
    for port, kind in netlist.ports.items():
        if kind == "output" and port.startswith("scan_out["):
            scan_outputs.setdefault(netlist.resolve(port), []).append(port)
    if len(scan_inputs) != CHAINS or sum(len(ports) for ports in scan_outputs.values()) != CHAINS:
        fail(f"expected scan_in[{CHAINS - 1}:0] and scan_out[{CHAINS - 1}:0]")

    chains = []
    on_chain = {}
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = scan_inputs[f"scan_in[{index}]"]
        while True:
            found = follow(netlist, net, scan_outputs)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else "at its scan input"
                fail(f"chain {index} has {len(found)} successors {where}")
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends at {name}")
                break
            if name in on_chain:
                fail(f"chain {index} meets flop {name} of chain {on_chain[name]} again")
            on_chain[name] = index
            flops.append(name)
            master, pins = netlist.instances[name]
            inversions += 1 if "QN" in pins else 0
            net = pins.get("QN", pins.get("Q", ""))
        clocks = sorted({netlist.clock_of(netlist.instances[flop][1].get("CLK", "")) for flop in flops})
        chains.append((index, flops, inversions, clocks))

    scan_flops = [name for name, (master, _pins) in netlist.instances.items()
                  if SCAN_FLOP.match(master) and not name.startswith("spare_")]
    missing = [name for name in scan_flops if name not in on_chain]
    return chains, scan_flops, missing


def swap(netlist, description, output):
    # Exchange the scan inputs of two flops named by chain and position
    chains, _scan_flops, _missing = trace(netlist)
    words = [word for line in open(description) for word in line.split("#")[0].split()]
    if len(words) != 4:
        fail(f"{description}: expected 'CHAIN POSITION CHAIN POSITION'")
    first = chains[int(words[0])][1][int(words[1])]
    second = chains[int(words[2])][1][int(words[3])]
    text = netlist.text
    spans = []
    for name in (first, second):
        master = re.escape(netlist.instances[name][0])
        match = re.search(master + r"\s+\\?" + re.escape(name) + r"\s*\([^;]*?\.SI\(((?:\\\S+\s|[^()])*)\)", text)
        if not match:
            fail(f"cannot find the SI pin of {name}")
        spans.append((match.start(1), match.end(1), match.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    open(output, "w").write(text)
    print(f"swapped the SI nets of {first} and {second} into {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--listing", help="write 'chain N length L inversions P clock C' lines")
    parser.add_argument("--swap", help="CHAIN POSITION CHAIN POSITION of two flops to exchange")
    parser.add_argument("--write", help="netlist with the swap applied")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except OSError as error:
        fail(str(error))
    if arguments.swap:
        if not arguments.write:
            fail("--swap needs --write")
        swap(netlist, arguments.swap, arguments.write)
        return

    chains, scan_flops, missing = trace(netlist)
    lines = []
    for index, flops, inversions, clocks in chains:
        if len(clocks) != 1 or clocks[0] not in CLOCKS:
            fail(f"chain {index} is clocked by {', '.join(clocks)}")
        lines.append(f"chain {index} length {len(flops)} inversions {inversions} clock {clocks[0]}")
    if arguments.listing:
        open(arguments.listing, "w").write("\n".join(lines) + "\n")
    for line in lines:
        print(f"  {line}")
    if missing:
        fail(f"{len(missing)} of {len(scan_flops)} scan flops on no chain, such as {missing[0]}")
    total = sum(len(flops) for _index, flops, _inversions, _clocks in chains)
    print(f"PASS scan_chains: {total} scan flops on {CHAINS} chains, "
          f"lengths {min(len(c[1]) for c in chains)} to {max(len(c[1]) for c in chains)}")


main()
