#!/usr/bin/env python3
# ==============================================================================
# abstract_lef.py
# Outline and obstructions for the macro's LEF
# ==============================================================================

import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="LEF from write_abstract_lef")
parser.add_argument("outline", help="JSON with die, notch and layer spacings")
parser.add_argument("output")
args = parser.parse_args()

UNITS = 1000
outline = json.load(open(args.outline))
text = open(args.abstract).read()


def dbu(value):
    return round(float(value) * UNITS)


def um(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


# Pieces of a rectangle list left after removing one rectangle
def subtract(rects, cut):
    cx0, cy0, cx1, cy1 = cut
    left = []
    for x0, y0, x1, y1 in rects:
        if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
            left.append((x0, y0, x1, y1))
            continue
        if x0 < cx0:
            left.append((x0, y0, cx0, y1))
        if cx1 < x1:
            left.append((cx1, y0, x1, y1))
        if y0 < cy0:
            left.append((max(x0, cx0), y0, min(x1, cx1), cy0))
        if cy1 < y1:
            left.append((max(x0, cx0), cy1, min(x1, cx1), y1))
    return left


# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

die_x0, die_y0, die_x1, die_y1 = map(dbu, outline["die"])
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
if (dbu(size.group(1)), dbu(size.group(2))) != (die_x1 - die_x0, die_y1 - die_y0):
    raise SystemExit(f"abstract size {size.group(1)} x {size.group(2)} differs from the die")

# A plain rectangle states its outline as one OVERLAP rectangle equal to
# SIZE, so that the checks always find an outline to compare.
if outline["notch"] is None:
    notch = None
    body = [(die_x0, die_y0, die_x1, die_y1)]
    overlap = "      RECT " + " ".join(um(value) for value in (die_x0, die_y0, die_x1, die_y1)) + " ;"
else:
    notch_x0, notch_y0 = map(dbu, outline["notch"][:2])
    notch = (notch_x0, notch_y0, die_x1, die_y1)
    if not (die_x0 < notch_x0 < die_x1 and die_y0 < notch_y0 < die_y1):
        raise SystemExit(f"notch corner {um(notch_x0)} {um(notch_y0)} is not inside the die")
    body = [(die_x0, die_y0, die_x1, notch_y0), (die_x0, notch_y0, notch_x0, die_y1)]
    overlap = "      POLYGON " + " ".join(um(value) for value in (
        die_x0, die_y0, die_x1, die_y0, die_x1, notch_y0, notch_x0, notch_y0,
        notch_x0, die_y1, die_x0, die_y1)) + " ;"

# ------------------------------------------------------------------------------
# Pin shapes
# ------------------------------------------------------------------------------

pins = {}
for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    layer = None
    for line in pin.splitlines():
        if match := re.match(r"\s*LAYER\s+(\S+)\s*;", line):
            layer = match.group(1)
        elif match := re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line):
            rect = tuple(map(dbu, match.groups()))
            pins.setdefault(layer, []).append(rect)
            if layer in ("TopVia2", "TopMetal2"):
                raise SystemExit(f"pin {name} is on {layer}, which belongs to the top")
            if notch and rect[0] < notch[2] and notch[0] < rect[2] and rect[1] < notch[3] and notch[1] < rect[3]:
                raise SystemExit(f"pin {name} on {layer} at {' '.join(map(um, rect))} lies in the notch")

# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------

# Every routing and cut layer up to TopMetal1 is blocked over the outline,
# less each pin shape and its spacing. TopVia2 and TopMetal2 stay free over
# the whole macro, because the top joins the supply straps from TopMetal2.
lines = ["  OBS", "    LAYER OVERLAP ;", overlap]
for layer in outline["obstructed"]:
    if layer in ("TopVia2", "TopMetal2"):
        raise SystemExit(f"{layer} is listed for obstruction, but the top owns it over the whole macro")
    rects = list(body)
    spacing = dbu(outline["spacing"].get(layer, 0))
    for x0, y0, x1, y1 in pins.get(layer, []):
        rects = subtract(rects, (x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing))
    lines.append(f"    LAYER {layer} ;")
    for x0, y0, x1, y1 in sorted(rects, key=lambda rect: (rect[1], rect[0])):
        lines.append(f"      RECT {um(x0)} {um(y0)} {um(x1)} {um(y1)} ;")
lines.append("  END")

text, count = re.subn(r"^  OBS\s*$.*?^  END\s*$", "\n".join(lines), text, count=1, flags=re.M | re.S)
if not count:
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    text = re.sub(rf"^(END {macro}\s*$)", "\n".join(lines) + "\n\\1", text, count=1, flags=re.M)
# Pins in a fixed order: signal pins as written, then ground, then power.
# write_abstract_lef lists them in the database's order, which a database
# read from a DEF (after a metal-only change, say) has otherwise.
blocks = list(re.finditer(r"^  PIN\s+(\S+)\s*$.*?^  END\s+\1\s*\n", text, re.M | re.S))
if blocks:
    def rank(block):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", block.group(0), re.M)
        return {"GROUND": 1, "POWER": 2}.get(use.group(1) if use else "", 0)
    start, end = blocks[0].start(), blocks[-1].end()
    if text[start:end] != "".join(block.group(0) for block in blocks):
        raise SystemExit("the PIN blocks of the abstract are not contiguous")
    text = text[:start] + "".join(block.group(0) for block in sorted(blocks, key=rank)) + text[end:]
open(args.output, "w").write(text)
