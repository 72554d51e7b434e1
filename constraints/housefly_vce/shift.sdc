# housefly_vce, scan shift

set core_period 40.0
set axi_period 40.0

source constraints/housefly_vce/clocks.sdc

# Mode
# The reset synchronizers are bypassed so that the resets come from the ports.
# scan_en is left free, because the tester switches it between shift and
# capture, so its paths to every scan flop, clock gate and partition pin are
# timed against its budget. The scan and functional data paths are both timed
# at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# Budgets in ns from the mean clock arrival at the registers
# Every port gets 40% of the shift period.
set tone_in_budget [expr {0.4 * $core_period}]
set tone_out_budget [expr {0.4 * $core_period}]
set update_budget [expr {0.4 * $core_period}]
set axi_budget [expr {0.4 * $axi_period}]
set core_test_budget [expr {0.4 * $core_period}]
set axi_test_budget [expr {0.4 * $axi_period}]

source constraints/housefly_vce/interfaces.sdc
