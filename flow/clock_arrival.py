#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_arrival.py        Port register arrival table, from sign-off
# ------------------------------------------------------------------------------
"""Reads the report of a sign-off run (report.json) and prints, as
reStructuredText, the mean clock arrival at the registers of each clock and
corner in functional mode, with the port register farthest from that mean."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
ITEM = re.compile(r"port_skew/func/(\w+)/(\w+)$")
TEXT = re.compile(
    r"(?P<gap>[0-9.e-]+) ns \(at most (?P<limit>[0-9.e-]+)\), (?P<pin>\S+) at "
    r"(?P<at>[0-9.e-]+), mean (?P<mean>[0-9.e-]+); (?P<over>\d+) of "
    r"(?P<count>\d+) port registers over$")


def readings(report):
    checks = report.get("checks", {})
    if "clocks" not in checks:
        sys.exit("report has no clocks check")
    found = {}
    for item in checks["clocks"].get("items", []):
        name = ITEM.match(item.get("name", ""))
        if not name:
            continue
        text = TEXT.match(item.get("text", ""))
        if not text:
            sys.exit(f"unparsed clocks item {item.get('name')}: {item.get('text')}")
        found[(name.group(2), name.group(1))] = text.groupdict()
    if not found:
        sys.exit("clocks check has no port_skew items of the func mode")
    return found


def register(pin):
    return pin.split("/")[0].split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report.json of a sign-off run")
    args = parser.parse_args()

    try:
        report = json.loads(args.report.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"{args.report}: {error}")
    found = readings(report)

    rows = []
    for clock in ("clk_l2", "pclk"):
        for corner in CORNERS:
            if (clock, corner) not in found:
                sys.exit(f"no port_skew item for {clock} at {corner}")
            item = found[(clock, corner)]
            mean = float(item["mean"]) * 1000.0
            gap = float(item["gap"]) * 1000.0
            rows.append((clock, corner, item["count"], f"{mean:.1f}", f"{gap:.1f}",
                         register(item["pin"]), f"{float(item['at']) * 1000.0:.1f}"))

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 11 8 11 14 14 42")
    print()
    for header in ("Clock", "Corner", "Port registers", "Mean arrival (ps)",
                   "Farthest (ps)", "Farthest register, its arrival (ps)"):
        lead = "   * - " if header == "Clock" else "     - "
        print(f"{lead}{header}")
    for clock, corner, count, mean, gap, name, at in rows:
        print(f"   * - ``{clock}``")
        print(f"     - {corner}")
        print(f"     - {int(count):,}")
        print(f"     - {mean}")
        print(f"     - {gap}")
        print(f"     - ``{name}``, {at}")


if __name__ == "__main__":
    main()
