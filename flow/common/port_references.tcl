# Port delays against the reference registers of a sign-off run
#
# Port delays count from the register nearest the mean clock arrival, which
# the constraints pick afresh in every session. Many registers lie within a
# picosecond of the mean, so another session of the same layout, or another
# timer, can pick another one, and a register that shares more clock tree
# with a port's own register removes more pessimism from that port's paths.
# The hand-off SDC and the flat run therefore set every port delay again
# against the register that sign-off timed in the same mode and corner, read
# from that run's SDC. Returns a line that names the registers, and stops on
# a line that it cannot read.
proc use_signoff_references {sdc} {
  set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{([^{}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^{}]+)\}\] \[get_ports \{([^{}]+)\}\]$}
  set delays {}
  set channel [open $sdc]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp $pattern $line -> kind value clock min_max pin port]} {
      close $channel
      error "$sdc: cannot read '$line'"
    }
    lappend delays [list $kind $value $clock $min_max $pin $port]
  }
  close $channel
  if {![llength $delays]} { error "$sdc sets no port delay" }

  set cleared {}
  set references {}
  foreach delay $delays {
    lassign $delay kind value clock min_max pin port
    if {![dict exists $cleared "$kind $clock $port"]} {
      unset_${kind}_delay -clock [get_clocks $clock] [get_ports $port]
      dict set cleared "$kind $clock $port" 1
    }
    set_${kind}_delay $value -clock [get_clocks $clock] -$min_max -add_delay -reference_pin [get_pins $pin] [get_ports $port]
    dict set references $clock $pin 1
  }

  set note "[llength $delays] port delays on [dict size $cleared] ports against sign-off's registers:"
  dict for {clock pins} $references { append note " $clock [join [dict keys $pins] {, }]" }
  return $note
}
