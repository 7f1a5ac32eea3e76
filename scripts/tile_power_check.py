import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_ratios import Missing, macro_power, read_run  # noqa: E402


def configured_mw(config, cell):
    """power.macro_mw of the block in a sign-off configuration and its includes."""
    if not Path(config).is_file():
        raise Missing(f"{config} does not exist")
    value = macro_power(config).get(cell)
    if value is None:
        raise Missing(f"{config} and the files it includes give no power.macro_mw.{cell}")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value <= 0:
        raise Missing(f"{config}: power.macro_mw.{cell} is {value!r}, not a power above zero")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--tile-run", required=True, metavar="FOLDER", help="the tile's full-load power run")
    parser.add_argument("--top-run", required=True, metavar="FOLDER", help="the top's full-load power run")
    parser.add_argument("--tile-cell", default="mlse_tile")
    parser.add_argument("--top-cell", default="mlse_top")
    parser.add_argument("--period-ps", type=float, help="the core clock period at which both runs must have run")
    args = parser.parse_args()

    try:
        configured = configured_mw(args.config, args.tile_cell)
        tile = read_run(args.tile_run, "tile", "workload", args.tile_cell, args.period_ps)
        top = read_run(args.top_run, "top", "workload", args.top_cell, args.period_ps)
        if top["bench_run"] != tile["bench_run"]:
            raise Missing(f"the top ran {top['bench_run']} and the tile {tile['bench_run']}")
        if tile["power"] <= 0:
            raise Missing(f"{args.tile_run}: the tile's run gives no power")
    except Missing as error:
        print(f"TILE POWER ERROR: {error}")
        return 1

    margin = configured - tile["power"]
    verdict = "PASS" if margin >= 0 else "FAIL"
    start, end = tile["window"]
    print(f"configured  {configured:8.3f} mW  power.macro_mw.{args.tile_cell} in {args.config} and its includes")
    clock = "" if tile["period_ps"] is None else f", clk at {tile['period_ps']:g} ps"
    print(f"full load   {tile['power']:8.3f} mW  {args.tile_run}, {tile['bench_run']} from {start:g} to {end:g} ns{clock}")
    print(f"{verdict}  margin {margin:+.3f} mW ({100 * margin / tile['power']:+.2f} % of the full-load figure)")
    print(f"TILE POWER {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
