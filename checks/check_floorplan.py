#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py     Placed layout against floorplan and scan targets
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

DATA_BANK = "fakeram7_64x256"
TAG = "fakeregfile_32x46"
FILTER = "fakeram7_256x32"

PIN_SIDES = {
    "north": ("dmd_", "prom_"),
    "south": ("fill_", "preq_", "casc_", "clk_l2", "rst_l2_n"),
    "west": ("cand_", "apb_", "scan_", "pclk", "presetn"),
}
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4"}
RESET_PORTS = {"rst_l2_n", "presetn"}
CHAIN_CLOCKS = ["clk_l2"] * 7 + ["pclk"]

# DEF orientation names of R0 and MY
R0, MY = "N", "FN"

# Cells of the flow's barred list that are placed on purpose
KEPT_CELLS = {
    "HB*xp67_ASAP7_75t_*": "hold cells, freed for hold repair alone",
    "FILLERxp5_ASAP7_75t_*": "fill cells of one site, placed after routing",
}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def passed(text):
    print(f"ok    {text}")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}, "clock": set()}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["USE", "CLOCK"]:
                masters[name]["clock"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]

    rows = [tuple(int(value) for value in row) for row in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["rows"] = rows

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    design["components"] = {
        name: (master, status, int(x), int(y), orient)
        for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
            section, re.M)}

    design["pins"] = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(1)), int(place.group(2))) if place else None,
        }

    design["keep_outs"] = [tuple(int(value) for value in box[1:]) + (float(box[0]),)
                           for box in re.findall(
        r"- PLACEMENT \+ PARTIAL (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]

    design["straps"] = defaultdict(set)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                section.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            vertical = x0 == x1
            design["straps"][(layer, int(width))].add(int(x0) if vertical else int(y0))

    design["nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split("\n    - ")[1:]:
            name = entry.split()[0]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
    return design


def read_setting(path, pattern):
    match = re.search(pattern, Path(path).read_text(), re.M)
    return match.group(1) if match else None


# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, terminals in design["nets"].items():
            for owner, pin in terminals:
                self.net_of[(owner, pin)] = net

    def master(self, inst):
        return self.masters.get(self.design["components"][inst][0], {"pins": {}, "clock": set()})

    def inputs(self, inst):
        return [pin for pin, direction in self.master(inst)["pins"].items() if direction == "INPUT"]

    def driver(self, net):
        for owner, pin in self.design["nets"].get(net, []):
            if owner == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif self.master(owner)["pins"].get(pin) == "OUTPUT":
                return ("inst", owner)
        return None

    def is_flop(self, inst):
        return {"CLK", "D", "SI", "SE", "QN"} <= set(self.master(inst)["pins"])

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(32):
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "port":
                return source[1]
            inputs = self.inputs(source[1])
            if len(inputs) != 1:
                inputs = [pin for pin in inputs if pin in self.master(source[1])["clock"]]
            if len(inputs) != 1:
                return None
            net = self.net_of.get((source[1], inputs[0]))
        return None

    def data_source(self, inst):
        net = self.net_of.get((inst, "D"))
        for _ in range(32):
            source = self.driver(net)
            if source is None or source[0] == "port" or self.is_flop(source[1]):
                return source
            inputs = self.inputs(source[1])
            if len(inputs) != 1:
                return None
            net = self.net_of.get((source[1], inputs[0]))
        return None

    def scan_loads(self, net):
        """Flops whose SI the net reaches, and scan_out ports, through buffers"""
        flops, ports, seen, nets = [], [], set(), [net]
        while nets:
            net = nets.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for owner, pin in self.design["nets"].get(net, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                elif pin == "SI" and self.is_flop(owner):
                    flops.append(owner)
                elif not self.is_flop(owner) and self.inputs(owner) == [pin]:
                    outputs = [p for p, d in self.master(owner)["pins"].items() if d == "OUTPUT"]
                    nets.extend(self.net_of.get((owner, p)) for p in outputs)
        return flops, ports


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_settings(config):
    for name, value in (("MIN_ROUTING_LAYER", "M2"), ("MAX_ROUTING_LAYER", "M7")):
        found = read_setting(config, rf"^export\s+{name}\s*\??=\s*(\S+)")
        if found == value:
            passed(f"{name} is {value}")
        else:
            miss(f"{name} is {found}, not {value}")


def read_outline(path):
    outline = {}
    for name in ("die_area", "core_area"):
        values = read_setting(path, rf"^set\s+{name}\s+\{{([^}}]*)\}}")
        outline[name] = [round(float(value) * 1000) for value in values.split()] if values else None
    return outline


def core_of(design):
    rows = design["rows"]
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows),
            max(row[1] for row in rows) + row_height(design)]


def check_outline(design, core, outline, limits):
    units = design["units"]
    die = design["die"]
    rows = design["rows"]
    if None in outline.values():
        miss("no die_area or core_area in the floorplan script")
        return

    frozen = [value * units // 1000 for value in outline["die_area"]]
    if die == frozen:
        passed(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um, the frozen outline")
    else:
        miss(f"die {[value / units for value in die]} um, frozen outline "
             f"{[value / units for value in frozen]}")

    frozen = [value * units // 1000 for value in outline["core_area"]]
    if core == frozen:
        passed(f"rows fill the frozen core, {len({row[1] for row in rows})} rows")
    else:
        miss(f"rows span {[value / units for value in core]} um, frozen core "
             f"{[value / units for value in frozen]}")

    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if abs(ratio - 1.5) <= 0.01:
        passed(f"die {ratio:.3f}:1, long sides north and south")
    else:
        miss(f"die aspect {ratio:.3f}, not 3:2 with long sides north and south")

    goals = [goal for goal in tomllib.loads(Path(limits).read_text()).get("goal", [])
             if goal.get("figure") == "die_area_um2"]
    area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    if not goals:
        miss(f"no die_area_um2 goal in {limits}")
    elif area <= goals[0]["max"]:
        passed(f"die area {area:,.0f} um2 (limit {goals[0]['max']:,})")
    else:
        miss(f"die area {area:,.0f} um2 over the limit of {goals[0]['max']:,}")


def report_utilization(design, masters, netlist_path, core):
    units = design["units"]
    area = 0.0
    for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(netlist_path).read_text(), re.M):
        if master in masters:
            width, height = masters[master]["size"]
            area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    print(f"note  netlist cells and macros take {100.0 * area / core_area:.1f}% of the core")


def check_cells(design, config):
    text = read_setting(config, r"^override export DONT_USE_CELLS\s*=\s*((?:.*\\\n)*.*)$")
    if text is None:
        miss(f"no DONT_USE_CELLS list in {config}")
        return
    barred = text.replace("\\", " ").split()
    found = defaultdict(int)
    kept = defaultdict(int)
    for master, *_ in design["components"].values():
        if not any(fnmatch.fnmatchcase(master, pattern) for pattern in barred):
            continue
        kept_as = next((pattern for pattern in KEPT_CELLS if fnmatch.fnmatchcase(master, pattern)), None)
        if kept_as:
            kept[kept_as] += 1
        else:
            found[master] += 1
    for pattern, count in kept.items():
        print(f"note  {count} {pattern} kept: {KEPT_CELLS[pattern]}")
    if found:
        listed = ", ".join(f"{count} {master}" for master, count in sorted(found.items(), key=lambda item: -item[1])[:4])
        miss(f"barred cells placed: {sum(found.values())}, such as {listed}")
    else:
        passed(f"no cell of the {len(barred)} barred patterns placed, but those kept on purpose")


def row_height(design):
    heights = sorted({row[1] for row in design["rows"]})
    return min(b - a for a, b in zip(heights, heights[1:]))


def check_pins(design):
    x0, y0, x1, y1 = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["location"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["location"]
        edge = {x0: "west", x1: "east"}.get(x) or {y0: "south", y1: "north"}.get(y)
        if edge is None:
            distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
            edge = min(distances, key=distances.get)
        wanted = [side for side, prefixes in PIN_SIDES.items()
                  if any(name == prefix or name.startswith(prefix) for prefix in prefixes)]
        if wanted != [edge]:
            wrong.append(f"{name} on the {edge} edge")
        elif pin["layer"] != PIN_LAYERS[edge]:
            wrong.append(f"{name} on {pin['layer']}")
    if wrong:
        miss(f"{len(wrong)} pins off their side or layer, such as {', '.join(wrong[:4])}")
    else:
        passed(f"{len(design['pins']) - 2} pins on their sides, none east")


def bank_key(name):
    match = re.search(r"pair\[([01])\]\.g_half\[([01])\]", name.replace("\\", ""))
    return f"p{match.group(1)}{('lo', 'hi')[int(match.group(2))]}" if match else None


def check_macros(design, masters, core, keep_outs):
    units = design["units"]
    core_x0, core_y0, core_x1, core_y1 = core
    row_pitch = row_height(design)
    boxes = {}
    for name, (master, status, x, y, orient) in design["components"].items():
        if master in (DATA_BANK, TAG, FILTER):
            width, height = masters[master]["size"]
            boxes[name] = (master, orient, x, y, x + round(width * units), y + round(height * units))
            if (y - core_y0) % row_pitch:
                miss(f"{name} is not on a row boundary")
            if status not in ("FIXED", "FIRM"):
                miss(f"{name} is {status}, not fixed")

    banks = {bank_key(name): box for name, box in boxes.items() if box[0] == DATA_BANK}
    if sorted(banks) != ["p0hi", "p0lo", "p1hi", "p1lo"]:
        miss(f"data banks found: {sorted(k for k in banks if k)}")
        return
    order = ["p0lo", "p1lo", "p0hi", "p1hi"]
    orients = [banks[key][1] for key in order]
    if orients == [MY, R0, MY, R0]:
        passed("data banks MY, R0, MY, R0 from west to east, pins facing the channels")
    else:
        miss(f"data bank orientations {orients}, not MY R0 MY R0")
    if [banks[key][2] for key in order] != sorted(banks[key][2] for key in order):
        miss("data banks are not P0lo, P1lo, P0hi, P1hi from west to east")
    if len({banks[key][3] for key in order}) != 1:
        miss("data banks are not in one row")
    if banks["p1hi"][4] != core_x1:
        miss("P1hi is not flush with the east edge of the core")
    if banks["p1lo"][4] != banks["p0hi"][2]:
        miss("P1lo and P0hi do not abut")
    channels = [(banks["p0lo"][4], banks["p1lo"][2]), (banks["p0hi"][4], banks["p1hi"][2])]
    widths = [(b - a) / units for a, b in channels]
    if all(18.0 <= width <= 22.0 for width in widths):
        passed(f"channels {widths[0]:.1f} and {widths[1]:.1f} um")
    else:
        miss(f"channels {widths} um, not about 20")
    row_centre = (banks["p0lo"][3] + banks["p0lo"][5]) / 2
    if abs(row_centre - (core_y0 + core_y1) / 2) > 3 * units:
        miss("data row is not across the middle")

    row_top = banks["p0lo"][5]
    centre_x = (core_x0 + core_x1) / 2
    tags = [box for box in boxes.values() if box[0] == TAG]
    if len(tags) == 4 and all(box[3] >= row_top and (box[2] + box[4]) / 2 < centre_x for box in tags):
        passed("tags in the north band west of centre")
    else:
        miss("tags are not all in the north band west of centre")

    filters = [box for box in boxes.values() if box[0] == FILTER]
    if len(filters) == 1 and filters[0][1] == MY and filters[0][2] == core_x0 \
            and filters[0][4] <= banks["p0lo"][2]:
        passed("filter in the west strip, pins facing east")
    else:
        miss("filter is not at the west edge in MY")

    # Keep-outs in front of macro pins, set at the floorplan and released
    # before legalization
    def keep_out(x0, y0, x1, y1):
        for box in keep_outs:
            if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0:
                return box
        return None

    tag_boxes = sorted(tags, key=lambda box: box[2])
    if [box[1] for box in tag_boxes] == [MY, R0, MY, R0]:
        passed("tags MY, R0, MY, R0 from west to east, pins facing their channels")
    else:
        miss(f"tag orientations {[box[1] for box in tag_boxes]}, not MY R0 MY R0")
    gaps = [(a, b) for a, b in zip(tag_boxes, tag_boxes[1:]) if a[1] == MY and b[1] == R0]
    if keep_outs is None:
        print("note  keep-outs not checked, since no floorplan DEF was given")
        return
    fronts = [(a, banks["p0lo"][3], b, banks["p0lo"][5]) for a, b in channels]
    fronts += [(a[4], a[3], b[2], a[5]) for a, b in gaps]
    if filters:
        box = filters[0]
        fronts.append((box[4], box[3], box[4] + 6 * units, box[5]))
    found = [keep_out(*front) for front in fronts]
    if len(fronts) == 5 and all(found):
        passed("keep-outs in both channels, both tag channels and east of the filter")
    else:
        miss(f"{found.count(None) + 5 - len(fronts)} of 5 macro fronts have no keep-out")

    for box in filter(None, found):
        x0, y0, x1, y1, density = box
        area = sum(masters[master]["size"][0] * masters[master]["size"][1]
                   for master, _, x, y, _ in design["components"].values()
                   if x0 <= x < x1 and y0 <= y < y1 and master in masters)
        placed = 100.0 * area * units * units / ((x1 - x0) * (y1 - y0))
        if placed > density + 10:
            miss(f"keep-out at ({x0 / units:.1f}, {y0 / units:.1f}) holds {placed:.0f}% of cells, "
                 f"limit {density:g}%")


def check_straps(design, pdn, lef):
    units = design["units"]
    width = float(read_setting(pdn, r"^set\s+strap_width\s+(\S+)"))
    spacing = float(read_setting(pdn, r"^set\s+strap_spacing\s+(\S+)"))
    x0, y0, x1, y1 = design["die"]
    pitches = {layer: float(pitch) for layer, pitch in re.findall(
        r"LAYER (M\d)\s.*?PITCH ([\d.]+) ;", Path(lef).read_text(), re.S)}
    for layer, extent in (("M6", y1 - y0), ("M7", x1 - x0)):
        share = float(read_setting(pdn, rf"^set\s+{layer.lower()}_share\s+(\S+)"))
        straps = design["straps"].get((layer, round(width * units)), set())
        tracks = math.ceil((width + 2 * spacing) / pitches[layer] - 1e-6)
        measured = len(straps) * tracks * pitches[layer] * units / extent
        if abs(measured - share) <= 0.01:
            passed(f"{layer} straps take {100 * measured:.1f}% of the tracks (set {100 * share:g}%)")
        else:
            miss(f"{layer} straps take {100 * measured:.1f}% of the tracks, pdn.tcl sets "
                 f"{100 * share:g}%")


def check_chains(design, masters):
    misses_before = len(misses)
    netlist = Netlist(design, masters)
    flops = [name for name in design["components"] if netlist.is_flop(name) and not name.startswith("spare_")]
    clocks = {flop: netlist.clock_port(flop) for flop in flops}
    first_stages = set()
    for flop in flops:
        source = netlist.data_source(flop)
        if source and ((source[0] == "port" and source[1] in RESET_PORTS)
                       or (source[0] == "inst" and clocks.get(source[1]) != clocks[flop])):
            first_stages.add(flop)

    chained, lengths = set(), []
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        while True:
            loads, ports = netlist.scan_loads(net)
            if ports or len(loads) != 1:
                break
            flop = loads[0]
            if flop in chained:
                miss(f"chain {index} reaches {flop} twice")
                break
            chained.add(flop)
            chain.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        lengths.append(len(chain))
        if ports != [f"scan_out[{index}]"] or loads:
            miss(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] "
                 f"({len(chain)} flops)")
            continue
        foreign = [flop for flop in chain if clocks[flop] != clock]
        if foreign:
            miss(f"chain {index} holds {len(foreign)} flops not on {clock}, such as {foreign[0]}")
        if chain and chain[-1] in first_stages:
            miss(f"chain {index} ends on synchronizer first stage {chain[-1]}")
    left = set(flops) - chained
    if left:
        miss(f"{len(left)} scan flops in no chain, such as {sorted(left)[0]}")
    shared = lengths[:7]
    if shared and max(shared) - min(shared) > max(2, 0.01 * max(shared)):
        miss(f"clk_l2 chains are not balanced: {shared}")
    if len(misses) == misses_before:
        passed(f"eight chains of {lengths} flops, {len(first_stages)} synchronizer first stages "
               f"at no chain end")


def main():
    parser = argparse.ArgumentParser(description="Placed layout against floorplan and scan targets")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the keep-outs")
    parser.add_argument("--netlist", help="synthesized netlist, for the utilization")
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--outline", default="flow/floorplan.tcl")
    parser.add_argument("--limits", default="signoff/tours_ipb.limits.toml")
    parser.add_argument("--only", help="comma-separated checks: settings, outline, cells, pins, "
                                       "macros, straps, chains")
    args = parser.parse_args()

    lef_dir = Path(args.platform) / "lef"
    tech_lef = next(lef_dir.glob("asap7_tech_*.lef"))
    cell_lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    macro_lefs = [lef_dir / f"{name}.lef" for name in (DATA_BANK, TAG, FILTER)]
    masters = read_lefs(cell_lefs + macro_lefs)
    design = read_def(args.def_file)

    only = set(args.only.split(",")) if args.only else None

    def wanted(name):
        return only is None or name in only

    if wanted("settings"):
        check_settings(args.config)
    core = core_of(design)
    if wanted("outline"):
        check_outline(design, core, read_outline(args.outline), args.limits)
    if args.netlist:
        report_utilization(design, masters, args.netlist, core)
    if wanted("cells"):
        check_cells(design, args.config)
    if wanted("pins"):
        check_pins(design)
    if wanted("macros"):
        keep_outs = read_def(args.floorplan)["keep_outs"] if args.floorplan else None
        check_macros(design, masters, core, keep_outs)
    if wanted("straps"):
        check_straps(design, args.pdn, tech_lef)
    if wanted("chains"):
        check_chains(design, masters)

    print(f"{len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
