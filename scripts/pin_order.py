#!/usr/bin/env python3
"""Pin order of every lane placed in the top, with what each lane pin meets there.

Usage: pin_order.py --lane-lef LEF --def TOP_DEF --out CSV CELL_LEF...
       pin_order.py --bad   (passes when the script stops on its bad inputs)
"""
import argparse
import os
import re
import subprocess
import sys

LANE = "ulc_lane"
SIDES = ("south", "east", "north", "west")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
UNNAMED = re.compile(r"^_\d+_/")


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


# Lane abstract
def read_lane_lef(path):
    """Outline and signal pins of the lane's LEF. Every line must be understood."""
    size = None
    pins = {}
    state = "library"
    pin = None
    for number, line in read_lines(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if state == "library":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state = "units"
            elif key == "MACRO" and len(words) == 2:
                if words[1] != LANE:
                    raise InputError(f"{path}:{number}: macro {words[1]}, not {LANE}")
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise unparsed(path, number, line)
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and words[-1] == ";":
                continue
            if words == ["END", "UNITS"]:
                state = "library"
            else:
                raise unparsed(path, number, line)
        elif state == "macro":
            if key in ("FOREIGN", "CLASS") and words[-1] == ";":
                continue
            if key == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", LANE]:
                state = "library"
            else:
                raise unparsed(path, number, line)
        elif state == "pin":
            if key == "DIRECTION" and len(words) == 3 and words[2] == ";":
                pin["direction"] = words[1]
            elif key == "USE" and len(words) == 3 and words[2] == ";":
                pin["use"] = words[1]
            elif words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", pin["name"]]:
                if pin["use"] == "SIGNAL":
                    pins[pin["name"]] = pin
                state = "macro"
            else:
                raise unparsed(path, number, line)
        elif state == "port":
            if key == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif key == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words == ["END"]:
                state = "pin"
            else:
                raise unparsed(path, number, line)
        elif state == "obs":
            if (key == "LAYER" and len(words) == 3) or (key == "RECT" and len(words) == 6):
                continue
            if words == ["END"]:
                state = "macro"
            else:
                raise unparsed(path, number, line)
        else:
            raise unparsed(path, number, line)
    if state != "done":
        raise InputError(f"{path}: ends inside {state}")
    if not size or not pins:
        raise InputError(f"{path}: no SIZE or no signal pin in {LANE}")
    return size, pins


def place_pin(pin, size):
    """Side, layer, offset along the side and centre of a pin in the lane's own frame."""
    if len(pin["shapes"]) != 1:
        raise InputError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    width, height = size
    touches = [side for side, edge in (("south", y0 <= 0), ("east", x1 >= width),
                                       ("north", y1 >= height), ("west", x0 <= 0)) if edge]
    if len(touches) != 1:
        raise InputError(f"pin {pin['name']} touches {len(touches)} edges of the lane")
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    offset = x if touches[0] in ("south", "north") else y
    return touches[0], layer, offset, x, y


# Cell pin directions, for the drivers of the top's nets
def read_cell_lefs(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for number, line in read_lines(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) == 3 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words == ["END", macro]:
                macro = pin = None
    return directions


# Routed top
def read_top_def(path):
    """Components, port directions and net connections of the top's DEF. Every line of
    COMPONENTS and PINS, and every connection line of NETS, must be understood."""
    placements = {}
    masters = {}
    ports = {}
    nets = {}
    declared = {}
    units = None
    section = None
    net = None
    phase = None
    port = None
    for number, line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                declared[section] = int(words[1])
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            continue
        if words == ["END", section]:
            if section == "NETS" and phase != "closed" and net is not None:
                raise InputError(f"{path}:{number}: net {net} does not end")
            section = None
            continue

        if section == "COMPONENTS":
            if words[0] != "-" or words[-1] != ";" or len(words) < 4:
                raise unparsed(path, number, line)
            name, master = unescape(words[1]), words[2]
            masters[name] = master
            if "FIXED" in words or "PLACED" in words:
                at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                if words[at + 1] != "(" or words[at + 4] != ")":
                    raise unparsed(path, number, line)
                placements[name] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])

        elif section == "PINS":
            if words[0] == "-":
                port = words[1]
                ports[port] = None
            elif words[0] != "+" or port is None:
                raise unparsed(path, number, line)
            if "DIRECTION" in words:
                ports[port] = words[words.index("DIRECTION") + 1]

        elif section == "NETS":
            if words[0] == "-":
                if net is not None and phase != "closed":
                    raise InputError(f"{path}:{number}: net {net} does not end")
                net = words[1]
                nets[net] = []
                phase = "connections"
                words = words[2:]
            elif phase == "routes":
                if words[0] not in ("+", "NEW"):
                    raise unparsed(path, number, line)
                if words[-1] == ";":
                    phase = "closed"
                continue
            elif phase != "connections":
                raise unparsed(path, number, line)
            index = 0
            while index < len(words):
                if words[index] == "(":
                    if index + 3 >= len(words) or words[index + 3] != ")":
                        raise unparsed(path, number, line)
                    nets[net].append((unescape(words[index + 1]), words[index + 2]))
                    index += 4
                elif words[index] == "+":
                    phase = "closed" if words[-1] == ";" else "routes"
                    break
                elif words[index] == ";":
                    phase = "closed"
                    break
                else:
                    raise unparsed(path, number, line)

    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for name, count in (("COMPONENTS", len(masters)), ("PINS", len(ports)), ("NETS", len(nets))):
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
        if declared[name] != count:
            raise InputError(f"{path}: {name} declares {declared[name]} entries, {count} read")
    return units, placements, masters, ports, nets


def unescape(name):
    return name.replace("\\", "")


# Tracing through the top's buffers and inverters
class Top:
    def __init__(self, masters, ports, nets, directions, lane_pins):
        self.masters = masters
        self.ports = ports
        self.nets = nets
        self.directions = directions
        self.lane_pins = lane_pins
        self.net_of = {}
        for net, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def direction(self, connection):
        instance, pin = connection
        if instance == "PIN":
            # A top input drives its net, and an output is driven
            port = self.ports.get(pin)
            if port is None:
                raise InputError(f"port {pin} has no direction")
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
        master = self.masters.get(instance)
        if master is None:
            raise InputError(f"instance {instance} is not among the components")
        if master == LANE:
            return self.lane_pins[pin]["direction"]
        direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            raise InputError(f"no direction for pin {pin} of {master}")
        return direction

    def passes(self, instance):
        master = self.masters.get(instance, "")
        return bool(PASS_THROUGH.match(master)) and self.directions.get(master, {}).get("A") == "INPUT"

    def name(self, connection):
        instance, pin = connection
        return f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"

    def driver(self, net, start):
        drivers = [connection for connection in self.nets[net]
                   if connection != start and self.direction(connection) == "OUTPUT"]
        if len(drivers) != 1:
            raise InputError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def source(self, start):
        """Driver of an input lane pin, back through buffers: its name, stages, inversion."""
        net = self.net_of.get(start)
        if net is None:
            raise InputError(f"lane input {self.name(start)} is on no net")
        stages = 0
        inverted = False
        while True:
            driver = self.driver(net, start)
            instance = driver[0]
            if not self.passes(instance):
                return self.name(driver), stages, "yes" if inverted else "no"
            stages += 1
            inverted ^= bool(INVERTING.match(self.masters[instance]))
            start = (instance, "A")
            net = self.net_of.get(start)
            if net is None:
                raise InputError(f"buffer {instance} has no input net")
            if stages > 64:
                raise InputError(f"buffer chain into {self.name(start)} does not end")

    def sinks(self, start):
        """Far ends of an output lane pin, forward through buffers."""
        found = []
        stages = 0
        inverted = set()
        pending = [(start, False, 0)]
        while pending:
            connection, flipped, depth = pending.pop()
            net = self.net_of.get(connection)
            if net is None:
                continue
            for load in self.nets[net]:
                if load == connection:
                    continue
                instance = load[0]
                if instance != "PIN" and self.passes(instance):
                    if depth > 64:
                        raise InputError(f"buffer chain from {self.name(start)} does not end")
                    flip = flipped ^ bool(INVERTING.match(self.masters[instance]))
                    pending.append(((instance, "Y"), flip, depth + 1))
                    stages = max(stages, depth + 1)
                else:
                    found.append(self.name(load))
                    if flipped:
                        inverted.add(self.name(load))
        if not found:
            return "unconnected", 0, "no"
        # Logic inverters count too, so loads in the top's logic can see both polarities
        polarity = "no" if not inverted else "yes" if inverted == set(found) else "mixed"
        named = sorted(name for name in set(found) if not UNNAMED.match(name))
        unnamed = len(set(found)) - len(named)
        if unnamed:
            named.append(f"top logic ({unnamed} input{'s' if unnamed > 1 else ''})")
        return " ".join(named), stages, polarity


# Lane frame to top frame, for the orientations that keep a lane upright
def to_top(x, y, size, origin, orient):
    width, height = size
    if orient == "FN":
        x = width - x
    elif orient == "FS":
        y = height - y
    elif orient == "S":
        x, y = width - x, height - y
    elif orient != "N":
        raise InputError(f"lane orientation {orient} is not handled")
    return origin[0] + x, origin[1] + y


def run(arguments):
    size, pins = read_lane_lef(arguments.lane_lef)
    directions = read_cell_lefs(arguments.cell_lefs)
    units, placements, masters, ports, nets = read_top_def(arguments.top_def)
    lanes = sorted(name for name, master in masters.items() if master == LANE)
    if not lanes:
        raise InputError(f"no instance of {LANE} in {arguments.top_def}")
    top = Top(masters, ports, nets, directions, pins)

    rows = []
    for lane in lanes:
        if lane not in placements:
            raise InputError(f"{lane} is not placed")
        x0, y0, orient = placements[lane]
        origin = (x0 / units, y0 / units)
        for pin in pins.values():
            side, layer, offset, x, y = place_pin(pin, size)
            top_x, top_y = to_top(x, y, size, origin, orient)
            if pin["direction"] == "INPUT":
                far, stages, inverted = top.source((lane, pin["name"]))
            elif pin["direction"] == "OUTPUT":
                far, stages, inverted = top.sinks((lane, pin["name"]))
            else:
                raise InputError(f"pin {pin['name']} is {pin['direction']}")
            # Counterclockwise from the south-west corner, as the levels' own pin files
            along = {"south": offset, "east": offset, "north": -offset, "west": -offset}[side]
            rows.append((lane, SIDES.index(side), along, pin["name"], pin["direction"].lower(),
                         side, layer, offset, top_x, top_y, far, stages, inverted))

    rows.sort(key=lambda row: row[:3])
    text = [f"# generated by scripts/pin_order.py from {arguments.lane_lef} and "
            f"{arguments.top_def}; do not edit",
            "lane,order,pin,direction,side,layer,offset_um,top_x_um,top_y_um,"
            "connects_to,buffers,inverted"]
    order = 0
    current = None
    for (lane, _, _, name, direction, side, layer, offset, top_x, top_y,
         far, stages, inverted) in rows:
        order = order + 1 if current == lane else 1
        current = lane
        if "," in far:
            raise InputError(f"a name with a comma on {lane}/{name}: {far}")
        text.append(f"{lane},{order},{name},{direction},{side},{layer},{offset:.3f},"
                    f"{top_x:.3f},{top_y:.3f},{far},{stages},{inverted}")
    partial = arguments.out + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(partial, arguments.out)
    unconnected = sum(row[10] == "unconnected" for row in rows)
    print(f"PIN ORDER PASS: {len(rows)} pins of {len(lanes)} lanes, "
          f"{unconnected} unconnected, in {arguments.out}")


# Self test: the script must stop on a missing file and on a LEF line it does not know
def self_test():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    bad_lef = os.path.join(root, "tests", "cases", "pin_order_bad_port.lef")
    cases = [
        ("missing lane LEF", [os.path.join(root, "tests", "cases", "no_such_lane.lef")],
         "PIN ORDER FAIL: missing file"),
        ("unknown LEF statement", [bad_lef], "pin_order_bad_port.lef:24: unparsed line: POLYGON"),
    ]
    failures = 0
    for title, lef, expected in cases:
        command = [sys.executable, os.path.abspath(__file__), "--lane-lef", *lef,
                   "--def", os.path.join(root, "tests", "cases", "no_such_top.def"),
                   "--out", os.devnull, os.path.join(root, "tests", "cases", "no_such_cells.lef")]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode != 0 and expected in output:
            print(f"pass {title}: {output.strip()}")
        else:
            print(f"FAIL {title}: exit {result.returncode}, expected '{expected}' in: {output.strip()}")
            failures += 1
    print("PIN ORDER SELF TEST FAIL" if failures else "PIN ORDER SELF TEST PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--lane-lef")
    parser.add_argument("--def", dest="top_def")
    parser.add_argument("--out")
    parser.add_argument("cell_lefs", nargs="*")
    arguments = parser.parse_args()
    if arguments.bad:
        return self_test()
    if not (arguments.lane_lef and arguments.top_def and arguments.out and arguments.cell_lefs):
        parser.error("--lane-lef, --def, --out and the cell LEFs are needed")
    try:
        run(arguments)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"PIN ORDER FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
