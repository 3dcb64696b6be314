#!/usr/bin/env python3
# ==============================================================================
# wire_rc_fit.py
# Per-layer wire R and C fitted to an extraction
# ==============================================================================

import argparse
import collections
import re

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("spef", help="SPEF of the same database at one corner")
parser.add_argument("--scale", type=float, default=1.0, help="the corner's capacitance scale")
parser.add_argument("--shortest", type=float, default=20.0, help="shortest net fitted, um")
args = parser.parse_args()

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# ------------------------------------------------------------------------------
# Routed length per layer and via count of each net
# ------------------------------------------------------------------------------

units = 1000
lengths = {}
vias = {}
net = None
in_nets = False
with open(args.def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1].replace("\\", "")
            lengths[net] = collections.Counter()
            vias[net] = 0
            continue
        found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
        if net is None or not found:
            continue
        layer, rest = found.groups()
        last = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            lengths[net][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        tail = rest.rsplit(")", 1)[-1].split()
        if tail and re.match(r"(?i)(top)?via", tail[0]):
            vias[net] += 1

# ------------------------------------------------------------------------------
# Extracted capacitance and resistance of each net
# ------------------------------------------------------------------------------

names = {}
capacitance = {}
resistance = collections.Counter()
section = None
with open(args.spef) as stream:
    for line in stream:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map" and re.match(r"\*\d+\s", line):
            key, name = line.split(None, 1)
            names[key] = name.strip().replace("\\", "")
            continue
        if line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            net = names.get(key, key)
            capacitance[net] = float(total)
            section = None
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*END"):
            section = None
            continue
        if section == "res":
            fields = line.split()
            if len(fields) == 4:
                resistance[net] += float(fields[3])

# ------------------------------------------------------------------------------
# Least-squares fit over nets longer than the shortest
# ------------------------------------------------------------------------------

rows = []
caps = []
ohms = []
for net, by_layer in lengths.items():
    if net not in capacitance or sum(by_layer.values()) < args.shortest * units:
        continue
    rows.append([by_layer[layer] / units for layer in LAYERS] + [vias[net]])
    caps.append(capacitance[net])
    ohms.append(resistance[net])
rows = numpy.array(rows)
cap_fit = numpy.linalg.lstsq(rows, numpy.array(caps), rcond=None)[0]
ohm_fit = numpy.linalg.lstsq(rows, numpy.array(ohms), rcond=None)[0]
error = numpy.median(numpy.abs(rows @ cap_fit - caps) / caps)

print(f"{len(caps)} nets of at least {args.shortest:g} um, median capacitance error {100 * error:.1f}%")
print(f"{'Layer':10s} {'Length (mm)':>12s} {'R (ohm/um)':>11s} {'C (fF/um)':>10s} {'C / scale':>10s}")
for index, layer in enumerate(LAYERS):
    print(f"{layer:10s} {rows[:, index].sum() / 1000:12.1f} {ohm_fit[index]:11.3f} "
          f"{1000 * cap_fit[index]:10.4f} {1000 * cap_fit[index] / args.scale:10.4f}")
print(f"{'Via':10s} {rows[:, -1].sum():12.0f} {ohm_fit[-1]:11.2f} {1000 * cap_fit[-1]:10.4f}")
