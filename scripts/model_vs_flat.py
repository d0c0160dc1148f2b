#!/usr/bin/env python3
"""Compare the port slacks of iqse's hand-off timing model with flat timing.

Reads the tables that scripts/model_vs_flat.tcl writes (flat_CORNER.txt and
model_CORNER.txt in one folder, for SS and FF) and writes, for each corner
and port group, the worst setup and hold slack of each session and the
largest difference of any port bit (model less flat: positive where the
model is optimistic). The comparison is a record and judges nothing, but it
fails (status 2) on a missing table, an unparsed line, a port that only one
session has, or a port with a path in one session only.
"""

import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")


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
        ports[fields[0]] = (fields[1], values[0], values[1])
    if not ports:
        fail(f"{path} lists no port")
    return ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    if len(sys.argv) != 3:
        fail("usage: model_vs_flat.py TABLE_FOLDER REPORT")
    folder, report = Path(sys.argv[1]), Path(sys.argv[2])
    out = ["# iqse port slack: hand-off timing model against flat timing (ps)",
           "# zero external delay against clk at the port; model - flat > 0 where the model is optimistic",
           f"{'corner':6} {'group':14} {'kind':6} {'bits':>4}  {'setup flat':>10} {'model':>8} {'diff max':>8}"
           f"  {'hold flat':>10} {'model':>8} {'diff max':>8}"]
    for corner in CORNERS:
        flat = read_table(folder / f"flat_{corner}.txt")
        model = read_table(folder / f"model_{corner}.txt")
        if set(flat) != set(model):
            fail(f"{corner} ports differ: "
                     f"{sorted(set(flat) ^ set(model))[:5]}")
        groups = {}
        for port in flat:
            kind, *values = flat[port]
            _, *model_values = model[port]
            for check in range(2):
                if (values[check] is None) != (model_values[check] is None):
                    fail(f"{corner} {port} has a {('setup', 'hold')[check]} path "
                             f"in one session only")
            groups.setdefault((group_of(port), kind), []).append((values, model_values))
        for (group, kind), rows in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
            cells = []
            for check in range(2):
                pairs = [(flat_values[check], model_values[check]) for flat_values, model_values in rows
                         if flat_values[check] is not None]
                if not pairs:
                    cells += ["none", "none", "-"]
                    continue
                worst_flat = min(pair[0] for pair in pairs)
                worst_model = min(pair[1] for pair in pairs)
                differences = [pair[1] - pair[0] for pair in pairs]
                largest = max(differences, key=abs)
                cells += [f"{worst_flat:.1f}", f"{worst_model:.1f}", f"{largest:+.1f}"]
            out.append(f"{corner:6} {group:14} {kind:6} {len(rows):4}  {cells[0]:>10} {cells[1]:>8} {cells[2]:>8}"
                       f"  {cells[3]:>10} {cells[4]:>8} {cells[5]:>8}")
    report.write_text("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
