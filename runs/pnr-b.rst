Full-size place and route of B
==============================

Commit: 6b2eb0a (84-term weight fit).

B was placed with ``flow/pnr.sh`` in its CI mode (``--timing-allow-fail``,
``--placer static``, seed 1), with and without the shell floorplan. No run
finished routing in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - No floorplan
     - Group floorplan
   * - TRELLIS_COMB
     - 61,336 (73 %)
     - 61,336 (73 %)
   * - TRELLIS_FF
     - 54,486 (65 %)
     - 54,486 (65 %)
   * - DP16KD, MULT18X18D
     - 144, 60
     - 144, 60
   * - core, placement estimate (74.25)
     - 59.5 MHz
     - 54.3 MHz
   * - osc, placement estimate (74.25)
     - 61.0 MHz
     - 49.0 MHz
   * - rx_sclk 0 and 1, placement estimate (111.38)
     - 152.7 and 143.9 MHz
     - 123.4 and 110.6 MHz
   * - Routing
     - 175,000 of 251,703 arcs after 23 minutes, stopped by hand
     - stalled at about 190,000 arcs after 25 minutes (79 s per 1,000 arcs),
       stopped by hand

A third run with the group floorplan and ``--threads 6`` placed with a core
estimate of 44.7 MHz and stalled in routing at 82,000 arcs after 15 minutes
(139 s per 1,000 arcs). It was also stopped by hand.

Some lines from the router log of the floorplanned run::

    Info:     181000 |   146993 |  3.88   864.39
    Info:     191000 |   141489 | 79.29   979.65

Cause and next step
-------------------

B uses 73 % of the logic cells and 65 % of the flip-flops, above the static
placer's density target of 70 %, so the placer could not spread the design
and the router works in congested regions. The placement estimates put the
core clock at 54 to 60 MHz, so B does not close either. The largest blocks are
the two surround banks (21,041 LUTs), the four color reconstructions (about
28,000) and the rotated raw stores (4,269), per the resource budget of the
specification.

B's place and route was taken out of the CI target, because a CI run could not
finish it. The next step is to cut the largest blocks (the four color
reconstructions and the two surround banks) and to place again with room for
the router.

Not checked: timing after routing, hold, crossings, other seeds.
