Release 1.1 report
==================

Release run of b698628 from a clean clone, with an empty build folder::

    make -k -j3 full

It took 107 min 46 s of wall time, most of it B's seed 1 until its
100-minute limit. The run is the source of every release 1.1 figure in the
records of A and B, ``runs/shell-release-1.1.json`` and the README. The RTL
and flow of b698628 are those of 1a2a94e, because b698628 changes only
records and documents.

Excerpt of ``flow/report.py --strict``:

.. code-block:: text

    Run B-1
    no report: place and route failed or timed out

    Budget
    | Variant | Resource         | Synthesized | Estimate | Against estimate |
    | A       | LUT4 equivalents | 37,876      | 43,500   | 87 %             |
    | A       | DP16KD           | 115         | 112      | 103 %            |
    | A       | MULT18X18D       | 72          | 80       | 90 %             |
    | B       | LUT4 equivalents | 45,166      | 46,200   | 98 %             |
    | B       | DP16KD           | 168         | 110      | 153 %            |
    | B       | MULT18X18D       | 72          | 80       | 90 %             |

    Misses:
    B-1: no report
    B-3: g_camera[0].g_live.u_rx.rx_sclk at 110.4 MHz against 111.38

    Release:
    A: seed 3 and seeds 1, 2, 4 meet every target
    B: seed 2 and seeds 4 meet every target

    shell_record: shell identical to release 1.0

Hold lines of the committed seeds:

.. code-block:: text

    A-3 | routed delays (pnr.sdf) | yes | 53724 endpoints met, worst 0.36 ns
        at ...u_color_luma.cm_exp3[0]_TRELLIS_FF_Q.M (root u_clocks.u_pll.CLKOP)
    B-2 | routed delays (pnr.sdf) | yes | 78953 endpoints met, worst 0.36 ns
        at ...u_color_luma.centre[0]_TRELLIS_FF_Q.M (root u_clocks.u_pll.CLKOP),
        2 tied-off RAM port clocks skipped

Growth of the statistics and key units (``make units``):

.. code-block:: text

    | Variant | LUTs 1.0 | LUTs now | Growth | Allowance | DP16KD growth | MULT18X18D growth |
    | A       | 1,012    | 1,051    | +39    | 101       | +0            | +0                |
    | B       | 2,001    | 2,075    | +74    | 200       | +0            | +0                |
    Frame statistics and key: within the allowance in A and B

Full-size Verilator cases (``run_case.py --all-full``):

.. code-block:: text

    PASS A   409.1 s  tb_full
    PASS B   548.6 s  tb_full
    PASS A   758.4 s  tb_full_clock_loss
    PASS B  1027.0 s  tb_full_clock_loss
    PASS A  1210.9 s  tb_full_sequence
    PASS B  1465.7 s  tb_full_sequence
    PASS A   712.0 s  tb_stall_frame_fast
    PASS B   950.5 s  tb_stall_frame_fast
    PASS A   598.9 s  tb_stall_frame_slow
    PASS B   954.8 s  tb_stall_frame_slow
    10 passed, 0 failed

    tb_full            LATENCY port0 min_lines=19.236 (A), 19.226 on both ports (B)
    tb_full_clock_loss RETURN port0 worst_frames=1.01 (A), 1.02 (B)
    tb_full_sequence   KEY camera 0 largest change 1.64 codes (A), 1.65 codes (B)
                       into frame 6 (sequence frame 10), bound 2 codes

``make shell-record`` wrote ``runs/shell-release-1.1.json`` from A's seed 3
and B's seed 2 (121 and 156 cells, 5 regions, 19 files). The file equals the
one written by the release run of 1a2a94e, whose report was lost when the
build machine restarted.

Bitstreams were packed for A's four seeds and B's seeds 2 and 4. B's seed 3
routed but missed ``rx_sclk`` 0, so the flow packed no bitstream for it.
