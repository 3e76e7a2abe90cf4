Surround bank out of context
============================

We timed ``surround_bank`` alone in both configurations against the 99 MHz
target for core units. ``flow/ooc/surround.sh A|B`` runs Yosys
(``read_slang``, ``synth_ecp5 -nowidelut``) and then ``nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --freq 99 --placer static
--seed 1``. The weights are those of ``rtl/gen/ltm_weights_pkg.sv`` at the
time of the run (seven scales, 184 terms, deepest tree six levels).

Final figures
-------------

B is one camera. The image holds two of them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - LUT4 (carry included)
     - TRELLIS_COMB
     - FF
     - DP16KD
     - LUT RAM (DPR16X4)
     - Fmax after routing
   * - A (PPC 2, 960 columns, layout 0)
     - 25,688
     - 29,126
     - 31,078
     - 64
     - 40
     - 164.5 MHz
   * - B (PPC 1, 1280 columns, layout 1)
     - 15,801
     - 17,557
     - 20,825
     - 40
     - 20
     - 144.3 MHz

LUT4 is the count before packing from the nextpnr log, TRELLIS_COMB the
count after packing. The LUT RAM is the 64-word incoming buffer of each lane.

Against the plan, A is about 3,700 LUTs above its 22,000 and B (two
cameras, 31,600) about 3,300 above its 28,300. A synthesis of the parts alone
shows where B's LUTs go per camera: vertical sums 5,789 (of which tap decode
1,617), horizontal sums 6,124, line store 3,179 and control about 600. The
adder trees scale with the number of weight terms. Each term costs about 26
LUTs per tree, and A and B both carry four trees per term (two lanes or two
cameras, vertical and horizontal), so one weight term is worth about 100 LUTs
in either image.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - LUT4
     - FF
     - Fmax after routing
   * - A1
     - first complete version
     - 25,658
     - 30,997
     - 90.8 MHz (fail)
   * - A2
     - sequencer split into two stages
     - 25,686
     - 31,078
     - 160.2 MHz
   * - A3
     - same code as B4
     - 25,688
     - 31,078
     - 164.5 MHz
   * - B1
     - first complete version
     - 17,394
     - 19,341
     - 89.6 MHz (fail)
   * - B2
     - block rotation in 4-bit arithmetic
     - 17,439
     - 19,341
     - 120.8 MHz
   * - B3
     - sequencer split into two stages
     - 17,704
     - 19,385
     - 135.7 MHz
   * - B4
     - shift done in RAM order inside the line store
     - 15,801
     - 20,825
     - 144.3 MHz

B1 failed on the read side of the rotated line store::

    ERROR: Max frequency for clock 'clk': 89.60 MHz (FAIL at 99.00 MHz)
    Source g_lane[0].u_store.g_rotated.rd_block_q[0]_TRELLIS_FF_Q_5.Q
    ... CCU2C chains defined in rtl/core/line_store.sv (the mod 5 of the block)

The RAM index ``(j + b) mod 5`` was written with ``int`` operands, and Yosys
built it as a 32-bit modulo in front of the read mux. It is now 4-bit
arithmetic on the block number.

A1 failed in the sequencer (11.0 ns). One cycle held the lane add, the
reflection of the virtual column (negate or subtract from ``2 h_active −
2``), the range compares and the write flag. Each lane now has its own column
counter, and the compares and the reflected candidates are registered before
the select. The extra stage is taken from the sequencer start delay, so
``LATENCY`` did not change. B3 carries the same fix.

B4 removed the rotation mux on the write side. A shift writes row j − 1 of a
column into row j, which in the rotated layout is always RAM k − 1 into RAM
k of the same group, or RAM k + 3 of the group above for the first row of a
group. The write word is then a 3:1 choice (neighbour, group above, incoming
word) instead of a 4:1 mux from row order. The line store went from 5,358 to
3,179 LUT4, at the cost of 1,440 flip-flops that hold the read words until
the shift. The critical path of B4 is now this write select (6.9 ns). In A
the shift needs no mux and its flip-flops merge with the tap registers, so A3
is unchanged against A2. Its critical path is the flush select of tap 0
(6.1 ns).

The elaboration check of the weight terms was added after A3 and B4. It
changes no logic, and the simulation cases were run again after it.

Not checked
-----------

- One seed only. No other seed was run.
- The runs have no floorplan, so the RAMs are not spread over the four RAM
  rows as they will be in the core region, and the clock is on general
  routing without a global buffer.
- Hold time is not reported in these runs.
