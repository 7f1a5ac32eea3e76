#!/usr/bin/env python3
"""Hand-off parasitics from a level's sign-off run, and the check of the
hand-off files against that run's worst slacks:
handoff_spef_check.py source --run RUN --def FINAL.def --spef ROLE=OUT.spef ... --liberty-dir DIR
handoff_spef_check.py compare --run RUN --label L --tolerance PS --worst MODE_ROLE=FILE ... [--corners ROLE ...] [--def FINAL.def]
handoff_spef_check.py scale IN.spef --factor F --out OUT.spef"""

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path


class CheckError(Exception):
    pass


SIDES = {"max": "setup", "min": "hold"}


# SIGN-OFF RUN
def read_report(run):
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"{path}: {error}") from None
    for key in ("verdict", "not_run", "figures", "checks", "inputs"):
        if key not in report:
            raise CheckError(f"{path} has no '{key}'")
    return report


def corner_roles(run):
    """Sign-off's corner name for each role (slow, typical, fast), read from
    the settings of its own timing runs."""
    roles = {}
    scripts = sorted(run.glob("timing/*/*/sta.tcl"))
    if not scripts:
        raise CheckError(f"{run} holds no timing run (timing/MODE/CORNER/sta.tcl)")
    for script in scripts:
        found = re.search(r'"SIGNOFF_CORNER" "([^"]+)" "SIGNOFF_ROLE" "([^"]+)"', script.read_text())
        if not found:
            raise CheckError(f"{script} names no corner and role")
        corner, role = found.groups()
        if roles.setdefault(role, corner) != corner:
            raise CheckError(f"{run} gives the role {role} to {roles[role]} and {corner}")
    return roles


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def judged_layout(report, run, def_file):
    judged = [value for key, value in report["inputs"].items() if Path(key) == def_file]
    if not judged:
        raise CheckError(f"{run} did not read {def_file}")
    if judged[0] != digest(def_file):
        raise CheckError(f"{def_file} has changed since {run} judged it")


def source(args):
    report = read_report(args.run)
    if report["not_run"]:
        raise CheckError(f"{args.run} is not a whole run: {', '.join(report['not_run'])} not run")
    if report["verdict"] not in ("PASS", "OPEN"):
        raise CheckError(f"{args.run} ended in SIGNOFF {report['verdict']}")
    parasitics = report["checks"].get("parasitics", {}).get("status")
    if parasitics != "pass":
        raise CheckError(f"the parasitics check of {args.run} is '{parasitics}'")

    # The run must have judged this layout, or its wires belong to another one.
    judged_layout(report, args.run, args.def_file)

    roles = corner_roles(args.run)
    copy_liberty(args.run, args.liberty_dir)
    for text in args.spef:
        role, _, target = text.partition("=")
        if role not in roles or not target:
            raise CheckError(f"unreadable --spef '{text}'; sign-off's roles are {', '.join(sorted(roles))}")
        spef = args.run / "parasitics" / f"{roles[role]}.spef"
        if not spef.is_file():
            raise CheckError(f"{spef} is missing")
        Path(target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(spef, target)
        print(f"{target}: {spef} ({role}), SIGNOFF {report['verdict']} on {args.def_file}")
    return 0


def copy_liberty(run, folder):
    """Copies the Liberty files that sign-off read from its own folder rather
    than the kit's, with a list of what each changes in the kit's file."""
    copies = {}
    for script in sorted(run.glob("timing/*/*/sta.tcl")):
        found = re.search(r"set ::so::libs \[list (.*)\]", script.read_text())
        if not found:
            raise CheckError(f"{script} names no Liberty files")
        for path in map(Path, re.findall(r'"([^"]+)"', found.group(1))):
            if run.resolve() in path.parents:
                kit = Path("/") / path.relative_to(next(parent for parent in path.parents if parent.name == "liberty"))
                if copies.setdefault(path.name, (path, kit)) != (path, kit):
                    raise CheckError(f"{run} reads two files named {path.name}")
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["file\tsign-off's copy\tkit's file\tchanged lines"]
    for name, (path, kit) in sorted(copies.items()):
        ours, theirs = path.read_text().splitlines(), kit.read_text().splitlines()
        if len(ours) != len(theirs):
            raise CheckError(f"{path} has {len(ours)} lines, the kit's {kit} {len(theirs)}")
        changed = {}
        for old, new in zip(theirs, ours):
            if old != new:
                key = f"'{old.strip()}' to '{new.strip()}'"
                changed[key] = changed.get(key, 0) + 1
        shutil.copyfile(path, folder / name)
        lines.append(f"{name}\t{path}\t{kit}\t" + "; ".join(f"{count} x {key}" for key, count in changed.items()))
    (folder / "files.tsv").write_text("\n".join(lines) + "\n")
    print(f"{folder}: {len(copies)} Liberty files as sign-off reads them")


# WORST SLACKS AGAINST SIGN-OFF'S
def read_worst(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["side", "slack_ps", "startpoint", "endpoint"]:
        raise CheckError(f"{path} has no header line")
    worst = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in SIDES:
            raise CheckError(f"{path}:{number}: unreadable line '{line}'")
        try:
            worst[SIDES[fields[0]]] = (float(fields[1]), fields[2], fields[3])
        except ValueError:
            raise CheckError(f"{path}:{number}: unreadable slack '{fields[1]}'") from None
    if set(worst) != set(SIDES.values()):
        raise CheckError(f"{path} lacks the {' and '.join(sorted(set(SIDES.values()) - set(worst)))} slack")
    return worst


def compare(args):
    report = read_report(args.run)
    # A grade's run is compared with hand-off files written from another run,
    # which must have judged the same layout.
    if args.def_file:
        judged_layout(report, args.run, args.def_file)
    roles = corner_roles(args.run)
    figures = {}
    for name, figure in report["figures"].items():
        found = re.fullmatch(r"(setup|hold)_slack_([A-Za-z0-9]+)_([A-Za-z0-9]+)_ns", name)
        if found:
            value = figure["value"] if isinstance(figure, dict) else figure
            figures[(found.group(2), found.group(3), found.group(1))] = 1000 * float(value)
    if not figures:
        raise CheckError(f"{args.run}/report.json has no setup_slack_MODE_CORNER_ns figure")

    measured = {}
    for text in args.worst:
        stem, _, path = text.partition("=")
        mode, _, role = stem.rpartition("_")
        if not mode or role not in roles or not path:
            raise CheckError(f"unreadable --worst '{text}'; sign-off's roles are {', '.join(sorted(roles))}")
        for check, entry in read_worst(path).items():
            measured[(mode, roles[role], check)] = (role, *entry)

    faults = []
    wanted = {key for key in figures if not args.corners or key[1] in {roles[role] for role in args.corners}}
    for key in sorted(wanted - set(measured)):
        faults.append(f"sign-off's {key[2]} slack of {key[0]} {key[1]} was not timed with the hand-off files")
    for key in sorted(set(measured) - set(figures)):
        faults.append(f"{key[0]} {key[1]} was timed, but sign-off gives no {key[2]} slack for it")

    print(f"{args.label}: worst slack with the hand-off files against {args.run} (SIGNOFF {report['verdict']}), "
          f"tolerance {args.tolerance:g} ps")
    print(f"  {'mode':6} {'corner':12} {'check':5} {'sign-off':>9} {'hand-off':>9} {'diff':>7}  endpoint")
    largest = 0.0
    order = [roles[role] for role in ("slow", "typical", "fast") if role in roles]
    for key in sorted(wanted & set(measured), key=lambda key: (key[0], order.index(key[1]), key[2] == "hold")):
        mode, corner, check = key
        role, slack, start, end = measured[key]
        difference = slack - figures[key]
        largest = max(largest, abs(difference))
        print(f"  {mode:6} {corner + ' ' + role:12} {check:5} {figures[key]:9.2f} {slack:9.2f} {difference:+7.3f}  {end}")
        if abs(difference) > args.tolerance:
            faults.append(f"{mode} {corner} {check}: {slack:.2f} ps with the hand-off files, {figures[key]:.2f} at "
                          f"sign-off, {difference:+.2f} ps against a tolerance of {args.tolerance:g}")
    print(f"  largest difference {largest:.2f} ps over {len(wanted & set(measured))} slacks")
    for fault in faults:
        print(f"  {fault}")
    print("SPEF CHECK " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# SCALED COPY
def scale(args):
    """Every capacitance of the file, to ground and coupling, and each net's
    total, times the factor."""
    def times(value):
        return f"{float(value) * args.factor:.6g}"

    section = None
    scaled = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError(f"unreadable net line '{line.strip()}'")
                line = f"{fields[0]} {fields[1]} {times(fields[2])}\n"
                section = None
            elif line.startswith("*"):
                section = line.split()[0]
            elif section == "*CAP" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise CheckError(f"unreadable capacitance line '{line.strip()}'")
                line = " ".join(fields[:-1] + [times(fields[-1])]) + "\n"
                scaled += 1
            target.write(line)
    if not scaled:
        raise CheckError(f"{args.spef} holds no capacitance")
    print(f"{args.out}: {scaled} capacitances of {args.spef} times {args.factor:g}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    copy = commands.add_parser("source")
    copy.add_argument("--run", required=True, type=Path)
    copy.add_argument("--def", dest="def_file", required=True, type=Path)
    copy.add_argument("--spef", required=True, action="append", help="ROLE=FILE")
    copy.add_argument("--liberty-dir", required=True, type=Path)
    check = commands.add_parser("compare")
    check.add_argument("--run", required=True, type=Path)
    check.add_argument("--label", required=True)
    check.add_argument("--tolerance", required=True, type=float)
    check.add_argument("--worst", required=True, action="append", help="MODE_ROLE=FILE")
    check.add_argument("--corners", nargs="+", help="judge these roles alone")
    check.add_argument("--def", dest="def_file", type=Path, help="the layout that the run must have judged")
    scaled = commands.add_parser("scale")
    scaled.add_argument("spef", type=Path)
    scaled.add_argument("--factor", required=True, type=float)
    scaled.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    action = {"source": source, "compare": compare, "scale": scale}[args.command]
    try:
        return action(args)
    except (CheckError, OSError) as error:
        print(f"handoff_spef_check.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
