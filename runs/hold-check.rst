Hold in nextpnr-ecp5 0.11.1
===========================

The release report used to count hold as not analysed, because our logs
never mention it. We read the timing code of nextpnr to settle this, routed a
two-register case built to fail hold, and changed the hold rule of
``flow/report.py``.

What the source does
--------------------

We read the copies held by our source index of ``common/kernel/timing.cc``
and ``common/kernel/timing_log.cc`` (commit a0356aa), ``common/route/router1.cc``
(29d7366), ``common/kernel/sdf.cc`` (6079326) and a recent ``ecp5/arch.cc``
whose commit the index does not name. We did not confirm that these are the
files of the 0.11.1 tag. The installed binary carries the same log strings
(the count line, the ``clk-to-clk`` and ``clk-skew`` segments, router2's
closing router1 pass), and the case below behaves as the code predicts.

- ``Arch::getPortClockingInfo`` takes setup and hold from the speed-grade
  database through ``get_setuphold_from_tmg_db`` (SLOGICB for the DI, M, CE
  and LSR inputs of a flip-flop, SDPRAME for LUT RAM, the register mode of
  DP16KD and MULT18X18D). IOLOGIC gets a fixed hold of 0 ns.
- ``TimingAnalyser::get_cell_delays`` adds a hold arc beside the setup arc
  of every register input whose clock is connected.
- ``timing_analysis`` runs with ``setup_only`` off and ``with_clock_skew``
  on. ``router1`` calls it with path printing after ``Routing complete.``,
  and router2 ends with a router1 pass, so both routers finish with it.
- ``walk_forward`` and ``walk_backward`` add the routed delay of the launch
  and capture clock pins. ``getNetinfoRouteDelay`` returns 0 for a global
  net on ECP5, so a global clock has no skew in the analysis (nor in the SDF).
  Data nets take their maximum routed delay in the hold check as well.
- ``get_min_delay_violations`` compares registers on one clock net, and on
  two nets that ``identify_related_domains`` traces back to exactly one
  common driver. ``log_crit_paths`` prints
  ``N Hold/min time violations (showing 10 worst paths):`` only when N is
  above zero. Each path follows as an error, or as a warning under
  ``--timing-allow-fail``, and nextpnr then exits with 1.

Two limits follow from the same code. ``find_net_drivers`` sums only cell
delays up a clock tree, and the resulting clock-to-clock delay (capture minus
launch) is added to the hold slack, where it should be subtracted. Out of
context a clock port has no driver cell, so a clock derived from it through
fabric is unrelated and its paths get no hold check at all.

The case
--------

``tests/cases/hold/hold_violation.sv`` holds two flip-flops with a direct
path between them, and delays one of their clocks through eight LUT4
buffers. ``flow/ooc/hold_case.sh violation|launch|clean`` synthesizes it and
routes it with ``tests/cases/hold/hold_case.lpf`` (clock on A6, seed 1). A
first run out of context gave no hold line and only a cross-domain setup
report between ``clk`` and ``capture_clock``, as the second limit predicts,
so the case places its pins.

With the capture clock delayed, nextpnr reports no hold path. Its
cross-domain report shows the delay of the clock chain added to the data
path::

    clk-to-clk  1.44  1.44 Net  (71,2) -> (72,2)
      clk-skew  2.97  4.41 Net  (71,2) -> (72,2)
      clk-to-q  0.40  4.81 Source source_TRELLIS_FF_Q.Q

With the launch clock delayed instead, which can only help hold, it reports
one violation::

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge clock_chain[8]' -> 'posedge clk$TRELLIS_IO_IN':
          hold -0.23 -3.59 Source q_TRELLIS_FF_Q.M

The line therefore cannot carry the judgement alone. ``flow/hold_check.py``
reads the routed delays that nextpnr writes with ``--sdf`` and checks every
register input reached from a register. Clock arrival is traced to its root
through the routed clock network, the launch clock takes its minimum and the
capture clock its maximum delay, and the spread at the last pin that both
clock paths share is given back. Paths between different roots and between
opposite edges are counted and left to the crossing list.

.. list-table::
   :header-rows: 1

   * - Case
     - nextpnr line
     - Hold from the routed delays
   * - ``violation``, capture clock through 8 LUTs
     - none
     - −3.78 ns at ``q_TRELLIS_FF_Q.M``, miss
   * - ``launch``, launch clock through 8 LUTs
     - 1 violation, −3.59 ns
     - 3.85 ns, met
   * - ``clean``, one clock
     - none
     - 0.14 ns, met

The clean figure is low because the two clock pins are separate arcs of a
fabric-routed clock in the SDF, so the check cannot credit their shared
wire.

We also routed A again from the netlist kept with its seed 3 run of
``runs/pnr-a.rst``, with the LPF and floorplan of ca211a5, router1, seed 3
and ``--sdf`` added. The four clock figures equal those of that run (core
94.61, rx_sclk 138.62, osc 105.66, pix 159.03 MHz). nextpnr printed no hold
line, and the SDF check met on 53,622 register inputs with a worst slack of
0.32 ns (a gamma table address from ``u_compress``, clocked from CLKOP).
Every register clock in A roots at one of four hard sources: the PLL outputs
CLKOP and CLKOS, the receiver's CLKDIVF and the ``osc_clk`` pin. A first
version of the check without the shared-path credit failed 89 inputs, worst
−0.10 ns in ``u_i2c`` on the ``osc`` clock, where the pin-to-DCCA wire spans
2.70 to 3.16 ns.

Report rule
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Routed, no hold line, SDF check met
     - miss, hold not analysed
     - met
   * - Any ``Hold/min time violations`` line
     - miss
     - miss, with the count and the worst path
   * - SDF check below 0 ns
     - not checked
     - miss, with the worst input
   * - Log or SDF missing, unparsed line, no finished routing, no timing
       analysis after routing, undriven register clock
     - exception or miss
     - miss, cannot judge

``tests/flow/test_report_hold.py`` builds the three cases with the installed
tools and runs ``flow/report.py --strict`` on them, along with damaged logs
and SDF files. The violation case and the launch case each fail the release.

Since then
----------

``flow/pnr.sh`` writes ``--sdf`` in every run, and the release report applies
the rule above to each seed. In the release run of 3cf7bc7, B's committed
seed 2 had no hold line and 77,309 register inputs met in the SDF check
(worst 0.33 ns), once the check skipped the two block RAM port clocks that
the netlist ties to a constant (``runs/pnr-b.rst``). The figures of the
release runs are in the records of A and B.
