# housefly_vce, functional mode

set core_period 9.435
set axi_period 18.87

source constraints/housefly_vce/clocks.sdc

# Mode
# The staging wrappers' select registers hold 0 in mission mode, which shuts the
# macros' BIST ports and leaves their functional ports timed.
set_case_analysis 0 [get_pins {u_update.u_stage_data.bist_sel_q*/Q u_update.u_stage_addr.bist_sel_q*/Q}]
# Scan shift and the reset bypass are off in mission mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Budgets in ns from the mean clock arrival at the registers
set tone_in_budget 3.8
set tone_out_budget 4.7
set update_budget 5.1
set axi_budget 8.5
set core_test_budget [expr {0.4 * $core_period}]
set axi_test_budget [expr {0.4 * $axi_period}]

source constraints/housefly_vce/interfaces.sdc
