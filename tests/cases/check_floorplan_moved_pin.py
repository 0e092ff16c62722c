#!/usr/bin/env python3
"""Moves the PCS pin pcs_data[0] of a placed lane DEF to the north edge.

The floorplan check must fail on the result with a pin off its edge.
Usage: check_floorplan_moved_pin.py IN.def OUT.def
"""
import re
import sys

text = open(sys.argv[1]).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = die.group(4)
pin = re.search(r"- pcs_data\[0\] \+ NET .*?;", text, re.S)
if not pin:
    sys.exit("no pcs_data[0] pin in " + sys.argv[1])
moved = re.sub(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
               lambda m: f"{m.group(1)} ( {m.group(2)} {int(top) - int(m.group(3))} )", pin.group(0))
open(sys.argv[2], "w").write(text.replace(pin.group(0), moved))
