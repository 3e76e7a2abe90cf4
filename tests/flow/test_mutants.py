import argparse
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import mutants  # noqa: E402

SOURCE = """module counter (input logic clk, output logic [3:0] count);
  always_ff @(posedge clk) begin
    if (count == 4'd9) count <= '0;
    else count <= count + 4'd1;
    if (count != 4'd3) flag <= 1'b0;
    total <= total - 8'd2;
    mask <= count & 4'd5;
  end
endmodule
"""

CHECK = "build/venv/bin/python tb/unit/run_units.py --only compress_a --jobs 1"


def row(identifier, anchor, status, note):
    return {"id": identifier, "file": "rtl/counter.sv", "anchor": anchor, "occurrence": "1",
            "operator": "constant_increment", "check": CHECK, "status": status, "note": note}


@pytest.fixture
def tree(tmp_path, monkeypatch):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "counter.sv").write_text(SOURCE)
    (tmp_path / "tests" / "cases").mkdir(parents=True)
    monkeypatch.chdir(tmp_path)
    return tmp_path


# REPLACE
def test_replacement_comes_from_the_same_lines_and_seed(tree):
    mutants.write_table([row("M001", "if (count == 4'd9) count <= '0;", "not building",
                             "drawn from lines 3-7, seed 5. Does not build")])
    mutants.replace(argparse.Namespace(id="M001", seed=None))
    rows = mutants.read_table()
    assert len(rows) == 2
    new = rows[1]
    assert new["id"] == "M002" and new["status"] == "live" and new["check"] == CHECK
    assert new["note"] == "replaces M001, drawn from lines 3-7, seed 5"
    lines = [line.strip() for line in SOURCE.splitlines()]
    assert 3 <= lines.index(new["anchor"]) + 1 <= 7
    assert new["anchor"] != rows[0]["anchor"]

    # the same draw as one row of the draw command with that seed and range
    mutants.write_table(rows[:1])
    drawn = mutants.draw_rows(rows[:1], ["rtl/counter.sv"], (3, 7), 5, 1, CHECK, "")
    assert (drawn[0]["anchor"], drawn[0]["operator"]) == (new["anchor"], new["operator"])


def test_live_row_is_not_replaced(tree):
    mutants.write_table([row("M001", "total <= total - 8'd2;", "live", "drawn from lines 3-7, seed 5")])
    with pytest.raises(SystemExit, match="only a row that does not build or is equivalent"):
        mutants.replace(argparse.Namespace(id="M001", seed=None))


def test_row_that_left_its_lines_is_not_replaced(tree):
    mutants.write_table([row("M001", "mask <= count & 4'd5;", "not building", "drawn from lines 3-6, seed 5")])
    with pytest.raises(SystemExit, match="has left lines 3-6"):
        mutants.replace(argparse.Namespace(id="M001", seed=None))


def test_row_without_a_seed_needs_one(tree):
    mutants.write_table([row("M001", "total <= total - 8'd2;", "equivalent", "")])
    with pytest.raises(SystemExit, match="--seed is needed"):
        mutants.replace(argparse.Namespace(id="M001", seed=None))
    mutants.replace(argparse.Namespace(id="M001", seed=11))
    assert mutants.read_table()[1]["note"] == "replaces M001, drawn from the whole file, seed 11"


# BUILD STEPS
def test_build_step_follows_the_check():
    assert mutants.build_step(row("M001", "", "live", ""), "rtl/counter.sv") == [
        ["make", "-s", "elaborate"], CHECK.split() + ["--build-only"]]
    assert mutants.build_step({"check": "python3 flow/pinout.py flow/ltm.lpf"}, "flow/ltm.lpf") == "constraints"
    assert mutants.build_step({"check": "make pack"}, "flow/synth.sh") is None


def test_stand_in_keeps_every_port():
    ports = [("clk", "input"), ("d[0]", "input"), ("d[1]", "input"), ("sda", "inout"),
             ("q[0]", "output"), ("q[1]", "output"), ("q[2]", "output"), ("ready", "output")]
    text = mutants.stand_in(ports)
    assert "input wire [1:0] d" in text and "output wire [2:0] q" in text and "inout wire sda" in text
    assert "assign q = {3{mix}};" in text and "assign ready = mix;" in text
    assert "^{clk, d}" in text
