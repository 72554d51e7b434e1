# vce_partition, scan shift

set period 40.0

create_clock -name clk -period $period [get_ports clk]

# Mode
# The top bypasses its reset synchronizers. scan_en is left free, because the
# tester switches it between shift and capture, so its paths to every scan
# flop and clock gate are timed against its budget. The scan and functional
# data paths are both timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# Budgets in ns from the mean clock arrival at the registers
# Every port gets 40% of the shift period, as at the top.
set tone_budget [expr {0.4 * $period}]
set write_budget [expr {0.4 * $period}]
set test_budget [expr {0.4 * $period}]
set tone_hold 0.0

source constraints/vce_partition/partition.sdc
