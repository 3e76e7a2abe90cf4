Release 1.2 report
==================

Release 1.2 is commit ad77057: the RTL, testbench and flow of 70ca987 with
the records of this run. B meets on one seed of four, where release 1.2
needs three, and ``make full`` takes longer than B's place and route; both
misses are in the README with their attempts.

Release run of 70ca987 from a clean clone, with an empty build folder::

    make -k -j6 full

It was stopped after about 2 h 43 min, when the machine was shut down, with
``tb_full_tunnel`` of A and B still running, and every other target had
ended. The run is the source of every release 1.2 figure in the records of A
and B, ``runs/shell-release-1.2.json`` and the README, except the tunnel
figures, which come from ``make tb-tunnel`` alone on a clean clone of
ad77057 (below), whose RTL, testbench and flow are those of 70ca987. A first start of the same command on 306c193 was stopped after 15
minutes, because ``tb-long`` and ``tb-full`` built the simulators in the same
folder and every full-size run failed on a damaged precompiled header.
70ca987 gives ``tb-long`` a build folder of its own and changes nothing
else.

Excerpt of ``flow/report.py --strict``:

.. code-block:: text

    Run B-2
    no report: place and route failed or timed out

    Budget
    | Variant | Resource         | Synthesized | Estimate | Against estimate |
    | A       | LUT4 equivalents | 38,144      | 43,500   | 88 %             |
    | A       | DP16KD           | 115         | 112      | 103 %            |
    | A       | MULT18X18D       | 72          | 80       | 90 %             |
    | B       | LUT4 equivalents | 45,747      | 46,200   | 99 %             |
    | B       | DP16KD           | 168         | 110      | 153 %            |
    | B       | MULT18X18D       | 72          | 80       | 90 %             |

    Misses:
    B-2: no report
    B-3: no report
    B-4: no report

    Release:
    A: seed 3 and seeds 1, 2, 4 meet every target
    B: no other seeds meet every target, 2 needed

The report failed on B, so make ended the ``full-report`` recipe before its
shell compare. The compare was then run by hand on the same routed designs::

    python3 flow/shell_record.py compare runs/shell-release-1.0.json A=build/pnr/A-3/routed.json B=build/pnr/B-1/routed.json
    shell_record: shell identical to release 1.0

and against ``runs/shell-release-1.1.json`` with the same result. Seed 2 of
B diverged in router2 (2,406 overused wires at iteration 18, rising), and
seeds 3 and 4 stayed in the annealing refinement after the analytic
placement until the 100-minute limit (exit 124). All three took the same
course as in the four-seed trial of the same floorplan on 306c193's netlist.

Hold lines of the committed seeds:

.. code-block:: text

    A-3 | routed delays (pnr.sdf) | yes | 55509 endpoints met, worst 0.36 ns
        at ...u_color_luma.cm_last[0]_TRELLIS_FF_Q_64.M (root u_clocks.u_pll.CLKOP)
    B-1 | routed delays (pnr.sdf) | yes | 81259 endpoints met, worst 0.32 ns
        at ...u_raw_store.g_split.g_head[0].u_ram.mem.0.0.ADB4 (root u_clocks.u_pll.CLKOP),
        2 tied-off RAM port clocks skipped

Growth of the statistics and key units (``make units``):

.. code-block:: text

    | Variant | LUTs 1.0 | LUTs now | Growth | Allowance | DP16KD growth | MULT18X18D growth |
    | A       | 1,012    | 1,052    | +40    | 101       | +0            | +0                |
    | B       | 2,001    | 2,084    | +83    | 200       | +0            | +0                |
    Frame statistics and key: within the allowance in A and B

Long short runs (``make tb-long``), all passed:

.. code-block:: text

    PASS A   133.9 s  tb_bringup_low
    PASS A   111.2 s  tb_bringup_high
    PASS B   381.5 s  tb_bringup_low
    PASS B   309.0 s  tb_bringup_high
    PASS B   366.6 s  tb_bringup_clock_stop
    PASS B   340.3 s  tb_bringup_no_clean

Full-size Verilator cases (``run_case.py --all-full --jobs 6``):

.. code-block:: text

    PASS A   740.0 s  tb_full
    PASS B   937.6 s  tb_full
    PASS A  1265.8 s  tb_full_clock_loss
    PASS B  1812.1 s  tb_full_clock_loss
    PASS A  2158.9 s  tb_full_sequence
    PASS B  2747.1 s  tb_full_sequence
    PASS A  1272.7 s  tb_stall_frame_fast
    PASS B  1694.2 s  tb_stall_frame_fast
    PASS A  1063.5 s  tb_stall_frame_slow
    PASS B  1384.0 s  tb_stall_frame_slow
    tb_full_tunnel A   at frame 41 of frames 0 to 47 when stopped, every compared frame exact
    tb_full_tunnel B   at frame 33 of frames 0 to 47 when stopped, every compared frame exact

    tb_full            LATENCY port0 min_lines=19.237 (A), 19.229 on both ports (B)
    tb_full_clock_loss RETURN port0 worst_frames=1.01 (A), 1.02 (B)
    tb_full_sequence   KEY camera 0 largest change 1.64 codes (A), 1.65 codes (B)
                       into frame 6 (sequence frame 10), bound 2 codes

``make shell-record`` wrote ``runs/shell-release-1.2.json`` from A's seed 3
and B's seed 1 (121 and 156 cells, 5 regions, 18 files and the pin file's
digest without its frequency lines).

Bitstreams were packed for A's four seeds and B's seed 1.

Tunnel cases alone
------------------

``make tb-tunnel`` on a clean clone of ad77057 (RTL, testbench and flow of
70ca987), empty build folder, nothing else of the release run beside it::

    PASS A 10227.5 s  tb_full_tunnel
    PASS B 11572.9 s  tb_full_tunnel

    A: 48 of 48 frames exact, latency 19.236 lines, settling 33 frames after
       the step (bound 36), frames 1 to 47
    B: 48 of 48 frames exact on both ports, latency 19.229 lines, camera 0
       settling 33 frames, camera 1 headlight change 1.65 codes into frame 10
       (bound 2), both apart figures met, frames 1 to 47

The command took 201 min 20 s. The records are in ``runs/tb-full.rst``,
Tunnel run of ad77057.

Final runs on the release RTL
-----------------------------

On a clean clone of 30785a9, whose RTL is that of 70ca987:

.. code-block:: text

    make tb-coverage   92 runs passed, total rtl/ 2,163 of 2,207 lines (98.0 %), 935 s
    make gate-smoke    PASS A 721.3 s, PASS B 1020.6 s
    make gate-reset    PASS A 392.0 s, PASS B 493.7 s (no unknown control output)

``.ci/run`` on a clean clone of ad77057 with an empty HOME passed in 10 min
10 s beside the tunnel run, and on a clean clone of 1d205d3 in 11 min 17 s
alone: lint, model, unit and flow tests, 92 short runs with no known miss,
both variants synthesized and packed, and the fault table with 7 rows
caught and 5 listed as not building.
