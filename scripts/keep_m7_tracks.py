#!/usr/bin/env python3
"""The top's abstract with its M7 obstruction cut clear of the chip's kept tracks.

Usage: keep_m7_tracks.py --tech-lef TECH_LEF --def TOP_DEF --lef TOP_LEF --out LEF
       keep_m7_tracks.py --bad   (passes when the script stops on its bad inputs)
"""
import argparse
import math
import os
import subprocess
import sys
import tempfile

LAYER = "M7"
KEPT_OFFSET = 144
KEPT_STEP = 192
ORIENTS = {"N": (1, 1), "FN": (-1, 1), "S": (-1, -1), "FS": (1, -1)}
SHOWN = 8


class InputError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            yield number, line


def unparsed(path, number, line):
    return InputError(f"{path}:{number}: unparsed line: {line.strip()}")


def to_nm(text, scale=1):
    value = float(text) * 1000 / scale
    nm = round(value)
    if abs(value - nm) > 1e-6:
        raise InputError(f"{text} is off the 1 nm grid")
    return nm


def microns(nm):
    return f"{nm / 1000:.3f}".rstrip("0").rstrip(".")


# Kit rules and fixed vias
def read_tech(path):
    width = spacing = direction = None
    via_shapes = {}
    layer = via = via_layer = None
    for number, line in read_lines(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if layer is None and via is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2:
                via, via_layer = words[1], None
                via_shapes[via] = []
        elif layer is not None:
            if words == ["END", layer]:
                layer = None
            elif layer == LAYER and len(words) == 3 and words[2] == ";":
                if words[0] == "WIDTH":
                    width = to_nm(words[1])
                elif words[0] == "SPACING":
                    spacing = to_nm(words[1])
                elif words[0] == "DIRECTION":
                    direction = words[1]
        else:
            if words == ["END", via]:
                via = None
            elif words[0] == "LAYER" and len(words) == 3:
                via_layer = words[1]
            elif words[0] == "RECT" and via_layer == LAYER:
                if len(words) != 6 or words[5] != ";":
                    raise unparsed(path, number, line)
                x0, y0, x1, y1 = (to_nm(word) for word in words[1:5])
                via_shapes[via].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if width is None or spacing is None:
        raise InputError(f"{path}: no WIDTH or SPACING for {LAYER}")
    if direction != "VERTICAL":
        raise InputError(f"{path}: {LAYER} runs {direction}, not VERTICAL")
    return width, spacing, via_shapes


# Routed top: every M7 shape of its pins, vias, special and regular wiring
class TopDef:
    def __init__(self, path, width, fixed_vias):
        self.path = path
        self.width = width
        self.vias = dict(fixed_vias)
        self.known_vias = set(fixed_vias)
        self.rule_widths = {}
        self.scale = None
        self.die = None
        self.design = None
        self.tracks = []
        self.shapes = []
        self.counts = {"wire": 0, "via": 0, "pin": 0, "fill": 0}

    def read(self):
        section = None
        statement = []
        start = 0
        for number, line in read_lines(self.path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                self.header(words, number, line)
                if words[0] in ("VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS",
                                "FILLS") and len(words) == 3:
                    section = words[0]
                elif words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "BLOCKAGES",
                                  "PINPROPERTIES", "PROPERTYDEFINITIONS", "SCANCHAINS",
                                  "STYLES", "SLOTS"):
                    section = "skip " + words[0]
                continue
            if section.startswith("skip "):
                if words == ["END", section[5:]]:
                    section = None
                continue
            if words == ["END", section]:
                if statement:
                    raise InputError(f"{self.path}:{start}: statement does not end")
                section = None
                continue
            if not statement:
                if words[0] != "-":
                    raise unparsed(self.path, number, line)
                start = number
            statement.extend(words)
            if words[-1] == ";":
                self.statement(section, statement, start)
                statement = []
        if section is not None:
            raise InputError(f"{self.path}: ends inside {section}")
        if self.scale is None or self.die is None:
            raise InputError(f"{self.path}: no UNITS or DIEAREA")
        if not self.tracks:
            raise InputError(f"{self.path}: no X tracks on {LAYER}")

    def header(self, words, number, line):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.scale = int(words[3])
        elif words[0] == "DESIGN" and len(words) == 3:
            self.design = words[1]
        elif words[0] == "DIEAREA":
            if len(words) != 10 or words[1] != "(" or words[4:6] != [")", "("] or words[8] != ")":
                raise unparsed(self.path, number, line)
            x0, y0, x1, y1 = (self.nm(word) for word in words[2:4] + words[6:8])
            self.die = (x0, y0, x1, y1)
        elif words[0] == "TRACKS" and "LAYER" in words and LAYER in words[words.index("LAYER"):]:
            if len(words) < 9 or words[3] != "DO" or words[5] != "STEP":
                raise unparsed(self.path, number, line)
            if words[1] == "X":
                first, count, step = self.nm(words[2]), int(words[4]), self.nm(words[6])
                self.tracks.extend(first + step * index for index in range(count))

    def nm(self, text):
        if self.scale is None:
            raise InputError(f"{self.path}: coordinates before UNITS")
        return to_nm(text, self.scale)

    def add(self, kind, owner, rect):
        self.shapes.append((kind, owner, rect))
        self.counts[kind] += 1

    def statement(self, section, words, start):
        try:
            if section == "VIAS":
                self.via_definition(words)
            elif section == "NONDEFAULTRULES":
                self.rule(words)
            elif section == "PINS":
                self.pin(words)
            elif section == "FILLS":
                self.fill(words)
            else:
                self.net(words, special=section == "SPECIALNETS")
        except (IndexError, KeyError, ValueError) as error:
            raise InputError(f"{self.path}:{start}: unparsed statement ({error}): "
                             f"{' '.join(words[:8])} ...")

    def via_definition(self, words):
        name = words[1]
        self.known_vias.add(name)
        options = split_options(words[2:-1])
        if "VIARULE" in options:
            cut = [self.nm(word) for word in options.pop("CUTSIZE")]
            bottom, _, top = options.pop("LAYERS")
            spacing = [self.nm(word) for word in options.pop("CUTSPACING")]
            enclosure = [self.nm(word) for word in options.pop("ENCLOSURE")]
            rows, columns = (int(word) for word in options.pop("ROWCOL", ["1", "1"]))
            origin = [self.nm(word) for word in options.pop("ORIGIN", ["0", "0"])]
            offset = [self.nm(word) for word in options.pop("OFFSET", ["0"] * 4)]
            options.pop("VIARULE")
            if options:
                raise ValueError(f"via option {sorted(options)}")
            half_x = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
            for layer, ex, ey, ox, oy in ((bottom, *enclosure[:2], *offset[:2]),
                                          (top, *enclosure[2:], *offset[2:])):
                if layer == LAYER:
                    x, y = origin[0] + ox, origin[1] + oy
                    self.vias.setdefault(name, []).append(
                        (math.floor(x - half_x - ex), math.floor(y - half_y - ey),
                         math.ceil(x + half_x + ex), math.ceil(y + half_y + ey)))
        else:
            index = 2
            while index < len(words) - 1:
                if words[index:index + 2] == ["+", "RECT"]:
                    layer = words[index + 2]
                    at = index + 3
                    if words[at] == "+" and words[at + 1] == "MASK":
                        at += 3
                    rect = self.box(words, at)
                    if layer == LAYER:
                        self.vias.setdefault(name, []).append(rect)
                    index = at + 8
                else:
                    raise ValueError(f"via {name}")

    def rule(self, words):
        name = words[1]
        index = 2
        while index < len(words) - 1:
            if words[index] != "+":
                raise ValueError("rule")
            if words[index + 1] == "LAYER":
                layer = words[index + 2]
                index += 3
                while index < len(words) - 1 and words[index] != "+":
                    if words[index] == "WIDTH" and layer == LAYER:
                        self.rule_widths[name] = self.nm(words[index + 1])
                    index += 2
            else:
                index += 2
                while index < len(words) - 1 and words[index] != "+":
                    index += 1

    def box(self, words, at):
        if words[at] != "(" or words[at + 3:at + 5] != [")", "("] or words[at + 7] != ")":
            raise ValueError("box")
        x0, y0, x1, y1 = (self.nm(word) for word in words[at + 1:at + 3] + words[at + 5:at + 7])
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def pin(self, words):
        name = words[1]
        index = 2
        pending = []
        while index < len(words) - 1:
            if words[index] != "+":
                raise ValueError("pin")
            key = words[index + 1]
            if key in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY",
                       "GROUNDSENSITIVITY"):
                index += 3
            elif key in ("SPECIAL", "PORT"):
                index += 2
            elif key == "LAYER":
                layer = words[index + 2]
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                rect = self.box(words, index)
                if layer == LAYER:
                    pending.append(rect)
                index += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError("pin placement")
                x, y = self.nm(words[index + 3]), self.nm(words[index + 4])
                orient = words[index + 6]
                for rect in pending:
                    self.add("pin", f"pin {name}", place(rect, x, y, orient))
                pending = []
                index += 7
            else:
                raise ValueError(f"pin option {key}")
        if pending:
            raise InputError(f"{self.path}: pin {name} has {LAYER} shapes but no placement")

    def fill(self, words):
        index = 3
        if words[1] == "LAYER":
            while index < len(words) - 1:
                if words[index] == "+":
                    index += 3 if words[index + 1] == "MASK" else 2
                elif words[index] == "RECT":
                    if words[2] == LAYER:
                        self.add("fill", "metal fill", self.box(words, index + 1))
                    index += 9
                else:
                    raise ValueError(f"fill word {words[index]}")
        elif words[1] == "VIA" and words[2] in self.known_vias:
            while index < len(words) - 1:
                if words[index] == "+":
                    index += 3 if words[index + 1] == "MASK" else 2
                elif words[index] == "(" and words[index + 3] == ")":
                    x, y = self.nm(words[index + 1]), self.nm(words[index + 2])
                    for rect in self.vias.get(words[2], []):
                        self.add("fill", f"fill via {words[2]}", place(rect, x, y, "N"))
                    index += 4
                else:
                    raise ValueError(f"fill word {words[index]}")
        else:
            raise ValueError("fill")

    def net(self, words, special):
        name = words[1]
        rule_width = None
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        while index < len(words) - 1:
            if words[index] != "+":
                raise ValueError("net")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(words, index + 2, name, special, rule_width)
            elif key == "NONDEFAULTRULE":
                rule_width = self.rule_widths.get(words[index + 2])
                index += 3
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL",
                         "VOLTAGE", "FIXEDBUMP", "FREQUENCY"):
                index += 3 if key != "FIXEDBUMP" else 2
            elif key == "RECT" and special:
                layer = words[index + 2]
                rect = self.box(words, index + 3)
                if layer == LAYER:
                    self.add("wire", f"net {name}", rect)
                index += 11
            else:
                raise ValueError(f"net option {key}")

    def wiring(self, words, index, name, special, rule_width):
        """One wiring statement with its NEW parts; returns the index of the next option."""
        while True:
            layer = words[index]
            index += 1
            width = self.width if rule_width is None else rule_width
            if special:
                width = self.nm(words[index])
                index += 1
            point = None
            while True:
                word = words[index]
                if word == ";":
                    return index
                if word == "NEW":
                    index += 1
                    break
                if word == "+":
                    if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    return index
                if word == "TAPER":
                    width = self.width
                    index += 1
                elif word == "TAPERRULE":
                    width = self.rule_widths.get(words[index + 1], self.width)
                    index += 2
                elif word == "MASK":
                    index += 2
                elif word == "(":
                    close = words.index(")", index)
                    fields = words[index + 1:close]
                    if len(fields) not in (2, 3) or point is None and "*" in fields[:2]:
                        raise ValueError("point")
                    x = point[0] if fields[0] == "*" else self.nm(fields[0])
                    y = point[1] if fields[1] == "*" else self.nm(fields[1])
                    extension = self.nm(fields[2]) if len(fields) == 3 else None
                    if point is not None and layer == LAYER:
                        self.segment(name, point, (x, y), width, extension)
                    point = (x, y, extension)
                    index = close + 1
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (self.nm(text) for text in words[index + 2:index + 6])
                    if words[index + 1] != "(" or words[index + 6] != ")" or point is None:
                        raise ValueError("rect")
                    if layer == LAYER:
                        self.add("wire", f"net {name}",
                                 (point[0] + min(dx0, dx1), point[1] + min(dy0, dy1),
                                  point[0] + max(dx0, dx1), point[1] + max(dy0, dy1)))
                    index += 7
                elif word == "VIRTUAL":
                    point = (self.nm(words[index + 2]), self.nm(words[index + 3]), None)
                    index += 5
                elif word in self.known_vias:
                    if point is None:
                        raise ValueError("via without a point")
                    index += 1
                    orient = "N"
                    if words[index] in ORIENTS or words[index] in ("E", "W", "FE", "FW"):
                        orient = words[index]
                        index += 1
                    columns = rows = 1
                    step = (0, 0)
                    if words[index] == "DO":
                        columns, rows = int(words[index + 1]), int(words[index + 3])
                        step = (self.nm(words[index + 5]), self.nm(words[index + 6]))
                        index += 7
                    if words[index] == "(":
                        raise ValueError("wire continues after a via")
                    for rect in self.vias.get(word, []):
                        for column in range(columns):
                            for row in range(rows):
                                self.add("via", f"net {name} via {word}",
                                         place(rect, point[0] + column * step[0],
                                               point[1] + row * step[1], orient))
                else:
                    raise ValueError(f"wiring word {word}")

    def segment(self, name, start, end, width, extension):
        half = width // 2
        start_extension = half if start[2] is None else start[2]
        end_extension = half if extension is None else extension
        (x0, y0), (x1, y1) = start[:2], end
        if x0 == x1:
            low, high = sorted(((y0, start_extension), (y1, end_extension)))
            rect = (x0 - half, low[0] - low[1], x0 + half, high[0] + high[1])
        elif y0 == y1:
            low, high = sorted(((x0, start_extension), (x1, end_extension)))
            rect = (low[0] - low[1], y0 - half, high[0] + high[1], y0 + half)
        else:
            raise ValueError("diagonal wire")
        self.add("wire", f"net {name}", rect)


def split_options(words):
    options = {}
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            options[key] = []
        else:
            options[key].append(word)
    return options


def place(rect, x, y, orient):
    if orient not in ORIENTS:
        raise InputError(f"orientation {orient} of an {LAYER} shape is not handled")
    sign_x, sign_y = ORIENTS[orient]
    xs = sorted((x + sign_x * rect[0], x + sign_x * rect[2]))
    ys = sorted((y + sign_y * rect[1], y + sign_y * rect[3]))
    return xs[0], ys[0], xs[1], ys[1]


# Kept tracks and their keep-outs
class Kept:
    def __init__(self, width, spacing, die):
        self.half = width // 2
        self.reach = width // 2 + spacing
        first = max(0, -((die[0] + self.half - KEPT_OFFSET) // -KEPT_STEP))
        last = (die[2] - self.half - KEPT_OFFSET) // KEPT_STEP
        self.first, self.last = first, last
        self.centres = [KEPT_OFFSET + KEPT_STEP * k for k in range(first, last + 1)]

    def hits(self, x0, x1):
        """Kept tracks whose keep-out overlaps x0..x1 by more than a point."""
        low = -((x0 - self.reach - KEPT_OFFSET + 1) // -KEPT_STEP)
        found = []
        k = max(low, self.first)
        while k <= self.last and KEPT_OFFSET + KEPT_STEP * k - self.reach < x1:
            centre = KEPT_OFFSET + KEPT_STEP * k
            if centre + self.reach > x0:
                found.append(centre)
            k += 1
        return found

    def cut(self, x0, x1):
        strips = []
        left = x0
        for centre in self.hits(x0, x1):
            if centre - self.reach > left:
                strips.append((left, centre - self.reach))
            left = max(left, centre + self.reach)
        if x1 > left:
            strips.append((left, x1))
        return strips


def describe(kind, owner, rect, kept):
    centres = ", ".join(microns(centre) for centre in kept)
    return (f"{kind} of {owner} at x {microns(rect[0])} to {microns(rect[2])}, "
            f"y {microns(rect[1])} to {microns(rect[3])}, near kept track x {centres}")


# Top's abstract: every line must be understood
def read_abstract(path):
    lines = []
    size = macro = None
    state = "library"
    pin = None
    obs_layer = None
    pin_shapes = []
    cut = []
    obs_lines = []
    for number, line in read_lines(path):
        lines.append(line)
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if state == "library":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state = "units"
            elif key == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise unparsed(path, number, line)
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and words[2:] == ["1000", ";"]:
                continue
            if words == ["END", "UNITS"]:
                state = "library"
            else:
                raise unparsed(path, number, line)
        elif state == "macro":
            if key in ("FOREIGN", "CLASS", "SYMMETRY") and words[-1] == ";":
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                size = (to_nm(words[1]), to_nm(words[3]))
            elif key == "PIN" and len(words) == 2:
                pin = words[1]
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", macro]:
                state = "library"
            else:
                raise unparsed(path, number, line)
        elif state == "pin":
            if key in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";":
                continue
            if words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", pin]:
                state = "macro"
            else:
                raise unparsed(path, number, line)
        elif state == "port":
            if key == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif key == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                if layer == LAYER:
                    pin_shapes.append((pin, tuple(to_nm(word) for word in words[1:5])))
            elif words == ["END"]:
                state = "pin"
            else:
                raise unparsed(path, number, line)
        elif state == "obs":
            if key == "LAYER" and len(words) == 3 and words[2] == ";":
                obs_layer = words[1]
                if obs_layer == LAYER:
                    obs_lines.append(len(lines) - 1)
            elif key == "RECT" and len(words) == 6 and words[5] == ";" and obs_layer:
                if obs_layer == LAYER:
                    cut.append((len(lines) - 1, tuple(to_nm(word) for word in words[1:5])))
            elif words == ["END"]:
                state = "macro"
            else:
                raise unparsed(path, number, line)
        else:
            raise unparsed(path, number, line)
    if state != "done":
        raise InputError(f"{path}: ends inside {state}")
    if size is None or not cut:
        raise InputError(f"{path}: no SIZE or no {LAYER} obstruction")
    return lines, macro, size, pin_shapes, cut, obs_lines


def run(arguments):
    width, spacing, fixed_vias = read_tech(arguments.tech_lef)
    lines, macro, size, pin_shapes, cut, obs_lines = read_abstract(arguments.lef)
    top = TopDef(arguments.top_def, width, fixed_vias)
    top.read()
    if top.design != macro or top.die != (0, 0, *size):
        raise InputError(f"the LEF ({macro}, {microns(size[0])} x {microns(size[1])} um) and the "
                         f"DEF ({top.design}, die {top.die}) are not the same top")
    kept = Kept(width, spacing, top.die)

    # Shapes in a keep-out
    found = []
    owners = {}
    blocked = set()
    for kind, owner, rect in top.shapes:
        hits = kept.hits(rect[0], rect[2])
        if hits:
            blocked.update(hits)
            found.append(describe(kind, owner, rect, hits))
            group = f"{kind} shapes of {owner.split(' via ')[0]}"
            owners[group] = owners.get(group, 0) + 1
    for track in top.tracks:
        hits = kept.hits(track - kept.half, track + kept.half)
        if hits:
            blocked.update(hits)
            found.append(describe("router track", "the DEF", (track - kept.half, top.die[1],
                                                              track + kept.half, top.die[3]), hits))
            owners["router tracks"] = owners.get("router tracks", 0) + 1
    for pin, rect in pin_shapes:
        hits = kept.hits(rect[0], rect[2])
        if hits:
            blocked.update(hits)
            found.append(describe("LEF pin shape", f"pin {pin}", rect, hits))
            group = f"LEF pin shapes of pin {pin}"
            owners[group] = owners.get(group, 0) + 1
    if found:
        listed = "\n  ".join(found[:SHOWN])
        more = f"\n  and {len(found) - SHOWN} more" if len(found) > SHOWN else ""
        groups = ", ".join(f"{count} {group}" for group, count in sorted(owners.items()))
        raise InputError(f"{len(found)} {LAYER} shapes within {microns(kept.reach)} um of a kept "
                         f"track centre ({groups}), blocking {len(blocked)} of the "
                         f"{len(kept.centres)} kept tracks:\n  {listed}{more}")

    # Obstruction strips
    replaced = {}
    strips = 0
    for line_index, (x0, y0, x1, y1) in cut:
        text = []
        indent = lines[line_index][:len(lines[line_index]) - len(lines[line_index].lstrip())]
        for left, right in kept.cut(x0, x1):
            text.append(f"{indent}RECT  {microns(left)} {microns(y0)} {microns(right)} "
                        f"{microns(y1)} ;\n")
        strips += len(text)
        replaced[line_index] = text
    out = [f"# {LAYER} obstruction cut clear of the kept tracks by scripts/keep_m7_tracks.py "
           f"from {arguments.lef}\n"]
    # The strips are wide, so the kit's spacing table would ask 0.072 um of a wire beside
    # them. They stand for minimum-width wires, so they carry the kit's width for rules.
    for index, line in enumerate(lines):
        if index in obs_lines:
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}LAYER {LAYER} DESIGNRULEWIDTH {microns(width)} ;\n")
        else:
            out.extend(replaced.get(index, [line]))
    partial = arguments.out + ".partial"
    with open(partial, "w") as handle:
        handle.writelines(out)
    os.replace(partial, arguments.out)
    print(f"KEEP M7 PASS: {len(kept.centres)} kept tracks (x = {microns(KEPT_OFFSET)} + "
          f"{microns(KEPT_STEP)}k um, keep-out {microns(kept.reach)} um either side) clear of "
          f"{top.counts['wire']} wires, {top.counts['via']} via shapes, {top.counts['pin']} pin "
          f"shapes, {top.counts['fill']} fill shapes, {len(top.tracks)} router tracks and "
          f"{len(pin_shapes)} LEF pin shapes; {len(cut)} obstructions cut into {strips} strips "
          f"in {arguments.out}")


# Self test: a wire in a keep-out and an obstruction line that the script does not read
def self_test():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = os.path.join(root, "tests", "cases")
    platform = os.environ.get("PLATFORM_DIR") or \
        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    tech = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    bad_def = os.path.join(cases, "keep_m7_tracks_near_track.def")
    bad_lef = os.path.join(cases, "keep_m7_tracks_polygon.lef")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        good_def = os.path.join(folder, "good.def")
        good_lef = os.path.join(folder, "good.lef")
        with open(bad_def) as source, open(good_def, "w") as target:
            target.write(source.read().replace("( 1712 100 ) ( * 900 )", "( 1744 100 ) ( * 900 )"))
        with open(bad_lef) as source, open(good_lef, "w") as target:
            target.writelines(line for line in source if "POLYGON" not in line)
        out = os.path.join(folder, "out.lef")
        runs = [
            ("wire in a keep-out", bad_def, good_lef,
             "(1 wire shapes of net near), blocking 1 of the 10 kept tracks:\n"
             "  wire of net near at x 1.696 to 1.728"),
            ("unread obstruction line", good_def, bad_lef,
             "keep_m7_tracks_polygon.lef:56: unparsed line: POLYGON"),
            ("good inputs", good_def, good_lef, "KEEP M7 PASS: 10 kept tracks"),
        ]
        for title, top_def, lef, expected in runs:
            command = [sys.executable, os.path.abspath(__file__), "--tech-lef", tech,
                       "--def", top_def, "--lef", lef, "--out", out]
            result = subprocess.run(command, capture_output=True, text=True)
            output = result.stdout + result.stderr
            passing = result.returncode == 0
            if (passing == title.startswith("good")) and expected in output:
                print(f"pass {title}: {output.strip()}")
            else:
                print(f"FAIL {title}: exit {result.returncode}, expected '{expected}' in: "
                      f"{output.strip()}")
                failures += 1

        # Strips of the good run: every kept track free, nothing else opened
        strips = m7_strips(out) if os.path.isfile(out) else []
        expected = [["0", "0", "0.096", "1"]] + [
            [microns(192 + 192 * k), "0", microns(288 + 192 * k), "1"] for k in range(9)]
        if strips == expected:
            print(f"pass strips: {len(strips)} M7 obstruction strips as expected")
        else:
            print(f"FAIL strips: {strips}, expected {expected}")
            failures += 1
    print("KEEP M7 SELF TEST FAIL" if failures else "KEEP M7 SELF TEST PASS")
    return 1 if failures else 0


def m7_strips(path):
    strips = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] in (["LAYER"], ["END"]):
            inside = words == ["LAYER", LAYER, "DESIGNRULEWIDTH", "0.032", ";"]
        elif inside and words[:1] == ["RECT"]:
            strips.append(words[1:5])
    return strips


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--tech-lef")
    parser.add_argument("--def", dest="top_def")
    parser.add_argument("--lef")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.bad:
        return self_test()
    if not (arguments.tech_lef and arguments.top_def and arguments.lef and arguments.out):
        parser.error("--tech-lef, --def, --lef and --out are needed")
    try:
        run(arguments)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"KEEP M7 FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
