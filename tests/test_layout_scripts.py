import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import segment_supply_pins  # noqa: E402
from segment_supply_pins import LefError  # noqa: E402

ABSTRACT = """MACRO block
  SIZE 20 BY 12 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.0 -0.009 2.12 12.009 ;
      LAYER M2 ;
        RECT 0 0.261 0.018 0.279 ;
    END
  END VDD
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.0 0 5.024 12.0 ;
    END
  END data
END block
"""


# SUPPLY PIN SEGMENTS
def test_straps_are_cut_at_the_offset_and_pitch():
    text, pins, written = segment_supply_pins.segment(ABSTRACT, "M5", 5.4, 2.295)
    assert pins == {"VDD": 1}
    assert written == 3
    assert "RECT 2 -0.009 2.12 2.295 ;" in text
    assert "RECT 2 2.295 2.12 7.695 ;" in text
    assert "RECT 2 7.695 2.12 12.009 ;" in text


def test_signal_pins_and_other_layers_stay_whole():
    text, _, _ = segment_supply_pins.segment(ABSTRACT, "M5", 5.4, 2.295)
    assert "RECT 5.0 0 5.024 12.0 ;" in text
    assert "RECT 0 0.261 0.018 0.279 ;" in text


def test_segments_cover_the_strap_exactly():
    text, _, _ = segment_supply_pins.segment(ABSTRACT, "M5", 1.0, 0.5)
    bounds = [line.split()[1:5] for line in text.splitlines() if line.strip().startswith("RECT 2 ")]
    lows = [float(box[1]) for box in bounds]
    highs = [float(box[3]) for box in bounds]
    assert lows[0] == pytest.approx(-0.009) and highs[-1] == pytest.approx(12.009)
    assert all(high == pytest.approx(low) for high, low in zip(highs, lows[1:]))


def test_an_abstract_without_supply_straps_on_the_layer_fails():
    with pytest.raises(LefError, match="no supply pin"):
        segment_supply_pins.segment(ABSTRACT, "M7", 5.4, 2.295)
