import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import clock_gating  # noqa: E402
import netlist  # noqa: E402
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
    flops, gated, ungated = clock_gating.measure("mlse_tile", path, directions)
    assert (flops, gated) == (25, 23)
    assert ungated == {"clk: u0": 1, "clk: u1": 1}


def test_gate_with_its_enable_tied_high_counts_as_none(tmp_path, directions):
    path = tmp_path / "gated.v"
    path.write_text(gated_netlist(gated=4, ungated=1).replace(".ENA(enable)", ".ENA(1'b1)"))
    flops, gated, ungated = clock_gating.measure("mlse_tile", path, directions)
    assert (flops, gated) == (5, 0)
    assert ungated == {"clk: g0": 1, "clk: g1": 1, "clk: g2": 1, "clk: g3": 1, "clk: u0": 1}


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
