Full-size place and route of B
==============================

B was placed and routed at full size for the first time on commit f3f32b6,
with ``flow/pnr.sh`` in its CI mode (``--timing-allow-fail``), ``--placer
static``, ``--router router2``, seed 1 and the floorplan with one half of the
device per pipeline. Placement took 15 minutes and routing 7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - B, seed 1 (f3f32b6)
     - Target
   * - core
     - 51.6 MHz, fails
     - 74.25 MHz
   * - osc
     - 52.0 MHz, fails
     - 74.25 MHz
   * - rx_sclk 0 and 1
     - 119.6 and 121.3 MHz
     - 111.38 MHz
   * - TRELLIS_COMB, TRELLIS_FF
     - 52,342, 52,251
     - 83,640
   * - DP16KD, MULT18X18D, I/O
     - 160, 72, 81
     -
   * - Gray pointer bits, worst
     - 1.90 ns
     - 8.98 ns

The worst core path starts at a geometry register of port 1's timing
generator, goes through the row sequencer of pipeline 0 and the receive ports
of both cameras, and crosses the device four times::

    clk-to-q  0.40  0.40 Source g_camera[1].g_live.u_video.u_timing.h_total_m2
    routing   2.68  7.36 Net ...u_sequencer.out_last...C[3] (55,13) -> (12,20)
    routing   3.72 11.91 Net ...u_rx.u_port.fifo_sol...    (12,20) -> (96,20)
    routing   2.78 14.87 Net ...u_rx.u_port.fifo_sol...    (96,20) -> (35,20)
    routing   2.70 19.39 Net ...u_sequencer.out_last...    (58,21) -> (111,20)
    2.78 ns logic, 16.62 ns routing

Yosys merges logic that both pipelines derive from the same static geometry,
and the merged cells serve both halves of the device. The worst osc path has
the same cause: the DELAYF load flip-flop of both receivers is one cell
(``g_camera[0].g_live.u_rx.delay_loadn`` drives receiver 1 as well), and the
register file's write path runs through both receiver strips (17.1 ns of
routing).

A registered copy of the geometry per camera, kept apart in synthesis, was
tried next to stop that sharing. It passed all 45 short cases, but the same
seed then held 737 overused wires at iteration 27 and rose to 1,803 by
iteration 40, so routing did not converge and the change was withdrawn. It
also changed A's netlist, whose seed 4 then met every clock (pix 150.4 MHz)
while seeds 2 and 3 were stopped unfinished. The sharing stays a known issue.

How B came to route
-------------------

.. list-table::
   :header-rows: 1

   * - Netlist and flow
     - Router
     - Result
   * - 6b2eb0a, no core floorplan
     - router1
     - stalled at 175,000 of 252,000 arcs
   * - 6b2eb0a
     - router2
     - about 8,000 overused wires from iteration 12 on
   * - 8761a8b (color cut, 57,107 logic cells)
     - router2, static and heap placer
     - 5,700 and 10,200 overused wires, stopped
   * - 4049ef0 (select copies of the rotated line store)
     - router1, router2
     - stalled at 80,000 arcs, 8,500 overused wires
   * - 4049ef0, pipelines on halves
     - router1, router2
     - stalled at 212,000 arcs, 610 overused wires in the host block
   * - 4049ef0, pipeline 0 above the host block
     - router2
     - down to 141 overused wires at iteration 65, then up to 800
   * - f3f32b6 (split line store)
     - router2
     - routed after 65 iterations
   * - f3f32b6
     - router1
     - 35 s per 1,000 arcs at 38,000 arcs, stopped

The router2 congestion maps decided each step. With the color cut alone, the
select nets of pipeline 0's rotated line store led the map (100, 92 and 88
overused wires for the three decoded block bits) in one spot in the middle
of the device. With a registered select per row group the map had no single
net in the lead, but both line stores sat in two spots in the middle. With
the pipelines on their halves, the host block at the bottom left was the last
spot, and keeping pipeline 0 above it left both line stores by block RAM row
22. Splitting each row at column 1024 instead of rotating four rows through
five RAMs removed the line store's 5:1 read and 3:1 write multiplexers (870
instead of about 3,200 LUTs per camera, 8 more block RAMs), and routing then
converged.

The placement picture ``placement-b.png`` shows pipeline 0 in light grey,
pipeline 1 in dark grey, receivers in blue and cyan, video ports in green, the
host block in orange, block RAMs in red and multipliers in purple. Both video
ports sit on the left of the video strip, so port 1 is far from its pipeline.

Not checked: hold (this nextpnr reports none), other seeds to completion, and
release mode.

Per-camera netlist (2c4d001 RTL)
--------------------------------

With each camera's own geometry copy, reset and DELAYF load, the exchanged
sensor sides and the RTL-name binding, B's netlist shares no cell between
the pipelines (``flow/shared_cells.py``). Its routing then stopped converging
with the static placer. Every attempt below ran four seeds side by side, CI
mode, router2. The figure is the lowest count of overused wires and the
iteration where it was seen.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - static placer, cell-name binding
     - 932 (25)
     - 581 (30)
     - 1,426 (21)
     - 2,946 (15)
   * - static, RTL-name binding (30a003b)
     - 1,104
     - not run
     - 1,170
     - 1,213
   * - static, host band (2613549)
     - 501 (40)
     - 1,184
     - 1,365
     - 831
   * - heap placer (3cf7bc7)
     - 466 (34), then 10,847
     - routed in 72 iterations
     - 1,044 (27), then 10,352
     - 182 (50), then 13,154
   * - heap, seven free columns between the halves (trial)
     - diverged, 22,274 at 69
     - not run
     - routed, core 68.4 MHz
     - routed, core 73.7 MHz

Heap placer beta 0.5 and 0.6 gave identical placements on seeds 1 and 2, so
the density limit is not what changed. In every failing seed the overuse
at its lowest point sat in a band across the middle of the top half (x 24
to 100, y 16 to 40), where both pipelines' surround banks, camera 1's scale
selection and port 0's timing generator meet at the boundary of the halves.
After the lowest point the overuse grew without bound.

Release run, 3cf7bc7, clean checkout, heap placer, no allow-fail option:

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2 (committed)
     - Seed 3
     - Seed 4
   * - core (74.25)
     - not routed
     - 74.83
     - not routed
     - not routed
   * - osc (74.25)
     - not routed
     - 76.73
     - not routed
     - not routed
   * - rx_sclk 0 and 1 (111.38)
     - not routed
     - 128.78 and 133.94
     - not routed
     - not routed

Seed 2's worst core path is camera 1's frame key rounding (a carry chain
from the restart logic, 13.36 ns, 10.98 ns of it routing); its worst osc
path runs from the SPI clock synchronizer through the flag and XCLR logic,
which is unbound and was placed at row 78 above the host band (13.04 ns).
nextpnr reported no hold violation, and the check of the routed SDF found
77,309 endpoints met, worst 0.33 ns. Every crossing met its bound in the
Clock and reset plan, and every video and sensor pin uses its I/O register.

Only the committed seed meets, so B misses the rule of the committed seed
and one other. The channel between the halves routed two of three seeds but
missed core on both, and it was not taken into the release.

Release 1.0: split raw store, pipeline binding and link regions
----------------------------------------------------------------

Release 1.0 changed B's netlist twice. The raw store is split at column 1024
(review finding R16), which cut B from 48,491 to 45,173 LUTs and raised it
from 160 to 168 block RAMs, 84 of the 100 and 108 sites of each half. The
floorplan binds nearly every pipeline cell to its half (R24). Every run below
is release mode, heap placer, router2, on the RTL of c502e22 (first row) or of
8a2c78c, which is the RTL of the release. The figure is the lowest count of
overused wires, with its iteration, and the count when the run was stopped.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - split raw store alone
     - 2,359 (20), 4,432 at 32
     - 4,185 (16), 5,488 at 23
     - 586 (38), 4,704 at 58
     - 1,891 (24), 2,726 at 32
   * - and every pipeline cell bound to its half
     - not run
     - not run
     - 2,262 (18), 9,948 at 39
     - not run
   * - and link regions of 21 by 22 tiles
     - stalled in the legalizer
     - stalled in the legalizer
     - stalled in the legalizer
     - no legal placement
   * - and link regions of 41 by 36 tiles (release run of eb86b6c)
     - 2,918 (19), 9,603 at 34
     - 2,514 (19), 12,951 at 41
     - 2,789 (18), 11,996 at 37
     - 2,242 (19), 15,216 at 42
   * - and seven free columns between the halves (trial)
     - routed in 57 iterations, core 72.2, osc 69.7 MHz
     - 527 (33), 6,128 at 63
     - 350 (29), 3,898 at 69
     - 649 (31), 6,208 at 55

The congestion map of the bound seed 3 at iteration 12 held 7,248 overused
wires, most of them in columns 40 … 71 and rows 16 … 39, across the boundary
of the halves below the video strips. A placement of the same inputs put
1,724 of camera 1's 2,465 scale selection logic cells, 1,356 of its surround
flip-flops, 542 of port 0's logic cells and large parts of both colour units
there. Among the nets that touch that spot, the held settings (197 nets,
13 % of their half-perimeter wire length) and each camera's copy of them led
after camera 1's surround bank, and the nets with the most overuse were
settings and enables (``scale_select`` frame parameters, the ``latch`` of
both colour units, ``u_xfer.take``, ``core_rst``). Both cameras' settings
copies sat beside the register file at the middle of the host band, and the
colour, luminance, statistics and key units followed them to the boundary.
The link regions move each copy to the outer part of its half. That did not
lower the overuse at its lowest point, and every seed diverged again.

In the release run the four seeds of B were stopped after about 57 minutes,
when their overuse had risen for 15 to 23 iterations, instead of at the
100-minute limit of ``flow/pnr_seeds.sh``. None routed, so B has no seed that
meets, and the release report fails B on the committed seed and on the
rule of one other seed.

The trial with seven free columns between the halves (``core_1`` to column
59, ``core_0`` from column 67, everything else as in eb86b6c) routed seed 1,
the only routed B on the release RTL. Its figures from ``flow/report.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - B, channel trial, seed 1
     - Target
   * - core
     - 72.2 MHz, fails
     - 74.25 MHz
   * - osc
     - 69.7 MHz, fails
     - 74.25 MHz
   * - rx_sclk 0 and 1
     - 133.2 and 129.5 MHz
     - 111.38 MHz
   * - Hold
     - no nextpnr line, 78,797 SDF endpoints met, worst 0.32 ns
     -
   * - Logic cells, FF, DP16KD, MULT18X18D
     - 49,404, 53,584, 168, 72
     - 83,640, 83,640, 208, 156

Its worst core path is camera 0's frame key rounding again: from a register
of the key sequence at (89, 33) to the rounding carry chain at row 4 (2.67 ns)
and from ``round_out[20]`` to the β register beside scale selection at
(110, 5) (4.48 ns), 13.86 ns with 10.94 ns of routing. The worst ``osc`` path
runs from the SPI chip select synchronizer through the register file's write
decode, which the placer spread out of the host band into the free columns
(rows 76 to 80), with one 4.98 ns hop of two tiles, 14.05 ns in all. The next
changes that these paths point to are a register after the key unit's
rounding, so that each β and key register is written one clock later, and a
register stage in the write decode of the host, and the free columns; none
of them is in release 1.0. ``runs/placement-b.png`` is the placement of this
trial, the only routed B of the release RTL.

In the trial every crossing met its bound in the Clock and reset plan, every
video and sensor pin of both cameras used its I/O register, and ecppack
packed its configuration (1.58 MB). These figures come from a trial
floorplan, not from the release run.

Smoothed key RTL: key rounding register, host band binding, channel
-------------------------------------------------------------------

The channel trial above pointed at three changes, which we made on the
smoothed key RTL (release 1.1 work) and ran as trials with four seeds each:

- The key unit registers its rounding result, so the rounding chain no
  longer reaches the β registers in the same clock (79cc865).
- B's host band takes the unnamed shell logic around the register file
  (c63a212). The first form of the rule also took 26 core-clock registers of
  the event counters and settings handshakes beside the register file. The
  rule now takes only registers of the band's own clock and logic that feeds
  no other clock (447 flip-flops, 1,276 logic cells).
- Seven free columns between the halves (``core_1`` to column 59,
  ``core_0`` from column 67), as in the trial.

Placement estimates and the lowest overuse of router2 (its iteration in
parentheses), with the netlists of 79cc865 (first row) and 79cc865 with the
receiver-hold fix of the core's output (other rows):

.. list-table::
   :header-rows: 1

   * - Trial
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - channel, host band rule with core-clock registers
     - core 65.7, osc 94.7 MHz, rising overuse at 30, stopped
     - core 58.1, osc 95.2 MHz, rising at 44, stopped
     - core 65.5, osc 92.5 MHz, rising at 52, stopped
     - core 59.0, osc 88.9 MHz, 228 (186), 755 at 263, stopped
   * - channel, host band rule of one clock
     - core 56.8, osc 95.2 MHz, 2,310 (23)
     - core 56.4, osc 93.0 MHz, 859 (32)
     - core 75.4, osc 95.8 MHz, 946 (34)
     - core 68.0, osc 92.0 MHz, 3,089 (18)
   * - channel, no host band rule
     - core 66.7, osc 86.0 MHz, 1,894 (22)
     - core 67.9, osc 89.4 MHz, 2,900 (19)
     - core 68.7, osc 84.7 MHz, 2,779 (21)
     - core 70.7, osc 83.4 MHz, 1,623 (21)

The eight runs of the last two rows were stopped after 28 to 61 iterations
of rising overuse (5,404 to 9,838 at the stop). The trial with four seeds of
the first form was stopped as soon as the rule's core-clock registers were
found. The wider channel of eleven columns (``core_1`` to 57, ``core_0``
from 69) was started with the first form and stopped in placement.

The host band rule raised the placer's estimate for ``osc`` by about
8 MHz in every seed, which is the path that missed in the channel trial.
Neither form of the channel routed a seed of the smoothed RTL, where the
trial of release 1.0 routed one of four, so the channel is not kept and
``core_0`` and ``core_1`` stay as released. The core estimates spread from
56 to 75 MHz across the seeds, and without a routed seed the paths behind
the low ones could not be read (the placer's own report holds no path).

Full run of 6a874f2 and the binding of 3cf7bc7
----------------------------------------------

The full run of 6a874f2 from a clean clone (``make -k -j3 full``) placed B
with the floorplan of that commit: the release regions, the settings link
regions, the neighbour binding and the host band rule. No seed routed. The
four seeds were stopped after about 31 minutes, when their overuse had risen
for 10 to 33 iterations past its lowest point.

We then ran the same netlist (the same file, checked by its digest) with the
floorplan file of 3cf7bc7, the last commit on which a B seed met every
clock. It binds only the cells that carry an RTL name to the halves (35,329
per half, against 45,570 with the neighbour binding), with no link regions
and no host band rule. Two seeds of four routed, in 236 s and 436 s of
router2.

.. list-table::
   :header-rows: 1

   * - Seed
     - Full run of 6a874f2
     - Binding of 3cf7bc7, same netlist
   * - 1
     - lowest 5,751 (13), 13,370 at 31, stopped
     - lowest 972 (28), 3,942 at 46, stopped
   * - 2
     - lowest 1,389 (24), 9,838 at 57, stopped
     - routed in 53 iterations: core 70.2, osc 86.7, rx 120.1 and 123.0 MHz
   * - 3
     - lowest 4,260 (18), 11,424 at 34, stopped
     - routed in 91 iterations: core 72.5, osc 82.9, rx 127.7 and 133.1 MHz
   * - 4
     - lowest 2,146 (25), 4,753 at 40, stopped
     - lowest 3,451 (19), 5,377 at 27, stopped

On both routed seeds hold was met (no nextpnr hold line, 78,927 SDF endpoints
met, worst 0.32 ns), every crossing of the Clock and reset plan met its
bound, every video and sensor pin used its I/O register, and the sites of
the shell's I/O and clock cells of seed 3, with A's seed 3 of the full run,
equal the record of release 1.0. Only ``core`` missed, by 0.88 and 0.33 ns:

- Seed 2: camera 1's core reset, from its synchronizer in the host band at
  (49, 75) to a scale selection register at (58, 14), 13.57 ns of routing
  on one net with 3,795 loads.
- Seed 3: camera 0's decompanding in ``u_color_out``, from the knee compare
  through the segment choice to the offset register, 13.79 ns with 11.21 ns
  of routing and hops of 4.29 and 3.80 ns across about six tiles.

Both are routing delays in the congested part of the device, not logic
depth. The floorplan of 3cf7bc7 is now the committed one for B (920ae2b).
These seeds ran from the main checkout at a lower priority beside the full
run, not from a clean clone.

Core reset on a global line
---------------------------

The first routed seed of the binding of 3cf7bc7 missed ``core`` on camera 1's
core reset, a fabric net of 3,795 loads (13.57 ns). Each pipeline now passes
its core reset through a DCCA onto a global line (9aee7cf), which leaves
2,939 loads per camera off the fabric. The same binding, run from the main
checkout on the netlist of 9aee7cf, gave placement estimates for ``core`` of
77.6 to 83.7 MHz, where the netlist without the DCCA had 65.9 to 74.1 MHz.

.. list-table::
   :header-rows: 1

   * - Seed
     - core
     - osc
     - rx_sclk 0 and 1
     - Result
   * - 1
     - 78.7 (estimate)
     - 89.4 (estimate)
     -
     - lowest 1,533 (20), stopped at 26 minutes
   * - 2
     - 84.35
     - 89.90
     - 126.7, 122.6
     - routed in 88 iterations, every clock met
   * - 3
     - 82.29
     - 73.95, fails
     - 118.5, 132.1
     - routed in 79 iterations
   * - 4
     - 72.18, fails
     - 85.29
     - 128.3, 126.6
     - routed in 66 iterations

Hold was met on the three routed seeds (78,953 SDF endpoints, worst
0.32 ns). Seed 3's ``osc`` path is the SPI command decode feeding MISO,
spread from the host band at row 84 down to rows 76 to 79 (11.33 ns of
routing). Seed 4's ``core`` path is camera 0's decompanding in
``u_color_luma`` (knee compare, segment choice, offset), 13.85 ns with hops
of 4.51 and 4.67 ns.

The shell compare failed on seed 2: nextpnr promotes the core's reset lines
before the clocks, so their DCCAs took the core clock buffer's site (TDCC0)
and the buffer moved to TDCC2, in A as well. The floorplan now puts each
shell clock buffer back on its site of release 1.0 and moves the core DCCA
to the freed site, and the shell record leaves out the pipelines' own DCCAs
(ea30271). Moving the buffers changes the placement, so these seeds do not
predict the run of ea30271.

Full run of ea30271
-------------------

Full run of ea30271 from a clean clone (``make -k -j3 full``, build folder
empty): the binding of 3cf7bc7, the core reset on a global line and the
shell's clock buffers on their sites of release 1.0. The committed seed 2 and
seed 4 met every clock and hold and were packed, which is B's release rule.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2 (committed)
     - Seed 3
     - Seed 4
   * - core (74.25)
     - 78.7 (estimate)
     - 80.5
     - 80.0
     - 79.6
   * - osc (74.25)
     - 89.4 (estimate)
     - 85.2
     - 90.7
     - 85.9
   * - rx_sclk 0 (111.38)
     -
     - 125.4
     - 110.4, fails
     - 132.6
   * - rx_sclk 1 (111.38)
     -
     - 123.4
     - 124.7
     - 112.2
   * - Router2
     - lowest 1,775 (18), 4,184 at 34, stopped
     - 78 iterations, 246 s
     - 73 iterations
     - 87 iterations, 240 s

Seed 1 was stopped after 16 iterations of rising overuse, about 40 minutes
into its run, as in the earlier runs. Hold was met on the three routed seeds
(no nextpnr hold line, 78,953 SDF endpoints, worst 0.32 to 0.36 ns), every
crossing of the Clock and reset plan met its bound, and every video and
sensor pin used its I/O register. With A's seed 3 the shell compare of seed
2 against the record of release 1.0 found no difference, and so did seed 4.

The placement estimates of seeds 1, 3 and 4 equal those of the trial of
9aee7cf, so moving the clock buffers back did not change the placement of
those seeds. Their routes differ, and seed 3 now misses ``rx_sclk`` 0 by
0.08 ns where the trial missed ``osc``.

Utilization: 49,417 logic cells and 53,670 flip-flops of 83,640, 168 of 208
block RAMs, 72 of 156 multipliers.

Release 1.1 (b698628)
---------------------

Release run of b698628 from a clean clone (``make -k -j3 full``, build folder
empty). B's netlist and floorplan are those of ea30271, and every seed gave
the figures of that run. The committed seed 2 and seed 4 met every clock and
hold and were packed, which is B's release rule.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - Seed 1
     - Seed 2 (committed)
     - Seed 3
     - Seed 4
   * - core (74.25)
     - 78.7 (estimate)
     - 80.5
     - 80.0
     - 79.6
   * - osc (74.25)
     - 89.4 (estimate)
     - 85.2
     - 90.7
     - 85.9
   * - rx_sclk 0 (111.38)
     -
     - 125.4
     - 110.4, fails
     - 132.6
   * - rx_sclk 1 (111.38)
     -
     - 123.4
     - 124.7
     - 112.2
   * - Router2
     - lowest 1,775 (18), 16,436 at 46, time limit
     - 78 iterations
     - 73 iterations
     - 87 iterations

Seed 1 ran into the 100-minute limit of ``flow/pnr_seeds.sh`` (exit 124)
with its overuse rising since iteration 18, as in every run since 6a874f2.
Seed 3 routed and missed ``rx_sclk`` 0 by 0.08 ns, so no bitstream was packed
for it. Neither seed is needed by the rule, and neither was worked on.

Hold was met on the three routed seeds (no nextpnr hold line, 78,953 SDF
endpoints, worst 0.32 to 0.36 ns), every crossing of the Clock and reset plan
met its bound, and every video and sensor pin used its I/O register. The
shell compare of seed 2, with A's seed 3, against the record of release 1.0
found no difference. ``runs/placement-b.png`` is seed 2 of this run.

Utilization: 49,417 logic cells and 53,670 flip-flops of 83,640, 168 of 208
block RAMs, 72 of 156 multipliers.

B at its own clock rates (c4f5b86)
----------------------------------

Until release 1.1 the one LPF held both sensor clocks at A's 222.75 MHz, so
B's ``rx_sclk`` was timed at 111.38 MHz, twice its rate, and seed 3 missed on
exactly that. From c4f5b86 the pins stay in ``flow/ltm.lpf`` and B's clocks
are in ``flow/clocks-B.lpf`` with both sensor clocks at 111.375 MHz. We
packed both variants (``make pack``) and placed and routed B's committed
seed alone (``flow/pnr.sh B 2 build/synth/B/ltm_top.json build/pnr/B-2
release``, 19 min 13 s) on the netlist of 15fa3bd, whose RTL is that of
release 1.1. nextpnr derives the receiver clocks from the new figure::

    Info: constraining clock net 's0_clk' to 111.38 MHz
    Info:     Derived frequency constraint of 55.7 MHz for net g_camera[0].g_live.u_rx.rx_sclk
    Info: Max frequency for clock '$glbnet$g_camera[0].g_live.u_rx.rx_sclk': 125.39 MHz (PASS at 55.69 MHz)

.. list-table::
   :header-rows: 1

   * - Seed 2
     - Release 1.1 (target MHz)
     - c4f5b86 (target MHz)
   * - core
     - 80.5 (74.25)
     - 80.5 (74.25)
   * - osc
     - 85.2 (74.25)
     - 85.2 (74.25)
   * - rx_sclk 0
     - 125.4 (111.38)
     - 125.4 (55.69)
   * - rx_sclk 1
     - 123.4 (111.38)
     - 123.4 (55.69)

The placement is identical to that of release 1.1 (``placement.csv`` equal
byte for byte), so the receiver paths did not steer the placer at either
rate. ``flow/report.py`` of 621064c found no miss: every clock matched B's
plan, every crossing met B's own bounds (receive pointers 1.74 ns at most
against 13.47 ns, the bounds into ``rx_sclk`` 2.73 ns at most against
17.96 ns), and hold was met (78,953 SDF endpoints, worst 0.36 ns). The shell
compare of f95603c with A's seed 3 of release 1.1 against the record of
release 1.0 found no difference. Seeds 1, 3 and 4 and A were not run at
this commit, and no bitstream was packed.

All four seeds at B's own rates (621064c)
-----------------------------------------

We then ran the four seeds side by side (``make pnr-B SEEDS="1 2 3 4"`` in a
clone of 621064c, netlist of the release 1.1 RTL, 65 min) and judged them
with ``flow/report.py --committed B=2``. Seeds 2, 3 and 4 meet every clock,
every crossing bound and hold, so B now meets the release rule on the
committed seed and two others without an RTL change. Seed 3, which missed
``rx_sclk`` 0 at 110.4 MHz against A's rate, passes at its own.

.. list-table::
   :header-rows: 1

   * - Seed
     - core
     - osc
     - rx_sclk 0, 1
     - Hold, worst of 78,953 SDF endpoints
     - Router iterations
   * - 1
     - not routed
     -
     -
     -
     - overuse lowest at 1,775 (iteration 18), 19,459 at 48, stopped
   * - 2
     - 80.5
     - 85.2
     - 125.4, 123.4
     - 0.36 ns
     - 78
   * - 3
     - 80.0
     - 90.7
     - 110.5, 124.7
     - 0.32 ns
     - 73
   * - 4
     - 79.6
     - 85.9
     - 132.6, 112.2
     - 0.32 ns
     - 87

Targets are 74.25 MHz for ``core`` and ``osc`` and 55.69 MHz for each
``rx_sclk``. Seed 1 took the same course as in the release 1.1 run (lowest
overuse 1,775 at iteration 18, 16,436 at iteration 46), since the netlist
and placement inputs are the same, and we stopped it at iteration 48 instead
of waiting for the 100-minute limit. Its divergence is the routing demand
across the halves that the per-unit copies of the settings address.

Per-unit copies of settings and enables (2010993)
-------------------------------------------------

Seed 1 of B had not routed since the smoothed key, and the congestion map of
the bound seed 3 (above) put the settings and enables among the nets with the
most overuse. Each unit now registers its own copy of the settings that it
reads, the colour latch is split into six registered copies, scale selection
loads its frame parameters with one registered copy per pair, and the colour
decompanding registers its segment choice (d7e3c52, 2010993). The largest
enable in a pipeline now drives 88 flip-flops, where the colour latch drove
332, and ``flow/shared_cells.py`` finds no cell that serves both pipelines.
The settings take of ``settings_xfer`` still drives its 297 loads, because
that register is part of the shell.

Seed 1 was placed and routed with ``flow/pnr_seeds.sh B "1"`` in release mode
on the netlist of ``make synth-B`` at 2010993, from the main checkout, not a
clean clone. HeAP took 357 s and router2 280 s, and routing converged in 86
iterations. The figures of ``flow/report.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - B, seed 1 (2010993)
     - Target
   * - core
     - 80.7 MHz
     - 74.25 MHz
   * - osc
     - 81.2 MHz
     - 74.25 MHz
   * - rx_sclk 0 and 1
     - 123.8 and 119.6 MHz
     - 111.38 MHz
   * - Hold
     - no nextpnr hold line, 81,259 SDF endpoints met, worst 0.32 ns
     -
   * - Logic cells, FF, DP16KD, MULT18X18D
     - 50,006, 55,700, 168, 72
     - 83,640, 83,640, 208, 156

Every crossing met its bound in the Clock and reset plan, every video and
sensor pin used its I/O register, and ecppack packed the configuration. The
sensor clocks were checked at the 111.38 MHz of the shared LPF. The worst
core path is camera 0's colour row count in ``u_color_luma``, through
``first_now`` to the row 0 flag ``row_zero`` and on to the latch copy of one
matrix row (12.39 ns, 9.64 ns of it routing). Its last net runs 3.27 ns from
(78, 64) to the copy at (75, 18), which sits with the matrix registers by
the multipliers.

To compare the congestion, seed 1 was placed and routed again with the same
options and ``--router2-heatmap``, on the netlist of 15fa3bd (the RTL of
release 1.1, which gave the overuse of the release run again and was stopped
at iteration 22) and on that of 2010993. The band is columns 40 … 71 and rows
16 … 39. Overuse of a group adds the overused wires of its nets.

.. list-table::
   :header-rows: 1

   * - Router2
     - 15fa3bd
     - 2010993
   * - Overused wires at iteration 6, 12, 18
     - 9,379, 3,059, 1,775
     - 7,426, 1,633, 573
   * - After the lowest point
     - 1,794 at 22 (16,436 at 46 in the release run)
     - 183 at 30, 29 at 50, 0 at 86
   * - Map overuse in the band, iteration 12 and 18
     - 2,446, 1,984
     - 1,288, 654
   * - Settings take, iteration 12 and 18
     - 28, 26
     - 13, 1
   * - Colour latch and its copies
     - 23, 8
     - 14, 4
   * - Scale selection load and frame parameters
     - 46, 42
     - 34, 21
   * - Core reset
     - 5, 21
     - 5, 1
   * - Held settings of the register file
     - 313, 278
     - 293, 95
   * - Active set and the copies
     - 373, 229
     - 195, 55

In the routed seed no net of the settings copies, the latch copies or the
scale selection loads crosses column 63 between the halves, except one latch
copy of camera 0's bases, whose 88 loads include unbound registers at
columns 61 to 63. Camera 1's scale selection still has unbound logic on both
sides of column 63 at rows 16 to 31, inside the band.

The merge that follows (c0435f6) builds B's ports with a ``CORE_LATENCY`` of
127 instead of 125, which changes only constants of the port timing. Seed 1
on that netlist (``make synth-B`` and ``flow/pnr_seeds.sh B "1"``) did not
route. Its overuse fell to 1,034 at iteration 22 and rose from there, to
10,918 at iteration 52, where the run was stopped. A heat-map run of the
same netlist, stopped at iteration 32, puts the overuse of iteration 18
(2,288 wires in the map, 978 in the band) on camera 0's side of the boundary,
columns 56 … 87 and rows 16 … 31, led by camera 0's surround bank, both its
colour units and port 0. The settings and enables are no longer among the
leaders there:

.. list-table::
   :header-rows: 1

   * - Overuse at iteration 18
     - 15fa3bd
     - 2010993
     - c0435f6
   * - Settings take
     - 26
     - 1
     - 6
   * - Colour latch and its copies
     - 8
     - 4
     - 4
   * - Scale selection load and frame parameters
     - 42
     - 21
     - 2
   * - Core reset
     - 21
     - 1
     - 7
   * - Held settings of the register file
     - 278
     - 95
     - 102
   * - Active set and the copies
     - 229
     - 55
     - 217

So the copies take the settings and enables out of the congestion, but seed
1 still routes or not with small changes of the placement. One routed seed
does not predict the four-seed run.

Out of context, ``flow/ooc/core.sh`` (seed 1, static placer, router1, 99
MHz) placed and routed one pipeline of each variant on the core RTL of
2010993 and of 15fa3bd. It reads the reset line's DCCA as a gate, because
nextpnr cannot route a global line from an unplaced port.

.. list-table::
   :header-rows: 1

   * - Pipeline
     - 15fa3bd
     - 2010993
   * - A
     - 95.5 MHz, fails 99, colour matrix register to its product
     - 103.7 MHz, colour row count to ``bottom_now``
   * - B
     - 107.2 MHz, defect row count
     - 106.5 MHz, colour row count to ``row_now``

Not run: seeds 2 to 4 of B, A with the new netlist, the shell compare (it
needs the routed A as well) and a clean clone. The heat-map runs wrote no
routed netlist, and they ran with ``flow/pnr.sh``'s options by hand.

Release 1.2
-----------

Four seeds on the per-unit copies (a99127e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merged RTL (copies, segment register, ``CORE_LATENCY`` 127) was
synthesized and placed and routed on four seeds per variant in a clone of
a99127e (``make -k -j2 pnr-A pnr-B SEEDS="1 2 3 4"``), with B at its own
rates. A met every clock and hold on all four seeds. In B only seed 3
routed:

.. list-table::
   :header-rows: 1

   * - Seed
     - Overused wires at iteration 6, 12, 18
     - Lowest
     - Outcome
   * - 1
     - 7,960, 2,155, 1,142
     - 1,034 at 22
     - 7,363 at 48, stopped
   * - 2
     - 7,972, 1,919, 940
     - 168 at 48
     - 7,031 at 90, stopped
   * - 3
     - 7,436, 1,381, 422
     - 0
     - core 88.3, osc 93.9, rx_sclk 113.9 and 123.5 MHz, hold met
   * - 4
     - 8,865, 2,324, 1,004
     - 274 at 41
     - 8,169 at 82, stopped

A heat-map run of seed 2 (``--router2-heatmap``, stopped at iteration 78)
puts its overuse in camera 1's half this time, columns 24 to 55 and rows 24
to 39, around multiplier row 34. At iteration 48, the lowest point, 121 of
the 336 overused wires belong to camera 1's ``u_color_luma``, 83 to its
surround bank, 67 to ``u_color_out`` and 32 to its video timing. The map of
seed 1 at c0435f6 put the same units of camera 0 at the top. So the
congestion lies in whichever half the placement packs tighter, in the
colour units and the surround bank, and not in the settings any more.

In seed 3 the halves stop at row 83, and rows 88 to 94 hold 4 logic cells.
90 % of the host's cells lie in columns 42 to 71 and rows 73 to 88.

Halves over the whole host band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt gave each half rows 84 to 94 as well, ``core_0`` (64, 1)
… (125, 94) and ``core_1`` (1, 1) … (62, 94), as A's pipeline already shares
the band. It ran on the same netlist with ``make pnr-B SEEDS="1 2 3 4"``.

.. list-table::
   :header-rows: 1

   * - Seed
     - Router2
     - core
     - osc
     - rx_sclk 0, 1
   * - 1
     - lowest 1,667 at 24, 3,355 at 36, stopped
     -
     -
     -
   * - 2
     - routed, 83 iterations
     - 84.6
     - 64.6, fails
     - 107.8, 92.0
   * - 3
     - routed, 90 iterations
     - 74.2, fails
     - 75.4
     - 106.4, 110.2
   * - 4
     - routed, 132 iterations
     - 75.4
     - 68.4, fails
     - 112.1, 94.5

Three seeds routed where one had, but no seed met every clock. The ``osc``
paths run from the SPI synchronizers through the command decode to the
register write logic, with 14.18 of 15.48 ns in routing on seed 2, such as
7.80 ns for 8 rows from (55, 88) to (56, 80). With 2,431 core cells in the
band against 499 before, the host's logic no longer had its routing to
itself. Hold was met on the routed seeds (81,259 SDF endpoints, worst
0.32 ns).

Halves over the band beside the host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second attempt keeps columns 36 to 91 of the band to the host and adds
the band's rows outside them to the halves, (92, 84) … (125, 94) to
``core_0`` and (1, 84) … (35, 94) to ``core_1``. nextpnr regions are
rectangles, so ``flow/floorplan.py`` adds these sites one by one with
``addBelToRegion``, and ``flow/floorplan_check.py`` counts them with the
region's sites. Seed 1 routed in 133 iterations and met every clock and
hold: core 77.0, osc 83.8, rx_sclk 122.7 and 119.4 MHz, 81,259 SDF
endpoints met, worst 0.32 ns. It is the first routed seed 1 of a four-seed
run since 6a874f2. Seed 2 diverged (2,406 at iteration 18, 9,455 at 36,
stopped). Seeds 3 and 4 were still in the annealing refinement after the
analytic placement, at its fifth and fifteenth pass, after 55 minutes,
where seed 1 had finished its 33 passes within minutes. The cause of the
slow passes was not examined.

The release run uses this floorplan, and B's committed seed is 1, because
seed 2, the committed seed of release 1.1, does not route on it. The seed
was chosen after seed 1 was seen to route.

Release run (70ca987)
~~~~~~~~~~~~~~~~~~~~~

The release run (``make -k -j6 full`` on a clean clone of 70ca987) placed and
routed B's four seeds on the floorplan with the band sites, and each seed
took the course of the trial above: seed 1 routed in 133 iterations and met
every clock and hold, seed 2 diverged, and seeds 3 and 4 reached the
100-minute limit in the annealing refinement. The figures of seed 1 equal
those of the trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - B, seed 1 (70ca987)
     - Target
   * - core
     - 77.0 MHz
     - 74.25 MHz
   * - osc
     - 83.8 MHz
     - 74.25 MHz
   * - rx_sclk 0 and 1
     - 122.7 and 119.4 MHz
     - 55.69 MHz
   * - Hold
     - no nextpnr hold line, 81,259 SDF endpoints met, worst 0.32 ns
     -
   * - LUT4, FF, DP16KD, MULT18X18D
     - 50,040, 55,700, 168, 72
     - 83,640, 83,640, 208, 156

Every crossing met B's own bounds and every video and sensor pin used its
I/O register. The shell compare of seed 1 with A's seed 3 against the
records of releases 1.0 and 1.1 found no difference. ``runs/placement-b.png``
is seed 1 of this run.

So B meets on one seed of four on the release 1.2 RTL, where release 1.2
needs the committed seed and two others. The three attempts (the copies,
the whole band, the band's sides) each moved the congestion or the misses
but none gave three seeds. The cause that remains is the density of the
colour units and the surround bank in whichever half the placement packs
tighter, together with the stalled annealing of seeds 3 and 4 on the
non-rectangular regions (below). Not tried: a placement of
the colour units away from multiplier row 34, and router or placer options.

Refinement of seeds 3 and 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 3 and 4 were run again on the release netlist (B synthesized in a
clean clone of 30785a9, same RTL) with ``flow/pnr.sh B 3`` and ``B 4`` in
release mode, and stopped after 15 minutes. Within those 15 minutes both
reached the passes of the annealing refinement at which the trial above
still stood after 55 minutes (seed 3 pass 5, timing cost 2,640, wirelength
596,248; seed 4 pass 15, 1,588 and 562,539), so the passes after them are
the slow ones. A ``perf`` profile of
seed 3 over 20 s in the refinement put about 60 % of the samples in two short
loops of the nextpnr binary, which is stripped, so the functions were not
named. In nextpnr's public source the annealer picks each move's target by drawing random
locations near the cell until it finds a bel of the cell's type inside the
cell's region. With the band sites the regions are no longer rectangles,
and a cell whose neighbourhood holds few such bels, as near the corner that
the host keeps, can draw many times per move. This is a likely cause that
fits the profile, not a shown one. Not tried: a nextpnr build with symbols
to name the loops.

Receiver crossing repair (6068a00)
----------------------------------

B was placed and routed on four seeds with each layout of the repair, on
the release 1.2 floorplan. The first two runs were stopped when a fix for A
was ready, and the third when that fix was reverted. The final RTL is that
of 6068a00, and its four seeds were run to the end from a clean clone of
f8d422e (same RTL) with ``make -k -j4 pnr-B``.

.. list-table::
   :header-rows: 1

   * - Run (RTL)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - first (dd0fd54), stopped
     - in placement
     - router2 diverging, 3,808 overused wires at iteration 54
     - in placement
     - routed, ``osc`` 72.32 MHz
   * - second (6068a00), stopped
     - refinement pass 10, about 30 min
     - routed, ``osc`` 69.17 MHz
     - refinement pass 10, about 30 min
     - refinement pass 15, about 30 min
   * - third (6546113), stopped
     - router2, 1,335 overused wires at iteration 13
     - refinement pass 10
     - refinement pass 15
     - refinement pass 10
   * - final (6068a00)
     - 100-minute limit (exit 124), refinement pass 10
     - routed, ``core`` 85.43, ``osc`` 69.17, ``rx_sclk`` 120.37 and
       121.73 MHz
     - 100-minute limit (exit 124), refinement pass 10
     - 100-minute limit (exit 124), refinement pass 15

Seed 2's ``osc`` path is the SPI decode into the register file, from
``u_spi.cs_n_sync`` through ``u_spi.selected`` and the ``sck_sync`` decode
into the register file, 14.45 ns with 12.26 ns of routing. The first run's
seed 4 failed on the same decode (13.83 ns, 11.63 ns of routing). It is the host path of the earlier
releases (Release 1.0 above), which the repair does not touch. Seeds 1, 3
and 4 stay in the annealing refinement as seeds 3 and 4 did on the release
1.2 netlist (Refinement of seeds 3 and 4). On release 1.2 seed 1 finished
its refinement within minutes; on the repaired netlist it stops at pass 10
with the same timing cost and wirelength (1,575 and 551,434) in the second
and the final run, since nextpnr is deterministic for one netlist and seed.

Release 1.2.2
-------------

Refinement with rectangular halves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In nextpnr 0.11.1 a refinement move that swaps two cells tests the moved
cell's new site against its region, but the displaced cell takes the old site
of the moved one untested. The displaced cell's next moves are then drawn
within a few tiles of its site, clamped to the bounding box of its own
region, until a draw lands on a site of its region. With a rectangle the
clamped point lies inside the region and draws near it soon succeed. The halves
of releases 1.2 and 1.2.1 were rectangles with the host band's middle cut
out, and their bounding box holds that notch. Host cells, whose region
overlaps the band sites of both halves, and free cells can displace a
pipeline cell into the notch, where no draw can succeed.

To test this, seed 1 was placed on B's netlist of f8d422e (the release 1.2.1
RTL) with ``--no-route`` and the halves made rectangles over the whole band,
(64, 1) … (125, 94) and (1, 1) … (62, 94), nothing else changed:

.. list-table::
   :header-rows: 1

   * - Halves
     - Analytic placement
     - Annealing refinement
   * - with the notch (release 1.2.1 run)
     - 626 s
     - pass 10 reached, then no further pass until the 100-minute limit
   * - rectangles
     - 398 s
     - 34 passes in 713 s, wirelength 532,984, estimate ``core`` 76.16 and
       ``osc`` 78.95 MHz

The refinement finished where it had hung, which fits the cause above. The
halves are rectangles over the whole band from 91f7952 on.

First layout of release 1.2.2 (e2446cb)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k -j6 full`` on a clean clone of e2446cb: the SPI read registered,
the halves as rectangles over the whole band, the sequencer regions and the
host band rule on. Every seed finished the annealing refinement (30 to 35
passes, 1,450 to 1,640 s), so the hang is gone, and the placement estimate
met ``osc`` on every seed (96.0 to 136.7 MHz). No seed routed:

.. list-table::
   :header-rows: 1

   * - Seed
     - Router2, overused wires
     - End
   * - 1
     - 4,946 at iteration 10, 3,577 at 20, 6,617 at 33
     - 100-minute limit
   * - 2
     - 1,207 at 20, 481 at 50, 1,769 at 100, 5,409 at 108
     - 100-minute limit
   * - 3
     - 103 at 40, 36 at 200, 439 at 540
     - 100-minute limit
   * - 4
     - 1,685 at 20, 4,959 at 36
     - stopped, diverging

A router2 heat map of seed 3 (``--router2-heatmap``, same netlist and seed,
the same placement and the same overuse at each iteration) put 22 % of the
overuse at iteration 9 in the host band, and 96 % at iteration 94 (146 of
152 wires), in columns 48 to 63 and rows 80 to 95. The nets there are the
register file's write decode (``u_regs.write_to``), its shadow and colour
matrix registers, the XCLR and alignment status bits and the SPI command
decode: the host logic that the host band rule had packed into the band's
middle, where the two halves meet. The rule is off from 52b4887, and the
registered SPI read keeps the decode that the rule was meant to hold.

Final layout (52b4887)
~~~~~~~~~~~~~~~~~~~~~~

``make -k -j4 full-report shell-record units`` on a clean clone of 52b4887,
the host band rule off. Every seed finished its refinement. Seed 3 routed
and met every clock and hold; seeds 1, 2 and 4 diverged in router2 and were
stopped 40 minutes after their start, once their overuse had risen for 15
to 35 iterations. The committed seed misses.

.. list-table::
   :header-rows: 1

   * - Seed
     - Router2, overused wires
     - Result
   * - 1 (committed)
     - 2,412 at iteration 10, 246 at 40, 749 at 60, 2,552 at 71
     - stopped, diverging
   * - 2
     - 3,246 at 10, 404 at 35, 1,479 at 52
     - stopped, diverging
   * - 3
     - 2,208 at 10, 68 at 40, routed
     - core 79.57, osc 92.19, rx_sclk 114.01 and 113.31 MHz, 81,347 SDF
       hold endpoints met (worst 0.32 ns)
   * - 4
     - 2,740 at 10, 283 at 45, 1,904 at 77
     - stopped, diverging

``osc`` met on the routed seed with 18 MHz to spare and stood at 92.2 to
133.4 MHz in the placement estimates of all four, where release 1.2.1 missed
at 69.17 MHz. Every crossing of seed 3 met its bound (the closest, the held
settings of camera 0, 6.52 of 13.47 ns).

A router2 heat map of seed 1 (same netlist, seed and placement) places the
overuse in camera 1's half: 98 % of it at iteration 40 (484 of 492 wires)
and 99 % at iteration 66 lie in columns 24 to 55 and rows 24 to 55, around
multiplier row 34 and block RAM row 46. The nets are the surround bank's
lanes (``u_surround.g_lane``, 853 of 2,808 at iteration 66), the colour
matrix products of both colour units (``cm_prod``) and the scale
selection's mantissa copies. This is the density that release 1.2 named
(Release 1.2), in the colour units and surround bank of the tighter half,
and neither the band nor the host logic takes part. Seed 1 had routed on
release 1.2 with the band sites, where the same units were packed
differently. No change for it was tried in this release.

Colour products off multiplier row 34
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The heat map above puts B's overuse where both colour units of camera 1
place their products on multiplier row 34, among the surround bank's
lanes. In seed 3 of 52b4887, the seed that routed, 18 of camera 1's 30
colour multipliers sat on row 34. Each attempt below binds only the
colour units' ``MULT18X18D`` cells to rows of their camera's half
(``PRODUCT_ROWS`` in ``flow/floorplan.py``); their logic stays free. Each
ran ``make -k pnr-B`` on a clean clone of its commit, beside the tunnel
simulations, with the B netlist of the release RTL.

.. list-table::
   :header-rows: 1

   * - Rows (luminance unit; output unit)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - 58; 10 (22d4a1d)
     - routed in 48 iterations, every clock met: core 82.53, osc 105.82,
       rx_sclk 126.34 and 124.81 MHz (cameras 0 and 1)
     - routed in 59, core 68.13 MHz
     - routed in 57, core 72.24 MHz
     - routed in 56, core 70.00 MHz
   * - 10; 58 (trial, not kept)
     - routed in 122, core 67.98 MHz
     - routed in 57, core 68.92 MHz
     - diverging, 4,733 overused wires at iteration 65, stopped
     - routed in 78, core 66.89 MHz
   * - 34 to 58; 58 (trial, not kept)
     - 263 overused wires at iteration 40, 1,957 at 91, stopped
     - 682 at 40, 1,631 at 57, stopped
     - 440 at 40, 2,042 at 67, stopped
     - 163 at 40, 1,100 at 95, stopped
   * - 58; 34 to 58 (99f13ec)
     - routed in 61, every clock met: core 78.76, osc 101.01, rx_sclk
       115.82 and 116.48 MHz (cameras 0 and 1)
     - routed in 98, every clock met: core 77.10, osc 114.12, rx_sclk
       115.98 and 107.49 MHz
     - routed in 132, every clock met: core 74.28, osc 88.32, rx_sclk
       110.91 and 121.62 MHz
     - routed in 89, every clock met: core 81.49, osc 107.39, rx_sclk
       111.83 and 124.80 MHz

With both units off row 34 (first row of the table) router2 converged on
every seed within 60 iterations, where before one seed of four routed. The
core misses of seeds 2 to 4 lie on the output unit's ``dc_product`` path:
its logic stayed near the raw store in rows 73 to 79, and each path went
to its multiplier on row 10 and back (13.84 to 14.68 ns, 10.20 to 11.04 ns
of it routing). Swapping the rows moved the same miss to the luminance
unit (``dc_shift`` at (35, 75) to a multiplier at (26, 10) and back,
14.71 ns on seed 1). Held to row 58 alone with the luminance unit on rows
34 to 58, the output unit's products crowded the raw store's side of the
half and no seed converged. The kept floorplan (99f13ec) holds the
luminance products on row 58 and lets the output unit take the sites of
row 58 that are left and row 34, and keeps both off row 10.

Seed 3 of 99f13ec meets ``core`` by 0.01 ns: its worst path runs from the
luminance unit's ``cm_mant`` at (48, 59) to a multiplier at (23, 58) and to
its product register at (28, 57), 13.46 ns against 13.47, with 10.00 ns of
routing, 3.62 ns of it for the five columns back from the multiplier.

Final layout (99f13ec)
~~~~~~~~~~~~~~~~~~~~~~

The four B seeds in the last row of the table above are those of the
release run: ``make -k pnr-B`` on a clean clone of 99f13ec, then ``make -k
-j4 full-report shell-record units`` in the same clone, which kept B's
place and route stages and added A's (``runs/pnr-a.rst``, Layout of
99f13ec). The report and shell record were run again in the clone at
d2906d2, which only teaches the shell record to read the product regions'
keys; every place and route stage kept its inputs. Each B seed took 35 to
39 minutes from the start of the run, synthesis included.

Every seed meets every clock and hold: 81,347 SDF hold endpoints met on
each (worst 0.32 ns, on a raw store RAM address of camera 0), no hold
violation in nextpnr's analysis after routing, every crossing within B's
own bounds (the closest, the frame log mean of camera 1 on seed 1, 6.41 of
13.47 ns) and every video and sensor pin on its I/O register. The release
report passes with B's committed seed 1 and all three others.
