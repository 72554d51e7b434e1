# Abstract and timing views of housefly_vce for chip integration

# Each timing view comes from a session with its own corner alone, as the
# partition's do. VIEW_DB names another database of the top, such as the
# function ECO's.
source flow/housefly_vce/setup.tcl
read_db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build/11_eco.odb"}]

# Abstract
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

# Extracted wires, constraints without the driving cell
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set timing_view 1
set clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# The functional mode holds scan_en at 0, which would leave the pin without
# checks. The chip's shift mode times it, so the view must carry them.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${design}_$corners -cell_name $design $::env(VIEW_LIB)
