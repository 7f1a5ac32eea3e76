import os
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan  # noqa: E402
from check_floorplan import CheckError  # noqa: E402

TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"

# The die and keep-out that check_top derives for a 300 x 150 um top
KEEPOUT = [135.0, 115.0, 160.0, 140.0]
CONFIG = {"keepout_size": "25", "spine_width": "40"}


@pytest.fixture(scope="module")
def tech():
    assert TECH_LEF.is_file(), f"the kit's technology LEF {TECH_LEF} is missing"
    return check_floorplan.read_tech(TECH_LEF)


# SMALL TOP
def top_def(special=(), nets=(), vias=()):
    """A routed top whose wiring stays out of the keep-out, or touches its edge, unless more is added."""
    via_lines = [
        "    - via1_2_rail + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18"
        " + ENCLOSURE 0 0 2 0 + ROWCOL 1 100 ;",
        "    - VIA23_pair + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 )"
        " + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;",
        *vias]
    vdd = ["    - VDD ( * VDD ) + USE POWER",
           "      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 100000 ) ( 300000 100000 )",
           "      NEW M1 0 + SHAPE FOLLOWPIN ( 150000 100000 ) via1_2_rail",
           "      NEW M4 96 + SHAPE STRIPE ( 100000 120000 ) ( 135000 120000 )",
           "      NEW M5 96 + SHAPE STRIPE ( 150000 0 ) ( 150000 150000 )",
           "      NEW M5 0 + SHAPE STRIPE ( 150000 120000 ) VIA56",
           *special, "      ;"]
    vss = ["    - VSS ( * VSS ) + USE GROUND",
           "      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 145000 ) ( 300000 145000 ) ;"]
    signal = ["    - a ( u1 Y ) ( u2 A ) + USE SIGNAL",
              "      + ROUTED M2 ( 100000 110000 ) ( 200000 110000 )",
              "      NEW M2 ( 120000 120000 ) ( 134991 120000 )",
              "      NEW M1 ( 100000 110000 ) VIA12",
              "      NEW M2 ( 200000 110000 ) VIA23_pair",
              "      NEW M3 ( 200000 110000 ) RECT ( -9 0 9 60 ) ;",
              "    - clk ( u1 CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0",
              "      + ROUTED M3 ( 170000 100000 ) ( 170000 145000 )",
              "      NEW M2 TAPER ( 140000 114985 ) ( 150000 114985 )",
              "      NEW M3 ( 170000 145000 ) VIA34 ;",
              *nets]
    lines = ["VERSION 5.8 ;", "DESIGN mlse_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 300000 150000 ) ;",
             f"VIAS {len(via_lines)} ;", *via_lines, "END VIAS",
             "NONDEFAULTRULES 1 ;", "    - CTS_NDR_0", "      + LAYER M2 WIDTH 36 SPACING 36",
             "      + LAYER M3 WIDTH 36 SPACING 36", "    ;", "END NONDEFAULTRULES",
             "SPECIALNETS 2 ;", *vdd, *vss, "END SPECIALNETS",
             "NETS 2 ;", *signal, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def count_wiring(tech, text):
    return check_floorplan.KeepoutWiring(tech, KEEPOUT).read(text.splitlines())


# SHAPES IN THE BOX
def test_wiring_outside_and_on_the_edge_passes(tech):
    assert count_wiring(tech, top_def()) == (0, {})


@pytest.mark.parametrize("special, nets, expected", [
    ((), ["    - b ( u3 Y ) ( u4 A ) + USE SIGNAL + ROUTED M2 ( 120000 130000 ) ( 180000 130000 ) ;"],
     {"b": {"M2"}}),
    (["      NEW M1 36 + SHAPE STRIPE ( 140000 125000 ) ( 150000 125000 )"], (), {"VDD": {"M1"}}),
    ((), ["    - c ( u5 A ) + ROUTED M1 ( 140000 125000 ) VIA12 ;"], {"c": {"M1", "M2", "V1"}}),
    (["      NEW M1 0 + SHAPE FOLLOWPIN ( 137000 130000 ) via1_2_rail"], (), {"VDD": {"M1", "M2", "V1"}}),
    ((), ["    - d ( u6 A ) + ROUTED M4 ( 150000 125000 ) VIA45 ;"], {"d": {"M4", "V4"}}),
    ((), ["    - e ( u7 A ) + ROUTED M2 ( 120000 120000 ) ( 134992 120000 ) ;"], {"e": {"M2"}}),
    ((), ["    - f ( u8 CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0"
          " + ROUTED M2 ( 140000 114985 ) ( 150000 114985 ) ;"], {"f": {"M2"}}),
], ids=["signal_wire_m2", "strap_m1", "via_cut", "rail_via_array", "via_v4", "one_nm_over", "wide_rule"])
def test_wiring_in_the_keepout_is_counted(tech, special, nets, expected):
    assert count_wiring(tech, top_def(special=special, nets=nets)) == (1, expected)


def test_cut_array_counts_only_where_a_cut_lands():
    assert not check_floorplan.span_hits(0, 18, 3, 36, 20, 30)
    assert check_floorplan.span_hits(0, 18, 3, 36, 20, 40)
    assert not check_floorplan.span_hits(0, 18, 3, 36, 90, 120)


def test_polygon_overlap_is_by_area():
    triangle = [(0, 0), (10, 0), (0, 10)]
    assert check_floorplan.polygon_area_in(triangle, [0, 0, 10, 10]) == pytest.approx(50)
    assert check_floorplan.polygon_area_in(triangle, [5, 5, 10, 10]) == 0


# WIRING THAT CANNOT BE READ
@pytest.mark.parametrize("arguments, message", [
    ({"nets": ["    - g ( u9 A ) + ROUTED M1 ( 10000 10000 ) VIA99 ;"]}, "via VIA99"),
    ({"special": ["      NEW M2 0 + SHAPE STRIPE ( 10000 10000 ) via9_9_missing"]}, "via via9_9_missing"),
    ({"nets": ["    - h ( u9 A ) + ROUTED M2 STYLE 1 ( 10000 10000 ) ( 20000 10000 ) ;"]}, "not read"),
    ({"nets": ["    - i ( u9 A ) + SUBNET s ( u9 B ) ;"]}, "SUBNET"),
    ({"nets": ["    - j ( u9 A ) + NONDEFAULTRULE WIDE + ROUTED M2 ( 10000 10000 ) ( 20000 10000 ) ;"]}, "WIDE"),
    ({"nets": ["    - k ( u9 A ) + ROUTED M2 ( 10000 10000 ) ( 20000 20000 ) ;"]}, "diagonal"),
    ({"vias": ["    - via_gap + VIARULE M2_M1 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18"
               " + ENCLOSURE 0 0 2 0 + ROWCOL 1 4 + PATTERN 1_5 ;"]}, "PATTERN"),
], ids=["unknown_via", "unknown_special_via", "style", "subnet", "unknown_rule", "diagonal", "via_pattern"])
def test_unreadable_wiring_fails(tech, arguments, message):
    with pytest.raises(CheckError, match=message):
        count_wiring(tech, top_def(**arguments))


def test_missing_nets_section_fails(tech):
    text = top_def().split("\nNETS 2 ;")[0] + "\nEND DESIGN\n"
    with pytest.raises(CheckError, match="no NETS section"):
        count_wiring(tech, text)


# FLOORPLAN CHECK AT THE FINAL STAGE
def run_top(tmp_path, monkeypatch, stage, text):
    path = tmp_path / "final.def"
    path.write_text(text)
    monkeypatch.setenv("TECH_LEF", str(TECH_LEF))
    design = check_floorplan.read_def(path)
    failures, figures = [], {}

    def expect(condition, message):
        if not condition:
            failures.append(message)

    check_floorplan.check_top(CONFIG, design, {}, set(), expect, figures, stage, path)
    return [failure for failure in failures if "wiring" in failure], figures


def test_final_top_reports_the_wiring_in_the_keepout(tmp_path, monkeypatch):
    nets = ["    - b ( u3 Y ) ( u4 A ) + USE SIGNAL + ROUTED M2 ( 120000 130000 ) ( 180000 130000 ) ;"]
    failures, figures = run_top(tmp_path, monkeypatch, "final", top_def(nets=nets))
    assert figures["keepout"] == "135.00 115.00 160.00 140.00"
    assert figures["keepout_wiring_shapes"] == "1"
    assert failures == ["1 wiring shapes on M1 to M4 and V1 to V4 lie in the keep-out, on 1 nets such as b (M2)"]


def test_final_top_with_a_clear_keepout_passes_the_wiring(tmp_path, monkeypatch):
    failures, figures = run_top(tmp_path, monkeypatch, "final", top_def())
    assert (failures, figures["keepout_wiring_shapes"]) == ([], "0")


def test_placed_top_reads_no_wiring(tmp_path, monkeypatch):
    failures, figures = run_top(tmp_path, monkeypatch, "place", top_def(nets=["broken"]))
    assert failures == [] and "keepout_wiring_shapes" not in figures


def test_final_top_without_a_technology_lef_cannot_be_checked(tmp_path, monkeypatch):
    monkeypatch.delenv("TECH_LEF", raising=False)
    path = tmp_path / "final.def"
    path.write_text(top_def())
    design = check_floorplan.read_def(path)
    with pytest.raises(CheckError, match="TECH_LEF"):
        check_floorplan.check_top(CONFIG, design, {}, set(), lambda condition, message: None, {}, "final", path)
