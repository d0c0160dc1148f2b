#!/usr/bin/env python3
"""Timing model of one level at one corner, from the port timing that
scripts/characterise.tcl measured on the final netlists and parasitics.

The pins, their capacitances, the bus types and the clock pins' tree arcs
come from the model that write_timing_model wrote of the same database
(the skeleton). Every data pin's arcs are replaced by tables over the
clock pin's transition and the data pin's transition (checks) or the
output load (delays), each the worst over the modes measured:
  checks   setup and hold constraints, which hold the SDC's derates
  delays   clock-to-output, one arc from the late paths and one from the
           early ones, each divided by the SDC's derate for its side, so
           that the derates of the analysis that reads the model restore
           them. A late analysis takes the larger arc, an early one the
           smaller. OpenSTA merges arcs between the same pins unless their
           sdf_cond differs, so the two arcs are labelled late and early.
Every input's load, the clocks' too, ranges from none (early) to the pin's
total capacitance (late), because the level's own wiring shields part of
it from the driver.

With --margin-ps, every check and late arc grows and every early arc
shrinks by that margin, which covers the tables' interpolation between
their points.

usage: timing_model.py --skeleton LIB --library NAME --late-derate 1.05
       --early-derate 0.95 [--margin-ps PS] --out LIB RAW...
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"timing_model: {message}")


# Liberty reading
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"unreadable Liberty at offset {position}")
            return
        position = match.end()
        comment, string, punct, word = match.groups()
        if comment:
            continue
        yield string or punct or word


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name):
        return [item for item in self.items if isinstance(item, Group) and item.name == name]

    def attr(self, name):
        for item in self.items:
            if isinstance(item, tuple) and item[0] == name:
                return item[1]
        return None


def parse(text):
    stream = list(tokens(text))
    index = 0

    def body(group):
        nonlocal index
        while index < len(stream):
            word = stream[index]
            if word == '}':
                index += 1
                return
            name = word
            index += 1
            if stream[index] == ':':
                value = stream[index + 1]
                index += 2
                if index < len(stream) and stream[index] == ';':
                    index += 1
                group.items.append((name, value, 'simple'))
            elif stream[index] == '(':
                index += 1
                args = []
                while stream[index] != ')':
                    if stream[index] != ',':
                        args.append(stream[index])
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == '{':
                    index += 1
                    child = Group(name, args)
                    body(child)
                    group.items.append(child)
                else:
                    if index < len(stream) and stream[index] == ';':
                        index += 1
                    group.items.append((name, args, 'complex'))
            else:
                fail(f"unexpected '{stream[index]}' after {name}")
        if group.name != 'root':
            fail(f"group {group.name} not closed")

    root = Group('root', [])
    body(root)
    return root


def write_group(group, indent, out):
    pad = '  ' * indent
    args = ', '.join(group.args)
    out.append(f'{pad}{group.name} ({args}) {{')
    for item in group.items:
        if isinstance(item, Group):
            write_group(item, indent + 1, out)
        elif item[2] == 'simple':
            out.append(f'{pad}  {item[0]} : {item[1]};')
        else:
            out.append(f'{pad}  {item[0]} ({", ".join(item[1])});')
    out.append(f'{pad}}}')


# measured port timing
def read_raw(paths):
    indexes = None
    merged = {}
    worst = {'setup': max, 'hold': max, 'late': max, 'late_slew': max, 'early': min, 'early_slew': min}
    for path in paths:
        file_indexes = {}
        try:
            handle = open(path)
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith('#'):
                    continue
                if fields[0] == 'index':
                    file_indexes[fields[1]] = [float(value) for value in fields[2:]]
                    continue
                if len(fields) != 7 or fields[0] not in worst:
                    fail(f"{path} line {number}: unparsed: {line.strip()}")
                kind, pin, clock, edge, clock_slew, step, value = fields
                key = (kind, pin, clock, edge, float(clock_slew), int(step))
                value = float(value)
                merged[key] = worst[kind](merged[key], value) if key in merged else value
        if sorted(file_indexes) != ['clock_slew', 'data_slew', 'load']:
            fail(f"{path}: index lines missing")
        if indexes is None:
            indexes = file_indexes
        elif indexes != file_indexes:
            fail(f"{path}: grid differs from {paths[0]}")
    if not merged:
        fail("no port timing read")
    return indexes, merged


def table(name, template, rows, indexes, second):
    first = ', '.join(f'{value:g}' for value in indexes['clock_slew'])
    columns = ', '.join(f'{value:g}' for value in indexes[second])
    lines = [f'{name}({template}) {{', f'  index_1("{first}");', f'  index_2("{columns}");', '  values( \\']
    for number, row in enumerate(rows):
        end = ', \\' if number < len(rows) - 1 else ' \\'
        lines.append('    "' + ', '.join(f'{value:.3f}' for value in row) + '"' + end)
    lines.append('  );')
    lines.append('}')
    return lines


def grid(merged, indexes, kind, pin, clock, edge, scale=1.0, offset=0.0):
    second = 'data_slew' if kind in ('setup', 'hold') else 'load'
    rows = []
    for clock_slew in indexes['clock_slew']:
        row = []
        for step in range(len(indexes[second])):
            key = (kind, pin, clock, edge, clock_slew, step)
            if key not in merged:
                return None
            row.append(merged[key] * scale + offset)
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--skeleton', required=True)
    parser.add_argument('--library', required=True)
    parser.add_argument('--late-derate', type=float, required=True)
    parser.add_argument('--early-derate', type=float, required=True)
    parser.add_argument('--margin-ps', type=float, default=0.0)
    parser.add_argument('--out', required=True)
    parser.add_argument('raw', nargs='+')
    options = parser.parse_args()

    try:
        with open(options.skeleton) as handle:
            skeleton = parse(handle.read())
    except OSError as error:
        fail(f"{options.skeleton}: {error.strerror}")
    libraries = skeleton.groups('library')
    if len(libraries) != 1 or len(libraries[0].groups('cell')) != 1:
        fail(f"{options.skeleton}: expected one library with one cell")
    library = libraries[0]
    cell = library.groups('cell')[0]
    indexes, merged = read_raw(options.raw)
    arcs = sorted({(key[1], key[2]) for key in merged})
    measured_pins = {pin for pin, _ in arcs}

    def timing_groups(pin):
        lines = []
        for clock in sorted({clock for name, clock in arcs if name == pin}):
            for check, timing_type in (('setup', 'setup_rising'), ('hold', 'hold_rising')):
                tables = []
                for edge in ('rise', 'fall'):
                    rows = grid(merged, indexes, check, pin, clock, edge, offset=options.margin_ps)
                    if rows:
                        tables += table(f'{edge}_constraint', 'port_check', rows, indexes, 'data_slew')
                if tables:
                    lines += ['timing() {', f'  related_pin : "{clock}";', f'  timing_type : {timing_type};']
                    lines += ['  ' + line for line in tables] + ['}']
            for kind, derate, sign in (('late', options.late_derate, 1), ('early', options.early_derate, -1)):
                tables = []
                for edge in ('rise', 'fall'):
                    rows = grid(merged, indexes, kind, pin, clock, edge, 1.0 / derate, sign * options.margin_ps)
                    slews = grid(merged, indexes, f'{kind}_slew', pin, clock, edge)
                    if rows and slews:
                        tables += table(f'cell_{edge}', 'port_delay', rows, indexes, 'load')
                        tables += table(f'{edge}_transition', 'port_delay', slews, indexes, 'load')
                if tables:
                    lines += ['timing() {', f'  related_pin : "{clock}";', '  timing_type : rising_edge;',
                              f'  sdf_cond : "{kind}";']
                    lines += ['  ' + line for line in tables] + ['}']
        return lines

    def write_pin(group, indent, out):
        pad = '  ' * indent
        name = group.args[0].strip('"')
        out.append(f'{pad}pin ({group.args[0]}) {{')
        for item in group.items:
            if isinstance(item, tuple):
                out.append(f'{pad}  {item[0]} : {item[1]};' if item[2] == 'simple' else f'{pad}  {item[0]} ({", ".join(item[1])});')
        if group.attr('direction') == 'input' and (group.attr('clock') == 'true' or name in measured_pins):
            # A driver sees less than the pin's total capacitance, because the
            # level's own wiring shields part of it, so an early analysis
            # takes none of it and a late one all of it.
            capacitance = group.attr('capacitance')
            out.append(f'{pad}  rise_capacitance_range (0, {capacitance});')
            out.append(f'{pad}  fall_capacitance_range (0, {capacitance});')
        if group.attr('clock') == 'true' or name not in measured_pins:
            # clock pins and supplies as written by write_timing_model
            for item in group.groups('timing'):
                write_group(item, indent + 1, out)
        else:
            out += [f'{pad}  {line}' for line in timing_groups(name)]
        out.append(f'{pad}}}')

    def write_model(path, library_name):
        out = [
            '/* Timing model of %s at %s, written by scripts/timing_model.py (generated file).' % (
                cell.args[0].strip('"'), library_name),
            '   Arcs from flat timing of the final netlist and parasitics (scripts/characterise.tcl),',
            '   pins, capacitances and clock tree arcs from write_timing_model. Checks hold the',
            '   derates. Each output has a late and an early delay arc, each over the derate',
            '   of its side, which the reading analysis applies again. An input\'s load',
            '   ranges from none to its total capacitance.%s */' % (
                f' Checks and late arcs carry {options.margin_ps:g} ps more, early arcs {options.margin_ps:g} ps less.'
                if options.margin_ps else ''),
            f'library ({library_name}) {{',
        ]
        for item in library.items:
            if isinstance(item, tuple):
                if item[0] == 'comment':
                    out.append('  comment : "written by scripts/timing_model.py from flat timing";')
                elif item[2] == 'simple':
                    out.append(f'  {item[0]} : {item[1]};')
                else:
                    out.append(f'  {item[0]} ({", ".join(item[1])});')
        for name, variables, second in (('port_check', ('related_pin_transition', 'constrained_pin_transition'), 'data_slew'),
                                        ('port_delay', ('input_net_transition', 'total_output_net_capacitance'), 'load')):
            out.append(f'  lu_table_template ({name}) {{')
            out.append(f'    variable_1 : {variables[0]};')
            out.append(f'    variable_2 : {variables[1]};')
            out.append('    index_1("' + ', '.join(f'{value:g}' for value in indexes['clock_slew']) + '");')
            out.append('    index_2("' + ', '.join(f'{value:g}' for value in indexes[second]) + '");')
            out.append('  }')
        for item in library.groups('type'):
            write_group(item, 1, out)
        out.append(f'  cell ({cell.args[0]}) {{')
        for item in cell.items:
            if isinstance(item, tuple):
                out.append(f'    {item[0]} : {item[1]};')
            elif item.name == 'pin':
                write_pin(item, 2, out)
            elif item.name == 'bus':
                out.append(f'    bus ({item.args[0]}) {{')
                for member in item.items:
                    if isinstance(member, tuple):
                        out.append(f'      {member[0]} : {member[1]};')
                    elif member.name == 'pin':
                        write_pin(member, 3, out)
                    else:
                        write_group(member, 3, out)
                out.append('    }')
            else:
                write_group(item, 2, out)
        out.append('  }')
        out.append('}')
        with open(path, 'w') as handle:
            handle.write('\n'.join(out) + '\n')

    skeleton_pins = set()
    for item in cell.items:
        if isinstance(item, Group) and item.name == 'pin':
            skeleton_pins.add(item.args[0].strip('"'))
        elif isinstance(item, Group) and item.name == 'bus':
            skeleton_pins |= {member.args[0].strip('"') for member in item.groups('pin')}
    unknown = measured_pins - skeleton_pins
    if unknown:
        fail(f"pins measured but not in {options.skeleton}: {' '.join(sorted(unknown)[:5])}")

    write_model(options.out, options.library)
    print(f"timing_model: {len(arcs)} pin and clock pairs from {len(options.raw)} files written to {options.out}")


if __name__ == '__main__':
    main()
