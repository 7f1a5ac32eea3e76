#!/usr/bin/env python3
"""Power split of a level's power runs: power_split.py LABEL=FOLDER ...

Each folder is a sign-off run with --only power. The split is the power
check's own figures (clock, sequential, combinational, leakage, macros);
the instance table adds the count and power of the clock buffers, clock
gates, hold buffers and spare cells."""

import csv
import json
import sys
from pathlib import Path

FIGURES = (
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("logic", "combinational_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("macros (SRAMs, tiles)", "macro_power_mw"),
    ("total", "power_mw"),
)


# Instance groups by the names that the flow gives them. Spare cells are
# counted by their leakage alone, in uW, since their inputs are tied.
GROUPS = (
    ("clock buffers", lambda entry: entry["instance"].startswith("clkbuf"), "total_w", "mW", 1e3),
    ("clock gates", lambda entry: entry["cell"].startswith("ICG"), "total_w", "mW", 1e3),
    ("hold buffers", lambda entry: entry["instance"].startswith("hold"), "total_w", "mW", 1e3),
    ("spare cells", lambda entry: entry["instance"].startswith("spare"), "leakage_w", "uW", 1e6),
)


def read(folder):
    folder = Path(folder)
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            sys.exit(f"power_split: {path} does not exist")
    figures = json.loads(report.read_text()).get("figures", {})
    row = {}
    for label, name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            sys.exit(f"power_split: {report} has no figure {name}")
        row[label] = float(figures[name])
    for name, *_ in GROUPS:
        row[name] = 0
    with table.open() as handle:
        for entry in csv.DictReader(handle, delimiter="\t"):
            for name, match, column, unit, scale in GROUPS:
                if match(entry):
                    row[name] += 1
                    row[f"{name} {unit}"] = row.get(f"{name} {unit}", 0.0) + float(entry[column]) * scale
    if not row["clock buffers"]:
        sys.exit(f"power_split: {table} lists no clock buffer")
    for name, _, _, unit, _ in GROUPS:
        row.setdefault(f"{name} {unit}", 0.0)
    return row


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        sys.exit(__doc__)
    columns = [argument.split("=", 1) for argument in sys.argv[1:]]
    rows = {label: read(folder) for label, folder in columns}
    labels = [label for label, _ in FIGURES] + [label for name, _, _, unit, _ in GROUPS for label in (name, f"{name} {unit}")]
    print(f"{'mW':24}" + "".join(f"{label:>14}" for label, _ in columns))
    for label in labels:
        cells = []
        for column, _ in columns:
            value = rows[column][label]
            cells.append(f"{value:14d}" if isinstance(value, int) else f"{value:14.3f}")
        print(f"{label:24}" + "".join(cells))


if __name__ == "__main__":
    main()
