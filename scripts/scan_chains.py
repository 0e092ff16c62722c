#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes the shift testbench for them."""

import argparse
import re
import sys

CLOCK_PORTS = re.compile(r"^(core_clk|rx_clk\d?|ring_clk|scan_clk)$")
RESET_PORTS = re.compile(r"^(core_rst_n|rx_rst\d?_n|ring_rst_n)$")
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")


def cell_pins(model_files):
    """Pin directions of every cell model: name -> {pin: 'input' or 'output'}."""
    pins = {}
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, body = match[1], match[3]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:logic\s+|wire\s+)?([\w\s,]+?);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = kind
            # ANSI headers
            for kind, pin in re.findall(r"(input|output)\s+(?:logic\s+|wire\s+)?(\w+)", match[2]):
                directions[pin] = kind
            pins[name] = directions
    return pins


def parse_netlist(path):
    """Top module's ports, cell instances and assigns of a flat structural netlist."""
    text = open(path).read()
    top = re.search(r"^module\s+(\w+)", text, re.M)[1]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w\s,]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports[name] = (kind, [f"{name}[{i}]" for i in range(low, high + 1)])
            else:
                ports[name] = (kind, [name])
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((master, name, connections))
    aliases = dict((left.strip(), right.strip())
                   for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M))
    return top, ports, instances, aliases


def trace(instances, pins, aliases, chain_count):
    """Each chain from scan_in[k] to scan_out[k]: its flops in order and its inversions."""
    loads = {}
    for index, (master, _, connections) in enumerate(instances):
        for pin, net in connections.items():
            if pins.get(master, {}).get(pin) == "input":
                loads.setdefault(net, []).append((index, pin))
    out_nets = {}
    for port, net in aliases.items():
        out_nets.setdefault(net, []).append(port)

    def targets(net, inversions, depth=0):
        """Scan inputs and output ports that the net reaches through buffers and inverters."""
        found = [("port", port, inversions) for port in out_nets.get(net, [])]
        for index, pin in loads.get(net, []):
            master, _, connections = instances[index]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", index, inversions))
            elif PASS_CELLS.match(master) and depth < 8:
                outputs = [n for p, n in connections.items() if pins[master].get(p) == "output"]
                for output in outputs:
                    found += targets(output, inversions + master.startswith("INV"), depth + 1)
        return found

    chains = []
    for k in range(chain_count):
        net = f"scan_in[{k}]"
        inversions = 0
        flops = []
        problem = ""
        while True:
            reached = targets(net, inversions)
            ends = [t for t in reached if t[0] == "port" and t[1] == f"scan_out[{k}]"]
            steps = [t for t in reached if t[0] == "flop"]
            if ends and not steps:
                inversions = ends[0][2]
                break
            if len(steps) != 1:
                problem = f"after {len(flops)} flops the chain reaches {len(steps)} scan inputs"
                break
            index = steps[0][1]
            if index in flops:
                problem = f"loop at flop {len(flops)}"
                break
            flops.append(index)
            inversions = steps[0][2] + 1
            net = instances[index][2].get("QN", "")
        chains.append((flops, inversions, problem))
    return chains


def harness(top, ports, chains, name, cycles):
    """A testbench that holds shift mode and plays a pseudo-random pattern through every chain."""
    count = len(chains)
    lines = ["`timescale 1ns/1ps", f"module {name};", "  logic scan_clk = 1'b0;",
             f"  logic [{count - 1}:0] scan_in = '0;", f"  logic [{count - 1}:0] scan_out;",
             f"  logic [31:0] state [{count}];", "  int cycle = 0;", "  always #5 scan_clk = ~scan_clk;", ""]
    connections = []
    for port, (kind, bits) in sorted(ports.items()):
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif kind == "output":
            connections.append(f"    .{port}()")
        elif CLOCK_PORTS.match(port):
            connections.append(f"    .{port}(scan_clk)")
        elif RESET_PORTS.match(port) or port in ("scan_mode", "scan_en"):
            connections.append(f"    .{port}(1'b1)")
        else:
            connections.append(f"    .{port}('0)")
    lines += [f"  {top} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        "  initial begin",
        f"    for (int k = 0; k < {count}; k++)",
        "      state[k] = 32'h1 + 32'h9e3779b9 * (k + 1);",
        f"    repeat ({cycles}) begin",
        "      @(negedge scan_clk);",
        f"      for (int k = 0; k < {count}; k++) begin",
        "        scan_in[k] = state[k][0];",
        "        state[k] = {state[k][30:0], state[k][31] ^ state[k][21] ^ state[k][1] ^ state[k][0]};",
        "      end",
        "      @(posedge scan_clk);",
        "      #1;",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        "      cycle++;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def check(chains, log_path, names):
    """Each chain's output must be its input delayed by its length, inverted by its parity."""
    inputs, outputs = [], []
    for line in open(log_path):
        if line.startswith("SHIFT "):
            _, _, sent, seen = line.split()
            inputs.append(sent[::-1])
            outputs.append(seen[::-1])
    failed = 0
    for k, (flops, inversions, problem) in enumerate(chains):
        length = len(flops)
        compared = 0
        wrong = 0
        # scan_out shows, after edge e, the bit that went in before edge e - length + 1
        for e in range(length, len(inputs)):
            expected = int(inputs[e - length + 1][k]) ^ (inversions & 1) if length else int(inputs[e][k])
            seen = outputs[e][k]
            compared += 1
            if seen not in "01" or int(seen) != expected:
                wrong += 1
        result = "pass" if not problem and compared > 32 and wrong == 0 else "FAIL"
        failed += result == "FAIL"
        detail = problem or f"{compared} bits compared, {wrong} wrong"
        print(f"{result}  chain {k} ({names[k]}): {length} flops, {inversions} inversions, {detail}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--names", nargs="*", default=[])
    parser.add_argument("--harness")
    parser.add_argument("--check")
    args = parser.parse_args()

    pins = cell_pins(args.models)
    top, ports, instances, aliases = parse_netlist(args.netlist)
    # physical cells without pins (taps) get empty modules
    empty = sorted({master for master, _, connections in instances if not connections} - set(pins))
    instances = [item for item in instances if item[0] not in empty]
    missing = sorted({master for master, _, _ in instances} - set(pins))
    if missing:
        print(f"FAIL  no model for {' '.join(missing)}")
        return 1
    count = len(ports["scan_in"][1])
    chains = trace(instances, pins, aliases, count)
    names = args.names + [""] * (count - len(args.names))
    scan_flops = sum(1 for master, _, _ in instances if master.startswith("SDFH"))
    chained = sum(len(flops) for flops, _, _ in chains)

    if args.harness:
        cycles = max(len(flops) for flops, _, _ in chains) + 1000
        with open(args.harness, "w") as handle:
            handle.write(harness(top, ports, chains, "scan_shift_tb", cycles))
            for master in empty:
                handle.write(f"module {master};\nendmodule\n")
        for k, (flops, inversions, problem) in enumerate(chains):
            print(f"chain {k} ({names[k]}): {len(flops)} flops{', ' + problem if problem else ''}")
        return 0

    failed = check(chains, args.check, names)
    if chained != scan_flops:
        print(f"FAIL  {chained} of {scan_flops} scan flops are on a chain")
        failed += 1
    print(f"{top}: {count} chains, {chained} of {scan_flops} scan flops")
    print("SCAN SHIFT PASS" if not failed else "SCAN SHIFT FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
