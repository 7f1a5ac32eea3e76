import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402
import clock_gating  # noqa: E402
import netlist  # noqa: E402
import power_ratios  # noqa: E402
import scan_shift  # noqa: E402
import vt_share  # noqa: E402
import xcheck  # noqa: E402
from netlist import NetlistError  # noqa: E402

CELL_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"


@pytest.fixture(scope="module")
def directions():
    assert CELL_LEF.is_file(), f"the kit's cell LEF {CELL_LEF} is missing"
    return netlist.read_lef_pins([CELL_LEF])


# SMALL NETLISTS
def tile_netlist(flops=3, inverter_chain=None, fork_chain=None):
    """A tile with eight chains of a few scan flops each."""
    lines = ["module mlse_tile (clk, scan_en, scan_in, scan_out);", " input clk;", " input scan_en;",
             " input [7:0] scan_in;", " output [7:0] scan_out;"]
    chain_file = []
    for chain in range(8):
        net = f"scan_in[{chain}]"
        chain_file.append(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {flops}")
        for flop in range(flops):
            output = f"q_{chain}_{flop}"
            lines.append(f" wire {output};")
            lines.append(f" SDFHx1_ASAP7_75t_R \\r{chain}[{flop}]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en),"
                         f" .SI({net}), .QN({output}));")
            chain_file.append(f"  r{chain}\\[{flop}\\]$_DFF_P_")
            net = output
            if chain == fork_chain and flop == 0:
                lines.append(f" SDFHx1_ASAP7_75t_R extra (.CLK(clk), .D(1'b0), .SE(scan_en), .SI({net}), .QN());")
        if chain == inverter_chain:
            lines.append(f" INVx1_ASAP7_75t_R invert_{chain} (.A({net}), .Y(inverted_{chain}));")
            net = f"inverted_{chain}"
        lines.append(f" BUFx2_ASAP7_75t_R out_{chain} (.A({net}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", "\n".join(chain_file) + "\n"


def gated_netlist(gated, ungated, clock_driver="BUFx2_ASAP7_75t_R"):
    lines = ["module mlse_tile (clk, enable, d);", " input clk;", " input enable;", " input d;",
             " ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));",
             " BUFx2_ASAP7_75t_R tree (.A(gated_clk), .Y(gated_leaf));",
             " INVx1_ASAP7_75t_R invert_a (.A(gated_leaf), .Y(gated_inverted));",
             " INVx1_ASAP7_75t_R invert_b (.A(gated_inverted), .Y(gated_root));"]
    if clock_driver.startswith("NAND"):
        lines.append(f" {clock_driver} root (.A(clk), .B(enable), .Y(plain_clk));")
    else:
        lines.append(f" {clock_driver} root (.A(clk), .Y(plain_clk));")
    for index in range(gated):
        lines.append(f" DFFHQNx1_ASAP7_75t_R g{index} (.CLK(gated_root), .D(d), .QN());")
    for index in range(ungated):
        lines.append(f" DFFHQNx1_ASAP7_75t_R u{index} (.CLK(plain_clk), .D(d), .QN());")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# NETLIST READER
def test_reader_takes_buses_concatenations_and_escapes(tmp_path):
    path = tmp_path / "top.v"
    path.write_text("module mlse_top (a, y);\n input [2:0] a;\n output y;\n wire \\odd.name[1] ;\n"
                    " mlse_tile u_tile_0 (.scan_in({a[2], \\odd.name[1] , 1'b1}), .scan_out(y));\n"
                    " assign \\odd.name[1]  = a[0];\nendmodule\n")
    module = netlist.read_verilog(path)["mlse_top"]
    master, pins = module.instances["u_tile_0"]
    assert master == "mlse_tile"
    assert pins["scan_in"] == ["a[2]", "\\odd.name[1]", "1'b1"]
    assert module.assigns == [("\\odd.name[1]", "a[0]")]
    assert module.directions["a[0]"] == "input"


def test_reader_refuses_connection_by_order(tmp_path):
    path = tmp_path / "bad.v"
    path.write_text("module m (a);\n input a;\n BUFx2_ASAP7_75t_R b (a, y);\nendmodule\n")
    with pytest.raises(NetlistError, match="by order"):
        netlist.read_verilog(path)


def test_simulation_copy_maps_flavours_and_drops_taps(tmp_path):
    source = tmp_path / "in.v"
    source.write_text("module m (a, y);\n input a;\n output y;\n"
                      " BUFx2_ASAP7_75t_SL b (.A(a), .Y(n));\n INVx1_ASAP7_75t_L i (.A(n), .Y(y));\n"
                      " TAPCELL_ASAP7_75t_R TAP_1 ();\nendmodule\n")
    target = tmp_path / "out.v"
    assert netlist.simulation_copy(source, target) == (2, 1)
    text = target.read_text()
    assert "BUFx2_ASAP7_75t_R b" in text and "INVx1_ASAP7_75t_R i" in text and "TAPCELL" not in text


# SCAN CHAIN TRACE
def test_chain_trace_counts_flops_and_inversions(tmp_path, directions):
    text, chain_file = tile_netlist(flops=3, inverter_chain=2)
    (tmp_path / "tile.v").write_text(text)
    (tmp_path / "chains.txt").write_text(chain_file)
    chains = scan_shift.trace_level("mlse_tile", tmp_path / "tile.v", directions)
    assert [chain["length"] for chain in chains] == [3] * 8
    assert [chain["invert"] for chain in chains] == [1, 1, 0, 1, 1, 1, 1, 1]
    listed = scan_shift.read_chain_file(tmp_path / "chains.txt")
    assert scan_shift.compare_with_stitching("mlse_tile", chains, listed) == []


def test_chain_trace_fails_on_a_fork(tmp_path, directions):
    text, _ = tile_netlist(fork_chain=4)
    (tmp_path / "tile.v").write_text(text)
    with pytest.raises(NetlistError, match="chain 4: .* reaches 2 scan ends"):
        scan_shift.trace_level("mlse_tile", tmp_path / "tile.v", directions)


def test_chain_order_differing_from_the_stitching_fails(tmp_path, directions):
    text, chain_file = tile_netlist()
    (tmp_path / "tile.v").write_text(text)
    lines = chain_file.splitlines()
    lines[1], lines[2] = lines[2], lines[1]
    (tmp_path / "chains.txt").write_text("\n".join(lines) + "\n")
    chains = scan_shift.trace_level("mlse_tile", tmp_path / "tile.v", directions)
    failures = scan_shift.compare_with_stitching("mlse_tile", chains, scan_shift.read_chain_file(tmp_path / "chains.txt"))
    assert failures == ["chain 0: the netlist has 3 flops, the chain file 3, first difference at position 0"]


# SCAN VERDICT
def run_verdict(tmp_path, log_lines, status=0):
    (tmp_path / "scan.args").write_text("+length0=5\n+invert0=1\n+length1=4\n+invert1=0\n")
    (tmp_path / "scan.log").write_text("\n".join(log_lines) + "\n")
    command = [sys.executable, str(ROOT / "scripts/scan_shift.py"), "verdict", "--level", "mlse_tile",
               "--args", str(tmp_path / "scan.args"), "--log", str(tmp_path / "scan.log"), "--status", str(status)]
    return subprocess.run(command, capture_output=True, text=True)


GOOD_SCAN_LOG = ["scan_shift: chain 0 length 5 inverted 1 first_known 5 matched 192 of 192 PASS",
                 "scan_shift: chain 1 length 4 inverted 0 first_known 4 matched 192 of 192 PASS",
                 "scan_shift: done"]


def test_scan_verdict_passes_a_clean_log(tmp_path):
    result = run_verdict(tmp_path, GOOD_SCAN_LOG)
    assert result.returncode == 0, result.stdout


@pytest.mark.parametrize("log_lines, status, message", [
    (GOOD_SCAN_LOG, 1, "exited with 1"),
    (GOOD_SCAN_LOG[:1] + GOOD_SCAN_LOG[2:], 0, "chain 1 has no result"),
    (GOOD_SCAN_LOG[:2], 0, "did not finish"),
    ([GOOD_SCAN_LOG[0].replace("first_known 5", "first_known 4")] + GOOD_SCAN_LOG[1:], 0, "first known bit at cycle 4"),
    ([GOOD_SCAN_LOG[0].replace("matched 192", "matched 191")] + GOOD_SCAN_LOG[1:], 0, "191 of 192"),
])
def test_scan_verdict_fails(tmp_path, log_lines, status, message):
    result = run_verdict(tmp_path, log_lines, status)
    assert result.returncode == 1
    assert message in result.stdout


# UNKNOWNS AFTER RESET
def xcheck_log(unknown_output=None):
    lines = ["xcheck: read CTRL after 5 wait cycles: hreadyout 1 hresp 0 hrdata 00000000 PASS"]
    for name in xcheck.OUTPUTS:
        clock = "hclk" if name.startswith("h") else "clk"
        unknown = 3 if name == unknown_output else 0
        word = "FAIL" if unknown else "PASS"
        lines.append(f"xcheck: {name} known from {clock} cycle 2, unknown in {unknown} of 400 cycles after reset {word}")
    lines.append("xcheck: done")
    return "\n".join(lines) + "\n"


def test_xcheck_verdict(tmp_path):
    log = tmp_path / "x.log"
    log.write_text(xcheck_log())
    assert xcheck.verdict(log, 0)[0] == []
    log.write_text(xcheck_log("hresp"))
    assert xcheck.verdict(log, 1)[0] == ["the simulator exited with 1",
                                                "hresp is unknown in 3 of 400 cycles after reset"]
    log.write_text(xcheck_log().replace("u_tile_5.dec_valid", "u_tile_9.dec_valid"))
    assert "u_tile_5.dec_valid has no result" in xcheck.verdict(log, 0)[0]
    assert xcheck.verdict(tmp_path / "missing.log", 0)[0] == [f"simulation log {tmp_path / 'missing.log'} is missing"]


# CLOCK GATING
def test_gating_follows_trees_and_inverters(tmp_path, directions):
    path = tmp_path / "gated.v"
    path.write_text(gated_netlist(gated=23, ungated=2))
    flops, gated, ungated, spares = clock_gating.measure("mlse_tile", path, directions)
    assert (flops, gated, spares) == (25, 23, 0)
    assert ungated == {"clk: u0": 1, "clk: u1": 1}


def test_gate_with_its_enable_tied_high_counts_as_none(tmp_path, directions):
    path = tmp_path / "gated.v"
    path.write_text(gated_netlist(gated=4, ungated=1).replace(".ENA(enable)", ".ENA(1'b1)"))
    flops, gated, ungated, spares = clock_gating.measure("mlse_tile", path, directions)
    assert (flops, gated, spares) == (5, 0, 0)
    assert ungated == {"clk: g0": 1, "clk: g1": 1, "clk: g2": 1, "clk: g3": 1, "clk: u0": 1}


def with_spare_flop(text, name="spare_0_12"):
    lines = [" TIELOx1_ASAP7_75t_R spare_0_1 (.L(spare_0_low));",
             f" SDFHx1_ASAP7_75t_R {name} (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low),"
             " .SI(spare_0_low), .QN());"]
    return text.replace("endmodule", "\n".join(lines) + "\nendmodule")


def test_spare_flop_with_a_tied_clock_is_counted_apart(tmp_path, directions):
    path = tmp_path / "gated.v"
    path.write_text(with_spare_flop(gated_netlist(gated=23, ungated=2)))
    flops, gated, ungated, spares = clock_gating.measure("mlse_tile", path, directions)
    assert (flops, gated, spares) == (25, 23, 1)


def test_tied_clock_on_a_working_flop_fails(tmp_path, directions):
    path = tmp_path / "gated.v"
    path.write_text(with_spare_flop(gated_netlist(gated=23, ungated=2), name="decision_q"))
    with pytest.raises(NetlistError, match="decision_q has its clock tied"):
        clock_gating.measure("mlse_tile", path, directions)


def run_gating(tmp_path, text):
    path = tmp_path / "gated.v"
    path.write_text(text)
    environment = dict(os.environ, CELL_LEFS=str(CELL_LEF), MACRO_LEFS="")
    return subprocess.run([sys.executable, str(ROOT / "scripts/clock_gating.py"), "--label", "test", "--tile", str(path)],
                          capture_output=True, text=True, env=environment)


def test_gating_below_the_target_fails(tmp_path):
    assert run_gating(tmp_path, gated_netlist(gated=23, ungated=2)).returncode == 0
    result = run_gating(tmp_path, gated_netlist(gated=22, ungated=3))
    assert result.returncode == 1
    assert "88.00%" in result.stdout


def test_gating_fails_on_a_clock_from_logic(tmp_path):
    result = run_gating(tmp_path, gated_netlist(gated=23, ungated=2, clock_driver="NAND2xp5_ASAP7_75t_R"))
    assert result.returncode == 1
    assert "cannot check" in result.stdout and "NAND2xp5_ASAP7_75t_R" in result.stdout


# SPARE CELLS IN THE LAYOUT
def spare_def(tmp_path, status="FIXED", clock="spare_0_low"):
    """A tile with one spare group of a tie cell, a NAND2 and a scan flop, whose clock goes to the given net."""
    spare_pins = "( spare_0_1 L ) ( spare_0_2 A ) ( spare_0_2 B ) ( spare_0_12 D ) ( spare_0_12 SE ) ( spare_0_12 SI )"
    clock_pins = "( PIN clk ) ( root A )"
    if clock == "clk":
        clock_pins += " ( spare_0_12 CLK )"
    else:
        spare_pins += " ( spare_0_12 CLK )"
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN mlse_tile ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
        "COMPONENTS 4 ;",
        "    - spare_0_1 TIELOx1_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;",
        f"    - spare_0_2 NAND2x1_ASAP7_75t_R + {status} ( 1162 1080 ) N ;",
        "    - spare_0_12 SDFHx1_ASAP7_75t_R + FIXED ( 1486 1080 ) N ;",
        "    - root INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;",
        "END COMPONENTS",
        "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
        "NETS 2 ;", f"    - clk {clock_pins} ;", f"    - spare_0_low {spare_pins} ;", "END NETS",
        "END DESIGN", ""])
    path = tmp_path / "spares.def"
    path.write_text(text)
    design = check_floorplan.read_def(path)
    macros = check_floorplan.read_lefs([CELL_LEF])
    failures, figures = [], {}

    def expect(condition, message):
        if not condition:
            failures.append(message)

    spares = check_floorplan.check_spares(design, macros, check_floorplan.Netlist(design, macros), expect, figures)
    return spares, failures, figures


def test_spare_check_counts_a_fixed_tied_group(tmp_path):
    spares, failures, figures = spare_def(tmp_path)
    assert failures == []
    assert spares == {"spare_0_1", "spare_0_2", "spare_0_12"}
    assert (figures["spare_cells"], figures["spare_groups"], figures["spare_flops"]) == ("3", "1", "1")


def test_spare_check_fails_on_a_placed_spare(tmp_path):
    _, failures, _ = spare_def(tmp_path, status="PLACED")
    assert failures == ["1 spare cells are not fixed, such as ['spare_0_2']"]


def test_spare_check_fails_on_a_spare_flop_on_the_clock(tmp_path):
    _, failures, _ = spare_def(tmp_path, clock="clk")
    assert failures == ["1 spare inputs are not on a tie cell, such as ['spare_0_12/CLK']"]


# THRESHOLD MIX
def small_def(masters, declared=None):
    lines = [f"COMPONENTS {declared if declared is not None else len(masters)} ;"]
    lines += [f"    - c{index} {master} + PLACED ( 0 0 ) N ;" for index, master in enumerate(masters)]
    lines.append("END COMPONENTS")
    return "\n".join(lines) + "\n"


def test_vt_share_counts_logic_cells_alone(tmp_path):
    path = tmp_path / "a.def"
    path.write_text(small_def(["INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R", "BUFx2_ASAP7_75t_L", "INVx2_ASAP7_75t_R",
                               "TAPCELL_ASAP7_75t_R", "FILLER_ASAP7_75t_SL", "fakeram_256x64"]))
    assert vt_share.count(path) == {"SL": 1, "R": 2, "L": 1}


def test_vt_share_above_the_limit_fails(tmp_path):
    path = tmp_path / "a.def"
    path.write_text(small_def(["INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_SL", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R",
                               "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R"]))
    result = subprocess.run([sys.executable, str(ROOT / "scripts/vt_share.py"), "--label", "test", "--tile", str(path)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "28.6% SLVT" in result.stdout


def test_vt_share_fails_on_a_short_section(tmp_path):
    path = tmp_path / "a.def"
    path.write_text(small_def(["INVx1_ASAP7_75t_R"], declared=2))
    with pytest.raises(vt_share.CheckError, match="declares 2 components and lists 1"):
        vt_share.count(path)


# HAND-OFF CHECKS
def slack_table(path, rows):
    lines = ["port\tdirection\tsetup_ps\thold_ps"] + ["\t".join(str(value) for value in row) for row in rows]
    path.write_text("\n".join(lines) + "\n")
    return path


FLAT_PORTS = [("in_valid", "input", 55.2, 122.4), ("out_valid", "output", 45.9, 94.4), ("hsel", "input", 870.3, 92.3),
              ("rst_n", "input", 623.2, "none")]
MODEL_CLASSES = ["--class", "resets=rst_n", "--class", "input stream=in_*", "--class", "output stream=out_*"]


def run_model_check(tmp_path, model_rows, extra=()):
    command = [sys.executable, str(ROOT / "scripts/handoff_check.py"), "model",
               "--flat", str(slack_table(tmp_path / "flat.tsv", FLAT_PORTS)),
               "--model", str(slack_table(tmp_path / "model.tsv", model_rows)),
               "--label", "test", "--tolerance", "5", *MODEL_CLASSES, *extra]
    return subprocess.run(command, capture_output=True, text=True)


def test_model_check_passes_within_the_tolerance_and_prints_each_class(tmp_path):
    rows = [("in_valid", "input", 55.1, 122.5), ("out_valid", "output", 45.0, 94.0), ("hsel", "input", 870.0, 92.0),
            ("rst_n", "input", 621.2, "none")]
    result = run_model_check(tmp_path, rows)
    assert result.returncode == 0, result.stdout
    assert "-2.00  rst_n (623.20, 621.20)" in result.stdout
    assert "MODEL CHECK PASS" in result.stdout


def test_model_check_judges_the_reset_ports(tmp_path):
    rows = [("in_valid", "input", 55.1, 122.5), ("out_valid", "output", 45.0, 94.0), ("hsel", "input", 870.0, 92.0),
            ("rst_n", "input", 1025.2, "none")]
    result = run_model_check(tmp_path, rows)
    assert result.returncode == 1
    assert "rst_n setup: 1025.20 ps through the model, 623.20 flat, +402.00 ps" in result.stdout
    assert "MODEL CHECK FAIL" in result.stdout


@pytest.mark.parametrize("rows, message", [
    ([("in_valid", "input", 55.1, 122.5), ("out_valid", "output", 14.5, 94.0), ("hsel", "input", 870.0, 92.0),
      ("rst_n", "input", 623.2, "none")], "out_valid setup: 14.50 ps through the model, 45.90 flat, -31.40 ps"),
    ([("in_valid", "input", 55.1, "none"), ("out_valid", "output", 45.9, 94.4), ("hsel", "input", 870.3, 92.3),
      ("rst_n", "input", 623.2, "none")], "in_valid has a hold path in the flat timing only"),
    ([("in_valid", "input", 55.2, 122.4), ("out_valid", "output", 45.9, 94.4), ("rst_n", "input", 623.2, "none")],
     "hsel is in the flat table only"),
    ([("in_valid", "output", 55.2, 122.4), ("out_valid", "output", 45.9, 94.4), ("hsel", "input", 870.3, 92.3),
      ("rst_n", "input", 623.2, "none")], "in_valid is an input in the flat table and an output in the other"),
])
def test_model_check_fails(tmp_path, rows, message):
    result = run_model_check(tmp_path, rows)
    assert result.returncode == 1
    assert message in result.stdout
    assert "MODEL CHECK FAIL" in result.stdout


def test_model_check_refuses_an_unreadable_table(tmp_path):
    result = run_model_check(tmp_path, [("in_valid", "input", "fast", 122.4)])
    assert result.returncode == 1
    assert "unreadable slack 'fast'" in result.stderr


def test_constraint_check_passes_within_the_tolerance_and_refuses_a_moved_slack(tmp_path):
    signoff = slack_table(tmp_path / "signoff.tsv", FLAT_PORTS)
    command = [sys.executable, str(ROOT / "scripts/handoff_check.py"), "sdc", "--signoff", str(signoff),
               "--label", "test", "--handoff"]
    close = slack_table(tmp_path / "close.tsv", [("in_valid", "input", 55.5, 122.4),
                                                 ("out_valid", "output", 45.6, 94.4),
                                                 ("hsel", "input", 870.3, 92.3), ("rst_n", "input", 623.2, "none")])
    result = subprocess.run(command + [str(close)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "tolerance 0.5 ps" in result.stdout
    moved = slack_table(tmp_path / "moved.tsv", [("in_valid", "input", 54.0, 122.4),
                                                 ("out_valid", "output", 20.1, 70.0),
                                                 ("hsel", "input", 870.3, 92.3), ("rst_n", "input", 623.2, "none")])
    result = subprocess.run(command + [str(moved)], capture_output=True, text=True)
    assert result.returncode == 1
    assert ("in_valid setup: 54.00 ps with the hand-off constraints, 55.20 with the constraints as sign-off "
            "reads them") in result.stdout
    assert ("out_valid setup: 20.10 ps with the hand-off constraints, 45.90 with the constraints as sign-off "
            "reads them") in result.stdout
    assert "HAND-OFF CONSTRAINTS FAIL" in result.stdout


ARRIVALS = ("kind\tclock\tpin\tearly_ps\tlate_ps\nmean\tclk\t-\t440.0\t-\n"
            "reference\tclk\tu_reg/CLK\t400.0\t480.0\n")


SMALL_DEF = """UNITS DISTANCE MICRONS 1000 ;
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 11000 0 ) ( 11000 50000 )
      NEW M8 2000 + SHAPE STRIPE ( 0 9000 ) ( 40000 9000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 30000 0 ) ( 30000 50000 ) ;
END SPECIALNETS
NETS 1 ;
    - a ( PIN a ) + ROUTED M4 ( 0 1000 ) ( 5000 * ) ;
END NETS
"""


def small_lef(vdd_shapes, obstructed_pin=False):
    lines = ["MACRO top", "  SIZE 40 BY 50 ;", "  PIN a", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
             "      LAYER M4 ;", "        RECT 0 0.988 0.084 1.012 ;", "    END", "  END a"]
    for name, use, shapes in (("VDD", "POWER", vdd_shapes), ("VSS", "GROUND", [("M9", "29 0 31 50")])):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer, rect in shapes:
            lines += [f"      LAYER {layer} ;", f"        RECT {rect} ;"]
        lines += ["    END", f"  END {name}"]
    lines += ["  OBS", "    LAYER M4 ;", f"      RECT {'0 0' if obstructed_pin else '1 0'} 40 50 ;",
              "    LAYER M8 ;", "      RECT 0 0 40 8 ;", "    LAYER M9 ;", "      RECT 0 0 9 50 ;", "  END", "END top"]
    return "\n".join(lines) + "\n"


def run_abstract_check(tmp_path, lef_text):
    (tmp_path / "a.def").write_text(SMALL_DEF)
    (tmp_path / "a.lef").write_text(lef_text)
    command = [sys.executable, str(ROOT / "scripts/handoff_lef.py"), "check", str(tmp_path / "a.lef"),
               "--def", str(tmp_path / "a.def"), "--strap-layers", "M8", "M9"]
    return subprocess.run(command, capture_output=True, text=True)


def test_abstract_check_passes_straps_as_supply_pins(tmp_path):
    result = run_abstract_check(tmp_path, small_lef([("M9", "10 0 12 25"), ("M9", "10 25 12 50"), ("M8", "0 8 40 10")]))
    assert result.returncode == 0, result.stdout
    assert "ABSTRACT CHECK PASS" in result.stdout


@pytest.mark.parametrize("vdd_shapes, obstructed, message", [
    ([("M6", "0 8 0.04 10"), ("M8", "0 8 0.04 10")], False, "VDD has a pin shape on M6, outside M8 M9"),
    ([("M9", "10 0 12 25"), ("M8", "0 8 40 10")], False, "VDD strap on M9 from (11, 0) to (11, 50) is not a pin"),
    ([("M9", "10 0 12 50"), ("M8", "0 8 40 10"), ("M9", "20 0 22 50")], False, "lies on no strap"),
    ([("M9", "10 0 12 50"), ("M8", "0 8 40 10")], True, "pin a lies under an obstruction on M4"),
])
def test_abstract_check_fails(tmp_path, vdd_shapes, obstructed, message):
    result = run_abstract_check(tmp_path, small_lef(vdd_shapes, obstructed))
    assert result.returncode == 1
    assert message in result.stdout
    assert "ABSTRACT CHECK FAIL" in result.stdout


def test_arc_skew_refuses_a_pin_without_clock_arcs(tmp_path):
    model = tmp_path / "m.lib"
    model.write_text('library (m) {\n  cell (m) {\n    pin("a") {\n      direction : input;\n    }\n  }\n}\n')
    result = subprocess.run([sys.executable, str(ROOT / "scripts/handoff_skew_arc.py"), str(model), "--pin", "a",
                             "--related", "clk", "--add", "30", "--out", str(tmp_path / "bad.lib")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no cell_rise or cell_fall table of pin a related to clk" in result.stderr


def test_budget_check_fails_on_a_short_budget_and_a_wrong_load(tmp_path):
    (tmp_path / "limits.toml").write_text('[[timing.port]]\nname = ["in_*"]\nmodes = ["func"]\ninput_ns = [0.0, 0.27]\n'
                                          'driver = "BUFx2_ASAP7_75t_R"\n')
    (tmp_path / "top.toml").write_text(f'include = "{tmp_path / "limits.toml"}"\n[[timing.port]]\nname = ["out_*"]\n'
                                       'modes = ["func"]\noutput_ns = [0.0, 0.34]\nload_ff = 4.0\n')
    (tmp_path / "arrivals.tsv").write_text(ARRIVALS)
    sdc = tmp_path / "plain.sdc"
    command = [sys.executable, str(ROOT / "scripts/handoff_check.py"), "budgets",
               "--config", str(tmp_path / "top.toml"), "--mode", "func", "--sdc", str(sdc), "--arrivals", str(tmp_path / "arrivals.tsv")]
    lines = ["set_input_delay 750.0 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_valid}]",
             "set_input_delay 400.0 -clock [get_clocks {clk}] -min -add_delay [get_ports {in_valid}]",
             "set_output_delay -60.0 -clock [get_clocks {clk}] -max -add_delay [get_ports {out_valid}]",
             "set_output_delay -480.0 -clock [get_clocks {clk}] -min -add_delay [get_ports {out_valid}]",
             "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {in_valid}]",
             "set_load -pin_load 4.0 [get_ports {out_valid}]"]
    sdc.write_text("\n".join(lines) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    lines[0] = "set_input_delay 740.0 -clock [get_clocks {clk}] -max -add_delay [get_ports {in_valid}]"
    lines[5] = "set_load -pin_load 2.0 [get_ports {out_valid}]"
    sdc.write_text("\n".join(lines) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "in_valid: input -max budget 260.0 ps, at least 270 needed" in result.stdout
    assert "out_valid: load 2.0 fF, the entry gives 4.0" in result.stdout
    assert "PORT BUDGETS FAIL" in result.stdout


# POWER RATIOS
def chip_power(half_cells=140.0, half_allowance=160.0):
    return {
        "workload": {"cell": 250.0, "total": 262.0, "allowance": 268.0},
        "half": {"cell": half_cells, "total": half_cells + 6.0, "allowance": half_allowance},
        "idle": {"cell": 20.0, "total": 21.5, "allowance": 39.5},
    }


def test_power_ratios_pass_and_meet_targets():
    targets = power_ratios.parse_targets(["half_cells=0.57", "full_cells_mw=250.5"])
    lines, failed = power_ratios.judge(chip_power(), targets)
    assert not failed
    assert lines[-2:] == ["POWER RATIOS PASS", "POWER TARGETS MET"]


def test_power_ratios_judge_the_fixed_sram_power():
    lines, failed = power_ratios.judge(chip_power(half_allowance=161.5), {})
    assert failed
    assert any(line.startswith("FAIL") and "fixed power" in line for line in lines)


def test_power_ratios_fail_on_a_missed_target():
    targets = power_ratios.parse_targets(["half_cells=0.55", "full_cells_mw=249.0"])
    lines, failed = power_ratios.judge(chip_power(), targets)
    assert failed
    assert lines[-1] == "POWER TARGETS MISSED 2"


@pytest.mark.parametrize("text", ["half=0.57", "half_cells=", "full_cells_mw=lots"])
def test_power_ratios_refuse_an_unreadable_target(text):
    with pytest.raises(power_ratios.Missing):
        power_ratios.parse_targets([text])


def test_power_ratios_unjudged_print_every_ratio_without_a_verdict():
    lines, failed = power_ratios.judge(chip_power(half_cells=170.0), {"full_cells_mw": 250.5}, limits=False)
    assert not failed
    assert "half / full, standard cells" in lines[1] and lines[1].endswith("68.00 % (not judged)")
    assert not any(line.startswith(("PASS", "FAIL")) for line in lines)
    assert lines[-2:] == ["POWER RATIOS NOT JUDGED", "POWER TARGETS MET"]


def test_power_ratios_unjudged_still_fail_a_missed_target():
    lines, failed = power_ratios.judge(chip_power(), {"full_cells_mw": 249.0}, limits=False)
    assert failed
    assert lines[-1] == "POWER TARGETS MISSED 1"


def run_power_ratios(folders, *options):
    command = [sys.executable, str(ROOT / "scripts/power_ratios.py"), "--top-config", str(ROOT / "signoff/mlse_top.toml"),
               *options]
    for level in power_ratios.LEVELS:
        for load in power_ratios.LOADS:
            command += [f"--{level}-{load}", str(folders / f"{level}_{load}")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_power_ratios_unjudged_still_fail_on_missing_runs(tmp_path):
    result = run_power_ratios(tmp_path, "--unjudged-ratios", "--target", "full_cells_mw=239.4")
    assert result.returncode == 1
    assert "POWER RATIOS ERROR" in result.stdout and "tile_workload/report.json does not exist" in result.stdout


def test_power_ratios_unjudged_still_fail_on_an_unreadable_run(tmp_path):
    (tmp_path / "tile_workload").mkdir()
    (tmp_path / "tile_workload" / "report.json").write_text("{ cut off")
    result = run_power_ratios(tmp_path, "--unjudged-ratios")
    assert result.returncode == 1
    assert "tile_workload/report.json is not readable" in result.stdout


def test_power_ratios_refuse_a_ratio_target_left_unjudged(tmp_path):
    result = run_power_ratios(tmp_path, "--unjudged-ratios", "--target", "half_cells=0.57")
    assert result.returncode == 1
    assert "the ratio targets half_cells ask for one" in result.stdout


# POWER RUN PERIOD
POWER_CASE = ROOT / "tests/cases/ir_chip/tile_run"


def test_power_run_at_the_asked_period_is_read():
    run = power_ratios.read_run(POWER_CASE, "tile", "workload", "mlse_tile", 680)
    assert run["period_ps"] == pytest.approx(680)


def test_power_run_at_another_period_is_refused():
    with pytest.raises(power_ratios.Missing, match="ran clk at 680 ps, not at 625 ps"):
        power_ratios.read_run(POWER_CASE, "tile", "workload", "mlse_tile", 625)


@pytest.mark.parametrize("text, message", [
    (None, "gives no period for clk"),
    ("clk at a period of its own", "which this script does not parse"),
])
def test_power_run_without_a_readable_period_is_refused(tmp_path, text, message):
    folder = tmp_path / "tile_run"
    shutil.copytree(POWER_CASE, folder)
    report = json.loads((folder / "report.json").read_text())
    items = report["checks"]["power"]["items"]
    items[:] = [item for item in items if item["name"] != "period/clk"]
    if text is not None:
        items.append({"name": "period/clk", "status": "pass", "text": text})
    (folder / "report.json").write_text(json.dumps(report))
    with pytest.raises(power_ratios.Missing, match=message):
        power_ratios.read_run(folder, "tile", "workload", "mlse_tile", 625)


# POWER SPLIT
SPLIT_FIGURES = {"clock_power_mw": 4.0, "sequential_power_mw": 9.4, "combinational_power_mw": 5.9,
                 "leakage_power_mw": 0.04, "macro_power_mw": 0.0, "power_mw": 19.4}


def power_run(folder, figures=SPLIT_FIGURES):
    (folder / "power").mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
            "clkbuf_leaf_1_clk\tBUFx12_ASAP7_75t_R\t1e-4\t1e-4\t1e-8\t2e-4",
            "clockgate$_1\tICGx1_ASAP7_75t_R\t5e-5\t0\t1e-8\t5e-5",
            "hold12\tBUFx2_ASAP7_75t_R\t1e-5\t1e-5\t1e-9\t2e-5",
            "hold13\tBUFx2_ASAP7_75t_R\t1e-5\t1e-5\t1e-9\t2e-5",
            "spare_0_nand2\tNAND2x1_ASAP7_75t_R\t0\t0\t3e-9\t3e-9"]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    return folder


def run_split(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_split.py"), *arguments],
                          capture_output=True, text=True)


def test_power_split_counts_each_group(tmp_path):
    result = run_split(f"full={power_run(tmp_path / 'full')}")
    assert result.returncode == 0, result.stderr
    lines = {line[:24].strip(): line[24:].split() for line in result.stdout.splitlines()}
    assert lines["clock network"] == ["4.000"]
    assert lines["clock buffers"] == ["1"] and lines["clock gates"] == ["1"]
    assert lines["hold buffers"] == ["2"] and lines["hold buffers mW"] == ["0.040"]
    assert lines["spare cells"] == ["1"] and lines["spare cells uW"] == ["0.003"]


def test_power_split_fails_on_a_missing_figure(tmp_path):
    figures = {name: value for name, value in SPLIT_FIGURES.items() if name != "clock_power_mw"}
    result = run_split(f"full={power_run(tmp_path / 'full', figures)}")
    assert result.returncode != 0 and "clock_power_mw" in result.stderr


def test_power_split_fails_on_a_missing_table(tmp_path):
    folder = power_run(tmp_path / "full")
    (folder / "power" / "instances.tsv").unlink()
    result = run_split(f"full={folder}")
    assert result.returncode != 0 and "instances.tsv" in result.stderr


# STATIC IR DROP AT FULL LOAD
IR_TABLE = [("u_tile_0", "mlse_tile", "tile", 0.0274), ("u_tile_1", "mlse_tile", "tile", 0.0274),
            ("u_ram", "fakeram_256x64", "sram", 0.0015), ("u_buffer", "BUFx2_ASAP7_75t_R", "cell", 2e-6),
            ("FILLER_0_1", "FILLER_ASAP7_75t_R", "cell", 0.0)]
IR_POWER_W = sum(row[3] for row in IR_TABLE)


def ir_line(rail, worst_v, supply_v, instances=len(IR_TABLE), power_w=IR_POWER_W):
    return (f"rail {rail} supply_v {supply_v:g} sources 3 instances {instances} power_w {power_w!r} "
            f"worst_v {worst_v:g} at u_tile_1 12.5 40.25")


IR_GOOD_REPORT = [ir_line("VDD", 0.6881, 0.7), ir_line("VSS", 0.0112, 0)]


def run_ir_judge(tmp_path, report_lines, table=IR_TABLE):
    parts = {part: {"count": sum(1 for row in IR_TABLE if row[2] == part),
                    "mw": sum(row[3] for row in IR_TABLE if row[2] == part) * 1e3} for part in ("cell", "tile", "sram")}
    summary = {"layout": "final.def", "supply_v": 0.7, "top_limit_pct": 2.0, "spec_limit_pct": 3.0,
               "rails": ["VDD", "VSS"], "sources": {"VDD": 3, "VSS": 3}, "parts": parts,
               "instances": len(IR_TABLE), "total_mw": IR_POWER_W * 1e3, "tile_mw": 27.4}
    (tmp_path / "power.json").write_text(json.dumps(summary))
    rows = ["instance\tcell\tpart\tpower_w"] + [f"{name}\t{cell}\t{part}\t{watts!r}" for name, cell, part, watts in table]
    (tmp_path / "power.tsv").write_text("\n".join(rows) + "\n")
    (tmp_path / "report.txt").write_text("\n".join(report_lines) + "\n")
    command = [sys.executable, str(ROOT / "scripts/ir_full_load.py"), "judge", "--out", str(tmp_path)]
    return subprocess.run(command, capture_output=True, text=True)


def test_ir_judge_passes_both_rails_within_the_limit(tmp_path):
    result = run_ir_judge(tmp_path, IR_GOOD_REPORT)
    assert result.returncode == 0, result.stdout
    assert "PASS  VDD   11.900 mV   1.700 %" in result.stdout
    assert "PASS  VSS   11.200 mV   1.600 %" in result.stdout
    assert result.stdout.rstrip().endswith("IR FULL LOAD PASS")


def test_ir_judge_fails_a_drop_over_the_top_limit(tmp_path):
    result = run_ir_judge(tmp_path, [IR_GOOD_REPORT[0], ir_line("VSS", 0.0145, 0)])
    assert result.returncode == 1
    assert "FAIL  VSS   14.500 mV   2.071 %  (top at most 2 %: over; specification at most 3 %: within)" in result.stdout
    assert result.stdout.rstrip().endswith("IR FULL LOAD FAIL")


@pytest.mark.parametrize("report_lines, table, message", [
    (IR_GOOD_REPORT[:1], IR_TABLE, "no result for VSS"),
    (IR_GOOD_REPORT, IR_TABLE[:-1], "the power table lists 1 cell instances"),
    ([IR_GOOD_REPORT[0], ir_line("VSS", 0.0112, 0, instances=4)], IR_TABLE, "set the power of 4 instances"),
    ([IR_GOOD_REPORT[0], ir_line("VSS", 0.0112, 0, power_w=0.0)], IR_TABLE, "was fed 0.0000 mW"),
    ([IR_GOOD_REPORT[0], IR_GOOD_REPORT[1].replace("worst_v 0.0112", "worst_v")], IR_TABLE, "is not a rail line"),
    ([IR_GOOD_REPORT[0], "Error: analysis stopped"], IR_TABLE, "is not a rail line"),
])
def test_ir_judge_fails(tmp_path, report_lines, table, message):
    result = run_ir_judge(tmp_path, report_lines, table)
    assert result.returncode == 1
    assert message in result.stdout


def test_ir_judge_fails_without_a_report(tmp_path):
    run_ir_judge(tmp_path, IR_GOOD_REPORT)
    (tmp_path / "report.txt").unlink()
    result = subprocess.run([sys.executable, str(ROOT / "scripts/ir_full_load.py"), "judge", "--out", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "the analysis did not finish" in result.stdout


def tile_lef(strap_top):
    return "\n".join([
        "MACRO mlse_tile", "  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "    PORT", "      LAYER M5 ;",
        "        RECT 2.832 -0.009 2.952 2.295 ;", f"        RECT 2.832 2.295 2.952 {strap_top} ;",
        "      LAYER M1 ;", "        RECT 0 5.391 0.018 5.409 ;", "    END", "  END VDD",
        "  PIN VSS", "    DIRECTION INOUT ;", "    USE GROUND ;", "    PORT", "      LAYER M5 ;",
        "        RECT 8.232 -0.009 8.352 2.295 ;", "      LAYER M1 ;", "        RECT 0 5.121 0.018 5.139 ;",
        "    END", "  END VSS", "END mlse_tile", ""])


def test_ir_tile_copy_keeps_the_segments_alone(tmp_path):
    import ir_full_load
    (tmp_path / "tile.lef").write_text(tile_lef(7.695))
    counts = ir_full_load.tile_abstract(tmp_path / "tile.lef", "mlse_tile", "M5", 5.4, tmp_path / "copy.lef")
    assert counts == {("VDD", "M5"): 2, ("VSS", "M5"): 1}
    copy = (tmp_path / "copy.lef").read_text()
    assert "LAYER M1" not in copy and copy.count(" RECT ") == 3


def test_ir_tile_copy_refuses_a_whole_strap(tmp_path):
    import ir_full_load
    (tmp_path / "tile.lef").write_text(tile_lef(105.593))
    with pytest.raises(power_ratios.Missing, match="103.298 um long"):
        ir_full_load.tile_abstract(tmp_path / "tile.lef", "mlse_tile", "M5", 5.4, tmp_path / "copy.lef")


# HOLD BUFFER CLASSES
import hold_classes  # noqa: E402

HOLD_COLUMNS = "\t".join(hold_classes.COLUMNS)


def hold_row(chain, buffers, terminal, capture, launch_master="SDFHx1_ASAP7_75t_R", launch_gate="g1",
             capture_gate="g2"):
    return "\t".join([str(chain), str(buffers), terminal, "SDFHx1_ASAP7_75t_R", "12.0", "a", launch_master,
                      launch_gate, "100.0", "110.0", capture, "SDFHx1_ASAP7_75t_R", capture_gate, "105.0",
                      "118.0", terminal])


def run_hold_classes(tmp_path, rows, *options, level="mlse_tile"):
    chains = tmp_path / "hold.chains"
    chains.write_text("\n".join([HOLD_COLUMNS] + rows) + "\n")
    return subprocess.run([sys.executable, str(ROOT / "scripts/hold_classes.py"), "--level", level, *options,
                           str(chains)], capture_output=True, text=True)


def test_hold_classes_sort_chains_and_count_buffers(tmp_path):
    rows = [hold_row(1, 2, "u_carry.history[5]$_DFFE_PP_/SI", "u_carry.history[5]$_DFFE_PP_"),
            hold_row(1, 2, "u_carry.history[6]$_DFFE_PP_/D", "u_carry.history[6]$_DFFE_PP_"),
            hold_row(2, 1, "u_head.history[3]$_DFFE_PP_/D", "u_head.history[3]$_DFFE_PP_", capture_gate="g1")]
    result = run_hold_classes(tmp_path, rows, "--max-buffers", "3")
    assert result.returncode == 0, result.stderr
    lines = {line.split("  ")[0]: line.split() for line in result.stdout.splitlines()}
    assert lines["scan shift"][2:5] == ["1", "2", "0"]
    assert lines["register-exchange history"][2:5] == ["1", "1", "1"]
    assert "hold buffers: 3 (at most 3) pass" in result.stdout


def test_hold_classes_fail_over_the_limit(tmp_path):
    rows = [hold_row(1, 4, "u_carry.history[5]$_DFFE_PP_/D", "u_carry.history[5]$_DFFE_PP_")]
    result = run_hold_classes(tmp_path, rows, "--max-buffers", "3")
    assert result.returncode == 1
    assert "hold buffers: 4 (at most 3) FAIL" in result.stdout


@pytest.mark.parametrize("rows, message", [
    ([], "no chains"),
    (["1\t1\tonly_three_fields"], "3 fields"),
    ([hold_row(1, 1, "u_unknown.reg$_DFF_P_/D", "u_unknown.reg$_DFF_P_")], "has no class"),
])
def test_hold_classes_refuse(tmp_path, rows, message):
    result = run_hold_classes(tmp_path, rows)
    assert result.returncode != 0
    assert message in result.stderr


def test_hold_classes_sum_each_class_power(tmp_path):
    rows = [hold_row(1, 2, "u_carry.history[5]$_DFFE_PP_/SI", "u_carry.history[5]$_DFFE_PP_"),
            hold_row(2, 1, "u_head.history[3]$_DFFE_PP_/D", "u_head.history[3]$_DFFE_PP_")]
    buffers = tmp_path / "hold.chains.buffers"
    buffers.write_text("1\thold1\n1\thold2\n2\thold3\n")
    power = tmp_path / "instances.tsv"
    power.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                     "hold1\tBUFx2\t0\t0\t0\t1e-4\nhold2\tBUFx2\t0\t0\t0\t2e-4\nhold3\tBUFx2\t0\t0\t0\t5e-4\n")
    result = run_hold_classes(tmp_path, rows, "--buffers", str(buffers), "--power", str(power))
    assert result.returncode == 0, result.stderr
    lines = {line.split("  ")[0]: line.split() for line in result.stdout.splitlines()}
    assert lines["scan shift"][-1] == "0.300"
    assert lines["register-exchange history"][-1] == "0.500"


def test_hold_classes_fail_on_a_buffer_without_power(tmp_path):
    rows = [hold_row(1, 2, "u_carry.history[5]$_DFFE_PP_/SI", "u_carry.history[5]$_DFFE_PP_")]
    buffers = tmp_path / "hold.chains.buffers"
    buffers.write_text("1\thold1\n1\thold2\n")
    power = tmp_path / "instances.tsv"
    power.write_text("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nhold1\tBUFx2\t0\t0\t0\t1e-4\n")
    result = run_hold_classes(tmp_path, rows, "--buffers", str(buffers), "--power", str(power))
    assert result.returncode != 0
    assert "no power for hold buffer hold2" in result.stderr


# FLAT TIMING
import flat_timing  # noqa: E402

FLAT_LOG = ROOT / "tests/cases/flat_timing/sta.log"


def test_flat_session_gives_the_timer_its_own_period(monkeypatch, tmp_path):
    monkeypatch.setenv("CORE_PERIOD", "625")
    args = flat_timing.argparse.Namespace(core_period=680.0, top_cell="mlse_top", tiles=["u_tile_0"],
                                          sdc=Path("constraints/mlse_top.sdc"))
    inputs = {"tile_netlist": "tile.v", "top_netlist": "top.v", ("tile_spef", "SS"): "tile.spef",
              ("top_spef", "SS"): "top.spef"}
    environment = flat_timing.session_environment(args, "func", "SS", ["a.lib"], inputs, tmp_path)
    assert environment["CORE_PERIOD"] == "680"


def test_flat_session_at_its_period_passes():
    result = flat_timing.parse("func", "SS", FLAT_LOG, 0, ("clk", 680.0))
    assert result["error"] is None
    assert result["clocks"]["clk"] == pytest.approx(680.0) and result["clocks"]["hclk"] == pytest.approx(2500.0)
    assert result["setup_ps"] == pytest.approx(19.297, abs=1e-3)


@pytest.mark.parametrize("core, message", [
    (("clk", 625.0), "clk has the period 680 ps, and CORE_PERIOD is 625 ps"),
    (("core_clk", 625.0), "core_clk has the period none"),
])
def test_flat_session_at_another_period_fails(core, message):
    result = flat_timing.parse("func", "SS", FLAT_LOG, 0, core)
    assert message in result["error"]


def test_flat_session_without_clocks_fails(tmp_path):
    log = tmp_path / "sta.log"
    log.write_text("".join(line for line in FLAT_LOG.read_text().splitlines(True) if not line.startswith("FLAT clocks")))
    result = flat_timing.parse("func", "SS", log, 0, ("clk", 680.0))
    assert "clk has the period none" in result["error"]


# HAND-OFF PARASITICS AGAINST A GRADE'S RUN
SPEF_CASE = ROOT / "tests/cases/handoff_spef"


def run_spef_compare(folder, *options):
    command = [sys.executable, str(ROOT / "scripts/handoff_spef_check.py"), "compare", "--run", "run", "--label", "test",
               "--tolerance", "1", "--worst", "func_slow=func_slow.worst", *options]
    return subprocess.run(command, capture_output=True, text=True, cwd=folder)


def test_spef_compare_passes_on_the_run_of_the_layout(tmp_path):
    shutil.copytree(SPEF_CASE, tmp_path / "case")
    result = run_spef_compare(tmp_path / "case", "--def", "final.def")
    assert result.returncode == 0, result.stderr
    assert "SPEF CHECK PASS" in result.stdout


def test_spef_compare_refuses_a_run_of_another_layout(tmp_path):
    shutil.copytree(SPEF_CASE, tmp_path / "case")
    (tmp_path / "case" / "final.def").write_text("VERSION 5.8 ;\nDESIGN mlse_tile ;\nEND DESIGN\n")
    result = run_spef_compare(tmp_path / "case", "--def", "final.def")
    assert result.returncode == 1
    assert "final.def has changed since run judged it" in result.stderr


def test_spef_compare_refuses_a_run_that_did_not_read_the_layout(tmp_path):
    shutil.copytree(SPEF_CASE, tmp_path / "case")
    (tmp_path / "case" / "other.def").write_text((SPEF_CASE / "final.def").read_text())
    result = run_spef_compare(tmp_path / "case", "--def", "other.def")
    assert result.returncode == 1
    assert "run did not read other.def" in result.stderr


def test_hold_classes_name_the_parameter_broadcast(tmp_path):
    rows = [hold_row(1, 2, "prm_addr\\[4\\]$_DFFE_PP_/D", "prm_addr[4]$_DFFE_PP_")]
    result = run_hold_classes(tmp_path, rows, level="mlse_top")
    assert result.returncode == 0, result.stderr
    lines = {line.split("  ")[0]: line.split() for line in result.stdout.splitlines()}
    assert lines["parameter broadcast to the tiles"][5:7] == ["1", "2"]
