import collections
import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import unit_budget  # noqa: E402

FLAT_STATISTICS = """
=== ltm_top ===

        +----------Local Count, excluding submodules.
     8863   CCU2C
      115   DP16KD
    20117   LUT4
       72   MULT18X18D
    38460   TRELLIS_FF
"""

HIERARCHY_STATISTICS = """
=== ltm_core$ltm_top.g_camera[0].g_live.u_core ===

        +----------Local Count, excluding submodules.
       48   CCU2C
      152   LUT4

=== design hierarchy ===

        +----------Count including submodules.
        |
        1 ltm_core$ltm_top.g_camera[0].g_live.u_core

        +----------Count including submodules.
        |
     9685   CCU2C
      115   DP16KD
    21810   LUT4
       72   MULT18X18D
"""

SPECIFICATION = """
Resource budget
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate LUTs A / B
     - LUTs A / B
   * - Receivers
     - 1,000 / 2,000
     - 1 / 2
   * - Defect correction, raw store, two color reconstructions, sequencer
     - 7,000 (front end)
     - 1 / 2
   * - Luminance and log2
     - 1,400
     - 1 / 2
   * - Surround bank and line store
     - 22,000
     - 1 / 2
   * - Scale selection
     - 3,600
     - 1 / 2
   * - Compression
     - 5,200
     - 1 / 2
   * - Frame statistics and key
     - 900 / 1,800
     - 1 / 2
   * - Gamma, output port, fallback timing
     - 800 / 1,600
     - 1 / 2
   * - Host, I2C, clocks, reset and glue
     - 1,600
     - 1 / 2
   * - Total
     - 43,500 / 46,200
     - 1 / 2

Floorplan
---------
"""


# NETLISTS
def cell(kind, inputs=(), outputs=()):
    connections = {f"I{index}": [bit] for index, bit in enumerate(inputs)}
    connections.update({f"O{index}": [bit] for index, bit in enumerate(outputs)})
    directions = {port: ("output" if port.startswith("O") else "input") for port in connections}
    return {"type": kind, "connections": connections, "port_directions": directions}


def instance(module):
    return {"type": module, "connections": {}, "port_directions": {}}


def module(cells, inputs=(), top=False):
    attributes = {"top": "00000000000000000000000000000001"} if top else {}
    return {"attributes": attributes, "cells": cells,
            "ports": {name: {"direction": "input", "bits": [2]} for name in inputs}}


def hierarchical(cameras, extra=None):
    modules = {"LUT4": {"attributes": {"blackbox": "00000000000000000000000000000001"}, "cells": {}}}
    top = {"u_regs": instance("host_regs"), "geometry_copy_reg": cell("TRELLIS_FF")}
    modules["host_regs"] = module({"lut": cell("LUT4"), "carry": cell("CCU2C")})
    for camera in range(cameras):
        scope = f"g_camera[{camera}].g_live"
        core = f"ltm_core${scope}.u_core"
        surround = f"surround_bank${scope}.u_core.u_surround"
        gamma = f"gamma_lut${scope}.u_core.u_gamma"
        top[f"{scope}.u_core"] = instance(core)
        modules[core] = module({"u_surround": instance(surround), "u_gamma": instance(gamma),
                                "black_timer": cell("CCU2C")})
        modules[surround] = module({f"lut{index}": cell("LUT4") for index in range(3)}
                                   | {"ram": cell("DP16KD")})
        modules[gamma] = module({"lut": cell("LUT4"), "ram": cell("DP16KD")}, inputs=("in_rgb",))
        if extra:
            modules[core]["cells"]["u_extra"] = instance("extra")
            modules["extra"] = module({"lut": cell("LUT4")})
    modules["ltm_top"] = module(top, top=True)
    return {"modules": modules}


def flat(cells, names):
    netnames = {" ".join(parts).replace(" ", "."): {"bits": bits, "attributes": {"hdlname": " ".join(parts)}}
                for parts, bits in names}
    return {"modules": {"ltm_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                    "cells": cells, "netnames": netnames}}}


CORE = ("g_camera[0]", "g_live", "u_core")
INPUTS = {CORE + ("u_gamma",): {"in_rgb"}}


# STATISTICS
def test_statistics_of_a_flat_run():
    counts = unit_budget.statistics(FLAT_STATISTICS)
    assert counts == {"LUT4": 20117, "CCU2C": 8863, "DP16KD": 115, "MULT18X18D": 72}
    assert unit_budget.lut_total(counts) == 37843


def test_statistics_of_a_hierarchy_take_the_top_count():
    assert unit_budget.statistics(HIERARCHY_STATISTICS)["LUT4"] == 21810


def test_statistics_without_a_count_fail():
    with pytest.raises(SystemExit, match="no count of MULT18X18D"):
        unit_budget.statistics(FLAT_STATISTICS.replace("MULT18X18D", "MULT9X9D"))


# HIERARCHY
def test_hierarchy_adds_both_cameras_in_one_row():
    rows, inputs = unit_budget.hierarchy(hierarchical(2))
    assert rows[unit_budget.SURROUND] == {"LUT4": 6, "DP16KD": 2}
    assert rows[unit_budget.OUTPUT] == {"LUT4": 2, "DP16KD": 2, "CCU2C": 2}
    assert rows[unit_budget.HOST] == {"LUT4": 1, "CCU2C": 1, "TRELLIS_FF": 1}
    assert inputs[CORE + ("u_gamma",)] == {"in_rgb"}


def test_hierarchy_with_an_unknown_instance_fails():
    with pytest.raises(SystemExit, match=r"u_core.u_extra \(extra\) has no row"):
        unit_budget.hierarchy(hierarchical(1, extra=True))


def test_netlist_without_a_top_fails():
    netlist = hierarchical(1)
    del netlist["modules"]["ltm_top"]["attributes"]["top"]
    with pytest.raises(SystemExit, match="0 top modules"):
        unit_budget.hierarchy(netlist)


# FLAT ATTRIBUTION
# Bit 10 leaves compression's output register and enters gamma, so it also
# carries gamma's input name, which would win the tie on depth.
def test_attribution_follows_the_driver_and_the_sinks():
    cells = {
        "adder": cell("CCU2C", inputs=(1,), outputs=(5,)),
        "compress_lut": cell("LUT4", inputs=(5,), outputs=(6,)),
        "compress_ff": cell("TRELLIS_FF", inputs=(6,), outputs=(10,)),
        "gamma_lut": cell("LUT4", inputs=(10,), outputs=(11,)),
        "gamma_ram": cell("DP16KD", inputs=(11,), outputs=(12,)),
        "source": cell("TRELLIS_FF", outputs=(1,)),
    }
    names = [(CORE + ("u_compress", "out_rgb"), [10]),
             (CORE + ("u_gamma", "in_rgb"), [10]),
             (CORE + ("u_gamma", "rgb_out"), [12]),
             (CORE + ("u_scale_select", "selected"), [1])]
    rows, figures = unit_budget.attribute(flat(cells, names), INPUTS)
    assert rows[unit_budget.COMPRESSION] == {"LUT4": 1, "CCU2C": 1, "TRELLIS_FF": 1}
    assert rows[unit_budget.OUTPUT] == {"LUT4": 1, "DP16KD": 1}
    assert rows[unit_budget.SELECTION] == {"TRELLIS_FF": 1}
    assert figures == {"cells": 6, "named": 3, "shared": 0, "boundary": 0}


def test_attribution_without_the_port_directions_goes_wrong():
    cells = {"compress_ff": cell("TRELLIS_FF", outputs=(10,))}
    names = [(CORE + ("u_compress", "out_rgb"), [10]), (CORE + ("u_gamma", "in_rgb"), [10])]
    rows, _ = unit_budget.attribute(flat(cells, names), {})
    assert rows[unit_budget.OUTPUT] == {"TRELLIS_FF": 1}


def test_attribution_counts_cells_shared_between_rows():
    cells = {"merged": cell("TRELLIS_FF", outputs=(3,)), "lut": cell("LUT4", inputs=(3,), outputs=(4,))}
    names = [(CORE + ("u_frame_key", "busy"), [3]), (CORE + ("u_compress", "busy"), [3]),
             (CORE + ("u_gamma", "code"), [4])]
    rows, figures = unit_budget.attribute(flat(cells, names), INPUTS)
    assert rows[unit_budget.STATISTICS] == {"TRELLIS_FF": 1}
    assert figures["shared"] == 1


def test_attribution_with_an_unknown_instance_fails():
    names = [(CORE + ("u_extra", "value"), [3])]
    with pytest.raises(SystemExit, match="u_core.u_extra has no row"):
        unit_budget.attribute(flat({"ff": cell("TRELLIS_FF", outputs=(3,))}, names), INPUTS)


def test_attribution_with_an_isolated_cell_fails():
    cells = {"ff": cell("TRELLIS_FF", outputs=(3,)), "lonely": cell("LUT4", inputs=(7,), outputs=(8,))}
    names = [(CORE + ("u_compress", "busy"), [3])]
    with pytest.raises(SystemExit, match="1 cells reach no named cell, first lonely"):
        unit_budget.attribute(flat(cells, names), INPUTS)


# ESTIMATES
def test_estimates_from_the_specification_table():
    found = unit_budget.estimates(SPECIFICATION)
    assert found[unit_budget.RECEIVERS] == {"A": 1000, "B": 2000}
    assert found[unit_budget.FRONT_END] == {"A": 7000, "B": 7000}
    assert found["Total"] == {"A": 43500, "B": 46200}


def test_estimates_without_a_row_fail():
    text = SPECIFICATION.replace("Scale selection", "Scale choice")
    with pytest.raises(SystemExit, match="no row Scale selection"):
        unit_budget.estimates(text)


def test_estimates_with_a_word_for_a_number_fail():
    text = SPECIFICATION.replace("5,200", "about five thousand")
    with pytest.raises(SystemExit, match="is no number"):
        unit_budget.estimates(text)


def test_estimates_of_the_committed_specification():
    with open(os.path.join(ROOT, "doc", "specification.rst")) as handle:
        found = unit_budget.estimates(handle.read())
    assert found["Total"] == {"A": 43500, "B": 46200}


# HIERARCHICAL RUN
def test_hierarchy_script_differs_from_synth_in_two_options(tmp_path):
    path = tmp_path / "synth_hierarchy.sh"
    unit_budget.hierarchy_script(str(path))
    with open(unit_budget.SYNTH) as handle:
        original = handle.read().splitlines()
    derived = path.read_text().splitlines()
    changed = [(old, new) for old, new in zip(original, derived) if old != new]
    assert len(original) == len(derived) and len(changed) == 2
    assert changed[0][1] == changed[0][0].replace("read_slang", "read_slang --keep-hierarchy")
    assert changed[1][1] == changed[1][0].replace("synth_ecp5", "synth_ecp5 -noflatten")


# GROWTH AGAINST A RELEASE
def counts(luts, rams=0, multipliers=0):
    return {"LUT4": luts - 2 * 100, "CCU2C": 100, "DP16KD": rams, "MULT18X18D": multipliers}


def write_record(path, rows_a, rows_b):
    record = {"generator": "flow/unit_budget.py --release 1.0 --record runs/units-release-1.0.json",
              "release": "1.0", "sources": "sources of commit eb86b6c",
              "variants": {"A": rows_a, "B": rows_b}}
    path.write_text(json.dumps(record))
    return str(path)


def write_units(path, statistics_a, statistics_b):
    units = {variant: {"rows": {unit_budget.SURROUND: counts(15000, 64)} | (
                 {unit_budget.STATISTICS: statistics} if statistics else {})}
             for variant, statistics in (("A", statistics_a), ("B", statistics_b))}
    path.write_text(json.dumps(units))
    return str(path)


@pytest.fixture
def record(tmp_path):
    return write_record(tmp_path / "record.json", {unit_budget.STATISTICS: counts(1012)},
                        {unit_budget.STATISTICS: counts(2001)})


def check(record, units):
    unit_budget.main(["--against", record, "--units", units])


def test_growth_up_to_a_tenth_passes(tmp_path, record, capsys):
    check(record, write_units(tmp_path / "units.json", counts(1113), counts(1990)))
    table = capsys.readouterr().out
    assert "| A | 1,012 | 1,113 | +101 | 101 | +0 | +0 |" in table
    assert "| B | 2,001 | 1,990 | -11 | 200 | +0 | +0 |" in table
    assert "within the allowance in A and B" in table


def test_growth_over_a_tenth_fails(tmp_path, record, capsys):
    units = write_units(tmp_path / "units.json", counts(1076), counts(2202))
    with pytest.raises(SystemExit, match="B grows by 201 LUTs, over its allowance of 200"):
        check(record, units)
    assert "| B | 2,001 | 2,202 | +201 | 200 | +0 | +0 |" in capsys.readouterr().out


def test_added_block_ram_fails(tmp_path, record):
    units = write_units(tmp_path / "units.json", counts(1076, rams=1), counts(2110))
    with pytest.raises(SystemExit, match="A adds 1 DP16KD"):
        check(record, units)


def test_added_multiplier_fails(tmp_path, record):
    units = write_units(tmp_path / "units.json", counts(1076), counts(2110, multipliers=2))
    with pytest.raises(SystemExit, match="B adds 2 MULT18X18D"):
        check(record, units)


def test_missing_record_fails(tmp_path):
    units = write_units(tmp_path / "units.json", counts(1076), counts(2110))
    with pytest.raises(SystemExit, match="units-release-0.9.json missing"):
        check(str(tmp_path / "units-release-0.9.json"), units)


def test_record_without_the_statistics_row_fails(tmp_path):
    path = write_record(tmp_path / "record.json", {unit_budget.STATISTICS: counts(1012)},
                        {unit_budget.SURROUND: counts(16502, 96)})
    with pytest.raises(SystemExit, match="has no row Frame statistics and key in B"):
        check(path, write_units(tmp_path / "units.json", counts(1076), counts(2110)))


def test_record_with_a_count_missing_fails(tmp_path):
    statistics = counts(2001)
    del statistics["DP16KD"]
    path = write_record(tmp_path / "record.json", {unit_budget.STATISTICS: counts(1012)},
                        {unit_budget.STATISTICS: statistics})
    with pytest.raises(SystemExit, match="no count of DP16KD"):
        check(path, write_units(tmp_path / "units.json", counts(1076), counts(2110)))


def test_units_without_the_statistics_row_fail(tmp_path, record):
    with pytest.raises(SystemExit, match="A has no row Frame statistics and key"):
        check(record, write_units(tmp_path / "units.json", None, counts(2110)))


def test_units_without_a_variant_fail(tmp_path, record):
    path = tmp_path / "units.json"
    path.write_text(json.dumps({"A": {"rows": {unit_budget.STATISTICS: counts(1076)}}}))
    with pytest.raises(SystemExit, match="no rows of B to compare with release 1.0"):
        check(record, str(path))


def test_units_of_an_unreadable_file_fail(tmp_path, record):
    path = tmp_path / "units.json"
    path.write_text('{"A": ')
    with pytest.raises(SystemExit, match="cannot be read"):
        check(record, str(path))


def test_record_round_trip(tmp_path):
    results = {variant: {"rows": {row: collections.Counter({"LUT4": 10, "CCU2C": 2}) for row in unit_budget.ROWS},
                         "total": collections.Counter({"LUT4": 90})}
               for variant in ("A", "B")}
    units = unit_budget.plain(results)
    assert units["A"]["rows"][unit_budget.STATISTICS] == {"LUT4": 10, "CCU2C": 2, "DP16KD": 0, "MULT18X18D": 0}
    path = tmp_path / "record.json"
    path.write_text(json.dumps(unit_budget.make_record(units, "1.1", "runs/units-release-1.1.json", "sources")))
    record = unit_budget.load_record(str(path))
    assert record["variants"]["B"][unit_budget.STATISTICS]["LUTs"] == 14
    lines, excess = unit_budget.growth(record, units, str(path))
    assert not excess and "| A | 14 | 14 | +0 | 1 | +0 | +0 |" in lines


def test_committed_record_of_release_1_0():
    path = os.path.join(ROOT, "runs", "units-release-1.0.json")
    record = unit_budget.load_record(path)
    assert record["release"] == "1.0" and record["sources"] == "sources of commit eb86b6c"
    figures = {variant: record["variants"][variant][unit_budget.STATISTICS] for variant in ("A", "B")}
    assert [figures[variant]["LUTs"] for variant in ("A", "B")] == [1012, 2001]
    assert all(figures[variant][kind] == 0 for variant in ("A", "B") for kind in ("DP16KD", "MULT18X18D"))
