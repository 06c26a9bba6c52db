#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# pin_table.py            Outline, pins and pin order held to a table
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_def

EDGES = ("north", "south", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 5


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------------------
def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise ValueError(f"no point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2])


def read_pin_entry(entry):
    tokens = entry.split()
    if tokens[-1] != ";":
        raise ValueError("no closing ';'")
    name, tokens = tokens[0], tokens[1:-1]
    pin = {"use": "SIGNAL", "orient": None, "shapes": [], "ports": 0}
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            raise ValueError(f"'{tokens[index]}' where '+' was expected")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT":
            pin["ports"] += 1
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            pin["shapes"].append((layer, *point(tokens, index), *point(tokens, index + 4)))
            index += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point(tokens, index)
            pin["orient"] = tokens[index + 4]
            index += 5
        else:
            raise ValueError(f"'+ {keyword}' is not read")
    if pin["ports"] > 1:
        raise ValueError(f"{pin['ports']} ports, where one is read")
    return name, pin


def read_layout(path):
    """Die and pins of a DEF, through the floorplan check's reader"""
    try:
        design = read_def(path)
        text = Path(path).read_text()
    except (OSError, AttributeError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")

    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if section is None:
        raise CannotRun(f"cannot read {path}: no PINS section")
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise CannotRun(f"cannot read {path}: PINS {section.group(1)} lists {len(entries)} pins")

    # Orientation, use and every shape, which the floorplan reader drops
    pins = {}
    for entry in entries:
        try:
            name, details = read_pin_entry(entry)
        except (ValueError, IndexError) as error:
            raise CannotRun(f"cannot read {path}: pin {entry.split()[0]}: {error}")
        pins[name] = {**design["pins"].get(name, {}), **details}
        pins[name]["layer"] = details["shapes"][0][0] if details["shapes"] else None
    if list(pins) != list(design["pins"]):
        raise CannotRun(f"cannot read {path}: the two pin readers disagree on the pin list")

    name = re.search(r"^DESIGN (\S+) ;", text, re.M)
    return {
        "design": name.group(1) if name else None,
        "units": design["units"],
        "die": tuple(design["die"]),
        "pins": pins,
    }


# ------------------------------------------------------------------------------
# Edge order
# ------------------------------------------------------------------------------
def edge_of(location, die):
    x, y = location
    x0, y0, x1, y1 = die
    distances = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
    return min(distances, key=distances.get)


def edge_order(layout):
    """Signal pins of each edge, west to east or south to north"""
    order = {edge: [] for edge in EDGES}
    for name, pin in layout["pins"].items():
        if pin["use"] in SUPPLY_USES or pin["location"] is None:
            continue
        edge = edge_of(pin["location"], layout["die"])
        along = pin["location"][0] if edge in ("north", "south") else pin["location"][1]
        order[edge].append((along, pin["layer"], name))
    return {edge: [(name, along) for along, _, name in sorted(rows)] for edge, rows in order.items()}


# ------------------------------------------------------------------------------
# Table file
# ------------------------------------------------------------------------------
def rule(title=None):
    line = "# " + "-" * 78
    return [line, f"# {title}", line] if title else [line]


def columns(rows, right):
    widths = [max(len(row[i]) for row in rows if i < len(row)) for i in range(max(map(len, rows)))]
    return ["  ".join(cell.rjust(widths[i]) if i in right else cell.ljust(widths[i])
                      for i, cell in enumerate(row)).rstrip() for row in rows]


def write_table(layout, def_path, source, table_path):
    unplaced = [name for name, pin in layout["pins"].items()
                if pin["location"] is None or not pin["shapes"]]
    if unplaced:
        raise CannotRun(f"no table written, {def_path} has {len(unplaced)} pins without a "
                        f"place or a shape, such as {', '.join(unplaced[:SHOWN])}")

    command = (f"python3 checks/pin_table.py write --def {def_path} "
               f"--source \"{source}\" --table {table_path}")
    lines = rule() + [
        f"# {Path(table_path).name:<23} Held outline, pins and pin order",
    ] + rule() + [
        "# Written by checks/pin_table.py from the layout named below, whose compare",
        "# mode holds a later layout to it. Rewrite the table with",
        f"#   {command}",
        "# Coordinates are in DEF units. A shape is relative to its pin's location.",
        "",
    ]
    lines += [
        f"source  {source}",
        f"def     {def_path}",
        f"design  {layout['design']}",
        f"units   {layout['units']}",
        f"die     {' '.join(map(str, layout['die']))}",
    ]

    # Pins in DEF order
    rows = [["#", "name", "direction", "use", "layer", "x", "y", "orient",
             "x0", "y0", "x1", "y1"]]
    for name, pin in layout["pins"].items():
        first, *more = pin["shapes"]
        rows.append(["pin", name, pin["direction"], pin["use"], first[0],
                     *map(str, pin["location"]), pin["orient"], *map(str, first[1:])])
        for shape in more:
            rows.append(["shape", name, "", "", shape[0], "", "", "", *map(str, shape[1:])])
    lines += [""] + rule("Pins in DEF order") + columns(rows, right=set(range(5, 12)) - {7})

    # Pin order by edge
    rows = [["#", "edge", "rank", "name", "position"]]
    for edge, names in edge_order(layout).items():
        rows += [["order", edge, str(rank), name, str(along)]
                 for rank, (name, along) in enumerate(names, 1)]
    lines += [""] + rule("Pin order along each edge") + [
        "# North and south run west to east, west and east south to north. Supply",
        "# pins are straps across the die and take no part in the order.",
    ] + columns(rows, right={2, 4})

    Path(table_path).write_text("\n".join(lines) + "\n")
    return sum(len(names) for names in edge_order(layout).values())


def read_table(path):
    table = {"source": None, "def": None, "design": None, "units": None, "die": None, "pins": {},
             "order": {edge: [] for edge in EDGES}}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")

    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            keyword = words[0]
            if keyword in ("source", "def") and len(words) > 1:
                table[keyword] = line.split(None, 1)[1].strip()
            elif keyword in ("design", "units") and len(words) == 2:
                table[keyword] = words[1] if keyword == "design" else int(words[1])
            elif keyword == "die" and len(words) == 5:
                table["die"] = tuple(map(int, words[1:]))
            elif keyword == "pin" and len(words) == 12:
                name, direction, use, layer, x, y, orient, *box = words[1:]
                if name in table["pins"]:
                    raise ValueError(f"{name} listed twice")
                table["pins"][name] = {
                    "direction": direction, "use": use, "layer": layer,
                    "location": (int(x), int(y)), "orient": orient,
                    "shapes": [(layer, *map(int, box))]}
            elif keyword == "shape" and len(words) == 7 and words[1] in table["pins"]:
                table["pins"][words[1]]["shapes"].append((words[2], *map(int, words[3:])))
            elif keyword == "order" and len(words) == 5 and words[1] in EDGES:
                names = table["order"][words[1]]
                if int(words[2]) != len(names) + 1:
                    raise ValueError(f"rank {words[2]} after {len(names)}")
                names.append((words[3], int(words[4])))
            else:
                raise ValueError("not a table row")
        except ValueError as error:
            raise CannotRun(f"cannot read {path}:{number}: {error}: {line.strip()}")

    missing = [key for key in ("source", "design", "units", "die") if table[key] is None]
    if missing or not table["pins"]:
        raise CannotRun(f"cannot read {path}: no {', '.join(missing or ['pin'])} rows")
    ordered = [name for names in table["order"].values() for name, _ in names]
    strays = [name for name in ordered if name not in table["pins"]]
    if strays or len(set(ordered)) != len(ordered):
        raise CannotRun(f"cannot read {path}: order rows name a pin twice or one that has no pin row")
    return table


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
verdicts = []


def verdict(title, differences, summary):
    verdicts.append(bool(differences))
    if differences:
        shown = "; ".join(differences[:SHOWN])
        count = f"{len(differences)} difference{'s' if len(differences) > 1 else ''}"
        print(f"FAIL  {title}: {count}, such as {shown}")
    else:
        print(f"PASS  {title}: {summary}")


def microns(values, units):
    return " ".join(f"{value / units:g}" for value in values)


def compare_pin(name, pin, held, units):
    found = []
    for field in ("direction", "use", "layer", "orient"):
        if pin[field] != held[field] and pin[field] is not None:
            found.append(f"{field} {pin[field]} (table {held[field]})")
    if pin["location"] is None:
        found.append(f"unplaced (table at {microns(held['location'], units)} um)")
    elif pin["location"] != held["location"]:
        found.append(f"at {microns(pin['location'], units)} um "
                     f"(table {microns(held['location'], units)})")
    if len(pin["shapes"]) != len(held["shapes"]):
        found.append(f"{len(pin['shapes'])} shapes (table {len(held['shapes'])})")
    elif pin["shapes"] != held["shapes"]:
        index, shape, kept = next((index, a, b) for index, (a, b)
                                  in enumerate(zip(pin["shapes"], held["shapes"]), 1) if a != b)
        found.append(f"shape {index} {shape[0]} {microns(shape[1:], units)} um "
                     f"(table {kept[0]} {microns(kept[1:], units)})")
    return f"{name} {', '.join(found)}" if found else None


def compare(table, layout):
    units = table["units"]

    differences = []
    for key in ("design", "units", "die"):
        if layout[key] != table[key]:
            found, held = layout[key], table[key]
            if key == "die":
                found, held = f"{microns(found, units)} um", microns(held, units)
            differences.append(f"{key} {found} (table {held})")
    x0, y0, x1, y1 = table["die"]
    verdict("outline", differences,
            f"die {microns([x1 - x0], units)} x {microns([y1 - y0], units)} um "
            f"at {microns([x0, y0], units)}, {units} units per um")

    names, held = set(layout["pins"]), set(table["pins"])
    differences = [f"{name} missing" for name in sorted(held - names)]
    differences += [f"{name} added" for name in sorted(names - held)]
    verdict("pin set", differences, f"{len(names)} pins")

    differences = [compare_pin(name, layout["pins"][name], table["pins"][name], units)
                   for name in table["pins"] if name in layout["pins"]]
    differences = [found for found in differences if found]
    verdict("pin positions, layers and shapes", differences,
            f"{len(names & held)} pins with direction, use, layer, location, orientation "
            f"and {sum(len(pin['shapes']) for pin in table['pins'].values())} shapes as held")

    for edge, placed in edge_order(layout).items():
        placed = [name for name, _ in placed]
        wanted = [name for name, _ in table["order"][edge]]
        rank = {name: index for index, name in enumerate(wanted, 1)}
        on_edge = set(placed)
        differences = [f"{name} left the edge" for name in wanted if name not in on_edge]
        differences += [f"{name} added" for name in placed if name not in rank]

        # Ranks among the pins on the edge in both, so that one pin leaving
        # the edge does not shift every rank after it
        kept = [name for name in wanted if name in on_edge]
        differences += [f"rank {rank[b]} {a} (table {b})"
                        for a, b in zip([name for name in placed if name in rank], kept) if a != b]
        verdict(f"pin order {edge}", differences,
                f"{len(placed)} pins in the held order" if placed else "no pins, as held")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description="Writes the outline and pins of a routed DEF to a table, or compares a DEF "
                    "with such a table. Exit 1 on a difference, 2 when a file cannot be read.")
    modes = parser.add_subparsers(dest="mode", required=True)
    write = modes.add_parser("write", help="table from a routed DEF")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--source", required=True, help="release or commit of the layout")
    write.add_argument("--table", required=True, help="table file to write")
    check = modes.add_parser("compare", help="DEF against a table")
    check.add_argument("--table", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    try:
        if args.mode == "write":
            layout = read_layout(args.def_file)
            ordered = write_table(layout, args.def_file, args.source, args.table)
            print(f"wrote {args.table}: {len(layout['pins'])} pins, {ordered} in edge order")
            return 0
        table = read_table(args.table)
        print(f"table {args.table}, from {table['source']}")
        layout = read_layout(args.def_file)
    except CannotRun as error:
        print(f"FAIL  {error}")
        return 2

    compare(table, layout)
    print(f"{sum(verdicts)} of {len(verdicts)} checks failed")
    return 1 if any(verdicts) else 0


if __name__ == "__main__":
    sys.exit(main())
