#!/usr/bin/env python3
"""Utilization of both levels and the channels between the lanes.

Usage: utilization.py TOP_DEF LANE_DEF LEF...
"""
import re
import sys

LANE_TARGET = 58.0
TOP_TARGET = 52.0
TOLERANCE = 1.0
CHANNEL_LIMIT = 12.0


def read_lefs(paths):
    """Size, class and site size of every macro and site in the LEFs, in um."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*$(.*?)^\s*END\s+\2\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind_class = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)),
                               kind_class.group(1) if kind_class else "")
    return sizes


def read_def(path, sizes):
    """Die box, core box, and each placed component as (name, master, x, y, width, height) in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for site, x, y, count, step in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x0, y0 = float(x) / units, float(y) / units
        rows.append((x0, y0, x0 + int(count) * float(step) / units, y0 + sizes[site][1]))
    if not rows:
        raise ValueError(f"no rows in {path}")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        if master not in sizes:
            raise ValueError(f"{master} of {name} is in no LEF")
        width, height, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name, master, float(x) / units, float(y) / units, width, height))
    listed = len(re.findall(r"^\s*- ", section, re.M))
    if listed != len(components):
        raise ValueError(f"{listed - len(components)} components of {path} are not placed")
    return die, core, components


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    top_def, lane_def, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    print(f"input top_def {top_def}")
    print(f"input lane_def {lane_def}")
    failures = 0

    def judge(ok, name, text):
        nonlocal failures
        print(f"{'pass' if ok else 'FAIL'} {name} {text}")
        failures += not ok

    try:
        sizes = read_lefs(lefs)
        _, lane_core, lane_cells = read_def(lane_def, sizes)
        die, _, top_cells = read_def(top_def, sizes)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"FAIL utilization {error!r}")
        return 1

    def cell_area(components):
        return sum(width * height for _, master, _, _, width, height in components
                   if sizes[master][2] != "CORE SPACER")

    # Lane: its cells over its core
    lane_pct = 100.0 * cell_area(lane_cells) / area(lane_core)
    print(f"FIGURE utilization_pct/ulc_lane {lane_pct:.1f}")
    judge(abs(lane_pct - LANE_TARGET) <= TOLERANCE, "utilization/ulc_lane",
          f"{lane_pct:.1f}% over a core of {area(lane_core):.0f} um2 (target {LANE_TARGET:.0f} within {TOLERANCE:.0f} point)")

    # Top: its own cells and the SRAMs over the die less the lane footprints
    lanes = sorted((c for c in top_cells if c[1] == "ulc_lane"), key=lambda c: c[2])
    own = [c for c in top_cells if c[1] != "ulc_lane"]
    free = area(die) - sum(width * height for *_, width, height in lanes)
    top_pct = 100.0 * cell_area(own) / free
    print(f"FIGURE utilization_pct/ulc_top {top_pct:.1f}")
    judge(abs(top_pct - TOP_TARGET) <= TOLERANCE, "utilization/ulc_top",
          f"{top_pct:.1f}% over {free:.0f} um2 of die outside {len(lanes)} lanes (target {TOP_TARGET:.0f} within {TOLERANCE:.0f} point)")

    # Channels between neighbouring lanes
    if len(lanes) < 2:
        judge(False, "channels", f"{len(lanes)} lanes placed")
    for west, east in zip(lanes, lanes[1:]):
        gap = east[2] - (west[2] + west[4])
        print(f"FIGURE channel_um/{west[0]}/{east[0]} {gap:.3f}")
        judge(0 <= gap <= CHANNEL_LIMIT, f"channel/{west[0]}/{east[0]}", f"{gap:.3f} um (at most {CHANNEL_LIMIT:.0f})")

    print("FIGURES FAIL" if failures else "FIGURES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
