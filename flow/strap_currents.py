#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# strap_currents.py       Current at each M7 strap end, from sign-off
# ------------------------------------------------------------------------------
"""Reads the segment currents that sign-off's IR check writes for each supply
net (ir/NET.current.csv, in amperes) and prints, as a reStructuredText table,
the current that enters each M7 strap at its south and north end."""

import argparse
import csv
import sys
from pathlib import Path


def strap_ends(path):
    segments = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if len(header) != 7 or header[-1] != "Current":
            sys.exit(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 7:
                sys.exit(f"{path}: unparsed line {row}")
            if row[0] != "M7" or row[3] != "M7" or row[1] != row[4]:
                continue
            x = float(row[1])
            low = min(float(row[2]), float(row[5]))
            high = max(float(row[2]), float(row[5]))
            segments.setdefault(x, []).append((low, high, abs(float(row[6]))))
    ends = {}
    for x, items in segments.items():
        items.sort()
        ends[x] = (items[0][2], items[-1][2])
    if not ends:
        sys.exit(f"{path}: no M7 strap segments")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", type=Path, help="sign-off's ir folder")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    arguments = parser.parse_args()

    tables = {net: strap_ends(arguments.ir_dir / f"{net}.current.csv") for net in arguments.nets}

    # Summary
    for net, ends in tables.items():
        total = sum(south + north for south, north in ends.values())
        worst_strap = max(south + north for south, north in ends.values())
        worst_end = max(max(pair) for pair in ends.values())
        print(f".. {net}: {len(ends)} straps, {1e3 * total:.2f} mA in all, "
              f"at most {1e3 * worst_strap:.3f} mA in one strap and {1e3 * worst_end:.3f} mA at one end")
    print()

    # Table, one row per strap
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 16 14 14 14 14 14 14")
    print()
    headers = ["Pair"]
    for net in arguments.nets:
        headers += [f"{net} x (um)", f"{net} south (mA)", f"{net} north (mA)"]
    print("   * - " + headers[0])
    for header in headers[1:]:
        print("     - " + header)
    columns = [sorted(tables[net].items()) for net in arguments.nets]
    for index in range(max(len(column) for column in columns)):
        print(f"   * - {index}")
        for column in columns:
            if index < len(column):
                x, (south, north) = column[index]
                print(f"     - {x:.3f}")
                print(f"     - {1e3 * south:.3f}")
                print(f"     - {1e3 * north:.3f}")
            else:
                for _ in range(3):
                    print("     -")


if __name__ == "__main__":
    main()
