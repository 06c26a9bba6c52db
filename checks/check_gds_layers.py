# ------------------------------------------------------------------------------
# check_gds_layers.py     no GDS shape above M7
# ------------------------------------------------------------------------------
import glob
import os
import re
import sys

import klayout.db as db

TOP_METAL = 7


def fail(message):
    print(f"FAIL gds_layers: {message}")
    sys.exit(1)


def platform_layer_map():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = sorted(glob.glob(f"{flow_home}/platforms/asap7/KLayout/*.lyt"))
    if not files:
        fail(f"no layer map under {flow_home}/platforms/asap7/KLayout")
    text = open(files[0]).read()
    entries = re.findall(r"'(\w+)(?:\.\w+)?\s*:\s*(\d+)/(\d+)'", text)
    layers = {}
    for name, number, _datatype in entries:
        layers.setdefault(name, set()).add(int(number))
    return files[0], layers


def main():
    if len(sys.argv) != 2:
        fail("usage: check_gds_layers.py FILE.gds")
    gds = sys.argv[1]
    if not os.path.isfile(gds):
        fail(f"{gds} not found")

    # Forbidden layer numbers
    map_file, layers = platform_layer_map()
    forbidden = {}
    for name, numbers in layers.items():
        match = re.fullmatch(r"([MV])(\d+)", name)
        if not match:
            continue
        level = int(match.group(2))
        if (match.group(1) == "M" and level > TOP_METAL) or (match.group(1) == "V" and level >= TOP_METAL):
            for number in numbers:
                forbidden[number] = name
    for needed in ("M7", "M8", "M9", "V7", "V8"):
        if needed not in layers:
            fail(f"{needed} missing from {map_file}")

    # Shapes on those layers, in every cell
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    if layout.cells() == 0:
        fail(f"{gds} holds no cell")
    counts = {}
    places = {}
    total_shapes = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for cell in layout.each_cell():
            shapes = cell.shapes(layer_index)
            total_shapes += shapes.size()
            if info.layer not in forbidden or shapes.is_empty():
                continue
            key = f"{forbidden[info.layer]} ({info.layer}/{info.datatype})"
            counts[key] = counts.get(key, 0) + shapes.size()
            places.setdefault(key, cell.name)
    if total_shapes == 0:
        fail(f"{gds} holds no shape")

    found = sum(counts.values())
    if found:
        for key, count in sorted(counts.items()):
            print(f"  {key}: {count} shapes, first in cell {places[key]}")
        fail(f"{found} shapes above M7 in {gds}")
    print(f"PASS gds_layers: 0 shapes above M7 among {total_shapes} in {gds}")


main()
