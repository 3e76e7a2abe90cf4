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


class Context:
    def __init__(self):
        self.regions = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        assert name not in self.regions
        self.regions[name] = (x0, y0, x1, y1)


def regions(variant, monkeypatch, path=FLOORPLAN):
    monkeypatch.setenv("LTM_VARIANT", variant)
    context = Context()
    exec(region_section(path), {"ctx": context})
    return context.regions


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


# B
def test_b_halves_unchanged(monkeypatch):
    created = regions("B", monkeypatch)
    assert created["core_0"] == (64, 1, 125, 83)
    assert created["core_1"] == (1, 1, 62, 83)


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
