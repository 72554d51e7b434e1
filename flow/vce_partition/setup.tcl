# Libraries and settings shared by every layout stage of vce_partition

set design vce_partition
set build $::env(PART_BUILD)
set sdc_dir constraints/vce_partition

# Views
# Sign-off reads the layout with the flow platform's copy of the kit's views,
# whose technology LEF names its via rules otherwise than the kit's own (a DEF
# written with one does not load with the other). Every stage takes that copy.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]

set_thread_count $::env(THREADS)

# Modes and corners
# MODES and CORNERS name what a stage times, the functional mode at the slow
# corner unless its make rule says otherwise. Repair after the clock tree
# takes every mode at the slow and fast corners, and each timing view one
# corner alone. Several of either make a scene for each pair.
set liberty [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C] \
  typ [list sg13g2_stdcell_typ_1p20V_25C ${sram}_typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set mode_sdc $sdc_dir/[lindex $modes 0].sdc
foreach corner $corners {
  foreach lib [dict get $liberty $corner] { read_liberty $platform/lib/$lib.lib }
}
set scenes {}
if {[llength $modes] * [llength $corners] > 1} {
  foreach mode $modes { set_mode $mode }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $liberty $corner]
      lappend scenes ${mode}_$corner
    }
  }
  set_mode [lindex $modes 0]
}

# The platform's barred cells. An instantiated clock gate stays as placed.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/common/procs.tcl
