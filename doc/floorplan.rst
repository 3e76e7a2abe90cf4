Floorplan
=========

The shell keeps fixed regions that both variants share, and the core fills
the rest of the device. Each camera keeps to one side: camera 0 has its
receiver strip on the right edge and its video region under the right half of
the top edge, and camera 1 has the same on the left (Pin and bank plan). The
host block is a band along the bottom edge that starts beside bank 8, and
the PLL sits in the top left corner beside the oscillator ball. In B each
pipeline is also held to the half of the device on its camera's side, and in
A the pipeline is held below block RAM row 22. Each row sequencer sits
beside its receiver strip, and in B the colour units' multipliers keep off
multiplier row 10 and mostly off row 34.

The regions are created by ``flow/floorplan.py``, which nextpnr runs as its
pre-place script in every place and route run of both variants.

Device grid
-----------

The LFE5U-85F is a grid of tiles 0 … 126 wide and 0 … 95 high, with I/O tiles
in columns 0 and 126 and rows 0 and 95. Row 0 is the top edge (banks 0 and
1) and row 95 the bottom edge (bank 8). Region corners below are inclusive.

.. list-table::
   :header-rows: 1

   * - Resource
     - Rows
     - Sites
   * - DP16KD
     - 22, 46, 70, 82
     - 52 per row in columns 4 … 120, of which 27 lie left of column 63 and
       25 right of it
   * - MULT18X18D
     - 10, 34, 58
     - 52 per row in column pairs 4 … 119, 27 in columns 1 … 62, one in
       column 63 and 24 in columns 64 … 125
   * - ECLKSYNCB, CLKDIVF
     - 46, 47
     - in the I/O columns 0 and 126, five synchronizers and two dividers on
       each side
   * - EHXPLLL
     - 4, 94
     - one at each corner, the upper-left one at tile (1, 4)

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles (x0, y0) … (x1, y1)
     - Instances bound
     - Blocks bound
   * - ``shell_rx0``
     - (110, 20) … (125, 74)
     - ``g_camera[0].g_live.u_rx``
     - none
   * - ``shell_rx1``
     - (1, 20) … (16, 74)
     - ``g_camera[1].g_live.u_rx`` (B)
     - none
   * - ``shell_video0``
     - (64, 1) … (118, 23)
     - ``g_camera[0].g_live.u_video``
     - the port FIFO's DP16KD
   * - ``shell_video1``
     - (8, 1) … (62, 23)
     - ``g_camera[1].g_live.u_video`` (B)
     - the port FIFO's DP16KD
   * - ``shell_host``
     - (8, 84) … (100, 94)
     - ``u_spi``, ``u_regs``, ``u_i2c``, ``u_reset``, ``g_monitor[n]``
     - none
   * - ``core_0`` (A)
     - (1, 24) … (125, 94)
     - ``g_camera[0].g_live.u_core``
     - its DP16KD and MULT18X18D
   * - ``core_0`` (B)
     - (64, 1) … (125, 94)
     - ``g_camera[0].g_live.u_core``
     - its DP16KD and MULT18X18D
   * - ``core_1`` (B only)
     - (1, 1) … (62, 94)
     - ``g_camera[1].g_live.u_core``
     - its DP16KD and MULT18X18D
   * - ``core_sequencer0``
     - (98, 32) … (109, 60)
     - ``g_camera[0].g_live.u_core.u_sequencer``
     - none
   * - ``core_sequencer1`` (B only)
     - (17, 32) … (28, 60)
     - ``g_camera[1].g_live.u_core.u_sequencer``
     - none
   * - ``core_luma_products0`` (B only)
     - (64, 58) … (125, 58)
     - none
     - the MULT18X18D of ``g_camera[0].g_live.u_core.u_color_luma``
   * - ``core_out_products0`` (B only)
     - (64, 34) … (125, 58)
     - none
     - the MULT18X18D of ``g_camera[0].g_live.u_core.u_color_out``
   * - ``core_luma_products1`` (B only)
     - (1, 58) … (62, 58)
     - none
     - the MULT18X18D of ``g_camera[1].g_live.u_core.u_color_luma``
   * - ``core_out_products1`` (B only)
     - (1, 34) … (62, 58)
     - none
     - the MULT18X18D of ``g_camera[1].g_live.u_core.u_color_out``

Every region is a rectangle, created with ``createRectangularRegion``. A
name under two prefixes, such as a sequencer net inside its pipeline,
belongs to the region of the longer one. A colour unit's multipliers are
bound to its product region instead of its half, which holds that region;
the unit's logic cells stay bound to the half.

A cell belongs to a region when one of the nets it drives carries an RTL name
under the region's instance prefixes. The script reads these names from the
synthesized netlist, because the cell names that synthesis makes up come
from any net around the cell. Binding by cell name put register-file logic
named after a receiver net into the receiver strip at the far side of the
device, which gave ``osc`` paths across the die (66.9 MHz in A) and a
congested spot by the right strip in B (Full-size place and route of B).

In B about half of a pipeline's logic cells drive only made-up net names,
and LUTs carry no RTL source file. These cells are not bound. The script
holds a rule that gives such a cell the half of its pipeline from its
neighbours, which is switched off (``NEIGHBOUR_BINDING``) since the trials
of the smoothed key RTL described below. The same rule for the host band
(``HOST_BINDING``) is off as well.

The script binds whole packer groups (a flip-flop with the LUT on its data
input, a carry chain, a LUT RAM with its write port), because a group split
across two regions can never be legalized. A group is bound to the one
region that its members name, and members without an RTL name follow it. A
group that names two regions stays unbound. Block RAMs and multipliers are
bound only for the pipelines and for the video ports, by their RTL names or
else by their cell names, which come from the memory or product they hold.
I/O cells with their I/O registers, the PLL, the edge clock cells and the
global buffers sit at fixed sites.

The regions are not exclusive. A region holds the cells bound to it, and
unbound cells may also be placed inside it, which the block RAM rows under
the strips need. In B the regions of a camera nest: ``shell_rx0`` and
``shell_video0`` lie inside ``core_0``, and ``shell_rx1`` and
``shell_video1`` inside ``core_1``, so a camera's shell and pipeline share
the sites of one half.

Reasons
-------

- The receiver strips are centered on row 46, where the edge clock
  synchronizers and dividers sit, and run beside the sensor pads (rows 20 to
  44). Their 16 columns also cover the RAM rows 22, 46 and 70 at the edge,
  which the core can still use.
- The video regions reach down to block RAM row 22, so that the port FIFO
  sits under its pads and A's 148.5 MHz read path stays short. The strip is
  split at column 63, so each port stays on its camera's side. Before the
  split both ports of B were placed on the left of the single strip, one of
  them far from its pipeline (Full-size place and route of B).
- The host block is a band along the bottom edge, from the bank 8 pads
  (columns 4 to 18) to column 100. The register file sends the held settings
  (296 bits) to both cameras and the geometry to both copies. Held to columns
  8 to 56, it was placed against the boundary of the two halves, and that
  spot was the most congested of B's device in every router2 run.
- Without the halves, the placer put B's two line stores in the middle of
  the device, where routing did not converge (Full-size place and route of
  B). Each pipeline is therefore held to its half. Before 39a422d both
  halves stopped at row 83, above the host band, and rows 84 to 94 held
  almost no logic in B, since 90 % of the host's cells lie in columns 42 to
  71. With the per-unit settings copies, B then diverged in router2 on
  three seeds of four. Given the whole band, the halves routed three seeds
  of four, but their cells crowded the SPI decode, and ``osc`` reached only
  64.6 and 68.4 MHz (Full-size place and route of B, Release 1.2).
- Every region is a rectangle, so the halves take the whole band. When a
  move swaps two cells, nextpnr's annealing refinement tests the moved
  cell's new site against its region but not the displaced cell's, and it
  later draws the displaced cell's moves only within a few tiles of its
  site, clamped to the bounding box of its region. In a region with a notch
  (the band's sides added site by site in releases 1.2 and 1.2.1) a cell
  left inside the notch finds no site of its region there, and the draw
  never ends (Full-size place and route of B, Release 1.2.2).
- The row sequencer's read handshake with the receive FIFO runs from the
  FIFO's pointers in the receiver strip through the sequencer's take and
  back to the read pointer in one core clock, so the sequencer is held
  beside the strip. Every output of the sequencer is a flop, so the distance
  to the raw store falls on registered paths (Full-size place and route of
  A, Release 1.2.2).
- In B each colour unit has 15 multipliers and each half 24 or 27 sites
  per multiplier row. Left free, both colour units of a camera put most of
  their products on row 34, among the surround bank's lanes and beside the
  block RAMs of row 46, and router2's overuse gathered there: 98 % of it in
  camera 1's half around row 34 on seed 1 of 52b4887, where one seed of
  four routed. The luminance unit's products are held on row 58, next to
  the raw store's block RAMs in rows 70 and 82 that feed both colour units,
  and the output unit's on rows 34 to 58, so that most of them take the
  sites of row 58 that are left. Both keep off row 10: held there, a unit's
  logic stayed near the raw store, 60 rows from its products, and its
  product path missed ``core`` on three seeds of four. With these regions
  all four seeds of B routed and met every clock (Full-size place and route
  of B, Release 1.2.2).
- Release 1.0 bound B's unnamed pipeline logic through its neighbours and
  kept each camera's settings registers to a link region in the outer part
  of its half, against the congestion at the boundary of the halves. On the
  smoothed key RTL no seed of twelve routed with these rules (four with the
  release regions, eight with seven free columns between the halves, four
  of those also with the host band rule below), while the named cells alone,
  the binding of 3cf7bc7, routed seeds 2 and 3 of four on the same netlist.
  The trials cannot tell which of the rules did the harm, so all of them are
  off, and the link regions are gone.
- A's pipeline is held to rows 24 to 94, below the video strip and block RAM
  row 22. Free to use every tile, it placed about 5,000 cells and 13 block
  RAMs inside ``shell_video0`` on the committed seed of the full run of
  ea30271. The port FIFO's read side was pushed against the pads in rows 2
  to 9, so the FIFO address took 1.43 ns of routing from row 8 to its RAM in
  row 22 and missed 148.5 MHz by 6 ps. On seed 2 the FIFO's RAM was placed
  22 columns from its read side (143.4 MHz). With the pipeline below row 22
  the read side sits in rows 13 to 20 next to its RAM, and the four seeds of
  a trial and of the release 1.1 run of b698628 met ``pix`` at 158.9 to
  171.1 MHz (Full-size place and route of A). A keeps 156 block RAM sites in
  rows 46, 70 and 82 for its 115 and 104 multiplier sites in rows 34 and 58
  for its 72. The same rule for the strip
  alone (every tile outside ``shell_video0``) lowered ``core`` and missed
  ``pix`` on seed 3 of the trial, so the whole band of rows 1 to 23 is left
  to the shell.
- The host band rule gives the band the shell logic that drives no RTL-named
  net when every owned cell around it lies in the band, for registers of the
  oscillator clock and logic that feeds no other clock. It is off, because
  it packs the register file's logic into the band's columns 48 to 63, where
  the halves meet, and B's router2 does not converge there (Full-size place
  and route of B, Release 1.2.2). The SPI slave takes its read from the
  stored command instead, which starts the read mux and the write decode at
  flops.

Left free
---------

- In A ``shell_rx1`` and ``shell_video1`` stay empty, and the pipeline may
  use the tiles of ``shell_rx0`` and of the host band. A cell whose
  output net also carries a port name of ``u_video`` is still bound to
  ``shell_video0``, which in A's netlist of 2c4d001 holds the 58 flip-flops of
  the geometry copy and 60 output cells of the pipeline. The copy's source
  and load enable sit in the host band, so each bit is an ``osc`` path of at
  least 61 tile rows, and ``osc`` still met on A's seeds 1 to 3 of 3cf7bc7.
- In A the settings handshake (``g_camera[0].g_live.u_xfer``) is not bound.
  In B its settings registers are, and its control logic and the geometry
  copies (``g_camera[n].g_live.geometry_copy``) are free.
- Column 63 belongs to neither half and to no video region. It holds
  multiplier sites and no block RAM.
- In A, logic cells that drive no RTL-named net and are not in a bound
  packer group stay free. In B about 50 such cells per camera stay free,
  because they feed the strips or the host as well as the core.

Capacity and use
----------------

Bound cells per region, as ``flow/floorplan_check.py`` counts them with the
floorplan of 99f13ec on the netlists of that commit, which equal those of
52b4887 (logic cells, flip-flops and blocks together):

.. list-table::
   :header-rows: 1

   * - Region
     - A
     - B
   * - ``shell_rx0``
     - 878
     - 877
   * - ``shell_rx1``
     - 0
     - 877
   * - ``shell_video0``
     - 1,212
     - 1,206
   * - ``shell_video1``
     - 0
     - 1,204
   * - ``shell_host``
     - 857
     - 911
   * - ``core_0``
     - 57,335
     - 36,397
   * - ``core_1``
     - not a region
     - 36,415
   * - ``core_sequencer0``
     - 84
     - 85
   * - ``core_sequencer1``
     - not a region
     - 68
   * - ``core_luma_products0`` and ``1``
     - not a region
     - 15 each
   * - ``core_out_products0`` and ``1``
     - not a region
     - 15 each

The site counts below come from nextpnr's packer, counted by the location of
each site inside the half. A logic cell is a TRELLIS_COMB, which holds one
LUT4, one half of a carry cell or one LUT RAM part. A camera's cells are
those whose names carry its prefix (``g_camera[n].``), so they include the
camera's receiver, port and settings handshake.

.. list-table:: B, camera against its half (netlist of 52b4887 and 99f13ec)
   :header-rows: 1

   * - Half
     - Logic cells
     - FF
     - DP16KD
     - MULT18X18D
   * - right, ``core_0``, camera 0
     - 22,363 of 41,480 (54 %)
     - 27,295 of 41,480 (66 %)
     - 84 of 100
     - 36 of 72
   * - left, ``core_1``, camera 1
     - 23,069 of 41,480 (56 %)
     - 27,466 of 41,480 (66 %)
     - 84 of 108
     - 36 of 81

Of a camera's 36 multipliers in B, the luminance unit's 15 take row 58 of
its half (24 sites on the right, 27 on the left), and the output unit's 15
take the rest of row 58 or row 34 (48 or 54 sites in both rows).

.. list-table:: A, camera 0 against ``core_0`` (netlist of 52b4887 and 99f13ec)
   :header-rows: 1

   * - Region
     - Logic cells
     - FF
     - DP16KD
     - MULT18X18D
   * - ``core_0``, rows 24 … 94
     - 38,095 of 63,960 (60 %)
     - 38,877 of 63,960 (61 %)
     - 115 of 156
     - 72 of 104

A video port needs two block RAMs in A and one in B, against 24 sites in row
22 under ``shell_video0`` and 25 under ``shell_video1``. A camera's block
RAMs are those of its pipeline (83) and its port (1, held to row 22).

Placement pictures
------------------

``runs/placement-a.png`` and ``runs/placement-b.png`` show one tile per
square: the core or pipeline 0 in light grey, pipeline 1 in dark grey, the
receivers in blue (camera 0) and cyan (camera 1), the video ports in green
(camera 0) and light green (camera 1), the host block in orange, block RAMs
in red, multipliers in purple and I/O in black. Both come from the final
layout of release 1.2.2 on 99f13ec, from the committed seeds, A's seed 3 and
B's seed 1.

.. figure:: ../runs/placement-a.png

   Placement of A

.. figure:: ../runs/placement-b.png

   Placement of B

Checks
------

``flow/floorplan_check.py`` packs each image in CI, applies the script and
fails when a region of the variant binds no cell, when a region of camera 1
binds a cell in A, or when a region binds more cells of a kind than it has
sites. It also sets every fabric cell named for a camera, bound or not,
against the sites of that camera's core region (B's half, A's rows below the
strip), and prints both counts. On a copy
with ``core_0`` cut to rows 1 … 55 it failed on 25,767 flip-flops against
24,400 sites, where the bound flip-flops (22,797) alone would have passed.
Every place and route run then places the design under the regions.

``tests/flow/test_floorplan_regions.py`` runs the region part of the script
in both variants and fails when a region gains sites outside its rectangle,
when a sequencer region leaves its strip's side, rows or half or overlaps a
shell region, when a sequencer name falls to its pipeline's region, or when
the host band rule or the half rule is on. Run on the floorplan of release
1.2.1 it fails six of its twelve tests.

Shell as released
-----------------

The shell (receivers, video ports, host block, clocks and reset) must keep
its regions and its I/O-cell placement in both variants, and a later release
may change only the core. We keep a record of the shell at each release in
``runs/shell-release-<release>.json``. ``flow/shell_record.py record`` writes
it from the routed netlists of the committed seeds of both variants, which
nextpnr writes with ``--write``.

.. list-table::
   :header-rows: 1

   * - Entry
     - Content
     - Read from
   * - ``variants``
     - The site (BEL) of every TRELLIS_IO, IOLOGIC, SIOLOGIC, DELAYF,
       ECLKSYNCB, TRELLIS_ECLKBUF, CLKDIVF, EHXPLLL and DCCA cell of each
       variant, keyed by cell name
     - ``NEXTPNR_BEL`` of each cell in the routed netlist
   * - ``buffers`` of each variant
     - The buffer settings of every I/O cell, keyed by port: IO_TYPE, DRIVE,
       SLEWRATE, PULLMODE, OPENDRAIN, DIFFRESISTOR, TERMINATION,
       HYSTERESIS, CLAMP, DIFFDRIVE, VREF and any other attribute that an
       IOBUF line of the pin file sets
     - attributes of each TRELLIS_IO cell in the routed netlist
   * - ``pins``
     - SHA-256 of the commands of the pin file ``flow/ltm.lpf`` without its
       FREQUENCY lines and comments, with white space collapsed
     - the checkout
   * - ``regions``
     - Corners and instance prefixes of every shell region
     - ``REGIONS`` and ``MEMBERS`` in ``flow/floorplan.py``
   * - ``files``
     - SHA-256 of every file under ``rtl/shell/``
     - the checkout

The file has sorted keys and one entry per line, so that a change reads as a
short diff, and its ``generator`` field names the script. The ``source``
field of a variant gives the routed netlist it came from and is not
compared.

- nextpnr folds each DELAYF into the IOLOGIC of its pad, so a sensor lane's
  delay shows as that IOLOGIC site. The edge clock buffers and global
  buffers that nextpnr inserts are named after their nets
  (``$gbuf$core_clk``) and are recorded as well.
- The floorplan is a nextpnr script, so the two literals are parsed and the
  script is not run. ``core_0`` and ``core_1`` are left out because the
  core may change. A shell region set anywhere outside the literal cannot be
  known without running nextpnr, so the script refuses such a floorplan.

The clock frequencies of a variant are not part of the shell. They live in
the variant's clock file, and a FREQUENCY line or a comment that moves
leaves the ``pins`` digest unchanged. A dropped termination or a changed
standard changes both the digest and the buffer settings.

``flow/shell_record.py compare`` takes the record and the routed netlist of
every recorded variant. It prints each moved, added or missing cell, each
changed buffer setting, a changed ``pins`` digest, each changed region and
each changed, added or missing file. Before that it checks that the buffer
settings of every routed I/O cell equal those of the checkout's pin file,
because a routed design made from another pin file is not the shell of the
checkout. ``record`` refuses to write a record in that case. The compare
exits with 1 on any difference and with 2 when an input is missing or cannot
be read, so a compare that cannot run never passes.

A repair of the shell RTL names the files that it changes with
``--repaired`` (``SHELL_REPAIRED`` in the Makefile). Their digests may then
differ from the record, and the compare prints a note for each. A change to
any other file still fails, and so does a named file that is unchanged or is
not a shell file. Cells, regions and buffer settings are compared as before,
so the repair keeps the released sites and regions.

The records of releases 1.0 and 1.1 hold the digest of the whole pin file,
which then also held the FREQUENCY lines, and no buffer settings. For such a
record the compare looks up the committed version of ``flow/ltm.lpf`` whose
whole-file digest equals the recorded one (the checkout's file first, then
``git log`` of that path) and takes its ``pins`` digest and its IOBUF
settings as those of the release, for each recorded I/O cell. The compare
prints a note naming that commit, and the change of the whole-file digest is
not counted as a difference. A checkout without that history cannot judge
an old record and exits with 2. Against ``runs/shell-release-1.0.json`` and
``runs/shell-release-1.1.json`` the note names 7d78964, the last commit that
changed the pin file before release 1.2. ``make full-report`` runs it against
the committed record after the release report, which covers the later
release with the smoothed frame key.

The tests in ``tests/flow/test_shell_record.py`` write small routed netlists
in the form that nextpnr 0.11 writes and check that a moved I/O cell, a
missing clock divider, a widened receiver strip, a changed shell file, an
unplaced cell and a missing routed netlist each fail the compare, while a
changed core region passes. For the pin file they check that moved
FREQUENCY lines and changed comments pass, that a dropped DIFFRESISTOR, a
changed IO_TYPE, an added OPENDRAIN and an attribute outside the usual list
fail, and that a routed design whose buffer settings differ from the pin file
fails. The same cases run against a record in the form of release 1.0, and
such a record without the committed pin file it digests cannot be judged.

The record of release 1.0 (``runs/shell-release-1.0.json``) holds 121 cells
of A from seed 3 of the release run of eb86b6c and 156 cells of B from the
routed trial with free columns between the halves, because no release seed of
B routed (Full-size place and route of B). The shell regions, the LPF and
``rtl/shell/`` of that trial are those of the release. A's seeds 1, 2 and 4
compare equal to the record, so the I/O and clock cell sites did not depend
on the seed.

On f95603c, with the pin file split from the clock files, ``flow/shell_record.py
compare`` finds the routed netlists of the release 1.1 run of b698628 (A seed
3, B seed 2, both routed with the single LPF of that release) identical to
``runs/shell-release-1.0.json`` and to ``runs/shell-release-1.1.json``, each
with the note that names 7d78964. With the termination of ``s0_d[1]``
removed from a scratch copy of the pin file and from the I/O cell of B's
netlist, it fails with three differences::

    A port s0_d[1]: DIFFRESISTOR unset in the pin file, 100 in the routed design
    pin file flow/ltm.lpf: changed (digest without FREQUENCY lines and comments)
    B port s0_d[1]: DIFFRESISTOR 100 now unset

A shallow clone (``git clone --depth 1``) has no 7d78964 and exits with 2
against either old record. No routed netlist of release 1.2 has been
compared yet.
