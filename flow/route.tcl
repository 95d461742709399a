# Nancy-DAM routing

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(STAGE_DIR)/7_cts.odb
set_routing_layers -signal $route_layers

# Route globally
global_route -congestion_report_file $::env(STAGE_DIR)/8_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Delay the gates of consecutive stages again on the global routes
# The clock nets' routes move the latencies that placement estimated, by up to
# 20 ps between the gates of one group.
if {$stage_gate_leaves} {
  source flow/stage_gates.tcl
  set grouped_gates [concat {*}[dict values [stage_groups]]]
  set successors [stage_successors $grouped_gates]
  global_route -start_incremental
  pad_stage_gates $grouped_gates $successors stage_reroute
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Repair on the global routes
global_route -start_incremental
repair_slew
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Mend the slew of delay cells that drive long wires
# Resizing a delay cell for slew takes hold away again, so hold is repaired
# once more with buffers only.
repair_slew
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
legalize
check_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/8_congestion_repaired.rpt

# Route in detail
# Another call goes on from the wires of the last one, so the router is
# called again while markers are left.
lassign [split $route_layers -] bottom_layer top_layer
proc route_markers {report} {
  set text [open $report]
  set count [regexp -all -line {^violation type} [read $text]]
  close $text
  return $count
}
detailed_route -output_drc $::env(STAGE_DIR)/8_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
for {set round 1} {$round <= 2 && [route_markers $::env(STAGE_DIR)/8_route_drc.rpt] > 0} {incr round} {
  puts "route markers left: [route_markers $::env(STAGE_DIR)/8_route_drc.rpt]"
  detailed_route -output_drc $::env(STAGE_DIR)/8_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}
puts "route markers: [route_markers $::env(STAGE_DIR)/8_route_drc.rpt]"

# Check antennas, and repair them if the rules find any
set antenna_count [check_antennas -report_file $::env(STAGE_DIR)/8_antenna.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas {} -jumper_only
  detailed_route -output_drc $::env(STAGE_DIR)/8_route_drc.rpt
  set antenna_count [check_antennas -report_file $::env(STAGE_DIR)/8_antenna.rpt]
  puts "antenna violations after repair: $antenna_count"
}

save_stage 8_route
