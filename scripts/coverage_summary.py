#!/usr/bin/env python3
"""Line and branch coverage of the RTL from Verilator's coverage files, instances of a module
counted as one, with the points that no run reached."""

import re
import sys
from collections import defaultdict


def points(paths):
    reached = defaultdict(int)
    for path in paths:
        for line in open(path, errors="replace"):
            if not line.startswith("C '"):
                continue
            text, count = line[3:].rsplit("' ", 1)
            fields = dict(item.split("\x02", 1) for item in text.split("\x01") if "\x02" in item)
            if not fields.get("f", "").startswith("rtl/"):
                continue
            key = (fields.get("t"), fields["f"], int(fields.get("l", 0)), fields.get("n"), fields.get("o", ""),
                   fields.get("S", ""))
            reached[key] += int(count)
    return reached


def main():
    paths = sys.argv[1:]
    if not paths:
        sys.exit("usage: coverage_summary.py COVERAGE.dat ...")
    reached = points(paths)
    if not reached:
        sys.exit("no coverage points of rtl/ in " + " ".join(paths))
    missed = sorted((f, l, t, o, s) for (t, f, l, _, o, s), count in reached.items() if count == 0)
    with open(re.sub(r"[^/]*$", "uncovered.txt", paths[0]), "w") as handle:
        for f, l, t, o, s in missed:
            handle.write(f"{f}:{l}: {t} {o} {s}\n")
    for kind in ("line", "branch"):
        total = sum(1 for key in reached if key[0] == kind)
        hit = sum(1 for key, count in reached.items() if key[0] == kind and count)
        print(f"FIGURE coverage_{kind}_pct {100.0 * hit / total:.1f}")
        print(f"{kind}: {hit} of {total} points reached")
    per_file = defaultdict(lambda: [0, 0])
    for (t, f, *_), count in reached.items():
        per_file[f][0] += bool(count)
        per_file[f][1] += 1
    for f, (hit, total) in sorted(per_file.items(), key=lambda item: item[1][0] / item[1][1]):
        print(f"  {100.0 * hit / total:5.1f}%  {f}")


if __name__ == "__main__":
    main()
