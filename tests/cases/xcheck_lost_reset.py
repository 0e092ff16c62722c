#!/usr/bin/env python3
"""Takes the reset off mac_valid in a copy of the MAC formatter, so the port starts unknown.

The four-state simulation must fail on the result.
Usage: xcheck_lost_reset.py IN.sv OUT.sv
"""
import re
import sys

text = open(sys.argv[1]).read()
reset = re.search(r"if \(core_rst\) begin\n(\s*)mac_valid\s*<= 1'b0;\n", text)
if not reset:
    sys.exit("no reset of mac_valid in " + sys.argv[1])
open(sys.argv[2], "w").write(text.replace(reset.group(0), "if (core_rst) begin\n", 1))
