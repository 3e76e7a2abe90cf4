import json
import os

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")
RECORD = os.path.join(ROOT, "runs", "shell-release-1.0.json")
LOCKED = 5  # STRENGTH_LOCKED of nextpnr

CORE_RESET = ["g_camera[0].g_live.u_core.u_reset_line", "g_camera[1].g_live.u_core.u_reset_line"]


# The floorplan is a nextpnr script, so only the text between its GLOBAL
# BUFFERS and CONSTRAINTS labels is run here. Blank lines in front keep the
# line numbers of the script in a traceback.
def buffer_section():
    with open(FLOORPLAN) as handle:
        text = handle.read()
    labels = ["\n# GLOBAL BUFFERS\n", "\n# CONSTRAINTS\n"]
    assert [text.count(label) for label in labels] == [1, 1]
    start, end = (text.index(label) for label in labels)
    assert start < end
    return compile("\n" * text.count("\n", 0, start) + text[start:end], FLOORPLAN, "exec")


SECTION = buffer_section()


class Cell:
    def __init__(self, name, kind, bel):
        self.name = name
        self.type = kind
        self.bel = bel
        self.strength = None


# Binding a taken site or freeing a free one fails, as in nextpnr
class Context:
    def __init__(self, sites, kinds=None):
        self.cells = [(name, Cell(name, (kinds or {}).get(name, "DCCA"), bel)) for name, bel in sites.items()]
        self.calls = []

    def holder(self, bel):
        return next((cell for _, cell in self.cells if cell.bel == bel), None)

    def unbindBel(self, bel):
        self.calls.append(("unbind", bel))
        cell = self.holder(bel)
        assert cell is not None, f"{bel} is not bound"
        cell.bel = None
        cell.strength = None

    def bindBel(self, bel, cell, strength):
        self.calls.append(("bind", bel, cell.name, strength))
        assert self.holder(bel) is None, f"{bel} is bound to {self.holder(bel).name}"
        cell.bel = bel
        cell.strength = strength

    def sites(self):
        return {name: cell.bel for name, cell in self.cells}


def place(context):
    scope = {"ctx": context, "STRENGTH_LOCKED": LOCKED}
    exec(SECTION, scope)
    return scope


def released(variant):
    with open(RECORD) as handle:
        cells = json.load(handle)["variants"][variant]["cells"]
    return {name: cell["bel"] for name, cell in cells.items() if cell["type"] == "DCCA"}


# TABLE
def test_table_holds_buffers_of_release():
    table = place(Context({}))["RELEASED_BUFFERS"]
    assert table == dict(released("A"), **released("B"))


# SITES
def test_buffers_on_their_sites_stay():
    sites = dict(released("B"), **{CORE_RESET[0]: "X67/Y0/TDCC1", CORE_RESET[1]: "X67/Y0/TDCC2",
                                   "osc_clk$tr_io": "X4/Y0/PIOA"})
    context = Context(sites, {"osc_clk$tr_io": "TRELLIS_IO"})
    place(context)
    assert context.calls == []
    assert context.sites() == sites


def test_moved_buffer_goes_back_to_free_site():
    sites = dict(released("B"), **{"$gbuf$core_clk": "X67/Y0/TDCC5", CORE_RESET[0]: "X67/Y0/TDCC1"})
    context = Context(sites)
    place(context)
    assert context.calls == [("unbind", "X67/Y0/TDCC5"), ("bind", "X67/Y0/TDCC0", "$gbuf$core_clk", LOCKED)]
    assert context.sites() == dict(sites, **{"$gbuf$core_clk": "X67/Y0/TDCC0"})


def test_core_dcca_on_site_swaps():
    sites = dict(released("B"), **{"$gbuf$core_clk": "X67/Y0/TDCC2", CORE_RESET[0]: "X67/Y0/TDCC0",
                                   CORE_RESET[1]: "X67/Y0/TDCC1"})
    context = Context(sites)
    place(context)
    assert context.sites() == dict(sites, **{"$gbuf$core_clk": "X67/Y0/TDCC0", CORE_RESET[0]: "X67/Y0/TDCC2"})
    assert sorted(call for call in context.calls if call[0] == "bind") == [
        ("bind", "X67/Y0/TDCC0", "$gbuf$core_clk", LOCKED),
        ("bind", "X67/Y0/TDCC2", CORE_RESET[0], LOCKED),
    ]


def test_site_held_by_shell_buffer_fails():
    sites = dict(released("A"), **{"$gbuf$core_clk": "X67/Y0/TDCC1", "$gbuf$pix_clk": "X67/Y0/TDCC0"})
    context = Context(sites)
    with pytest.raises(RuntimeError, match=r"X67/Y0/TDCC0 of \$gbuf\$core_clk is held by \$gbuf\$pix_clk"):
        place(context)
    assert context.calls == []


# VARIANTS
# A has no second receiver and B no pixel clock buffer
@pytest.mark.parametrize("variant, missing", [("A", "$gbuf$g_camera[1].g_live.u_rx.rx_sclk"), ("B", "$gbuf$pix_clk")])
def test_variant_without_buffer(variant, missing):
    sites = dict(released(variant), **{"$gbuf$core_clk": "X67/Y0/TDCC1", CORE_RESET[0]: "X67/Y0/TDCC0"})
    assert missing not in sites
    context = Context(sites)
    place(context)
    assert context.sites() == dict(sites, **{"$gbuf$core_clk": "X67/Y0/TDCC0", CORE_RESET[0]: "X67/Y0/TDCC1"})
