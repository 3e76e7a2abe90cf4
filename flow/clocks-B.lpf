# OSCILLATOR
FREQUENCY PORT "osc_clk" 74.25 MHZ;

# SENSORS
# Each sensor clock is the DDR bit clock at half the lane rate of 222.75 Mb/s.
# nextpnr derives rx_sclk at half of it through CLKDIVF.
FREQUENCY PORT "s0_clk" 111.375 MHZ;
FREQUENCY PORT "s1_clk" 111.375 MHZ;
