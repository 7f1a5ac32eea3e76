import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
TCL = HERE / "flat_timing.tcl"


class Missing(Exception):
    pass


def netlist_top(path):
    with open(path) as handle:
        for line in handle:
            if found := re.match(r"\s*module\s+(\S+?)\s*\(", line):
                return found[1]
    return None


def mended_library(path, folder):
    """A clock gate held open passes no rising edge in the timer, because the
    condition on its falling arc also disables the default arc. The copy drops
    that condition, so that the registers behind such a gate are timed."""
    if not path.endswith(".lib"):
        return path
    text = Path(path).read_text(errors="replace")
    mended, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return path
    copy = folder / Path(path).name
    copy.write_text(mended)
    return str(copy)


def session_environment(args, mode, corner, libraries, inputs, folder):
    """The timer's environment. CORE_PERIOD is always set, because the
    constraints fall back on one from the caller's environment."""
    return os.environ | {
        "CORE_PERIOD": f"{args.core_period:g}",
        "FLAT_MODE": mode,
        "FLAT_REPORTS": str(folder),
        "FLAT_LIBS": " ".join(libraries),
        "FLAT_TILE_NETLIST": str(inputs["tile_netlist"]),
        "FLAT_TOP_NETLIST": str(inputs["top_netlist"]),
        "FLAT_TILE_SPEF": str(inputs["tile_spef", corner]),
        "FLAT_TOP_SPEF": str(inputs["top_spef", corner]),
        "FLAT_TOP": args.top_cell,
        "FLAT_TILES": " ".join(args.tiles),
        "FLAT_SDC": str(args.sdc),
    }


def session(args, mode, corner, libraries, inputs):
    folder = args.out / f"{mode}_{corner}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    environment = session_environment(args, mode, corner, libraries, inputs, folder)
    log = folder / "sta.log"
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)]
    try:
        with log.open("w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.minutes * 60).returncode
    except subprocess.TimeoutExpired:
        return {"mode": mode, "corner": corner, "log": log, "error": f"timed out after {args.minutes} minutes"}
    core = (args.core_clock, args.core_period) if mode == args.func_mode else None
    return parse(mode, corner, log, status, core)


def parse(mode, corner, log, status, core=None):
    """A session's figures from its log. core, a clock and its period in ps,
    is what the constraints must have given that clock."""
    text = log.read_text(errors="replace")
    result = {"mode": mode, "corner": corner, "log": log, "error": None}
    figures = dict(re.findall(r"^FLAT (\S+) (.*)$", text, re.M))
    problems = []
    if status != 0 or figures.get("done") != "yes":
        problems.append(f"sta stopped (exit {status})")
    problems += re.findall(r"^Error.*$", text, re.M)[:3]
    # A pin that the tile netlist lacks, or a net that a SPEF names but the
    # netlist does not, means that the two levels do not fit together.
    for pattern in (r"^Warning.*(not found|no port|unknown).*$", r"^Warning.*\.spef.*$"):
        problems += re.findall(pattern, text, re.M)[:3]
    scale = 0.0
    try:
        scale = float(figures["time_unit"]) / 1e-12
        for key in ("setup", "hold"):
            result[f"{key}_ps"] = float(figures[key]) * scale
            if abs(result[f"{key}_ps"]) > 1e6:
                problems.append(f"no constrained path for {key}")
    except (KeyError, ValueError):
        problems.append("no time unit or slack in the log")

    # Clock periods, as name and period pairs in the timer's unit
    words = figures.get("clocks", "").split()
    result["clocks"] = {}
    try:
        result["clocks"] = {name: float(value) * scale for name, value in zip(words[0::2], words[1::2])}
    except ValueError:
        problems.append("an unreadable clocks line in the log")
    found = result["clocks"].get(core[0]) if core else None
    if core and (found is None or abs(found - core[1]) > 0.01):
        problems.append(f"{core[0]} has the period {'none' if found is None else f'{found:g} ps'}, "
                        f"and CORE_PERIOD is {core[1]:g} ps")
    unannotated = figures.get("unannotated", "no count").split()
    if not unannotated or unannotated[0] != "0":
        problems.append(f"drivers with loads and no parasitics: {' '.join(unannotated)}")
    result["open_drivers"] = figures.get("open_drivers", "?")
    result["linked"] = int(figures.get("linked_tiles", "0"))
    for key in ("worst_max", "worst_min", "boundary_max", "boundary_min"):
        words = figures.get(key, "none").split(" ", 1)
        try:
            result[key] = f"{float(words[0]) * scale:.2f} ps {words[1]}" if len(words) == 2 else words[0]
        except ValueError:
            problems.append(f"an unreadable {key} line in the log")
    checked = log.parent / "check_setup.rpt"
    counted = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", checked.read_text()) if checked.is_file() else None
    result["unconstrained"] = int(counted[1]) if counted else 0
    if problems:
        result["error"] = "; ".join(dict.fromkeys(problems))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-run", type=Path, required=True, help="the tile's sign-off output folder")
    parser.add_argument("--top-run", type=Path, required=True, help="the top's sign-off output folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, default=Path("constraints/mlse_top.sdc"))
    parser.add_argument("--libs", nargs=2, action="append", metavar=("CORNER", "FILES"), required=True,
                        help="a corner's name as the parasitics name it, and its Liberty files")
    parser.add_argument("--core-period", type=float, required=True,
                        help="CORE_PERIOD in ps, which every session gives the constraints")
    parser.add_argument("--core-clock", default="clk", help="the clock that CORE_PERIOD sets in the functional mode")
    parser.add_argument("--func-mode", default="func")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tile-cell", default="mlse_tile")
    parser.add_argument("--top-cell", default="mlse_top")
    parser.add_argument("--tiles", nargs="+", default=[f"u_tile_{index}" for index in range(8)])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=20)
    args = parser.parse_args()
    corners = {name: files.split() for name, files in args.libs}

    # INPUTS
    inputs, missing = {}, []
    for level, run in (("tile", args.tile_run), ("top", args.top_run)):
        inputs[f"{level}_netlist"] = run / "layout" / "final.v"
        for corner in corners:
            inputs[f"{level}_spef", corner] = run / "parasitics" / f"{corner}.spef"
    for corner, files in corners.items():
        inputs["libraries", corner] = files
        if not files:
            missing.append(f"no Liberty files for the corner {corner}")
    paths = [path for key, path in inputs.items() if key[0] != "libraries"]
    paths += [Path(file) for files in corners.values() for file in files] + [args.sdc]
    missing += [str(path) for path in paths if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        print("FLAT TIMING ERROR: missing inputs:\n  " + "\n  ".join(missing))
        print("A sign-off run of each level with its parasitics check (signoff run signoff/LEVEL.toml, "
              "or --only parasitics) writes layout/final.v and parasitics/CORNER.spef.")
        return 1
    for level, cell in (("tile", args.tile_cell), ("top", args.top_cell)):
        found = netlist_top(inputs[f"{level}_netlist"])
        if found != cell:
            print(f"FLAT TIMING ERROR: {inputs[f'{level}_netlist']} holds {found}, not {cell}")
            return 1

    # LIBRARIES
    library_folder = args.out / "liberty"
    sessions = []
    for corner, files in corners.items():
        folder = library_folder / corner
        folder.mkdir(parents=True, exist_ok=True)
        libraries = [mended_library(file, folder) for file in files]
        sessions += [(mode, corner, libraries) for mode in args.modes]

    # SESSIONS
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, *job, inputs), sessions))

    # SUMMARY
    print(f"tile: {inputs['tile_netlist']} with parasitics/CORNER.spef on {', '.join(args.tiles)}")
    print(f"top:  {inputs['top_netlist']} with parasitics/CORNER.spef, {args.sdc} at CORE_PERIOD {args.core_period:g} ps")
    for corner, files in corners.items():
        print(f"{corner}: {len(files)} Liberty files, {files[0]} ...")
    print(f"{'mode':6} {'corner':6} {'setup ps':>9} {'hold ps':>9} {'unconstrained':>13} {'open drivers':>12}"
          "  worst paths")
    failed = False
    for result in results:
        if result["error"]:
            failed = True
            print(f"{result['mode']:6} {result['corner']:6} ERROR {result['error']} (see {result['log']})")
            continue
        if result["linked"] != len(args.tiles):
            failed = True
            print(f"{result['mode']:6} {result['corner']:6} ERROR only {result['linked']} of {len(args.tiles)} tiles "
                  f"are linked to the tile netlist")
            continue
        setup, hold = result["setup_ps"], result["hold_ps"]
        failed |= setup < 0 or hold < 0
        print(f"{result['mode']:6} {result['corner']:6} {setup:9.2f} {hold:9.2f} {result['unconstrained']:13} "
              f"{result['open_drivers']:>12}  setup {result['worst_max']}")
        print(f"{'':59}hold {result['worst_min']}")
        print(f"{'':59}setup between levels {result['boundary_max']}")
        print(f"{'':59}hold between levels {result['boundary_min']}")
        print(f"{'':59}clocks {', '.join(f'{name} {period:g} ps' for name, period in result['clocks'].items())}")
    worst_setup = min((result for result in results if not result["error"]), key=lambda result: result["setup_ps"], default=None)
    worst_hold = min((result for result in results if not result["error"]), key=lambda result: result["hold_ps"], default=None)
    if worst_setup and worst_hold:
        print(f"worst setup {worst_setup['setup_ps']:.2f} ps ({worst_setup['mode']} {worst_setup['corner']}), "
              f"worst hold {worst_hold['hold_ps']:.2f} ps ({worst_hold['mode']} {worst_hold['corner']})")
    print(f"reports in {args.out}/MODE_CORNER/")
    print("FLAT TIMING " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
