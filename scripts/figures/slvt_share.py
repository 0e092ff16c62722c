#!/usr/bin/env python3
"""SLVT share of the standard cells of each level and of the whole block.

Usage: slvt_share.py TOP_NETLIST LANE_NETLIST
"""
import re
import sys

LIMIT = 32.0
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S", re.M)
LANE = re.compile(r"^\s*ulc_lane\s+\S", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavours(path):
    """Cells of each flavour in a netlist, taps and fillers left out."""
    counts = {"L": 0, "R": 0, "SL": 0}
    text = open(path).read()
    for name, flavour in CELL.findall(text):
        if not name.startswith(PHYSICAL):
            counts[flavour] += 1
    if not sum(counts.values()):
        raise ValueError(f"no kit cells in {path}")
    return counts, len(LANE.findall(text))


def main():
    top_netlist, lane_netlist = sys.argv[1:3]
    print(f"input top_netlist {top_netlist}")
    print(f"input lane_netlist {lane_netlist}")
    try:
        top, lanes = flavours(top_netlist)
        lane, _ = flavours(lane_netlist)
        if not lanes:
            raise ValueError(f"no instance of ulc_lane in {top_netlist}")
    except (OSError, ValueError) as error:
        print(f"FAIL slvt_share {error}")
        return 1

    block = {flavour: top[flavour] + lanes * lane[flavour] for flavour in top}
    failures = 0
    for level, counts in (("ulc_lane", lane), ("ulc_top", top), ("all", block)):
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells
        print(f"FIGURE slvt_pct/{level} {share:.1f}")
        verdict = "pass" if share <= LIMIT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} slvt/{level} {share:.1f}% of {cells} cells, "
              f"{counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT (at most {LIMIT:.0f}%)")
    if lanes != 4:
        print(f"note: the top holds {lanes} lanes")
    print("FIGURES FAIL" if failures else "FIGURES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
