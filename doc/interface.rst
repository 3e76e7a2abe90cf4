Interface specification
=======================

Both images use one board and one pinout. Sensor 0 enters on the right side in
bank 2 and sensor 1 on the left side in bank 7, each with four LVDS data pairs,
an LVDS clock pair, an I2C bus and an XCLR line at 2.5 V. Both video ports
leave on the top at 3.3 V, port 0 on the right in bank 1 and port 1 on the
left across banks 0 and 1, so each camera leaves on the side where it enters. The board oscillator enters beside the
upper-left PLL, and the host SPI bus, the interrupt, the reset input and the two
FLAG outputs use the bank 8 pins that the configuration flash leaves free. A
drives the sensor 1 and video port 1 outputs low and ignores their inputs.

Everything seen at the host lives in a register file on ``osc``, so the host
can reach it while the PLL is unlocked or the core is held in reset.

Pins and banks
--------------

Every port of ``ltm_top`` is listed below with its ball, bank, VCCIO, I/O
standard and direction. An LVDS port names its true ball first and its
complement second. The table, the pin file ``flow/ltm.lpf`` and the port list
of ``ltm_top`` are compared by ``flow/pinout.py``, which also checks them
against the Trellis I/O database of the LFE5U-85F in CABGA381.

.. csv-table:: Pinout of A and B
   :header: "Port", "Ball", "Bank", "VCCIO", "Standard", "Direction"

   ``osc_clk``, A6, 0, 3.3 V, LVCMOS33, in
   ``reset_n``, R1, 8, 3.3 V, LVCMOS33, in
   ``s0_clk``, J20 / K20, 2, 2.5 V, LVDS, in
   ``s0_d[0]``, J19 / K19, 2, 2.5 V, LVDS, in
   ``s0_d[1]``, G19 / H20, 2, 2.5 V, LVDS, in
   ``s0_d[2]``, J18 / K18, 2, 2.5 V, LVDS, in
   ``s0_d[3]``, E20 / F19, 2, 2.5 V, LVDS, in
   ``s0_scl``, H18, 2, 2.5 V, LVCMOS25, in/out
   ``s0_sda``, H17, 2, 2.5 V, LVCMOS25, in/out
   ``s0_xclr``, J17, 2, 2.5 V, LVCMOS25, out
   ``s1_clk``, F2 / E2, 7, 2.5 V, LVDS, in
   ``s1_d[0]``, G3 / F3, 7, 2.5 V, LVDS, in
   ``s1_d[1]``, H4 / G5, 7, 2.5 V, LVDS, in
   ``s1_d[2]``, H5 / H3, 7, 2.5 V, LVDS, in
   ``s1_d[3]``, C1 / D1, 7, 2.5 V, LVDS, in
   ``s1_scl``, F4, 7, 2.5 V, LVCMOS25, in/out
   ``s1_sda``, E3, 7, 2.5 V, LVCMOS25, in/out
   ``s1_xclr``, E5, 7, 2.5 V, LVCMOS25, out
   ``v0_clk``, A15, 1, 3.3 V, LVCMOS33, out
   ``v0_data[0]``, C12, 1, 3.3 V, LVCMOS33, out
   ``v0_data[1]``, D12, 1, 3.3 V, LVCMOS33, out
   ``v0_data[2]``, E12, 1, 3.3 V, LVCMOS33, out
   ``v0_data[3]``, A12, 1, 3.3 V, LVCMOS33, out
   ``v0_data[4]``, A13, 1, 3.3 V, LVCMOS33, out
   ``v0_data[5]``, B13, 1, 3.3 V, LVCMOS33, out
   ``v0_data[6]``, C13, 1, 3.3 V, LVCMOS33, out
   ``v0_data[7]``, D13, 1, 3.3 V, LVCMOS33, out
   ``v0_data[8]``, E13, 1, 3.3 V, LVCMOS33, out
   ``v0_data[9]``, A14, 1, 3.3 V, LVCMOS33, out
   ``v0_data[10]``, C14, 1, 3.3 V, LVCMOS33, out
   ``v0_data[11]``, D14, 1, 3.3 V, LVCMOS33, out
   ``v0_data[12]``, E14, 1, 3.3 V, LVCMOS33, out
   ``v0_data[13]``, B15, 1, 3.3 V, LVCMOS33, out
   ``v0_data[14]``, C15, 1, 3.3 V, LVCMOS33, out
   ``v0_data[15]``, D15, 1, 3.3 V, LVCMOS33, out
   ``v0_data[16]``, E15, 1, 3.3 V, LVCMOS33, out
   ``v0_data[17]``, A16, 1, 3.3 V, LVCMOS33, out
   ``v0_data[18]``, B16, 1, 3.3 V, LVCMOS33, out
   ``v0_data[19]``, C16, 1, 3.3 V, LVCMOS33, out
   ``v0_data[20]``, D16, 1, 3.3 V, LVCMOS33, out
   ``v0_data[21]``, B17, 1, 3.3 V, LVCMOS33, out
   ``v0_data[22]``, C17, 1, 3.3 V, LVCMOS33, out
   ``v0_data[23]``, A17, 1, 3.3 V, LVCMOS33, out
   ``v0_hs``, A18, 1, 3.3 V, LVCMOS33, out
   ``v0_vs``, B19, 1, 3.3 V, LVCMOS33, out
   ``v0_de``, B18, 1, 3.3 V, LVCMOS33, out
   ``v1_clk``, C9, 0, 3.3 V, LVCMOS33, out
   ``v1_data[0]``, E6, 0, 3.3 V, LVCMOS33, out
   ``v1_data[1]``, D6, 0, 3.3 V, LVCMOS33, out
   ``v1_data[2]``, E7, 0, 3.3 V, LVCMOS33, out
   ``v1_data[3]``, D7, 0, 3.3 V, LVCMOS33, out
   ``v1_data[4]``, C6, 0, 3.3 V, LVCMOS33, out
   ``v1_data[5]``, C7, 0, 3.3 V, LVCMOS33, out
   ``v1_data[6]``, E8, 0, 3.3 V, LVCMOS33, out
   ``v1_data[7]``, D8, 0, 3.3 V, LVCMOS33, out
   ``v1_data[8]``, C8, 0, 3.3 V, LVCMOS33, out
   ``v1_data[9]``, B8, 0, 3.3 V, LVCMOS33, out
   ``v1_data[10]``, A7, 0, 3.3 V, LVCMOS33, out
   ``v1_data[11]``, A8, 0, 3.3 V, LVCMOS33, out
   ``v1_data[12]``, D9, 0, 3.3 V, LVCMOS33, out
   ``v1_data[13]``, E9, 0, 3.3 V, LVCMOS33, out
   ``v1_data[14]``, D10, 0, 3.3 V, LVCMOS33, out
   ``v1_data[15]``, E10, 0, 3.3 V, LVCMOS33, out
   ``v1_data[16]``, B9, 0, 3.3 V, LVCMOS33, out
   ``v1_data[17]``, C10, 0, 3.3 V, LVCMOS33, out
   ``v1_data[18]``, A9, 0, 3.3 V, LVCMOS33, out
   ``v1_data[19]``, B10, 0, 3.3 V, LVCMOS33, out
   ``v1_data[20]``, A10, 0, 3.3 V, LVCMOS33, out
   ``v1_data[21]``, A11, 0, 3.3 V, LVCMOS33, out
   ``v1_data[22]``, B11, 0, 3.3 V, LVCMOS33, out
   ``v1_data[23]``, C11, 0, 3.3 V, LVCMOS33, out
   ``v1_hs``, E11, 1, 3.3 V, LVCMOS33, out
   ``v1_vs``, B12, 1, 3.3 V, LVCMOS33, out
   ``v1_de``, D11, 1, 3.3 V, LVCMOS33, out
   ``spi_sck``, U2, 8, 3.3 V, LVCMOS33, in
   ``spi_cs_n``, T2, 8, 3.3 V, LVCMOS33, in
   ``spi_mosi``, V1, 8, 3.3 V, LVCMOS33, in
   ``spi_miso``, U1, 8, 3.3 V, LVCMOS33, out
   ``irq``, T1, 8, 3.3 V, LVCMOS33, out
   ``flag[0]``, R3, 8, 3.3 V, LVCMOS33, out
   ``flag[1]``, T3, 8, 3.3 V, LVCMOS33, out

``v<n>_data`` carries R in bits 23 … 16, G in 15 … 8 and B in 7 … 0.

The pin assignment follows from the device and the board.

- Each sensor sits in one bank so that its clock pair and its four data pairs
  share that bank's edge clock. The clock pairs are on the dedicated clock
  inputs PCLKT7_0 and PCLKT2_0, which reach ECLKSYNCB directly. The GR_PCLK
  balls are general routing clocks and are not used for the sensor clocks.
- The sensor data pairs use the IDDRX2F and DELAYF cells, which exist only on
  the left and right banks. LVDS inputs use the on-chip 100 Ω termination
  (``DIFFRESISTOR=100``), so the board has no termination resistor (assumed).
- The I2C lines are open drain with ``PULLMODE=UP``. The bus pull-ups to 2.5 V
  are on the board (assumed 2.2 kΩ).
- The oscillator is on A6, ULC_GPLL1T_IN, the bank 0 input of the upper-left
  PLL. The other input of that PLL, ULC_GPLL0T_IN on A4, is in bank 7, which
  carries sensor 1 at 2.5 V, and a 3.3 V oscillator there would force the
  sensor bank to 3.3 V. nextpnr places the PLL at ``EHXPLL_UL``.
- The top banks have 60 balls. The two video ports take 56 and the oscillator
  one. B6 (the complement of the oscillator input), A19 and B20 stay free.
  Port 0, which runs at 148.5 MHz in A, is entirely in bank 1. Port 1 spans
  banks 0 and 1.
- Bank 8 shares its balls with the configuration port. The quad SPI flash uses
  CSSPIN (R2) and D0 to D3 (W2, V2, Y2, W1) besides the dedicated CCLK, and
  none of these is assigned. The other eight balls of bank 8 carry the host
  signals. The LPF sets ``SLAVE_SPI_PORT``, ``MASTER_SPI_PORT`` and
  ``SLAVE_PARALLEL_PORT`` to ``DISABLE`` so that they are user I/O after
  configuration, and ``CONFIG_IOVOLTAGE=3.3`` to match the bank.
- Video data, HS, VS and DE leave from I/O-cell registers (``syn_useioff`` in
  ``video_out``), and each port clock is forwarded inverted by ODDRX1F.
  nextpnr has no LPF command for I/O registers, so the attribute sits in the
  RTL.
- Video outputs are LVCMOS33 at 8 mA with fast slew. MISO is 8 mA fast, and
  IRQ and FLAG are 4 mA slow. SCK and MOSI have pull-downs and CS_N and
  RESET_N pull-ups, so an unconnected host leaves the slave idle.

``flow/pinout.py`` fails on any of the following:

- a LOCATE ball that is not a user I/O of CABGA381, or a port without LOCATE,
  IOBUF or ``IO_TYPE``, or an LPF entry for a port that ``ltm_top`` lacks
- a ball used twice, the complement ball of an LVDS pair included
- a ball of the configuration flash (CSSPIN, MOSI, MISO, IO0 to IO3)
- a port outside its group's banks (sensor 0 in 2 or 3, sensor 1 in 6 or 7,
  video port 0 in 1, video port 1 in 0 or 1, host in 8, oscillator in 0) or
  with another standard
- two standards of different VCCIO in one bank
- an LVDS port outside banks 2, 3, 6 and 7, placed on the complement side of
  its pair, or in another bank than its sensor clock
- a sensor clock that is not on a PCLKT ball, or an oscillator that is not on a
  GPLL true input
- an I2C port without ``OPENDRAIN=ON``
- a clock file in which the FREQUENCY of ``osc_clk``, ``s0_clk`` or
  ``s1_clk`` is missing, given twice or differs from its variant's column of
  the table below, or which holds a FREQUENCY for another port or any other
  command
- a FREQUENCY line in the pin file
- a row of the table above that disagrees with the LPF, the database or the
  port list, or a port missing from it

Clocks at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - A
     - B
     - Constraint
   * - ``osc_clk``
     - 74.25 MHz ±50 ppm (assumed)
     - 74.25 MHz ±50 ppm (assumed)
     - 74.25 MHz in both clock files
   * - ``s0_clk``, ``s1_clk``
     - 222.75 MHz, DDR
     - 111.375 MHz, DDR
     - the variant's own rate in its clock file
   * - ``v0_clk``, ``v1_clk``
     - 148.5 MHz (port 0 only)
     - 74.25 MHz
     - derived from the PLL
   * - ``spi_sck``
     - up to 10 MHz
     - up to 10 MHz
     - none, oversampled on ``osc``
   * - ``s0_scl``, ``s1_scl``
     - 100 or 400 kHz
     - 100 or 400 kHz
     - none, generated on ``osc``

The pins and their buffer settings are in ``flow/ltm.lpf``, which both images
share. The clock frequencies of each image are in a clock file of its own
(``flow/clocks-A.lpf``, ``flow/clocks-B.lpf``), and every nextpnr run of a
variant reads the pin file and that variant's clock file. nextpnr derives
``rx_sclk`` at half the sensor clock, 111.375 MHz in A and 55.6875 MHz in B.
The PLL takes the oscillator with
CLKI_DIV 1, feeds back from CLKOP with CLKFB_DIV 1 and runs its VCO at 594 MHz,
so CLKOP (``core``) divides by 8 and CLKOS (``pix``) by 4.

Resets seen at the ports
------------------------

The power-on count runs for 65,536 ``osc`` clocks (883 µs) after
configuration and after each release of RESET_N. ``POR_CYCLES`` lowers the
count in simulation. RESET_N is asserted asynchronously and must be low while
the oscillator starts (assumed, from the board supervisor). A simulation must
drive it low from time zero.

.. list-table::
   :header-rows: 1

   * - Condition
     - Video pins
     - FLAG
     - Host and I2C pins
   * - ``osc`` reset (power-on count, RESET_N)
     - low, clock included
     - high
     - MISO released, IRQ low, SCL and SDA released, XCLR low
   * - core reset (PLL unlocked or ``CORE_RESET``)
     - low, clock included
     - high
     - working; core registers read 0xFFFF
   * - receiver reset (sensor clock lost or ``RXn_RESET``)
     - timing continues from the oscillator with black pixels
     - high for that camera
     - working
   * - A, camera 1 and port 1
     - always low
     - ``flag[1]`` low
     - SCL and SDA of bus 1 never driven, ``s1_xclr`` low

A core reset holds ``pix`` as well, and every domain is held during the ``osc``
reset. Apart from the core counters described below, register contents
survive a core or receiver reset and are cleared only by the ``osc`` reset.

Each domain reset is asserted at once and ends on an edge of the domain's
own clock, after a two-flop reset synchronizer. We call the first rising edge
after that one clock 1 of the domain, since it is the first edge at which the
logic acts. No port takes a transfer while the logic behind it is held, and
where a port cannot act in clock 1, the tables below give the reason and the
earliest access. The top-level cases ``tb_reset_n``, ``tb_reset_core`` and
``tb_reset_rx0`` / ``tb_reset_rx1`` time a transfer at each port into these
clocks.

Release of the ``osc`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``osc`` reset ends at the rising ``osc`` edge ``POR_CYCLES`` + 3 after
RESET_N rises, counting the first edge that samples RESET_N high as edge 1.
Two edges go to the pin synchronizer and one to the register that ends the
count, so the reset lasts 65,539 clocks (882.7 µs) in the device.

The SPI pins pass a two-flop synchronizer that has no reset, so the slave acts
on the pins as they stood two ``osc`` edges earlier. A transfer is accepted if
CS_N was still high at the edge before the one that ends the reset. Its first
rising SCK edge comes at least 40 ns after CS_N falls (Host SPI), which is
after the reset has ended, so no bit is shifted while the slave is held. The
host cannot see the ``osc`` edges, so it should wait ``POR_CYCLES`` + 4 clocks
(882.8 µs) after RESET_N rises before CS_N falls.

.. list-table::
   :header-rows: 1

   * - CS_N falls
     - Outcome
   * - before the last ``osc`` clock of the reset, RESET_N low included
     - ignored until CS_N has been high: no write takes effect and MISO stays
       released for the whole transfer
   * - in the last ``osc`` clock of the reset
     - accepted, seen high at clock 1 through the synchronizer
   * - in clock 1 or later
     - accepted; a read returns the reset value, a write takes effect in the
       ``osc`` clock after its 24th rising SCK edge is detected
   * - before RESET_N falls, with the transfer still running
     - cut by the reset, and the rest of it is ignored as above

The other domains follow the ``osc`` reset:

- ``core_hold`` falls in clock 1 when the PLL is locked, because ``CONTROL``
  is cleared by the reset. The core and ``pix`` resets then end two clocks of
  their own later, about four ``osc`` clocks after the ``osc`` reset, and the
  core runs with the default geometry of the variant.
- Each receiver stays held until its clock monitor has seen 4,096 ``osc``
  clocks (55.2 µs) of toggles, since the monitor is reset with ``osc``.
- ``FLAG`` stays high, because the clock monitors report no clock until
  then.

Release of the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Writing ``CONTROL`` bit 0 clear drops ``core_hold`` in the ``osc`` clock after
the write, and the core and ``pix`` resets end two clocks of their own later.
The core registers read 0 from the first ``osc`` clock with ``STATUS`` bit 1
set (Core-domain registers and core reset).

The receive FIFO cannot be read in clock 1. Writes stopped when the core
reset began, and the entries left in the FIFO belong to a line that the reset
cut. The core reset clears the read pointer, so the read side copies the
synchronized write pointer in clocks 1 to 4, which drops those entries.
Writes resume a few clocks after the release, once the synchronized read
pointer equals the write pointer. The row sequencer starts no line in its
first 32 clocks, the least gap between two lines.

.. list-table::
   :header-rows: 1

   * - Port
     - Core or port clock
     - Outcome
   * - receive FIFO to the core
     - 1 to 4
     - nothing shown or read, the entries left by the reset are dropped
   * - receive FIFO to the core
     - 5 on
     - entries written after the release reach the core port, which drops
       them up to the first line with F set
   * - receive FIFO to the core
     - 33 on
     - the first beat of that line is taken in the first clock in which it
       is at the head with at least 8 beats held
   * - video port, data, HS, VS, DE
     - 1 and 2
     - low, because the I/O registers have their own reset synchronizer
   * - video port clock
     - 1 and 2
     - low
   * - video port clock
     - 3
     - first rising edge in the middle of the clock
   * - video port, HS
     - 7 on
     - runs once the timing generator has taken the geometry (clock 7 to 9
       in the cases), starting with the last front porch line
   * - video port, VS
     - one line after the first HS
     - rises, followed by ``VBP`` back porch lines and then blanking lines
       until the first target
   * - video port, DE
     - later
     - line 0 at the target of the first frame start, black if that target
       falls inside the back porch (Output timing)
   * - ``FLAG``
     - all
     - high until the port shows video

The first beat comes at the earliest when the SAV of a frame is on the sensor
pins in the first ``rx_sclk`` cycle after the core reset ends. That frame is
the first one the core reads, and its first beat is taken in core clock 33 in
A (16 beats held) and in clock 36 or 37 in B. Its statistics set the key of
the next frame, and a commit made while the core was held applies from it.
The FIFO then holds 8 of its 16 entries in A, and no FIFO error is counted.

The port holds its flag high through its own reset, so ``FLAG`` stays high
across the release (``tb_reset_core_flag``). Every frame after the release
has VS and a back porch before line 0 (``tb_reset_core_vs``). The lead from a
frame start to line 0 is only 19 lines, so a frame that starts too soon after
the release for a whole back porch is sent black with ``FLAG`` high and a
shorter back porch. It locks the port, and the next frame shows video with
nominal timing. A frame that starts later is shown at once after a longer
back porch. Output timing gives the limits and the bound on the first DE of
video (Start after a port reset).

Release of a receiver reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing ``CONTROL`` bit 1 or 2 clear drops the receiver's hold in the ``osc``
clock after the write, and the receiver reset ends two ``rx_sclk`` edges later.
The FIFO write side opens in clock 1, since the read side copied the cleared
write pointer while the receiver was held. The lane bit history and
the IDDRX2F run through the reset, so the code detector compares bits that
arrived in the last clocks of the reset as well.

.. list-table::
   :header-rows: 1

   * - Sensor words in the first ``rx_sclk`` cycle
     - Outcome
   * - active words of a line in progress
     - dropped with the rest of that line, because the lane has seen no code
       yet. The lane locks on the next code. Lines written after that are
       dropped at the core port up to the first line with F set, whose first
       beat is the first one the core takes.
   * - the first word of the SAV of line 0
     - the lane locks on that SAV and the frame is received whole. Its line 0
       is the first line the core takes, and its statistics set the key of the
       next frame.

The core pads and flushes the frame that the reset cut, as for a clock loss,
and drops a frame start that arrives before the flush has ended. Nominal
sensor timing never does so, since the padding keeps the nominal line time
and the flush ends 19 lines after the last row of the cut frame. The port
shows the first frame after the release only if the relock rules of Output
timing accept its target. After a release in mid-line that frame was shown,
0.99 frames after the release. After a release as a frame began, the black
frame in progress ended after that frame's target, so the frame after it was
the first one shown, 1.4 frames after the release. In A ``RX1_RESET`` is
stored and has no other effect.

Host SPI
--------

The host is an SPI master in mode 0 (CPOL 0, CPHA 0). A transfer is 24 SCK
cycles with CS_N low: a command byte (bit 7 set for a read, bits 6 … 0 the
address) and 16 data bits, all MSB first. SCK, CS_N and MOSI are sampled by
two-flop synchronizers on ``osc``. A rising SCK edge is acted upon two ``osc``
clocks after it is first sampled, and MOSI is taken from the same sample as
the SCK level that shows the edge.

- A read returns the register as it stood in the ``osc`` clock after the one
  that detects the eighth rising SCK edge. MISO carries the first data bit
  from that clock on and changes right after each later detected rising
  edge, so the host samples each bit at the next rising edge. MISO is 0 during the command byte and after the
  24th bit. It is driven from three ``osc`` clocks after CS_N falls and
  released three ``osc`` clocks after CS_N rises.
- A write takes effect in the ``osc`` clock after the 24th rising edge is
  detected. A transfer with fewer than 24 rising edges writes nothing, and
  rising edges after the 24th are ignored.
- Reads have no side effects. Every read returns the value held before the
  clock edge at which it is taken, so a register that changes in that clock
  reads its old value.
- A transfer that has begun when the ``osc`` reset ends is ignored until CS_N
  has been high.

.. list-table:: SPI pin requirements
   :header-rows: 1

   * - Item
     - Requirement
   * - SCK frequency
     - 10 MHz or less
   * - SCK high time, low time
     - 40 ns or more each
   * - CS_N falling to the first rising SCK edge
     - 40 ns or more
   * - 24th rising SCK edge to CS_N rising
     - 40 ns or more
   * - CS_N high between transfers
     - 40 ns or more
   * - MOSI stable around each rising SCK edge
     - from 5 ns before to 30 ns after

Register map
------------

Registers are 16 bits wide. Reset values apply after the ``osc`` reset. Bits
not listed read 0 and ignore writes. Unused addresses read 0 and ignore
writes, read-only registers ignore writes, and write-only registers read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0x4C54
     -
   * - 0x01
     - ``VARIANT``
     - R
     - 0 or 1
     - 0 for A, 1 for B
   * - 0x02
     - ``STATUS``
     - R
     -
     - 0 PLL locked, 1 core ready, 2 and 3 sensor clock present (0, 1),
       4 and 5 receiver aligned (0, 1), 6 and 7 commit pending (camera 0, 1),
       8 and 9 ``FLAG`` pins (port 0, 1), 10 and 11 output locked (port 0, 1)
   * - 0x03
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0
     - 0 and 1 sensor clock lost (0, 1), 2 PLL lock changed, 3 and 4 sync
       error (0, 1), 5 FIFO error, 6 commit refused, 7 and 8 frame done
       (camera 0, 1), set when ``FRAME_CNTn`` counts
   * - 0x04
     - ``IRQ_ENABLE``
     - R/W
     - 0
     - same bits, ``IRQ`` = OR of enabled status bits
   * - 0x05
     - ``CONTROL``
     - R/W
     - 0
     - 0 ``CORE_RESET``, 1 ``RX0_RESET``, 2 ``RX1_RESET`` (held while set)
   * - 0x06
     - ``COMMIT``
     - W
     -
     - writing bit 0 set requests a commit
   * - 0x08, 0x09
     - ``SYNC_ERR0``, ``SYNC_ERR1``
     - R, write clears
     - 0
     - saturating count of code, line and frame-length errors
   * - 0x0A, 0x0B
     - ``FIFO_ERR0``, ``FIFO_ERR1``
     - R, write clears, core
     - 0
     - saturating count of FIFO overflows and underflows of the camera
   * - 0x0C, 0x0D
     - ``FRAME_CNT0``, ``FRAME_CNT1``
     - R, core
     - 0
     - frames completed by the core, wrapping
   * - 0x0E, 0x0F
     - ``RX0_DELAY``, ``RX1_DELAY``
     - R/W
     - 0
     - DELAYF setting for every lane of the sensor, 7 bits
   * - 0x10
     - ``I2C_CMD``
     - W
     -
     - 0 start before, 1 stop after, 2 read (else write), 3 NACK after the
       read byte, 4 bus (sensor 0 or 1); a write starts the byte
   * - 0x11
     - ``I2C_DATA``
     - R/W
     - 0
     - bits 7 … 0, byte to send, byte received
   * - 0x12
     - ``I2C_STATUS``
     - R
     - 0
     - 0 busy, 1 ACK received on the last written byte
   * - 0x13
     - ``I2C_DIV``
     - R/W
     - 97
     - 16 bits, SCL half period in ``osc`` cycles, 97 for 400 kHz and 372 for
       100 kHz
   * - 0x14
     - ``XCLR``
     - R/W
     - 0
     - 0 and 1 sensor XCLR pins
   * - 0x18 … 0x1F
     - ``H_ACTIVE``, ``H_TOTAL``, ``V_ACTIVE``, ``V_TOTAL``, ``HFP``,
       ``HSW``, ``VFP``, ``VSW``
     - R/W, static
     - per variant
     - geometry in pixels and lines, 12 bits for the horizontal and 11 bits
       for the vertical fields, used by the core from the end of a core reset
   * - 0x20
     - ``DEFECT_THR``
     - R/W, shadow
     - 256
     - 12 bits
   * - 0x21 … 0x23
     - ``DECOMP_X1`` … ``X3``
     - R/W, shadow
     - 1024, 2048, 3072
     - 12 bits each
   * - 0x24
     - ``DECOMP_S``
     - R/W, shadow
     - 0x9630
     - S0 in bits 3 … 0 up to S3 in bits 15 … 12
   * - 0x25 … 0x27
     - ``WB_R``, ``WB_G``, ``WB_B``
     - R/W, shadow
     - 4096
     - Q4.12
   * - 0x28 … 0x30
     - ``CCM_00`` … ``CCM_22``
     - R/W, shadow
     - identity
     - signed Q3.12, row-major
   * - 0x31
     - ``EPS``
     - R/W, shadow
     - 0x8D
     - mantissa in bits 3 … 0, shift in bits 7 … 4
   * - 0x32
     - ``KEY_RECIP``
     - R/W, shadow
     - 22,756
     - Q4.12
   * - 0x33
     - ``DEFAULT_LOG``
     - R/W, shadow
     - 20,480
     - Q5.11
   * - 0x38, 0x39
     - ``LOG_MEAN0``, ``LOG_MEAN1``
     - R, core
     - 0
     - mean log luminance of the last closed frame, Q5.11 (the statistics
       mean without its last bit)

The geometry resets to the table of the specification for the variant. In A
every camera 1 bit of ``STATUS`` and ``IRQ_STATUS`` stays 0 and the camera 1
counters stay 0. The camera 1 bits of ``IRQ_ENABLE``, ``RX1_DELAY`` and
``XCLR`` bit 1 are stored and read back in A, and have no other effect.

Status and interrupts
~~~~~~~~~~~~~~~~~~~~~

- ``STATUS`` bit 0 is the PLL LOCK output through a synchronizer. Bit 1 is set
  once the core domain itself has left reset, seen back through a synchronizer
  on ``osc``, and clears in the clock after a core reset is asserted.
- ``IRQ_STATUS`` bits are set by events and cleared by writing 1. An event in
  the clock of the clearing write leaves its bit set. Bit 2 is also set when
  the ``osc`` reset ends with the PLL locked, and otherwise when the PLL first
  locks after it. Bits 0 and 1 are set only when a clock that was present
  goes away.
- The ``IRQ`` pin is active high, push-pull, and follows ``IRQ_STATUS`` and
  ``IRQ_ENABLE`` one ``osc`` clock later.

Counters
~~~~~~~~

- ``SYNC_ERRn`` counts the receiver's code errors and the core's line and
  frame errors (early or lost L flag, short frame, missing or stray words).
  ``FIFO_ERRn`` counts overflows of the receive FIFO, underflows of the core's
  row sequencer, and overflows and underruns of the output port FIFO. Events
  from two sources in one core clock count once, and so do receiver events
  between the same two core clock edges.
- Events cross from ``core`` to ``osc`` as three-bit gray counts, so every
  event is counted as long as fewer than eight arrive between two ``osc``
  clocks.
- A write of any value clears ``SYNC_ERRn`` or ``FIFO_ERRn``. Events in the
  clock of the clearing write are counted after the clear, so the counter
  reads 1 after a single such event.
- ``FRAME_CNTn`` and ``LOG_MEANn`` change when a frame's statistics close.
  ``LOG_MEANn`` reads 0 until the first frame after a core reset closes.

Core-domain registers and core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``FIFO_ERRn``, ``FRAME_CNTn`` and ``LOG_MEANn`` describe the running core.
While ``STATUS`` bit 1 is clear they read 0xFFFF, writes to ``FIFO_ERRn`` are
ignored, and all three are held at 0. In the first ``osc`` clock with bit 1
set they read 0, and they count from that clock on. ``SYNC_ERRn`` keeps its
count through a core reset.

The core and the output generators take the geometry when the core reset
ends. The register file feeds them a copy that follows the geometry
registers while the core is held and is frozen from the clock in which the
core reset ends. A geometry write while the core runs shows at once on
readback and reaches the core at the next core reset.

Clock monitors and FLAG
~~~~~~~~~~~~~~~~~~~~~~~

Each receiver has a flop that toggles on every rising ``rx_sclk`` edge, with an
initial value and no reset. Its clock monitor samples it on ``osc`` through a
synchronizer and watches for changes of the sampled level.

- After 256 ``osc`` clocks (3.45 µs) without a change the clock is lost: the
  receiver is held, ``STATUS`` bit 2 or 3 clears and ``IRQ_STATUS`` bit 0 or 1
  is set.
- After 4,096 ``osc`` clocks (55.2 µs) of changes without such a gap the clock
  is present again and the receiver is released.
- The toggle rate of A (55.7 MHz) is above the Nyquist rate of ``osc``, but its
  alias at 18.6 MHz still changes the sampled level every two clocks. A toggle
  rate within 145 kHz of a multiple of 74.25 MHz would alias to gaps of 256
  clocks and is not allowed.

``FLAG`` of a port is high while the core is held, while the sensor clock of
its camera is not present, and while the port sends a black frame (free run
after a clock loss until the generator locks again, or a dropped frame). It
is registered on ``osc`` and follows the port's own flag within three ``osc``
clocks. In A ``flag[1]`` is always low.

Settings commit
---------------

Settings registers (0x20 … 0x33) are written into a shadow set and read back
from it. Writing ``COMMIT`` with bit 0 set copies the shadow set into a
separate held set and opens one load per camera. Each camera's
``settings_xfer`` sees the load through a synchronizer in ``core``, copies the
whole held set into its active set in one clock at its next frame start, and
answers with a toggle that clears the camera's pending bit (``STATUS`` bit 6
or 7) on ``osc``. The held set is not written again until every pending bit
is clear, so a camera always copies one complete set. The active set changes
in the core clock after the frame start and is constant for the whole frame.

A camera without frames loads at once instead of waiting for a frame start.
That is the case while its receiver is held (sensor clock lost or
``RXn_RESET``), before its first frame start after a core reset, and after
2^22 core clocks (56.5 ms) without a frame start.

While the core is held a commit is accepted, updates the held set and opens
no load. When the core reset ends, every camera loads the held set at once,
and its pending bit stays set for at most 12 ``osc`` clocks (162 ns).

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Settings write while a commit is pending
     - written to the shadow set only; the pending load takes the committed
       set
   * - Host write during the frame-start copy
     - no effect on the copy, which reads only the held set
   * - ``COMMIT`` while either pending bit is set, including the clock in which
       the last one clears
     - refused: held set and pending bits unchanged, ``IRQ_STATUS`` bit 6 set;
       the shadow set stays for a later commit
   * - ``COMMIT`` while the core is held
     - accepted without a pending bit; loaded when the core reset ends
   * - ``COMMIT`` while the load that follows the end of a core reset is
       pending (at most 12 ``osc`` clocks)
     - refused like any commit during a pending load
   * - Core reset asserted while a load is pending
     - pending bits clear; the held set is loaded when the core reset ends
   * - Receiver held (sensor clock lost or ``RXn_RESET``) while a load is
       pending
     - the held camera loads the held set at once, and its pending bit clears
       within 12 ``osc`` clocks after the receiver is held, which for a lost
       clock is 256 ``osc`` clocks (3.45 µs) after the last toggle seen. The
       first frame after the release uses that set. In B the other camera
       still loads at its own next frame start
   * - ``COMMIT`` while a receiver is held and no pending bit is set
     - accepted; the held camera loads at once as above, and in B the other
       camera loads at its next frame start
   * - Frame start in the core clock in which the synchronized load request
       arrives
     - the set is taken at that frame start
   * - Read of ``FIFO_ERRn``, ``FRAME_CNTn`` or ``LOG_MEANn`` while ``STATUS``
       bit 1 is clear
     - 0xFFFF
   * - Write to ``FIFO_ERRn`` while ``STATUS`` bit 1 is clear
     - ignored
   * - Any access in the first ``osc`` clock with ``STATUS`` bit 1 set
     - core registers read 0, a clearing write clears, a commit is refused
       while the load of the held set is pending
   * - Read of a counter in the clock in which it counts
     - the value before the count
   * - Clearing write and event in the same clock
     - the event is counted after the clear
   * - Write 1 to an ``IRQ_STATUS`` bit in the clock of its event
     - the bit stays set
   * - Geometry write in the clock in which the core reset ends
     - taken at the next core reset
   * - ``CORE_RESET`` and PLL lock loss, ``RXn_RESET`` and clock loss
     - the domain is held while either holds it
   * - ``I2C_CMD`` write while ``I2C_STATUS`` bit 0 is set
     - ignored
   * - ``I2C_DATA`` write while a byte is on the bus
     - changes the register only; the byte on the bus was taken at its
       ``I2C_CMD`` write
   * - Received byte and ``I2C_DATA`` write in the same clock
     - the received byte is kept
   * - Any SPI transfer during the ``osc`` reset
     - ignored, MISO released

Sensor I2C
----------

One byte master serves both buses and drives a line only low. A write to
``I2C_CMD`` while the master is idle starts one byte on the bus named by bit
4, with the byte in ``I2C_DATA`` for a write. ``I2C_STATUS`` bit 0 is set
until the byte, its acknowledge and any stop are done. After a write byte bit
1 shows the slave's ACK. After a read byte ``I2C_DATA`` holds the byte, and
the master sends ACK unless bit 3 asked for NACK.

- A byte with bit 0 set opens with a start, and with a repeated start if the
  bus is still held from the previous byte. A byte for a bus that the master
  does not hold always opens with a start.
- Between bytes without a stop the master holds SCL low. A transaction must
  end with a stop before the other bus is used, or the first bus stays held.
- The master waits while a slave holds SCL low, for up to 65,535 ``osc``
  clocks (883 µs) per bit, and then carries on.
- Arbitration and bus recovery are not supported.

Sensor register access
~~~~~~~~~~~~~~~~~~~~~~

Each sensor answers at address 0x1A on its own bus, so its write address
byte is 0x34 and its read address byte 0x35. Its registers have a 16-bit
address, sent high byte first, and 8-bit data, and the address steps by one
after every data byte. Below, ``b`` is the bus (0 or 1) and ``R`` the
register address. After every ``I2C_CMD`` write the host reads
``I2C_STATUS`` until bit 0 is clear, and after every written byte bit 1 must
be set. Bit 1 keeps the ACK of the last written byte, so after a read byte it
still shows the ACK of the read address byte.

.. list-table:: Write of byte ``D`` to register ``R``
   :header-rows: 1

   * - Step
     - Register
     - Value
     - Then
   * - 1
     - ``I2C_DATA``
     - 0x0034
     -
   * - 2
     - ``I2C_CMD``
     - 0x0001 + 0x10 · ``b`` (start)
     - bit 0 clear, bit 1 set
   * - 3
     - ``I2C_DATA``
     - ``R[15:8]``
     -
   * - 4
     - ``I2C_CMD``
     - 0x0000 + 0x10 · ``b``
     - bit 0 clear, bit 1 set
   * - 5
     - ``I2C_DATA``
     - ``R[7:0]``
     -
   * - 6
     - ``I2C_CMD``
     - 0x0000 + 0x10 · ``b``
     - bit 0 clear, bit 1 set
   * - 7
     - ``I2C_DATA``
     - ``D``
     -
   * - 8
     - ``I2C_CMD``
     - 0x0002 + 0x10 · ``b`` (stop after)
     - bit 0 clear, bit 1 set

Further bytes go to ``R`` + 1 and on. Each is sent as steps 7 and 8, with
0x0000 in place of 0x0002 on every byte but the last.

.. list-table:: Read of ``N`` bytes from register ``R``
   :header-rows: 1

   * - Step
     - Register
     - Value
     - Then
   * - 1 to 6
     - as for a write
     -
     -
   * - 7
     - ``I2C_DATA``
     - 0x0035
     -
   * - 8
     - ``I2C_CMD``
     - 0x0001 + 0x10 · ``b`` (repeated start, because the bus is still held)
     - bit 0 clear, bit 1 set
   * - 9
     - ``I2C_CMD``
     - 0x0004 + 0x10 · ``b`` (read, ACK after), for each byte but the last
     - bit 0 clear, ``I2C_DATA`` holds the byte
   * - 10
     - ``I2C_CMD``
     - 0x000E + 0x10 · ``b`` (read, NACK after, stop), for the last byte
     - bit 0 clear, ``I2C_DATA`` holds the byte

A one-byte read skips step 9. If bit 1 is clear after a written byte, the
sensor has not answered, for example because of a wrong address or because
its XCLR is low. The master cannot send a stop alone, so the host ends the
transaction with one more ``I2C_CMD`` write of 0x0002 + 0x10 · ``b``, which
sends the byte in ``I2C_DATA`` and then the stop. A byte takes about 26 µs
on the bus at ``I2C_DIV`` = 97, and each step is one SPI transfer of 2.4 µs
plus the polls.

Bring-up
--------

The host brings the link up from power-on with register accesses alone. The
core takes the geometry only when a core reset ends, and it counts sync errors
only while it runs, so the geometry is written while ``CORE_RESET`` holds the
core and the core is released before the delay search. On the default
geometry the core's steps are longer than the lines of a smaller sensor
format, its receive FIFO overflows, and its own line errors enter
``SYNC_ERRn`` at times that have nothing to do with the setting. In A's short
bring-up case, written that way, clean settings read errored at random, the
search chose a setting 6.7 taps from a transition zone where 24.6 were
reachable, and the first commit was never taken. In B both cameras can be brought up at
once, since each has its own registers, and the table gives the accesses of
camera ``n``.

.. list-table:: Bring-up sequence
   :header-rows: 1

   * - Step
     - Accesses
     - Wait before the next step, and its reason
   * - 1. Reset
     - RESET_N high
     - ``POR_CYCLES`` + 4 ``osc`` clocks (882.8 µs), because SPI transfers
       are ignored during the ``osc`` reset
   * - 2. Identity
     - read ``ID`` (0x4C54) and ``VARIANT``
     -
   * - 3. PLL
     - poll ``STATUS`` bit 0
     - until the PLL locks (lock time of the device, assumed). The core is
       held while the PLL is unlocked.
   * - 4. Hold
     - write ``CONTROL`` = 0x0007 (A: 0x0003)
     - core and receivers held
   * - 5. Sensor reset
     - write ``XCLR`` = 0, then ``XCLR`` = 0x0003 (A: 0x0001)
     - XCLR low time and start-up time of the sensor (sensor data sheet,
       assumed). The sensor answers I2C only after its start-up.
   * - 6. Sensor set-up
     - I2C reads of the sensor's model ID, I2C writes of its format
       registers, I2C reads of the same registers to compare, and last the
       write that starts streaming (Sensor register access)
     - each byte until ``I2C_STATUS`` bit 0 clears, about 26 µs at the
       default divider; a byte without ``I2C_STATUS`` bit 1 after a written byte is
       a NACK and stops the bring-up of that sensor
   * - 7. Geometry
     - write ``H_ACTIVE`` … ``VSW`` for the sensor's format
     - the core is still held, so it takes them at its release
   * - 8. Core release
     - write ``CONTROL`` = 0x0006 (A: 0x0002), poll ``STATUS`` bit 1
     - ``STATUS`` bit 1 sets a few ``osc`` clocks after the write
   * - 9. Sensor clock
     - poll ``STATUS`` bit 2 + n
     - 4,096 ``osc`` clocks (55.2 µs) after the sensor clock starts, the time
       that the clock monitor needs to see it present
   * - 10. Receiver release
     - write ``CONTROL`` = 0x0000, poll ``STATUS`` bit 4 + n
     - up to ``V_TOTAL`` − ``V_ACTIVE`` + 2 line times, because the lanes lock
       on the next codes and the aligned bit needs a whole line with every
       lane locked. The host goes on to the search if the bit is still
       clear, because ``RXn_DELAY`` = 0 can lie in a transition zone.
   * - 11. Delay search
     - Delay search below, then write the chosen ``RXn_DELAY``
     - ``V_TOTAL`` − ``V_ACTIVE`` + 2 line times for the lanes to relock
   * - 12. Settings
     - write 0x20 … 0x33, then ``COMMIT`` = 0x0001
     - until ``STATUS`` bit 6 + n clears, at the next frame start of the
       camera, because a commit is taken only there
   * - 13. Video
     - write 0xFFFF to ``IRQ_STATUS`` and any value to ``SYNC_ERRn`` and
       ``FIFO_ERRn``, poll ``STATUS`` bits 8 + n clear and 10 + n set
     - up to two frame times, until the port has locked and shows the first
       frame without ``FLAG``

A line time is ``H_TOTAL`` pixel times of the sensor (14.81 µs in A and
22.22 µs in B at full size). The host knows it from the format that it wrote
in step 6.

Delay search
~~~~~~~~~~~~

Data words carry no check, so the only error figure of the link is
``SYNC_ERRn``, the count of the receiver's code errors. Every active line
carries an SAV and an EAV of four words on each lane, 96 code bits per lane,
and vertical blanking lines carry none. A sampling point near a data
transition therefore shows as code errors within a few lines, while a
sampling point that has moved by a whole bit only slips the lane, which
relocks at the next code.

The search measures 33 settings of ``RXn_DELAY``, 0, 4, 8 … 124 and 127. A
step of 4 taps (0.1 ns) is a sixth of the IDDRX2F setup and hold window of
the budget, so every transition zone covers at least six settings. For each
setting the host does the following.

#. Write ``RXn_DELAY``. The DELAYF moves one tap every three ``osc`` clocks,
   so a step of 4 taps is done in 0.16 µs, within the write itself.
#. Wait ``V_TOTAL`` − ``V_ACTIVE`` + 2 line times. A lane that slipped relocks
   at its next code, which can be the first SAV after vertical blanking, and
   the aligned bit needs the line after it. After an errored window or one
   that did not count, wait ``V_TOTAL`` + 2 line times instead. The core
   counts the line and frame errors of a frame that the previous setting
   damaged when that frame ends or the next one starts, which can be up to a
   frame later, and such an error would mark a clean setting as errored.
#. Write 0x0009 (camera 0) or 0x0012 (camera 1) to ``IRQ_STATUS``, which
   clears the camera's clock-lost and sync-error bits, and any value to
   ``SYNC_ERRn``. Then read ``STATUS``.
#. Wait ``V_TOTAL`` − ``V_ACTIVE`` + 8 line times, which holds at least 8
   active lines (3,072 code bits over the four lanes). A setting at which
   one code bit in a thousand is wrong then shows an error with a
   probability of 95 %.
#. Read ``SYNC_ERRn``, ``STATUS`` and ``IRQ_STATUS``.

A window counts only if the sensor clock was present throughout it, because
a receiver held by a clock loss counts no errors, and after its release counts
none before its first aligned line. ``STATUS`` bit 2 + n must be set in the
read of step 3 and in that of step 5, and ``IRQ_STATUS`` bit n must be clear
in step 5. The read of step 3 is needed because the clearing write also
clears a loss that fell into the wait of step 2, and the receiver may still
be held when the window begins. A window that does not count is repeated from
step 2 once ``STATUS`` bit 2 + n is set again, polled for up to one window
time. The host does not wait for bit 4 + n, which never stays set at a
setting inside a transition zone. A counted window is clean if ``SYNC_ERRn``
reads 0 and ``STATUS`` bit 4 + n (aligned) is set at its end. Every other
counted window is errored, including one with no count that ends unaligned.
After three repeats of one setting without a counted window the search stops
and reports a lost sensor clock.

A window takes 2 (``V_TOTAL`` − ``V_ACTIVE``) + 10 line times, 100 in A and 70
in B at full size, and each window after an errored one ``V_ACTIVE`` line
times more. The testbench's default sensor (clock in the middle of the bit)
gives 16 errored settings in A, 15 of them followed by another window, and
13 in B, so the search takes 19,500 line times (0.29 s) in A and 11,670
(0.26 s) in B at full size, SPI accesses not counted.

Choice rule
~~~~~~~~~~~

The bit is 89.8 taps long in A and 179.6 in B, against a range of 127 taps.
A's range therefore always holds at least one whole open eye, while B's
holds at most one transition zone, and with the sensor clock in the middle of
the bit that zone falls in the middle of the range, with clean runs at both
ends. The rule works from the clean runs, the runs of consecutive clean
settings, and from the open eye, which is the bit length less the closed
part. The closed part is the span of the widest errored run that has clean
settings on both sides, from its first to its last setting, plus one step,
since each of its edges lies somewhere within a step. Where no errored run
has clean settings on both sides, the closed part of the eye from the budget
(1.37 ns, 55 taps) stands in for it.

- A clean run with errored settings on both sides offers its middle, rounded
  down to a whole tap.
- A clean run that reaches an end of the range and has errored settings on
  its other side offers the setting half an open eye away from its first
  errored setting, rounded to the nearest tap and held within the range. In
  B, where a whole zone lies inside the range, that is the end of the range.
- A search without an errored setting takes 64.

The host takes the setting farthest from the nearest errored setting, and the
lower one of two at the same distance. Taking the middle of a run that ends
at a limit of the range would place the sampling point nearer to the seen
errors than needed, and in A the end of the range can lie near a transition
zone that the search cannot see, so the half eye is used instead. With the
default sensor of the testbench B takes 0, 1.25 ns from the first errored
setting, where the middle of the same run lies 0.64 ns from it.

The chosen setting must leave a margin, its distance from the nearest
transition zone, within 8 taps (0.2 ns) of the best margin that any setting
of the range reaches, which is the step plus the uncertainty of each edge of
a run. Where B's search sees a single edge, the other edge is placed from the
budget's closed part, so the choice also misses the best setting by half the
difference between the sensor's closed part and the budget's. The 8 taps
therefore hold only for a sensor whose closed part lies within a few taps of
the budget's 55, as that of the testbench's default sensor does. A sensor
with a much smaller closed part keeps more than the budget's margin but
misses the 8 taps, and one with a larger closed part is outside the budget.

If no window is clean, the link of that sensor cannot be used. The host
holds the receiver with ``RXn_RESET``, so the port sends flagged black
frames, and reports a link fault. It can repeat the bring-up of the sensor
from step 5. In B the other camera is not affected.

Timing budgets
--------------

Figures marked (assumed) are board or part figures that we did not measure.
Every other figure follows from the clocks and the RTL.

LVDS receive
~~~~~~~~~~~~

Each pair is sampled on both edges of the forwarded DDR clock through
ECLKSYNCB and IDDRX2F. One DELAYF setting (``RXn_DELAY``) moves the data of
all four lanes against the clock, and the host chooses it from the receiver's
alignment status. The budget is the unit interval less everything that closes
the eye.

.. list-table::
   :header-rows: 1

   * - Item
     - A, 445.5 Mb/s
     - B, 222.75 Mb/s
   * - Unit interval
     - 2.245 ns
     - 4.489 ns
   * - Sensor clock-to-data skew, ±0.15 ns (assumed)
     - 0.30 ns
     - 0.30 ns
   * - Data jitter, peak to peak (assumed)
     - 0.15 ns
     - 0.15 ns
   * - Board skew between pairs, ±0.05 ns (assumed)
     - 0.10 ns
     - 0.10 ns
   * - Edge clock skew across the bank (assumed)
     - 0.05 ns
     - 0.05 ns
   * - IDDRX2F setup plus hold (assumed)
     - 0.64 ns
     - 0.64 ns
   * - DELAYF step of 25 ps (assumed)
     - 0.03 ns
     - 0.03 ns
   * - Drift of the delay over voltage and temperature (assumed)
     - 0.10 ns
     - 0.10 ns
   * - Closed part of the eye
     - 1.37 ns
     - 1.37 ns
   * - Margin, split on both sides
     - 0.88 ns
     - 3.12 ns
   * - Margin per side at the ideal sampling point
     - 0.44 ns
     - 1.56 ns
   * - Margin per side that the 127 taps reach at the worst sensor phase
     - 0.44 ns
     - 0.90 ns

The 127 DELAYF steps span 3.175 ns (assumed), more than the 1.37 ns closed
part of the eye, so some setting places the sampling point in the open part
at either rate. In A the range is longer than the 2.245 ns bit, so the middle
of an open eye always lies within it. In B the worst sensor phase puts the
closed part in the middle of the range, and the best setting at either end
then lies (3.175 − 1.37) / 2 = 0.90 ns from it. Lane skew beyond the eye is
whole bits and is removed by the receiver's word deskew.

Video output
~~~~~~~~~~~~

Data, HS, VS and DE leave from I/O-cell registers on the rising edge of the
port clock. The forwarded clock is the port clock inverted, so its rising
edge, on which the HDMI transmitter samples, falls half a period after the
data change.

.. list-table::
   :header-rows: 1

   * - Item
     - A, port 0 at 148.5 MHz
     - B, ports at 74.25 MHz
   * - Half period, data change to clock edge
     - 3.367 ns
     - 6.734 ns
   * - Output skew between the pins of a port (assumed 0.4 ns in one bank,
       0.6 ns across banks 0 and 1)
     - 0.40 ns
     - 0.60 ns
   * - Duty-cycle distortion of the forwarded clock (assumed)
     - 0.15 ns
     - 0.15 ns
   * - PLL output jitter (assumed)
     - 0.10 ns
     - 0.10 ns
   * - Board skew (assumed)
     - 0.10 ns
     - 0.10 ns
   * - Transmitter setup, hold (assumed)
     - 1.0 ns, 0.8 ns
     - 1.0 ns, 0.8 ns
   * - Setup margin
     - 1.62 ns
     - 4.78 ns
   * - Hold margin
     - 1.82 ns
     - 4.98 ns

SPI at 10 MHz
~~~~~~~~~~~~~

MISO changes right after the detected rising SCK edge, and the host samples
it at the next rising edge, a full SCK period later. Detection takes two
``osc`` clocks after the first sample of the new SCK level, and that sample
falls up to one clock after the edge, so MISO moves 26.9 to 40.4 ns after SCK
reaches the synchronizer. The first data bit comes one ``osc`` clock later,
because the read is taken in the clock after the eighth edge is detected, so
it sets the worst case of 53.9 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - SCK period
     - 100 ns
   * - SCK from the host to the pin (assumed)
     - 2.0 ns
   * - Input buffer (assumed)
     - 1.5 ns
   * - Edge detection and read, worst case (first data bit)
     - 53.9 ns
   * - MISO register to pin, 8 mA fast (assumed)
     - 5.0 ns
   * - MISO from the pin to the host (assumed)
     - 2.0 ns
   * - MISO valid at the host after its rising edge
     - 64.4 ns
   * - Host setup (assumed)
     - 10 ns
   * - Setup margin
     - 25.6 ns
   * - Earliest MISO change at the host (26.9 ns detection, 3.0 ns minimum
       clock to pin, assumed)
     - 35.4 ns
   * - Host hold (assumed)
     - 5 ns
   * - Hold margin
     - 30.4 ns

Changing MISO after the falling edge, as a mode 0 slave usually does, would
make the first data bit valid at 50 + 64.4 = 114.4 ns, after the host has
sampled at 100 ns.

I2C
~~~

The master counts the low time from its own falling SCL edge and the high
time from the level it reads back, so a slow rise or a stretching slave only
lengthens the period. Data change a quarter period after SCL falls.

.. list-table::
   :header-rows: 1

   * - Item
     - Fast mode minimum
     - ``I2C_DIV`` = 97
     - Standard mode minimum
     - ``I2C_DIV`` = 372
   * - SCL low
     - 1.3 µs
     - 1.33 µs (99 clocks)
     - 4.7 µs
     - 5.04 µs
   * - SCL high
     - 0.6 µs
     - 1.36 µs (101 clocks)
     - 4.0 µs
     - 5.06 µs
   * - Data setup
     - 0.1 µs
     - 0.67 µs
     - 0.25 µs
     - 2.52 µs
   * - Data valid after SCL low
     - 0.9 µs maximum
     - 0.66 µs
     - 3.45 µs maximum
     - 2.52 µs
   * - Start hold, repeated start setup, stop setup
     - 0.6 µs
     - 1.31 µs
     - 4.0 µs
     - 5.01 µs
   * - Bus free between stop and start
     - 1.3 µs
     - 1.31 µs
     - 4.7 µs
     - 5.01 µs
   * - Rise time, 2.2 kΩ and 100 pF (assumed)
     - 0.3 µs maximum
     - 0.19 µs
     - 1.0 µs maximum
     - 0.19 µs

With the rise time and the read-back delay the SCL rate is about 350 kHz at
``I2C_DIV`` = 97 and 97 kHz at 372. A half period of 93 clocks would give a
low time of 1.25 µs, under the fast-mode minimum, so the reset value is 97.
