# Placed-database gate for CI: constraints that match nothing, unconstrained
# endpoints, illegal placement and unconnected supplies
#
# Run once per mode with GATE_DB, GATE_SDC, GATE_LEFS, GATE_LIBS and GATE_OUT set.
# The unconstrained endpoints of each mode go to GATE_OUT; checks.mk fails on
# an endpoint that no mode constrains and on any unmatched name in the log.

set_thread_count 4
foreach lef $::env(GATE_LEFS) { read_lef $lef }
foreach lib $::env(GATE_LIBS) { read_liberty $lib }
read_db $::env(GATE_DB)
read_sdc $::env(GATE_SDC)

# Unconstrained endpoints
# In the functional modes the scan data pins are held off by case analysis, so
# an endpoint counts as unconstrained only if no mode times it.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set out [open $::env(GATE_OUT) w]
foreach line [split $report \n] {
  if {[regexp {^\s+(\S+)$} $line -> pin]} { puts $out $pin }
}
close $out
if {[regexp {There are (\d+) unconstrained endpoints} $report -> count]} {
  puts "GATE-NOTE $count endpoints unconstrained in this mode"
}

# Placement, macros included
check_placement -verbose

# Supplies
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} { puts "GATE-ERROR supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}
foreach net {VDD VSS} { check_power_grid -net $net }
if {$floating} { error "GATE-ERROR $floating supply pins are not connected" }
puts "GATE-DONE"
