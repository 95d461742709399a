# Nancy-DAM clock report

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(STAGE_DIR)/final.odb
foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_DIR)/final.spef }
set scenes [sta::scenes]
puts "clock report: $::env(STAGE_DIR), corners slow and fast on the extracted layout"

# Arrival of the rising clock edge at a pin, midway between early and late
proc arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Measure every clock over its register and macro clock pins
set out [open $::env(STAGE_DIR)/clock_report.txt w]
puts $out [format "%-5s %-6s %-9s %6s %10s %10s %10s %9s" clock corner sinks count \
  "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
foreach clock {clk hclk} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  foreach scene $scenes corner {slow fast} {
    set times {registers {} macros {}}
    foreach pin $pins {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set kind [expr {$cell in $macro_masters ? "macros" : "registers"}]
      dict lappend times $kind [arrival $pin $clock $scene]
    }
    dict set times all [concat [dict get $times registers] [dict get $times macros]]
    foreach kind {registers macros all} {
      set values [dict get $times $kind]
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%-5s %-6s %-9s %6d %10.1f %10.1f %10.1f %9.1f" $clock $corner $kind \
        [llength $values] $low $mean $high [expr {$high - $low}]]
      puts $out $line
      puts $line
    }
  }
}
close $out
puts "clock report: wrote $::env(STAGE_DIR)/clock_report.txt"
