Design review
=============

The plan was worked through with concrete cases before design work started:
ordinary operation, limits and errors, and the budgets. Each row below gives
the failing case, its severity, the fix, and the test or run that must show
it. The status column says what has run so far.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 18 corrected raw rows, the newest row (r + 17) overwrites row
       r − 1 before the second color instance reads it, so every output pixel
       takes its upper demosaic neighbour from 18 rows lower.
     - serious
     - The raw store holds 19 corrected rows and 4 uncorrected rows (46
       block RAMs in A, 58 in B).
     - Top-level testbench, every output pixel of whole short frames against
       the bit-exact model.
   * - R2
     - After the last raw row, 19 rows are owed, not 16. A 16-row flush from
       the line store mirrors about the wrong row, never produces the last 3
       rows and leaves them out of the statistics. A lost end-of-frame code
       gives no flush and no new key. The same holds for 19 columns per line.
     - serious
     - All three windowed stages flush with reflected rows. The flush starts
       one nominal line time after the start of the last line, found by the
       L flag or by the line count, and the statistics close after the last
       front-end row.
     - Bit-exact checks of the last rows and columns, a frame with a corrupted
       end-of-frame code, short frames of several heights.
   * - R3
     - A receiver reset clears the write pointer of a 16-word FIFO at
       wptr = rptr = 13, three gray bits at once, so the core can see a fill
       of 19 or 31 and read stale words as live data. A core reset splices
       stale words into a live line.
     - serious
     - Neither pointer is cleared by the other side's reset. Writes are gated,
       the core resynchronizes its read pointer and drops words until a frame
       start, and after a core reset writes resume once the pointers match.
     - Testbench resets of each domain alone in mid-line, with a register
       access in the first cycle after each reset ends.
   * - R4
     - The receiver is released only after its clock is seen stable, but the
       only view of that clock is a toggle flop held in reset with CLKDIVF,
       so there is never video.
     - serious
     - A free-running toggle flop with an initial value and no reset, CLKDIVF
       outside the receiver reset, release by the monitor only.
     - Testbench power-up, clock loss and return at arbitrary times, and the
       four-state run showing ``FLAG`` known after reset.
   * - R5
     - A frame start during a 32 µs rewrite of the color matrix colors a frame
       with a mixed matrix.
     - serious
     - Shadow registers, a commit bit and a held set, with a pending bit per
       camera.
     - Testbench commit within one handshake of a frame start, checking that
       the frame uses one set.
   * - R6
     - Oversampling SCK on ``osc`` delays MISO by up to 40.4 ns after the
       falling edge, which leaves about 3 ns against a 5 to 10 ns host setup
       (assumed) at 10 MHz.
     - serious
     - MISO changes right after the detected rising edge of SCK. The budget is
       in the interface specification.
     - SPI testbench case at 10 MHz with the worst SCK phase and the host's
       sampling point modelled, and the interface budget.
   * - R7
     - Counting one multiplier per product ignores 20-bit operands, so four
       color instances need 96 cells and the total passes the device's 156.
     - serious
     - Luminance by shift-add, 20-bit values enter every product as a 17-bit
       mantissa with an exponent (one per pixel in the color matrix), 72
       multipliers in all with the decompanding products.
     - Synthesis utilization of both variants, and the PSNR check accepting
       the operand widths.
   * - R8
     - The rotated line store of B needs a 5:1 read multiplexer per row and a
       4:1 write multiplexer per RAM (about 8,300 LUTs with the raw stores),
       which the budget did not carry.
     - serious
     - B's budget carries them, and any layout under 170 block RAMs may
       replace the rotation.
     - Per-unit synthesis utilization of B.
   * - R9
     - With registered RAM outputs, a single read-before-write port would
       shift the image by three columns per row.
     - minor
     - Read on port A, write on port B at the lagged column.
     - Line store unit testbench in both layouts against a plain row-delay
       model, and the top-level bit-exact comparison.
   * - R10
     - The plan's LUT and RAM totals differ from the customer's estimates
       without recorded arithmetic.
     - minor
     - The specification records the arithmetic, the known issues list the
       measured overrun.
     - Budget section of the specification and the utilization of each full
       run.
   * - R11
     - A −50 ppm sensor in B lags the nominal output by up to 62 clocks per
       frame, which underflows an output FIFO with 16 clocks of slack, and
       hard steering at +50 ppm cuts 62 clocks from a visible line.
     - minor
     - Steering by the length of one vertical blanking line only, with a
       margin of 124 pixel times in A and 62 in B in ``D`` and the output
       FIFO.
     - Testbench runs at +50 and −50 ppm with jitter.
   * - R12
     - In A, ``rx_sclk`` writes can be 8.98 ns apart. A gray write pointer
       stepping 001, 011, 010 with 12 ns on bit 1 and 2 ns on bit 0 is seen
       as 000 by a core edge at 11.5 ns, a pointer that moved backwards,
       although both bits meet a destination-period limit of 13.47 ns.
     - serious
     - Every gray pointer bit's routed delay must be shorter than the shorter
       of the source and destination periods (8.98 ns for ``rx_sclk`` in A,
       6.73 ns for ``pix``).
     - Routed-delay check of every pointer bit in the release run report.
   * - R13
     - After a clock loss the first input frame start can arrive while the
       free-running output generator is at active line 500. Steering by one
       vertical blanking line cannot move output line 0 to 19 lines plus
       ``D`` later without cutting the black frame short or waiting a frame.
     - serious
     - The generator finishes the current black frame, starts no other, and
       repeats normal-length blanking lines with HS running until a usable
       input frame start plus 19 lines plus ``D``.
     - Testbench clock loss and return at every input frame phase.
   * - R14
     - In B with the cameras half a frame apart, clearing one pending bit at
       camera 0's frame start lets the host write a new set that camera 1
       then copies in part. Waiting for both cameras leaves the bit set for
       good if camera 1's clock is lost.
     - serious
     - A commit copies the shadow registers into a held set. Each camera has
       its own pending bit and takes the held set at its own frame start, a
       camera without frames takes it at once, and a commit while a bit is
       pending is refused with a status bit.
     - Testbench commits with the cameras apart, with one camera's clock
       lost, and a commit while one is pending.
   * - R15
     - With a corrupted end-of-frame code, a watchdog at the nominal count
       plus one line starts the flush at line time 1081 in A, one line after
       output line 1061 is due, so the output FIFO underflows.
     - serious
     - The flush starts one nominal line time after the start of the last
       line, found by the L flag or by the line count, whether or not the end
       code arrives.
     - Testbench frame with a corrupted end-of-frame code.

Later changes to the plan (the split line store of B, the stall allowance,
the shared color matrix exponent with decompanding by multiplier, the
pipeline halves of B's floorplan, the split raw store of B and the smoothed
frame key of release 1.1) were reviewed in the same way from the requirements
and the changed sections only. For the split raw store the cases worked were
the ports of each RAM per clock at write lags 3 and 4 (one read and one write
column per RAM, since every row of a RAM belongs to one read and one write
stream), the RAM count (23 heads and 10 tails per camera) and the LUTs
(45,173 in B against 48,491 with the rotation); they gave R25.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - As the raw store is described, rows 17 to 19 of B sit in RAM
       (j + b) mod 4. With a write lag of 2 and the second color instance
       100 columns behind, the row 17 write at column 256, the row 18 read at
       column 158 and the row 18 write at column 156 all land in RAM 2, three
       accesses on two ports.
     - serious
     - The rotation kept rows 18, 19 and 17 in four RAMs, and for 256 <
       ``H_ACTIVE`` < 820 in B with a gap of at most 81 clocks two writes met
       in RAM 2 and one word was lost. B's raw store is now split at column
       1024 like its line store, and rows with another read or write column
       never share a tail word (specification, Line store and raw store), so
       no RAM takes more than one read and one write per clock at any
       geometry or lag.
     - ``tb_raw_store_512`` (B), the raw store unit testbench at every write
       lag, and the tail-word check in every run of B.
   * - R17
     - A stall of 128 pixel times after row 0 that also delays the next frame
       start, plus 62 pixel times of drift, puts that start 190 clocks off
       its target in B, outside the steering window of 96, so the port
       relocks and sends flagged black frames (252 against 192 in A).
     - serious
     - The steering window equals the lead, the stall allowance plus drift
       plus guard (268 in A, 206 in B, under a quarter of ``H_TOTAL`` at 550
       and 412). The steered line then lasts 1,932 … 2,468 clocks in A and
       1,444 … 1,856 in B (output timing note, Steering).
     - ``tb_stall_frame_slow`` and ``tb_stall_frame_fast``, short and at full
       size, in A and B.
   * - R18
     - Counted outside the shell strips, each half of B offers about 64
       block RAM sites against about 80 that its pipeline needs.
     - minor
     - The regions are not exclusive. A region holds its own cells, and core
       cells may also be placed inside it, which the specification now says.
     - B placed with 160 block RAMs (``runs/pnr-b.rst``).
   * - R19
     - The floorplan table gave pipeline 0 as tiles 1 … 94 high, overlapping
       the host block, and named a 256 × 36 mode that DP16KD does not have.
     - minor
     - The table gives rows 1 … 83, and the shared RAM is the 512 × 36
       pseudo-dual-port mode (PDPW16KD, mapped onto a DP16KD), half used.
     - Document.
   * - R20
     - ``make pack`` runs nextpnr with ``--pack-only`` and no pre-place
       script, and nextpnr runs that script only before placement. A
       pre-place script that raises an error passed ``--pack-only`` with
       exit status 0 on the A netlist of a144fbe, so a
       broken region (a misspelt prefix that binds nothing, a port FIFO
       bound to a region without a RAM row, a half too small for its
       camera) passes CI and first shows in ``make full``.
     - minor
     - CI runs the floorplan after packing: a ``--run`` script that calls
       ``ctx.pack()``, executes ``flow/floorplan.py`` and fails when a
       region's bound cells of a type exceed its sites. On A's netlist such a
       script bound exactly the cells that the pre-place hook binds.
     - ``flow/floorplan_check.py`` in ``make pack``, seen to fail on a host
       prefix that matches no cell.
   * - R21
     - After the sensor sides were exchanged, section "Pins and banks" of
       the interface specification still says that A4 lies in bank 7,
       "which carries sensor 0", and that ``flow/pinout.py`` wants sensor 0
       in bank 6 or 7 and sensor 1 in 2 or 3. Its own Pinout table, the LPF
       and the script put sensor 0 in bank 2.
     - minor
     - Name sensor 1 for bank 7, and give the bank rule as sensor 0 in 2 or
       3 and sensor 1 in 6 or 7.
     - Document.
   * - R22
     - Counted by site location, the right half (64, 1) … (125, 83) holds
       36,600 logic cells, the same as the left half, and not the 41,480 of
       the floorplan's capacity table, which predates the cut at row 83.
       Camera 0 needs about 24,800 logic cells with its strips, 68 % of the
       half instead of the 56 % given.
     - minor
     - The capacity table is recounted on the 2c4d001 netlist and
       ``flow/floorplan_check.py`` prints the site counts.
     - Document, ``make pack``.
   * - R23
     - The floorplan said that A binds no core cell. In A's netlist 58
       geometry copy flip-flops and 60 pipeline output cells drive nets that
       also carry ``u_video`` port names, so they are bound to
       ``shell_video0`` at the top edge, while the copy's source and load
       enable sit in the host band 61 rows away.
     - minor
     - The floorplan states the binding and its cost. ``osc`` met in every
       A run, so the binding is kept.
     - A's release runs.
   * - R24
     - ``flow/floorplan_check.py`` compared only a region's bound cells with
       its sites. About 10,100 of pipeline 0's 22,466 logic cells stay
       unbound, so a half cut to 13,000 logic sites passed while its camera
       needs about 24,800.
     - minor
     - In B each half is also checked against every fabric cell named for
       its camera.
     - ``make pack``, seen to fail on a half cut to rows 1 … 55.
   * - R25
     - The split raw store as planned (32 RAMs per camera) puts corrected row
       17 in a tail word with rows 16 or 15 and 16. Row 17 is read at the
       late column, 82 clocks behind the corrected column, so at corrected
       column 1200 the word is read at 1200 for row 16 and at 1118 for row
       17 in one clock, and a 512 × 36 RAM has one read port.
     - serious
     - Row 17 has a tail word of its own: 33 RAMs per camera and 168 in B,
       under the limit of 170.
     - The tail-word check counts reads as well as writes. B's synthesis
       report gives the block RAM count.
   * - R26
     - After a receiver hold the output port cuts the black frame that it
       had locked, but the core still sends the rest of that frame's rows.
       The port keeps waiting for them with no line left to show them, and
       its FIFO overflows once per refused beat (6,397 counts in A and
       13,309 in B after a reset in blanking), with a FIFO error interrupt.
     - minor
     - The core passes no row step that begins between a receiver hold and
       the next frame start. The shell, which must stay as released, is
       unchanged.
     - The held camera's ``FIFO_ERRn`` in every case that holds a receiver.
   * - L1
     - Release 1.1 must keep the LPF and the I/O-cell placement of release
       1.0, and the plan's pin table moves the 26 sensor pins to the other
       sides.
     - serious as raised
     - None. The sides were exchanged before release 1.0, so release 1.1 is
       compared with a shell that already has them. The plan's pin table was
       out of date and now gives video port 0 on bank 1 and port 1 on bank 0.
     - The shell comparison of the 1.1 release report against the record of
       release 1.0.
   * - L2
     - Uncorrected rows of B's split raw store are written at the arriving
       column minus the write lag, corrected rows p ≥ 2 columns further back.
       Twenty such rows in seven three-row tail words force one word to hold
       both kinds. With lag 2, p = 4 and column 1100 it must be written at
       1098 for one field and at 1094 for another in one clock, and a 12-bit
       field straddles two 9-bit byte enables, so it cannot be written alone.
     - serious
     - Rows with different write columns never share a tail word
       (specification, Line store and raw store).
     - The tail-word check of R16 and R25.
   * - L3
     - B goes over 170 block RAMs with the split raw store. The plan counted
       80 line-store RAMs from before the split and 14 for luminance,
       statistics and output, 168 before the raw store change.
     - serious as raised
     - None. The synthesized B has 96 + 58 + 6 = 160, and the split raw store
       with R25 adds 8 (168). The plan's budget table now has the measured
       figures.
     - B's synthesis report against the budget.
   * - L4
     - In B, sensor 1's clock is lost at input line 400 and returns before
       the watchdog flush at line 721 closes the frame. Its statistics close
       over 400 lines while the smoothed key is not valid, so a partial mean
       seeds ``S``, and the first frame after the return runs on it instead
       of ``DEFAULT_LOG``. With K = 3 a seed three stops off is still 0.3 stop
       off after 18 frames. A receiver reset in mid-frame does the same.
     - serious
     - A frame cut by a clock loss, a receiver reset or a core reset closes
       no statistics, even when its flush runs to the end, and the valid flag
       is cleared again at the first frame start after the receiver's release
       (specification, Smoothed frame key).
     - Model test ``test_smoothed_key_events``. Top-level cases of B with a
       clock loss that returns before the flush and with a receiver reset in
       mid-frame, each followed by frames compared with the model at K = 3.
   * - L5
     - Sharing the key unit's adder for the update saves nothing. The
       dedicated update is two 20-bit carry chains and a seed multiplexer,
       about 60 LUTs, and sharing needs a 20-bit multiplexer on each operand
       (about 40 LUTs) and sequencing.
     - minor
     - A dedicated update.
     - The LUTs of the statistics and key units in release 1.1 against
       release 1.0, at most a tenth more.

No fault was found in the shared color matrix exponent or in decompanding by
multiplier: the offset fits 13 bits signed, ``2^15`` fits an 18-bit signed
operand, the product stays below 2^28, and the rounding form
``(Σ + (2048 >> e)) >> (12 − e)`` equals ``((Σ << e) + 2048) >> 12`` for
``e ≤ 3``.

The pin plan and shell region change (sensor 0 on the right in bank 2 and
sensor 1 on the left in bank 7, one video region per port with its FIFO block
RAMs bound to it, B's pipeline halves exchanged) gave R20 and R21 and no
fault in the plan itself. The cases worked through, with the figures in the
Pin and bank plan and the Floorplan:

- Every ball against the Trellis database: ``flow/pinout.py`` passes with 81
  ports on 91 balls and fails when ``s0_clk`` moves to F2 or ``s0_d[2]`` to
  bank 3. Banks 2 and 7 hold only 2.5 V standards, banks 0, 1 and 8 only
  3.3 V.
- Edge clocks: the packer promotes sensor 0's clock to bank 2 ECLK0 in A and
  B and sensor 1's to bank 7 ECLK0. The routed B of a144fbe, with the same
  balls, drives CLKDIV_R0 from ECLKSYNC0_BK2 and CLKDIV_L0 from
  ECLKSYNC0_BK7.
- The PLL stays at ``EHXPLL_UL`` beside A6, and ``core`` and ``pix`` leave on
  global buffers. The clock monitor toggle from a right-hand receiver to the
  host block routed in 3.39 ns in that B run, against 13.47 ns.
- Capacity: 24 and 25 block RAM sites in row 22 under the video regions
  against 2 (A) or 1 (B) per port, and per half of B 100 and 108 block RAMs,
  72 and 81 multipliers and 41,480 and 36,600 logic cells against 80, 36 and
  23,209 or 23,861 per camera.

The binding by RTL net names, the host band along the bottom edge and B's
halves above it were reviewed in the same way, from the requirements, the
Floorplan, the Pin and bank plan and the Clock and reset plan, with the
floorplan applied to the packed netlists of 2c4d001. They gave R22 to R24.
Cases worked without a fault:

- Block RAM rows 22, 46, 70 and 82 hold 25 sites each in ``core_0`` and 27 in
  ``core_1``, against 80 RAMs per camera. Row 22 is the only RAM row under
  the video strips (24 and 25 sites), so every port FIFO lands in it.
- Multipliers: 36 per pipeline against 72 and 81 sites.
- No packer group is split across regions, and no cell is bound to two.
  Cells whose nets name two regions stay unbound (9 in A, about 160 in B).
- The host band holds 77 logic cells and 834 flip-flops of B against 7,440
  sites, and no RAM or multiplier.

The routed reach from the host band to the strips was not worked from
routed delays in this review. The release report checks it against the
Clock and reset plan in every routed run.

Release 1.2 adds the host's bring-up at the ports, checks B at its own clock
rates and cuts B's routing demand with per-unit copies of the settings. It
was reviewed in the same way from the requirements and the changed sections,
reading the receiver, interface and clock documents and the RTL for the
figures. The cases worked were B's delay sweep at the default sensor phase, a
sweep with the sensor clock stopped part way, A's bring-up at the short
geometry, the settings handshake against the key unit's β write and the
colour latch, the pinout check on the moved frequency lines, and the deskew
at skews of 36 to 48 bit periods.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - B's bit is 179.6 taps, so with the sensor clock in the middle of the
       bit the sweep sees errors at about taps 50 to 103 and clean runs at
       both ends. The middle of the longest run (tap 24) is 0.64 ns from the
       first error where tap 0 is 1.25 ns from it, and no setting gives the
       budget's 1.56 ns per side.
     - serious
     - A clean run with errors at both ends offers its middle, and a run
       that reaches an end of the range offers the setting half an open eye
       from its first error, held within the range, which in B is the end.
       The budget states the margin that the taps reach at the worst
       sensor phase, 0.90 ns in B (interface specification, Delay search,
       Choice rule and LVDS receive).
     - ``tb_bringup_low``, ``tb_bringup_middle`` and ``tb_bringup_high`` in
       A and B, each checking the chosen margin against the best reachable.
   * - N2
     - A receiver held after a clock loss counts no errors, and after its
       release none before its first aligned line. If sensor 1's clock stops
       from tap 40 to the end of B's sweep, every later window reads zero and
       the search picks a setting inside the errors.
     - serious
     - A window counts only if the clock was present throughout, and a
       clean window also needs the aligned bit at its end. Other windows
       are repeated once the clock is back.
     - ``tb_bringup_clock_stop`` in A and B.
   * - N3
     - The core keeps the default geometry until a core reset ends. In A's
       short bring-up the sensor sends 128-pixel lines against the default
       1920, every line counts a sync error and no setting is clean.
     - serious
     - The geometry is written under ``CORE_RESET`` and the core is
       released before the search (interface specification, Bring-up).
     - The bring-up cases, which follow the sequence table.
   * - N4
     - The settings handshake loads the active set on the edge that ends the
       frame start clock, so a copy enabled by the same pulse takes the old
       set. The key unit writes β 75 to 240 clocks after the frame start, so
       a β copy loaded at the frame start holds the previous frame's β.
     - serious
     - Each copy loads on an enable formed so that it holds the new values
       before its unit's first beat of row 0.
     - ``tb_commit_all`` and ``tb_commit_all_late`` in A and B, every
       register 0x20 to 0x33 committed between two frames and compared from
       the first pixel.
   * - N5
     - The first beat of row 0 sets the colour latch on edge t, the knees
       load on t + 1 and the beat's taps reach the segment compare at
       t + 2. A register in series on the latch decompands beat 0 with the
       previous curve, and scale selection's β load has no slack either.
     - serious
     - Parallel registered copies of the enable from one source, or the
       enable formed a clock earlier.
     - ``tb_commit_all`` and ``tb_commit_all_late``.
   * - N6
     - The pinout check expects 222.75 MHz for both sensor clocks in the
       file that it reads, so once the frequency lines move it fails on the
       clean design and the constraint row of the fault table catches
       nothing.
     - minor
     - The check reads each variant's clock file against that variant's
       clock table.
     - ``make lint`` and the constraint rows of ``make mutants``.
   * - N7
     - The shell record hashes the whole pin file, so a clean move of the
       frequency lines and a move that also drops a pair's termination both
       read as changed, and the site compare ignores buffer settings.
     - minor
     - The record digests the pin file without frequency lines and
       comments, and compares the buffer settings of every I/O cell.
     - ``tests/flow/test_shell_record.py`` in ``make flow-test``.
   * - N8
     - The deskew overflows only when the earliest lane pushes its fifth
       word before the latest holds one, so skews up to 44 bit periods pass,
       45 to 47 depend on the nibble phase and 48 fails. A case at 37 shows
       no error.
     - minor
     - The receiver document states 44 and 48, and the cases run at both.
     - ``tb_lane_skew`` and ``tb_lane_skew_over`` in A and B.
   * - N9
     - ``CORE_LATENCY`` is the surround latency plus a measured 51 (A) or 52
       (B) clocks. A register after the segment choice adds a clock that it
       does not include, and the lead shrinks inside the 16-pixel guard
       while nothing compares the figure.
     - minor
     - The output timing note gives the figure and a check in every
       top-level run compares each frame's measured latency with it.
     - The latency check of the testbench and ``tb_core_latency``.

One more fault was found in the fix of N1 while the bring-up was written. A's
range of 127 taps is longer than its 89.8-tap bit, and with a transition zone
in the middle of the range (taps 44 to 84) both clean runs reach an end. The
rule of taking the end of the range would then pick tap 0, 6 taps from a zone
that the sweep cannot see below it, where tap 19 leaves 25. The half open eye,
the bit less the widest errored run seen with clean settings on both sides,
gives tap 21 in that case and the end of the range in B, so the specification
takes it (``tb_bringup_middle`` in A).

Every case named for N1 to N9 passes in A and B on the RTL of release 1.2,
in ``.ci/run`` on a clean clone of 306c193 and, for the bring-up runs that
CI leaves out, in ``make tb-long`` of the release run of 70ca987. N6 and N7
pass in ``make lint`` and ``make flow-test`` of the same CI run. N4 and N5
rest on those cases alone, since the copies carry no formal proof.

Status
------

What has run against each row, on the RTL of commit 9259ba2 unless noted.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - ID
     - Status
   * - R1
     - Every output pixel of the short top-level cases matches the model in
       both variants (45 of 45 runs pass). ``tb_full`` and
       ``tb_full_clock_loss`` match every pixel at full size in both variants
       (``runs/tb-full.rst``).
   * - R2
     - ``tb_eof_lost``, ``tb_height_odd``, ``tb_height_tall`` and
       ``tb_short_frames`` pass in both variants. The model tests check the
       19-row and 19-column flush against reflection.
   * - R3
     - ``tb_reset_core``, ``tb_reset_rx0``, ``tb_reset_rx1`` and
       ``tb_reset_n`` pass in both variants. SPI cannot reach a register in
       the first core clock after a reset ends, so the testbench logs the
       FIFO and settings state in that cycle instead (test plan).
   * - R4
     - ``tb_clock_loss``, ``tb_clock_loss_high`` and ``tb_reset_n`` pass. The
       Icarus four-state run on the synthesized netlists passes in A and B
       (no unknown control output after reset).
   * - R5
     - ``tb_commit_edge`` and ``tb_commit_early`` pass in both variants.
   * - R6
     - ``tb_spi`` passes: 121 transfers over 32 SCK phases, worst MISO setup
       slack 29.2 ns against the assumed 10 ns (on the first data bit, which
       follows the registered read).
   * - R7
     - Synthesis gives 72 MULT18X18D in each variant (resource budget of the
       specification), and the PSNR check passes with these widths.
   * - R8
     - B's raw stores take about 4,300 LUTs and its surround banks 21,137
       (resource budget of the specification).
   * - R9
     - ``line_store_a`` and ``line_store_b`` pass against a row-delay model.
   * - R10
     - The resource budget of the specification gives the arithmetic. The
       overrun is in the known issues.
   * - R11
     - ``tb_drift_fast`` and ``tb_drift_slow`` pass in both variants.
       ``tb_gaps`` passes in both variants once the lead also holds a stall
       allowance of 128 pixel times (specification, Sensor stalls).
   * - R12
     - The report of every full run checks each gray pointer bit against its
       bound. On cb07538, seed 3, the worst bit of A took 1.31 ns against
       6.73 ns (``runs/pnr-a.rst``).
   * - R13
     - ``tb_clock_loss`` and ``tb_clock_loss_high`` pass. At full size the
       return took 2.01 frames in A and 2.02 in B before the fix, and 1.01
       and 1.02 after it (``runs/tb-full.rst``).
   * - R14
     - ``tb_commit_apart`` (B) and ``tb_commit_refused`` pass.
   * - R15
     - ``tb_eof_lost`` passes in both variants.
   * - R16
     - Closed by the split raw store (c502e22). ``tb_raw_store_512`` (B, 512
       of 576 pixels, three noise frames) passes, where on 30a003b the check
       fired 5,418 times and 1,124 and 1,119 pixels differed. The raw store
       unit benches run B at widths 64 to 1,280 with gaps of 32 to 99 clocks
       at write lags 3 and 4 without a tail-word conflict, and the rotated
       layout of HEAD before the change failed the same bench (3,956 check
       errors). All 58 short cases pass on 8a2c78c.
   * - R25
     - The tail-word check counts reads, and ``run_units.py --split-tail``
       forces one row's tail write to another column, which fails the
       benches of the split layout. B's synthesis gives 168 block RAMs.
   * - R17
     - ``tb_stall_frame_slow`` and ``tb_stall_frame_fast`` pass in A and B,
       short and at full size, on 30a003b, whose window equals the lead. At full size the moved frames were steered
       by +252 and −252 clocks in A and +190 and −190 in B, every frame exact
       and no FIFO error. On a copy with the former window (192, 96) all four
       full-size runs fail (an extra blanking line, or frame 3 not shown), and
       so do the short runs of B. The short runs of A pass there, because
       their drift is 3 clocks. ``tb_gaps``, ``tb_drift_fast`` and
       ``tb_drift_slow`` pass with the new window.
   * - R20
     - ``make pack`` runs ``flow/floorplan_check.py`` on the packed netlist
       of both variants (commit dc6209b). It failed on a copy whose host
       prefix matched no cell.
   * - R21
     - Section "Pins and banks" of the interface specification names
       sensor 1 for bank 7 and gives the bank rule as sensor 0 in 2 or 3 and
       sensor 1 in 6 or 7.
   * - R22
     - Capacity table recounted on the 2c4d001 netlist (Floorplan).
   * - R23
     - The floorplan states the binding. ``osc`` met on A's seeds 1 to 3 of
       the release run of 3cf7bc7 (README).
   * - R24
     - ``make pack`` checks each half of B against its camera's cells. A
       copy with ``core_0`` cut to rows 1 … 55 failed on its flip-flops.
       Since the floorplan gives unnamed pipeline cells the half of their
       neighbours, 21,246 of pipeline 0's 21,278 logic cells named for it
       are bound on the netlist of 2c4d001, against 11,172 before
       (``tests/flow/test_floorplan_owners.py``).
   * - L1
     - ``flow/shell_record.py compare`` against the record of release 1.0
       found no difference on A's seed 3 and B's seed 2 of the release 1.1
       run of b698628, nor on A's seeds 1, 3 and 4 and B's seeds 2 and 4 of
       the full run of ea30271. It was seen to fail on a moved I/O cell, a
       changed shell region and the core clock buffer moved by the core's
       DCCAs (trial of 9aee7cf).
   * - L2
     - No run of its own. The tail-word check of R16 and R25 covers it.
   * - L3
     - Rests on B's synthesis with the split raw store (specification,
       Resource budget).
   * - L4
     - ``test_smoothed_key_events`` passes on the model in
       ``make model-test``. ``tb_key_clock_loss`` and ``tb_key_reset_rx``
       release the receiver before the flush of the cut frame closes, and
       pass in A and B at K = 3 (run record of the smoothed key in the RTL).
       With the frame allowed to close its statistics and the clear at the
       next frame start removed, ``tb_key_reset_rx`` fails in A and B and
       ``tb_key_clock_loss`` in B. In A that cut frame closes while the
       receiver is still held.
   * - R26
     - ``tb_key_reset_rx_blank`` reads ``FIFO_ERR0`` as 0 in A and B, where
       the core of 3615317 gives 18fd and 33fd. The mid-line holds count the
       one underflow of the cut step (6a874f2).
   * - L5
     - In the release 1.1 run of b698628 the statistics and key units have
       39 LUTs more in A and 74 more in B than at release 1.0 (1,051 and
       2,075), against 101 and 200 allowed, and no added block RAM or
       multiplier. ``make units`` checks this against the
       committed record of release 1.0 (a478aba) and fails past a tenth.
