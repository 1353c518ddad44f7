import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "flow" / "common" / "view_tables.py"


def model(clock_edge):
    delay = 300 + clock_edge
    return f"""library (block_slow) {{
  time_unit : "1ps";
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("1.00000, 4.00000");
  }}
  cell ("block") {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("{200 + clock_edge / 2}");
        }}
      }}
    }}
    bus("data") {{
      bus_type : data;
    pin("data[0]") {{
      direction : input;
      timing() {{
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {{
          values("5.00000");
        }}
        fall_constraint(scalar) {{
          values("7.00000");
        }}
      }}
    }}
    }}
    pin("result") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("1.00000, 4.00000");
          values("{delay}, {delay + 10}");
        }}
      }}
    }}
  }}
}}
"""


def build(work, check_fall=7.0, extra=""):
    for edge in (10, 20):
        (work / f"clock_{edge}.lib").write_text(model(edge))
    (work / "check_10.txt").write_text(f"data[0] rise setup 5.00000\ndata[0] fall setup {check_fall:.5f}\n{extra}")
    for clock in (10, 20):
        for data in (10, 80):
            (work / f"margins_{clock}_{data}.txt").write_text(
                f"data[0] rise setup {20 + clock + data}\ndata[0] fall setup {30 + clock + data}\n")


def run(work):
    return subprocess.run([sys.executable, str(SCRIPT), str(work), "--clock-edges", "10", "20",
                           "--data-edges", "10", "80", "--output", str(work / "view.lib")],
                          capture_output=True, text=True)


def test_tables(tmp_path):
    build(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    view = (tmp_path / "view.lib").read_text()
    assert "rise_constraint(check_edges) {" in view
    assert 'values("40.00000, 50.00000, 50.00000", "110.00000, 120.00000, 120.00000");' in view
    assert "cell_rise(clock_load) {" in view
    assert 'values("310.00000, 320.00000", "320.00000, 330.00000", "320.00000, 330.00000");' in view
    assert 'values("205.00000, 210.00000, 210.00000");' in view
    assert 'index_1("10.00000, 20.00000, 2000.00000");' in view


def test_margin_off_the_model(tmp_path):
    build(tmp_path, check_fall=8.0)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "in the model and" in result.stderr


def test_arc_missing_from_the_model(tmp_path):
    build(tmp_path, extra="data[0] rise hold 3.00000\n")
    result = run(tmp_path)
    assert result.returncode != 0
    assert "differ in their arcs" in result.stderr


def test_unreadable_margin(tmp_path):
    build(tmp_path, extra="data[0] rise\n")
    result = run(tmp_path)
    assert result.returncode != 0
    assert "cannot read" in result.stderr
