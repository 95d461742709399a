# Nancy-DAM clock trees

source flow/settings.tcl
set_thread_count $flow_threads
load_corners $::env(STAGE_DIR)/6_place.odb
set block [ord::get_db_block]

# Take the macros' clock pins off the clock net
# The tree builder would give the macros a tree of their own, clocked well
# before the registers. They are hung on the register tree once it stands.
# Where a clock gate drives the pin, the gate's clock pin is taken off instead.
set macro_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {$macro_clock_gates} {
      set gate {}
      foreach driver [$net getITerms] { if {[$driver isOutputSignal]} { set gate [$driver getInst] } }
      if {$gate eq {} || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate of its own"
      }
      set gate_clock [$gate findITerm CLK]
      lappend macro_pins [list $iterm [[$gate_clock getNet] getName] $gate]
      lappend macro_gates $gate
      $gate_clock disconnect
    } else {
      lappend macro_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off: [llength $macro_pins], behind [llength $macro_gates] clock gates"

# Buffer the ports
# scan_en and test_mode are held by case analysis, which buffer_ports skips.
# scan_en already has its tree from placement.
buffer_ports -inputs -outputs
legalize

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
# would arrive well after the registers there. A pin's clock gate is an x1
# cell, so it hangs there in the buffer's place and drives the buffer.
set db [ord::get_db]
set count 0
foreach entry $macro_pins {
  lassign $entry iterm root_name gate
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
  if {$gate ne {}} {
    for {set level 0} {$level < $macro_gate_lift} {incr level} {
      set upper {}
      foreach driver [$feed getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set upper [[[$driver getInst] findITerm A] getNet]
        }
      }
      if {$upper eq {}} break
      set feed $upper
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    $iterm disconnect
    [$gate findITerm CLK] connect $feed
    [$buffer findITerm A] connect $gated_net
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  } else {
    [$buffer findITerm A] connect $feed
  }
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
legalize

# Read the budgets against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_checked_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_clock_skew
report_clock_latency

# Read the latency and stage gate procedures
source flow/stage_gates.tcl

# Clock the carrier input registers ahead of the mean arrival
# The carrier budget counts from the mean arrival with no minimum input delay.
# The hold check launches at the early arrival and captures at the late one,
# which the 5% derate sets about 15 ps apart at FF, so a register at the mean
# needs about 30 ps on each input. Each of their clock gates is moved one
# level up the tree until the registers' mean is carrier_lead ahead of the
# tree's at FF. A move that puts any of them more than carrier_lead_limit
# ahead at SS is undone, because port registers must stay within 50 ps of
# the mean at every corner.
set carrier_flops {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[regexp {^car_(valid|sop|eop|bytes|data)} [$bterm getName]]} { lappend pending [list [$bterm getNet] 0] }
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net depth
  if {[dict exists $seen [$net getName]] || $depth > 4} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set carrier_flops [$inst getName] $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [expr {$depth + 1}]] }
    }
  }
}

# Find their clock gates
set carrier_pins {}
set carrier_gates {}
dict for {name inst} $carrier_flops {
  lappend carrier_pins [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq {}} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {[lsearch -exact $carrier_gates $driver] < 0} { lappend carrier_gates $driver }
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
# Earliest of the registers, in ps ahead of the tree's mean at a corner
proc greatest_lead {pins corner} {
  set mean [mean_clock_arrival clk $corner]
  set lead -1e9
  foreach pin $pins { set lead [expr {max($lead, $mean - [clock_latency $pin $corner])}] }
  return $lead
}

set tree_mean [mean_clock_arrival clk fast]
set carrier_mean [mean_latency $carrier_pins fast]
puts [format "carrier registers: %d behind %d clock gates, %+.1f ps from the mean arrival at FF" \
  [llength $carrier_pins] [llength $carrier_gates] [expr {$carrier_mean - $tree_mean}]]
for {set step 0} {$step < $carrier_advance_steps && $carrier_mean > $tree_mean - $carrier_lead} {incr step} {
  set moves {}
  foreach gate $carrier_gates {
    set clock_pin [$gate findITerm CLK]
    set leaf {}
    foreach iterm [[$clock_pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] } }
    if {$leaf eq {} || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set upper [[$leaf findITerm A] getNet]
    if {[llength [$upper getBTerms]]} continue
    lappend moves [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $upper
    puts "[$gate getName] moved from [[[$leaf findITerm Y] getNet] getName] to [$upper getName]"
  }
  estimate_parasitics -placement
  set slow_lead [greatest_lead $carrier_pins slow]
  if {$slow_lead > $carrier_lead_limit} {
    foreach move $moves {
      lassign $move clock_pin net
      $clock_pin disconnect
      $clock_pin connect $net
    }
    estimate_parasitics -placement
    puts [format "carrier move undone: a register would stand %.1f ps ahead at SS" $slow_lead]
    break
  }
  set carrier_mean [mean_latency $carrier_pins fast]
  puts [format "carrier registers: %+.1f ps from the mean arrival at FF, the earliest %.1f ps ahead at SS" \
    [expr {$carrier_mean - $tree_mean}] $slow_lead]
}
read_checked_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Give the clock gates of consecutive stages a leaf of their own
# The payload stages and the write port's words go from register to register
# through one or two cells, each stage behind its own gate, so their hold
# checks see the skew between two gates' subtrees and the derate below the
# common point. Gates whose registers feed mostly the registers of another
# gate are grouped. Each group gets one leaf buffer beside it, fed from above
# the leaf nearest to it, so that launch and capture part only below it. The
# tree builder gives each gate a subtree for the spread of its registers, one
# to three levels deep, so the gates are then delayed along each group.
proc group_root {parents gate} {
  while {[dict get $parents $gate] ne $gate} { set gate [dict get $parents $gate] }
  return $gate
}

if {$stage_gate_leaves} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} continue
    if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $carrier_gates && $inst ni $macro_gates} {
      lappend gates $inst
    }
  }
  set successors [stage_successors $gates]
  set parents [dict create]
  foreach gate $gates { dict set parents $gate $gate }
  dict for {gate targets} $successors {
    foreach target $targets { dict set parents [group_root $parents $gate] [group_root $parents $target] }
  }
  set groups [dict create]
  foreach gate $gates { dict lappend groups [group_root $parents $gate] $gate }

  # Feed each group from a leaf buffer of its own
  set own_leaf [dict create]
  set grouped_gates {}
  set count 0
  dict for {root members} $groups {
    if {[llength $members] < 2} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach gate $members {
      lassign [$gate getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best {}
    set best_distance 1e18
    foreach gate $members {
      foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set leaf [$iterm getInst]
        if {![string match BUF* [[$leaf getMaster] getName]]} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
      }
    }
    if {$best eq {}} { error "no leaf buffer above the gates of [$root getName]" }
    set buffer [odb::dbInst_create $block [$best getMaster] stage_clkbuf_$count]
    set net [odb::dbNet_create $block stage_clknet_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($centre_x)}] [expr {int($centre_y)}]
    $buffer setPlacementStatus PLACED
    foreach gate $members {
      set clock_pin [$gate findITerm CLK]
      dict set own_leaf $gate [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    puts "stage group $count: [llength $members] gates from [$root getName]"
    lappend grouped_gates {*}$members
    incr count
  }
  global_connect
  legalize
  puts "stage gates: [llength $grouped_gates] clock gates in $count groups, each on a leaf of its own"

  # Delay the gates along each group on placement estimates
  pad_stage_gates $grouped_gates $successors {estimate_parasitics -placement}

  # Hang a gate with port registers back on its own leaf if its group moved
  # those registers more than stage_port_limit ps from the tree's mean at SS
  # The sign-off holds port registers within 5% of the period of the mean.
  set tree_mean [mean_clock_arrival clk slow]
  set returned {}
  foreach gate [port_gates $grouped_gates] {
    set offset [expr {[stage_latency $gate slow] - $tree_mean}]
    puts [format "stage gates: %s has port registers %+.1f ps from the mean at SS" [$gate getName] $offset]
    if {abs($offset) <= $stage_port_limit} continue
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [dict get $own_leaf $gate]
    lappend returned $gate
    puts [format "stage gates: %s back on its own leaf, its registers %+.1f ps from the mean at SS" \
      [$gate getName] $offset]
  }
  estimate_parasitics -placement
  foreach gate $returned {
    puts [format "stage gates: %s now %+.1f ps from the mean at SS" [$gate getName] \
      [expr {[stage_latency $gate slow] - $tree_mean}]]
  }
  report_clock_skew
}

# Stitch the chains again by clock leaf
set scan_step restitch
source flow/scan.tcl

# Repair setup at SS and hold at FF
estimate_parasitics -placement
repair_slew
legalize
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
legalize
estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Mend the slew of delay cells that drive long wires
repair_slew
legalize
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
