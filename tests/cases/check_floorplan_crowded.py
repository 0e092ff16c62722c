#!/usr/bin/env python3
"""Adds unconnected buffers to a placed lane DEF until its utilization is 2 points over target.

The floorplan check must fail on the result with utilization 60.0%.
Usage: check_floorplan_crowded.py IN.def OUT.def LEF...
"""
import re
import sys

TARGET = 58.0 + 2.0
MASTER = "BUFx2_ASAP7_75t_R"

in_def, out_def, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

# Areas of cells and sites
sizes = {}
for path in lefs:
    for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$",
                                       open(path).read(), re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            spacer = re.search(r"CLASS\s+CORE\s+SPACER\s*;", body) is not None
            sizes[name] = (float(size.group(1)), float(size.group(2)), spacer)
if MASTER not in sizes:
    sys.exit(f"{MASTER} is in no LEF")

# Core from the rows, cells as the check counts them
text = open(in_def).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = []
for site, x, y, count, step in re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    x0, y0 = float(x) / units, float(y) / units
    rows.append((x0, y0, x0 + int(count) * float(step) / units, y0 + sizes[site][1]))
core_area = (max(r[2] for r in rows) - min(r[0] for r in rows)) * (max(r[3] for r in rows) - min(r[1] for r in rows))
section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
cell_area = 0.0
for master in re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M):
    width, height, spacer = sizes[master]
    if not spacer:
        cell_area += width * height

# Extra buffers at the core's corner
width, height, _ = sizes[MASTER]
count = int((TARGET / 100.0 * core_area - cell_area) / (width * height)) + 1
if count <= 0:
    sys.exit(f"{in_def} is already at {100.0 * cell_area / core_area:.1f}%")
x, y = int(rows[0][0] * units), int(rows[0][1] * units)
extra = "".join(f"- crowded_{k} {MASTER} + PLACED ( {x} {y} ) N ;\n" for k in range(count))
total = int(section.group(1)) + count
crowded = text[:section.start()] + f"COMPONENTS {total} ;" + section.group(2) + extra + text[section.end(2):]
open(out_def, "w").write(crowded)
print(f"{count} buffers added: {100.0 * (cell_area + count * width * height) / core_area:.2f}%")
