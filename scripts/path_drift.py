#!/usr/bin/env python3
# ==============================================================================
# path_drift.py
# Stage delay drift between two path_drift.tcl reports
# ==============================================================================

import argparse
import collections

parser = argparse.ArgumentParser()
parser.add_argument("before", help="report of the earlier stage, same pins")
parser.add_argument("after", help="report of the later stage, with path headers")
parser.add_argument("--top", type=int, default=15)
args = parser.parse_args()


def read(path):
    values = {}
    paths = []
    for line in open(path):
        fields = line.split()
        if fields[0] == "#":
            paths.append([])
            continue
        if len(fields) < 4:
            continue
        values[fields[0]] = (float(fields[1]), float(fields[2]), fields[3])
        if paths:
            paths[-1].append(fields[0])
    return values, paths


before, _ = read(args.before)
after, paths = read(args.after)

# Stages of each path from start to end. A stage whose two pins share a net
# is a wire; otherwise it is a cell arc.
wire_drift = collections.defaultdict(float)
cell_drift = collections.defaultdict(float)
seen = set()
for pins in paths:
    pins = [pin for pin in reversed(pins) if pin in before and pin in after]
    for first, second in zip(pins, pins[1:]):
        if (first, second) in seen:
            continue
        seen.add((first, second))
        delay_before = before[second][0] - before[first][0]
        delay_after = after[second][0] - after[first][0]
        drift = delay_after - delay_before
        if after[first][2] == after[second][2]:
            wire_drift[after[second][2]] += drift
        else:
            cell_drift[second.rsplit("/", 1)[0]] += drift

ends = [pins[0] for pins in paths if pins and pins[0] in before]
shift = sorted(after[end][0] - before[end][0] for end in ends)
print(f"{len(paths)} paths, {len(seen)} distinct stages")
print(f"arrival drift at the endpoints: median {shift[len(shift) // 2]:+.3f} ns, "
      f"largest {shift[-1]:+.3f} ns")
print(f"sum over distinct wire stages {sum(wire_drift.values()):+.3f} ns, "
      f"cell stages {sum(cell_drift.values()):+.3f} ns")
print("largest wire drifts (net, ns)")
for net, drift in sorted(wire_drift.items(), key=lambda item: -item[1])[:args.top]:
    print(f"  {net:50s} {drift:+.3f}")
print("largest cell drifts (instance, ns)")
for inst, drift in sorted(cell_drift.items(), key=lambda item: -item[1])[:args.top]:
    print(f"  {inst:50s} {drift:+.3f}")
