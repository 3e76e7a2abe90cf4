import ast
import os

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")

CAMERAS = {"shell_rx0": "0", "core_0": "0", "shell_rx1": "1", "core_1": "1"}
HALVES = {"0": "core_0", "1": "core_1"}
CORE = "rtl/core/line_store.sv:12.3-14.5"
HOST = "rtl/shell/host_regs.sv:160.3"
OUTPUTS = {"Z", "Q", "F"}


# The floorplan is a nextpnr script, so only its imports, literal constants
# and the owner function are run here.
def spread_owners():
    with open(FLOORPLAN) as handle:
        tree = ast.parse(handle.read(), FLOORPLAN)
    kept = []
    for node in tree.body:
        if isinstance(node, (ast.Import, ast.ImportFrom)):
            kept.append(node)
        elif isinstance(node, ast.FunctionDef) and node.name == "spread_owners":
            kept.append(node)
        elif isinstance(node, ast.Assign) and all(isinstance(target, ast.Name) and target.id.isupper() for target in node.targets):
            try:
                ast.literal_eval(node.value)
            except ValueError:
                continue
            kept.append(node)
    scope = {}
    exec(compile(ast.Module(body=kept, type_ignores=[]), FLOORPLAN, "exec"), scope)
    return scope["spread_owners"]


def cell(kind, src="", **connections):
    return {"type": kind, "attributes": {"src": src} if src else {},
            "port_directions": {port: "output" if port in OUTPUTS else "input" for port in connections},
            "connections": {port: bits for port, bits in connections.items()}}


def netlist(cells, pins=()):
    return {"cells": cells, "ports": {f"pin{bit}": {"direction": "output", "bits": [bit]} for bit in pins}}


def test_logic_between_registers_takes_their_half():
    cells = {
        "reg0": cell("TRELLIS_FF", CORE, CLK=[1], DI=[2], Q=[3]),
        "lut_a": cell("LUT4", A=[3], Z=[4]),
        "lut_b": cell("LUT4", A=[4], B=[3], Z=[5]),
        "reg1": cell("TRELLIS_FF", CORE, CLK=[1], DI=[5], Q=[6]),
        "reg2": cell("TRELLIS_FF", CORE, CLK=[1], DI=[7], Q=[8]),
        "lut_c": cell("LUT4", A=[8], Z=[9]),
        "reg3": cell("TRELLIS_FF", CORE, CLK=[1], DI=[9], Q=[10]),
    }
    spread = spread_owners()(netlist(cells), {"reg0": "core_0", "reg2": "core_1"}, CAMERAS, HALVES)
    assert spread == {"lut_a": "core_0", "lut_b": "core_0", "reg1": "core_0", "lut_c": "core_1", "reg3": "core_1"}


def test_logic_of_both_cameras_stays_free():
    cells = {
        "reg0": cell("TRELLIS_FF", CORE, DI=[1], Q=[2]),
        "reg1": cell("TRELLIS_FF", CORE, DI=[1], Q=[3]),
        "lut": cell("LUT4", A=[2], B=[3], Z=[4]),
        "reg2": cell("TRELLIS_FF", CORE, DI=[4], Q=[5]),
    }
    spread = spread_owners()(netlist(cells), {"reg0": "core_0", "reg1": "core_1"}, CAMERAS, HALVES)
    assert spread == {}


def test_logic_into_the_shell_stays_free():
    cells = {
        "reg0": cell("TRELLIS_FF", CORE, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], Z=[4]),
        "host": cell("TRELLIS_FF", HOST, DI=[4], Q=[5]),
        "lut_pin": cell("LUT4", A=[2], Z=[6]),
        "strip": cell("TRELLIS_FF", DI=[2], Q=[7]),
    }
    labels = {"reg0": "core_0", "strip": "shell_rx0"}
    spread = spread_owners()(netlist(cells, pins=[6]), labels, CAMERAS, HALVES)
    assert spread == {}


def test_clock_is_no_neighbour():
    cells = {
        "reg0": cell("TRELLIS_FF", CORE, DI=[1], Q=[2]),
        "lut": cell("LUT4", A=[2], Z=[3]),
        "reg1": cell("TRELLIS_FF", CORE, CLK=[3], DI=[4], Q=[5]),
        "reg2": cell("TRELLIS_FF", CORE, DI=[3], Q=[6]),
    }
    spread = spread_owners()(netlist(cells), {"reg0": "core_0", "reg1": "core_1"}, CAMERAS, HALVES)
    assert spread == {"lut": "core_0", "reg2": "core_0"}


def test_cells_met_from_both_sides_stay_free_in_any_order():
    cells = {
        "reg0": cell("TRELLIS_FF", CORE, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], Z=[4]),
        "lut_c": cell("LUT4", A=[4], B=[6], Z=[7]),
        "lut_d": cell("LUT4", A=[5], Z=[6]),
        "reg1": cell("TRELLIS_FF", CORE, DI=[1], Q=[5]),
        "reg2": cell("TRELLIS_FF", CORE, DI=[7], Q=[8]),
    }
    labels = {"reg0": "core_0", "reg1": "core_1"}
    function = spread_owners()
    forward = function(netlist(cells), labels, CAMERAS, HALVES)
    backward = function(netlist(dict(reversed(list(cells.items())))), labels, CAMERAS, HALVES)
    assert forward == backward
    assert forward["lut_a"] == "core_0" and forward["lut_d"] == "core_1"
    assert "lut_b" not in forward and "lut_c" not in forward


# HOST BAND
HOST_CAMERAS = {region: region for region in ("shell_rx0", "shell_rx1", "shell_video0", "shell_video1", "shell_host",
                                              "core_0", "core_1", "core_0_link", "core_1_link")}
HOST_HALVES = {"shell_host": "shell_host"}
SPI = "rtl/shell/spi_slave.sv:88.5-91.8"
TOP = "rtl/top/ltm_top.sv:240.3"
STRIP = "rtl/shell/rx_port.sv:61.3"
VIDEO = "rtl/shell/video_out.sv:52.3"
LINK = "rtl/shell/settings_xfer.sv:74.3"
OSC_CLOCK = [90]
CORE_CLOCK = [91]


def host_spread(cells, labels, pins=(), function=None):
    function = function or spread_owners()
    return function(netlist(cells, pins), labels, HOST_CAMERAS, HOST_HALVES, wanted="shell", one_clock=True)


def test_shell_logic_between_host_registers_joins_the_band():
    cells = {
        "host0": cell("TRELLIS_FF", HOST, CLK=[1], DI=[2], Q=[3]),
        "lut_a": cell("LUT4", A=[3], Z=[4]),
        "lut_b": cell("LUT4", SPI, A=[4], B=[3], Z=[5]),
        "stage": cell("TRELLIS_FF", CLK=[1], DI=[5], Q=[6]),
        "lut_c": cell("LUT4", TOP, A=[6], Z=[7]),
        "lut_d": cell("LUT4", A=[7], B=[6], Z=[8]),
        "host1": cell("TRELLIS_FF", HOST, CLK=[1], DI=[8], Q=[9]),
    }
    spread = host_spread(cells, {"host0": "shell_host", "host1": "shell_host"})
    assert spread == {name: "shell_host" for name in ("lut_a", "lut_b", "stage", "lut_c", "lut_d")}


@pytest.mark.parametrize("region, source", [("shell_rx0", STRIP), ("shell_video0", VIDEO), ("core_0", CORE),
                                            ("core_0_link", LINK)])
def test_logic_between_host_and_another_region_stays_free(region, source):
    cells = {
        "host0": cell("TRELLIS_FF", HOST, DI=[1], Q=[2]),
        "lut_out": cell("LUT4", A=[2], Z=[3]),
        "other": cell("TRELLIS_FF", source, DI=[3], Q=[4]),
        "lut_in": cell("LUT4", A=[4], B=[2], Z=[5]),
        "host1": cell("TRELLIS_FF", HOST, DI=[5], Q=[6]),
    }
    spread = host_spread(cells, {"host0": "shell_host", "other": region, "host1": "shell_host"})
    assert spread == {}


def test_logic_from_host_into_core_stays_free_along_a_chain():
    cells = {
        "host": cell("TRELLIS_FF", HOST, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], Z=[4]),
        "reg0": cell("TRELLIS_FF", CORE, DI=[4], Q=[5]),
    }
    spread = host_spread(cells, {"host": "shell_host", "reg0": "core_0"})
    assert spread == {}


def test_logic_from_host_into_a_named_core_register_stays_free():
    cells = {
        "host": cell("TRELLIS_FF", HOST, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], Z=[4]),
        "reg0": cell("TRELLIS_FF", DI=[4], Q=[5]),
    }
    spread = host_spread(cells, {"host": "shell_host", "reg0": "core_0"})
    assert spread == {}


def test_logic_between_named_host_registers_joins_the_band():
    cells = {
        "host0": cell("TRELLIS_FF", DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], Z=[4]),
        "host1": cell("TRELLIS_FF", DI=[4], Q=[5]),
    }
    spread = host_spread(cells, {"host0": "shell_host", "host1": "shell_host"})
    assert spread == {"lut_a": "shell_host", "lut_b": "shell_host"}


def test_core_source_beside_host_is_never_bound():
    cells = {
        "host0": cell("TRELLIS_FF", HOST, DI=[1], Q=[2]),
        "core_lut": cell("LUT4", CORE, A=[2], Z=[3]),
        "gen_reg": cell("TRELLIS_FF", "rtl/gen/gamma_pkg.sv:30.5", DI=[2], Q=[4]),
        "mixed": cell("LUT4", f"{SPI}|{CORE}", A=[2], B=[4], Z=[5]),
        "plain": cell("LUT4", A=[2], Z=[6]),
        "host1": cell("TRELLIS_FF", HOST, DI=[3], Q=[7]),
        "host2": cell("TRELLIS_FF", HOST, DI=[5], Q=[8]),
        "host3": cell("TRELLIS_FF", HOST, DI=[6], Q=[9]),
    }
    labels = {"host0": "shell_host", "host1": "shell_host", "host2": "shell_host", "host3": "shell_host"}
    spread = host_spread(cells, labels)
    assert spread == {"plain": "shell_host"}


def test_logic_driving_a_pin_seen_only_by_host_joins_the_band():
    cells = {
        "host": cell("TRELLIS_FF", HOST, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], Z=[4]),
        "lut_c": cell("LUT4", A=[2], Z=[5]),
        "reg0": cell("TRELLIS_FF", CORE, DI=[5], Q=[6]),
    }
    spread = host_spread(cells, {"host": "shell_host", "reg0": "core_0"}, pins=[4, 5])
    assert spread == {"lut_a": "shell_host", "lut_b": "shell_host"}


def test_cells_met_from_host_and_strip_in_any_order():
    cells = {
        "host0": cell("TRELLIS_FF", HOST, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], Z=[4]),
        "host1": cell("TRELLIS_FF", HOST, DI=[4], Q=[5]),
        "lut_c": cell("LUT4", A=[5], Z=[6]),
        "lut_d": cell("LUT4", A=[6], Z=[7]),
        "strip": cell("TRELLIS_FF", STRIP, DI=[7], Q=[8]),
        "lut_e": cell("LUT4", A=[5], B=[8], Z=[9]),
        "lut_f": cell("LUT4", CORE, A=[5], Z=[10]),
        "lut_g": cell("LUT4", A=[2], Z=[11]),
    }
    labels = {"host0": "shell_host", "host1": "shell_host", "strip": "shell_rx0"}
    function = spread_owners()
    forward = host_spread(cells, labels, pins=[11], function=function)
    backward = host_spread(dict(reversed(list(cells.items()))), labels, pins=[11], function=function)
    assert forward == backward
    assert forward == {"lut_a": "shell_host", "lut_b": "shell_host", "lut_c": "shell_host", "lut_g": "shell_host"}


# HOST BAND CLOCK
def test_logic_of_the_band_clock_joins_the_band():
    cells = {
        "host0": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], B=[2], Z=[4]),
        "lut_c": cell("LUT4", A=[4], Z=[5]),
        "host1": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[5], Q=[6]),
        "host2": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[6], Q=[7]),
    }
    labels = {"host0": "shell_host", "host1": "shell_host", "host2": "shell_host"}
    spread = host_spread(cells, labels)
    assert spread == {"lut_a": "shell_host", "lut_b": "shell_host", "lut_c": "shell_host"}


def test_register_of_another_clock_between_host_registers_stays_free():
    cells = {
        "host0": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[1], Q=[2]),
        "lut_data": cell("LUT4", A=[2], Z=[3]),
        "lut_enable": cell("LUT4", A=[2], Z=[4]),
        "counter": cell("TRELLIS_FF", CLK=CORE_CLOCK, DI=[3], CE=[4], LSR=[2], Q=[5]),
        "lut_read": cell("LUT4", A=[5], B=[2], Z=[6]),
        "host1": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[5], Q=[7]),
        "host2": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[6], Q=[8]),
    }
    labels = {"host0": "shell_host", "host1": "shell_host", "host2": "shell_host"}
    spread = host_spread(cells, labels)
    assert spread == {"lut_read": "shell_host"}


def test_logic_feeding_another_clock_through_logic_stays_free():
    cells = {
        "host0": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "lut_b": cell("LUT4", A=[3], Z=[4]),
        "counter": cell("TRELLIS_FF", HOST, CLK=CORE_CLOCK, DI=[4], Q=[5]),
        "host1": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[5], Q=[6]),
        "lut_c": cell("LUT4", A=[2], Z=[7]),
        "lut_d": cell("LUT4", A=[7], Z=[8]),
        "host2": cell("TRELLIS_FF", HOST, CLK=OSC_CLOCK, DI=[8], Q=[9]),
    }
    labels = {"host0": "shell_host", "host1": "shell_host", "host2": "shell_host"}
    spread = host_spread(cells, labels)
    assert spread == {"lut_c": "shell_host", "lut_d": "shell_host"}


# Only the band's own registers vote on its clock
@pytest.mark.parametrize("majority, minority", [(OSC_CLOCK, CORE_CLOCK), (CORE_CLOCK, OSC_CLOCK)])
def test_candidate_register_takes_the_clock_of_most_host_registers(majority, minority):
    cells = {
        "host0": cell("TRELLIS_FF", HOST, CLK=majority, DI=[1], Q=[2]),
        "stage_major": cell("TRELLIS_FF", CLK=majority, DI=[2], Q=[3]),
        "host1": cell("TRELLIS_FF", HOST, CLK=majority, DI=[3], Q=[4]),
        "host2": cell("TRELLIS_FF", HOST, CLK=majority, DI=[4], Q=[5]),
        "host3": cell("TRELLIS_FF", HOST, CLK=minority, DI=[5], Q=[6]),
        "stage_minor": cell("TRELLIS_FF", CLK=minority, DI=[6], Q=[1]),
    }
    labels = {name: "shell_host" for name in ("host0", "host1", "host2", "host3")}
    for index in range(5):
        cells[f"strip{index}"] = cell("TRELLIS_FF", STRIP, CLK=minority, DI=[20 + index], Q=[30 + index])
        labels[f"strip{index}"] = "shell_rx0"
    spread = host_spread(cells, labels)
    assert spread == {"stage_major": "shell_host"}


def test_core_pass_keeps_registers_of_another_clock():
    cells = {
        "reg0": cell("TRELLIS_FF", CORE, CLK=OSC_CLOCK, DI=[1], Q=[2]),
        "lut_a": cell("LUT4", A=[2], Z=[3]),
        "reg1": cell("TRELLIS_FF", CORE, CLK=CORE_CLOCK, DI=[3], Q=[4]),
        "lut_b": cell("LUT4", A=[4], Z=[5]),
        "reg2": cell("TRELLIS_FF", CORE, CLK=OSC_CLOCK, DI=[5], Q=[6]),
        "reg3": cell("TRELLIS_FF", CORE, CLK=OSC_CLOCK, DI=[6], Q=[7]),
    }
    labels = {"reg0": "core_0", "reg2": "core_0", "reg3": "core_0"}
    spread = spread_owners()(netlist(cells), labels, CAMERAS, HALVES)
    assert spread == {"lut_a": "core_0", "reg1": "core_0", "lut_b": "core_0"}
