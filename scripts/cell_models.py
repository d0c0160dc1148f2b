#!/usr/bin/env python3
"""Verilog models of the standard cells that some netlists use, from Liberty."""

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty reading
# Only the groups and attributes that give a cell's logic are kept.
def read_cells(path, wanted, cells):
    depth = 0
    cell = pin = state = None
    with open_text(path) as lines:
        for line in lines:
            text = line.strip()
            header = re.match(r'(\w+)\s*\(([^)]*)\)\s*\{', text)
            if header:
                kind, args = header.group(1), header.group(2).replace('"', "").strip()
                if depth == 1 and kind == "cell":
                    cell = None
                    if args in wanted and args not in cells:
                        cell = cells[args] = {"pins": {}, "state": None, "gate": False}
                elif cell is not None and depth == 2 and kind == "pin":
                    pin = cell["pins"].setdefault(args, {})
                elif cell is not None and depth == 2 and kind in ("ff", "latch"):
                    names = [name.strip() for name in args.split(",")]
                    state = cell["state"] = {"kind": kind, "names": names}
            elif cell is not None:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute:
                    key, value = attribute.groups()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["gate"] = value.strip()
                    elif depth == 3 and pin is not None and key in ("direction", "function", "state_function"):
                        pin[key] = value.strip()
                    elif depth == 3 and state is not None:
                        state[key] = value.strip()
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                pin = state = None
            if depth <= 1:
                cell = None
    return cells


# Boolean functions
def tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", expression)


def verilog(expression):
    """Liberty function to a Verilog expression, with juxtaposition as AND."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            return "~" + primary()
        if item == "(":
            inner = alternatives()
            if take() != ")":
                raise ValueError("unbalanced function: " + expression)
            result = "(" + inner + ")"
        elif item in ("0", "1"):
            result = "1'b" + item
        else:
            result = item
        while peek() == "'":
            take()
            result = "~" + result
        return result

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def alternatives():
        result = product()
        while peek() in ("+", "|", "^"):
            operator = "^" if take() == "^" else "|"
            result = "(" + result + ") " + operator + " (" + product() + ")"
        return result

    result = alternatives()
    if position != len(items):
        raise ValueError("cannot read function: " + expression)
    return result


def edge(clock):
    clock = clock.strip()
    if clock.startswith("!"):
        return "negedge " + clock[1:].strip("() ")
    return "posedge " + clock


# Verilog modules
def model(name, cell):
    pins = cell["pins"]
    inputs = sorted(p for p, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(p for p, attributes in pins.items() if attributes.get("direction") == "output")
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    state = cell["state"]
    if cell["gate"]:
        # Liberty gives the gate as a statetable, which is not read here.
        if cell["gate"] != "latch_posedge_precontrol":
            raise ValueError("%s: clock gate of kind %s" % (name, cell["gate"]))
        lines += [
            "  reg enable_latch;",
            "  always @(*) if (!CLK) enable_latch = ENA | SE;",
            "  assign GCLK = CLK & enable_latch;",
        ]
        outputs = []
    elif state:
        true_name, false_name = state["names"]
        lines.append("  reg %s;" % true_name)
        lines.append("  wire %s = ~%s;" % (false_name, true_name))
        if state["kind"] == "ff":
            for unsupported in ("clear", "preset"):
                if unsupported in state:
                    raise ValueError("%s: flop with %s" % (name, unsupported))
            lines.append("  always @(%s) %s <= %s;" % (edge(state["clocked_on"]), true_name,
                                                     verilog(state["next_state"])))
        else:
            lines.append("  always @(*) if (%s) %s = %s;" % (verilog(state["enable"]), true_name,
                                                          verilog(state["data_in"])))

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, verilog(function)))
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlists, pattern):
    names = set()
    instance = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(")
    for path in netlists:
        with open(path) as lines:
            for line in lines:
                found = instance.match(line)
                if found and re.match(pattern, found.group(1)):
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", default=r".*_ASAP7_75t_[LR]$")
    parser.add_argument("--physical", default=r"^(TAPCELL|FILLER|DECAP)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlist, arguments.cells)
    cells = {}
    for path in arguments.liberty:
        read_cells(path, wanted, cells)
    physical = sorted(name for name in wanted - set(cells) if re.match(arguments.physical, name))
    missing = sorted(wanted - set(cells) - set(physical))
    if missing:
        sys.exit("cell_models: no Liberty for " + " ".join(missing))

    with open(arguments.out, "w") as out:
        out.write("// Cell models from Liberty\n`timescale 1ns / 1ps\n\n")
        for name in sorted(cells):
            out.write(model(name, cells[name]) + "\n\n")
        for name in physical:
            out.write("module %s ();\nendmodule\n\n" % name)
    print("cell_models: %d cells to %s" % (len(cells), arguments.out))


if __name__ == "__main__":
    main()
