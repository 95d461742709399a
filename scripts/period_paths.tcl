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
# The limit is 50 ps unless SLACK_LIMIT_PS gives another.
set slack_limit 50.0
if {[info exists ::env(SLACK_LIMIT_PS)]} { set slack_limit $::env(SLACK_LIMIT_PS) }
source scripts/unit_pairs.tcl
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $slack_limit]
set out [open $::env(REPORT) w]
puts $out "endpoints under $slack_limit ps of setup slack at SS: [llength $paths]"
report_unit_pairs $paths $out
close $out
puts [exec head -16 $::env(REPORT)]
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $::env(REPORT).paths
