import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/ir_full_load.py"
CASES = ROOT / "tests/cases/ir_chip"

SRAM_LINES = "macro_mw.fakeram_256x64 = 1.5\nmacro_mw.fakeregfile_128x64 = 1.5\n"
SOURCES = 'sources.VDD = [["M9", 11.0, 18.7], ["M9", 59.0, 18.7]]\nsources.VSS = [["M9", 40.0, 18.7], ["M9", 88.0, 18.7]]\n'


def configuration(folder, tile_line="macro_mw.mlse_tile = 28.0"):
    limits = folder / "limits.toml"
    limits.write_text(f'[limits]\nir_drop_pct = 2.0\n\n[routing]\ntop_supply_layer = "M9"\n\n[power]\n{SRAM_LINES}')
    config = folder / "top.toml"
    config.write_text(f'include = "{limits}"\n\n[power]\n{tile_line}\n{SOURCES}')
    return config


def table(out, config, *options):
    command = [sys.executable, str(SCRIPT), "table", "--top-run", str(CASES / "top_run"),
               "--tile-run", str(CASES / "tile_run"), "--config", str(config), "--abstract", str(CASES / "tile.lef"),
               "--def", str(CASES / "top.def"), "--tile-pin-layer", "M5", "--tile-pin-pitch", "5.4",
               "--tile-count", "2", "--sram-count", "2", "--supply-volts", "0.7", "--source-um", "2",
               "--spec-pct", "3.0", "--out", str(out), *options]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def chip(out, tile_report=CASES / "tile_report.json"):
    command = [sys.executable, str(SCRIPT), "chip", "--out", str(out), "--time", str(CASES / "session.time"),
               "--tile-report", str(tile_report)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


@pytest.fixture
def analysis(tmp_path):
    """The table step's output with the analysis's report beside it."""
    out = tmp_path / "analysis"
    result = table(out, configuration(tmp_path), "--signoff-power")
    assert result.returncode == 0, result.stdout
    shutil.copy(CASES / "report.txt", out / "report.txt")
    return out


def edited_tile_report(tmp_path, edit):
    report = json.loads((CASES / "tile_report.json").read_text())
    edit(report)
    path = tmp_path / "tile_report.json"
    path.write_text(json.dumps(report))
    return path


# POWER TABLE
def test_table_counts_macros_as_signoff_does(analysis):
    rows = {line.split("\t")[0]: float(line.split("\t")[3])
            for line in (analysis / "power.tsv").read_text().splitlines()[1:]}
    assert rows["u_tile_0"] == pytest.approx(0.028) and rows["u_tile_1"] == pytest.approx(0.028)
    assert rows["u_feeder.u_ram"] == pytest.approx(0.0024)
    assert rows["u_reorder.u_ram"] == pytest.approx(0.0029)
    assert rows["u_control.u_sum"] == pytest.approx(0.0003)
    summary = json.loads((analysis / "power.json").read_text())
    assert summary["tile_source"] == "configured"
    assert summary["tile_mw"] == pytest.approx(28.0)
    assert summary["total_mw"] == pytest.approx(61.8)


def test_table_without_the_option_keeps_the_run_powers(tmp_path):
    out = tmp_path / "analysis"
    result = table(out, configuration(tmp_path))
    assert result.returncode == 0, result.stdout
    summary = json.loads((out / "power.json").read_text())
    assert summary["tile_source"] == "run"
    assert summary["parts"]["tile"]["mw"] == pytest.approx(2 * 27.3835907821339)
    assert summary["parts"]["sram"]["mw"] == pytest.approx(3.0)


@pytest.mark.parametrize("tile_line, message", [
    ("", "give no power.macro_mw.mlse_tile"),
    ("macro_mw.mlse_tile = 27.0", "is 27 mW, below the 27.384 mW of the tile's full-load run"),
    ("macro_mw.mlse_tile = 0.0", "not a power above zero"),
])
def test_table_refuses_an_unusable_tile_figure(tmp_path, tile_line, message):
    result = table(tmp_path / "analysis", configuration(tmp_path, tile_line), "--signoff-power")
    assert result.returncode == 1
    assert "IR FULL LOAD ERROR" in result.stdout and message in result.stdout


@pytest.mark.parametrize("period, verdict", [("680", 0), ("625", 1)])
def test_table_holds_the_runs_to_the_grade_period(tmp_path, period, verdict):
    result = table(tmp_path / "analysis", configuration(tmp_path), "--signoff-power", "--period-ps", period)
    assert result.returncode == verdict, result.stdout
    if verdict:
        assert "IR FULL LOAD ERROR" in result.stdout and "ran clk at 680 ps, not at 625 ps" in result.stdout


# CHIP VERDICT
def test_chip_passes_within_the_specification(analysis):
    result = chip(analysis)
    assert result.returncode == 0, result.stdout
    assert "from its sign-off run's 19.356 mW to 28.000 mW (x 1.4466)" in result.stdout
    assert "VDD  top, own solver    16.600 mV   2.371 %  at u_tile_1 (40.5, 52.5), over the top's 2 %" in result.stdout
    assert "VDD  tile, own run       2.073 mV   0.296 %" in result.stdout
    assert "VDD  tile, full load     2.999 mV   0.428 %  at 28.000 mW" in result.stdout
    assert "PASS  VDD  top and tile   19.599 mV   2.800 %  (specification at most 3 %: within)" in result.stdout
    assert "PASS  VSS  top and tile   18.360 mV   2.623 %" in result.stdout
    assert "sign-off's ir check judges the top's 2 %" in result.stdout
    assert "read the layout" not in result.stdout
    assert result.stdout.rstrip().endswith("IR CHIP PASS")


def test_chip_notes_a_tile_report_of_another_layout(analysis, tmp_path):
    def other_layout(report):
        report["inputs"]["build/mlse_tile/final.def"] = "0" * 64
    result = chip(analysis, edited_tile_report(tmp_path, other_layout))
    assert result.returncode == 0, result.stdout
    assert "NOTE  the tile's sign-off run read the layout 000000000000" in result.stdout


def test_chip_fails_a_sum_over_the_specification(analysis):
    report = (analysis / "report.txt").read_text().replace("worst_v 0.6834", "worst_v 0.6815")
    (analysis / "report.txt").write_text(report)
    result = chip(analysis)
    assert result.returncode == 1
    assert "VDD  top, own solver    18.500 mV   2.643 %" in result.stdout
    assert "FAIL  VDD  top and tile   21.499 mV   3.071 %  (specification at most 3 %: over)" in result.stdout
    assert "PASS  VSS" in result.stdout
    assert result.stdout.rstrip().endswith("IR CHIP FAIL")


def test_chip_fails_without_the_tile_report(analysis, tmp_path):
    result = chip(analysis, tmp_path / "missing" / "report.json")
    assert result.returncode == 1
    assert "IR CHIP ERROR" in result.stdout and "report.json does not exist" in result.stdout


def test_chip_fails_on_a_tile_report_without_the_ir_check(analysis, tmp_path):
    result = chip(analysis, edited_tile_report(tmp_path, lambda report: report["checks"].pop("ir")))
    assert result.returncode == 1
    assert "has no ir check" in result.stdout


def drop_text(report, text):
    report["checks"]["ir"]["items"][1]["text"] = text


@pytest.mark.parametrize("edit, message", [
    (lambda report: report["checks"]["ir"]["items"].pop(1), "has no item drop/VSS"),
    (lambda report: drop_text(report, "0.30214 % of the supply"), "which this script does not parse"),
    (lambda report: drop_text(report, "0.30214 % (at most 1), 2.33 mV at x (1, 2)"), "which is a supply of 0.771 V"),
    (lambda report: report["checks"]["ir"].update(status="error"), "came to no verdict"),
    (lambda report: report["figures"].update(power_mw=0.0), "the tile's run gives no power"),
    (lambda report: report["figures"].pop("power_mw"), "has no figure power_mw"),
    (lambda report: report.update(top="mlse_top"), "is a run of mlse_top"),
])
def test_chip_fails_on_an_unusable_tile_report(analysis, tmp_path, edit, message):
    result = chip(analysis, edited_tile_report(tmp_path, edit))
    assert result.returncode == 1
    assert "IR CHIP ERROR" in result.stdout and message in result.stdout


def test_chip_fails_on_a_table_of_the_tile_run_power(tmp_path):
    out = tmp_path / "analysis"
    assert table(out, configuration(tmp_path)).returncode == 0
    shutil.copy(CASES / "report.txt", out / "report.txt")
    result = chip(out)
    assert result.returncode == 1
    assert "run it with --signoff-power" in result.stdout


@pytest.mark.parametrize("report, message", [
    (None, "the analysis did not finish"),
    ("Error: analysis stopped\n", "is not a rail line"),
])
def test_chip_fails_when_the_analysis_did_not_finish(analysis, report, message):
    if report is None:
        (analysis / "report.txt").unlink()
    else:
        (analysis / "report.txt").write_text(report)
    result = chip(analysis)
    assert result.returncode == 1
    assert message in result.stdout
