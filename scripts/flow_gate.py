#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            raise ValueError(f"{path}: cannot read line '{line}'")
        figures[parts[0]] = float(parts[1])
    return figures


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def listed(pending, level, check):
    return f"{level}:{check}" in pending or f"{level}:*" in pending


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return text, units, die


def unrouted_nets(text):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("the DEF has no NETS section")
    unrouted = []
    for net in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = net.split()[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", net.split("+")[0])
        if len(pins) >= 2 and "ROUTED" not in net:
            unrouted.append(name)
    return unrouted


def macro_faults(text, die, macros):
    faults = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return ["the DEF has no COMPONENTS section"]
    for entry in re.split(r"\n\s*- ", section.group(1))[1:]:
        fields = entry.split()
        name, master = fields[0], fields[1]
        if master not in macros:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            faults.append(f"macro {name} ({master}) is not placed")
            continue
        x, y = int(place.group(2)), int(place.group(3))
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            faults.append(f"macro {name} lies outside the die at ({x}, {y})")
    return faults


def supply_faults(text):
    faults = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        return ["the DEF has no SPECIALNETS section"]
    for supply in ("VDD", "VSS"):
        entry = re.search(rf"^\s*- {supply} (.*?);\s*$", section.group(1), re.S | re.M)
        if not entry:
            faults.append(f"supply net {supply} is missing")
            continue
        if f"( * {supply} )" not in entry.group(1):
            faults.append(f"supply net {supply} does not connect every cell's {supply} pin")
        if "ROUTED" not in entry.group(1):
            faults.append(f"supply net {supply} has no wires")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold a level's last flow stage to the routing and timing gates.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--macros", default="", help="macro masters, separated by spaces")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    build = Path("build") / args.level
    summary_path = build / "reports" / f"{args.stage}.summary"
    def_path = build / f"{args.stage}.def"
    for path in (summary_path, def_path):
        if not path.exists():
            print(f"flow_gate: FAIL {args.level}: {path} is missing")
            return 1

    pending = read_pending(Path(args.pending))
    figures = read_summary(summary_path)
    faults = []
    for key in ("setup_wns_ps", "hold_wns_ps", "router_markers"):
        if key not in figures:
            faults.append(f"{summary_path} has no {key}")
    if not faults:
        if figures["setup_wns_ps"] < 0 and not listed(pending, args.level, "slack"):
            faults.append(f"setup WNS {figures['setup_wns_ps']} ps")
        if figures["hold_wns_ps"] < 0 and not listed(pending, args.level, "slack"):
            faults.append(f"hold WNS {figures['hold_wns_ps']} ps")
        if figures["router_markers"] > 0 and not listed(pending, args.level, "routing"):
            faults.append(f"{int(figures['router_markers'])} router markers")

    text, _, die = read_def(def_path)
    unrouted = unrouted_nets(text)
    if unrouted:
        faults.append(f"{len(unrouted)} unrouted nets, such as {unrouted[:3]}")
    faults += macro_faults(text, die, set(args.macros.split()))
    faults += supply_faults(text)

    print(f"{args.level} {args.stage}: setup {figures.get('setup_wns_ps')} ps, hold {figures.get('hold_wns_ps')} ps, "
          f"router markers {figures.get('router_markers')}, unrouted nets {len(unrouted)}")
    for fault in faults:
        print(f"flow_gate: FAIL {args.level}: {fault}")
    if faults:
        return 1
    print(f"flow_gate: PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
