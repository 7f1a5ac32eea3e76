import csv
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/setup_classes.py"
CASES = ROOT / "tests/cases/setup_classes"


def run(level, endpoints, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--level", level, *map(str, options), str(endpoints)],
                          capture_output=True, text=True)


def table(stdout):
    """Failing, listed and worst slack of each class, by class name."""
    rows = {}
    for line in stdout.splitlines()[1:]:
        kind, numbers = line[:30].strip(), line[30:].split()
        rows[kind] = (int(numbers[0]), int(numbers[1]), float(numbers[2]))
    return rows


def test_tile_endpoints_sort_into_the_tile_classes(tmp_path):
    result = run("mlse_tile", CASES / "tile.endpoints", "--csv", tmp_path / "tile.csv")
    assert result.returncode == 0, result.stderr
    rows = table(result.stdout)
    assert rows["branch metrics"] == (2, 2, -31.1)
    assert rows["candidate field states"] == (1, 1, -30.0)
    assert rows["survivor select"] == (1, 1, -28.6)
    assert rows["model registers"] == (0, 1, 3.5)
    assert rows["stage 1 head"] == (0, 1, 17.1)
    assert rows["ring stages"] == (0, 3, 22.6)
    assert rows["register exchange"] == (0, 2, 25.2)
    assert rows["clock gate enables"] == (0, 2, 27.0)
    assert rows["port registers"] == (0, 1, 28.0)
    assert rows["output ports"] == (0, 1, 15.5)
    assert rows["input ports"] == (0, 1, 19.4)
    assert rows["all"] == (5, 17, -31.1)
    assert list(rows)[0] == "branch metrics"


def test_a_slack_rounded_to_minus_zero_still_fails():
    result = run("mlse_tile", CASES / "tile.endpoints")
    assert result.returncode == 0, result.stderr
    assert table(result.stdout)["sorter"] == (1, 1, -0.0)


def test_the_csv_holds_each_class_worst_path(tmp_path):
    result = run("mlse_tile", CASES / "tile.endpoints", "--csv", tmp_path / "tile.csv")
    assert result.returncode == 0, result.stderr
    with open(tmp_path / "tile.csv") as source:
        rows = {row["class"]: row for row in csv.DictReader(source)}
    worst = rows["branch metrics"]
    assert (worst["failing"], worst["listed"], worst["worst_slack_ps"]) == ("2", "2", "-31.1")
    assert (worst["logic"], worst["buffers"], worst["inverters"], worst["wire_um"]) == ("14", "0", "3", "14.4")
    assert worst["startpoint"] == "u_branch.error_magnitude[10][3]$_DFFE_PP_/QN"
    assert worst["endpoint"] == "u_branch.branch_metric[10][10]$_DFFE_PP_/D"
    assert len(rows) == 12


def test_top_endpoints_sort_by_ports_clocks_blocks_and_registers():
    result = run("mlse_top", CASES / "top.endpoints")
    assert result.returncode == 0, result.stderr
    rows = table(result.stdout)
    assert rows["stream ports"] == (3, 3, -49.1)
    assert rows["reorder"] == (1, 1, -36.1)
    assert rows["scan links"] == (1, 1, -11.1)
    assert rows["feeder"] == (0, 1, 11.7)
    assert rows["crossings"] == (0, 1, 20.0)
    assert rows["SRAM pins"] == (0, 2, 22.9)
    assert rows["broadcast"] == (0, 1, 24.2)
    assert rows["tile outputs"] == (0, 1, 25.8)
    assert rows["all"] == (5, 11, -49.1)


@pytest.mark.parametrize("case, message", [
    ("unclassified.endpoints", "endpoint u_unknown.state[0]$_DFF_P_/D (from u_branch.error[1][2]$_DFFE_PP_/QN) has no class"),
    ("malformed.endpoints", "malformed.endpoints:3: 10 fields, not 11"),
    ("not_a_number.endpoints", "not_a_number.endpoints:2: not a number"),
    ("empty.endpoints", "empty.endpoints: empty"),
    ("missing.endpoints", "missing.endpoints: No such file or directory"),
])
def test_bad_lists_fail(case, message):
    result = run("mlse_tile", CASES / case)
    assert result.returncode != 0
    assert message in result.stderr


def test_a_list_with_no_endpoint_below_the_limit_passes(tmp_path):
    result = run("mlse_tile", CASES / "header_only.endpoints", "--csv", tmp_path / "tile.csv")
    assert result.returncode == 0, result.stderr
    assert result.stdout.splitlines()[-1].split() == ["all", "0", "0", "-"]
    assert (tmp_path / "tile.csv").read_text().count("\n") == 1


def test_a_tile_list_read_as_the_top_fails_on_its_first_register():
    result = run("mlse_top", CASES / "tile.endpoints")
    assert result.returncode != 0
    assert "u_branch.branch_metric[10][10]$_DFFE_PP_/D" in result.stderr
