First full-size place and route
===============================

Commit: 6868174 with the host commit fix that was later committed in
6b2eb0a (184-term surround weight fit). Synthesis ran on that working tree.

We placed and routed both variants once at full size with ``flow/pnr.sh`` in
its CI mode (``--timing-allow-fail``, seeds 1 and 2, ``--placer static``,
shell floorplan of ``flow/floorplan.py``) to get figures. Timing was allowed
to fail. Neither variant finished.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
   * - TRELLIS_COMB
     - 57,827 (69 %)
     - 73,134 (87 %)
   * - TRELLIS_FF
     - 48,811 (58 %)
     - 65,780 (78 %)
   * - DP16KD
     - 115
     - 144
   * - MULT18X18D
     - 60
     - 60
   * - core, placement estimate
     - 65.1 MHz (target 74.25)
     - not reached
   * - pix, placement estimate
     - 74.0 MHz (target 148.5)
     - not used
   * - Outcome
     - routing stopped by hand after 18 minutes, 129,768 arcs still
       overused at iteration 177,000 and falling slowly
     - placement still in strict legalisation after 25 minutes, stopped by
       hand

Some lines from the A log of seed 1::

    Info: Max frequency for clock '$glbnet$core_clk': 65.07 MHz (FAIL at 74.25 MHz)
    Info: Max frequency for clock '$glbnet$pix_clk': 73.99 MHz (FAIL at 148.50 MHz)
    Info:     177000 |    38838     137333 |  273   702 |    129768|  3.04  1057.80|

Cause and fix
-------------

The surround bank was about half of each variant. Its shift-add trees carried
184 power-of-two terms per one-dimensional filter, and every term costs about
100 LUTs and as many flip-flops per filter instance, in four filter instances
per variant. B at 87 % of the LUTs could not be legalised in reasonable time,
and A's routing was congested.

The weight fit was changed to use the fewest terms under a tap error bound
and an L1 error bound (run record of the weight fit). That gave 84 terms with
a PSNR of 44.2 dB in the worst scene, against 45.4 dB before. After
synthesis:

.. list-table::
   :header-rows: 1

   * - Yosys cells
     - A, 184 terms
     - A, 84 terms
     - B, 184 terms
     - B, 84 terms
   * - LUT4 + 2 × CCU2C
     - 52,534
     - 42,322
     - 70,465
     - 57,145
   * - TRELLIS_FF
     - 48,838
     - 37,868
     - 65,834
     - 54,540

Not checked in this run: hold (this nextpnr reports none), crossings, every
seed beyond 2.
