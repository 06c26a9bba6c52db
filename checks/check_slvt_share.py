# ------------------------------------------------------------------------------
# check_slvt_share.py     SLVT share of the standard cells
# ------------------------------------------------------------------------------
import glob
import os
import re
import sys

LIMIT_PCT = 35.0
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"}


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


def platform_classes():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    files = sorted(glob.glob(f"{flow_home}/platforms/asap7/lef/*.lef"))
    classes = {}
    for path in files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = " ".join(words[1:]).rstrip(" ;")
                master = None
    if not classes:
        fail(f"no cell LEF under {flow_home}/platforms/asap7/lef")
    return classes


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section in the DEF")
    declared = int(section.group(1))
    masters = {}
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"unparsed component: {entry[:80]}")
        masters[words[2]] = masters.get(words[2], 0) + 1
    if len(entries) != declared:
        fail(f"COMPONENTS declares {declared} and lists {len(entries)}")
    return masters


def verilog_instances(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"`\w+[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        counts = {}
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in DECLARATIONS or first.startswith(("input", "output", "wire")):
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if not instance:
                fail(f"unparsed statement in module {name}: {statement[:80]}")
            counts[instance.group(1)] = counts.get(instance.group(1), 0) + 1
        modules[name] = counts
    if not modules:
        fail("no module in the netlist")

    # Flatten from the top
    instantiated = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        fail(f"expected one top module, found {len(tops)}")

    def flatten(name, depth):
        if depth > 64:
            fail(f"module nesting too deep at {name}")
        leaves = {}
        for master, count in modules[name].items():
            children = flatten(master, depth + 1) if master in modules else {master: 1}
            for leaf, leaf_count in children.items():
                leaves[leaf] = leaves.get(leaf, 0) + count * leaf_count
        return leaves

    return flatten(tops[0], 0)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_slvt_share.py FILE.def|FILE.v")
    path = sys.argv[1]
    if not os.path.isfile(path):
        fail(f"{path} not found")
    text = open(path, errors="replace").read()
    masters = def_instances(text) if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M) else verilog_instances(text)

    # Classify by LEF class
    classes = platform_classes()
    cells = 0
    slvt = 0
    for master, count in masters.items():
        if master not in classes:
            fail(f"master {master} is in no platform LEF")
        kind = classes[master]
        if not kind.startswith("CORE") or kind in EXCLUDED_CLASSES:
            continue
        cells += count
        if master.endswith("_SL"):
            slvt += count
    if cells == 0:
        fail(f"no standard cell in {path}")

    share = 100.0 * slvt / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% SLVT ({slvt} of {cells} standard cells, limit {LIMIT_PCT:.0f}%) in {path}")
    sys.exit(0 if verdict == "PASS" else 1)


main()
