Release 1.2.2 report
====================

Release 1.2.2 repairs the layout of release 1.2.1 and adds no feature. The
RTL differs only in the SPI slave, which takes a read one ``osc`` clock after
the eighth SCK edge from the stored command (c67134d). The floorplan makes
every region a rectangle, gives B's halves the whole host band, and places
each row sequencer beside its receiver strip (91f7952); the host band rule
stays off (52b4887). On that layout A met every clock and hold on all four
seeds and B on seed 3 only. The final layout (99f13ec) also holds B's colour
units' multipliers off multiplier rows 34 and 10, and there A and B meet
every clock and hold on all four seeds each.

Before the repair
-----------------

The release report run on the layout of release 1.2.1 (``flow/report.py
--strict`` with the arguments of ``make full-report`` on the routed seeds of
f8d422e) fails on A's seed 1 and on B's committed seed:

.. code-block:: text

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

First layout of the release (52b4887)
-------------------------------------

``make -k -j4 full-report shell-record units`` on a clean clone of 52b4887.
B's seeds 1, 2 and
4 were stopped 40 minutes after their start, with router2 diverging, to
free the machine for a heat map of seed 1 (``runs/pnr-b.rst``, Final layout).
Excerpt of the report:

.. code-block:: text

    Run A-3
    | Clock | Achieved MHz | Target MHz | Plan MHz | Met |
    | core_clk | 93.9 | 74.25 | 74.25 | yes |
    | g_camera[0].g_live.u_rx.rx_sclk | 129.7 | 111.38 | 111.38 | yes |
    | osc_clk | 133.1 | 74.25 | 74.25 | yes |
    | pix_clk | 170.6 | 148.50 | 148.50 | yes |

    Run B-3
    | core_clk | 79.6 | 74.25 | 74.25 | yes |
    | g_camera[0].g_live.u_rx.rx_sclk | 114.0 | 55.69 | 55.69 | yes |
    | g_camera[1].g_live.u_rx.rx_sclk | 113.3 | 55.69 | 55.69 | yes |
    | osc_clk | 92.2 | 74.25 | 74.25 | yes |

    Misses:
    B-1: no report
    B-2: no report
    B-4: no report

    Release:
    A: seed 3 and seeds 1, 2, 4 meet every target
    B: committed seed 1 misses
    B: 1 other seed meets every target, 2 needed

.. list-table::
   :header-rows: 1

   * - Seed
     - core
     - osc
     - pix
     - rx_sclk
     - Hold (SDF endpoints, worst)
   * - A-1
     - 93.36
     - 113.71
     - 166.33
     - 128.45
     - 55,552, 0.36 ns
   * - A-2
     - 92.56
     - 128.83
     - 158.13
     - 145.39
     - 55,552, 0.36 ns
   * - A-3
     - 93.94
     - 133.07
     - 170.65
     - 129.70
     - 55,552, 0.36 ns
   * - A-4
     - 93.14
     - 124.78
     - 162.97
     - 134.48
     - 55,552, 0.36 ns
   * - B-3
     - 79.57
     - 92.19
     - on ``core``
     - 114.01, 113.31
     - 81,347, 0.32 ns

nextpnr reported no hold violation after routing on any routed seed. Every
crossing of the clock and reset plan met its routed bound on every routed
seed (the closest, the core reset to A's port read side, 4.39 of 6.73 ns),
and every video and sensor pin uses its I/O register.

Final layout (99f13ec)
----------------------

``make -k pnr-B`` and then ``make -k -j4 full-report shell-record units`` on
a clean clone of 99f13ec. The shell record stopped on the floorplan's
product regions, which it could not read (``changes REGIONS outside its
literal``), and the shell compare inside ``full-report`` with it. d2906d2
teaches it to read them; the clone was moved to d2906d2 and ``make -k
full-report shell-record`` run again, with every synthesis and place and
route stage kept (``inputs unchanged, kept``). The excerpt is from that
second report:

.. code-block:: text

    Run A-3
    | core_clk | 93.9 | 74.25 | 74.25 | yes |
    | g_camera[0].g_live.u_rx.rx_sclk | 129.7 | 111.38 | 111.38 | yes |
    | osc_clk | 133.1 | 74.25 | 74.25 | yes |
    | pix_clk | 170.6 | 148.50 | 148.50 | yes |

    Run B-1
    | core_clk | 78.8 | 74.25 | 74.25 | yes |
    | g_camera[0].g_live.u_rx.rx_sclk | 115.8 | 55.69 | 55.69 | yes |
    | g_camera[1].g_live.u_rx.rx_sclk | 116.5 | 55.69 | 55.69 | yes |
    | osc_clk | 101.0 | 74.25 | 74.25 | yes |

    Misses:
    none

    Release:
    A: seed 3 and seeds 1, 2, 4 meet every target
    B: seed 1 and seeds 2, 3, 4 meet every target

.. list-table::
   :header-rows: 1

   * - Seed
     - core
     - osc
     - pix
     - rx_sclk (camera 0, 1)
     - Hold (SDF endpoints, worst)
   * - A-1
     - 93.36
     - 113.71
     - 166.33
     - 128.45
     - 55,552, 0.36 ns
   * - A-2
     - 92.56
     - 128.83
     - 158.13
     - 145.39
     - 55,552, 0.36 ns
   * - A-3 (committed)
     - 93.94
     - 133.07
     - 170.65
     - 129.70
     - 55,552, 0.36 ns
   * - A-4
     - 93.14
     - 124.78
     - 162.97
     - 134.48
     - 55,552, 0.36 ns
   * - B-1 (committed)
     - 78.76
     - 101.01
     - on ``core``
     - 115.82, 116.48
     - 81,347, 0.32 ns
   * - B-2
     - 77.10
     - 114.12
     - on ``core``
     - 115.98, 107.49
     - 81,347, 0.32 ns
   * - B-3
     - 74.28
     - 88.32
     - on ``core``
     - 110.91, 121.62
     - 81,347, 0.32 ns
   * - B-4
     - 81.49
     - 107.39
     - on ``core``
     - 111.83, 124.80
     - 81,347, 0.32 ns

A's netlist and floorplan are those of 52b4887, and its figures repeat
those of the first layout. nextpnr reported no hold violation after routing
on any seed. Every crossing met its routed bound (the closest, the core
reset to A's port read side, 4.39 of 6.73 ns on A-3, and the frame log mean
of camera 1, 6.41 of 13.47 ns on B-1), and every video and sensor pin uses
its I/O register.

Shell
-----

The compare in the second report, on the committed seeds A-3 and B-1:

.. code-block:: text

    note: the record of release 1.0 digests the whole flow/ltm.lpf; commit 7d78964 has that digest and is compared without its FREQUENCY lines and comments
    note: file rtl/shell/async_fifo.sv: changed by a named repair
    note: file rtl/shell/lvds_rx.sv: changed by a named repair
    note: file rtl/shell/spi_slave.sv: changed by a named repair
    note: file rtl/shell/sync_toggle.sv: changed by a named repair
    note: file rtl/shell/video_timing.sv: changed by a named repair
    shell_record: shell identical to release 1.0
    shell_record: wrote runs/shell-release-1.2.2.json (A 121 cells and 81 buffers, B 156 cells and 81 buffers, 5 regions, 18 files)

``runs/shell-release-1.2.2.json`` is that record; it differs from the one
written by hand on the first layout (A-3 and B-3) only in the name of B's
routed design. ``runs/placement-a.png`` is A's seed 3 and
``runs/placement-b.png`` B's seed 1 of this run.

Units
-----

``make units`` in the same clone:

.. code-block:: text

    | Variant | LUTs 1.0 | LUTs now | Growth | Allowance | DP16KD growth | MULT18X18D growth |
    | A       | 1,012    | 1,056    | +44    | 101       | +0            | +0                |
    | B       | 2,001    | 2,076    | +75    | 200       | +0            | +0                |
    Frame statistics and key: within the allowance in A and B

Simulation and other checks
---------------------------

The RTL of 52b4887 and 99f13ec is that of e2446cb, on which the simulations ran.

- ``make -k -j6 full`` on a clean clone of e2446cb: the ten full-size cases
  pass (``tb_full``, ``tb_full_clock_loss``, ``tb_full_sequence``,
  ``tb_stall_frame_fast`` and ``tb_stall_frame_slow`` in A and B), latency
  19.236 to 19.237 lines in A and 19.229 in B, video back 1.01 (A) and 1.02
  (B) frames after a clock loss, headlight change 1.64 (A) and 1.65 (B)
  codes against 2. ``make tb-long`` in the same run: 6 of 6 pass.
- ``tb_full_tunnel`` ran in the same run beside two layouts and failed by
  the runner's 4-hour limit, A at case frame 38 and B at case frame 31 of
  frames 0 to 47, with every captured frame exact against the model (``problems=0
  mismatches alt0=0`` on each). The settling and apart figures need frames
  32 to 47 and were not computed. The runner was paused for 27 minutes
  while the simulations went on, and resumed; its limit is absolute, so the
  pause did not move it.
- ``make tb-tunnel`` alone on a clean clone of b53baba (same RTL, runner
  limit 25,000 s): both tunnel cases pass, every pixel of 48 frames exact
  in A and on both ports of B, settling 33 frames against 36 in A and on
  B's camera 0, B's camera 1 largest change 1.65 codes against 2, both
  apart figures met (``runs/tb-full.rst``, Tunnel run of b53baba).
- ``make -k -j2 tb-coverage gate-smoke gate-reset`` on a clean clone of
  f67ba79 (same RTL): 94 of 94 short runs pass, line coverage of ``rtl/``
  98.0 % (2,175 of 2,219); the gate-level smoke runs pass in A and B; the
  Icarus four-state run after reset passes in A and B.
- ``run_case.py --all-short`` on the working tree of c67134d: 94 of 94 pass;
  ``tb_spi`` reports a worst MISO setup slack of 29.2 ns.
- ``flow/ooc/host.sh`` (``runs/host-ooc.rst``): the SPI slave with the
  register file meets 99 MHz at 144 to 153 MHz on seeds 1 to 3 of both
  variants, against 106 to 113 MHz before the registered read.
