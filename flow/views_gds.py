# ------------------------------------------------------------------------------
# views_gds.py       Hand-off GDS with the macros drawn from LEF
# ------------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"views_gds: {message}")


def layer_map(lyt_file):
    text = open(lyt_file).read()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        fail(f"no layer map in {lyt_file}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_macro(lef_file):
    macro = {"pins": []}
    pin = None
    layer = None
    in_obs = False
    for line in open(lef_file):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and not in_obs:
            box = db.DBox(*(float(value) for value in words[1:5]))
            macro["pins"].append((pin, layer, box))
    if "name" not in macro or "size" not in macro:
        fail(f"no MACRO or SIZE in {lef_file}")
    return macro


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = layer_map(args.lyt)
    layout = db.Layout()
    layout.read(args.gds)

    # Macro cells
    # The kit's memories have no layout. Each empty macro cell gets its outline
    # and its LEF pins, drawn and labelled, so that the wires of the block end on
    # metal. The obstructions are not drawn, since as metal they would join
    # every pin of the macro.
    for lef_file in args.lef:
        macro = read_macro(lef_file)
        cell = layout.cell(macro["name"])
        if cell is None:
            fail(f"{macro['name']} is not referenced in {args.gds}")
        if not cell.is_empty():
            fail(f"{macro['name']} already has a layout in {args.gds}")
        cell.ghost_cell = False

        width, height = macro["size"]
        cell.shapes(layout.layer(*layers["BOUNDARY"])).insert(db.DBox(0, 0, width, height))
        for pin, metal, box in macro["pins"]:
            for purpose in (metal, f"{metal}.PIN"):
                cell.shapes(layout.layer(*layers[purpose])).insert(box)
            label = db.DText(pin, db.DTrans(box.center() - db.DPoint(0, 0)))
            cell.shapes(layout.layer(*layers[f"{metal}.LABEL"])).insert(label)
        print(f"{macro['name']:<20} {width:.3f} x {height:.3f} um, {len(macro['pins'])} pin shapes")

    # Nothing may stay empty
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if empty:
        fail(f"cells without layout: {', '.join(sorted(empty)[:8])}")

    layout.write(args.out)
    print(f"wrote {args.out} with {layout.cells()} cells")


main()
