# housefly_vce, margins and budgets for the layout's repairs

# Partition boundary
# The partition's constraints ask no hold margin at its pins, and its budget
# leaves every boundary path to the top. On the signed-off layouts the flat
# run read hold into a partition up to 0.03 ns worse at the fast corner than
# the top's own timing with the partition's views, and the top's global-route
# estimate up to 0.05 ns better than extraction, so paths into a partition
# get 0.08 ns beyond the clock's hold uncertainty. Out of a partition the flat
# run read every path better than the views did, and the estimate matched
# extraction, so those paths get no margin. Sign-off reads the mode files
# alone, and the flat run across both levels checks the budget.
set boundary_margin 0.08
set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input && name != clk"]
set_min_delay $boundary_margin -to $partition_inputs

# Staging macros
# The macros' inputs need 0.1 ns of hold beyond the clock's uncertainty to
# pass at sign-off, which the extracted wires read slower than the flow.
set_clock_uncertainty -hold 0.15 [get_pins {u_update.u_stage_*.u_macro/A_CLK u_update.u_stage_*.u_macro/A_BIST_CLK}]

# Port reference
# The interface constraints count the port delays from the register whose
# clock lands nearest the mean arrival. In the router's timer the SRAMs' clock
# pins pass for registers too, and an early staging macro pin was picked,
# which made the inputs about 0.1 ns worse and the outputs 0.1 ns better than
# sign-off reads them. The repairs take the nearest flop instead.
proc flop_reference {clock} {
  set gaps [dict create]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set flops [dict filter $pins script {pin time} { expr {![string match RM_* [get_property [$pin instance] ref_name]]} }]
    set mean [::clock_arrival::mean $flops]
    dict for {pin time} $flops { dict lappend gaps $pin [expr {abs($time - $mean)}] }
  }
  if {![dict size $gaps]} { return [list -clock $clock] }
  set ranked [lmap {pin values} $gaps { list [tcl::mathfunc::max {*}$values] [get_full_name $pin] $pin }]
  list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}
set core_reference [flop_reference clk]
set axi_reference [flop_reference axi_clk]
set_input_delay {*}$core_reference -min 0.0 [get_ports {tone_in_valid tone_in_data[*] upd_valid upd_addr[*] upd_data[*]}]
set_input_delay {*}$axi_reference -min 0.0 [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set_output_delay {*}$axi_reference -min 0.0 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Partition budgets
# The partition's constraints leave the top 55% of the period on the
# broadcast and 50% on the write port, from the partition's mean clock
# arrival, but its views ask far less, so the repair alone would let the wires
# to the eastern partitions take more. These bounds hold the top's part of
# each path, from its register's clock pin, to the budget less 0.1 ns.
set_max_delay -ignore_clock_latency 5.09 -to [get_pins -of_objects [get_cells u_part*] -filter "name =~ tone_in_*"]
set_max_delay -ignore_clock_latency 4.62 -to [get_pins -of_objects [get_cells u_part*] \
  -filter "name =~ coef_wr_valid || name =~ coef_wr_addr* || name =~ coef_wr_data* || name == mbist_start || name == rst_n"]
# Out of a partition the views give each pin its real clock-to-output time,
# so the repair saw slack of about 3 ns on the status and gather paths and left
# 1 ns edges and weak gates on the wires from the far partitions. The pins get
# the latest arrival that the budgets allow instead, the period less the top's
# share from the mean clock arrival, and the repair meets the budget itself.
set_input_delay {*}$core_reference -max [expr {9.435 - 5.19}] \
  [get_pins -of_objects [get_cells u_part*] -filter "name == tone_out_valid || name =~ tone_out_data*"]
set_input_delay {*}$core_reference -max [expr {9.435 - 4.72}] \
  [get_pins -of_objects [get_cells u_part*] -filter "name == coef_wr_ready || name == mbist_done || name =~ mbist_fail*"]

