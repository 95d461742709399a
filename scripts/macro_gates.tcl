# Nancy-DAM macro clock gates

# Enable pins of the gates that drive macro clock pins, by macro and pin
proc macro_gate_enables {} {
  set enables [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          set kind "[[$load getMaster] getName]/[[$iterm getMTerm] getName]"
          dict lappend enables $kind [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/ENA]
        } elseif {[string match BUF* [[$load getMaster] getName]]} {
          lappend pending [[$load findITerm Y] getNet]
        }
      }
    }
  }
  return $enables
}

# Worst path of each kind of gate enable, one line a kind
proc report_gate_enables {enables out args} {
  dict for {kind pins} $enables {
    set worst {}
    foreach path [find_timing_paths -path_delay max -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 {*}$args] {
      if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq {}} { error "no path to the clock gates of $kind" }
    puts $out [format "%-28s %2d gates, worst %.1f ps from %s" $kind [llength $pins] [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]]]
  }
}
