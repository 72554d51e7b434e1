# housefly_vce, hold margins for the layout's repairs

# Partition boundary
# The partition's constraints ask no hold margin at its pins, and its budget
# leaves every boundary path to the top. The flow times the top's own clock
# with its propagated latency and the 5% derates, and the partition's timing
# view gives each pin the hold of its own register, so the margin covers what
# neither shows: 5% of variation on the partition's 2.1 ns of internal clock
# (0.11 ns), the top's estimated wires against extracted ones (0.05 ns) and
# the clock's hold uncertainty (0.05 ns), 0.21 ns in all. A minimum delay
# moves the hold requirement of just those paths, and the clock's own
# uncertainty still counts on top of it. Sign-off reads the mode files alone,
# and the flat run across both levels checks the budget.
set boundary_hold 0.21
set boundary_shift [expr {$boundary_hold - 0.05}]
set partition_inputs [get_pins -of_objects [get_cells u_part*] -filter "direction == input && name != clk"]
set_min_delay $boundary_shift -to $partition_inputs
set_min_delay $boundary_shift -from [get_pins u_part*/clk] -to [all_registers]

# Staging macros
# The macros' inputs need 0.1 ns of hold beyond the clock's uncertainty to
# pass at sign-off, which the extracted wires read slower than the flow.
set_clock_uncertainty -hold 0.15 [get_pins {u_update.u_stage_*.u_macro/A_CLK u_update.u_stage_*.u_macro/A_BIST_CLK}]

# Core clock outputs
# The flat run across both levels measures the ports' mean clock arrival over
# the partitions' registers too. The top pads its registers to the partitions'
# mean from their routed clock report, which is extracted at nominal RC, while
# the flat run reads the fast corner at minimum RC, so the two means still
# differ by a few picoseconds. The repair pads these outputs for a hold
# requirement 0.03 ns larger than the specification's. With the top's
# registers 0.1 ns early, this margin had to be 0.1 ns.
set flat_offset 0.03
set core_outputs [get_ports {tone_out_valid tone_out_data[*] tone_in_ready upd_ready}]
set_output_delay {*}[at_mean_arrival clk] -min -$flat_offset $core_outputs
