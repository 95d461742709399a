# Nancy-DAM setup paths of a routed layout at another core period

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(LAYOUT_DIR)/final.odb
read_spef -corner slow $::env(LAYOUT_DIR)/final.spef
read_spef -corner fast $::env(LAYOUT_DIR)/final.spef
puts "setup of $::env(LAYOUT_DIR) at a clk period of [get_property [get_clocks clk] period] ps"
report_worst_slack -max
report_tns -max

# Count the endpoints within a slack limit by the units at both ends
# A path's unit is the first part of its instance name, or the port. The
# limit is 50 ps unless SLACK_LIMIT_PS gives another.
set slack_limit 50.0
if {[info exists ::env(SLACK_LIMIT_PS)]} { set slack_limit $::env(SLACK_LIMIT_PS) }
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} { return "port [regsub {\[.*$} $name {}]" }
  return [lindex [split $name .] 0]
}
set groups [dict create]
set worst [dict create]
set near 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $slack_limit] {
  incr near
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict incr groups $key
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
}

# Report the groups, worst first
set out [open $::env(REPORT) w]
puts $out "endpoints under $slack_limit ps of setup slack at SS: $near"
foreach key [lsort -command {apply {{a b} {
    upvar worst worst
    expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
  }}} [dict keys $worst]] {
  puts $out [format "%8.1f ps %6d endpoints  %s" [dict get $worst $key] [dict get $groups $key] $key]
}
close $out
puts [exec head -16 $::env(REPORT)]
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $::env(REPORT).paths
