# Nancy-DAM hold buffers by endpoint class

source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
set database $::env(STAGE_DIR)/final.odb
if {[info exists ::env(HOLD_DATABASE)]} { set database $::env(HOLD_DATABASE) }
read_db $database
set block [ord::get_db_block]

source scripts/hold_trace.tcl

# Count the buffers
set classes [dict create]
set masters [dict create]
set total 0
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} { incr cells }
  if {![string match hold* [$inst getName]]} continue
  dict incr classes [hold_class $inst]
  dict incr masters [[$inst getMaster] getName]
  incr total
}

# Report
set out [open $::env(STAGE_DIR)/hold_classes.txt w]
puts $out [format "hold buffers: %d of %d cells (%.1f%%) in %s" $total $cells [expr {100.0 * $total / $cells}] $database]
foreach class {"carrier input register" "other input port" "scan input" "functional path" "macro pin" "output port" "drives nothing"} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  puts $out [format "  %-24s %6d" $class $count]
}
dict for {master count} $masters { puts $out [format "  %-24s %6d" $master $count] }
close $out
puts [exec cat $::env(STAGE_DIR)/hold_classes.txt]
