import ast
import os

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")
PORT_ROWS = 23  # video strip down to block RAM row 22


# Only the text above the OWNERS label is run, which creates the regions
def region_section(path=FLOORPLAN):
    with open(path) as handle:
        text = handle.read()
    assert text.count("\n# OWNERS\n") == 1
    return compile(text[:text.index("\n# OWNERS\n")], path, "exec")


class Location:
    def __init__(self, x, y):
        self.x, self.y = x, y


# One site per tile of the 126 by 95 grid stands in for the device's bels
class Context:
    def __init__(self):
        self.regions = {}
        self.added = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        assert name not in self.regions
        self.regions[name] = (x0, y0, x1, y1)

    def getBels(self):
        return [(x, y) for x in range(127) for y in range(96)]

    def getBelLocation(self, bel):
        return Location(*bel)

    def addBelToRegion(self, name, bel):
        assert name in self.regions
        self.added.setdefault(name, set()).add(bel)


def run_regions(variant, monkeypatch, path=FLOORPLAN, scope=None):
    monkeypatch.setenv("LTM_VARIANT", variant)
    context = Context()
    scope = {} if scope is None else scope
    scope["ctx"] = context
    exec(region_section(path), scope)
    return context


def regions(variant, monkeypatch, path=FLOORPLAN):
    return run_regions(variant, monkeypatch, path).regions


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# A
def test_a_pipeline_below_port_strip(monkeypatch):
    created = regions("A", monkeypatch)
    assert created["core_0"][1] > PORT_ROWS
    assert not overlap(created["core_0"], created["shell_video0"])
    assert "core_1" not in created


def test_a_pipeline_region_holds_rest_of_device(monkeypatch):
    assert regions("A", monkeypatch)["core_0"] == (1, 24, 125, 94)


def test_a_takes_no_band_share(monkeypatch):
    assert run_regions("A", monkeypatch).added == {}


# B
def test_b_halves_are_rectangles_over_the_band(monkeypatch):
    created = regions("B", monkeypatch)
    assert created["core_0"] == (64, 1, 125, 94)
    assert created["core_1"] == (1, 1, 62, 94)


# Sites added one by one make a region with a notch, in which nextpnr's
# annealing refinement can hang, so every region must be a plain rectangle.
@pytest.mark.parametrize("variant", ["A", "B"])
def test_every_region_is_a_rectangle(variant, monkeypatch):
    assert run_regions(variant, monkeypatch).added == {}


# SEQUENCERS
STRIPS = {"0": "shell_rx0", "1": "shell_rx1"}


def gap(first, second):
    return max(first[0] - second[2], second[0] - first[2], 0)


@pytest.mark.parametrize("variant, cameras", [("A", "0"), ("B", "01")])
def test_sequencer_beside_its_strip(variant, cameras, monkeypatch):
    created = regions(variant, monkeypatch)
    assert sorted(name for name in created if name.startswith("core_sequencer")) == [f"core_sequencer{c}" for c in cameras]
    for camera in cameras:
        sequencer = created[f"core_sequencer{camera}"]
        strip = created[STRIPS[camera]]
        assert gap(sequencer, strip) <= 1
        assert strip[1] <= sequencer[1] and sequencer[3] <= strip[3]
        assert all(not overlap(sequencer, corners) for name, corners in created.items() if name.startswith("shell_"))
        half = created[f"core_{camera}"]
        assert half[0] <= sequencer[0] and sequencer[2] <= half[2] and half[1] <= sequencer[1] and sequencer[3] <= half[3]


def test_sequencer_names_take_the_longest_prefix(monkeypatch):
    scope = {}
    run_regions("B", monkeypatch, scope=scope)
    region_of_net = scope["region_of_net"]
    assert region_of_net("g_camera[1].g_live.u_core.u_sequencer.take") == "core_sequencer1"
    assert region_of_net("g_camera[1].g_live.u_core.u_raw_store.u_count") == "core_1"
    assert region_of_net("g_camera[0].g_live.u_rx.u_fifo.rd_bin") == "shell_rx0"
    assert region_of_net("u_regs.status") == "shell_host"
    assert region_of_net("core_clk") is None


@pytest.mark.parametrize("variant", ["A", "B"])
def test_shell_regions_same_in_both_variants(variant, monkeypatch):
    created = regions(variant, monkeypatch)
    shell = {name: corners for name, corners in created.items() if name.startswith("shell_")}
    assert shell == {
        "shell_rx0": (110, 20, 125, 74),
        "shell_rx1": (1, 20, 16, 74),
        "shell_video0": (64, 1, 118, 23),
        "shell_video1": (8, 1, 62, 23),
        "shell_host": (8, 84, 100, 94),
    }


# RULES
def test_host_band_rule_and_half_rule_off():
    with open(FLOORPLAN) as handle:
        tree = ast.parse(handle.read(), FLOORPLAN)
    flags = {node.targets[0].id: ast.literal_eval(node.value) for node in tree.body
             if isinstance(node, ast.Assign) and isinstance(node.targets[0], ast.Name)
             and node.targets[0].id in ("HOST_BINDING", "NEIGHBOUR_BINDING")}
    assert flags == {"HOST_BINDING": False, "NEIGHBOUR_BINDING": False}


# COLOUR PRODUCTS
# B's colour units keep their multipliers off row 10: one unit takes row 58
# alone and the other rows 34 to 58, each inside its camera's half; A binds
# none.
MULTIPLIER_ROWS = (10, 34, 58)


def test_b_colour_products_off_row_10(monkeypatch):
    scope = {}
    created = run_regions("B", monkeypatch, scope=scope).regions
    rows = scope["PRODUCT_ROWS"]
    assert sorted(rows) == ["core_luma_products0", "core_luma_products1", "core_out_products0", "core_out_products1"]
    for camera in "01":
        half = created[f"core_{camera}"]
        extents = []
        for unit in ("luma", "out"):
            corners = created[f"core_{unit}_products{camera}"]
            assert rows[f"core_{unit}_products{camera}"] == f"g_camera[{camera}].g_live.u_core.u_color_{unit}."
            assert (corners[0], corners[2]) == (half[0], half[2])
            extents.append((corners[1], corners[3]))
        assert sorted(extents) == [(34, 58), (58, 58)]


def test_a_binds_no_colour_products(monkeypatch):
    scope = {}
    created = run_regions("A", monkeypatch, scope=scope).regions
    assert scope["PRODUCT_ROWS"] == {}
    assert not any("products" in name for name in created)
