import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow", "shell_record.py")

FLOORPLAN = '''import os

REGIONS = {
    "shell_rx0": (110, 20, 125, 74),
    "shell_host": (8, 84, 100, 94),
}

MEMBERS = {
    "shell_rx0": ("g_camera[0].g_live.u_rx.",),
    "shell_host": ("u_spi.", "u_regs."),
}

if os.environ.get("LTM_VARIANT") == "B":
    REGIONS.update({"core_0": (64, 1, 125, 83), "core_1": (1, 1, 62, 83)})

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
'''

# Sited cells as nextpnr-ecp5 0.11 writes them with --write, one fabric cell
# that the record leaves out
CELLS = {
    "osc_clk$tr_io": ("TRELLIS_IO", "X4/Y0/PIOA"),
    "s0_d[0]$tr_io": ("TRELLIS_IO", "X126/Y44/PIOA"),
    "s0_d[0]$tr_io$IOL": ("IOLOGIC", "X126/Y44/IOLOGICA"),
    "v0_hs$tr_io": ("TRELLIS_IO", "X119/Y0/PIOA"),
    "v0_hs$tr_io$IOL": ("SIOLOGIC", "X119/Y0/SIOLOGICA"),
    "g_camera[0].g_live.u_rx.u_eclksync": ("ECLKSYNCB", "X126/Y46/ECLKSYNC0_BK2"),
    "g_camera[0].g_live.u_rx.u_clkdiv": ("CLKDIVF", "X126/Y46/CLKDIV0"),
    "u_clocks.u_pll": ("EHXPLLL", "X1/Y4/EHXPLL_UL"),
    "$gbuf$core_clk": ("DCCA", "X67/Y0/TDCC0"),
    "u_regs.count_TRELLIS_FF_Q": ("TRELLIS_FF", "X20/Y90/SLICEA.FF0"),
}


# Pin file with the frequency lines of release 1.1, and the buffer settings
# that nextpnr copies from it to each TRELLIS_IO cell
PINS = '''# CLOCKS
# Both sensor clocks at A's rate
FREQUENCY PORT "osc_clk" 74.25 MHZ;
FREQUENCY PORT "s0_clk" 222.75 MHZ;

# OSCILLATOR
LOCATE COMP "osc_clk" SITE "A6";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;

# SENSOR 0
LOCATE COMP "s0_d[0]" SITE "J19";
IOBUF PORT "s0_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;

# VIDEO PORT 0
LOCATE COMP "v0_hs" SITE "A18";
IOBUF PORT "v0_hs" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
'''

# The same pins after the frequency lines moved to the clock files
PINS_MOVED = '''# OSCILLATOR, BANK 0
LOCATE COMP "osc_clk" SITE "A6";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;

# SENSOR 0, BANK 2
LOCATE COMP "s0_d[0]" SITE "J19";
IOBUF PORT "s0_d[0]"  IO_TYPE=LVDS DIFFRESISTOR=100;

# VIDEO PORT 0, BANK 1
LOCATE COMP "v0_hs" SITE "A18";
IOBUF PORT "v0_hs" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
'''

BUFFERS = {
    "osc_clk": {"IO_TYPE": "LVCMOS33"},
    "s0_d[0]": {"IO_TYPE": "LVDS", "DIFFRESISTOR": "100 "},
    "v0_hs": {"IO_TYPE": "LVCMOS33", "DRIVE": "8", "SLEWRATE": "FAST"},
}


def routed(cells):
    module = {"settings": {}, "attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "netnames": {},
              "cells": {}}
    for name, (kind, bel) in cells.items():
        attributes = {"NEXTPNR_BEL": bel, "BEL_STRENGTH": "00000000000000000000000000000001"}
        if kind == "TRELLIS_IO":
            attributes["LOC"] = "A6"
            attributes.update(BUFFERS.get(name[:-len("$tr_io")], {}))
        module["cells"][name] = {"hide_name": 0, "type": kind, "parameters": {}, "attributes": attributes,
                                 "port_directions": {}, "connections": {}}
    return {"creator": "Next Generation Place and Route (Version nextpnr-0.11.1)", "modules": {"top": module}}


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# A checkout with the files the record reads, and one routed run per variant
def checkout(tmp_path, cells=CELLS):
    root = tmp_path / "checkout"
    write(str(root / "flow" / "floorplan.py"), FLOORPLAN)
    write(str(root / "flow" / "ltm.lpf"), PINS)
    write(str(root / "rtl" / "shell" / "clocks.sv"), "module clocks;\nendmodule\n")
    write(str(root / "rtl" / "shell" / "lvds_rx.sv"), "module lvds_rx;\nendmodule\n")
    for variant in ("A", "B"):
        write(str(tmp_path / variant / "routed.json"), json.dumps(routed(cells)))
    return root


def run(root, *arguments):
    return subprocess.run([sys.executable, SCRIPT, "--root", str(root), *arguments], capture_output=True, text=True)


def runs(tmp_path):
    return [f"{variant}={tmp_path / variant / 'routed.json'}" for variant in ("A", "B")]


def recorded(tmp_path, cells=CELLS):
    root = checkout(tmp_path, cells)
    record = tmp_path / "shell-release-1.0.json"
    result = run(root, "record", "--release", "1.0", "--output", str(record), *runs(tmp_path))
    assert result.returncode == 0, result.stderr
    return root, record


def compare(tmp_path, root, record):
    return run(root, "compare", str(record), *runs(tmp_path))


def move(tmp_path, variant, name, bel):
    path = tmp_path / variant / "routed.json"
    design = json.loads(path.read_text())
    cells = design["modules"]["top"]["cells"]
    if bel is None:
        del cells[name]
    else:
        cells[name]["attributes"]["NEXTPNR_BEL"] = bel
    path.write_text(json.dumps(design))


def set_buffer(tmp_path, variant, port, key, value):
    path = tmp_path / variant / "routed.json"
    design = json.loads(path.read_text())
    attributes = design["modules"]["top"]["cells"][port + "$tr_io"]["attributes"]
    if value is None:
        del attributes[key]
    else:
        attributes[key] = value
    path.write_text(json.dumps(design))


def add(tmp_path, variant, name, kind, bel):
    path = tmp_path / variant / "routed.json"
    design = json.loads(path.read_text())
    design["modules"]["top"]["cells"].update(routed({name: (kind, bel)})["modules"]["top"]["cells"])
    path.write_text(json.dumps(design))


# RECORD
def test_record_then_compare_passes(tmp_path):
    root, record = recorded(tmp_path)
    content = json.loads(record.read_text())
    assert content["generator"] == "flow/shell_record.py"
    assert set(content["regions"]) == {"shell_rx0", "shell_host"}
    assert content["regions"]["shell_host"] == {"tiles": [8, 84, 100, 94], "members": ["u_regs.", "u_spi."]}
    assert set(content["files"]) == {"rtl/shell/clocks.sv", "rtl/shell/lvds_rx.sv"}
    assert content["pins"]["file"] == "flow/ltm.lpf"
    assert len(content["variants"]["A"]["cells"]) == len(CELLS) - 1
    assert content["variants"]["B"]["buffers"]["s0_d[0]"] == {"DIFFRESISTOR": "100", "IO_TYPE": "LVDS"}
    assert '"u_clocks.u_pll": {"bel": "X1/Y4/EHXPLL_UL", "type": "EHXPLLL"}' in record.read_text()

    result = compare(tmp_path, root, record)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "identical to release 1.0" in result.stdout


# Core regions may change between releases
def test_core_region_change_passes(tmp_path):
    root, record = recorded(tmp_path)
    floorplan = root / "flow" / "floorplan.py"
    floorplan.write_text(floorplan.read_text().replace('"core_0": (64, 1, 125, 83)', '"core_0": (64, 1, 125, 80)'))
    result = compare(tmp_path, root, record)
    assert result.returncode == 0, result.stdout + result.stderr


# DIFFERENCES
def test_moved_io_cell_fails(tmp_path):
    root, record = recorded(tmp_path)
    move(tmp_path, "B", "s0_d[0]$tr_io", "X126/Y44/PIOB")
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert "B cell s0_d[0]$tr_io: moved from X126/Y44/PIOA to X126/Y44/PIOB" in result.stdout


def test_changed_shell_region_fails(tmp_path):
    root, record = recorded(tmp_path)
    floorplan = root / "flow" / "floorplan.py"
    floorplan.write_text(floorplan.read_text().replace("(110, 20, 125, 74)", "(108, 20, 125, 74)"))
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert "region shell_rx0: tiles [110, 20, 125, 74] now [108, 20, 125, 74]" in result.stdout


def test_missing_cell_fails(tmp_path):
    root, record = recorded(tmp_path)
    move(tmp_path, "A", "g_camera[0].g_live.u_rx.u_clkdiv", None)
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert "A cell g_camera[0].g_live.u_rx.u_clkdiv: missing, was CLKDIVF at X126/Y46/CLKDIV0" in result.stdout


def test_changed_shell_file_fails(tmp_path):
    root, record = recorded(tmp_path)
    (root / "rtl" / "shell" / "clocks.sv").write_text("module clocks;\n  logic spare;\nendmodule\n")
    (root / "rtl" / "shell" / "rx_extra.sv").write_text("module rx_extra;\nendmodule\n")
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert "file rtl/shell/clocks.sv: changed" in result.stdout
    assert "file rtl/shell/rx_extra.sv: added" in result.stdout


# A repair names the shell files that it changes
def test_named_repair_passes(tmp_path):
    root, record = recorded(tmp_path)
    (root / "rtl" / "shell" / "clocks.sv").write_text("module clocks;\n  logic spare;\nendmodule\n")
    result = run(root, "compare", str(record), *runs(tmp_path), "--repaired", "rtl/shell/clocks.sv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "note: file rtl/shell/clocks.sv: changed by a named repair" in result.stdout


def test_change_outside_named_repair_fails(tmp_path):
    root, record = recorded(tmp_path)
    (root / "rtl" / "shell" / "clocks.sv").write_text("module clocks;\n  logic spare;\nendmodule\n")
    (root / "rtl" / "shell" / "lvds_rx.sv").write_text("module lvds_rx;\n  logic spare;\nendmodule\n")
    result = run(root, "compare", str(record), *runs(tmp_path), "--repaired", "rtl/shell/clocks.sv")
    assert result.returncode == 1
    assert "file rtl/shell/lvds_rx.sv: changed" in result.stdout


def test_unchanged_or_unknown_repair_fails(tmp_path):
    root, record = recorded(tmp_path)
    result = run(root, "compare", str(record), *runs(tmp_path), "--repaired", "rtl/shell/clocks.sv",
                 "rtl/shell/spare.sv")
    assert result.returncode == 1
    assert "file rtl/shell/clocks.sv: named as repaired but unchanged" in result.stdout
    assert "file rtl/shell/spare.sv: named as repaired but not a shell file" in result.stdout


# PIPELINE RESET LINES
def test_core_dcca_left_out(tmp_path):
    root, record = recorded(tmp_path)
    add(tmp_path, "A", "g_camera[0].g_live.u_core.u_reset_line", "DCCA", "X67/Y0/TDCC1")
    add(tmp_path, "B", "g_camera[0].g_live.u_core.u_reset_line", "DCCA", "X67/Y0/TDCC1")
    add(tmp_path, "B", "g_camera[1].g_live.u_core.u_reset_line", "DCCA", "X67/Y0/TDCC2")
    result = compare(tmp_path, root, record)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "identical to release 1.0" in result.stdout


def test_shell_dcca_moved_by_core_dcca_fails(tmp_path):
    root, record = recorded(tmp_path)
    add(tmp_path, "A", "g_camera[0].g_live.u_core.u_reset_line", "DCCA", "X67/Y0/TDCC0")
    move(tmp_path, "A", "$gbuf$core_clk", "X67/Y0/TDCC2")
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert result.stdout.splitlines()[:-1] == ["A cell $gbuf$core_clk: moved from X67/Y0/TDCC0 to X67/Y0/TDCC2"]


def test_dcca_outside_core_recorded(tmp_path):
    name = "g_camera[0].g_live.u_rx.u_reset_line"
    root, record = recorded(tmp_path, dict(CELLS, **{name: ("DCCA", "X123/Y46/RDCC5")}))
    for variant in ("A", "B"):
        assert json.loads(record.read_text())["variants"][variant]["cells"][name] == {"bel": "X123/Y46/RDCC5",
                                                                                        "type": "DCCA"}

    move(tmp_path, "B", name, "X123/Y46/RDCC6")
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert f"B cell {name}: moved from X123/Y46/RDCC5 to X123/Y46/RDCC6" in result.stdout


# PIN FILE AND BUFFER SETTINGS
# Frequency lines and comments are not part of the shell
def test_moved_frequency_lines_pass(tmp_path):
    root, record = recorded(tmp_path)
    (root / "flow" / "ltm.lpf").write_text(PINS_MOVED)
    write(str(root / "flow" / "clocks-B.lpf"), 'FREQUENCY PORT "s0_clk" 111.375 MHZ;\n')
    result = compare(tmp_path, root, record)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "identical to release 1.0" in result.stdout


def test_dropped_termination_fails(tmp_path):
    root, record = recorded(tmp_path)
    (root / "flow" / "ltm.lpf").write_text(PINS_MOVED.replace(" DIFFRESISTOR=100", ""))
    for variant in ("A", "B"):
        set_buffer(tmp_path, variant, "s0_d[0]", "DIFFRESISTOR", None)
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert result.stdout.splitlines()[:-1] == [
        "pin file flow/ltm.lpf: changed (digest without FREQUENCY lines and comments)",
        "A port s0_d[0]: DIFFRESISTOR 100 now unset",
        "B port s0_d[0]: DIFFRESISTOR 100 now unset"]


# A setting changed in the pin file alone leaves the routed design of
# another pin file, which is not the shell of this checkout
def test_routed_design_of_another_pin_file_fails(tmp_path):
    root, record = recorded(tmp_path)
    (root / "flow" / "ltm.lpf").write_text(PINS.replace("SLEWRATE=FAST", "SLEWRATE=SLOW"))
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert "A port v0_hs: SLEWRATE SLOW in the pin file, FAST in the routed design" in result.stdout
    assert "pin file flow/ltm.lpf: changed (digest without FREQUENCY lines and comments)" in result.stdout


def test_changed_standard_and_open_drain_fail(tmp_path):
    root, record = recorded(tmp_path)
    pins = PINS.replace('"v0_hs" IO_TYPE=LVCMOS33', '"v0_hs" IO_TYPE=LVCMOS25').replace(
        '"osc_clk" IO_TYPE=LVCMOS33', '"osc_clk" IO_TYPE=LVCMOS33 OPENDRAIN=ON')
    (root / "flow" / "ltm.lpf").write_text(pins)
    set_buffer(tmp_path, "B", "v0_hs", "IO_TYPE", "LVCMOS25")
    set_buffer(tmp_path, "B", "osc_clk", "OPENDRAIN", "ON")
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert "B port v0_hs: IO_TYPE LVCMOS33 now LVCMOS25" in result.stdout
    assert "B port osc_clk: OPENDRAIN unset now ON" in result.stdout


# A buffer attribute outside the usual list is compared once the pin file
# sets it
def test_other_buffer_attribute_compared(tmp_path):
    root = checkout(tmp_path)
    (root / "flow" / "ltm.lpf").write_text(PINS.replace("DRIVE=8", "DRIVE=8 BANKREF=ON"))
    for variant in ("A", "B"):
        set_buffer(tmp_path, variant, "v0_hs", "BANKREF", "ON")
    record = tmp_path / "shell-release-1.0.json"
    assert run(root, "record", "--release", "1.0", "--output", str(record), *runs(tmp_path)).returncode == 0
    set_buffer(tmp_path, "A", "v0_hs", "BANKREF", None)
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert "A port v0_hs: BANKREF ON now unset" in result.stdout


def test_record_refused_when_routed_design_disagrees(tmp_path):
    root = checkout(tmp_path)
    set_buffer(tmp_path, "B", "s0_d[0]", "DIFFRESISTOR", None)
    record = tmp_path / "shell-release-1.2.json"
    result = run(root, "record", "--release", "1.2", "--output", str(record), *runs(tmp_path))
    assert result.returncode == 1
    assert "B port s0_d[0]: DIFFRESISTOR 100 in the pin file, unset in the routed design" in result.stdout
    assert not record.exists()


# RECORDS BEFORE RELEASE 1.2
# They digest the whole pin file and hold no buffer settings. The committed
# pin file with that digest stands in for them.
def old_record(tmp_path, root, record):
    content = json.loads(record.read_text())
    del content["pins"]
    for entry in content["variants"].values():
        del entry["buffers"]
    content["files"]["flow/ltm.lpf"] = hashlib.sha256(PINS.encode()).hexdigest()
    record.write_text(json.dumps(content))


def commit_checkout(root):
    git = ["git", "-C", str(root), "-c", "user.name=test", "-c", "user.email=test@localhost"]
    subprocess.run(git + ["init", "-q"], check=True)
    subprocess.run(git + ["add", "-A"], check=True)
    subprocess.run(git + ["commit", "-q", "-m", "release"], check=True)


def test_old_record_moved_frequency_lines_pass(tmp_path):
    root, record = recorded(tmp_path)
    old_record(tmp_path, root, record)
    commit_checkout(root)
    (root / "flow" / "ltm.lpf").write_text(PINS_MOVED)
    result = compare(tmp_path, root, record)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.startswith("note: the record of release 1.0 digests the whole flow/ltm.lpf; commit ")


def test_old_record_dropped_termination_fails(tmp_path):
    root, record = recorded(tmp_path)
    old_record(tmp_path, root, record)
    commit_checkout(root)
    (root / "flow" / "ltm.lpf").write_text(PINS_MOVED.replace(" DIFFRESISTOR=100", ""))
    set_buffer(tmp_path, "B", "s0_d[0]", "DIFFRESISTOR", None)
    result = compare(tmp_path, root, record)
    assert result.returncode == 1
    assert "B port s0_d[0]: DIFFRESISTOR 100 now unset" in result.stdout
    assert "A port s0_d[0]: DIFFRESISTOR unset in the pin file, 100 in the routed design" in result.stdout


def test_old_record_without_its_pin_file_cannot_judge(tmp_path):
    root, record = recorded(tmp_path)
    old_record(tmp_path, root, record)
    (root / "flow" / "ltm.lpf").write_text(PINS_MOVED)
    result = compare(tmp_path, root, record)
    assert result.returncode == 2
    assert "no history to find the recorded flow/ltm.lpf in" in result.stderr
    commit_checkout(root)
    result = compare(tmp_path, root, record)
    assert result.returncode == 2
    assert "no committed version of flow/ltm.lpf has the recorded digest" in result.stderr


# CHECKS THAT CANNOT RUN
def test_missing_routed_json_fails(tmp_path):
    root, record = recorded(tmp_path)
    (tmp_path / "B" / "routed.json").unlink()
    result = compare(tmp_path, root, record)
    assert result.returncode != 0
    assert "cannot read a routed netlist" in result.stderr


def test_variant_left_out_fails(tmp_path):
    root, record = recorded(tmp_path)
    result = run(root, "compare", str(record), runs(tmp_path)[0])
    assert result.returncode == 1
    assert "variant B: recorded but no routed netlist given" in result.stdout


def test_unplaced_cell_fails(tmp_path):
    root, record = recorded(tmp_path)
    path = tmp_path / "A" / "routed.json"
    design = json.loads(path.read_text())
    del design["modules"]["top"]["cells"]["u_clocks.u_pll"]["attributes"]["NEXTPNR_BEL"]
    path.write_text(json.dumps(design))
    result = compare(tmp_path, root, record)
    assert result.returncode != 0
    assert "EHXPLLL u_clocks.u_pll has no site" in result.stderr


# A shell region set outside the literal is refused, because the script is
# never run to find its value.
def test_shell_region_outside_literal_fails(tmp_path):
    root, record = recorded(tmp_path)
    floorplan = root / "flow" / "floorplan.py"
    floorplan.write_text(floorplan.read_text().replace('"core_1": (1, 1, 62, 83)', '"shell_host": (8, 80, 100, 94)'))
    result = compare(tmp_path, root, record)
    assert result.returncode != 0
    assert "changes REGIONS outside its literal" in result.stderr


# A core region assigned by key, as B's colour product rows are, passes; a
# shell region assigned by key, or a key whose start is only known when the
# script runs, is refused.
def test_core_region_by_key_passes(tmp_path):
    root, record = recorded(tmp_path)
    floorplan = root / "flow" / "floorplan.py"
    floorplan.write_text(floorplan.read_text().replace(
        "for region, (x0,",
        'for camera in "01":\n    REGIONS[f"core_products{camera}"] = (1, 58, 62, 58)\n\nfor region, (x0,'))
    result = compare(tmp_path, root, record)
    assert result.returncode == 0, result.stdout + result.stderr


def test_shell_region_by_key_fails(tmp_path):
    for key in ('f"shell_{camera}"', 'f"{camera}core_"', '"shell_host"', 'name'):
        root, record = recorded(tmp_path / key.strip('"{}f'))
        floorplan = root / "flow" / "floorplan.py"
        floorplan.write_text(floorplan.read_text().replace(
            "for region, (x0,",
            f'for camera in "01":\n    name = camera\n    REGIONS[{key}] = (8, 80, 100, 94)\n\nfor region, (x0,'))
        result = compare(tmp_path / key.strip('"{}f'), root, record)
        assert result.returncode != 0, key
        assert "changes REGIONS outside its literal" in result.stderr, key


def test_unreadable_record_fails(tmp_path):
    root, record = recorded(tmp_path)
    record.write_text(record.read_text()[:200])
    result = compare(tmp_path, root, record)
    assert result.returncode != 0
    assert "cannot read the record" in result.stderr
