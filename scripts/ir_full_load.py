import argparse
import csv
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from power_ratios import Missing, figure, macro_power, read_run  # noqa: E402
from tile_power_check import configured_mw  # noqa: E402

RAILS = ("VDD", "VSS")
TABLE_COLUMNS = ["instance", "cell", "part", "power_w"]
PARTS = ("cell", "tile", "sram")
SUPPLY_USES = ("POWER", "GROUND")


# CONFIGURATION
def read_config(path):
    """A sign-off configuration with the files it includes; its own keys win."""
    path = Path(path)
    try:
        table = tomllib.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{path} is not readable: {error}") from None
    merged = {}
    included = table.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        if "$" in other:
            raise Missing(f"{path} includes {other}, whose variables this script does not resolve")
        merge(merged, read_config(other))
    merge(merged, table)
    return merged


def merge(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def feed_points(config, config_path):
    layer = config.get("routing", {}).get("top_supply_layer")
    if not layer:
        raise Missing(f"{config_path} has no routing.top_supply_layer")
    sources = config.get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise Missing(f"{config_path} has no feed points in power.sources.{rail}")
        for entry in entries:
            if (len(entry) != 3 or entry[0] != layer
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in entry[1:])):
                raise Missing(f"{config_path}: power.sources.{rail} has {entry}, not [\"{layer}\", x, y]")
        points[rail] = [(float(x), float(y)) for _, x, y in entries]
        if len(set(points[rail])) != len(points[rail]):
            raise Missing(f"{config_path}: power.sources.{rail} lists a point twice")
    return layer, points


def limit_pct(config, config_path):
    value = config.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or value <= 0:
        raise Missing(f"{config_path} has no limits.ir_drop_pct")
    return float(value)


# BLOCK ABSTRACT
# The tile's rails end in 18 nm pin squares at its west and east edges. The
# analysis feeds a block's current in at the centre of every supply pin shape,
# so the squares brought the tile's current in through the top's rails beside
# it rather than through the straps that carry it in the tile. The copy that
# the analysis reads keeps the supply shapes of the layer that the top joins
# from above, which the abstract cuts into segments for that reason.
def tile_abstract(lef_path, cell, layer_name, pitch, out_path):
    """Writes the copy and returns its supply shapes, counted by pin and layer."""
    path = Path(lef_path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    output, counts = [], {}
    inside, pin, use, layer = False, None, None, None
    longest = 0.0
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        words = line.split()
        if words[:2] == ["MACRO", cell]:
            inside = True
        elif inside and words[:2] == ["END", cell]:
            inside = False
        elif inside and words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif inside and pin and words[:2] == ["END", pin]:
            pin = None
        elif inside and pin and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif inside and pin and use in SUPPLY_USES:
            if words[:1] == ["LAYER"]:
                layer = words[1]
                if layer != layer_name:
                    continue
            elif words[:1] == ["RECT"]:
                said = re.fullmatch(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line.strip())
                if not said:
                    raise Missing(f"{path}:{number} is not a rectangle: {line.strip()}")
                if layer != layer_name:
                    continue
                x1, y1, x2, y2 = (float(value) for value in said.groups())
                longest = max(longest, abs(x2 - x1), abs(y2 - y1))
                counts[pin, layer] = counts.get((pin, layer), 0) + 1
            elif words and words[0] not in ("DIRECTION", "SHAPE", "PORT", "END"):
                raise Missing(f"{path}:{number}: the supply pin {pin} has a shape that this script does not read: "
                              f"{line.strip()}")
        output.append(line)
    for rail in RAILS:
        if not counts.get((rail, layer_name)):
            raise Missing(f"{path}: {cell} has no {layer_name} shapes for the supply pin {rail}")
    if longest > pitch + 1e-3:
        raise Missing(f"{path}: a {layer_name} supply shape of {cell} is {longest:g} um long, over the {pitch:g} um "
                      "segments that the top's analysis needs")
    Path(out_path).write_text("\n".join(output) + "\n")
    return counts


# POWER TABLE
def instance_rows(run):
    table = Path(run["folder"]) / "power" / "instances.tsv"
    if not table.is_file():
        raise Missing(f"{table} does not exist")
    rows = []
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
                name, cell = row["instance"], row["cell"]
            except (KeyError, TypeError, ValueError):
                raise Missing(f"{table}:{number} is not a row of instance, cell and total_w") from None
            if not name or not cell or watts < 0 or watts != watts:
                raise Missing(f"{table}:{number} has no instance, no cell or a power below zero")
            rows.append((name, cell, watts))
    if not rows:
        raise Missing(f"{table} lists no instance")
    return rows


def power_table(top_run, tile_run, tile_cell, tile_count, sram_mw, sram_count, configured_tile_mw=None):
    """Each top instance at its power from the top's run, each tile at the
    tile's own full-load run and each SRAM at its fixed power. With a
    configured tile figure every macro counts as sign-off counts it: its
    Liberty power in the top's run plus that figure or its power.macro_mw."""
    rows, seen = [], set()
    as_signoff = configured_tile_mw is not None
    for name, cell, watts in instance_rows(top_run):
        if name in seen:
            raise Missing(f"{top_run['folder']}: instances.tsv lists {name} twice")
        seen.add(name)
        if cell == tile_cell and as_signoff:
            rows.append((name, cell, "tile", watts + configured_tile_mw * 1e-3))
        elif cell == tile_cell:
            rows.append((name, cell, "tile", tile_run["power"] * 1e-3))
        elif cell in sram_mw and as_signoff:
            rows.append((name, cell, "sram", watts + sram_mw[cell] * 1e-3))
        elif cell in sram_mw:
            rows.append((name, cell, "sram", sram_mw[cell] * 1e-3))
        else:
            rows.append((name, cell, "cell", watts))
    counts = {part: sum(1 for row in rows if row[2] == part) for part in PARTS}
    if counts["tile"] != tile_count:
        raise Missing(f"{top_run['folder']}: instances.tsv lists {counts['tile']} instances of {tile_cell}, not {tile_count}")
    if counts["sram"] != sram_count:
        raise Missing(f"{top_run['folder']}: instances.tsv lists {counts['sram']} SRAMs "
                      f"({', '.join(sorted(sram_mw))}), not {sram_count}")
    return rows


def split(rows):
    parts = {part: {"count": 0, "mw": 0.0} for part in PARTS}
    for _, _, part, watts in rows:
        parts[part]["count"] += 1
        parts[part]["mw"] += watts * 1e3
    for part, figures in parts.items():
        if figures["mw"] <= 0:
            raise Missing(f"the {part} instances draw no power")
    return parts


def write_table(path, rows):
    with path.open("w") as handle:
        handle.write("\t".join(TABLE_COLUMNS) + "\n")
        for name, cell, part, watts in rows:
            handle.write(f"{name}\t{cell}\t{part}\t{watts!r}\n")


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    rows = {}
    with path.open() as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_COLUMNS:
        raise Missing(f"{path} does not start with the columns {' '.join(TABLE_COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            name, cell, part, text = fields
            watts = float(text)
        except ValueError:
            raise Missing(f"{path}:{number} is not a row of {', '.join(TABLE_COLUMNS)}: {line}") from None
        if part not in PARTS or watts < 0 or watts != watts:
            raise Missing(f"{path}:{number} has the part {part} or the power {text}")
        if name in rows:
            raise Missing(f"{path}:{number} lists {name} twice")
        rows[name] = (cell, part, watts)
    return rows


def file_digest(path):
    digest = hashlib.sha256()
    with Path(path).open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def prepare(args):
    if not Path(args.def_file).is_file():
        raise Missing(f"{args.def_file} does not exist")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    config = read_config(args.config)
    layer, points = feed_points(config, args.config)
    top_limit = limit_pct(config, args.config)
    sram_mw = {cell: value for cell, value in macro_power(args.config).items() if cell != args.tile_cell}
    if not sram_mw or any(not isinstance(value, (int, float)) or value <= 0 for value in sram_mw.values()):
        raise Missing(f"{args.config} gives no power.macro_mw above zero for the SRAMs")
    pins = tile_abstract(args.abstract, args.tile_cell, args.tile_pin_layer, args.tile_pin_pitch,
                         out / f"{args.tile_cell}.lef")

    top = read_run(args.top_run, "top", "workload", args.top_cell, args.period_ps)
    tile = read_run(args.tile_run, "tile", "workload", args.tile_cell, args.period_ps)
    if top["bench_run"] != tile["bench_run"]:
        raise Missing(f"the top ran {top['bench_run']} and the tile {tile['bench_run']}")
    if tile["power"] <= 0:
        raise Missing(f"{args.tile_run}: the tile's run gives no power")

    # Sign-off's powers
    configured = None
    if args.signoff_power:
        configured = configured_mw(args.config, args.tile_cell)
        if configured < tile["power"]:
            raise Missing(f"{args.config}: power.macro_mw.{args.tile_cell} is {configured:g} mW, below the "
                          f"{tile['power']:.3f} mW of the tile's full-load run {args.tile_run}")
    rows = power_table(top, tile, args.tile_cell, args.tile_count, sram_mw, args.sram_count, configured)
    parts = split(rows)
    tile_mw = tile["power"]
    if args.signoff_power:
        tile_mw = max(watts for _, _, part, watts in rows if part == "tile") * 1e3

    # The top's standard cells in the table must be the run's own figure.
    if abs(parts["cell"]["mw"] - top["cell"]) > 1e-3 * max(1.0, top["cell"]):
        raise Missing(f"{args.top_run}: instances.tsv sums to {parts['cell']['mw']:.4f} mW of standard cells, "
                      f"and report.json gives {top['cell']:.4f} mW")

    write_table(out / "power.tsv", rows)
    setup = [f"layer {layer}"]
    for rail in RAILS:
        volts = args.supply_volts if rail == "VDD" else 0.0
        sources = out / f"{rail}.sources"
        sources.write_text("".join(f"{x:g}, {y:g}, {args.source_um:g}, {volts:g}\n" for x, y in points[rail]))
        setup.append(f"rail {rail} {volts:g} {sources.resolve()} {len(points[rail])}")
    for (pin, pin_layer), count in sorted(pins.items()):
        setup.append(f"pins {args.tile_cell} {pin} {pin_layer} {count}")
    (out / "setup.txt").write_text("\n".join(setup) + "\n")

    layout = file_digest(args.def_file)
    summary = {
        "layout": str(args.def_file),
        "supply_v": args.supply_volts,
        "top_limit_pct": top_limit,
        "spec_limit_pct": args.spec_pct,
        "rails": list(RAILS),
        "sources": {rail: len(points[rail]) for rail in RAILS},
        "parts": parts,
        "instances": len(rows),
        "total_mw": sum(figures["mw"] for figures in parts.values()),
        "tile_mw": tile_mw,
        "tile_source": "configured" if args.signoff_power else "run",
        "top_run": {"folder": str(args.top_run), "power_mw": top["power"], "layout": top["layout"]},
        "tile_run": {"folder": str(args.tile_run), "power_mw": tile["power"], "layout": tile["layout"]},
        "layout_digest": layout,
    }
    (out / "power.json").write_text(json.dumps(summary, indent=1) + "\n")

    print(f"IR FULL LOAD power fed in: {summary['total_mw']:.3f} mW over {len(rows)} instances")
    for part, label in (("cell", "top cells"), ("tile", "tiles"), ("sram", "SRAMs")):
        print(f"  {label:10} {parts[part]['count']:7d} {parts[part]['mw']:10.3f} mW")
    if args.signoff_power:
        print(f"each tile at power.macro_mw.{args.tile_cell} = {configured:g} mW, {configured - tile['power']:.3f} mW over "
              "its full-load run; each SRAM at its Liberty power in the top's run plus its power.macro_mw")
    if layout != top["layout"]:
        print(f"NOTE  the top's power run measured the layout {top['layout'][:12]}, and {args.def_file} is {layout[:12]}")
    return 0


# VERDICT
REPORT_LINE = re.compile(r"rail (?P<rail>\S+) supply_v (?P<supply>\S+) sources (?P<sources>\d+) "
                         r"instances (?P<instances>\d+) power_w (?P<power>\S+) "
                         r"worst_v (?P<worst>\S+) at (?P<where>\S+) (?P<x>\S+) (?P<y>\S+)")


def read_report(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist; the analysis did not finish")
    found = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        if not line.strip():
            continue
        said = REPORT_LINE.fullmatch(line.strip())
        if not said:
            raise Missing(f"{path}:{number} is not a rail line: {line.strip()}")
        try:
            entry = {"supply": float(said["supply"]), "sources": int(said["sources"]),
                     "instances": int(said["instances"]), "power_w": float(said["power"]),
                     "worst_v": float(said["worst"]), "where": said["where"],
                     "x": float(said["x"]), "y": float(said["y"])}
        except ValueError:
            raise Missing(f"{path}:{number} has a figure that is no number: {line.strip()}") from None
        if said["rail"] in found:
            raise Missing(f"{path}:{number} gives {said['rail']} twice")
        found[said["rail"]] = entry
    return found


def read_time(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    figures = dict(re.findall(r"^(seconds|peak_kb) (\S+)$", path.read_text(errors="replace"), re.M))
    try:
        return float(figures["seconds"]), float(figures["peak_kb"])
    except (KeyError, ValueError):
        raise Missing(f"{path} gives no seconds and peak_kb") from None


def rail_drops(summary, table, report):
    """The worst drop of each rail, once the report is shown to match the table."""
    supply = summary["supply_v"]
    if supply <= 0:
        raise Missing("the supply voltage is not above zero")
    table_w = sum(watts for _, _, watts in table.values())
    if table_w <= 0:
        raise Missing("the power table draws no power")
    for part, figures in summary["parts"].items():
        counted = sum(1 for _, kind, _ in table.values() if kind == part)
        if counted != figures["count"]:
            raise Missing(f"the power table lists {counted} {part} instances, and the table step wrote {figures['count']}")
    if abs(table_w * 1e3 - summary["total_mw"]) > 1e-6 * summary["total_mw"]:
        raise Missing(f"the power table sums to {table_w * 1e3:.4f} mW, and the table step wrote {summary['total_mw']:.4f} mW")

    drops = {}
    for rail in summary["rails"]:
        entry = report.get(rail)
        if entry is None:
            raise Missing(f"the analysis gives no result for {rail}")
        if entry["instances"] != len(table):
            raise Missing(f"{rail}: the analysis set the power of {entry['instances']} instances, "
                          f"and the power table lists {len(table)}")
        if abs(entry["power_w"] - table_w) > 1e-6 * table_w:
            raise Missing(f"{rail}: the analysis was fed {entry['power_w'] * 1e3:.4f} mW, "
                          f"and the power table sums to {table_w * 1e3:.4f} mW")
        if entry["sources"] != summary["sources"][rail]:
            raise Missing(f"{rail}: the analysis had {entry['sources']} feed points, not {summary['sources'][rail]}")
        rail_v = supply if rail == "VDD" else 0.0
        if abs(entry["supply"] - rail_v) > 1e-9:
            raise Missing(f"{rail}: the analysis held the rail at {entry['supply']:g} V, not {rail_v:g} V")
        drop_mv = abs(entry["worst_v"] - rail_v) * 1e3
        where = f"{entry['where'].replace(chr(92), '')} ({entry['x']:g}, {entry['y']:g})"
        drops[rail] = {"mv": drop_mv, "pct": 100 * drop_mv / (supply * 1e3), "where": where}
    extra = sorted(set(report) - set(summary["rails"]))
    if extra:
        raise Missing(f"the analysis gives rails that the table step did not set up: {', '.join(extra)}")
    return drops


def judge(summary, table, report):
    """The verdict lines and whether the check failed."""
    lines, failed = [], False
    for rail, drop in rail_drops(summary, table, report).items():
        over_top = drop["pct"] > summary["top_limit_pct"]
        over_spec = drop["pct"] > summary["spec_limit_pct"]
        failed |= over_top or over_spec
        verdict = "FAIL" if over_top or over_spec else "PASS"
        lines.append(f"{verdict}  {rail}  {drop['mv']:7.3f} mV  {drop['pct']:6.3f} %  "
                     f"(top at most {summary['top_limit_pct']:g} %: {'over' if over_top else 'within'}; "
                     f"specification at most {summary['spec_limit_pct']:g} %: {'over' if over_spec else 'within'})  "
                     f"at {drop['where']}")
    lines.append("IR FULL LOAD " + ("FAIL" if failed else "PASS"))
    return lines, failed


def read_analysis(out):
    out = Path(out)
    summary_path = out / "power.json"
    if not summary_path.is_file():
        raise Missing(f"{summary_path} does not exist; the table step did not run")
    try:
        summary = json.loads(summary_path.read_text())
    except ValueError as error:
        raise Missing(f"{summary_path} is not readable: {error}") from None
    return summary, read_table(out / "power.tsv"), read_report(out / "report.txt")


def describe(summary, time_path):
    parts = summary["parts"]
    lines = [f"layout {summary['layout']}, supply {summary['supply_v']:g} V, "
             f"feed points {', '.join(f'{rail} {count}' for rail, count in summary['sources'].items())}",
             f"power fed in {summary['total_mw']:.3f} mW: top cells {parts['cell']['mw']:.3f} mW, "
             f"tiles {parts['tile']['mw']:.3f} mW ({parts['tile']['count']} x {summary['tile_mw']:.3f}), "
             f"SRAMs {parts['sram']['mw']:.3f} mW ({parts['sram']['count']} x "
             f"{parts['sram']['mw'] / parts['sram']['count']:.3f})"]
    if time_path:
        seconds, peak_kb = read_time(time_path)
        lines.append(f"analysis session {seconds:.0f} s, peak {peak_kb / 1048576:.2f} GiB")
    return lines


def verdict(args):
    summary, table, report = read_analysis(args.out)
    lines, failed = judge(summary, table, report)
    print("\n".join(describe(summary, args.time)))
    print("\n".join(lines))
    return 1 if failed else 0


# TILE DROP
# The tile's sign-off run writes one item a rail, such as
# "0.29614 % (at most 1), 2.07 mV at clkbuf_leaf_0__05947_ (10.26, 14.85)".
TILE_ITEM = re.compile(r"(?P<pct>\S+) % \(at most [^)]+\), (?P<mv>\S+) mV "
                       r"at (?P<where>\S+) \((?P<x>\S+), (?P<y>\S+)\)")


def tile_drops(path, tile_cell, rails, supply_v):
    """The tile's own worst drop of each rail and the power of the run that made it."""
    path = Path(path)
    if not path.is_file():
        raise Missing(f"{path} does not exist; the tile's sign-off run writes it")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise Missing(f"{path} is not readable: {error}") from None
    if report.get("top") != tile_cell:
        raise Missing(f"{path} is a run of {report.get('top')}, not of {tile_cell}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise Missing(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise Missing(f"{path}: the ir check came to no verdict ({check.get('status')})")
    power_mw = figure(report, "power_mw", path.parent)
    if power_mw <= 0:
        raise Missing(f"{path}: the tile's run gives no power")

    drops = {}
    for item in check["items"]:
        name, text = item.get("name", ""), str(item.get("text", "")).strip()
        if not name.startswith("drop/"):
            continue
        rail = name.removeprefix("drop/")
        said = TILE_ITEM.fullmatch(text)
        if not said:
            raise Missing(f"{path}: the ir item {name} reads '{text}', which this script does not parse")
        try:
            pct, mv = float(said["pct"]), float(said["mv"])
        except ValueError:
            raise Missing(f"{path}: the ir item {name} has a figure that is no number: {text}") from None
        if rail in drops:
            raise Missing(f"{path}: the ir check gives {name} twice")
        if pct <= 0 or mv <= 0:
            raise Missing(f"{path}: the ir item {name} reads no drop")
        # The item's mV is rounded to three digits, so 1% covers it. A wider
        # gap means the tile was judged at another supply than the top.
        if abs(mv - pct * supply_v * 10) > 0.01 * mv:
            raise Missing(f"{path}: the ir item {name} gives {mv:g} mV as {pct:g} %, which is a supply of "
                          f"{mv / pct / 10:.3g} V, and the top's analysis is at {supply_v:g} V")
        drops[rail] = {"pct": pct, "mv": pct * supply_v * 10, "where": f"{said['where']} ({said['x']}, {said['y']})"}
    for rail in rails:
        if rail not in drops:
            raise Missing(f"{path}: the ir check has no item drop/{rail}")

    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.def")]
    return {"power_mw": power_mw, "status": check["status"], "drops": drops,
            "layout": layouts[0] if len(layouts) == 1 else None}


# CHIP VERDICT
# The tile's drop is scaled linearly with its power. That holds for a
# resistive grid as long as the tile's current keeps the shape it had in its
# own run, which a full load of the same workload is taken to do.
def chip_judge(summary, drops, tile):
    scale = summary["tile_mw"] / tile["power_mw"]
    spec = summary["spec_limit_pct"]
    top_limit = summary["top_limit_pct"]
    lines, failed = [f"tile drop scaled linearly from its sign-off run's {tile['power_mw']:.3f} mW to "
                     f"{summary['tile_mw']:.3f} mW (x {scale:.4f})"], False
    for rail, drop in drops.items():
        own = tile["drops"][rail]
        tile_mv, tile_pct = own["mv"] * scale, own["pct"] * scale
        total_mv, total_pct = drop["mv"] + tile_mv, drop["pct"] + tile_pct
        over = total_pct > spec
        failed |= over
        side = "over" if drop["pct"] > top_limit else "within"
        lines += [
            f"{rail}  top, own solver   {drop['mv']:7.3f} mV  {drop['pct']:6.3f} %  at {drop['where']}, "
            f"{side} the top's {top_limit:g} % (for information)",
            f"{rail}  tile, own run     {own['mv']:7.3f} mV  {own['pct']:6.3f} %  at {own['where']}, "
            f"{tile['power_mw']:.3f} mW",
            f"{rail}  tile, full load   {tile_mv:7.3f} mV  {tile_pct:6.3f} %  at {summary['tile_mw']:.3f} mW",
            f"{'FAIL' if over else 'PASS'}  {rail}  top and tile  {total_mv:7.3f} mV  {total_pct:6.3f} %  "
            f"(specification at most {spec:g} %: {'over' if over else 'within'})",
        ]
    lines.append(f"NOTE  sign-off's ir check judges the top's {top_limit:g} % and the tile's own limit; "
                 f"this check judges their sum against the specification's {spec:g} %")
    lines.append("IR CHIP " + ("FAIL" if failed else "PASS"))
    return lines, failed


def chip_verdict(args):
    summary, table, report = read_analysis(args.out)
    if summary.get("tile_source") != "configured":
        raise Missing(f"{Path(args.out) / 'power.json'}: the table step counted each tile at its own run's "
                      f"{summary.get('tile_mw', 0):.3f} mW; run it with --signoff-power")
    if not summary.get("tile_mw", 0) > 0:
        raise Missing(f"{Path(args.out) / 'power.json'}: the tiles draw no power")
    drops = rail_drops(summary, table, report)
    tile = tile_drops(args.tile_report, args.tile_cell, summary["rails"], summary["supply_v"])
    lines, failed = chip_judge(summary, drops, tile)

    print("\n".join(describe(summary, args.time)))
    print(f"tile {args.tile_report}: ir check {tile['status']} on its own limits")
    tile_run_layout = summary.get("tile_run", {}).get("layout")
    if tile["layout"] and tile_run_layout and tile["layout"] != tile_run_layout:
        print(f"NOTE  the tile's sign-off run read the layout {tile['layout'][:12]}, "
              f"and its full-load power run measured {tile_run_layout[:12]}")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    table = steps.add_parser("table", help="write the power table and the feed points")
    table.add_argument("--top-run", required=True, metavar="FOLDER")
    table.add_argument("--tile-run", required=True, metavar="FOLDER")
    table.add_argument("--config", required=True, help="the top's sign-off configuration")
    table.add_argument("--abstract", required=True, help="the tile's abstract that the top reads")
    table.add_argument("--def", dest="def_file", required=True, help="the level's final layout")
    table.add_argument("--tile-pin-layer", required=True, help="the layer of the tile's segmented supply pins")
    table.add_argument("--tile-pin-pitch", type=float, required=True, help="the longest segment, in um")
    table.add_argument("--top-cell", default="mlse_top")
    table.add_argument("--tile-cell", default="mlse_tile")
    table.add_argument("--tile-count", type=int, default=8)
    table.add_argument("--sram-count", type=int, default=12)
    table.add_argument("--supply-volts", type=float, required=True)
    table.add_argument("--source-um", type=float, required=True)
    table.add_argument("--spec-pct", type=float, required=True)
    table.add_argument("--period-ps", type=float, help="the core clock period at which both power runs must have run")
    table.add_argument("--signoff-power", action="store_true",
                       help="count each tile at the configured power.macro_mw and each SRAM at its Liberty power "
                            "plus power.macro_mw, as sign-off does")
    table.add_argument("--out", required=True)
    judged = steps.add_parser("judge", help="judge the analysis's report")
    judged.add_argument("--out", required=True)
    judged.add_argument("--time", help="seconds and peak_kb of the analysis session")
    chip = steps.add_parser("chip", help="judge the top's drop plus the tile's own against the specification")
    chip.add_argument("--out", required=True)
    chip.add_argument("--time", help="seconds and peak_kb of the analysis session")
    chip.add_argument("--tile-report", required=True, help="report.json of the tile's sign-off run")
    chip.add_argument("--tile-cell", default="mlse_tile")
    args = parser.parse_args()

    steps = {"table": prepare, "judge": verdict, "chip": chip_verdict}
    try:
        return steps[args.step](args)
    except Missing as error:
        print(f"{'IR CHIP' if args.step == 'chip' else 'IR FULL LOAD'} ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
