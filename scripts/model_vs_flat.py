#!/usr/bin/env python3
"""Compare the port slacks of both levels' timing models with flat timing.

Reads the tables that scripts/model_vs_flat.tcl writes into a folder,
LEVEL.SESSION.MODE.CORNER.CLOCK.CONDITION.txt, pairs each model table with
its flat one and writes, for each level, mode, corner, clock port, condition
and port group, the worst setup and hold slack of each session and the
largest and smallest difference of any bit (model less flat: positive where
the model is optimistic). A bit fails where the model is optimistic by more
than 1.0 ps, or has no path where flat timing has one, and at SS where it
is pessimistic by more than 50 ps. With several folders, each labelled, the
report gives their columns side by side and judges them all. Exits with
status 1 on a failing bit and 2 on a missing table, an unparsed line or a
port that one table lacks.

usage: model_vs_flat.py REPORT TABLE_FOLDER | REPORT LABEL=TABLE_FOLDER...
"""

import re
import sys
from pathlib import Path

OPTIMISM = 1.0
PESSIMISM_SS = 50.0
EXPECTED = {
    "partition": [(mode, corner, clock, condition) for mode in ("func", "shift") for corner in ("SS", "FF", "TT")
                  for clock in ("clk", "clk_adapt") for condition in ("sdc", "slow", "top")],
    "top": [(mode, corner, "clk", condition) for mode in ("func", "shift") for corner in ("SS", "FF", "TT")
            for condition in ("sdc", "slow")],
}


def fail(message):
    print(f"model_vs_flat: {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path):
    if not path.exists():
        fail(f"missing {path}")
    ports = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            fail(f"{path} line {number} not understood: {line!r}")
        values = []
        for field in fields[2:]:
            if field == "none":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    fail(f"{path} line {number} not understood: {line!r}")
        ports[fields[0]] = (fields[1], values)
    if not ports:
        fail(f"{path} lists no port")
    return ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare(folder, label, misses):
    """Rows keyed by level, mode, corner, clock, condition, group and kind."""
    rows_out = {}
    compared = 0
    prefix = f"{label} " if label else ""
    for level, cases in EXPECTED.items():
        for mode, corner, clock, condition in cases:
            name = f"{mode}.{corner}.{clock}.{condition}.txt"
            flat = read_table(folder / f"{level}.flat.{name}")
            model = read_table(folder / f"{level}.model.{name}")
            if set(flat) != set(model):
                fail(f"{folder}: {level} {name} ports differ: {sorted(set(flat) ^ set(model))[:5]}")
            groups = {}
            for port, (kind, values) in flat.items():
                groups.setdefault((group_of(port), kind), []).append((port, values, model[port][1]))
            for (group, kind), rows in groups.items():
                cells = []
                extra = 0
                timed = False
                for check, check_name in enumerate(("setup", "hold")):
                    pairs = []
                    for port, flat_values, model_values in rows:
                        where = f"{prefix}{level} {mode} {corner} {clock} {condition} {port} {check_name}"
                        if flat_values[check] is None:
                            extra += model_values[check] is not None
                            continue
                        if model_values[check] is None:
                            misses.append(f"{where}: no path in the model, {flat_values[check]:.1f} ps flat")
                            continue
                        difference = model_values[check] - flat_values[check]
                        pairs.append((flat_values[check], model_values[check], difference))
                        compared += 1
                        if difference > OPTIMISM:
                            misses.append(f"{where}: model {model_values[check]:.1f} ps, flat {flat_values[check]:.1f} ps, "
                                          f"optimistic by {difference:.1f} ps")
                        elif corner == "SS" and -difference > PESSIMISM_SS:
                            misses.append(f"{where}: model {model_values[check]:.1f} ps, flat {flat_values[check]:.1f} ps, "
                                          f"pessimistic by {-difference:.1f} ps")
                    if not pairs:
                        cells += ["none", "none", "-", "-"]
                        continue
                    timed = True
                    cells += [f"{min(pair[0] for pair in pairs):.1f}", f"{min(pair[1] for pair in pairs):.1f}",
                              f"{max(pair[2] for pair in pairs):+.1f}", f"{min(pair[2] for pair in pairs):+.1f}"]
                if timed or extra:
                    rows_out[(level, mode, corner, clock, condition, group, kind)] = (len(rows), cells, extra)
    if not compared:
        fail(f"{folder}: no bit compared")
    return rows_out, compared


def main():
    if len(sys.argv) < 3:
        fail("usage: model_vs_flat.py REPORT TABLE_FOLDER | REPORT LABEL=TABLE_FOLDER...")
    report = Path(sys.argv[1])
    sources = []
    for argument in sys.argv[2:]:
        label, _, folder = argument.rpartition("=")
        sources.append((label, Path(folder)))
    if len(sources) > 1 and not all(label for label, _ in sources):
        fail("label every folder when there are several")
    misses = []
    results = []
    for label, folder in sources:
        results.append(compare(folder, label, misses))
    header = f"{'level':9} {'mode':5} {'corner':6} {'clock':9} {'cond':4} {'group':17} {'kind':6} {'bits':>4}"
    for label, _ in sources:
        tag = f"{label} " if label else ""
        header += (f" | {tag + 'setup flat':>14} {'model':>8} {'diff max':>8} {'min':>7}"
                   f"  {'hold flat':>10} {'model':>8} {'diff max':>8} {'min':>7} {'extra':>5}")
    out = ["# Port slack of the timing models against flat timing (ps): zero external delay against the clock port,",
           "# model - flat > 0 where the model is optimistic; 'extra' counts bits that only the model times",
           header]
    order = {"partition": 0, "top": 1, "func": 0, "shift": 1, "SS": 0, "FF": 1, "TT": 2, "input": 0, "output": 1}
    keys = sorted({key for rows, _ in results for key in rows},
                  key=lambda key: (order[key[0]], order[key[1]], order[key[2]], key[3], key[4], order[key[6]], key[5]))
    for key in keys:
        level, mode, corner, clock, condition, group, kind = key
        bits = max(rows[key][0] for rows, _ in results if key in rows)
        line = f"{level:9} {mode:5} {corner:6} {clock:9} {condition:4} {group:17} {kind:6} {bits:4}"
        for rows, _ in results:
            _, cells, extra = rows.get(key, (0, ["-"] * 8, 0))
            line += (f" | {cells[0]:>14} {cells[1]:>8} {cells[2]:>8} {cells[3]:>7}"
                     f"  {cells[4]:>10} {cells[5]:>8} {cells[6]:>8} {cells[7]:>7} {extra:5}")
        out.append(line)
    compared = sum(count for _, count in results)
    verdict = "PASS" if not misses else "FAIL"
    out.append(f"# {compared} checks of port bits compared, {len(misses)} failing")
    out += [f"# miss: {miss}" for miss in misses[:200]]
    if len(misses) > 200:
        out.append(f"# and {len(misses) - 200} more")
    out.append(f"model_vs_flat: {verdict}")
    report.write_text("\n".join(out) + "\n")
    print("\n".join(line for line in out if not line.startswith("# miss")))
    if misses:
        print("\n".join(out[-min(len(misses), 20) - 2:-1]))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
