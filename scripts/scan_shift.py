#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write a shift testbench for them."""

import argparse
import random
import re
import sys

SIMPLE = re.compile(r"^[A-Za-z_][\w$]*$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


# Netlist reading
def statements(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*\s[^\n]*?\*\)", "", text)
    # Escaped names end at white space and may hold ';' or ','.
    escaped = []

    def hide(found):
        escaped.append(found.group(0).strip())
        return " @%d " % (len(escaped) - 1)

    text = re.sub(r"\\\S+\s", hide, text)
    for statement in text.split(";"):
        yield " ".join(statement.split()), escaped


def name_of(token, escaped):
    token = token.strip()
    found = re.match(r"^@(\d+)$", token)
    if found:
        name = escaped[int(found.group(1))][1:]
        return name if SIMPLE.match(name) else "\\" + name
    return token


def declarations(statement, escaped):
    found = re.match(r"^(input|output|inout|wire)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement)
    if not found:
        return None
    kind, high, low, names = found.groups()
    width = None if high is None else (int(high), int(low))
    return kind, width, [name_of(name, escaped) for name in names.split(",") if name.strip()]


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def read_modules(paths):
    modules = {}
    for path in paths:
        module = None
        for statement, escaped in statements(path):
            if not statement:
                continue
            header = re.match(r"^(?:endmodule\s+)?module\s+(\S+)\s*\((.*)\)$", statement)
            if header:
                module = modules[header.group(1)] = Module(header.group(1))
                ansi = header.group(2)
                for part in re.split(r",(?=\s*(?:input|output|inout)\b)", ansi):
                    declared = declarations(part.strip(), escaped)
                    if declared:
                        kind, width, names = declared
                        for name in names:
                            module.ports.append(name)
                            module.direction[name] = kind
                            module.width[name] = width
                continue
            statement = re.sub(r"^endmodule\s*", "", statement)
            if module is None or not statement:
                continue
            declared = declarations(statement, escaped)
            if declared:
                kind, width, names = declared
                for name in names:
                    if kind != "wire":
                        if name not in module.ports:
                            module.ports.append(name)
                        module.direction[name] = kind
                    module.width.setdefault(name, width)
                continue
            assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if assign:
                module.assigns.append((name_of(assign.group(1), escaped), name_of(assign.group(2), escaped)))
                continue
            instance = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", statement)
            if instance and not statement.startswith(("reg ", "localparam", "parameter", "always", "initial")):
                cell, name, body = instance.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                    if net.startswith("{"):
                        pins[pin] = [name_of(item, escaped) for item in net.strip("{}").split(",")]
                    elif net:
                        pins[pin] = [name_of(net, escaped)]
                module.instances.append((cell, name_of(name, escaped), pins))
    return modules


# Connectivity
class Graph:
    def __init__(self, top, modules):
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.unknown = set()
        for port in top.ports:
            for bit in bits(port, top.width.get(port)):
                if top.direction[port] == "input":
                    self.drive(bit, ("port", port, bit))
                else:
                    self.load(bit, ("port", port, bit))
        for target, source in top.assigns:
            self.drive(target, ("assign", source, target))
            self.load(source, ("assign", source, target))
        for cell, name, pins in top.instances:
            connections = {}
            self.cells[name] = (cell, connections)
            master = modules.get(cell)
            if master is None:
                self.unknown.add(cell)
                continue
            for pin, nets in pins.items():
                width = master.width.get(pin)
                pin_bits = bits(pin, width)
                if len(nets) == 1 and width is not None and len(pin_bits) > 1:
                    nets = bits(nets[0], top.width.get(nets[0]))
                for pin_bit, net in zip(pin_bits, nets):
                    connections[pin_bit] = net
                    if re.match(r"^\d+'[bh]", net):
                        continue
                    if master.direction.get(pin) == "output":
                        self.drive(net, ("cell", name, pin_bit))
                    else:
                        self.load(net, ("cell", name, pin_bit))

    def drive(self, net, end):
        self.drivers.setdefault(net, []).append(end)

    def load(self, net, end):
        self.loads.setdefault(net, []).append(end)

    def output(self, name, pin):
        return self.cells[name][1].get(pin)

    def forward(self, net):
        """Ends reached from a net through buffers, inverters and assigns, with their parity."""
        found = []
        seen = set()
        frontier = [(net, 0, [net])]
        while frontier:
            net, parity, path = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, pin in self.loads.get(net, []):
                if kind == "assign":
                    frontier.append((pin, parity, path + [pin]))
                    continue
                if kind == "port":
                    found.append((kind, name, pin, parity, path))
                    continue
                cell = self.cells[name][0]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    following = self.output(name, "Y")
                    if following:
                        change = 1 if INVERTER.match(cell) else 0
                        frontier.append((following, parity ^ change, path + [following]))
                else:
                    found.append((kind, name, pin, parity, path))
        return found


def trace(graph, index, errors):
    """Length, parity and any block segments of chain 'index', or None."""
    net = "scan_in[%d]" % index
    target = "scan_out[%d]" % index
    length = 0
    parity = 0
    blocks = []
    visited = set()
    while True:
        ends = graph.forward(net)
        for _, _, _, _, path in ends:
            for step in path:
                count = len(graph.drivers.get(step, []))
                if count != 1:
                    errors.append("chain %d: net %s has %d drivers" % (index, step, count))
        flops = [end for end in ends if end[0] == "cell" and end[2] == "SI"
                 and SCAN_FLOP.match(graph.cells[end[1]][0])]
        blocks_in = [end for end in ends if end[0] == "cell" and re.match(r"^scan_in\[\d+\]$", end[2])
                     and graph.cells[end[1]][0] not in graph.leaf_cells]
        outputs = [end for end in ends if end[0] == "port" and end[2] == target]
        others = [end for end in ends if end[0] == "port" and end[2].startswith("scan_out") and end[2] != target]
        if others:
            errors.append("chain %d: reaches %s" % (index, others[0][2]))
            return None
        if len(flops) + len(blocks_in) > 1:
            errors.append("chain %d: net %s fans out to %d scan inputs" % (index, net, len(flops) + len(blocks_in)))
            return None
        if flops:
            _, name, _, change, _ = flops[0]
            if name in visited:
                errors.append("chain %d: loops at %s" % (index, name))
                return None
            visited.add(name)
            length += 1
            parity ^= change ^ 1
            net = graph.output(name, "QN")
            if net is None:
                errors.append("chain %d: %s has no QN net" % (index, name))
                return None
            continue
        if blocks_in:
            _, name, pin, change, _ = blocks_in[0]
            blocks.append("%s.%s" % (name, pin))
            parity ^= change
            net = graph.output(name, pin.replace("scan_in", "scan_out"))
            if net is None:
                errors.append("chain %d: %s has no %s" % (index, name, pin.replace("scan_in", "scan_out")))
                return None
            continue
        if outputs:
            return {"index": index, "length": length, "parity": parity ^ outputs[0][3], "flops": visited,
                    "blocks": blocks}
        errors.append("chain %d: no scan input or %s beyond net %s, after %d flops" % (index, target, net, length))
        return None


# Testbench
def testbench(top, chains, period, margin, seed):
    simulated = [chain for chain in chains if not chain["blocks"]]
    cycles = max(chain["length"] for chain in simulated) + margin
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]

    # ports
    connections = []
    for port in top.ports:
        width = top.width.get(port)
        declared = "" if width is None else "[%d:%d] " % width
        if port == "clk_adapt":
            connections.append(".clk_adapt(clk)")
            continue
        if top.direction[port] == "input":
            start = "1" if port == "clk" else "0"
            lines.append("  reg %s%s = %s;" % (declared, port, start))
        else:
            lines.append("  wire %s%s;" % (declared, port))
        connections.append(".%s(%s)" % (port, port))
    lines += ["", "  %s dut (" % top.name, "    " + ",\n    ".join(connections), "  );", ""]

    # Clock gates are open in shift, so clk_adapt is clk.
    lines += ["  always #%g clk = ~clk;" % (period / 2.0), ""]

    generator = random.Random(seed)
    for chain in simulated:
        pattern = "".join(generator.choice("01") for _ in range(cycles))
        lines.append("  localparam [0:%d] PATTERN_%d = %d'b%s;" % (cycles - 1, chain["index"], cycles, pattern))
    lines += ["", "  integer cycle;", "  integer errors = 0;", "  integer known_early = 0;"]
    lines += ["  integer errors_%d = 0;" % chain["index"] for chain in simulated]
    lines.append("")

    # The outputs are read at the falling edge, before scan_in changes.
    lines += ["  initial begin", "    scan_en = 1;", "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      @(negedge clk);"]
    for chain in simulated:
        index, length, parity = chain["index"], chain["length"], chain["parity"]
        lines += [
            "      if (cycle < %d) begin" % length,
            "        if (scan_out[%d] !== 1'bx) known_early = known_early + 1;" % index,
            "      end else if (scan_out[%d] !== (PATTERN_%d[cycle - %d] ^ 1'b%d)) begin" % (index, index, length, parity),
            "        if (errors < 20) $display(\"scan_shift: chain %d cycle %%0d reads %%b\", cycle, scan_out[%d]);"
            % (index, index),
            "        errors = errors + 1;",
            "        errors_%d = errors_%d + 1;" % (index, index),
            "      end",
            "      scan_in[%d] = PATTERN_%d[cycle];" % (index, index),
        ]
    lines += ["    end"]
    for chain in simulated:
        index, length = chain["index"], chain["length"]
        lines.append("    $display(\"scan_shift: chain %d length %d, %%0d of %d reads wrong\", errors_%d);"
                     % (index, length, cycles - length, index))
    lines += ["    if (known_early != 0) $display(\"scan_shift: %0d reads known before a chain could be full\", known_early);",
              "    $display(\"scan_shift: %d chains, %d cycles, %%0d errors\", errors);" % (len(simulated), cycles),
              "    if (errors == 0 && known_early == 0) $display(\"scan_shift: PASS\");",
              "    else $display(\"scan_shift: FAIL\");",
              "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), len(simulated), cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="first:count")
    parser.add_argument("--through", default="", help="first:count of chains that pass through blocks")
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    modules = read_modules(arguments.models)
    leaf_cells = set(modules)
    modules.update(read_modules([arguments.netlist]))
    top = modules.get(arguments.top)
    if top is None:
        sys.exit("scan_trace: FAIL no module %s in %s" % (arguments.top, arguments.netlist))
    graph = Graph(top, modules)
    graph.leaf_cells = {name for name in leaf_cells if re.search(r"_ASAP7_75t_[LR]$", name)}
    errors = []
    if graph.unknown:
        errors.append("no model for " + " ".join(sorted(graph.unknown)))

    first, count = (int(value) for value in arguments.chains.split(":"))
    indices = list(range(first, first + count))
    if arguments.through:
        first, count = (int(value) for value in arguments.through.split(":"))
        indices = list(range(first, first + count)) + indices
    chains = [chain for chain in (trace(graph, index, errors) for index in indices) if chain]

    # Every scan flop on exactly one chain, and no plain flop left
    scan_flops = {name for name, (cell, _) in graph.cells.items() if SCAN_FLOP.match(cell)}
    on_chains = set()
    for chain in chains:
        on_chains |= chain["flops"]
    if len(scan_flops - on_chains) and len(chains) == len(indices):
        errors.append("%d scan flops on no chain, for example %s" % (len(scan_flops - on_chains),
                                                                      sorted(scan_flops - on_chains)[0]))
    plain = sorted(name for name, (cell, _) in graph.cells.items() if re.match(r"^(DFF|DHL|DLL)", cell))
    if plain:
        errors.append("%d flops or latches without scan, for example %s" % (len(plain), plain[0]))
    for chain in chains:
        if chain["blocks"] and chain["length"]:
            errors.append("chain %d: %d flops outside %s" % (chain["index"], chain["length"], chain["blocks"][0]))
        expected = "u_part%d.scan_in[%d]" % (chain["index"] // 8, chain["index"] % 8)
        if chain["blocks"] and chain["blocks"] != [expected]:
            errors.append("chain %d: passes %s, not %s" % (chain["index"], " ".join(chain["blocks"]), expected))

    with open(arguments.summary, "w") as summary:
        summary.write("chain length parity through\n")
        for chain in chains:
            if chain["blocks"]:
                summary.write("%d - - %s\n" % (chain["index"], " ".join(chain["blocks"])))
            else:
                summary.write("%d %d %s -\n" % (chain["index"], chain["length"],
                                                 "inverted" if chain["parity"] else "true"))
        summary.write("scan flops %d, on chains %d\n" % (len(scan_flops), len(on_chains)))
    print(open(arguments.summary).read(), end="")

    if not any(not chain["blocks"] for chain in chains):
        errors.append("no chain to simulate")
    else:
        text, simulated, cycles = testbench(top, chains, arguments.period, arguments.margin, arguments.seed)
        with open(arguments.testbench, "w") as out:
            out.write(text)
        print("scan_trace: %d chains to simulate over %d cycles" % (simulated, cycles))

    for error in sorted(set(errors), key=errors.index):
        print("scan_trace: FAIL " + error)
    if errors:
        sys.exit(1)
    print("scan_trace: PASS")


if __name__ == "__main__":
    main()
