# ------------------------------------------------------------------------------
# power_classes.py        workload power of a routed block by cell class
# ------------------------------------------------------------------------------
import argparse
import collections
import csv
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_classes

CLASSES = (
    "clock tree buffers",
    "clock gates",
    "register clock pins",
    "registers",
    "hold cells",
    "repair buffers",
    "other logic",
    "spare cells",
    "fill, tap and decap",
    "macros",
)

# Roles of cell_classes.py that make up each buffer class
CLOCK_ROLES = ("clock tree", "clock, synthesis")
REPAIR_ROLES = ("port buffer", "repair", "scan enable tree")

LEAF_BANDS = ((1, 4), (5, 11), (12, None))
GATE_BANDS = ((1, 8), (9, 16), (17, 32), (33, 64), (65, None))

TOLERANCE = 0.001
SESSION_TIMEOUT_S = 3 * 3600


def fail(message):
    print(f"power_classes: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Sign-off's power report
# ------------------------------------------------------------------------------
def read_figures(signoff):
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
    except (ValueError, AttributeError):
        fail(f"{path} is not a sign-off report")
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
        values[name] = float(figures[name])
    return values


def read_instance_power(signoff):
    path = os.path.join(signoff, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: unexpected header {first}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()[:100]}")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path} lists no instance")
    return power


# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------
# The second session repeats sign-off's power set-up, reports every flop at
# the workload, then sets the toggle density of every flop pin but the clock
# to 0 with its duty kept. The clock pin's internal power is weighted by
# when-conditions on D, SE, SI and QN, so the duties must stay as they were.
SESSION = r"""# ------------------------------------------------------------------------------
# flop_power.tcl          flop power at the workload and clock pins alone
# ------------------------------------------------------------------------------
source inputs.tcl

foreach library $libraries { read_liberty $library }
read_db $database

set divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach constraint $constraints { source $constraint }
namespace eval ::so {}
source $activity

set flops {}
foreach instance [sta::network_leaf_instances] {
    if {[dict exists $flop_masters [get_property $instance ref_name]]} { lappend flops $instance }
}
puts "FLOPS [llength $flops]"

# Workload
set workload [dict create]
foreach instance $flops {
    dict set workload $instance [sta::instance_power $instance [sta::cmd_scene]]
}

# Clock pins alone
# Every duty is read before the first change, since reading activities
# between changes stalled a trial session for over 40 minutes.
set duties {}
set clocks 0
foreach instance $flops {
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd]} continue
        if {[get_property $pin is_register_clock]} {
            incr clocks
            continue
        }
        # The activity property gives the duty to three places only
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            lappend duties $pin [lindex $::so::activity($name) 1]
        } else {
            lappend duties $pin [lindex [get_property $pin activity] 1]
        }
    }
}
set zeroed 0
foreach {pin duty} $duties {
    set_power_activity -pins $pin -density 0 -duty $duty
    incr zeroed
}
puts "PINS ZEROED $zeroed CLOCK $clocks"

set table [open flop_power.tsv w]
puts $table "instance\tworkload_internal_w\tworkload_total_w\tclock_internal_w\tclock_total_w"
foreach instance $flops {
    lassign [dict get $workload $instance] internal switching leakage total
    lassign [sta::instance_power $instance [sta::cmd_scene]] clock_internal clock_switching clock_leakage clock_total
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] $internal $total $clock_internal $clock_total] \t]
}
close $table
puts "FLOP POWER DONE"
"""


def tcl_word(text):
    return "{" + text + "}"


def signoff_inputs(signoff):
    """Libraries, database, parasitics, constraints and activity of sign-off's power run."""
    folder = os.path.join(signoff, "power")
    path = os.path.join(folder, "power.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        script = handle.read()
    inputs = {}
    match = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if not match:
        fail(f"{path} names no libraries")
    inputs["libraries"] = [quoted or bare for quoted, bare in re.findall(r'"([^"]+)"|(\S+)', match.group(1))]
    for key, name in (("odb", "database"), ("spef", "parasitics"), ("annotate", "activity")):
        match = re.search(rf'^set ::so::{key} "([^"]*)"$', script, re.M)
        if not match or not match.group(1):
            fail(f"{path} names no {name}")
        inputs[name] = match.group(1)
    inputs["constraints"] = [os.path.join(folder, name)
                             for name in re.findall(r"^source (\S+)$", script, re.M) if not name.startswith("$")]
    for name in ("database", "parasitics", "activity"):
        if not os.path.isfile(inputs[name]):
            fail(f"{inputs[name]} is missing")
    for name in inputs["libraries"] + inputs["constraints"]:
        if not os.path.isfile(name):
            fail(f"{name} is missing")
    return inputs


def run_session(signoff, work, flop_masters, threads):
    inputs = signoff_inputs(signoff)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "inputs.tcl"), "w") as handle:
        handle.write("set libraries [list " + " ".join(tcl_word(name) for name in inputs["libraries"]) + "]\n")
        for name in ("database", "parasitics", "activity"):
            handle.write(f"set {name} {tcl_word(inputs[name])}\n")
        handle.write("set constraints [list " + " ".join(tcl_word(name) for name in inputs["constraints"]) + "]\n")
        handle.write("set flop_masters [dict create " + " ".join(f"{master} 1" for master in sorted(flop_masters)) + "]\n")
    with open(os.path.join(work, "flop_power.tcl"), "w") as handle:
        handle.write(SESSION)
    output = os.path.join(work, "flop_power.tsv")
    if os.path.exists(output):
        os.remove(output)

    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", "flop_power.tcl"]
    print("power_classes: " + " ".join(command) + f" in {work}", file=sys.stderr)
    try:
        with open(os.path.join(work, "flop_power.log"), "w") as log:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
    except FileNotFoundError:
        fail("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        fail(f"the flop power session ran past {SESSION_TIMEOUT_S} s, see {work}/flop_power.log")
    with open(os.path.join(work, "flop_power.log"), errors="replace") as log:
        finished = "FLOP POWER DONE" in log.read()
    if result.returncode != 0 or not finished:
        fail(f"the flop power session failed, see {work}/flop_power.log")
    return output


def read_flop_power(path):
    header = ["instance", "workload_internal_w", "workload_total_w", "clock_internal_w", "clock_total_w"]
    flops = {}
    with open(path) as handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}: unexpected header {first}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 5:
                    raise ValueError
                flops[fields[0]] = tuple(float(field) for field in fields[1:])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {line.strip()[:100]}")
    return flops


def agrees(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-15)


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def band_of(count, bands):
    for low, high in bands:
        if count >= low and (high is None or count <= high):
            return (low, high)
    return None


def band_label(band):
    low, high = band
    return f"{low}+" if high is None else f"{low}-{high}"


SINK_KINDS = {"flop": "registers", "clock gate": "clock gates", "macro": "macros"}


def leaf_sinks(graph, index):
    """Clock pins that a clock buffer drives directly, and what they belong to."""
    sinks = [load for load in graph.loads.get(graph.output_net(index), [])
             if load[0] == "cell" and graph.load_kind(load) == "clock"]
    kinds = {SINK_KINDS.get(graph.kinds[load[1]], "other") for load in sinks}
    return len(sinks), (kinds.pop() if len(kinds) == 1 else "mixed")


def clock_domains(graph, gates):
    """Registers, gates and buffers below each clock gate, down to the next gate."""
    below = {}
    for gate in gates:
        registers = []
        inner_gates = 0
        buffers = []
        pending = list(graph.loads.get(graph.output_net(gate), []))
        seen = set()
        while pending:
            where, index, pin = pending.pop()
            if where != "cell" or index in seen:
                continue
            seen.add(index)
            kind = graph.kinds[index]
            if kind in ("buffer", "inverter"):
                buffers.append(index)
                pending.extend(graph.loads.get(graph.output_net(index), []))
            elif kind == "flop" and pin == "CLK":
                registers.append(index)
            elif kind == "clock gate" and pin == "CLK":
                inner_gates += 1
        below[gate] = (registers, inner_gates, buffers)
    return below


def main():
    parser = argparse.ArgumentParser(description="Split sign-off's workload power by cell class.")
    parser.add_argument("signoff", help="sign-off output folder of the layout")
    parser.add_argument("netlist", help="routed netlist of the same layout")
    parser.add_argument("--platform", default="build/platform/asap7_m7")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--work", default="build/power_classes",
                        help="folder of the flop power session")
    parser.add_argument("--flop-power", help="flop_power.tsv of an earlier session on the same sign-off run")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--gates", type=int, default=0,
                        help="list this many clock gates with the most clock power below them")
    parser.add_argument("--csv", help="write the class table to this file")
    arguments = parser.parse_args()

    arguments.signoff = os.path.abspath(arguments.signoff)
    figures = read_figures(arguments.signoff)
    power = read_instance_power(arguments.signoff)

    directions = cell_classes.read_directions(arguments.liberty or
                                              cell_classes.platform_libraries(arguments.platform))
    netlist = cell_classes.read_netlist(arguments.netlist)
    graph = cell_classes.Graph(netlist, directions)
    roles, _ = cell_classes.buffer_roles(graph)
    index_of = {name: index for index, (_, name, _) in enumerate(netlist.instances)}

    # Class of every reported instance
    class_of = {}
    unclassed = []
    for name, (cell, *_) in power.items():
        index = index_of.get(name)
        if index is None:
            if cell_classes.kind_of(cell) == "physical":
                class_of[name] = "fill, tap and decap"
            else:
                unclassed.append(name)
            continue
        master = netlist.instances[index][0]
        if master != cell:
            fail(f"{name} is {cell} in instances.tsv and {master} in the netlist")
        kind = graph.kinds[index]
        role = roles.get(index)
        if cell_classes.is_spare(name):
            class_of[name] = "spare cells"
        elif kind == "physical":
            class_of[name] = "fill, tap and decap"
        elif kind == "macro":
            class_of[name] = "macros"
        elif kind == "flop":
            class_of[name] = "registers"
        elif kind == "clock gate":
            class_of[name] = "clock gates"
        elif role in CLOCK_ROLES:
            class_of[name] = "clock tree buffers"
        elif role == "hold":
            class_of[name] = "hold cells"
        elif role in REPAIR_ROLES:
            class_of[name] = "repair buffers"
        else:
            class_of[name] = "other logic"
    if unclassed:
        fail(f"{len(unclassed)} instances of instances.tsv are not in the netlist, first "
             + ", ".join(unclassed[:5]))
    missing = [name for index, (master, name, _) in enumerate(netlist.instances)
               if graph.kinds[index] != "physical" and name not in power]
    if missing:
        fail(f"{len(missing)} instances of the netlist are not in instances.tsv, first " + ", ".join(missing[:5]))

    # Register clock pins
    flop_masters = {netlist.instances[index][0] for index, kind in enumerate(graph.kinds) if kind == "flop"}
    flop_names = [name for name, label in class_of.items() if label == "registers"]
    if arguments.flop_power:
        if not os.path.isfile(arguments.flop_power):
            fail(f"{arguments.flop_power} is missing")
        flop_path = arguments.flop_power
    else:
        flop_path = run_session(arguments.signoff, arguments.work, flop_masters, arguments.threads)
    flops = read_flop_power(flop_path)
    strangers = [name for name in set(flops) - set(flop_names) if not cell_classes.is_spare(name)]
    if strangers or not set(flop_names) <= set(flops):
        fail(f"{flop_path} holds other flops than the netlist")
    workload = sum(flops[name][1] for name in flop_names)
    reported = sum(power[name][4] for name in flop_names)
    if not agrees(workload, reported):
        fail(f"the flop power session gives {workload * 1e3:.4f} mW for the flops at the workload, "
             f"sign-off {reported * 1e3:.4f} mW")
    clock_pins = sum(flops[name][2] for name in flop_names)
    if clock_pins > sum(flops[name][0] for name in flop_names) * (1 + TOLERANCE):
        fail("the flops' internal power with the clock pins alone exceeds that at the workload")

    # Sums by class
    cells = collections.Counter(class_of.values())
    cells["register clock pins"] = cells["registers"]
    milliwatts = collections.Counter()
    for name, label in class_of.items():
        milliwatts[label] += power[name][4] * 1e3
    milliwatts["register clock pins"] = clock_pins * 1e3
    milliwatts["registers"] -= clock_pins * 1e3
    liberty_macros = milliwatts["macros"]
    if liberty_macros > figures["macro_power_mw"] * (1 + TOLERANCE):
        fail(f"the macros' instance power {liberty_macros:.4f} mW exceeds macro_power_mw")
    milliwatts["macros"] = figures["macro_power_mw"]
    standard = figures["power_mw"] - figures["macro_power_mw"]
    total = sum(milliwatts[label] for label in CLASSES)
    if not agrees(total, figures["power_mw"]):
        fail(f"the classes add up to {total:.4f} mW, sign-off's power_mw is {figures['power_mw']:.4f} mW")

    # Class table
    rows = []
    for label in CLASSES:
        share = "" if label == "macros" else f"{100 * milliwatts[label] / standard:.1f}"
        rows.append((label, cells[label], f"{milliwatts[label]:.4f}", share))
    print(f"{'Class':24s} {'Cells':>8s} {'mW':>9s} {'% std-cell':>11s}")
    print("-" * 55)
    for label, count, value, share in rows:
        print(f"{label:24s} {count:8d} {value:>9s} {share:>11s}")
    print("-" * 55)
    print(f"{'all classes':24s} {len(power):8d} {total:9.4f}")
    print(f"{'sign-off power_mw':24s} {'':8s} {figures['power_mw']:9.4f}")
    print(f"{'standard-cell power':24s} {'':8s} {standard:9.4f} {100.0:11.1f}")
    print(f"{'macros, from Liberty':24s} {'':8s} {liberty_macros:9.4f}")
    print("Register clock pins: flop internal power with every flop pin but the clock at density 0.")

    # Clock buffers by the sinks they drive
    def milliwatts_of(indices):
        return sum(power[netlist.instances[index][1]][4] for index in indices) * 1e3

    clock_buffers = [index_of[name] for name, label in class_of.items() if label == "clock tree buffers"]
    leaves = collections.defaultdict(list)
    for index in clock_buffers:
        count, sink_kind = leaf_sinks(graph, index)
        key = ("none, inner", "") if count == 0 else (band_label(band_of(count, LEAF_BANDS)), sink_kind)
        leaves[key].append((index, count))
    print()
    print(f"{'Clock buffers by sinks':18s} {'Sinks are':12s} {'Buffers':>8s} {'Sinks':>7s} {'mW':>8s} {'uW each':>8s}")
    print("-" * 66)
    order = [("none, inner", "")] + [(band_label(band), kind) for band in LEAF_BANDS
                                     for kind in ("registers", "clock gates", "macros", "mixed")]
    for key in order:
        if key not in leaves:
            continue
        members = leaves[key]
        value = milliwatts_of(index for index, _ in members)
        print(f"{key[0]:18s} {key[1]:12s} {len(members):8d} {sum(count for _, count in members):7d} "
              f"{value:8.4f} {1e3 * value / len(members):8.3f}")

    # Clock gates by the registers below them
    gates = [index_of[name] for name, label in class_of.items() if label == "clock gates"]
    below = clock_domains(graph, gates)
    domains = collections.defaultdict(list)
    for gate in gates:
        registers = below[gate][0]
        domains[band_of(len(registers), GATE_BANDS) if registers else None].append(gate)
    print()
    print(f"{'Gates by registers':18s} {'Gates':>6s} {'Regs':>6s} {'Gates below':>11s} {'Gate mW':>8s} "
          f"{'uW each':>8s} {'Buffers':>8s} {'Buf. mW':>8s} {'Pins mW':>8s}")
    print("-" * 88)
    for band in [None] + list(GATE_BANDS):
        if band not in domains:
            continue
        members = domains[band]
        registers = [index for gate in members for index in below[gate][0]]
        buffers = [index for gate in members for index in below[gate][2]]
        value = milliwatts_of(members)
        pins = sum(flops[netlist.instances[index][1]][2] for index in registers) * 1e3
        print(f"{'none' if band is None else band_label(band):18s} {len(members):6d} {len(registers):6d} "
              f"{sum(below[gate][1] for gate in members):11d} {value:8.4f} {1e3 * value / len(members):8.3f} "
              f"{len(buffers):8d} {milliwatts_of(buffers):8.4f} {pins:8.4f}")

    # Hold cells by the end they mend
    ends, _ = cell_classes.hold_ends(graph)
    print()
    print(f"{'Hold cells by end':24s} {'Cells':>8s} {'mW':>9s} {'uW each':>9s}")
    print("-" * 53)
    for end in cell_classes.HOLD_ENDS:
        members = [index for index, kind in ends.items() if kind == end]
        value = milliwatts_of(members)
        each = f"{1e3 * value / len(members):9.3f}" if members else f"{'':9s}"
        print(f"{end:24s} {len(members):8d} {value:9.4f} {each}")

    if arguments.gates:
        def domain_power(gate):
            registers, _, buffers = below[gate]
            return (milliwatts_of([gate]), milliwatts_of(buffers),
                    sum(flops[netlist.instances[index][1]][2] for index in registers) * 1e3)

        print()
        print(f"{'Clock gate':48s} {'Regs':>6s} {'Gates':>6s} {'Gate uW':>8s} {'Buf. mW':>8s} {'Pins mW':>8s}")
        print("-" * 89)
        for gate in sorted(gates, key=lambda gate: -sum(domain_power(gate)))[:arguments.gates]:
            registers, inner_gates, _ = below[gate]
            gate_power, buffer_power, pin_power = domain_power(gate)
            print(f"{netlist.instances[gate][1]:48s} {len(registers):6d} {inner_gates:6d} "
                  f"{1e3 * gate_power:8.2f} {buffer_power:8.4f} {pin_power:8.4f}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["class", "cells", "mw", "percent_of_standard_cells"])
            writer.writerows(rows)
            writer.writerow(["standard-cell power", "", f"{standard:.4f}", "100.0"])
            writer.writerow(["power_mw", "", f"{figures['power_mw']:.4f}", ""])


if __name__ == "__main__":
    main()
