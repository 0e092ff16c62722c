#!/usr/bin/env python3
"""Traces the scan chains of a netlist, through hardened blocks, and writes the shift testbench for them."""

import argparse
import json
import re
import sys

CLOCK_PORTS = re.compile(r"^(core_clk|rx_clk\d?|ring_clk|scan_clk)$")
RESET_PORTS = re.compile(r"^(core_rst_n|rx_rst\d?_n|ring_rst_n)$")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDFH")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")

sys.setrecursionlimit(100000)


def bit_names(name, msb, lsb):
    """Bit names of a port or bus in declaration order, most significant first."""
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def declared_ports(header, body):
    """Ports of one module, ANSI or not: name -> (direction, bit names)."""
    declaration = r"(input|output|inout)\s+(?:(?:wire|logic|reg)\s+)?(\[\s*\d+\s*:\s*\d+\s*\]\s*)?"
    found = re.findall(r"^\s*" + declaration + r"([\w\s,]+?);", body, re.M) + re.findall(declaration + r"(\w+)", header)
    ports = {}
    for kind, width, names in found:
        range_ = RANGE.search(width)
        msb, lsb = (int(range_[1]), int(range_[2])) if range_ else (None, None)
        for name in names.split(","):
            ports[name.strip()] = (kind, bit_names(name.strip(), msb, lsb))
    return ports


def modules(path):
    """Every module of a file: name -> (header, body)."""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        found[match[1]] = (match[2], match[3])
    return found


def expand(connection, bits):
    """The nets on a port's bits, in the order of bits."""
    connection = connection.strip()
    if connection.startswith("{"):
        items = [item.strip() for item in connection.strip("{}").split(",")]
    else:
        items = [connection]
    nets = []
    for item in items:
        part = re.match(r"^(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", item)
        if part:
            nets += bit_names(part[1], int(part[2]), int(part[3]))
        elif len(items) == 1 and len(bits) > 1 and re.match(r"^\w+$", item):
            nets += [item + bit[bit.index("["):] for bit in bits]
        else:
            nets.append(item)
    if len(nets) != len(bits):
        raise ValueError(f"{len(nets)} nets on {len(bits)} bits: {connection[:60]}")
    return nets


class Level:
    """One module of a structural netlist with its connectivity, and its chains."""

    def __init__(self, name, header, body, library, blocks):
        self.name = name
        self.library = library
        self.blocks = blocks
        self.ports = declared_ports(header, body)
        self.instances = []
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for master, instance, pins in pattern.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg", "logic"):
                continue
            connections = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                if not connection.strip():
                    continue
                bits = library.get(master, {}).get(pin, ("input", [pin]))[1]
                for bit, net in zip(bits, expand(connection, bits)):
                    connections[bit] = net
            self.instances.append((master, instance.strip(), connections))
        self.forward, self.backward = {}, {}
        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
            self.forward.setdefault(right.strip(), []).append(left.strip())
            self.backward[left.strip()] = right.strip()
        self.inputs = {bit: port for port, (kind, bits) in self.ports.items() if kind == "input" for bit in bits}
        self.input_ports = set(self.inputs.values())
        self.outputs = {bit for port, (kind, bits) in self.ports.items() if kind == "output" for bit in bits}
        self.loads, self.drivers = {}, {}
        for index, (master, _, connections) in enumerate(self.instances):
            for bit, net in connections.items():
                kind = self.direction(master, bit)
                if kind == "input":
                    self.loads.setdefault(net, []).append((index, bit))
                elif kind == "output":
                    self.drivers[net] = (index, bit)
        self.roots = {}
        self.traced = None

    def direction(self, master, bit):
        return self.library.get(master, {}).get(bit.split("[")[0], ("",))[0]

    def scan_flops(self):
        """Scan flops here and inside every block instance."""
        count = 0
        for master, _, _ in self.instances:
            if SCAN_FLOPS.match(master):
                count += 1
            elif master in self.blocks:
                count += self.blocks[master].scan_flops()
        return count

    def targets(self, net, inversions):
        """Output ports, scan inputs and block scan inputs that a net reaches through buffers and inverters."""
        found = []
        # Hold repair can put dozens of buffers between two scan flops, so the walk has no depth limit.
        pending, seen = [(net, inversions)], set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, inversions))
            pending += [(left, inversions) for left in self.forward.get(net, [])]
            for index, bit in self.loads.get(net, []):
                master, _, connections = self.instances[index]
                if SCAN_FLOPS.match(master) and bit == "SI":
                    found.append(("flop", (index, None), inversions))
                elif master in self.blocks and bit.startswith("scan_in["):
                    found.append(("block", (index, int(bit[8:-1])), inversions))
                elif PASS_CELLS.match(master):
                    pending += [(output, inversions + ("INV" in master)) for pin, output in connections.items()
                                if self.direction(master, pin) == "output"]
        return found

    def clock_roots(self, net, depth=0):
        """Ports, generating cells and block pins that a clock net comes from, back through
        buffers, gates and clock gates (the enable of a clock gate excluded)."""
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = {"loop"}
        if net in self.inputs:
            found = {self.inputs[net]}
        elif net in self.backward:
            found = self.clock_roots(self.backward[net], depth + 1)
        elif net in self.drivers and depth < 200:
            index, bit = self.drivers[net]
            master, name, connections = self.instances[index]
            pins = self.library[master]
            if master in self.blocks:
                found = {f"{name}/{bit}"}
            elif "CLK" in pins and "GCLK" in pins:
                found = self.clock_roots(connections.get("CLK", ""), depth + 1)
            elif "CLK" in pins:
                found = {name}
            else:
                found = set()
                for pin, source in connections.items():
                    if self.direction(master, pin) == "input":
                        found |= self.clock_roots(source, depth + 1)
        else:
            found = {"undriven" if depth < 200 else "too deep"}
        self.roots[net] = found
        return found

    def domain(self, net):
        """The clocks of a clock net: its clock ports and other sources, scan_clk counted only alone."""
        roots = {root for root in self.clock_roots(net) if root not in self.input_ports or CLOCK_PORTS.match(root)}
        return roots - {"scan_clk"} if roots - {"scan_clk"} else roots

    def chains(self):
        """Each chain from scan_in[k] to scan_out[k]: its steps, length, inversions, clocks and first problem."""
        if self.traced is not None:
            return self.traced
        self.traced = []
        for k in range(len(self.ports["scan_in"][1])):
            net = f"scan_in[{k}]"
            inversions, length, steps, clocks, problem = 0, 0, [], set(), ""
            visited = set()
            while True:
                reached = self.targets(net, inversions)
                ends = [t for t in reached if t[0] == "port" and t[1] == f"scan_out[{k}]"]
                nexts = [t for t in reached if t[0] in ("flop", "block")]
                if ends and not nexts:
                    inversions = ends[0][2]
                    break
                if len(nexts) != 1:
                    problem = f"after {length} flops the chain reaches {len(nexts)} scan inputs"
                    break
                kind, (index, bit), inversions = nexts[0]
                if (index, bit) in visited:
                    problem = f"loop after {length} flops"
                    break
                visited.add((index, bit))
                master, name, connections = self.instances[index]
                if kind == "flop":
                    length += 1
                    inversions += 1
                    clocks |= self.domain(connections.get("CLK", ""))
                    steps.append(("flop", index))
                    net = connections.get("QN", "")
                    continue
                inner = self.blocks[master].chains()[bit]
                length += inner["length"]
                inversions += inner["inversions"]
                for clock in inner["clocks"]:
                    if clock in self.blocks[master].input_ports:
                        clocks |= self.domain(connections.get(clock, ""))
                    else:
                        clocks.add(f"{name}/{clock}")
                steps.append(("block", index, bit))
                if inner["problem"]:
                    problem = f"in {name} chain {bit}: {inner['problem']}"
                    break
                net = connections.get(f"scan_out[{bit}]", "")
            self.traced.append({"length": length, "inversions": inversions, "clocks": sorted(clocks),
                                "problem": problem, "steps": steps})
        return self.traced

    def describe(self, chain):
        """What a chain is made of: its own flops and the block chains it passes, in order."""
        parts = []
        for step in chain["steps"]:
            if step[0] == "flop":
                if parts and isinstance(parts[-1], int):
                    parts[-1] += 1
                else:
                    parts.append(1)
            else:
                name = self.instances[step[1]][1]
                parts.append(f"{name} chain {step[2]}")
        return ", ".join(f"{part} here" if isinstance(part, int) else part for part in parts) or "no flops"


def harness(level, chains, cycles):
    """A testbench that holds shift mode and plays a pseudo-random pattern through every chain.

    The raw resets change at random on every shift cycle: the shift constraints take no hold on
    them, because shift never selects what they reach, and the chains must show it."""
    count = len(chains)
    resets = sorted(port for port in level.ports if RESET_PORTS.match(port))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  logic scan_clk = 1'b0;",
             f"  logic [{count - 1}:0] scan_in = '0;", f"  logic [{count - 1}:0] scan_out;",
             f"  logic [{max(len(resets), 1) - 1}:0] resets = '1;", "  logic [31:0] reset_state = 32'h5eed1e55;",
             f"  logic [31:0] state [{count}];", "  int cycle = 0;", "  always #5 scan_clk = ~scan_clk;", ""]

    # Shift mode: scan_clk on its own port where the level has one, else on every clock port
    own_scan_clock = "scan_clk" in level.ports
    connections = []
    for port, (kind, bits) in sorted(level.ports.items()):
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif kind == "output":
            connections.append(f"    .{port}()")
        elif port == "scan_clk" or (CLOCK_PORTS.match(port) and not own_scan_clock):
            connections.append(f"    .{port}(scan_clk)")
        elif RESET_PORTS.match(port):
            connections.append(f"    .{port}(resets[{resets.index(port)}])")
        elif port in ("scan_mode", "scan_en"):
            connections.append(f"    .{port}(1'b1)")
        else:
            connections.append(f"    .{port}('0)")
    lines += [f"  {level.name} dut (", ",\n".join(connections), "  );", ""]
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
        f"      for (int k = 0; k < {max(len(resets), 1)}; k++) begin",
        "        resets[k] = reset_state[0];",
        "        reset_state = {reset_state[30:0], reset_state[31] ^ reset_state[21] ^ reset_state[1] ^ reset_state[0]};",
        "      end",
        "      @(posedge scan_clk);",
        "      #1;",
        '      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);',
        '      $display("RESETS %0d %b", cycle, resets);',
        "      cycle++;",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def compare(chains, log_path):
    """Each chain's output must be its input delayed by its length, inverted by its parity."""
    inputs, outputs = [], []
    for line in open(log_path):
        if line.startswith("SHIFT "):
            _, _, sent, seen = line.split()
            inputs.append(sent[::-1])
            outputs.append(seen[::-1])
    failed = 0
    for k, chain in enumerate(chains):
        length = chain["length"]
        compared = wrong = 0
        # scan_out shows, after edge e, the bit that went in before edge e - length + 1
        for e in range(length, len(inputs)):
            expected = int(inputs[e - length + 1][k]) ^ (chain["inversions"] & 1) if length else int(inputs[e][k])
            seen = outputs[e][k]
            compared += 1
            if seen not in "01" or int(seen) != expected:
                wrong += 1
        problem = chain["problem"]
        if not problem and compared <= 32:
            problem = f"only {compared} bits compared"
        result = "pass" if not problem and wrong == 0 else "FAIL"
        failed += result == "FAIL"
        clocks = " ".join(chain["clocks"]) or "no clock"
        print(f"{result}  chain {k} ({chain['name']}): {chain['length']} flops on {clocks} ({chain['made_of']}), "
              f"{chain['inversions']} inversions, {problem + ', ' if problem else ''}{compared} bits compared, {wrong} wrong")
    return failed


def trace(args):
    library = {}
    for path in args.models:
        for name, (header, body) in modules(path).items():
            library[name] = declared_ports(header, body)
    blocks = {}
    for path in args.blocks:
        for name, (header, body) in modules(path).items():
            library[name] = declared_ports(header, body)
    for path in args.blocks:
        for name, (header, body) in modules(path).items():
            blocks[name] = Level(name, header, body, library, blocks)
    found = modules(args.netlist)
    if len(found) != 1:
        print(f"FAIL  {len(found)} modules in {args.netlist}, one expected")
        return 1
    name, (header, body) = next(iter(found.items()))
    level = Level(name, header, body, library, blocks)

    # Physical cells without pins (taps, fill) get empty modules
    empty, missing = set(), set()
    for each in [level] + list(blocks.values()):
        empty |= {master for master, _, connections in each.instances if not connections} - set(library)
        missing |= {master for master, _, connections in each.instances if connections} - set(library)
    if missing:
        print(f"FAIL  no model for {' '.join(sorted(missing))}")
        return 1

    chains = level.chains()
    names = args.names + [""] * (len(chains) - len(args.names))
    summary = {"level": name, "scan_flops": level.scan_flops(), "chains": [],
               "resets": sorted(port for port in level.ports if RESET_PORTS.match(port))}
    used = {}
    for k, chain in enumerate(chains):
        for step in chain["steps"]:
            used[tuple(step)] = used.get(tuple(step), []) + [k]
        if not chain["problem"] and len(chain["clocks"]) != 1:
            chain["problem"] = f"{len(chain['clocks'])} clocks"
        elif not chain["problem"] and names[k] and chain["clocks"] != [names[k]]:
            chain["problem"] = f"on {chain['clocks'][0]}, not {names[k]}"
        summary["chains"].append({"name": names[k], "made_of": level.describe(chain),
                                  **{key: chain[key] for key in ("length", "inversions", "clocks", "problem")}})
    summary["shared"] = sorted({" and ".join(map(str, chains)) for chains in used.values() if len(chains) > 1})

    cycles = max(chain["length"] for chain in chains) + 1000
    with open(args.harness, "w") as handle:
        handle.write(harness(level, chains, cycles))
        for master in sorted(empty):
            handle.write(f"module {master};\nendmodule\n")
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    for k, chain in enumerate(summary["chains"]):
        clocks = " ".join(chain["clocks"]) or "no clock"
        print(f"chain {k} ({chain['name']}): {chain['length']} flops on {clocks} ({chain['made_of']})"
              f"{', ' + chain['problem'] if chain['problem'] else ''}")
    return 0


def check(args):
    summary = json.load(open(args.summary))
    failed = compare(summary["chains"], args.log)
    chained = sum(chain["length"] for chain in summary["chains"])
    # Every raw reset must have been seen low and high, and changing, while the chains shifted
    patterns = [line.split()[2] for line in open(args.log) if line.startswith("RESETS ")]
    for k, port in enumerate(summary.get("resets", [])):
        bits = [pattern[::-1][k] for pattern in patterns if len(pattern) > k]
        changes = sum(1 for a, b in zip(bits, bits[1:]) if a != b)
        if "0" not in bits or "1" not in bits or changes < 32:
            print(f"FAIL  reset {port} changed {changes} times during shift, at least 32 expected")
            failed += 1
    if summary.get("resets"):
        print(f"resets {' '.join(summary['resets'])} changed at random on each of {len(patterns)} shift cycles")
    if chained != summary["scan_flops"]:
        print(f"FAIL  {chained} of {summary['scan_flops']} scan flops are on a chain")
        failed += 1
    for chains in summary["shared"]:
        print(f"FAIL  chains {chains} share flops")
        failed += 1
    print(f"{summary['level']}: {len(summary['chains'])} chains, {chained} of {summary['scan_flops']} scan flops")
    print("SCAN SHIFT PASS" if not failed else "SCAN SHIFT FAIL")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains and write the testbench")
    tracing.add_argument("netlist")
    tracing.add_argument("--blocks", nargs="*", default=[], help="netlists of the hardened blocks it instantiates")
    tracing.add_argument("--models", nargs="+", required=True)
    tracing.add_argument("--names", nargs="*", default=[], help="the clock of each chain, in scan_in order")
    tracing.add_argument("--harness", required=True)
    tracing.add_argument("--summary", required=True)
    checking = commands.add_parser("check", help="compare the shift log with the traced chains")
    checking.add_argument("summary")
    checking.add_argument("log")
    args = parser.parse_args()
    return trace(args) if args.command == "trace" else check(args)


if __name__ == "__main__":
    sys.exit(main())
