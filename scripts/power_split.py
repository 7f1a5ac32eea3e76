#!/usr/bin/env python3
"""Power split of a level's power runs: power_split.py LABEL=FOLDER ...

Each folder is a sign-off run with --only power. The split is the power
check's own figures (clock, sequential, combinational, leakage, macros);
the hold buffers are the instances whose names start with 'hold'."""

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
    count, power = 0, 0.0
    with table.open() as handle:
        for entry in csv.DictReader(handle, delimiter="\t"):
            if entry["instance"].startswith("hold"):
                count += 1
                power += float(entry["total_w"]) * 1e3
    row["hold buffers"] = count
    row["hold buffer power"] = power
    return row


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        sys.exit(__doc__)
    columns = [argument.split("=", 1) for argument in sys.argv[1:]]
    rows = {label: read(folder) for label, folder in columns}
    labels = [label for label, _ in FIGURES] + ["hold buffers", "hold buffer power"]
    print(f"{'mW':24}" + "".join(f"{label:>14}" for label, _ in columns))
    for label in labels:
        cells = []
        for column, _ in columns:
            value = rows[column][label]
            cells.append(f"{value:14d}" if isinstance(value, int) else f"{value:14.3f}")
        print(f"{label:24}" + "".join(cells))


if __name__ == "__main__":
    main()
