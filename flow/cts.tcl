# Nancy-DAM clock trees

source flow/settings.tcl
set_thread_count $flow_threads
load_corners $::env(STAGE_DIR)/6_place.odb
set block [ord::get_db_block]

# Take the macros' clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. They are hung on the register tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off: [llength $macro_pins]"

# Buffer the ports
# scan_en and test_mode are held by case analysis, which buffer_ports skips.
# scan_en already has its tree from placement.
buffer_ports -inputs -outputs
detailed_placement

# Build both trees
# clk enters at the centre of the south edge and hclk at its south-west corner.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
repair_clock_nets

# Find the nets of a tree that drive register clock pins
proc leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
                && ![string match ICG* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

# Hang each macro clock pin on the register tree
# Each pin gets a strong buffer of its own, fed from the net that feeds the
# nearest leaf buffer. A macro clock pin loads 25 fF, so on a leaf net it
# would arrive well after the registers there.
set db [ord::get_db]
set count 0
foreach entry $macro_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance 1e18
  foreach net [leaf_nets $root_name] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} { set best [$driver getInst]; set best_distance $distance }
    }
  }
  if {$best eq {}} { error "no leaf of $root_name for [[$iterm getInst] getName]" }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] macro_clkbuf_$count]
  set net [odb::dbNet_create $block macro_clknet_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s from %s beside %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$feed getName] [$best getName]]
  incr count
}
global_connect

# Legalize the tree
detailed_placement

# Read the budgets against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_checked_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency

# Repair setup at SS and hold at FF
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# Report
estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/7_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/7_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/7_cts_drv.txt

save_stage 7_cts
