import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/tile_power_check.py"

TILE_MW = 27.3835907821339
WINDOW = (3092, 5268)


def power_run(folder, top, power_mw, bench_run="test=workload,seed=1", macro_mw=0.0, period_ns=None):
    """A power run folder as sign-off writes it, with what the check reads."""
    (folder / "activity").mkdir(parents=True)
    (folder / "layout").mkdir()
    (folder / "layout" / "final.def").write_text("DESIGN x ;\nEND DESIGN\n")
    (folder / "activity" / "run.log").write_text(
        f"FIGURE steady_start_ns {WINDOW[0]}\nFIGURE steady_end_ns {WINDOW[1]}\nFIGURE cycles 7304\n")
    report = {
        "top": top,
        "figures": {"power_mw": power_mw, "macro_power_mw": macro_mw, "pad_power_mw": 0.0},
        "checks": {"power": {
            "status": "pass",
            "items": [{"name": "total", "text": f"{power_mw:.2f} mW on the run {bench_run}, mode func, corner TT"}],
            "notes": [f"activity is counted from {WINDOW[0]} to {WINDOW[1]} ns of the run's 5887.41"],
        }},
    }
    if period_ns is not None:
        text = f"the workload {bench_run} runs clk at {period_ns:g} ns, and the mode func signs it off at {period_ns:g} ns"
        report["checks"]["power"]["items"].append({"name": "period/clk", "status": "pass", "text": text})
    (folder / "report.json").write_text(json.dumps(report))
    return folder


@pytest.fixture
def runs(tmp_path):
    tile = power_run(tmp_path / "mlse_tile_workload", "mlse_tile", TILE_MW)
    top = power_run(tmp_path / "mlse_top_workload", "mlse_top", 199.1, macro_mw=185.1)
    return tile, top


def configuration(tmp_path, tile_line="macro_mw.mlse_tile = 28.0", in_include=False):
    limits = tmp_path / "limits.toml"
    sram = "macro_mw.fakeram_256x64 = 1.5"
    limits.write_text(f"[limits]\nir_drop_pct = 2.0\n\n[power]\n{sram}\n" + (f"{tile_line}\n" if in_include else ""))
    config = tmp_path / "top.toml"
    config.write_text(f'include = "{limits}"\n\n[power]\n' + ("" if in_include else f"{tile_line}\n"))
    return config


def check(config, tile, top, *options):
    command = [sys.executable, str(SCRIPT), "--config", str(config), "--tile-run", str(tile), "--top-run", str(top),
               *options]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


@pytest.mark.parametrize("in_include", [False, True])
def test_figure_above_full_load_passes(tmp_path, runs, in_include):
    result = check(configuration(tmp_path, in_include=in_include), *runs)
    assert result.returncode == 0, result.stdout
    assert "full load     27.384 mW" in result.stdout
    assert "PASS  margin +0.616 mW (+2.25 %" in result.stdout
    assert result.stdout.rstrip().endswith("TILE POWER PASS")


def test_figure_below_full_load_fails(tmp_path, runs):
    result = check(configuration(tmp_path, "macro_mw.mlse_tile = 27.0"), *runs)
    assert result.returncode == 1
    assert "FAIL  margin -0.384 mW" in result.stdout
    assert result.stdout.rstrip().endswith("TILE POWER FAIL")


def test_own_run_default_fails(tmp_path, runs):
    result = check(configuration(tmp_path, "macro_mw.fakeregfile_128x64 = 1.5"), *runs)
    assert result.returncode == 1
    assert "give no power.macro_mw.mlse_tile" in result.stdout


@pytest.mark.parametrize("remove, message", [
    ("mlse_tile_workload/report.json", "mlse_tile_workload/report.json does not exist"),
    ("mlse_top_workload/report.json", "mlse_top_workload/report.json does not exist"),
    ("mlse_tile_workload/layout/final.def", "final.def does not exist"),
    ("limits.toml", "limits.toml is not readable"),
    ("top.toml", "top.toml does not exist"),
])
def test_missing_file_fails(tmp_path, runs, remove, message):
    config = configuration(tmp_path)
    (tmp_path / remove).unlink()
    result = check(config, *runs)
    assert result.returncode == 1
    assert "TILE POWER ERROR" in result.stdout and message in result.stdout


@pytest.mark.parametrize("tile_line, message", [
    ('macro_mw.mlse_tile = "28"', "not a power above zero"),
    ("macro_mw.mlse_tile = 0.0", "not a power above zero"),
])
def test_unusable_figure_fails(tmp_path, runs, tile_line, message):
    result = check(configuration(tmp_path, tile_line), *runs)
    assert result.returncode == 1
    assert message in result.stdout


def test_tile_run_of_another_load_fails(tmp_path):
    tile = power_run(tmp_path / "mlse_tile_workload", "mlse_tile", TILE_MW, bench_run="test=half,seed=2")
    top = power_run(tmp_path / "mlse_top_workload", "mlse_top", 199.1)
    result = check(configuration(tmp_path), tile, top)
    assert result.returncode == 1
    assert "not from test=workload" in result.stdout


def test_tile_figure_missing_from_the_run_fails(tmp_path, runs):
    tile, top = runs
    report = json.loads((tile / "report.json").read_text())
    del report["figures"]["power_mw"]
    (tile / "report.json").write_text(json.dumps(report))
    result = check(configuration(tmp_path), tile, top)
    assert result.returncode == 1
    assert "has no figure power_mw" in result.stdout


# GRADES
@pytest.fixture
def runs_at_625(tmp_path):
    bench_run = "test=workload,seed=1 +period_ns=0.625"
    tile = power_run(tmp_path / "mlse_tile_1600_workload", "mlse_tile", TILE_MW, bench_run, period_ns=0.626)
    top = power_run(tmp_path / "mlse_top_1600_workload", "mlse_top", 199.1, bench_run, macro_mw=185.1, period_ns=0.626)
    return tile, top


def test_runs_at_the_grade_period_pass(tmp_path, runs_at_625):
    result = check(configuration(tmp_path), *runs_at_625, "--period-ps", "625")
    assert result.returncode == 0, result.stdout
    assert "test=workload,seed=1 from 3092 to 5268 ns, clk at 626 ps" in result.stdout


def test_runs_at_another_period_fail(tmp_path, runs_at_625):
    result = check(configuration(tmp_path), *runs_at_625, "--period-ps", "680")
    assert result.returncode == 1
    assert "TILE POWER ERROR" in result.stdout and "ran clk at 626 ps, not at 680 ps" in result.stdout


def test_runs_without_a_period_fail_when_one_is_asked(tmp_path, runs):
    result = check(configuration(tmp_path), *runs, "--period-ps", "625")
    assert result.returncode == 1
    assert "gives no period for clk" in result.stdout
