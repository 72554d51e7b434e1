# vce_partition, functional mode

set period 9.435

create_clock -name clk -period $period [get_ports clk]

# Mode
# The wrappers' select registers hold 0 in mission mode, which shuts the macros'
# BIST ports and leaves their functional ports timed.
set_case_analysis 0 [get_pins {u_delta0.bist_sel_q*/Q u_delta1.bist_sel_q*/Q u_delta2.bist_sel_q*/Q u_base.bist_sel_q*/Q}]
# Scan and test mode are off in mission mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Budgets in ns from the mean clock arrival at the registers
set tone_budget 5.19
set write_budget 4.72
set tone_hold 0.0
set test_budget [expr {0.4 * $period}]

source constraints/vce_partition/partition.sdc
