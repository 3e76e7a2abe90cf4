# CONFIGURATION
SYSCONFIG CONFIG_IOVOLTAGE=3.3 MASTER_SPI_PORT=DISABLE SLAVE_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;

# OSCILLATOR, BANK 0
# A6 is ULC_GPLL1T_IN, the dedicated input of the upper-left PLL.
LOCATE COMP "osc_clk" SITE "A6";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;

# SENSOR 0, BANK 2
# Camera 0 enters on the right, the side of its video port in bank 1.
# An LVDS pair is placed by its true pin and takes the complement with it.
# The clock pair is on PCLKT2_0 and every pair shares the bank edge clock.
LOCATE COMP "s0_clk"  SITE "J20";
LOCATE COMP "s0_d[0]" SITE "J19";
LOCATE COMP "s0_d[1]" SITE "G19";
LOCATE COMP "s0_d[2]" SITE "J18";
LOCATE COMP "s0_d[3]" SITE "E20";
IOBUF PORT "s0_clk"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "s0_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "s0_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "s0_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "s0_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "s0_scl"  SITE "H18";
LOCATE COMP "s0_sda"  SITE "H17";
LOCATE COMP "s0_xclr" SITE "J17";
IOBUF PORT "s0_scl"  IO_TYPE=LVCMOS25 OPENDRAIN=ON PULLMODE=UP;
IOBUF PORT "s0_sda"  IO_TYPE=LVCMOS25 OPENDRAIN=ON PULLMODE=UP;
IOBUF PORT "s0_xclr" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# SENSOR 1, BANK 7
# Mirror of sensor 0 on the left, clock pair on PCLKT7_0. Unused by A.
LOCATE COMP "s1_clk"  SITE "F2";
LOCATE COMP "s1_d[0]" SITE "G3";
LOCATE COMP "s1_d[1]" SITE "H4";
LOCATE COMP "s1_d[2]" SITE "H5";
LOCATE COMP "s1_d[3]" SITE "C1";
IOBUF PORT "s1_clk"  IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "s1_d[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "s1_d[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "s1_d[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "s1_d[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "s1_scl"  SITE "F4";
LOCATE COMP "s1_sda"  SITE "E3";
LOCATE COMP "s1_xclr" SITE "E5";
IOBUF PORT "s1_scl"  IO_TYPE=LVCMOS25 OPENDRAIN=ON PULLMODE=UP;
IOBUF PORT "s1_sda"  IO_TYPE=LVCMOS25 OPENDRAIN=ON PULLMODE=UP;
IOBUF PORT "s1_xclr" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;

# VIDEO PORT 0, BANK 1
# Data, HS, VS and DE leave from I/O-cell registers and the clock from ODDRX1F.
# nextpnr takes no LPF command for this, so syn_useioff in video_out asks for it.
LOCATE COMP "v0_data[0]"  SITE "C12";
LOCATE COMP "v0_data[1]"  SITE "D12";
LOCATE COMP "v0_data[2]"  SITE "E12";
LOCATE COMP "v0_data[3]"  SITE "A12";
LOCATE COMP "v0_data[4]"  SITE "A13";
LOCATE COMP "v0_data[5]"  SITE "B13";
LOCATE COMP "v0_data[6]"  SITE "C13";
LOCATE COMP "v0_data[7]"  SITE "D13";
LOCATE COMP "v0_data[8]"  SITE "E13";
LOCATE COMP "v0_data[9]"  SITE "A14";
LOCATE COMP "v0_data[10]" SITE "C14";
LOCATE COMP "v0_data[11]" SITE "D14";
LOCATE COMP "v0_data[12]" SITE "E14";
LOCATE COMP "v0_clk"      SITE "A15";
LOCATE COMP "v0_data[13]" SITE "B15";
LOCATE COMP "v0_data[14]" SITE "C15";
LOCATE COMP "v0_data[15]" SITE "D15";
LOCATE COMP "v0_data[16]" SITE "E15";
LOCATE COMP "v0_data[17]" SITE "A16";
LOCATE COMP "v0_data[18]" SITE "B16";
LOCATE COMP "v0_data[19]" SITE "C16";
LOCATE COMP "v0_data[20]" SITE "D16";
LOCATE COMP "v0_data[21]" SITE "B17";
LOCATE COMP "v0_data[22]" SITE "C17";
LOCATE COMP "v0_data[23]" SITE "A17";
LOCATE COMP "v0_de"       SITE "B18";
LOCATE COMP "v0_hs"       SITE "A18";
LOCATE COMP "v0_vs"       SITE "B19";
IOBUF PORT "v0_data[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_clk"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_data[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_de"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_hs"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v0_vs"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# VIDEO PORT 1, BANKS 0 AND 1
LOCATE COMP "v1_data[0]"  SITE "E6";
LOCATE COMP "v1_data[1]"  SITE "D6";
LOCATE COMP "v1_data[2]"  SITE "E7";
LOCATE COMP "v1_data[3]"  SITE "D7";
LOCATE COMP "v1_data[4]"  SITE "C6";
LOCATE COMP "v1_data[5]"  SITE "C7";
LOCATE COMP "v1_data[6]"  SITE "E8";
LOCATE COMP "v1_data[7]"  SITE "D8";
LOCATE COMP "v1_data[8]"  SITE "C8";
LOCATE COMP "v1_data[9]"  SITE "B8";
LOCATE COMP "v1_data[10]" SITE "A7";
LOCATE COMP "v1_data[11]" SITE "A8";
LOCATE COMP "v1_data[12]" SITE "D9";
LOCATE COMP "v1_data[13]" SITE "E9";
LOCATE COMP "v1_clk"      SITE "C9";
LOCATE COMP "v1_data[14]" SITE "D10";
LOCATE COMP "v1_data[15]" SITE "E10";
LOCATE COMP "v1_data[16]" SITE "B9";
LOCATE COMP "v1_data[17]" SITE "C10";
LOCATE COMP "v1_data[18]" SITE "A9";
LOCATE COMP "v1_data[19]" SITE "B10";
LOCATE COMP "v1_data[20]" SITE "A10";
LOCATE COMP "v1_data[21]" SITE "A11";
LOCATE COMP "v1_data[22]" SITE "B11";
LOCATE COMP "v1_data[23]" SITE "C11";
LOCATE COMP "v1_de"       SITE "D11";
LOCATE COMP "v1_hs"       SITE "E11";
LOCATE COMP "v1_vs"       SITE "B12";
IOBUF PORT "v1_data[0]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[1]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[2]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[3]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[4]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[5]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[6]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[7]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[8]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[9]"  IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_clk"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_data[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_de"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_hs"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "v1_vs"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# HOST, BANK 8
# CSSPIN and D0 to D3 belong to the configuration flash and stay unused.
LOCATE COMP "spi_sck"  SITE "U2";
LOCATE COMP "spi_cs_n" SITE "T2";
LOCATE COMP "spi_mosi" SITE "V1";
LOCATE COMP "spi_miso" SITE "U1";
LOCATE COMP "irq"      SITE "T1";
LOCATE COMP "reset_n"  SITE "R1";
LOCATE COMP "flag[0]"  SITE "R3";
LOCATE COMP "flag[1]"  SITE "T3";
IOBUF PORT "spi_sck"  IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "irq"      IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "reset_n"  IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "flag[0]"  IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
IOBUF PORT "flag[1]"  IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
