# Abstract and timing views of vce_partition for the top

# Each timing view comes from a session with its own corner alone, because with
# several corners loaded the fast view takes the slow corner's delays and
# hides hold misses at the top. Views of the placed partition (ideal clock,
# estimated wires) are an estimate until the routed partition writes them.
source flow/vce_partition/setup.tcl
read_db $::env(VIEW_DB)

# Abstract
# Every layer in use is closed over the whole block, and the pins are kept, so
# the top routes around the partition and its grid lands on the TopMetal1
# supply pins.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Wires
source $platform/setRC.tcl
set routed [expr {$::env(VIEW_WIRES) eq "routed"}]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Constraints without the driving cell
set timing_view 1
if {$routed} { set clock_tree_built 1 }
read_sdc $mode_sdc
if {$routed} { set_propagated_clock [all_clocks] }

# The functional mode holds scan_en at 0, which would leave the pin without
# checks. The top's shift mode times it, so the view must carry them.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${design}_$corners -cell_name $design $::env(VIEW_LIB)
