# Nancy-DAM functional ECO

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(RELEASED_DIR)/final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the patch
set changes {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
  if {$line eq "" || [string match "#*" $line]} { continue }
  lappend changes [split $line " "]
}
close $patch
puts "eco: [llength $changes] changes in $::env(ECO_PATCH)"

# Let global routing follow the changes
global_route -start_incremental

# Look up a net of the patch, making the new ones
proc patch_net {origin name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} { return $net }
  if {$origin ne "new"} { error "eco: net $name is not in the layout" }
  return [odb::dbNet_create $::block $name]
}

# Look up a cell of the patch
proc patch_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: cell $name is not in the layout" }
  return $inst
}

# Add the new cells
set added {}
foreach change $changes {
  lassign $change action name master
  if {$action ne "add"} { continue }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} { error "eco: no cell $master in the kit" }
  lappend added [odb::dbInst_create $block $cell_master $name]
}

# Connect them, and move the loads that take a new function
set touched {}
foreach change $changes {
  lassign $change action name pin origin net_name
  if {$action ni {connect reconnect}} { continue }
  set iterm [[patch_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  set net [patch_net $origin $net_name]
  $iterm connect $net
  lappend touched [$net getName]
}

# Remove the cells that nothing reads any more
set removed 0
foreach change $changes {
  lassign $change action name
  if {$action ne "remove"} { continue }
  set inst [patch_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "eco: [llength $added] cells added, $removed removed"

# Drop nets left with no pins
set touched [lsort -unique $touched]
set live {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  } else {
    lappend live $name
  }
}

# Place each new cell at the middle of the cells it connects to
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} { error "eco: [$inst getName] connects to no placed cell" }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
}

# Clear the fill round each new cell
# Only fill cells within a few sites and rows of a new cell give way, so the
# rest of the released placement stays as it was.
set eco_fill_clearance 3.0
set clearance_x [expr {round($eco_fill_clearance * [$block getDbUnitsPerMicron])}]
set clearance_y [expr {3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} { continue }
  lassign [$inst getLocation] fill_x fill_y
  foreach new_inst $added {
    lassign [$new_inst getLocation] x y
    if {abs($fill_x - $x) <= $clearance_x && abs($fill_y - $y) <= $clearance_y} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
puts "eco: $cleared fill cells cleared"

# Legalize the new cells alone
# The released cells are locked, so that only the new ones move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# Route the changed nets globally
foreach name $live {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/10_eco_congestion.rpt
puts "eco: [llength $live] nets to route again"

# Time the change on the global routes
estimate_parasitics -global_routing
set added_names {}
foreach inst $added { lappend added_names [$inst getName] }
proc changed_pins {} { return [get_pins -of_objects [get_cells $::added_names]] }
report_checks -through [changed_pins] -path_delay max -group_path_count 5 -corner slow \
  > $::env(STAGE_DIR)/10_eco_setup.txt
report_checks -through [changed_pins] -path_delay min -group_path_count 5 -corner fast \
  > $::env(STAGE_DIR)/10_eco_hold.txt

# Repair the changed paths where they fall short
# They are held to the flow's own setup margin on estimates, and to zero hold.
# Only the new cells may change, so that the released paths stay as they were
# signed off.
proc changed_slack {delay corner} {
  set paths [find_timing_paths -through [changed_pins] -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} { return 0.0 }
  return [get_property [lindex $paths 0] slack]
}
set setup_slack [changed_slack max slow]
set hold_slack [changed_slack min fast]
puts "eco: changed paths on global routes: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
if {$setup_slack < $setup_margin || $hold_slack < 0} {
  global_route -start_incremental
  set_dont_touch [get_cells -filter "name !~ eco_*" *]
  if {$setup_slack < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_buffer_removal -skip_cell_moves -skip_remap \
      -skip_gate_cloning -skip_placing_again
  }
  if {$hold_slack < 0} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0 -hold_missed_only
    set_dont_use $hold_cells
  }
  unset_dont_touch [get_cells *]
  legalize
  check_placement
  global_route -end_incremental
  puts "eco: after repair: setup [format %.1f [changed_slack max slow]] ps, hold [format %.1f [changed_slack min fast]] ps"
}
save_stage 10_eco_place

# Route the changed nets in detail
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(STAGE_DIR)/11_eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set antenna_count [check_antennas -report_file $::env(STAGE_DIR)/11_eco_antenna.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas {} -jumper_only
  detailed_route -output_drc $::env(STAGE_DIR)/11_eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  puts "antenna violations after repair: [check_antennas -report_file $::env(STAGE_DIR)/11_eco_antenna.rpt]"
}

# Judge the changed paths on extracted parasitics
# Where they miss, the new cells alone are repaired on those parasitics and
# routed again.
foreach {layer ohms} [kit_via_resistance] { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
extract_corners $::env(STAGE_DIR)/11_eco_routed.spef
set setup_slack [changed_slack max slow]
set hold_slack [changed_slack min fast]
puts "eco: changed paths after extraction: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
if {$setup_slack < 0 || $hold_slack < 0} {
  global_route -start_incremental
  set_dont_touch [get_cells -filter "name !~ eco_*" *]
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 0 -skip_vt_swap -skip_buffer_removal -skip_cell_moves -skip_remap \
      -skip_gate_cloning -skip_placing_again
  }
  if {$hold_slack < 0} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0 -hold_missed_only
    set_dont_use $hold_cells
  }
  unset_dont_touch [get_cells *]
  legalize
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(STAGE_DIR)/11_eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  extract_corners $::env(STAGE_DIR)/11_eco_routed.spef
  set setup_slack [changed_slack max slow]
  set hold_slack [changed_slack min fast]
  puts "eco: after repair on extracted parasitics: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
  if {$setup_slack < 0 || $hold_slack < 0} { error "eco: the changed paths still miss after repair" }
}

# Fill the rows again
filler_placement $fill_masters
global_connect
check_placement
save_stage 11_eco_route

# Write the final views
set out $::env(STAGE_DIR)
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "saved $out/final.def"

# Extract and time the routed layout
extract_corners $out/final.spef
check_constrained
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $out/11_eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $out/11_eco_hold.txt
report_checks -through [changed_pins] -path_delay max -group_path_count 5 -corner slow > $out/11_eco_changed_setup.txt
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/11_eco_drv.txt
