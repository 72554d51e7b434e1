# housefly_vce, memory BIST

set core_period 9.435
set axi_period 18.87

source constraints/housefly_vce/clocks.sdc

# Mode
# The staging wrappers' select registers hold 1 while the collar tests the
# macros, which shuts their functional ports and leaves the BIST ports timed.
set_case_analysis 1 [get_pins {u_update.u_stage_data.bist_sel_q*/Q u_update.u_stage_addr.bist_sel_q*/Q}]
# BIST runs in mission mode, with scan shift and the reset bypass off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Budgets in ns from the mean clock arrival at the registers
set tone_in_budget 3.8
set tone_out_budget 4.7
set update_budget 5.1
set axi_budget 8.5
set core_test_budget [expr {0.4 * $core_period}]
set axi_test_budget [expr {0.4 * $axi_period}]

source constraints/housefly_vce/interfaces.sdc
