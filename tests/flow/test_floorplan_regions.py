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


def run_regions(variant, monkeypatch, path=FLOORPLAN):
    monkeypatch.setenv("LTM_VARIANT", variant)
    context = Context()
    exec(region_section(path), {"ctx": context})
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
def test_b_halves_unchanged(monkeypatch):
    created = regions("B", monkeypatch)
    assert created["core_0"] == (64, 1, 125, 83)
    assert created["core_1"] == (1, 1, 62, 83)


def test_b_halves_take_the_band_beside_the_host(monkeypatch):
    context = run_regions("B", monkeypatch)
    host = context.regions["shell_host"]
    for name, half in (("core_0", range(64, 126)), ("core_1", range(1, 63))):
        added = context.added[name]
        assert all(x in half and 84 <= y <= 94 for x, y in added)
        assert not any(36 <= x <= 91 for x, _ in added)
        assert len(added) == 11 * len({x for x, _ in added})
    assert all(host[1] <= y <= host[3] for bels in context.added.values() for _, y in bels)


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
