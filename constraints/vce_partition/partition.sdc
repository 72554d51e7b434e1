# vce_partition, constraints shared by every mode

# Clock
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Surroundings
# The timing views for the top are written with timing_view set and no driving
# cell, because the model would add the cell's delay to every arc, the clock
# pin's included, which the top's own drivers then count a second time.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Macro read data
# The macro's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is the picofarad, which no wire meets. Its delay tables run to
# 0.064 pF, and that limit is held instead.
set_max_capacitance 0.064 [get_pins {u_*.u_macro/A_DOUT[*]}]

# Budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tone broadcast
set tone_inputs [get_ports {tone_in_valid tone_in_index[*] tone_in_data[*]}]
set_input_delay {*}$outside -max $tone_budget $tone_inputs
set_input_delay {*}$outside -min $tone_hold $tone_inputs

# Precoded output
# Every bit leaves a register at its pin, so it cannot change until that
# register's clock and clock-to-output delay have passed. The top may count on
# the old value for gather_hold after the mean, which the integration notes
# derive from the fast corner, and the partition's hold check holds it to that.
set gather_hold 0.05
set tone_outputs [get_ports {tone_out_valid tone_out_data[*]}]
set_output_delay {*}$outside -max $tone_budget $tone_outputs
set_output_delay {*}$outside -min [expr {-$gather_hold}] $tone_outputs

# Coefficient writes, BIST and reset
# rst_n comes from the top's synchronizer and is timed like the write port.
set write_inputs [get_ports {coef_wr_valid coef_wr_addr[*] coef_wr_data[*] mbist_start rst_n}]
set_input_delay {*}$outside -max $write_budget $write_inputs
set_input_delay {*}$outside -min 0.0 $write_inputs
set write_outputs [get_ports {coef_wr_ready mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -max $write_budget $write_outputs
set_output_delay {*}$outside -min 0.0 $write_outputs

# Scan and test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
