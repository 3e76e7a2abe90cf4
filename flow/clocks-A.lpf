# OSCILLATOR
FREQUENCY PORT "osc_clk" 74.25 MHZ;

# SENSORS
# Each sensor clock is the DDR bit clock at half the lane rate of 445.5 Mb/s.
# nextpnr derives rx_sclk at half of it through CLKDIVF. Sensor 1 is unused.
FREQUENCY PORT "s0_clk" 222.75 MHZ;
FREQUENCY PORT "s1_clk" 222.75 MHZ;
