#!/usr/bin/env python3
"""Checks of the hand-off views against the layout:
handoff_check.py sdc --signoff A.tsv --handoff B.tsv --label L [--tolerance PS]
handoff_check.py budgets --config signoff/LEVEL.toml --mode M --sdc HANDOFF.sdc --arrivals ARRIVALS.tsv
handoff_check.py model --flat A.tsv --model B.tsv --label L --tolerance PS [--class NAME=PATTERN,...]"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import handoff_sdc


class CheckError(Exception):
    pass


CHECKS = ("setup", "hold")


# PORT SLACK TABLES
def read_slacks(path):
    """{port: (direction, {setup: ps or None, hold: ps or None})}"""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ps", "hold_ps"]:
        raise CheckError(f"{path} has no header line")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        slacks = {}
        for check, value in zip(CHECKS, fields[2:]):
            try:
                slacks[check] = None if value == "none" else float(value)
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable slack '{value}'") from None
        table[fields[0]] = (fields[1], slacks)
    if not table:
        raise CheckError(f"{path} lists no port")
    return table


def pair_up(first, second, first_name, second_name):
    """Rows of (port, direction, check, first ps, second ps) for ports timed on
    both sides; a port or path on one side only is a fault."""
    faults, rows = [], []
    for port in sorted(set(first) - set(second)):
        faults.append(f"{port} is in the {first_name} table only")
    for port in sorted(set(second) - set(first)):
        faults.append(f"{port} is in the {second_name} table only")
    for port in sorted(set(first) & set(second)):
        direction, one = first[port]
        other_direction, other = second[port]
        if direction != other_direction:
            faults.append(f"{port} is an {direction} in the {first_name} table and an {other_direction} in the other")
            continue
        for check in CHECKS:
            if (one[check] is None) != (other[check] is None):
                timed = first_name if one[check] is not None else second_name
                faults.append(f"{port} has a {check} path in the {timed} timing only")
            elif one[check] is not None:
                rows.append((port, direction, check, one[check], other[check]))
    return faults, rows


def classify(port, classes):
    for name, patterns in classes:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


# HAND-OFF CONSTRAINTS
def compare_constraints(args):
    faults, rows = pair_up(read_slacks(args.signoff), read_slacks(args.handoff), "sign-off", "hand-off")
    if not rows:
        faults.append("no port has a timed path")
    worst = {}
    for port, direction, check, signoff, handoff in rows:
        difference = handoff - signoff
        key = (direction, check)
        if key not in worst or abs(difference) > abs(worst[key][1]):
            worst[key] = (port, difference)
        if abs(difference) > args.tolerance:
            faults.append(f"{port} {check}: {handoff:.2f} ps with the hand-off constraints, {signoff:.2f} with "
                          f"the constraints as sign-off reads them")
    print(f"{args.label}: {len(rows)} port slacks, hand-off less sign-off constraints, tolerance {args.tolerance:g} ps")
    for (direction, check), (port, difference) in sorted(worst.items()):
        print(f"  {direction:6} {check:5} largest difference {difference:+7.2f} ps at {port}")
    return report(faults, "HAND-OFF CONSTRAINTS")


# BUDGETS AGAINST THE SIGN-OFF CONFIGURATION
def port_entries(config_path, mode):
    """The [[timing.port]] entries of the configuration and the files it includes."""
    entries = []
    seen = set()

    def read(path):
        if path in seen:
            return
        seen.add(path)
        try:
            data = tomllib.loads(Path(path).read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"{path}: {error}") from None
        included = data.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            read(name)
        for entry in data.get("timing", {}).get("port", []):
            if mode in entry.get("modes", [mode]):
                names = entry["name"]
                entries.append(dict(entry, name=[names] if isinstance(names, str) else names, source=path))

    read(str(config_path))
    if not entries:
        raise CheckError(f"{config_path} has no [[timing.port]] entry for the mode {mode}")
    return entries


def sdc_ports(path, references):
    """Budgets back from the plain delays, with each port's driving cell and load."""
    budgets, drivers, loads = {}, {}, {}
    means = {}
    for clock, early, late in references.values():
        if means.setdefault(clock, (early, late)) != (early, late):
            raise CheckError(f"{clock} has two reference registers with different arrivals")
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
        if line.startswith(("set_input_delay", "set_output_delay")):
            words = line.split()
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            side = "max" if " -max" in line else "min" if " -min" in line else None
            if not clock or not side or len(ports) != 1 or clock.group(1) not in means:
                raise CheckError(f"{path}:{number}: unreadable port delay '{line}'")
            early, late = means[clock.group(1)]
            arrival = late if side == "max" else early
            value = float(words[1])
            if words[0] == "set_input_delay":
                budget = value - arrival
                kind = "input"
            else:
                budget = value + arrival
                kind = "output"
            budgets.setdefault(ports[0], {})[(kind, side)] = budget
        elif line.startswith("set_driving_cell"):
            cell = re.search(r"-lib_cell (\S+)", line)
            for port in ports:
                drivers[port] = cell.group(1) if cell else None
        elif line.startswith("set_load"):
            for port in ports:
                loads[port] = float(re.search(r"set_load (?:-pin_load )?(\S+)", line).group(1))
    return budgets, drivers, loads


def check_budgets(args):
    means, references = handoff_sdc.read_arrivals(args.arrivals)
    budgets, drivers, loads = sdc_ports(args.sdc, references)
    faults = []
    checked = 0
    for entry in port_entries(args.config, args.mode):
        matched = sorted({port for port in set(budgets) | set(drivers) | set(loads)
                          if any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"])})
        if not matched and not entry.get("optional"):
            faults.append(f"{entry['source']}: the entry {entry['name']} names no port of the constraints")
        for port in matched:
            checked += 1
            for kind in ("input", "output"):
                limits = entry.get(f"{kind}_ns")
                if limits is None or not any(key[0] == kind for key in budgets.get(port, {})):
                    continue
                found = budgets[port]
                low, high = found.get((kind, "min")), found.get((kind, "max"))
                if low is None or low > 1000 * limits[0] + 0.01:
                    faults.append(f"{port}: {kind} -min budget {low} ps, at most {1000 * limits[0]:g} allowed")
                if high is None or high < 1000 * limits[1] - 0.01:
                    faults.append(f"{port}: {kind} -max budget {high} ps, at least {1000 * limits[1]:g} needed")
            # A driver counts at inputs and a load at outputs.
            is_input = port in drivers or any(kind == "input" for kind, _ in budgets.get(port, {}))
            if "driver" in entry and is_input and drivers.get(port) != entry["driver"]:
                faults.append(f"{port}: driven by {drivers.get(port)}, the entry names {entry['driver']}")
            wrong_load = port not in loads or abs(loads[port] - entry.get("load_ff", 0)) > 1e-6
            if "load_ff" in entry and not is_input and wrong_load:
                faults.append(f"{port}: load {loads.get(port)} fF, the entry gives {entry['load_ff']}")
    print(f"{args.sdc}: {len(budgets)} ports with budgets, {checked} port matches of the [[timing.port]] entries "
          f"for {args.mode}, mean arrivals {', '.join(f'{clock} {value:.1f} ps' for clock, value in means.items())}")
    return report(faults, "PORT BUDGETS")


# MODEL AGAINST FLAT TIMING
def compare_model(args):
    classes = []
    for text in args.port_class:
        name, _, patterns = text.partition("=")
        if not patterns:
            raise CheckError(f"unreadable class '{text}', expected NAME=PATTERN,...")
        classes.append((name, patterns.split(",")))
    faults, rows = pair_up(read_slacks(args.flat), read_slacks(args.model), "flat", "model")
    if not rows:
        faults.append("no port has a timed path")

    groups = {}
    for port, direction, check, flat, model in rows:
        difference = model - flat
        key = (classify(port, classes), direction, check)
        group = groups.setdefault(key, {"count": 0, "worst": None})
        group["count"] += 1
        if group["worst"] is None or abs(difference) > abs(group["worst"][1]):
            group["worst"] = (port, difference, flat, model)
        if abs(difference) > args.tolerance:
            faults.append(f"{port} {check}: {model:.2f} ps through the model, {flat:.2f} flat, "
                          f"{difference:+.2f} ps against a tolerance of {args.tolerance:g}")

    print(f"{args.label}: {len(rows)} port slacks, model less flat, tolerance {args.tolerance:g} ps")
    print(f"  {'class':16} {'dir':6} {'check':5} {'ports':>5} {'largest ps':>10}  port (flat, model ps)")
    for (name, direction, check), group in sorted(groups.items()):
        port, difference, flat, model = group["worst"]
        print(f"  {name:16} {direction:6} {check:5} {group['count']:5} {difference:+10.2f}  "
              f"{port} ({flat:.2f}, {model:.2f})")
    return report(faults, "MODEL CHECK")


def report(faults, title):
    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    print(f"{title} " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    constraints = commands.add_parser("sdc")
    constraints.add_argument("--signoff", required=True, type=Path)
    constraints.add_argument("--handoff", required=True, type=Path)
    constraints.add_argument("--label", required=True)
    constraints.add_argument("--tolerance", type=float, default=0.5)
    budgets = commands.add_parser("budgets")
    budgets.add_argument("--config", required=True, type=Path)
    budgets.add_argument("--mode", required=True)
    budgets.add_argument("--sdc", required=True, type=Path)
    budgets.add_argument("--arrivals", required=True, type=Path)
    model = commands.add_parser("model")
    model.add_argument("--flat", required=True, type=Path)
    model.add_argument("--model", required=True, type=Path)
    model.add_argument("--label", required=True)
    model.add_argument("--tolerance", required=True, type=float)
    model.add_argument("--class", dest="port_class", action="append", default=[])
    args = parser.parse_args()
    action = {"sdc": compare_constraints, "budgets": check_budgets, "model": compare_model}[args.command]
    try:
        return action(args)
    except (CheckError, handoff_sdc.SdcError, OSError) as error:
        print(f"handoff_check.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
