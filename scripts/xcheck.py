#!/usr/bin/env python3
"""Verdict of the four-state reset run of mlse_top: every control output known after reset."""

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ["in_ready", "out_valid", "out_last"] + [f"u_tile_{index}.dec_valid" for index in range(8)] + \
    ["hreadyout", "hresp"]
RESULT = re.compile(r"xcheck: (\S+) known from h?clk cycle (-?\d+), unknown in (\d+) of (\d+) cycles after reset (PASS|FAIL)")
READ = re.compile(r"xcheck: read CTRL after (\d+) wait cycles: .* (PASS|FAIL)$")


def verdict(log_path, status):
    log = Path(log_path)
    if not log.is_file():
        return [f"simulation log {log} is missing"], {}
    results, read, finished = {}, None, False
    for line in log.read_text().splitlines():
        match = RESULT.search(line)
        if match:
            name, known_from, unknown, checked, word = match.groups()
            results[name] = (int(known_from), int(unknown), int(checked), word)
        elif READ.search(line):
            read = READ.search(line).groups()
        elif "xcheck: done" in line:
            finished = True
    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status}")
    if not finished:
        failures.append("the testbench did not finish")
    for name in OUTPUTS:
        if name not in results:
            failures.append(f"{name} has no result")
            continue
        known_from, unknown, checked, word = results[name]
        if word != "PASS" or unknown != 0 or checked == 0:
            failures.append(f"{name} is unknown in {unknown} of {checked} cycles after reset")
    if read is None:
        failures.append("the read of CTRL has no result")
    elif read[1] != "PASS":
        failures.append(f"the read of CTRL failed after {read[0]} wait cycles")
    return failures, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--label", required=True, help="what was simulated, for the messages")
    arguments = parser.parse_args()
    try:
        failures, results = verdict(arguments.log, arguments.status)
    except (OSError, ValueError) as error:
        print(f"xcheck: FAIL {arguments.label}: cannot check: {error}")
        return 1
    for name in OUTPUTS:
        if name in results:
            known_from, unknown, checked, _ = results[name]
            print(f"xcheck: {arguments.label} {name} known from cycle {known_from}, "
                  f"unknown in {unknown} of {checked} cycles after reset")
    for failure in failures:
        print(f"xcheck: FAIL {arguments.label}: {failure}")
    if failures:
        print(f"xcheck: see {arguments.log}")
        return 1
    print(f"xcheck: PASS {arguments.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
