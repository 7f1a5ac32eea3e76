import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

LOADS = ("workload", "half", "idle")
WINDOWS = {"workload": ("steady_start_ns", "steady_end_ns"), "half": ("steady_start_ns", "steady_end_ns"),
           "idle": ("idle_start_ns", "idle_end_ns")}
LEVELS = ("tile", "top")
IDLE_LIMIT = 0.15
HALF_LIMIT = 0.60
CORE_CLOCK = "clk"


class Missing(Exception):
    pass


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Missing(f"{folder}: report.json has no figure {name}")
    return float(value)


def layout_digest(folder):
    """The digest of the layout that the run measured. The inputs in report.json
    are hashed when the report is written, and can miss a layout rebuilt during
    the run."""
    path = folder / "layout" / "final.def"
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_period(check, path):
    """The core clock's period in ps at which the workload ran, from the power
    check's item period/clk, or None where the check gives none."""
    text = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == f"period/{CORE_CLOCK}"), None)
    if text is None:
        return None
    said = re.search(rf"runs {CORE_CLOCK} at ([0-9.]+) ns", text)
    if not said:
        raise Missing(f"{path}: the power check's item period/{CORE_CLOCK} reads '{text}', which this script does not parse")
    return float(said[1]) * 1e3


def read_run(folder, level, load, top_name, period_ps=None):
    """A power run's figures. With period_ps the workload must have run the
    core clock at that period, so that a run of one grade can't stand in for
    the other's."""
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Missing(f"{path} does not exist; the {level}'s sign-off run with --only power on test={load} "
                      "(make power-runs) writes it")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Missing(f"{path} is not readable: {error}") from None
    if report.get("top") != top_name:
        raise Missing(f"{path} is a run of {report.get('top')}, not of {top_name}")
    check = report.get("checks", {}).get("power")
    if not check:
        raise Missing(f"{path} has no power check")
    if check.get("status") != "pass":
        raise Missing(f"{path}: the power check did not pass ({check.get('status')})")

    # Which bench run, corner and window gave the figure. The run's name may be
    # followed by plusargs of the power configuration, such as a period.
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    said = re.search(r"on the run (\S+)((?: \+\S+)*), mode (\S+), corner (\S+)", total)
    if not said:
        raise Missing(f"{path}: the power check does not name its run and corner")
    bench_run, plusargs, mode, corner = said.groups()
    if f"test={load}," not in bench_run + ",":
        raise Missing(f"{path}: the power comes from the run {bench_run}, not from test={load}")
    if corner != "TT":
        raise Missing(f"{path}: the power is at the corner {corner}, not at the typical one")
    # The bench's half periods are rounded to its time step, so a run at 625 ps
    # reads 626. Sign-off allows 1%, and so does this check.
    period = run_period(check, path)
    if period_ps is not None and period is None:
        raise Missing(f"{path}: the power check gives no period for {CORE_CLOCK}")
    if period_ps is not None and abs(period - period_ps) > 0.01 * period_ps:
        raise Missing(f"{path}: the workload ran {CORE_CLOCK} at {period:g} ps, not at {period_ps:g} ps")
    notes = check.get("notes", [])
    window = next((re.search(r"counted from (\S+) to (\S+) ns", note) for note in notes if "counted from" in note), None)
    if not window:
        raise Missing(f"{path}: the activity covers the whole run, not the interval of test={load}")
    log = Path(folder) / "activity" / "run.log"
    printed = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log.read_text(errors="replace"), re.M)) if log.is_file() else {}
    try:
        wanted = tuple(float(printed[name]) for name in WINDOWS[load])
    except (KeyError, ValueError):
        raise Missing(f"{log} does not print {' and '.join(WINDOWS[load])}") from None
    if any(abs(float(seen) - time) > 1 for seen, time in zip(window.groups(), wanted)):
        raise Missing(f"{path}: the activity is counted from {window[1]} to {window[2]} ns, and the run's "
                      f"{' and '.join(WINDOWS[load])} are {wanted[0]:g} and {wanted[1]:g}")

    run = {
        "folder": str(folder),
        "level": level,
        "load": load,
        "bench_run": bench_run,
        "plusargs": plusargs.strip(),
        "mode": mode,
        "window": (float(window[1]), float(window[2])),
        "period_ps": period,
        "power": figure(report, "power_mw", path),
        "macro": figure(report, "macro_power_mw", path),
        "pad": figure(report, "pad_power_mw", path),
        "layout": layout_digest(Path(folder)),
        "notes": notes,
    }
    run["cell"] = run["power"] - run["macro"] - run["pad"]
    return run


def macro_power(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    found, waiting, seen = {}, [Path(config)], set()
    while waiting:
        path = waiting.pop()
        if path.resolve() in seen:
            continue
        seen.add(path.resolve())
        try:
            table = tomllib.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Missing(f"{path} is not readable: {error}") from None
        included = table.get("include", [])
        for other in [included] if isinstance(included, str) else included:
            if "$" in other:
                raise Missing(f"{path} includes {other}, whose variables this script does not resolve")
            waiting.append(Path(other))
        found |= table.get("power", {}).get("macro_mw", {})
    return found


def tile_share(run, tile_cell, tile_count, macro_mw):
    """The mW that the top's run counted for its tile copies, and for each copy alone.

    The run adds power.macro_mw, or a hardened block's own run, to the Liberty
    power of each macro in power/instances.tsv. The sum of those additions must
    match the run's total, so that the configuration read here is the one that
    the run used."""
    table = Path(run["folder"]) / "power" / "instances.tsv"
    if not table.is_file():
        raise Missing(f"{table} does not exist")
    with table.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    try:
        views = {row["instance"]: (row["cell"], float(row["total_w"]) * 1e3) for row in rows}
    except (KeyError, TypeError, ValueError):
        raise Missing(f"{table} has an unreadable row") from None
    tiles = [power for cell, power in views.values() if cell == tile_cell]
    if len(tiles) != tile_count:
        raise Missing(f"{table} lists {len(tiles)} instances of {tile_cell}, not {tile_count}")

    blocks = {}
    for note in run["notes"]:
        if said := re.search(r"each (\S+) counts with the (\S+) mW of its own run", note):
            blocks[said[1]] = float(said[2])
    added = blocks | macro_mw
    expected = sum(added.get(cell, 0.0) for cell, _ in views.values())
    seen = run["power"] - sum(power for _, power in views.values())
    # The run's note gives a block's power to four digits.
    tolerance = 0.01 + sum(5e-4 * milliwatts * tile_count for milliwatts in blocks.values())
    if abs(seen - expected) > tolerance:
        raise Missing(f"{run['folder']}: the run added {seen:.4g} mW to its macros' Liberty power, and its configuration "
                      f"and notes account for {expected:.4g} mW; pass the configuration that the run used")
    each = added.get(tile_cell, 0.0)
    views_mw = sum(power for cell, power in views.values() if cell in macro_mw)
    return sum(tiles) + each * tile_count, each, views_mw


def main():
    parser = argparse.ArgumentParser()
    for level in LEVELS:
        for load in LOADS:
            parser.add_argument(f"--{level}-{load}", required=True, metavar="FOLDER")
    parser.add_argument("--tile-cell", default="mlse_tile")
    parser.add_argument("--top-cell", default="mlse_top")
    parser.add_argument("--tile-count", type=int, default=8)
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration that the top runs used")
    parser.add_argument("--target", action="append", default=[], metavar="NAME=VALUE",
                        help="a release target: a ratio (idle_cells, half_cells, half_total, half_allowance) or full_cells_mw")
    parser.add_argument("--unjudged-ratios", action="store_true",
                        help="print the ratios without holding them to the specification's limits")
    parser.add_argument("--period-ps", type=float, help="the core clock period at which every run must have run")
    args = parser.parse_args()

    names = {"tile": args.tile_cell, "top": args.top_cell}
    try:
        targets = parse_targets(args.target)
        if args.unjudged_ratios and set(targets) & set(RATIOS):
            raise Missing(f"--unjudged-ratios leaves the ratios without a verdict, and the ratio targets "
                          f"{', '.join(sorted(set(targets) & set(RATIOS)))} ask for one")
        runs = {(level, load): read_run(getattr(args, f"{level}_{load}"), level, load, names[level], args.period_ps)
                for level in LEVELS for load in LOADS}
        for level in LEVELS:
            layouts = {load: runs[level, load]["layout"] for load in LOADS}
            if len(set(layouts.values())) != 1:
                shown = ", ".join(f"{load} {digest[:12]}" for load, digest in layouts.items())
                raise Missing(f"the {level} runs measured different layouts (layout/final.def: {shown})")
        for load in LOADS:
            if runs["tile", load]["bench_run"] != runs["top", load]["bench_run"]:
                raise Missing(f"test={load}: the tile ran {runs['tile', load]['bench_run']} and the top {runs['top', load]['bench_run']}")
        macro_mw = macro_power(args.top_config)
        chip = {}
        for load in LOADS:
            tile, top = runs["tile", load], runs["top", load]
            counted, each, sram_views = tile_share(top, args.tile_cell, args.tile_count, macro_mw)
            top_own = top["power"] - counted
            if top_own < top["cell"] - 1e-6:
                raise Missing(f"{top['folder']}: the top's own power, {top_own:.4g} mW without its tiles, is below its "
                              f"standard-cell power of {top['cell']:.4g} mW")
            # The total counts the SRAMs by the power of their views in this run;
            # the allowance total by the fixed power.macro_mw that the run adds.
            chip[load] = {
                "cell": args.tile_count * tile["cell"] + top["cell"],
                "total": args.tile_count * tile["power"] + top["cell"] + sram_views,
                "allowance": args.tile_count * tile["power"] + top_own,
                "sram_views": sram_views,
                "tile_cell": tile["cell"],
                "tile_total": tile["power"],
                "top_cell": top["cell"],
                "top_own": top_own,
                "counted_each": each,
            }
    except Missing as error:
        print(f"POWER RATIOS ERROR: {error}")
        return 1

    # RUNS
    print(f"{'level':6} {'load':9} {'window ns':>17} {'clk ps':>7} {'power mW':>10} {'cells mW':>10} {'layout':>12}  folder")
    for (level, load), run in runs.items():
        window = f"{run['window'][0]:g}-{run['window'][1]:g}"
        period = "?" if run["period_ps"] is None else f"{run['period_ps']:g}"
        print(f"{level:6} {load:9} {window:>17} {period:>7} {run['power']:10.3f} {run['cell']:10.3f} "
              f"{run['layout'][:12]}  {run['folder']}")

    # CHIP
    print()
    print(f"chip = {args.tile_count} x tile + top; the top's own power leaves out what its run counted for the tiles")
    print(f"{'load':9} {'chip cells':>11} {'chip total':>11} {'tile cells':>11} {'tile total':>11} {'top cells':>10} "
          f"{'SRAM views':>11} {'top own':>8} {'tile at top':>12} {'with allowance':>15}   (mW)")
    for load in LOADS:
        row = chip[load]
        print(f"{load:9} {row['cell']:11.3f} {row['total']:11.3f} {row['tile_cell']:11.3f} {row['tile_total']:11.3f} "
              f"{row['top_cell']:10.3f} {row['sram_views']:11.3f} {row['top_own']:8.3f} {row['counted_each']:12.4g} "
              f"{row['allowance']:15.3f}")

    lines, failed = judge(chip, targets, limits=not args.unjudged_ratios)
    print()
    print("\n".join(lines))
    return 1 if failed else 0


# LIMITS AND TARGETS
# Every ratio is over full load. The total with the fixed SRAM power counts each
# SRAM at the IR analysis's allowance at every load.
RATIOS = {
    "idle_cells": ("idle / full, standard cells", "idle", "cell", IDLE_LIMIT),
    "half_cells": ("half / full, standard cells", "half", "cell", HALF_LIMIT),
    "half_total": ("half / full, total with the SRAMs by their views", "half", "total", HALF_LIMIT),
    "half_allowance": ("half / full, total with every SRAM at the fixed power", "half", "allowance", HALF_LIMIT),
}
FIGURES = {"full_cells_mw": ("full load, standard cells (mW)", "workload", "cell")}


def parse_targets(texts):
    targets = {}
    for text in texts:
        name, _, value = text.partition("=")
        if name not in RATIOS and name not in FIGURES:
            raise Missing(f"unknown target {name}; known: {', '.join(sorted(RATIOS) + sorted(FIGURES))}")
        try:
            targets[name] = float(value)
        except ValueError:
            raise Missing(f"target {name} has no number: {text}") from None
    return targets


def judge(chip, targets, limits=True):
    """The verdict lines and whether anything failed: every ratio against the
    specification's limit, or printed alone where limits is false, then each
    release target."""
    full = chip["workload"]
    lines, failed = [], False
    for name, (label, load, key, limit) in RATIOS.items():
        ratio = chip[load][key] / full[key]
        if not limits:
            lines.append(f"      {label:53} {100 * ratio:6.2f} % (not judged)")
            continue
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{verdict}  {label:53} {100 * ratio:6.2f} % (at most {100 * limit:g} %)")
    missed = 0
    for name, value in targets.items():
        if name in RATIOS:
            label, load, key, _ = RATIOS[name]
            seen, shown, wanted = chip[load][key] / full[key], f"{100 * chip[load][key] / full[key]:6.2f} %", f"{100 * value:g} %"
        else:
            label, load, key = FIGURES[name]
            seen, shown, wanted = chip[load][key], f"{chip[load][key]:8.3f}", f"{value:g}"
        verdict = "MET   " if seen <= value else "MISSED"
        missed += verdict == "MISSED"
        lines.append(f"TARGET {verdict} {label:53} {shown} (target at most {wanted})")
    lines.append("POWER RATIOS " + ("NOT JUDGED" if not limits else "FAIL" if failed else "PASS"))
    if targets:
        lines.append("POWER TARGETS " + (f"MISSED {missed}" if missed else "MET"))
    return lines, failed or missed > 0

if __name__ == "__main__":
    sys.exit(main())
