Release 1.0 report
==================

Excerpt of ``flow/report.py --strict`` in the release run of eb86b6c
(``make -k -j3 full`` from a clean clone). Per-seed clocks, hold, crossings and
I/O registers are in the records of A and B.

.. code-block:: text

    Run B-1 .. B-4
    no report: place and route failed or timed out

    Budget
    | Variant | Resource         | Synthesized | Estimate | Against estimate |
    | A       | LUT4 equivalents | 37,801      | 43,500   | 87 %             |
    | A       | DP16KD           | 115         | 112      | 103 %            |
    | A       | MULT18X18D       | 72          | 80       | 90 %             |
    | B       | LUT4 equivalents | 45,173      | 46,200   | 98 %             |
    | B       | DP16KD           | 168         | 110      | 153 %            |
    | B       | MULT18X18D       | 72          | 80       | 90 %             |

    Release:
    A: seed 3 and seeds 1, 2, 4 meet every target
    B: committed seed 2 misses
    B: no other seed meets every target

The full-size Verilator cases of the same run:

.. code-block:: text

    PASS A   408.4 s  tb_full
    PASS B   509.3 s  tb_full
    PASS A   676.5 s  tb_full_clock_loss
    PASS B   920.1 s  tb_full_clock_loss
    PASS A   657.0 s  tb_stall_frame_fast
    PASS B   916.2 s  tb_stall_frame_fast
    PASS A   610.5 s  tb_stall_frame_slow
    PASS B   715.0 s  tb_stall_frame_slow

``make shell-record`` then stopped on the missing routed netlist of B's seed
2. The record was written from A's seed 3 and B's routed trial instead
(Floorplan, Shell as released). The run took 70 minutes with B's seeds
stopped early.
