Host SPI and register file out of context
=========================================

We timed the SPI slave with the register file alone, as ``ltm_top`` wires
them, against 99 MHz, a third above the 74.25 MHz of ``osc``.
``flow/ooc/host.sh OUT SEED A|B`` runs Yosys (``read_slang``, ``synth_ecp5
-nowidelut``) on ``flow/ooc/host_unit.sv`` and then ``nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --freq 99 --placer static``.
The script fails when ``osc`` misses its target. Without a clock on the
unit's ports, the paths that enter from ``osc`` registers of ``ltm_top``
(``core_ready``, ``i2c_busy`` and the like) are not timed, and the unit runs
without the host band of the floorplan.

"Before" is ``rtl/shell/spi_slave.sv`` of 270e375, whose read strobe and
address came from the edge detection in the same clock. "After" is c67134d,
which takes the read one clock later from the stored command.

.. list-table:: ``osc`` after routing, MHz (target 99)
   :header-rows: 1

   * - Unit
     - Seed 1
     - Seed 2
     - Seed 3
   * - A, before
     - 105.73
     - 112.61
     - 109.82
   * - B, before
     - 107.30
     - 112.21
     - 111.94
   * - A, after
     - 151.72
     - 144.30
     - 144.38
   * - B, after
     - 144.07
     - 152.63
     - 152.44

Before the change the worst path ran from the edge detection (``sck_last``,
``cs_n_sync``, ``armed``) or ``bit_count`` through the command decode and the
address mux into the read mux and on to ``shift_out``, 9 or 10 LUT levels
with 6.9 to 7.3 ns of routing. After it the worst path starts at the stored
command and is the read mux alone, 7 LUT levels with 1.65 ns of logic and 4.9
to 5.3 ns of routing. The flops were named from their source attributes and
connections, because synthesis renames them. For the ``bit_count`` rows that
naming is the least certain.

The check was seen to fail: with the target raised to 300 MHz in a copy of
the script, nextpnr reported ``osc_clk`` at 151.72 MHz (FAIL at 300.03 MHz)
and the script exited with status 1.
