# Scan procedures of the top level, on top of the shared ones

source flow/common/scan.tcl

set scan_pairs {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The first stage of a reset synchronizer is the flop whose D pin is the raw
# reset port itself.
proc synchronizer_first_stages {reset_ports} {
  set block [ord::get_db_block]
  set stages {}
  foreach port $reset_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend stages [[$iterm getInst] getName] }
    }
  }
  if {[llength $stages] != [llength $reset_ports]} {
    error "expected one synchronizer first stage for each of $reset_ports, found $stages"
  }
  return $stages
}

# The clock port behind a clock pin, traced back through buffers, inverters and
# clock gates; empty if the trace ends elsewhere.
proc clock_port_of {clock_pin} {
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Scan flops ({name x y} ..) by clock port.
proc scan_flops_by_clock {} {
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port eq ""} { error "no clock port found behind [$inst getName]" }
    dict lappend domains $port [list [$inst getName] {*}[centre $inst]]
  }
  return $domains
}
