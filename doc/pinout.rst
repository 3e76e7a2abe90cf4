Pin and bank plan
=================

Both images use one pinout, written once in ``flow/ltm.lpf``. Each camera
enters on one side of the device and leaves on the top edge of the same side.
Sensor 0 enters bank 2 on the right and video port 0 leaves from bank 1 at the
top right. Sensor 1 enters bank 7 on the left and video port 1 leaves mostly
from bank 0 at the top left. The pixel stream of a camera therefore never
crosses the die, and in B each pipeline can keep to the half of the device
beside its own receiver and port (see the Floorplan). A uses sensor 0 and
video port 0 only.

The oscillator enters bank 0 on the dedicated input of the upper-left PLL.
The host SPI bus, the interrupt, the reset input and the two FLAG outputs use
the balls of bank 8 that the configuration flash leaves free.

The ball, bank, VCCIO, standard and direction of every port are in the table
"Pinout of A and B" of the interface specification (section "Pins and
banks"). This plan does not repeat them ball by ball.

Banks
-----

The LFE5U-85F in CABGA381 has 205 user I/O in seven bonded banks. The design
uses 91 balls for 81 ports. Tile coordinates are those of the nextpnr and
Trellis grid, with column 0 on the left, column 126 on the right, row 0 at the
top and row 95 at the bottom.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side (I/O tiles)
     - Balls
     - Used
     - VCCIO
     - Holds
   * - 0
     - top, columns 4 … 65
     - 27
     - 26
     - 3.3 V
     - oscillator (A6), clock and 24 data lines of video port 1
   * - 1
     - top, columns 69 … 121
     - 33
     - 31
     - 3.3 V
     - video port 0, HS, VS and DE of video port 1
   * - 2
     - right, rows 11 … 44
     - 34
     - 13
     - 2.5 V
     - sensor 0: five LVDS pairs, I2C, XCLR
   * - 3
     - right, rows 47 … 92
     - 33
     - 0
     - free
     - nothing
   * - 6
     - left, rows 47 … 92
     - 33
     - 0
     - free
     - nothing
   * - 7
     - left, rows 11 … 44
     - 32
     - 13
     - 2.5 V
     - sensor 1: five LVDS pairs, I2C, XCLR
   * - 8
     - bottom, columns 4 … 18
     - 13
     - 8
     - 3.3 V
     - host SPI, IRQ, RESET_N, FLAG[1:0]; five balls stay with the
       configuration flash

No ball of bank 4 is bonded in this package, so bank 8 is the only bottom
bank. Banks 3 and 6 carry nothing, and the board may tie their VCCIO to
either supply. Every bank in use holds a single VCCIO: the sensor banks carry
only LVDS and LVCMOS25, and banks 0, 1 and 8 only LVCMOS33. The LPF sets
``CONFIG_IOVOLTAGE=3.3`` to match bank 8.

Sensors
-------

Each sensor sends four data pairs and a DDR clock pair at 2.5 V. The
sensors sit on the left and right because the board puts them there and
because IDDRX2F and DELAYF exist only in the side banks. All five pairs of a
sensor sit in one bank, because an edge clock reaches only the I/O of its
own bank. We use the upper banks of the sides (2 and 7), whose lowest balls
lie next to row 46, where the edge clock synchronizers and dividers are, and
which are nearer the video ports at the top.

An LVDS port is placed by its true ball (PIO A or C of a pair), and the
complement ball (PIO B or D) is taken with it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Sensor 0, bank 2: true / complement
     - Sensor 1, bank 7: true / complement
     - Ball function
   * - clock
     - J20 / K20
     - F2 / E2
     - PCLKT2_0, PCLKT7_0
   * - data 0
     - J19 / K19
     - G3 / F3
     - PCLKT2_1, PCLKT7_1
   * - data 1
     - G19 / H20
     - H4 / G5
     - GR_PCLK2_1, GR_PCLK7_1
   * - data 2
     - J18 / K18
     - H5 / H3
     - GR_PCLK2_0, GR_PCLK7_0
   * - data 3
     - E20 / F19
     - C1 / D1
     - none
   * - SCL, SDA
     - H18, H17
     - F4, E3
     - none
   * - XCLR
     - J17
     - E5
     - none

The pairs lie in tile rows 38 to 44 and the I2C and XCLR balls in row 20,
beside the receiver strip of the floorplan. Data pairs on clock-capable
balls are used as ordinary inputs through DELAYF and IDDRX2F. Every LVDS
input uses the on-chip 100 Ω termination (``DIFFRESISTOR=100``), so the board
has no termination resistor. The I2C lines are open drain with the weak
pull-up on, and the 2.5 V bus pull-ups are on the board.

Edge clocks
-----------

Each clock pair lands on the PCLKT ball of its bank, which feeds that bank's
ECLKSYNCB directly. The synchronizer drives the bank edge clock to the
IDDRX2F of the four data pairs, and a CLKDIVF on the same side divides it by
2 into ``rx_sclk``, which is promoted to a global clock.

.. list-table::
   :header-rows: 1

   * - Sensor
     - Clock ball
     - ECLKSYNCB site
     - Edge clock
     - CLKDIVF
   * - 0
     - J20 (PCLKT2_0), tile (126, 44)
     - ECLKSYNC0_BK2, tile (126, 46)
     - bank 2 ECLK0
     - right side, CLKDIV_R0 at row 46
   * - 1 (B)
     - F2 (PCLKT7_0), tile (0, 44)
     - ECLKSYNC0_BK7, tile (0, 46)
     - bank 7 ECLK0
     - left side, CLKDIV_L0 at row 46

The LFE5U-85F has four CLKDIVF, two on each side at row 46, and ten
ECLKSYNCB, all at rows 46 and 47. B uses one of each on both sides and A one
of each on the right. The sites in the table are those of the routed B
design of a144fbe, whose sensor balls were the same (with the cameras the
other way round): PCLKT2_0 drives ECLKSYNC0_BK2, whose edge clock feeds
CLKDIV_R0, and PCLKT7_0 drives ECLKSYNC0_BK7 and CLKDIV_L0.

Oscillator and PLL
------------------

The 74.25 MHz oscillator enters A6, ULC_GPLL1T_IN, the bank 0 input of the
upper-left PLL (``EHXPLL_UL``, tile (1, 4)). That PLL's other input,
ULC_GPLL0T_IN on A4, lies in bank 7 at 2.5 V, where a 3.3 V oscillator would
set the VCCIO of the sensor 1 bank. ``core`` and ``pix`` leave the PLL on
global clock buffers, which reach every tile, so the distance from the
upper-left corner to the right-hand video port does not matter. B6, the
complement of A6, stays free.

Video ports
-----------

Both ports are LVCMOS33 at 8 mA with fast slew. Data, HS, VS and DE leave
from I/O-cell registers, and the port clock is forwarded by an ODDRX1F.

.. list-table::
   :header-rows: 1

   * - Port
     - Banks
     - Balls
     - I/O tiles on the top edge
     - Clock
   * - 0 (A and B)
     - 1
     - 28
     - columns 71 … 119
     - ``v0_clk`` on A15
   * - 1 (B)
     - 0, and 1 for HS, VS, DE
     - 28
     - columns 6 … 71
     - ``v1_clk`` on C9

Port 0 runs at 148.5 MHz in A and sits entirely in bank 1, so its pads lie
above its own video region. Bank 0 has 26 balls after the oscillator, so
port 1 takes its three timing outputs (E11, B12, D11) from bank 1. A19 and B20 in bank 1 stay free. A drives every port 1
output low.

Host and configuration
----------------------

Bank 8 shares its balls with the configuration port. The quad SPI flash
keeps CSSPIN (R2) and D0 to D3 (W2, V2, Y2, W1), besides the dedicated CCLK,
so the flash stays usable for configuration and reprogramming. The other
eight balls carry the host.

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Configuration function
   * - ``spi_sck``
     - U2
     - CS1N
   * - ``spi_cs_n``
     - T2
     - SN/CSN
   * - ``spi_mosi``
     - V1
     - D4/MOSI2/IO4
   * - ``spi_miso``
     - U1
     - D5/MISO2/IO5
   * - ``irq``
     - T1
     - D6/IO6
   * - ``reset_n``
     - R1
     - D7/IO7
   * - ``flag[0]``
     - R3
     - DOUT/CSON
   * - ``flag[1]``
     - T3
     - WRITEN

The LPF sets ``MASTER_SPI_PORT``, ``SLAVE_SPI_PORT`` and
``SLAVE_PARALLEL_PORT`` to ``DISABLE``, so these balls are user I/O after
configuration. SCK and MOSI have pull-downs and CS_N and RESET_N pull-ups, so
an unconnected host leaves the slave idle.

Checks
------

``flow/pinout.py`` checks the plan in ``make lint``, which is part of ``make
test``. It reads the pin file ``flow/ltm.lpf``, the clock file of each
variant (``flow/clocks-A.lpf``, ``flow/clocks-B.lpf``), the port list of
``ltm_top``, the Trellis I/O database of the LFE5U-85F (``iodb.json`` of the
installed Trellis) and the Pinout table of the interface specification. It
fails on every fault listed in that specification's section "Pins and
banks", and when the clock file of either variant is not given.
``python3 flow/pinout.py --table`` prints each port with its ball,
complement, bank, side and ball function.

The clock tables it holds are these, in MHz at the pins.

.. list-table::
   :header-rows: 1

   * - Port
     - A
     - B
   * - ``osc_clk``
     - 74.25
     - 74.25
   * - ``s0_clk``, ``s1_clk``
     - 222.75
     - 111.375

On the current files it reports 81 ports on 91 balls and no error. With
``s0_clk`` moved to F2 it fails with 9 errors, and with ``s0_d[2]`` moved to
L20 in bank 3 it fails with 3 (a data pair outside its clock's bank and two
table mismatches). It fails with 2 errors when B's clock file holds A's
222.75 MHz, with 1 when A's clock file lacks ``s1_clk``, with 1 when a
FREQUENCY line is added to the pin file and with 1 when a LOCATE is added to
a clock file. nextpnr's packer (``make pack``) applies the pin file and the
variant's clock file. On
the netlists of a144fbe it placed the PLL at ``EHXPLL_UL`` and promoted the
sensor clocks to bank 2 ECLK0 (A and B) and bank 7 ECLK0 (B).
