# ------------------------------------------------------------------------------
# picture_units.py   Floorplan picture with cells coloured by unit
# ------------------------------------------------------------------------------
import argparse
import re
import struct
import sys
import zlib
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Instance name prefix, legend label and colour. The first prefix that matches
# wins, so the catch-all of the core comes last.
UNITS = [
    (("u_core.u_filter.",),                       "Filter",            "#e6194b"),
    (("u_core.u_cand.", "u_core.u_cand_port."),   "Candidate pipe",    "#f58231"),
    (("u_core.u_opt.",),                          "Outstanding table", "#d4b000"),
    (("u_core.u_tag.",),                          "Tag array",         "#3cb44b"),
    (("u_core.u_data.",),                         "Data array",        "#4363d8"),
    (("u_core.u_fill.",),                         "Fill pipe",         "#42d4f4"),
    (("u_core.u_prom.",),                         "Promotion queue",   "#5b2a86"),
    (("u_core.u_casc.",),                         "Cascade queue",     "#f032e6"),
    (("u_core.u_demand.", "u_core.u_dmd_port."),  "Demand",            "#8fd14f"),
    (("u_core.u_invalidate.",),                   "Line invalidation", "#469990"),
    (("u_core.u_counters.",),                     "Counters",          "#800000"),
    (("u_apb_regs.", "u_cfg_cdc.", "u_apb_reset_sync.",
      "u_l2_reset_sync.", "u_l2_reset_pclk_sync."), "APB and config",  "#9a6324"),
    (("u_core.",),                                "Core control",      "#808000"),
]
UNASSIGNED = ("Unit not found", "#b0b0b0")

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")

# Nets with more pins than this (clocks, resets, scan enable) are left out
# when a cell takes the unit of its neighbours.
NEIGHBOUR_PIN_LIMIT = 16
SPREAD_ROUNDS = 12


def unit_of(name):
    for index, (prefixes, _label, _colour) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return None


# ------------------------------------------------------------------------------
# LEF and DEF reading
# ------------------------------------------------------------------------------
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


# Statements of the sections that the picture needs, header lines one by one
def def_sections(path):
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                else:
                    yield "HEADER", words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-" and statement:
                yield section, statement
                statement = []
            statement.extend(words)
            if statement and statement[-1] == ";":
                yield section, statement
                statement = []


def read_def(path):
    design = {"cells": {}, "pins": [], "straps": [], "nets": []}
    for section, words in def_sections(path):
        if section == "HEADER":
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
        elif section == "COMPONENTS":
            name = words[1].replace("\\", "")
            master = words[2]
            if "(" in words:
                at = words.index("(")
                design["cells"][name] = (master, float(words[at + 1]), float(words[at + 2]),
                                         words[at + 4])
        elif section == "PINS":
            read_pin(words, design)
        elif section == "SPECIALNETS":
            read_straps(words, design)
        elif section == "NETS":
            # Connections come ahead of the first property, the wiring after it
            end = words.index("+") if "+" in words else len(words)
            members = [words[i + 1].replace("\\", "") for i in range(end - 1)
                       if words[i] == "(" and words[i + 1] != "PIN"]
            if 1 < len(members) <= NEIGHBOUR_PIN_LIMIT:
                design["nets"].append(members)
    return design


def read_pin(words, design):
    if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
        return
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            design["pins"].append((words[1], float(words[at + 2]), float(words[at + 3])))
            return


def read_straps(words, design):
    # Wide stripes on M6 and M7 only; the lower layers would hide the cells
    for at, word in enumerate(words):
        if word not in ("ROUTED", "NEW") or words[at + 1] not in ("M6", "M7"):
            continue
        width = float(words[at + 2])
        if width == 0 or words[at + 5] != "STRIPE":
            continue
        points = words[at + 6:at + 14]
        x0, y0 = float(points[1]), float(points[2])
        x1 = x0 if points[5] == "*" else float(points[5])
        y1 = y0 if points[6] == "*" else float(points[6])
        design["straps"].append((words[at + 1], width, x0, y0, x1, y1))


# ------------------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------------------
def assign_units(design):
    units = {}
    for name, (master, _x, _y, _orient) in design["cells"].items():
        if PHYSICAL_ONLY.match(master) or master.startswith("fake"):
            continue
        units[name] = unit_of(name)

    neighbours = {name: [] for name, unit in units.items() if unit is None}
    for members in design["nets"]:
        for member in members:
            if member in neighbours:
                neighbours[member].extend(other for other in members if other != member)

    # Gates from flat synthesis carry no unit in their name. Each takes the
    # unit that most of its neighbours have, a round at a time, so that a
    # cone fills in from its named registers.
    for _round in range(SPREAD_ROUNDS):
        changes = {}
        for name, others in neighbours.items():
            votes = Counter(units[other] for other in others
                            if units.get(other) is not None)
            if votes:
                changes[name] = votes.most_common(1)[0][0]
        if not changes:
            break
        for name, unit in changes.items():
            units[name] = unit
            del neighbours[name]
    return units


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
def cell_box(design, sizes, name):
    master, x, y, orient = design["cells"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return db.DBox(x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def text_region(layout, string, height, x, y, rotate=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, height / 0.8)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    region.move(int(round(x / layout.dbu)) - box.left, int(round(y / layout.dbu)) - box.bottom)
    return region


def draw(design, sizes, units, counts, out, width_px):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tours_ipb_picture")
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # Die and macros
    top.shapes(layer("die")).insert(db.DBox(x0, y0, x1, y1))
    macro_names = sorted(name for name, (master, *_rest) in design["cells"].items()
                         if master.startswith("fake"))
    for name in macro_names:
        top.shapes(layer("macro")).insert(cell_box(design, sizes, name))

    # Cells by unit
    for name, unit in units.items():
        key = ("unit", len(UNITS) if unit is None else unit)
        top.shapes(layer(key)).insert(cell_box(design, sizes, name))

    # Straps
    for metal, width, sx0, sy0, sx1, sy1 in design["straps"]:
        half = width / 2 / dbu
        box = db.DBox(min(sx0, sx1) / dbu - half, min(sy0, sy1) / dbu - half,
                      max(sx0, sx1) / dbu + half, max(sy0, sy1) / dbu + half)
        if metal == "M7":
            box = db.DBox(box.left, y0, box.right, y1)
        top.shapes(layer(metal)).insert(box)

    # Pins, drawn as ticks outside the die edge
    tick = 1.6
    for _name, px, py in design["pins"]:
        px, py = px / dbu, py / dbu
        if py >= y1 - 1:
            box = db.DBox(px - 0.15, y1, px + 0.15, y1 + tick)
        elif py <= y0 + 1:
            box = db.DBox(px - 0.15, y0 - tick, px + 0.15, y0)
        elif px <= x0 + 1:
            box = db.DBox(x0 - tick, py - 0.15, x0, py + 0.15)
        else:
            box = db.DBox(x1, py - 0.15, x1 + tick, py + 0.15)
        top.shapes(layer("pin")).insert(box)

    # Macro names and edge names
    text = top.shapes(layer("text"))
    for name in macro_names:
        box = cell_box(design, sizes, name)
        label = {"fakeram7_64x256": "data", "fakeregfile_32x46": "tag",
                 "fakeram7_256x32": "filter"}[design["cells"][name][0]]
        region = text_region(layout, label, 3.2, 0, 0, rotate=box.width() < box.height())
        shift = box.center() - region.bbox().to_dtype(layout.dbu).center()
        region.move(int(round(shift.x / layout.dbu)), int(round(shift.y / layout.dbu)))
        text.insert(region)
    text.insert(text_region(layout, "North: L1I lookup and promotion (dmd_, prom_)", 3.6,
                            x0, y1 + tick + 1.2))
    text.insert(text_region(layout, "South: L2 fill, request, cascade (fill_, preq_, casc_)", 3.6,
                            x0, y0 - tick - 5.0))
    text.insert(text_region(layout, "West: prefetcher, APB, scan", 3.6,
                            x0 - tick - 5.0, y0 + 30.0, rotate=True))

    # Legend
    legend_x = x1 + 8.0
    row = y1 - 4.0
    entries = [(("unit", index), label, colour) for index, (_p, label, colour) in enumerate(UNITS)]
    entries.append((("unit", len(UNITS)), UNASSIGNED[0], UNASSIGNED[1]))
    for key, label, _colour in entries:
        if counts.get(key[1], 0) == 0:
            continue
        layout_layer = layer(("legend",) + key)
        top.shapes(layout_layer).insert(db.DBox(legend_x, row, legend_x + 6.0, row + 4.0))
        text.insert(text_region(layout, f"{label} ({counts[key[1]]:,})", 3.2,
                                legend_x + 8.0, row + 0.4))
        row -= 7.0
    row -= 2.0
    for key, label in (("macro", "SRAM macro"), ("M7", "M7 strap"), ("M6", "M6 strap"),
                       ("pin", "Pin")):
        top.shapes(layer(("legend", key))).insert(db.DBox(legend_x, row, legend_x + 6.0, row + 4.0))
        text.insert(text_region(layout, label, 3.2, legend_x + 8.0, row + 0.4))
        row -= 7.0

    # Layer colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def style(key, fill, frame=None, dither=0, transparent=False, frame_width=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@1"
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int((frame or fill)[1:], 16)
        node.dither_pattern = dither
        node.transparent = transparent
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)

    style("die", "#f4f4f4", "#000000", dither=0, frame_width=2)
    for key in layers:
        if isinstance(key, tuple) and key[0] == "unit":
            colour = UNASSIGNED[1] if key[1] == len(UNITS) else UNITS[key[1]][2]
            style(key, colour, frame_width=0)
    style("macro", "#d8d8d8", "#202020", dither=0, frame_width=2)
    style("M6", "#8a8a8a", "#8a8a8a", dither=2, frame_width=0)
    style("M7", "#1a1a1a", "#1a1a1a", dither=2, frame_width=0)
    style("pin", "#000000")
    for key in layers:
        if isinstance(key, tuple) and key[0] == "legend":
            if key[1] == "unit":
                colour = UNASSIGNED[1] if key[2] == len(UNITS) else UNITS[key[2]][2]
                style(key, colour, "#000000")
            else:
                base = {"macro": "#d8d8d8", "M7": "#1a1a1a", "M6": "#8a8a8a", "pin": "#000000"}
                style(key, base[key[1]], "#000000")
    style("text", "#000000", dither=0, frame_width=0)

    # Picture
    picture = db.DBox(x0 - 10.0, y0 - 9.0, legend_x + 78.0, y1 + 9.0)
    height_px = int(round(width_px * picture.height() / picture.width()))
    view.save_image_with_options(out, width_px, height_px, 0, 2, 0, picture, False)


# ------------------------------------------------------------------------------
# Source note in the PNG
# ------------------------------------------------------------------------------
# A tEXt chunk ahead of IEND says which script and DEF made the file.
def add_source_note(path, note):
    with open(path, "rb") as png:
        data = png.read()
    end = data.rindex(b"IEND") - 4
    body = b"Comment\0" + note.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    with open(path, "wb") as png:
        png.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--note", default="")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    if "die" not in design or not design["cells"]:
        sys.exit(f"picture_units: no die or no components in {args.def_file}")
    missing = sorted({master for master, *_rest in design["cells"].values() if master not in sizes})
    if missing:
        sys.exit(f"picture_units: no LEF size for {', '.join(missing[:5])}")

    units = assign_units(design)
    counts = Counter(len(UNITS) if unit is None else unit for unit in units.values())
    named = sum(1 for name in units if unit_of(name) is not None)
    for index, (_prefixes, label, _colour) in enumerate(UNITS):
        print(f"{label:<20} {counts.get(index, 0):>7}")
    print(f"{UNASSIGNED[0]:<20} {counts.get(len(UNITS), 0):>7}")
    print(f"cells {len(units)}, named {named}, straps {len(design['straps'])}, pins {len(design['pins'])}")

    draw(design, sizes, units, counts, args.out, args.width)
    add_source_note(args.out, args.note or f"flow/picture_units.py from {args.def_file}")
    print(f"wrote {args.out}")


main()
