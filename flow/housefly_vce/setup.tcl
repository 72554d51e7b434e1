# Libraries and settings shared by every layout stage of housefly_vce

set design housefly_vce
set build $::env(TOP_BUILD)
set sdc_dir constraints/housefly_vce

# Views
# Sign-off reads the layout with the flow platform's copy of the kit's views,
# whose technology LEF names its via rules otherwise than the kit's own (a DEF
# written with one does not load with the other). Every stage takes that copy,
# as the partition's flow does.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set partition vce_partition
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef \
  $::env(PARTITION_LEF)]

set_thread_count $::env(THREADS)

# Modes and corners
# MODES and CORNERS name what a stage times, the functional mode at the slow
# corner unless its make rule says otherwise. Several of either make a scene
# for each pair. The partition's timing views come from its own flow, one for
# each corner.
set liberty [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(PARTITION_LIB) \
    $platform/lib/${sram}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $::env(PARTITION_TYP_LIB) \
    $platform/lib/${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(PARTITION_FAST_LIB) \
    $platform/lib/${sram}_fast_1p32V_m55C.lib]]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set mode_sdc $sdc_dir/[lindex $modes 0].sdc
foreach corner $corners {
  foreach lib [dict get $liberty $corner] { read_liberty $lib }
}
set scenes {}
if {[llength $modes] * [llength $corners] > 1} {
  foreach mode $modes { set_mode $mode }
  foreach mode $modes {
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [lmap lib [dict get $liberty $corner] { file rootname [file tail $lib] }]
      lappend scenes ${mode}_$corner
    }
  }
  set_mode [lindex $modes 0]
}

# The platform's barred cells. An instantiated clock gate stays as placed.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

source flow/common/procs.tcl
