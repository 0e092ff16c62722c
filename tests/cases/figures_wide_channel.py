#!/usr/bin/env python3
"""Moves lane 3 of a placed top DEF 2.16 um east, widening its channel to lane 2.

The channel figure must fail on the result.
Usage: figures_wide_channel.py IN.def OUT.def
"""
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
lane = re.search(r"^(\s*- u_lane3 ulc_lane \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))", text, re.M)
if not lane:
    sys.exit("no placed u_lane3 in " + sys.argv[1])
moved = f"{lane.group(1)}{int(lane.group(2)) + round(2.16 * units)}{lane.group(3)}"
open(sys.argv[2], "w").write(text[:lane.start()] + moved + text[lane.end():])
