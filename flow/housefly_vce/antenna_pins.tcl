# Partition pins over the antenna rule in OpenROAD's check of the routed top

# The router's own check credits the diode beside each partition input, while
# OpenROAD's check, which sign-off runs, does not for a pin whose gate area the
# abstract gives on a higher layer (u_part2/tone_in_data[222] once read 1058
# against 200). The ECO stage puts a buffer beside each pin listed here. A
# violation on any other pin is the router's to repair, and stops the flow.
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
check_antennas -report_file $::env(ECO_REPORT)

set pins {}
set others {}
set pin ""
set channel [open $::env(ECO_REPORT)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> name master]} {
    set pin $name
    set on_partition [expr {$master eq "vce_partition"}]
    continue
  }
  if {$pin eq "" || ![string match *VIOLATED* $line]} continue
  if {$on_partition} { lappend pins $pin } else { lappend others $pin }
  set pin ""
}
close $channel

set out [open $::env(ECO_PINS) w]
foreach pin [lsort -unique $pins] { puts $out $pin }
close $out
puts "antenna: [llength [lsort -unique $pins]] partition pins, [llength [lsort -unique $others]] other pins over the rule"
if {[llength $others]} { error "antenna violations off the partitions: [lsort -unique $others]" }
