import os
import re

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOORPLAN = os.path.join(ROOT, "flow", "floorplan.py")
DOCUMENT = os.path.join(ROOT, "doc", "floorplan.rst")
VARIANTS = ("A", "B")
NOTES = {None: "AB", "A": "A", "B": "B", "B only": "B"}
TILES = re.compile(r"\((\d+), (\d+)\) … \((\d+), (\d+)\)")
NAME = re.compile(r"``(\w+)``(?: \((A|B|B only)\))?")


# DOCUMENT
def section(title, path=DOCUMENT):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    heading = f"\n{title}\n{'-' * len(title)}\n"
    assert text.count(heading) == 1, title
    return re.split(r"\n[^\n]+\n-+\n", text.split(heading)[1])[0]


# Every line of the table must parse, so that a reworded row fails here
def list_table(text):
    assert text.count(".. list-table::") == 1
    rows = []
    for line in text.split(".. list-table::")[1].splitlines()[1:]:
        if not line.strip() or line.startswith("   :"):
            continue
        if not line.startswith(" "):
            break
        match = re.fullmatch(r"   (\* |  )- (.*)|       (\S.*)", line)
        assert match, line
        if match.group(1) == "* ":
            rows.append([match.group(2)])
        elif match.group(2) is not None:
            rows[-1].append(match.group(2))
        else:
            rows[-1][-1] += " " + match.group(3)
    assert rows and all(len(row) == len(rows[0]) for row in rows)
    return rows


def documented_rows(path=DOCUMENT):
    header, *rows = list_table(section("Regions", path))
    assert header[:2] == ["Region", "Tiles (x0, y0) … (x1, y1)"]
    parsed = []
    for row in rows:
        name, tiles = NAME.fullmatch(row[0]), TILES.fullmatch(row[1])
        assert name and tiles, row
        parsed.append((name.group(1), name.group(2), tuple(int(value) for value in tiles.groups())))
    return parsed


def documented(variant, path=DOCUMENT):
    regions = {}
    for name, note, corners in documented_rows(path):
        if variant in NOTES[note]:
            assert name not in regions, name
            regions[name] = corners
    return regions


def multiplier_rows(path=DOCUMENT):
    resources = {row[0]: row[1] for row in list_table(section("Device grid", path))[1:]}
    assert re.fullmatch(r"\d+(, \d+)*", resources["MULT18X18D"])
    return {int(row) for row in resources["MULT18X18D"].split(", ")}


# SCRIPT
class Context:
    def __init__(self):
        self.regions = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        assert name not in self.regions, name
        self.regions[name] = (x0, y0, x1, y1)


# Only the text above the OWNERS label is run, which creates the regions
def created(variant, monkeypatch, path=FLOORPLAN):
    with open(path) as handle:
        text = handle.read()
    assert text.count("\n# OWNERS\n") == 1
    monkeypatch.setenv("LTM_VARIANT", variant)
    context = Context()
    exec(compile(text[:text.index("\n# OWNERS\n")], path, "exec"), {"ctx": context})
    return context.regions


# CHECKS
def mismatches(variant, monkeypatch, script=FLOORPLAN, document=DOCUMENT):
    expected, actual = documented(variant, document), created(variant, monkeypatch, script)
    return sorted((name, expected.get(name), actual.get(name))
                  for name in set(expected) | set(actual) if expected.get(name) != actual.get(name))


def product_faults(regions, rows):
    faults = []
    for name, (x0, y0, x1, y1) in sorted(regions.items()):
        if "products" not in name:
            continue
        half = regions.get("core_" + name[-1]) if name[-1].isdigit() else None
        if not (y0 in rows and y1 in rows and y0 <= y1):
            faults.append((name, "rows", y0, y1))
        if half is None or not (half[0] <= x0 <= x1 <= half[2] and half[1] <= y0 <= y1 <= half[3]):
            faults.append((name, "half", half))
    return faults


@pytest.mark.parametrize("variant", VARIANTS)
def test_regions_match_document(variant, monkeypatch):
    assert mismatches(variant, monkeypatch) == []


def test_variant_notes():
    rows = documented_rows()
    for name in {name for name, note, corners in rows if note}:
        notes = sorted(note for other, note, corners in rows if other == name)
        assert notes in (["B only"], ["A", "B"]), name


def test_b_only_regions_absent_in_a(monkeypatch):
    b_only = {name for name, note, corners in documented_rows() if note == "B only"}
    assert b_only
    assert b_only & set(created("A", monkeypatch)) == set()
    assert b_only <= set(created("B", monkeypatch))


def test_products_on_multiplier_rows(monkeypatch):
    rows = multiplier_rows()
    checked = 0
    for variant in VARIANTS:
        regions = created(variant, monkeypatch)
        checked += sum("products" in name for name in regions)
        assert product_faults(regions, rows) == [], variant
    assert checked


# BAD INPUTS
def changed_copy(path, old, new, tmp_path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    assert text.count(old) == 1, old
    copy = tmp_path / os.path.basename(path)
    copy.write_text(text.replace(old, new), encoding="utf-8")
    return str(copy)


def test_moved_product_row_fails(tmp_path, monkeypatch):
    script = changed_copy(FLOORPLAN, "OUT_PRODUCT_ROWS = (34, 58)", "OUT_PRODUCT_ROWS = (35, 58)", tmp_path)
    found = mismatches("B", monkeypatch, script=script)
    assert [name for name, expected, actual in found] == ["core_out_products0", "core_out_products1"]
    assert product_faults(created("B", monkeypatch, script), multiplier_rows())


def test_removed_region_fails(tmp_path, monkeypatch):
    line = '    REGIONS.update({"core_sequencer1": (17, 32, 28, 60)})\n'
    script = changed_copy(FLOORPLAN, line, "", tmp_path)
    assert mismatches("B", monkeypatch, script=script) == [("core_sequencer1", (17, 32, 28, 60), None)]


def test_document_without_variant_note_fails(tmp_path, monkeypatch):
    document = changed_copy(DOCUMENT, "``core_1`` (B only)", "``core_1``", tmp_path)
    assert mismatches("A", monkeypatch, document=document) == [("core_1", (1, 1, 62, 94), None)]


def test_unnamed_multiplier_row_fails(tmp_path, monkeypatch):
    document = changed_copy(DOCUMENT, "     - 10, 34, 58\n", "     - 10, 58\n", tmp_path)
    faults = product_faults(created("B", monkeypatch), multiplier_rows(document))
    assert [fault[0] for fault in faults] == ["core_out_products0", "core_out_products1"]
