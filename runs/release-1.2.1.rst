Release 1.2.1 report
====================

Release 1.2.1 repairs the receive FIFO stop flags and the event crossings
(RTL of 6068a00, with the port timing generator's column compares
registered for A's ``pix``). Its layout meets every clock of A on three
seeds of four and of B on none. Both misses are in the README with their
attempts.

A's four seeds were placed and routed from a clean clone of 6068a00 (``make
-k -j4 full-report shell-record units RELEASE=1.2.1``, stopped after A's
seeds had ended, because the next fix for A was ready). That checkout was
then moved to f8d422e, whose RTL is that of 6068a00, and B's four seeds were
run in it with ``make -k -j4 pnr-B`` (synthesis kept, since its inputs were
unchanged). The report below judges both, with the command of ``make
full-report``. The records of the three layouts are in ``runs/pnr-a.rst`` and
``runs/pnr-b.rst`` (Receiver crossing repair).

Excerpt of ``flow/report.py --strict``:

.. code-block:: text

    Run A-3
    | Clock | Achieved MHz | Target MHz | Plan MHz | Met |
    |---|---|---|---|---|
    | core_clk | 77.0 | 74.25 | 74.25 | yes |
    | g_camera[0].g_live.u_rx.rx_sclk | 132.9 | 111.38 | 111.38 | yes |
    | osc_clk | 107.2 | 74.25 | 74.25 | yes |
    | pix_clk | 158.6 | 148.50 | 148.50 | yes |

    Misses:
    A-1: core_clk at 72.9 MHz against 74.25
    B-1: no report
    B-2: osc_clk at 69.2 MHz against 74.25
    B-3: no report
    B-4: no report

    Release:
    A: 2 other seeds meet every target, 3 needed
    B: committed seed 1 misses
    B: no other seeds meet every target, 2 needed

Hold, each routed seed: no hold line from nextpnr, and 55,550 register
inputs met in the routed SDF of each A seed (worst 0.36 ns) and 81,345 in
B's seed 2 (worst 0.32 ns). Every crossing of the clock and reset plan met
its bound on every routed seed, the four event counts among them (worst
1.32 ns against 8.98 ns in A), and every video and sensor pin uses its I/O
register.

B's committed seed 1 has no routed design, so the shell compare and the
record were run by hand on A's seed 3 and B's seed 2, against the record of
release 1.0 with the four repaired files named:

.. code-block:: text

    python3 flow/shell_record.py compare runs/shell-release-1.0.json A=build/pnr/A-3/routed.json B=build/pnr/B-2/routed.json --repaired ...
    note: the record of release 1.0 digests the whole flow/ltm.lpf; commit 7d78964 has that digest and is compared without its FREQUENCY lines and comments
    note: file rtl/shell/async_fifo.sv: changed by a named repair
    note: file rtl/shell/lvds_rx.sv: changed by a named repair
    note: file rtl/shell/sync_toggle.sv: changed by a named repair
    note: file rtl/shell/video_timing.sv: changed by a named repair
    shell_record: shell identical to release 1.0

``flow/shell_record.py record --release 1.2.1`` wrote
``runs/shell-release-1.2.1.json`` from the same two seeds (121 and 156 cells,
5 regions, 18 files), and the compare against it finds them identical.
``runs/placement-a.png`` is A's seed 3 and ``runs/placement-b.png`` B's seed
2 of this layout.

Growth of the statistics and key units (``make units``):

.. code-block:: text

    | Variant | LUTs 1.0 | LUTs now | Growth | Allowance | DP16KD growth | MULT18X18D growth |
    | A       | 1,012    | 1,055    | +43    | 101       | +0            | +0                |
    | B       | 2,001    | 2,078    | +77    | 200       | +0            | +0                |
    Frame statistics and key: within the allowance in A and B

Full-size Verilator cases on a clean clone of f8d422e (``run_case.py --full
--jobs 5`` with the five full-size cases, beside B's place and route and a
CI run, 105 min 45 s):

.. code-block:: text

    PASS A  2251.1 s  tb_full_clock_loss
    PASS B  2764.8 s  tb_full_clock_loss
    PASS A  3569.6 s  tb_full_sequence
    PASS B  4489.6 s  tb_full_sequence
    PASS A  2382.0 s  tb_stall_frame_fast
    PASS B  2627.1 s  tb_stall_frame_fast
    PASS A  1934.9 s  tb_stall_frame_slow
    PASS B  2364.5 s  tb_stall_frame_slow
    PASS B  1703.7 s  tb_full
    PASS A  1301.7 s  tb_full

    tb_full            LATENCY port0 min_lines=19.237 (A), 19.229 (B)
    tb_full_clock_loss LATENCY port0 min_lines=19.236 (A), 19.229 (B)
                       RETURN port0 worst_frames=1.01 (A), 1.02 (B)
    tb_full_sequence   KEY camera 0 largest change 1.64 codes (A), 1.65 codes (B)
                       into frame 6 (sequence frame 10), bound 2 codes

Other runs on the final RTL:

- ``run_case.py --all-short`` on 6068a00: 94 of 94 runs pass in A and B, the
  two new ``tb_sync_err_apart`` runs included.
- ``.ci/run`` on a clean clone of f8d422e with an empty HOME: passed in
  30 min 24 s beside B's place and route and five full-size simulations (94
  short runs, 20 unit benches, 7 fault rows caught and 5 listed as not
  building).
- ``make gate-reset`` on the RTL of 6068a00: the Icarus four-state run after
  reset passes in A and B.
- Not run on the repaired RTL: ``tb_full_tunnel``, ``make tb-long``, ``make
  tb-coverage`` and ``make gate-smoke``.
