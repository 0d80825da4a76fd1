"""The view check matches small sound views and fails a moved pin, a changed arc and an unmatched SDC name."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import check_views  # noqa: E402

DEF_TEXT = """VERSION 5.8 ;
DESIGN dfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
PINS 2 ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4048 35 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 35 10020 ) E ;
END PINS
END DESIGN
"""

LEF_TEXT = """VERSION 5.8 ;
MACRO dfr_top
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.032 0 4.064 0.07 ;
    END
  END irq
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.023 9.985 0.047 10.055 ;
    END
  END rx_valid
  OBS
    LAYER M1 ;
      RECT 0 0 20 30 ;
  END
END dfr_top
END LIBRARY
"""

LIBERTY_TEXT = """library (dfr_top) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("4,12");
  }
  cell ("dfr_top") {
    pin("rx_valid") {
      direction : input;
      capacitance : 8.7;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("14.36,16.26",\\
                 "20.0,22.0");
        }
        fall_constraint(template_1) {
          values("22.56,24.39",\\
                 "30.0,32.0");
        }
      }
    }
    pin("irq") {
      direction : output;
      capacitance : 4.0;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_2) {
          values("400,440", "410,450");
        }
        cell_fall(template_2) {
          values("390,420", "400,430");
        }
      }
    }
  }
}
"""

TIMING_TEXT = """setup rx_valid clk_core rise 14.33
setup rx_valid clk_core fall 22.50
load irq 5.0000
late irq clk_core ^ rise 425.00
late irq clk_core ^ fall 408.75
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def test_lef_matches_def(tmp_path):
    summary, faults = check_views.check_lef(write(tmp_path, "a.lef", LEF_TEXT), write(tmp_path, "a.def", DEF_TEXT))
    assert faults == [] and summary.startswith("2 pins")


def test_moved_pin_fails(tmp_path):
    moved = LEF_TEXT.replace("RECT  4.032 0 4.064 0.07", "RECT  4.176 0 4.208 0.07")
    _, faults = check_views.check_lef(write(tmp_path, "a.lef", moved), write(tmp_path, "a.def", DEF_TEXT))
    assert len(faults) == 1 and "pin irq shapes differ" in faults[0]


def test_missing_pin_fails(tmp_path):
    start = LEF_TEXT.index("  PIN rx_valid")
    end = LEF_TEXT.index("  OBS")
    _, faults = check_views.check_lef(write(tmp_path, "a.lef", LEF_TEXT[:start] + LEF_TEXT[end:]),
                                      write(tmp_path, "a.def", DEF_TEXT))
    assert faults == ["pin rx_valid is missing from the LEF"]


def test_liberty_matches_port_timing(tmp_path):
    worst, counts, others, faults = check_views.check_liberty(
        write(tmp_path, "a.lib", LIBERTY_TEXT), write(tmp_path, "t.txt", TIMING_TEXT), 5.0)
    assert faults == []
    assert counts["setup"] == 2 and counts["late"] == 2
    # irq is read at its own 4 fF plus the 5 fF load, 0.625 of the way along the load axis.
    assert worst["late"][0] == pytest.approx(0.0)
    assert worst["setup"][0] == pytest.approx(0.06)


def test_changed_arc_fails(tmp_path):
    changed = LIBERTY_TEXT.replace('values("14.36,16.26"', 'values("34.36,16.26"')
    _, _, _, faults = check_views.check_liberty(
        write(tmp_path, "a.lib", changed), write(tmp_path, "t.txt", TIMING_TEXT), 5.0)
    assert len(faults) == 1 and faults[0].startswith("setup rx_valid clk_core ^ rise")


def test_arc_without_path_fails(tmp_path):
    timing = TIMING_TEXT.replace("setup rx_valid clk_core fall 22.50\n", "")
    _, _, _, faults = check_views.check_liberty(
        write(tmp_path, "a.lib", LIBERTY_TEXT), write(tmp_path, "t.txt", timing), 5.0)
    assert faults == ["the view's setup arc rx_valid clk_core ^ fall has no path in the layout"]


def test_unparsed_timing_line_is_an_error(tmp_path):
    with pytest.raises(check_views.ViewError):
        check_views.check_liberty(write(tmp_path, "a.lib", LIBERTY_TEXT),
                                  write(tmp_path, "t.txt", TIMING_TEXT + "setup rx_valid\n"), 5.0)


SDC_LOG = """== read_sdc
{warning}== end read_sdc
unconstrained_as_read 6
unconstrained_gates_open 2
endpoint u_core_reset_sync.sample_first$_DFF_P_/D bounded
endpoint u_rx_stage.u_data_gate.u_icg/SE held
== end classification
"""


def test_clean_sdc_passes():
    summary, faults = check_views.check_sdc(SDC_LOG.format(warning=""), "sdc.log")
    assert faults == [] and "1 bounded" in summary


def test_unmatched_port_fails():
    warning = "Warning 366: dfr_top_func.sdc line 54, port 'irq_n' not found.\n"
    _, faults = check_views.check_sdc(SDC_LOG.format(warning=warning), "sdc.log")
    assert len(faults) == 1 and "irq_n" in faults[0]


def test_free_endpoint_fails():
    log = SDC_LOG.format(warning="").replace("/SE held", "/SE free")
    _, faults = check_views.check_sdc(log, "sdc.log")
    assert faults == ["unconstrained endpoint u_rx_stage.u_data_gate.u_icg/SE"]


def test_cut_classification_is_an_error():
    with pytest.raises(check_views.ViewError):
        check_views.check_sdc(SDC_LOG.format(warning="").replace("== end classification\n", ""), "sdc.log")


def test_stale_copy_fails(tmp_path):
    views = tmp_path / "views"
    views.mkdir()
    for name in ("dfr_top.gds", "dfr_top.v"):
        (views / name).write_text("same\n")
        (tmp_path / name).write_text("same\n")
    for corner in ("slow", "fast"):
        (views / ("dfr_top_%s.spef" % corner)).write_text('*SPEF "IEEE 1481-1998"\n*DESIGN "dfr_top"\n')
    corners = [("slow", []), ("fast", [])]
    arguments = (str(views), corners, str(tmp_path / "dfr_top.gds"), str(tmp_path / "dfr_top.v"))
    assert check_views.check_copies(*arguments)[1] == []
    (tmp_path / "dfr_top.v").write_text("routed again\n")
    (views / "dfr_top_fast.spef").write_text('*SPEF "IEEE 1481-1998"\n*DESIGN "dfr_top"\n*T_UNIT 1 PS\n')
    faults = check_views.check_copies(*arguments)[1]
    assert len(faults) == 2 and faults[0].startswith("dfr_top.v differs")


def test_accepted_arc_without_path(tmp_path):
    timing = TIMING_TEXT.replace("setup rx_valid clk_core fall 22.50\n", "")
    accepted = tmp_path / "views.accepted"
    accepted.write_text("# header\nsetup rx_valid clk_core the SDC removes it\n")
    rows = check_views.read_accepted(str(accepted))
    _, counts, _, faults = check_views.check_liberty(
        write(tmp_path, "a.lib", LIBERTY_TEXT), write(tmp_path, "t.txt", timing), 5.0, rows)
    assert faults == [] and counts["accepted"] == 1
    _, _, _, faults = check_views.check_liberty(
        write(tmp_path, "a.lib", LIBERTY_TEXT), write(tmp_path, "t.txt", TIMING_TEXT), 5.0, rows)
    assert faults == ["the accepted setup arc rx_valid clk_core no longer occurs"]


def test_accepted_row_without_reason_is_an_error(tmp_path):
    accepted = tmp_path / "views.accepted"
    accepted.write_text("hold scan_in[15] pclk\n")
    with pytest.raises(check_views.ViewError):
        check_views.read_accepted(str(accepted))
