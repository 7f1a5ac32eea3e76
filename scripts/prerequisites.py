#!/usr/bin/env python3
import argparse
import ast
import json
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

# Imports are tried in the interpreter itself, and anything a module prints on
# import goes to stderr, so that stdout holds the one result line alone.
PROBE = """
import importlib, json, sys
results = {}
sys.stdout = sys.stderr
for name in sys.argv[1:]:
    try:
        importlib.import_module(name)
        results[name] = ""
    except BaseException as error:
        results[name] = f"{type(error).__name__}: {error}"
sys.stdout = sys.__stdout__
print(json.dumps({"version": sys.version.split()[0], "modules": results}))
"""
PROBE_SECONDS = 120


class Missing(Exception):
    pass


def imported_modules(path):
    try:
        tree = ast.parse(path.read_text(), filename=str(path))
    except (OSError, SyntaxError, ValueError) as error:
        raise Missing(f"cannot read the imports of {path}: {error}")
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            for alias in node.names:
                yield alias.name
        elif isinstance(node, ast.ImportFrom) and node.level == 0:
            yield node.module


def modules_by_source(sources, local):
    needed = {}
    for source in sources:
        for name in imported_modules(source):
            if name.split(".")[0] not in local:
                needed.setdefault(name, []).append(str(source))
    return needed


def probe(command, modules):
    try:
        result = subprocess.run([*command, "-c", PROBE, *sorted(modules)], capture_output=True, text=True,
                                timeout=PROBE_SECONDS)
    except OSError as error:
        raise Missing(f"no interpreter {command[0]} ({error.strerror})")
    except subprocess.TimeoutExpired:
        raise Missing(f"{shlex.join(command)} gave no answer in {PROBE_SECONDS} s")
    lines = result.stdout.splitlines()
    try:
        answer = json.loads(lines[0]) if len(lines) == 1 else None
        version, found = answer["version"], answer["modules"]
    except (ValueError, TypeError, KeyError):
        answer = None
    if result.returncode != 0 or answer is None or set(found) != set(modules):
        tail = (result.stderr.strip().splitlines() or ["no output"])[-1]
        raise Missing(f"{shlex.join(command)} ended with exit {result.returncode} and no readable answer ({tail})")
    return version, found


def check_interpreter(label, command_text, sources, run_modules, local, verbose):
    command = shlex.split(command_text)
    if not command:
        return [f"{label} names no interpreter"]
    try:
        needed = modules_by_source(sources, local)
        for name in run_modules:
            needed.setdefault(name, []).append(f"-m {name}")
        version, found = probe(command, needed)
    except Missing as error:
        return [f"{label}: {error}"]
    problems = []
    for name in sorted(needed):
        if found[name]:
            users = ", ".join(sorted(set(needed[name])))
            problems.append(f"missing module under {label} ({command_text}): {name}, needed by {users} ({found[name]})")
    print(f"{label} ({command_text}, Python {version}): {len(needed) - len(problems)} of {len(needed)} modules found")
    if verbose:
        print("  " + " ".join(sorted(name for name in needed if not found[name])))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the programs, folders and Python modules that the flow needs.")
    parser.add_argument("--programs", nargs="+", default=[])
    parser.add_argument("--folders", nargs="+", default=[])
    parser.add_argument("--python", nargs="+", action="append", default=[], metavar=("LABEL=COMMAND", "SOURCE"),
                        help="an interpreter, the Python files that run under it and the modules it runs with -m")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    problems = []

    # PROGRAMS
    found_programs = []
    for program in args.programs:
        if shutil.which(program):
            found_programs.append(program)
        else:
            problems.append(f"missing program: {program}")
    print(f"programs: {len(found_programs)} of {len(args.programs)} found")
    if args.verbose:
        print("  " + " ".join(f"{program}={shutil.which(program)}" for program in found_programs))

    # FOLDERS
    for folder in args.folders:
        if not Path(folder).is_dir():
            problems.append(f"missing folder: {folder}")

    # MODULES
    # An entry that does not end in .py is a module run with -m.
    groups = []
    for group in args.python:
        label, _, command_text = group[0].partition("=")
        sources = [Path(entry) for entry in group[1:] if entry.endswith(".py")]
        run_modules = [entry for entry in group[1:] if not entry.endswith(".py")]
        for source in sources:
            if not source.is_file():
                problems.append(f"{label}: no file {source}")
        groups.append((label, command_text, [source for source in sources if source.is_file()], run_modules))

    # A module that lies beside any of the listed files is the project's own.
    local = {path.stem for group in groups for source in group[2] for path in source.parent.glob("*.py")}
    for label, command_text, sources, run_modules in groups:
        if not sources and not run_modules:
            problems.append(f"{label}: no Python files or modules given")
            continue
        problems += check_interpreter(label, command_text, sources, run_modules, local, args.verbose)

    for problem in problems:
        print(problem)
    print("PREREQUISITES FAIL" if problems else "PREREQUISITES PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
