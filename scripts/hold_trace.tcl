# Nancy-DAM tracing of hold buffers

# Follow a net forward through hold and repair buffers to its endpoints
proc endpoints {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master] && ![string match clk* [$inst getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        continue
      }
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# Follow a net back through buffers to the port or cell that drives it
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq {}} { return "none" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return "cell [$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

# Class of one hold buffer, by the first endpoint that it delays
proc hold_class {inst} {
  set source [source_of [[$inst findITerm A] getNet]]
  set ends [endpoints [[$inst findITerm Y] getNet]]
  if {![llength $ends]} { return "drives nothing" }
  lassign [lindex $ends 0] end pin
  if {$end eq "port"} { return "output port" }
  if {[[$end getMaster] isBlock]} { return "macro pin" }
  if {$pin eq "SI"} { return "scan input" }
  if {[regexp {^port car_} $source]} { return "carrier input register" }
  if {[regexp {^port } $source]} { return "other input port" }
  return "functional path"
}
