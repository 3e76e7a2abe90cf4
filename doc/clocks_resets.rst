Clock and reset plan
====================

The design runs on five kinds of clock. The board oscillator clocks the host
side and the reset supervisor. One PLL makes the core clock and, in A, the
port clock. Each sensor brings its own clock pair, which becomes an edge clock
and a divided fabric clock inside its receiver. Every crossing between these
clocks passes one of the synchronizers listed below. nextpnr does not honour
false paths, so each crossing has a bound on its routed delay instead, and
the release report checks every bound in the routed design.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - A
     - B
     - Logic
   * - ``osc``
     - board oscillator on A6 (ULC_GPLL1T_IN), frequency assumed
     - 74.25 MHz
     - 74.25 MHz
     - reset supervisor, SPI slave, register file, I2C master, clock
       monitors, DELAYF controllers, geometry copies
   * - ``core``
     - PLL CLKOP, VCO of 594 MHz divided by 8, fed back from CLKOP
     - 74.25 MHz
     - 74.25 MHz
     - pixel pipeline, statistics, settings copy, read side of the receive
       FIFOs, write side of the port FIFOs, B's output ports
   * - ``pix``
     - PLL CLKOS, VCO divided by 4
     - 148.5 MHz
     - not used
     - A's output port
   * - ``rx_eclk`` per sensor
     - sensor clock pair through ECLKSYNCB
     - 222.75 MHz
     - 111.375 MHz
     - IDDRX2F cells only
   * - ``rx_sclk`` per sensor
     - CLKDIVF, ``rx_eclk`` divided by 2
     - 111.375 MHz
     - 55.6875 MHz
     - lanes, deskew, write side of the receive FIFO, receiver status,
       clock monitor toggle

The transfer from ``rx_eclk`` to ``rx_sclk`` happens inside the IDDRX2F, so
``rx_eclk`` clocks no fabric register. CLKDIVF is outside the receiver reset
and runs whenever the sensor clock runs.

Each variant is constrained at its own rates. The pin file
``flow/ltm.lpf`` is shared, and the clock file of the variant
(``flow/clocks-A.lpf``, ``flow/clocks-B.lpf``) sets the oscillator and the
sensor clocks. nextpnr derives ``rx_eclk`` and ``rx_sclk`` from the sensor
clock and ``core`` and ``pix`` from the PLL. ``core`` and ``pix`` come from
one PLL with aligned edges, but every pair of clocks is treated as unrelated.
In the place and route of B's seed 2 on c4f5b86 nextpnr timed both
``rx_sclk`` at 55.69 MHz (Full-size place and route of B, B at its own clock
rates).

The crossing bounds below are taken from the periods of the table above, each
variant from its own column.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in A
     - Period in B
   * - ``osc``, ``core``
     - 13.47 ns
     - 13.47 ns
   * - ``pix``
     - 6.73 ns
     - not used
   * - ``rx_sclk``
     - 8.98 ns
     - 17.96 ns

The release report holds the same frequencies per variant in
``flow/route_checks.py`` and computes every bound from them, never from the
constraints of the run. A run whose constraint of any clock differs from
its variant's figure by more than 0.02 % is a miss, as is a clock that the
run does not constrain or one that the variant does not have.

Resets
------

Every domain reset is asserted asynchronously and released synchronously to
its own clock. The supervisor forms all requests in ``osc``, and the
``core``, ``pix`` and receiver resets leave on the second edge of their clock
after the request falls. What each reset alone does to the other domains is given
in the specification (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Requested by
     - Synchronizer
     - Holds
   * - ``osc_rst``
     - ``osc``
     - ``RESET_N`` low, then the power-on count of 65,536 ``osc`` clocks
       (883 µs)
     - ``u_reset.u_pin_rst`` for the pin, ``osc_rst`` is a register behind it
     - every ``osc`` register: register file at its defaults, SPI, I2C,
       clock monitors, DELAYF taps at 0 (LOADN low), geometry copies at
       their defaults, and the hold requests of every other domain
   * - ``core_rst`` per camera
     - ``core``
     - ``core_hold``: PLL not locked, host ``CORE_RESET`` or ``osc_rst``
     - ``u_reset.g_core_rst[n].u_core_rst``
     - that camera's pipeline, settings copy (default set), read side of its
       receive FIFO, write side of its port FIFO, its port in B
   * - ``pix_rst`` (A)
     - ``pix``
     - ``core_hold``
     - ``u_reset.u_pix_rst``, and once more in the port
       (``u_video.u_pin_rst``) for the I/O registers and the ODDRX1F
     - A's port
   * - ``rx_rst`` per sensor
     - ``rx_sclk``
     - ``rx_hold``: sensor clock not present, host ``RXn_RESET`` or
       ``osc_rst``
     - ``u_rx.u_rx_rst``
     - lanes, deskew, write side of the receive FIFO, receiver status, but
       not CLKDIVF or the clock monitor toggle

The two-flop synchronizers (``sync_2ff``) have no reset, so they keep
tracking while their domain is held and a release brings no stale value. The
toggle flop that the clock monitor counts has an initial value and no reset.
Each side of a gray-pointer FIFO also sees the other side's reset through a
reset synchronizer of its own clock (``u_wr_down``, ``u_rd_down``) and two
more flops of that clock. The output of the reset synchronizer rises between
edges, and it must not reach the enables of the pointers, which this reset
does not clear, because a fall inside their setup window could tear them.

Inside each pipeline the core reset passes a DCCA onto a global line
(``u_core.u_reset_line``), which reaches about 2,900 flip-flops per camera.
Through the fabric the net took 13.57 ns in one routed seed of B. The
DCCA has a timing arc in nextpnr, so the path from the reset synchronizer
through the global line to each register is still timed as a ``core`` path.
The loads of the core reset in the shell stay on the fabric net.

Crossing bounds
---------------

The release report compares the arrival time that nextpnr reports at each
destination register, from the launching clock edge through clock-to-out,
logic and routing. It does not contain the insertion delay of either clock
tree. The bound of each kind of crossing follows from the RTL.

- **Gray pointers and counts.** A pointer steps at most once per source
  clock. If the delays of two bits differed by more than the step interval,
  a destination edge could take a later step's bit without an earlier one
  and decode a pointer that moved backwards. Every bit must therefore arrive
  within the shorter of the two periods. The three-bit gray event counts
  from ``core`` to ``osc`` and the two-bit event counts of ``sync_toggle``
  use the same rule.
- **Handshake data.** A data bus is launched in the same source clock as the
  toggle that announces it. The destination takes the data on the third of
  its edges counted from the first edge that can sample the toggle, two
  destination periods later (``settings_xfer`` answers the synchronized
  request in the clock after it arrives, and the register file takes the log
  mean in the clock after the frame count moves). We keep one of those two
  periods as margin for the setup time, the difference between the clock
  trees and a toggle that arrives with no delay at all, so the bound of
  every data bit is one destination period.
- **Reset synchronizer inputs.** The request sets both flops of a
  ``sync_reset`` and is released into both. Only the first flop may see the
  release close to a clock edge. The output flop must be out of reset before
  the edge that follows the one at which the first flop clears, or it sees
  its reset removed as a low input arrives and can go metastable itself. A
  routed delay under one destination period bounds the skew between the two
  flops.
- **Levels and toggles.** A level or a toggle into a two-flop synchronizer
  only gains latency from its delay. Every level and toggle is held to one
  destination period, so that none adds more than one destination clock to
  the latency seen in simulation. The frame start count from ``core`` to
  ``pix`` in A must also arrive within one ``pix`` period, because the port's
  lock distance counts a fixed latency from ``frame_start`` to DE
  (``EVENT_TO_DE``), and the edges of the two clocks are aligned.
- **Geometry copy.** Each camera freezes its own copy
  (``g_camera[n].g_live.geometry_copy``, ``osc``) while ``core_hold`` is high
  and feeds it through logic to registers in ``core`` and in the port clock.
  The copy last changes on the ``osc`` edge at which ``core_hold`` falls. The
  reset synchronizer of the destination clears its first flop at the next
  destination edge and its output at the one after, and the registers that
  take values from the copy (``sampled`` in the timing generator) load for
  the last time at the third edge, at least two destination periods after
  the copy changed. It is static for as long as the destination runs, which
  the testbench assertion ``geometry_static`` checks. The bound is two
  destination periods.
- **DELAYF control.** The DELAYF is not clocked, and nextpnr times its
  LOADN, MOVE and DIRECTION inputs against the ``rx_sclk`` of the IOLOGIC
  cell that holds it. ``rx_delay`` sets DIRECTION one ``osc`` clock before
  the MOVE pulse, which lasts one ``osc`` clock, so each of the three must
  arrive within one ``osc`` period.
- **Pins.** SPI and I2C inputs enter ``osc`` through two-flop synchronizers,
  and ``RESET_N`` through a reset synchronizer. The routed delay adds to the
  SPI edge detection, which the SPI budget of the interface specification
  covers with a setup margin of 25.6 ns. The bound is one ``osc`` period.
- **FIFO words.** A word is written into the FIFO RAM in the same source
  clock as the pointer step that makes it readable, and the read side takes
  it at least two destination clocks later. The word crosses inside the RAM
  cell (LUT RAM in the receiver, DP16KD in A's port), so no routed net
  crosses and the report has nothing to check. The write and read paths are
  each timed in their own clock.

Paths that end at an output pin (``FLAG``, ``IRQ``, MISO, XCLR, the I2C
drivers and the video pins) are not crossings. Their timing is in the budgets
of the interface specification.

Crossings
---------

``n`` is the camera. Rows of camera 1 exist in B only, and rows on ``pix``
exist in A only, because B's ports run on ``core``. The crossing names are
those of the release report, which appends the camera to the rows of one
camera. Hierarchy names are relative to ``g_camera[n].g_live`` unless they
start with ``u_reset``, ``u_regs``, ``u_spi``, ``u_i2c`` or ``g_monitor``.

The rule of a row is one of those in the section above. Its figures in the
columns A and B are that rule applied to the variant's own periods, and a
test of the release report (``tests/flow/test_route_checks.py``) compares
both columns with the bounds the report applies. Four bounds of B differ
from A because ``rx_sclk`` runs at 55.6875 MHz there:

- the receive write and read pointers take the ``core`` period of 13.47 ns,
  now the shorter of the two, in place of 8.98 ns
- the core reset to the FIFO write side and the receiver reset request end
  in ``rx_sclk`` and take its period of 17.96 ns

.. list-table::
   :header-rows: 1

   * - Crossing
     - Clocks
     - Source and first destination register
     - Synchronizer
     - Rule
     - A
     - B
   * - receive write pointer
     - ``rx_sclk`` to ``core``
     - ``u_rx.u_fifo.wr_gray`` (5 bits) to ``u_rx.u_fifo.u_wr_gray_sync.meta``
     - gray pointer, two flops
     - shorter period
     - 8.98 ns
     - 13.47 ns
   * - receive read pointer
     - ``core`` to ``rx_sclk``
     - ``u_rx.u_fifo.rd_gray`` (5 bits) to ``u_rx.u_fifo.u_rd_gray_sync.meta``
     - gray pointer, two flops
     - shorter period
     - 8.98 ns
     - 13.47 ns
   * - receive FIFO word
     - ``rx_sclk`` to ``core``
     - ``u_rx.u_fifo.mem`` (TRELLIS_DPR16X4) to ``u_rx.u_fifo.rd_data``
     - read behind the write pointer
     - none
     - inside the RAM
     - inside the RAM
   * - receiver reset to FIFO read side
     - ``rx_sclk`` to ``core``
     - ``u_rx.u_rx_rst.rst_out`` to ``u_rx.u_fifo.u_wr_down``
     - reset synchronizer
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - core reset to FIFO write side
     - ``core`` to ``rx_sclk``
     - ``u_reset.g_core_rst[n].u_core_rst.rst_out`` to
       ``u_rx.u_fifo.u_rd_down``
     - reset synchronizer
     - one destination period
     - 8.98 ns
     - 17.96 ns
   * - receiver reset request
     - ``osc`` to ``rx_sclk``
     - ``u_reset.rx_hold[n]`` to ``u_rx.u_rx_rst``
     - reset synchronizer
     - one destination period
     - 8.98 ns
     - 17.96 ns
   * - sync error event
     - ``rx_sclk`` to ``core``
     - ``u_rx.u_sync_err.src_count`` (2 bits) to ``u_rx.u_sync_err.u_sync.meta``
     - gray count, two flops
     - shorter period
     - 8.98 ns
     - 13.47 ns
   * - overflow event
     - ``rx_sclk`` to ``core``
     - ``u_rx.u_overflow.src_count`` (2 bits) to ``u_rx.u_overflow.u_sync.meta``
     - gray count, two flops
     - shorter period
     - 8.98 ns
     - 13.47 ns
   * - alignment status
     - ``rx_sclk`` to ``osc``
     - ``u_rx.aligned_rx`` to ``u_rx.u_aligned.meta``
     - level, two flops
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - clock monitor toggle
     - ``rx_sclk`` to ``osc``
     - ``u_rx.toggle`` to ``g_monitor[n].u_monitor.u_sync.meta``
     - free-running toggle, two flops
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - DELAYF control
     - ``osc`` to the DELAYF (reported as ``rx_sclk``)
     - ``u_rx.u_delay.loadn_copy``, ``move``, ``direction`` to the IOLOGIC
       of each ``s<n>_d`` pin
     - DIRECTION settled one clock before MOVE
     - one source period
     - 13.47 ns
     - 13.47 ns
   * - settings request and receiver idle
     - ``osc`` to ``core``
     - ``u_regs.load_request[n]`` and ``u_reset.rx_hold[n]`` to
       ``u_xfer.u_request.meta``
     - toggle and level, two flops
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - held settings
     - ``osc`` to ``core``
     - ``u_regs.held`` (296 bits) to ``u_xfer.settings``
     - handshake data under the request toggle
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - frame log mean
     - ``core`` to ``osc``
     - ``u_xfer.log_mean_hold`` (16 bits) to ``u_regs.log_means``
     - handshake data under the frame count
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - geometry to pipeline
     - ``osc`` to ``core``
     - ``geometry_copy`` through logic to registers in ``u_core``
     - static while ``core`` is held
     - two destination periods
     - 26.94 ns
     - 26.94 ns
   * - geometry to port timing
     - ``osc`` to the port clock
     - ``geometry_copy`` through logic to registers in ``u_video.u_timing``
     - static while the port is held
     - two destination periods
     - 13.47 ns
     - 26.94 ns
   * - event counts
     - ``core`` to ``osc``
     - ``u_xfer.frame_count``, ``sync_count``, ``fifo_count`` of both
       cameras (3 bits each) to ``u_regs.u_counts.meta``
     - gray count, two flops
     - shorter period
     - 13.47 ns
     - 13.47 ns
   * - load done, port flag and lock
     - ``core`` and, in A, ``pix`` to ``osc``
     - ``u_xfer.load_done``, ``u_video.flag``, ``u_video.locked`` of both
       cameras to ``u_regs.u_levels.meta``
     - toggle answer and levels, two flops
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - port write pointer
     - ``core`` to ``pix``
     - ``u_video.u_fifo.wr_gray`` (10 bits) to
       ``u_video.u_fifo.u_wr_gray_sync.meta``
     - gray pointer, two flops
     - shorter period
     - 6.73 ns
     - absent
   * - port read pointer
     - ``pix`` to ``core``
     - ``u_video.u_fifo.rd_gray`` (10 bits) to
       ``u_video.u_fifo.u_rd_gray_sync.meta``
     - gray pointer, two flops
     - shorter period
     - 6.73 ns
     - absent
   * - port FIFO word
     - ``core`` to ``pix``
     - ``u_video.u_fifo.mem`` (DP16KD) to its read port
     - read behind the write pointer
     - none
     - inside the RAM
     - absent
   * - core reset to port read side
     - ``core`` to ``pix``
     - ``u_reset.g_core_rst[0].u_core_rst.rst_out`` to
       ``u_video.u_fifo.u_wr_down``
     - reset synchronizer
     - one destination period
     - 6.73 ns
     - absent
   * - port reset to write side
     - ``pix`` to ``core``
     - ``u_reset.u_pix_rst.rst_out`` to ``u_video.u_fifo.u_rd_down``
     - reset synchronizer
     - one destination period
     - 13.47 ns
     - absent
   * - frame start event
     - ``core`` to ``pix``
     - ``u_video.u_frame_event.src_count`` (2 bits) to
       ``u_video.u_frame_event.u_sync.meta``
     - gray count, two flops, fixed latency
     - shorter period
     - 6.73 ns
     - absent
   * - black frame
     - ``core`` to ``pix``
     - ``u_xfer.black`` to ``u_video.u_black.meta``
     - level, two flops
     - one destination period
     - 6.73 ns
     - absent
   * - underrun event
     - ``pix`` to ``core``
     - ``u_underrun.src_count`` (2 bits) to ``u_underrun.u_sync.meta``
     - gray count, two flops
     - shorter period
     - 6.73 ns
     - absent
   * - core reset release
     - ``osc`` to ``core``
     - ``u_reset.core_hold`` to ``u_reset.g_core_rst[n].u_core_rst``
     - reset synchronizer
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - pix reset release
     - ``osc`` to ``pix``
     - ``u_reset.core_hold`` to ``u_reset.u_pix_rst``
     - reset synchronizer
     - one destination period
     - 6.73 ns
     - absent
   * - core running flag
     - ``core`` to ``osc``
     - ``u_reset.core_running`` to ``u_reset.u_core_running.meta``
     - level, two flops
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - PLL lock
     - PLL to ``osc``
     - LOCK of ``u_clocks.u_pll`` to ``u_reset.u_locked.meta``
     - level, two flops
     - none
     - not timed
     - not timed
   * - reset pin
     - pin to ``osc``
     - ``RESET_N`` to ``u_reset.u_pin_rst``
     - reset synchronizer
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - SPI pins
     - pin to ``osc``
     - SCK, CS_N and MOSI to ``u_spi.u_pins.meta``
     - two flops
     - one destination period
     - 13.47 ns
     - 13.47 ns
   * - I2C lines
     - pin to ``osc``
     - SCL and SDA of both buses to ``u_i2c.u_lines.meta``
     - two flops
     - one destination period
     - 13.47 ns
     - 13.47 ns

The LOCK output of the PLL has no timing arc in nextpnr, so its routed delay
is not in the report and is not checked. LOCK is a slow level, and its delay
only postpones the ``core`` release.

Two crossings pass through logic in the netlist. The geometry copy does so by
design. For the log mean, synthesis merges the ``core_ready`` gate of the
register file into a LUT that takes the held value from ``core`` and
``core_ready`` from ``osc``. Neither path is sampled while its inputs move, so
a glitch of that logic is never taken.

Release check
-------------

``flow/route_checks.py`` reads the detailed net timings of a routed run. An
endpoint whose launching and capturing clocks differ is a crossing, and each
one must match exactly one row of the table by its clocks and the name of its
register. The held settings, the log mean and the DELAYF control are matched
by their nets as well, because synthesis names some of their registers after
the logic they feed.

- An endpoint that matches no row fails as a crossing not in the plan, and
  one that matches two rows fails as well.
- A row is met when the latest arrival among its endpoints is below its
  bound.
- A row without any net fails, unless it is absent in that variant or is
  one that the report cannot show (the FIFO words and the PLL lock).

nextpnr writes one launching clock per net. Where a net carries arrivals from
several clocks, it lists the endpoint once per clock without saying which
arrival belongs to which, so the check takes the latest of them against the
bound of the row. In the routed runs this happens at the port timing
registers that the geometry copy reaches together with a local signal, and
at the log mean registers.

The same report confirms the I/O cells of the video and sensor pins from the
list that the post-route script of nextpnr writes (``io_cells.csv``).

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell at the pad
   * - ``v<n>_data``, ``v<n>_hs``, ``v<n>_vs``, ``v<n>_de``
     - output register of the pad's IOLOGIC or SIOLOGIC (mode ``IREG_OREG``),
       clocked by the port clock
   * - ``v<n>_clk``
     - ODDRX1F in the pad's SIOLOGIC (mode ``IDDRX1_ODDRX1``), clocked by the
       port clock
   * - ``s<n>_d``
     - IDDRX2F with its DELAYF in the pad's IOLOGIC, clocked by that
       receiver's ``rx_sclk``
   * - ``s<n>_clk``
     - ECLKSYNCB

Port 1 and sensor 1 are unused in A. Their pins must then be driven low and
have no load, and any other cell at one of them fails.
