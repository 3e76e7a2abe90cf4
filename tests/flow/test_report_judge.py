import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import report  # noqa: E402


def runs(**seeds):
    return [(f"build/pnr/{name.replace('_', '-')}", misses) for name, misses in seeds.items()]


def test_committed_and_two_others_pass():
    verdicts, failed = report.judge(runs(B_1=[], B_2=["B-2: no report"], B_3=[], B_4=[]), {"B": "1"}, {"B": 2})
    assert not failed, verdicts
    assert verdicts == ["B: seed 1 and seeds 3, 4 meet every target"]


def test_one_other_is_short_of_two():
    verdicts, failed = report.judge(runs(B_1=[], B_2=["B-2: no report"], B_3=[], B_4=["B-4: no report"]),
                                    {"B": "1"}, {"B": 2})
    assert failed
    assert verdicts == ["B: 1 other seed meets every target, 2 needed"]


def test_one_other_is_enough_by_default():
    verdicts, failed = report.judge(runs(A_1=[], A_2=["A-2: no report"], A_3=[]), {"A": "1"})
    assert not failed, verdicts
    verdicts, failed = report.judge(runs(A_1=[], A_2=["A-2: no report"]), {"A": "1"})
    assert verdicts == ["A: no other seeds meet every target, 1 needed"]


def test_every_seed_needed_in_a():
    verdicts, failed = report.judge(runs(A_1=[], A_2=[], A_3=[], A_4=["A-4: core_clk at 70.0 MHz"]),
                                    {"A": "3"}, {"A": 3})
    assert failed
    assert verdicts == ["A: 2 other seeds meet every target, 3 needed"]
