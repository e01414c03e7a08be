import pytest

from alruba_fin import timing
from alruba_fin.context import StepError

LIBERTY = r"""
library (small) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  lu_table_template (delay_2x3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.1, 0.3");
    index_2 ("0.0, 0.01, 0.03");
  }
  lu_table_template (load_first) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("0.0, 0.02");
    index_2 ("0.1, 0.5");
  }
  lu_table_template (load_only) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.0, 0.05");
  }
  /* a comment with ; and { inside */
  cell (inv) {
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        timing_type : combinational;
        cell_rise (delay_2x3) {
          values ( \
            "0.01, 0.05, 0.13", \
            "0.03, 0.07, 0.15" \
          );
        }
        cell_fall (delay_2x3) {
          values ("0.01, 0.04, 0.10", "0.02, 0.05, 0.11");
        }
        rise_transition (delay_2x3) {
          values ("0.02, 0.08, 0.20", "0.04, 0.10, 0.22");
        }
      }
    }
    pin (A) {
      direction : input;
      capacitance : 0.002;
    }
  }
  cell (flop) {
    pin (Q) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (load_first) {
          values ("0.20, 0.30", "0.40, 0.50");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (delay_2x3) {
          values ("1, 1, 1", "1, 1, 1");
        }
      }
    }
    pin (CLK) { direction : input; capacitance : 0.003; }
  }
  cell (memory) {
    bus (DOUT) {
      direction : output;
      pin (DOUT[0]) { direction : output; }
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (load_only) {
          values ("1.0, 1.1");
        }
      }
    }
  }
}
"""


@pytest.fixture
def library(tmp_path):
    path = tmp_path / "small.lib"
    path.write_text(LIBERTY)
    return timing.Library([path])


def test_drive_is_the_slope_of_the_worst_arc(library):
    delay, slew = library.drive("inv", "Y", 0.005, slew_ns=0.1)
    assert delay == pytest.approx(4.0)
    assert slew == pytest.approx(6.0)
    delay, _ = library.drive("inv", "Y", 0.02, slew_ns=0.3)
    assert delay == pytest.approx(4.0)


def test_load_first_tables_are_turned(library):
    delay, _ = library.drive("flop", "Q", 0.01, slew_ns=0.1)
    assert delay == pytest.approx(10.0)


def test_bus_members_and_one_axis_tables(library):
    delay, _ = library.drive("memory", "DOUT[0]", 0.01)
    assert delay == pytest.approx(2.0)
    delay, _ = library.drive("memory", "DOUT[5]", 0.01)
    assert delay == pytest.approx(2.0)


def test_input_pins_and_slew_gain(library):
    assert library.pin("inv", "A").capacitance == pytest.approx(0.002)
    assert library.slew_gain("inv", "A", load_pf=0.0, slew_ns=0.2) == pytest.approx(0.1)
    assert library.drive("inv", "A", 0.01) is None
    assert library.drive("missing", "Y", 0.01) is None


def test_constraint_arcs_are_not_delays(library):
    assert len(library.pin("flop", "Q").arcs) == 1


def test_unreadable_liberty_fails(tmp_path):
    path = tmp_path / "broken.lib"
    path.write_text("cell (x) { pin (A) { direction : input; } }\n")
    with pytest.raises(StepError):
        timing.Library([path])
    with pytest.raises(StepError):
        timing.Library([tmp_path / "absent.lib"])


def test_cost_model_delay_of_added_capacitance_and_resistance(tmp_path):
    path = tmp_path / "small.lib"
    path.write_text(LIBERTY)
    snapshot = {"insts": {"u1": {"name": "u1", "master": "inv"}, "u2": {"name": "u2", "master": "inv"}},
                "nets": {"n": {"name": "n", "terms": [["u1", "Y"], ["u2", "A"]], "wire": []}},
                "meta": {"dbu_per_micron": 1000}}
    view = timing.View("func-slow", "func", "slow", 1.0, 0.0, 0.0, 0.0, 0.0, 0.1, 0.1, 0.1,
                       {"n": [0.1, 0.1, 5.0, "u1/Y"]}, [])
    model = timing.CostModel({"slow": [path]}, snapshot, timing.TimingViews({"func-slow": view}), slew_ns=0.2)
    driver, slew, gain, load, wire = model.drive("n", "slow")
    assert (driver, slew, gain, load, wire) == pytest.approx((4.0, 6.0, 0.1, 0.005, 0.0))
    expected = (4.0 * 0.001 + 0.1 * 6.0 * 0.001) * 1.05
    assert model.delay("n", 1.0)["slow"] == pytest.approx(expected)
    assert model.delay("n", 0.0, -10.0)["slow"] == pytest.approx(-0.01 * 0.005 / 2 * 1.05)
    assert model.diode_delay("n", "inv", "A")["slow"] == pytest.approx(2 * expected)
    # a second cut on the wire only halves the via resistance, and its stub metal is charged
    assert model.second_cut_delay("n")["slow"] == pytest.approx(model.delay("n", 0.0, -10.0)["slow"])
    assert model.second_cut_delay("n")["slow"] < 0
    assert model.second_cut_delay("n", {"Metal2": 0.41})["slow"] == pytest.approx(
        model.delay("n", 0.41 * 0.169, -10.0)["slow"])
    assert model.jumper_delay("n", {"Metal3": 2.0}, {"Metal2": 2.0})["slow"] == pytest.approx(
        model.delay("n", 2.0 * (0.183 - 0.169), 40.0)["slow"])
    assert model.fallbacks == 0
