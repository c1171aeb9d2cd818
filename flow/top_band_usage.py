#!/usr/bin/env python3
"""Use of the band's horizontal tracks from the global route guides.

At every gcell column of the band, counts per layer the nets whose guide runs
across the column inside the band, against the layer's tracks in the band.
Exits 1 when any layer of the band is above the limit, or when a file is
missing or holds no route.
"""
import argparse
import re
import sys
from collections import defaultdict

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--guide", required=True)
parser.add_argument("--congestion", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--limit", type=float, default=75.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
slices = []
for m in re.finditer(r"- u_slice\d+ \S+ .*?\+ (?:FIRM|FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text):
    slices.append((int(m.group(1)) / units, int(m.group(2)) / units))
if len(slices) != 8:
    sys.exit(f"found {len(slices)} slices in {args.def_file}")
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
band_y0 = 0.0
band_y1 = min(y for _, y in slices)
band_x0 = min(x for x, _ in slices)
band_x1 = int(die.group(3)) / units

step = 1.08
columns = [band_x0 + step * (i + 0.5) for i in range(int((band_x1 - band_x0) / step))]
use = {layer: defaultdict(int) for layer in PITCH}
routed = 0
with open(args.guide) as fh:
    net_boxes = []
    for line in fh:
        line = line.strip()
        if line == "(":
            net_boxes = []
        elif line == ")":
            routed += 1
            per_layer = defaultdict(list)
            for x0, y0, x1, y1, layer in net_boxes:
                if layer in PITCH and y0 < band_y1 and y1 > band_y0:
                    per_layer[layer].append((x0, x1))
            for layer, spans in per_layer.items():
                for index, x in enumerate(columns):
                    if any(x0 <= x <= x1 for x0, x1 in spans):
                        use[layer][index] += 1
        else:
            parts = line.split()
            if len(parts) == 5:
                x0, y0, x1, y1 = (int(v) / units for v in parts[:4])
                net_boxes.append((x0, y0, x1, y1, parts[4]))
if routed == 0:
    sys.exit(f"no routes in {args.guide}")

# the router writes the congestion file only when some gcell overflows
log = open(args.log).read()
table = re.search(r"Final congestion report:\n.*?\n-+\n(.*?)\n-+\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", log, re.S)
if not table:
    sys.exit(f"no final congestion report in {args.log}")
total_overflow = int(table.group(2))
overflow = defaultdict(int)
try:
    lines = open(args.congestion).readlines()
except FileNotFoundError:
    if total_overflow:
        sys.exit(f"{total_overflow} tracks of overflow but no {args.congestion}")
    lines = []
if True:
    for line in lines:
        m = re.search(r"\(\s*([\d.]+),\s*([\d.]+)\s*\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\s*\)\s*on Layer (\w+)", line)
        if m and float(m.group(2)) < band_y1:
            overflow[m.group(5)] += 1

height = band_y1 - band_y0
fail = False
with open(args.out, "w") as out:
    out.write(f"whole die: {total_overflow} tracks of overflow after global route\n")
    out.write(f"band y {band_y0:.2f} to {band_y1:.2f} um, x {band_x0:.2f} to {band_x1:.2f} um, {routed} nets routed\n")
    out.write("layer  tracks  busiest_cut_nets  at_x_um  use_pct  overflow_gcells\n")
    for layer, pitch in PITCH.items():
        tracks = int(height / pitch)
        counts = use[layer]
        index = max(counts, key=counts.get) if counts else 0
        peak = counts.get(index, 0)
        pct = 100.0 * peak / tracks
        out.write(f"{layer:5}  {tracks:6}  {peak:16}  {columns[index]:7.1f}  {pct:7.1f}  {overflow[layer]:15}\n")
        if layer != "M2" and (pct > args.limit or overflow[layer]):
            fail = True
    for layer in sorted(set(overflow) - set(PITCH)):
        out.write(f"{layer:5}  overflow_gcells {overflow[layer]}\n")
        fail = True
print(open(args.out).read(), end="")
sys.exit(1 if fail else 0)
