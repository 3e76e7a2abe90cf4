Full-size place and route of A
==============================

Commit: 6b2eb0a for the two runs in the first table (84-term weight fit),
bdcd11b for the runs in the second table, and cb07538 for the seed runs at
the end.

All runs use ``flow/pnr.sh`` in its CI mode (``--timing-allow-fail``, so that
a failing clock still gives figures), ``--placer static``, seed 1 unless
noted. Figures are from ``flow/report.py``.

Floorplan and pixel clock
-------------------------

The first run with the shell floorplan did not get past strict legalisation
in 25 minutes, and neither did a rerun with wider regions. A run without the
floorplan passed it, so the regions were the cause. The pre-place script bound
single cells by name, and the packer keeps a flip-flop together with the LUT
on its data input and carry and LUT RAM cells in groups. A group with members
in two regions can never be legalised. The script now binds whole groups, or
none where the members disagree.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - No floorplan
     - Group floorplan
   * - core (74.25)
     - 99.9
     - 98.5
   * - rx_sclk (111.38)
     - 151.9
     - 150.1
   * - osc (74.25)
     - 104.0
     - 102.7
   * - pix (148.50)
     - 142.1, fails
     - 117.2, fails
   * - TRELLIS_COMB
     - 46,007
     - 46,007
   * - Route time
     - about 20 min
     - about 20 min

Without the floorplan the pixel clock is limited by the output generator's
frame-event arithmetic (``event_h`` through a carry chain into ``ready``,
5.6 ns of 6.73 ns before the last stages). With the floorplan the worst path
was the port reset::

    clk-to-q  0.40  0.40 Source u_reset.u_pix_rst.rst_out_TRELLIS_FF_Q.Q
    routing   8.04  8.44 Net pix_rst
                         Sink v0_data[23]$tr_io$IOL.LSR

The reset supervisor sits in the host region by bank 8 at the bottom of the
device, and the output registers are in the I/O cells of the top banks. The
port reset is now synchronized again inside the video port, and the video
region reaches down to block RAM row 22, where the port FIFO is placed.

Every gray pointer bit stays far inside its bound in both runs (worst 1.53 ns
against 8.98 ns for ``rx_sclk`` and 1.38 ns against 6.73 ns for ``pix``).

Final RTL
---------

With the port reset synchronized beside the pins and the wider video region
(commit bdcd11b, seed 1, group floorplan):

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Before (6b2eb0a)
     - After (bdcd11b)
   * - core (74.25)
     - 98.5
     - 97.8
   * - rx_sclk (111.38)
     - 150.1
     - 139.9
   * - osc (74.25)
     - 102.7
     - 103.0
   * - pix (148.50)
     - 117.2, fails
     - 122.4, fails
   * - TRELLIS_COMB
     - 46,007
     - 46,455

The pixel clock is still limited by the reset of the supervisor, now at the
forwarded clock's output register::

    clk-to-q  0.40  0.40 Source u_reset.u_pix_rst.rst_out_TRELLIS_FF_Q.Q
    routing   7.68  8.07 Net pix_rst (10,84)
    setup     0.10  8.17 Source v0_clk$tr_io$IOL.LSR

The ODDRX1F that forwards the pixel clock had kept the supervisor's reset. It
now takes the local one as well (commit after bdcd11b), which has not been
placed and routed yet. The next limit is the output generator's frame-event
arithmetic at about 142 MHz (run without floorplan above), which needs one
more pipeline stage.

Gray pointer bits: worst 1.43 ns against 8.98 ns (``rx_sclk``) and 1.39 ns
against 6.73 ns (``pix``).

Not checked on bdcd11b: hold (this nextpnr reports none), seeds other than 1.

Output port pipeline and seeds
------------------------------

The output generator's frame-event arithmetic now has one register stage per
step, and the head buffer of the port is a ring, which took A's pix logic
alone from 164.5 to 190.8 MHz out of context (``flow/ooc/video_out.sh``,
seed 1). The color reconstruction was cut at the same time (41,423 logic
cells instead of 46,455, 72 multipliers instead of 60). Commit cb07538, CI
mode, group floorplan:

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3
   * - core (74.25)
     - not routed
     - 92.0
     - 94.6
   * - rx_sclk (111.38)
     - not routed
     - 139.7
     - 138.6
   * - osc (74.25)
     - not routed
     - 99.5
     - 105.7
   * - pix (148.50)
     - not routed
     - 152.6
     - 159.0
   * - Placement, routing time
     - 5 min, stopped after 32 min
     - 6 min, 33 min
     - 5 min, 17 min

Seed 1 placed with a longer wire length (426,000 against 399,000 for seed 3)
and router1 slowed to 369 s per 1,000 arcs with 105,000 arcs left, so it was
stopped. A router2 run of the same placement held about 2,500 overused wires
from iteration 20 on and was stopped as well. Its congestion map showed a band
across the middle block RAM row and a spot beside receiver 0, with no single
net in the lead. Seeds 2 and 3 meet every clock, so the committed seed of A is
3. The pixel clock is now limited by the port FIFO's read side
(``wr_gray_sync`` through ``rd_bin_next`` to the RAM address).

Gray pointer bits, seed 3: worst 1.26 ns and 1.21 ns against 8.98 ns
(``rx_sclk``), 1.31 ns and 1.14 ns against 6.73 ns (``pix``). Seed 2: worst
1.57 ns and 1.58 ns.

The placement picture ``placement-a.png`` (seed 3) shows the core in grey,
receiver 0 in blue, the video port in green, the host block in orange, block
RAMs in red and multipliers in purple; row 0 is at the top.

Not checked: hold (this nextpnr reports none), seed 4, and release mode
without ``--timing-allow-fail``.

Release 1.0
-----------

Release run of eb86b6c from a clean clone (``make -k -j3 full``, build folder
empty), ``flow/pnr.sh`` in release mode: static placer, router1, no
allow-fail option. The RTL of A differs from that of 3cf7bc7 only in the
video timing generator (whole frames after a port reset). All four seeds
routed, met every clock and hold, and were packed by ecppack.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3 (committed)
     - Seed 4
   * - core (74.25)
     - 97.2
     - 82.0
     - 89.3
     - 85.8
   * - osc (74.25)
     - 105.1
     - 109.8
     - 105.4
     - 97.9
   * - pix (148.50)
     - 161.5
     - 161.1
     - 166.6
     - 157.9
   * - rx_sclk (111.38)
     - 144.8
     - 134.7
     - 140.5
     - 141.9
   * - Router1 time
     - 23 min
     - 23 min
     - 23 min
     - 31 min

Hold, each seed: no hold line from nextpnr, and 53,658 register inputs met in
the routed SDF, worst 0.36 ns (``u_color_luma``, on CLKOP). Every crossing of
the Clock and reset plan met its bound on every seed, and every video and
sensor pin uses its I/O register. On seed 1 the closest crossings were the
core reset to the receive FIFO's write side (5.60 ns against 8.98 ns) and the
geometry to the port timing (5.08 ns against 13.47 ns).

Utilization of every seed: 41,486 logic cells and 38,435 flip-flops of
83,640, 115 of 208 block RAMs, 72 of 156 multipliers, 81 I/O.

Smoothed key RTL (6a874f2)
--------------------------

Full run of 6a874f2 from a clean clone (``make -k -j3 full``, build folder
empty), as for release 1.0. The RTL adds the smoothed frame key, the
registered rounding of the key unit and the row hold after a receiver hold.
A's floorplan is that of release 1.0. Seeds 1, 2 and 4 met every clock and
hold and were packed. The committed seed 3 missed ``pix`` by 0.17 ns.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3 (committed)
     - Seed 4
   * - core (74.25)
     - 90.2
     - 94.8
     - 95.5
     - 83.4
   * - osc (74.25)
     - 97.6
     - 100.4
     - 95.0
     - 96.1
   * - pix (148.50)
     - 160.0
     - 162.6
     - 145.0, fails
     - 149.1
   * - rx_sclk (111.38)
     - 133.7
     - 149.7
     - 145.5
     - 142.7
   * - Router1 time
     - 29 min
     - 34 min
     - 25 min
     - 30 min

The run shared the machine with B's four seeds, the full-size cases and
other runs, so the router times are longer than those of release 1.0.

Seed 3's ``pix`` path is the read address of the port FIFO, from the
read-settle register through ``take`` and ``rd_bin_next`` at (84, 4) to the
block RAM at (78, 22), 6.90 ns against 6.73 ns with 5.07 ns of routing
(1.72 ns on the last net). The logic sits beside the pins at the bottom of
the video strip and the RAM in the row above the strip's top. This is shell
logic that release 1.1 keeps as released, so a fix can only come from the
floorplan. Release 1.0 met ``pix`` on every seed with 0.4 ns or more to
spare. In this run seed 4 met it with 0.02 ns on a path from the same
register.

Hold, each seed: no hold line from nextpnr, and 53,723 register inputs met in
the routed SDF, worst 0.32 ns (seed 4) and 0.36 ns (the others). Every
crossing of the Clock and reset plan met its bound on every seed, and every
video and sensor pin uses its I/O register. The release report fails A,
because its rule asks for the committed seed. The sites of A's shell I/O and
clock cells on seed 3 equal the record of release 1.0 (``flow/shell_record.py
compare``, which also reports that no routed B was given).
``runs/placement-a.png`` is seed 3 of this run.

Utilization of every seed: 41,579 logic cells and 38,465 flip-flops of
83,640, 115 of 208 block RAMs, 72 of 156 multipliers, 81 I/O.

Core reset on a global line (ea30271)
-------------------------------------

Full run of ea30271 from a clean clone (``make -k -j3 full``, build folder
empty). Against 6a874f2 the core reset of the pipeline now runs on a global
line, and the floorplan puts the shell's clock buffers back on their sites of
release 1.0. Seeds 1 and 4 met every clock and hold and were packed. Seeds 2
and 3 missed ``pix``, the committed seed 3 by 6 ps.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3 (committed)
     - Seed 4
   * - core (74.25)
     - 77.4
     - 87.7
     - 87.7
     - 92.7
   * - osc (74.25)
     - 106.4
     - 103.5
     - 101.7
     - 98.6
   * - pix (148.50)
     - 148.8
     - 143.4, fails
     - 148.4, fails
     - 160.4
   * - rx_sclk (111.38)
     - 147.5
     - 141.6
     - 129.2
     - 120.8
   * - Router1 time
     - 22 min
     - 31 min
     - 26 min
     - 37 min

Seed 3's ``pix`` path is the same as in the run of 6a874f2: the port FIFO's
read address, from ``rd_settle`` through ``take`` to ``rd_bin_next`` at
(85, 8) and on to the block RAM at (87, 22), 6.74 ns against 6.73 ns with
5.09 ns of routing (1.43 ns on the last net). In two full runs the committed
seed has now missed on this path by 0.17 ns and 6 ps, and three of eight
seeds have missed ``pix``. The read side sits by the pins at the bottom of
the video strip and its RAM in row 22, so the next step is a floorplan rule
that keeps the read address logic beside the RAM, since the shell RTL stays
as released.

Hold, each seed: no hold line from nextpnr, and 53,724 register inputs met in
the routed SDF, worst 0.32 to 0.36 ns. Every crossing of the Clock and reset
plan met its bound on every seed, and every video and sensor pin uses its
I/O register. The sites of A's shell I/O and clock cells equal the record of
release 1.0 on seeds 1, 3 and 4 (``flow/shell_record.py compare``). The
release report fails A on its committed seed.

Pipeline below the port strip (trial)
-------------------------------------

On the committed seed of the full run of ea30271, about 5,000 pipeline cells
and 13 of the pipeline's block RAMs sat inside ``shell_video0``, among the
port logic. The port FIFO's read side was placed by the pads in rows 2 to 9,
14 rows from its RAM in row 22. On seed 2 the FIFO's second RAM went to
column 64, 22 columns from its read side, because the pipeline's RAMs held
the sites between.

Two core regions for A were tried on the netlist of that run, with seeds 1
to 4 each (nextpnr run by hand with a copy of the floorplan script, release
mode). Neither touches a shell region. ``rows`` holds the pipeline to rows
24 to 94, below the strip and block RAM row 22. ``strip`` holds it to every
tile outside ``shell_video0``, which leaves it the rest of row 22.

.. list-table:: Routed MHz (core, osc, pix, rx_sclk against 74.25, 74.25, 148.5, 111.38)
   :header-rows: 1

   * - Seed
     - ``rows``
     - ``strip``
   * - 1
     - 84.1, 110.1, 162.2, 131.4
     - 79.7, 101.4, 156.7, 142.1
   * - 2
     - 85.1, 114.4, 171.1, 138.7
     - 74.5, 109.8, 157.2, 141.6
   * - 3
     - 82.4, 104.8, 158.9, 136.1
     - 66.8 fails, 106.6, 125.8 fails, 148.4
   * - 4
     - 79.0, 113.1, 169.2, 135.9
     - 77.5, 106.5, 159.2, 127.9

With ``rows`` the FIFO read side sits in rows 13 to 20 next to its RAMs, and
seed 3's ``pix`` path is the same FIFO address with 1.18 ns on its last net
from (85, 19) to (91, 22), 6.30 ns in all. ``strip`` gave a lower ``core`` on
every seed. We did not trace why. The static placer applies regions only when
it legalises, so pipeline cells that its analytic step puts in the strip are
moved out afterwards, and the L-shaped rest of row 22 is one likely reason. ``rows`` is taken into
``flow/floorplan.py``. Hold and the crossings were not checked in the trial.

Release 1.1 (b698628)
---------------------

Release run of b698628 from a clean clone (``make -k -j3 full``, build folder
empty), with the pipeline held to rows 24 to 94 as in the ``rows`` trial. All
four seeds met every clock and hold and were packed. The figures equal those
of the trial on every seed, so the static placer and router1 gave the same
result on the same netlist and floorplan.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3 (committed)
     - Seed 4
   * - core (74.25)
     - 84.1
     - 85.1
     - 82.4
     - 79.0
   * - osc (74.25)
     - 110.1
     - 114.4
     - 104.8
     - 113.1
   * - pix (148.50)
     - 162.2
     - 171.1
     - 158.9
     - 169.2
   * - rx_sclk (111.38)
     - 131.4
     - 138.7
     - 136.1
     - 135.9
   * - Router1 time
     - 22 min
     - 16 min
     - 14 min
     - 32 min

Against the full run of ea30271 the committed seed's ``pix`` went from 148.4
to 158.9 MHz and seed 2's from 143.4 to 171.1 MHz. ``core`` is lower on three
seeds (82.4 against 87.7 on seed 3) but keeps at least 4.7 MHz of margin.

Hold, each seed: no hold line from nextpnr, and 53,724 register inputs met in
the routed SDF, worst 0.36 ns. Every crossing of the Clock and reset plan met
its bound on every seed, and every video and sensor pin uses its I/O
register. On seed 1 the crossings nearest their bounds were the core reset
to the port's read side (4.20 ns against 6.73 ns) and the geometry to the
port timing (7.92 ns against 13.47 ns). The shell compare of seed 3 against the
record of release 1.0 found no difference. ``runs/placement-a.png`` is seed 3
of this run. Excerpts of the report are in ``runs/release-1.1.rst``.

Utilization of every seed: 41,569 logic cells and 38,466 flip-flops of
83,640, 115 of 208 block RAMs, 72 of 156 multipliers, 81 I/O.

Release 1.2 (70ca987)
---------------------

The release run placed and routed A on four seeds on the RTL with the
per-unit settings copies, the colour segment register and ``CORE_LATENCY``
97 (``make -k -j6 full`` on a clean clone of 70ca987). A's floorplan is that
of release 1.1. Every seed meets every clock and hold, and a four-seed run of
a99127e on the same RTL gave the same figures.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - core (74.25)
     - 79.4
     - 79.1
     - 79.4
     - 79.6
   * - osc (74.25)
     - 106.4
     - 104.4
     - 105.0
     - 99.7
   * - pix (148.5)
     - 155.0
     - 150.5
     - 158.1
     - 155.1
   * - rx_sclk (111.38)
     - 124.0
     - 130.0
     - 126.6
     - 142.0
   * - Router1 time
     - 14 min
     - 9 min
     - 21 min
     - 8 min

Against release 1.1 ``core`` fell from 82.4 to 79.4 MHz on the committed
seed, so the lowest seed keeps 4.85 MHz of margin. Seed 2's ``pix`` keeps
2.0 MHz.

Hold, each seed: no hold line from nextpnr, and 55,509 register inputs met in
the routed SDF, worst 0.32 to 0.36 ns. Every crossing of the Clock and reset
plan met its bound on every seed, and every video and sensor pin uses its I/O
register. The geometry to the port timing was the crossing nearest its bound
(7.24 to 8.62 ns against 13.47 ns). ``runs/placement-a.png`` is seed 3 of
this run. Excerpts of the report are in ``runs/release-1.2.rst``.

Utilization of every seed: 41,853 LUT4 and 39,749 flip-flops of 83,640, 115
of 208 block RAMs, 72 of 156 multipliers, 81 I/O.

Receiver crossing repair, first layout (dd0fd54)
------------------------------------------------

The repair of the receive FIFO stop flags and the two-bit event crossings
was placed and routed on four seeds from a clean clone of dd0fd54 (``make
-k -j4 full-report shell-record units RELEASE=1.2.1``), with A's floorplan
of release 1.2. Seeds 1, 2 and 4 met every clock. The committed seed 3
missed ``pix``.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - core (74.25)
     - 76.75
     - 78.17
     - 77.20
     - 74.91
   * - osc (74.25)
     - 84.83
     - 85.06
     - 98.65
     - 89.17
   * - pix (148.5)
     - 165.54
     - 150.24
     - 142.94
     - 151.61
   * - rx_sclk (111.38)
     - 133.42
     - 131.80
     - 130.57
     - 135.52

Seed 3's ``pix`` path ran from ``u_video.u_timing.h_de_start`` through the
13-bit compare with the delayed column ``h_delay`` and six LUT levels to
``de``::

    Source g_camera[0].g_live.u_video.u_timing.h_de_start_TRELLIS_FF_Q_5.Q
    ...
    Source g_camera[0].g_live.u_video.u_timing.de_TRELLIS_FF_Q.DI
    2.02 ns logic, 4.98 ns routing

Seed 2 met ``pix`` on the same path (6.66 ns). The receiver repair does not
touch it, so the miss is the placement of the new netlist on a path that
had little margin. The fix registers the column compares beside ``h``
(6068a00), so ``de``, ``de_pre`` and ``hs`` see one LUT level after a flop.
B's seeds of this run were stopped when the fix was ready, with seed 4
routed (``osc`` 72.32 MHz, on the SPI decode into the register file, as in
earlier runs), seed 2 diverging in router2 (3,808 overused wires at
iteration 54) and seeds 1 and 3 still in placement. The run was not judged
by the release report.

Receiver crossing repair, second layout (6068a00)
-------------------------------------------------

Four seeds from a clean clone of 6068a00, the first layout's RTL with the
timing generator's column compares registered. Every ``pix`` figure rose
above 156 MHz, and seeds 2, 3 and 4 met every clock. Seed 1 missed
``core``.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - core (74.25)
     - 72.85
     - 85.96
     - 76.99
     - 77.36
   * - osc (74.25)
     - 101.83
     - 112.13
     - 107.24
     - 112.79
   * - pix (148.5)
     - 162.00
     - 156.37
     - 158.63
     - 163.24
   * - rx_sclk (111.38)
     - 130.33
     - 143.84
     - 132.91
     - 131.67

Seed 1's ``core`` path started at the receive FIFO's read pointer in the
receiver strip and ran through the pointer compare of ``rd_valid``, the read
port, the row sequencer's take and its ``out_data`` enable, 13.73 ns with
11.35 ns of routing from column 112 to column 48::

    Source g_camera[0].g_live.u_rx.u_fifo.rd_bin_next_..._TRELLIS_FF_Q_2.Q
    ...
    Source g_camera[0].g_live.u_core.u_sequencer.out_data_TRELLIS_FF_Q_21.DI
    2.38 ns logic, 11.35 ns routing

Seed 4 of the first layout met ``core`` at 74.91 MHz on the same path. The
fix registers ``rd_valid`` and ``rd_level`` from the next values of the
pointers (6546113), so the path into the core starts at a flop in the FIFO.
B's seeds were stopped with the fix: seed 2 had routed (``core`` 85.43,
``osc`` 69.17 MHz on the SPI decode), and seeds 1, 3 and 4 had stayed in
the annealing refinement at its tenth to fifteenth pass for about half an
hour.

Registered FIFO status, third layout (6546113, reverted)
--------------------------------------------------------

Four seeds from a clean clone of 6546113, whose FIFOs registered
``rd_valid`` and ``rd_level`` from the next values of the pointers. ``core``
rose on three seeds, but ``pix`` missed on all four, and the change was
reverted (f8d422e).

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - core (74.25)
     - 79.45
     - 82.22
     - 74.02
     - 79.37
   * - osc (74.25)
     - 87.95
     - 109.83
     - 98.99
     - 92.95
   * - pix (148.5)
     - 130.58
     - 144.55
     - 124.39
     - 141.78
   * - rx_sclk (111.38)
     - 137.38
     - 136.35
     - 138.16
     - 135.67

In A's port FIFO the pointers are ten bits wide. The registered ``rd_valid``
compares with the next value of the synchronized write pointer, which is its
gray decode, a ten-deep chain that the registered ``wr_bin_sync`` had kept
out of the ``pix`` read side. Seeds 1 and 3 failed on it (7.66 and 8.04 ns,
twelve LUT levels from ``u_wr_gray_sync.q``). Seed 3's ``core`` path was the
read handshake the other way, from the read port to the row sequencer's
take and back to the read pointer, 13.51 ns with two crossings of the device
(10.97 ns of routing), which the change does not shorten. B's seeds were
stopped with the revert, seed 1 in router2 at 1,335 overused wires
(iteration 13) and seeds 2 to 4 in the annealing refinement.

Across the three layouts the receiver repair's RTL met every clock of A on
three seeds of four each time, and the seed that missed changed: ``pix`` on
the timing generator's DE decode (first), ``core`` on the receive FIFO's read
handshake (second), and ``pix`` on the port FIFO's status once the
handshake was shortened (third). Release 1.2 met ``core`` at 79.1 to 79.6
MHz with the same handshake. The repair adds two flops to each stop flag, a
two-bit count to each event crossing and a term to the row sequencer's
underflow count, which moves the placement. The RTL of the handshake path
itself is unchanged.

Release 1.2.2
-------------

First layout (e2446cb)
~~~~~~~~~~~~~~~~~~~~~~

``make -k -j6 full`` on a clean clone of e2446cb, which takes the SPI read
from the stored command, places the row sequencer beside the receiver strip
(``core_sequencer0``) and binds the host band's unnamed logic to the band.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - core (74.25)
     - 91.65
     - 86.84
     - 82.97
     - 100-minute limit in routing, 6,224 arcs left
   * - osc (74.25)
     - 119.98
     - 125.69
     - 119.37
     -
   * - pix (148.5)
     - 177.94
     - 162.87
     - 160.46
     -
   * - rx_sclk (111.38)
     - 135.83
     - 130.24
     - 128.78
     -

Hold was met on the three routed seeds (55,552 SDF endpoints, worst
0.36 ns), and every crossing within its bound. The read handshake no longer
limits ``core``: on seed 3 the worst path runs from the FIFO's read pointer
through the sequencer's drop and take into ``out_data`` within columns 93 to
110 (12.05 ns, 8.92 ns of routing). Routing took 65 to 81 minutes on the
routed seeds, against about 40 in release 1.2.1, and seed 4 reached the
100-minute limit while still converging. The band held about 15 % more
routed wire per tile than on the same seeds of release 1.2.1 (mean 78 to 81
against 67 to 74 wires per tile, counted from the routed netlists), which
the host band rule's 1,349 bound cells explain in part; the simulations
running beside it also slowed the router. The rule is off from 52b4887.

Final layout (52b4887)
~~~~~~~~~~~~~~~~~~~~~~

``make -k -j4 full-report shell-record units`` on a clean clone of 52b4887,
the first layout's RTL with the host band rule off. The later commits change
documents, records and comments of the floorplan script, none of its code. All four seeds meet every clock and hold, so the
seed-1 miss of release 1.2.1 is mended.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2
     - Seed 3 (committed)
     - Seed 4
   * - core (74.25)
     - 93.36
     - 92.56
     - 93.94
     - 93.14
   * - osc (74.25)
     - 113.71
     - 128.83
     - 133.07
     - 124.78
   * - pix (148.5)
     - 166.33
     - 158.13
     - 170.65
     - 162.97
   * - rx_sclk (111.38)
     - 128.45
     - 145.39
     - 129.70
     - 134.48
   * - Run time
     - 81 min
     - 96 min
     - 65 min
     - 40 min

Hold was met on every seed (55,552 SDF endpoints, worst 0.36 ns), every
crossing within its bound (the closest, the core reset to the port's read
side, 4.39 of 6.73 ns on seed 3) and every video and sensor pin on its I/O
register. ``core`` gained 14 to 21 MHz over release 1.2.1 (72.85 to 85.96),
and the read handshake is no longer the worst ``core`` path. Seed 2 routed
with four minutes to spare before the 100-minute limit, while place and
route of B and two full-size simulations ran beside it. The long routing of
A is open: router1 took 40 to 96 minutes here against about 40 on every
seed of release 1.2.1. A count of routed wires per tile against the same
seeds of release 1.2.1 moved by up to 90 wires per tile in single 8 by 8
blocks, around the host band and the strips, but the cause of the longer
routing was not found.

Layout of 99f13ec
~~~~~~~~~~~~~~~~~

``make -k -j4 full-report shell-record units`` on a clean clone of 99f13ec,
which changes only B's floorplan (colour product rows, ``runs/pnr-b.rst``).
A's netlist is byte for byte that of 52b4887 and its regions and bindings
are the same, so each seed gave the figures of the final layout above:
core 93.36, 92.56, 93.94 and 93.14 MHz, osc 113.71 to 133.07, pix 158.13
to 170.65, rx_sclk 128.45 to 145.39 MHz, hold met on every seed (55,552
SDF endpoints, worst 0.36 ns). The run shared the machine with the two
tunnel simulations only; B's place and route had ended before it.

.. list-table::
   :header-rows: 1

   * - Seed
     - Placement (SA refinement)
     - Router1
     - Run time
   * - 1
     - 445 s
     - 3,567 s
     - 71 min
   * - 2
     - 505 s
     - 4,319 s
     - 86 min
   * - 3 (committed)
     - 288 s
     - 2,219 s
     - 46 min
   * - 4
     - 379 s
     - 652 s
     - 22 min

Seed 2 again took the longest and ended 14 minutes before the 100-minute
limit. Router1's time varies by a factor of seven between seeds of one
netlist; its cause was not examined further.
