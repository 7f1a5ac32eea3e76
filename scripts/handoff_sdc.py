#!/usr/bin/env python3
"""Writes a level's constraints with plain port delays:
handoff_sdc.py --raw RAW.sdc --arrivals ARRIVALS.tsv --design D --mode M --corner C --out OUT.sdc"""

import argparse
import re
import sys
from pathlib import Path


class SdcError(Exception):
    pass


PORT_DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) (.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")


def read_arrivals(path):
    means, references = {}, {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "kind":
        raise SdcError(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise SdcError(f"{path}:{number}: expected 5 fields, found {len(fields)}")
        kind, clock, pin, early, late = fields
        try:
            if kind == "mean":
                means[clock] = float(early)
            elif kind == "reference":
                references[pin] = (clock, float(early), float(late))
            else:
                raise SdcError(f"{path}:{number}: unknown kind {kind}")
        except ValueError:
            raise SdcError(f"{path}:{number}: unreadable number in '{line}'") from None
    return means, references


def resolve_line(line, references):
    """The line with its reference pin taken out and the pin's clock arrival
    folded into the value. Sign-off's timer takes the late arrival for -max
    and the early one for -min, at inputs and outputs alike, and gives an
    output no credit for a clock path shared with the reference register."""
    found = REFERENCE.search(line)
    if not found:
        return line
    pin = found.group(1)
    if pin not in references:
        raise SdcError(f"no arrival recorded for the reference register {pin}")
    clock, early, late = references[pin]
    match = PORT_DELAY.match(line)
    named = CLOCK.search(line)
    if not match or not named:
        raise SdcError(f"unreadable port delay: {line}")
    if named.group(1) != clock:
        raise SdcError(f"{pin} was recorded for {clock}, the line names {named.group(1)}: {line}")
    if "-clock_fall" in line or "-reference_pin" in REFERENCE.sub("", line, count=1):
        raise SdcError(f"unsupported port delay: {line}")
    command, value, rest = match.groups()
    try:
        value = float(value)
    except ValueError:
        raise SdcError(f"unreadable delay value: {line}") from None
    rest = REFERENCE.sub("", rest, count=1)
    sides = [side for side in ("-max", "-min") if f" {side} " in f" {rest} "]
    if len(sides) != 1:
        raise SdcError(f"a port delay needs exactly one of -max and -min, which take different arrivals: {line}")
    return f"{command} {resolved(command, sides[0], value, early, late):.4f} {rest}"


def resolved(command, side, value, early, late):
    arrival = late if side == "-max" else early
    if command == "set_input_delay":
        return value + arrival
    return value - arrival


def header(design, mode, corner, means, references):
    lines = [
        f"# {design}, mode {mode}, corner {corner}: the final layout's constraints with plain port delays.",
        "# Times in ps and loads in fF, the kit's Liberty units. Clocks are propagated.",
        "#",
        "# Port budgets count from the mean clock arrival at the registers. Each delay",
        "# below is its budget moved to the clock edge at the port, by the arrival at the",
        "# register nearest that mean: inputs add it and outputs subtract it, the late",
        "# arrival for -max and the early one for -min, as sign-off's timer takes a",
        "# -reference_pin. Parasitics are sign-off's, and reports/spef_check.txt beside",
        "# this file compares the worst slacks with sign-off's.",
        "#",
        f"# {'clock':8} {'mean_ps':>9} {'early_ps':>9} {'late_ps':>9}  register",
    ]
    for pin, (clock, early, late) in sorted(references.items(), key=lambda item: item[1][0]):
        if clock not in means:
            raise SdcError(f"no mean arrival recorded for {clock}")
        lines.append(f"# {clock:8} {means[clock]:9.2f} {early:9.2f} {late:9.2f}  {pin}")
    return lines


def convert(raw_text, means, references, design, mode, corner):
    output = header(design, mode, corner, means, references) + [""]
    for line in raw_text.splitlines():
        # The writer's stamp, library list and design line belong to its session.
        if line.startswith("# generated-by") or line.startswith("# libraries") or line.startswith("current_design"):
            continue
        output.append(resolve_line(line, references))
    if any("-reference_pin" in line for line in output if not line.startswith("#")):
        raise SdcError("a reference pin is left in the output")
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True, type=Path)
    parser.add_argument("--arrivals", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        means, references = read_arrivals(args.arrivals)
        if not references:
            raise SdcError(f"{args.arrivals} lists no reference register")
        text = convert(args.raw.read_text(), means, references, args.design, args.mode, args.corner)
    except (SdcError, OSError) as error:
        print(f"handoff_sdc.py: {error}", file=sys.stderr)
        return 1
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
