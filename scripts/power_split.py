#!/usr/bin/env python3
# ==============================================================================
# power_split.py
# Sign-off power table split by kind
# ==============================================================================

"""Split sign-off's per-instance power table by kind of cell.

The classes come from scripts/instance_classes.tcl (CLASS_LIST) and the
clock tree from scripts/clock_tree.tcl, both run on the database that
sign-off timed. The rows must add up to sign-off's power_mw.
"""

import argparse
import collections
import csv
import json
import sys

TOLERANCE_MW = 0.01

GROUPS = [
    ("registers", "Flip-flops and latches"),
    ("gates", "Clock gates"),
    ("clock", "Clock tree"),
    ("sram", "SRAM macros"),
    ("logic", "Logic from synthesis"),
    ("trees", "Planned trees of wide nets"),
    ("repair", "Timing and hold repair"),
    ("other", "Tie cells and antenna diodes"),
    ("spare", "Spare cells"),
]

GATED_UNITS = {
    "u_siso_a": "SISO A",
    "u_siso_b": "SISO B",
    "u_siso_inner": "SISO inner",
}

REPAIR_KINDS = {
    "fanout": "scan-enable fanout",
    "wire": "wire repeaters",
    "hold": "hold delay cells",
    "input": "port buffers",
    "output": "port buffers",
}


def read_tsv(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def plain(name):
    """Instance name without the database's escapes."""
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--report", help="sign-off's report.json, whose power_mw the rows must add up to")
    parser.add_argument("--classes", required=True, help="instance_classes.tcl listing")
    parser.add_argument("--tree", required=True, help="clock_tree.tcl table")
    parser.add_argument("--levels", action="store_true", help="also list the clock tree by level")
    args = parser.parse_args()

    classes = {plain(row["instance"]): row for row in read_tsv(args.classes)}
    tree = {plain(row["instance"]): row for row in read_tsv(args.tree)}
    total_mw = None
    if args.report:
        with open(args.report) as handle:
            total_mw = json.load(handle)["figures"]["power_mw"]

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    details = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0, 0.0]))
    levels = collections.defaultdict(lambda: [0, 0.0])
    missing = []
    for row in read_tsv(args.power):
        name = plain(row["instance"])
        cell = row["cell"]
        internal = float(row["internal_w"]) * 1e3
        total = float(row["total_w"]) * 1e3
        if name not in classes:
            missing.append(name)
            continue
        kind = classes[name]["class"]
        if name in tree and tree[name]["role"] == "gate":
            group = "gates"
            detail = "gating %s" % GATED_UNITS.get(tree[name]["unit"], "other units")
        elif kind == "clock":
            group = "clock"
            node = tree.get(name)
            if node is None:
                detail = "off the tree"
            else:
                if node["clock"] == "s_axi_aclk":
                    under = "s_axi_aclk"
                elif node["domain"] == "clk":
                    under = "clk, ungated"
                else:
                    under = "under the gates of %s" % GATED_UNITS.get(node["unit"], "other units")
                if node["role"] == "dummy":
                    role = "dummy loads"
                elif int(node["sinks"]) > 0:
                    role = "leaves"
                else:
                    role = "trunk"
                detail = "%s, %s, %s" % (under, role, cell)
                levels[(under, role, int(node["level"]), cell)][0] += 1
                levels[(under, role, int(node["level"]), cell)][1] += total
        elif kind in ("register", "scan"):
            group = "registers"
            detail = "scan flip-flops" if kind == "scan" else "other flip-flops and latches"
        elif kind == "sram":
            group, detail = "sram", cell
        elif kind == "logic":
            group, detail = "logic", "logic"
        elif kind == "reset":
            group, detail = "trees", classes[name]["kind"]
        elif kind == "repair":
            group = "repair"
            detail = REPAIR_KINDS.get(classes[name]["kind"], "slew, capacitance and setup")
        elif kind in ("tie", "antenna", "fill"):
            group, detail = "other", kind
        elif kind == "spare":
            group, detail = "spare", "flip-flops" if "flop" in classes[name]["kind"] else "gates, diodes and ties"
        else:
            missing.append(name)
            continue
        for bucket in (groups[group], details[group][detail]):
            bucket[0] += 1
            bucket[1] += total
            bucket[2] += internal

    # Table
    print("%-52s %8s %10s %10s" % ("Group", "Cells", "Power mW", "Internal"))
    print("-" * 83)
    grand = 0.0
    for key, label in GROUPS:
        count, total, internal = groups[key]
        grand += total
        print("%-52s %8d %10.3f %10.3f" % (label, count, total, internal))
        for detail in sorted(details[key], key=lambda item: -details[key][item][1]):
            count, total, internal = details[key][detail]
            print("  %-50s %8d %10.3f %10.3f" % (detail, count, total, internal))
    print("-" * 83)
    print("%-52s %8s %10.3f" % ("Sum of rows", "", grand))
    if total_mw is not None:
        print("%-52s %8s %10.3f" % ("Sign-off power_mw", "", total_mw))

    if args.levels:
        print()
        print("%-40s %-12s %5s %-16s %6s %10s" % ("Clock tree branch", "Role", "Level", "Cell", "Cells", "Power mW"))
        print("-" * 94)
        for key in sorted(levels):
            under, role, level, cell = key
            count, total = levels[key]
            print("%-40s %-12s %5d %-16s %6d %10.3f" % (under, role, level, cell, count, total))

    status = 0
    if missing:
        print("FAIL  %d instances of the power table have no class, first %s" % (len(missing), missing[0]))
        status = 1
    if total_mw is not None and abs(grand - total_mw) > TOLERANCE_MW:
        print("FAIL  rows add up to %.3f mW against sign-off's %.3f mW" % (grand, total_mw))
        status = 1
    if status == 0 and total_mw is not None:
        print("PASS  rows add up to sign-off's power_mw within %.2f mW" % TOLERANCE_MW)
    return status


if __name__ == "__main__":
    sys.exit(main())
