# housefly_vce clocks, shared by every mode

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# AXI clock
# The chip's clock unit makes axi_aclk from the core clock, so its rising edges
# fall on every second clk rising edge. Both clocks start at 0 and are timed
# together as one synchronous pair.
create_clock -name axi_clk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports axi_aclk]

# Uncertainty
set_clock_uncertainty -setup 0.3 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
