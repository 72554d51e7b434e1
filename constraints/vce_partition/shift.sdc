# vce_partition, scan shift

set period 40.0

create_clock -name clk -period $period [get_ports clk]

# Mode
# Every scan flop and clock gate sees the shift enable, and the top bypasses
# its reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Budgets in ns from the mean clock arrival at the registers
# Every port gets 40% of the shift period, as at the top.
set tone_budget [expr {0.4 * $period}]
set write_budget [expr {0.4 * $period}]
set test_budget [expr {0.4 * $period}]
set tone_hold 0.0

source constraints/vce_partition/partition.sdc
