# housefly_vce ports, shared by every mode

# Surroundings
# The hand-off timing views are written with timing_view set and no driving
# cell, so that the chip's own drivers are not counted twice.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Staging macros' read data
# The macro's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is the picofarad, which no wire meets. Its delay tables run to
# 0.064 pF, and that limit is held instead.
set_max_capacitance 0.064 [get_pins {u_update.u_stage_data.u_macro/A_DOUT[*] u_update.u_stage_addr.u_macro/A_DOUT[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Tone input
# tone_in_ready goes back to the adjacent framers and gets their budget.
set tone_inputs [get_ports {tone_in_valid tone_in_data[*]}]
set_input_delay {*}$core_outside -max $tone_in_budget $tone_inputs
set_input_delay {*}$core_outside -min 0.0 $tone_inputs
set_output_delay {*}$core_outside -max $tone_in_budget [get_ports tone_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports tone_in_ready]

# Precoded output
set tone_outputs [get_ports {tone_out_valid tone_out_data[*]}]
set_output_delay {*}$core_outside -max $tone_out_budget $tone_outputs
set_output_delay {*}$core_outside -min 0.0 $tone_outputs

# Update stream
set update_inputs [get_ports {upd_valid upd_addr[*] upd_data[*]}]
set_input_delay {*}$core_outside -max $update_budget $update_inputs
set_input_delay {*}$core_outside -min 0.0 $update_inputs
set_output_delay {*}$core_outside -max $update_budget [get_ports upd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports upd_ready]

# Register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# Scan and test
# Chains 0 to 34 shift on the core clock and chain 35 on the AXI clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$axi_outside -max $axi_test_budget [get_ports {scan_in[35]}]
set_input_delay {*}$axi_outside -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$axi_outside -max $axi_test_budget [get_ports {scan_out[35]}]
set_output_delay {*}$axi_outside -min 0.0 [get_ports {scan_out[35]}]

# Resets
# rst_n and axi_aresetn are asynchronous. In mission mode each reaches only the
# first stage of its synchronizer, and in test mode the bypass takes it to every
# reset pin of its domain. The bound holds that wire to the test budget of the
# core clock.
set_max_delay -ignore_clock_latency $core_test_budget -from [get_ports rst_n]
# An asynchronous input has no hold or removal check.
set_false_path -hold -from [get_ports rst_n]
# The AXI reset is bound in the same way, to the test budget of its own clock.
set_max_delay -ignore_clock_latency $axi_test_budget -from [get_ports axi_aresetn]
# An asynchronous input has no hold or removal check.
set_false_path -hold -from [get_ports axi_aresetn]
