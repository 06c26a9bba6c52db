# ------------------------------------------------------------------------------
# gds_case.py             writes a small GDS from a shape list
# ------------------------------------------------------------------------------
import sys

import klayout.db as db

description, output = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("gds_case")

for line in open(description):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "text":
        layer, datatype = map(int, words[1].split("/"))
        x, y = float(words[2]), float(words[3])
        shapes = cell.shapes(layout.layer(layer, datatype))
        shapes.insert(db.DText(words[4], db.DTrans(db.DVector(x, y))))
        continue
    layer, datatype = map(int, words[0].split("/"))
    x0, y0, x1, y1 = map(float, words[1:5])
    cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(x0, y0, x1, y1))

layout.write(output)
