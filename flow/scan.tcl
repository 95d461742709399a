# Nancy-DAM scan chains

if {![info exists scan_step]} { set scan_step $::env(SCAN_STEP) }

# Keep the chain's last flop off a synchronizer's first stage
proc safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match *meta_q* [[lindex $chain $i 0] getName]]} break
  }
  if {$i < 0} { error "every flop of a chain is a synchronizer stage" }
  set keep [lindex $chain $i]
  return [concat [lreplace $chain $i $i] [list $keep]]
}

if {$scan_step eq "swap"} {
  source flow/settings.tcl
  set_thread_count $flow_threads
  load_stage $::env(STAGE_DIR)/4_pdn.odb

  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # Swap each flop for its scan twin
  # The instance keeps its name, so registers still pair with the RTL.
  array set twin $scan_swap
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(L|SL)$} $master -> plain vt]} continue
    set scan_master [$db findMaster $twin($plain)_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "swapped $swapped flops for scan flops"

  global_connect
  save_stage 5_scan
} elseif {$scan_step eq "restitch"} {

  # Driver of a clock pin's net, and the drivers above it up to the port
  proc clock_path {iterm} {
    set path {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 24} {incr depth} {
      if {[llength [$net getBTerms]]} { return $path }
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq {}} { return $path }
      set path [linsert $path 0 $driver]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      if {$input eq "NULL"} { return $path }
      set net [$input getNet]
    }
    return $path
  }

  # Nearest-neighbour order of {inst x y} entries, from a starting point
  proc nearest_order {entries x y} {
    set ordered {}
    while {[llength $entries]} {
      set best 0
      set best_distance 1e18
      for {set i 0} {$i < [llength $entries]} {incr i} {
        lassign [lindex $entries $i] inst ex ey
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$distance < $best_distance} { set best $i; set best_distance $distance }
      }
      set entry [lindex $entries $best]
      set entries [lreplace $entries $best $best]
      lappend ordered $entry
      lassign $entry inst x y
    }
    return $ordered
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Read the chains as placement stitched them
  set record [open $::env(STAGE_DIR)/scan_chains.txt]
  set old_chains {}
  foreach line [split [read $record] "\n"] {
    if {[llength $line]} { lappend old_chains [lrange $line 1 end] }
  }
  close $record

  # Group each chain's flops by leaf and by the leaf's parent in the tree
  # Neighbours on one leaf see no skew between them, so the shift path from
  # one to the next needs no hold buffer. The last flop stays last, because
  # repair may have routed its way to scan_out through functional cells.
  set chains {}
  for {set i 0} {$i < [llength $old_chains]} {incr i} {
    set old [lindex $old_chains $i]
    set head_net [[[$block findInst [lindex $old 0]] findITerm SI] getNet]
    set tail [$block findInst [lindex $old end]]
    lassign [$tail getLocation] tail_x tail_y
    set leaves {}
    foreach name [lrange $old 0 end-1] {
      set inst [$block findInst $name]
      set path [clock_path [$inst findITerm CLK]]
      set leaf [[lindex $path end] getName]
      set parent [expr {[llength $path] > 1 ? [[lindex $path end-1] getName] : "root"}]
      lassign [$inst getLocation] x y
      dict lappend leaves $parent $leaf [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }

    # Walk the parents from the chain's old head, then their leaves, then the flops
    set groups {}
    foreach {parent members} $leaves {
      set by_leaf [dict create]
      foreach {leaf entry} $members { dict lappend by_leaf $leaf $entry }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      dict for {leaf entries} $by_leaf {
        foreach entry $entries { set sum_x [expr {$sum_x + [lindex $entry 1]}]; set sum_y [expr {$sum_y + [lindex $entry 2]}]; incr count }
      }
      lappend groups [list $parent [expr {$sum_x / $count}] [expr {$sum_y / $count}] $by_leaf]
    }
    set first [$block findInst [lindex $old 0]]
    lassign [$first getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set chain {}
    foreach group [nearest_order $groups $x $y] {
      set by_leaf [lindex $group 3]
      set leaf_entries {}
      dict for {leaf entries} $by_leaf {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $entries { set sum_x [expr {$sum_x + [lindex $entry 1]}]; set sum_y [expr {$sum_y + [lindex $entry 2]}] }
        lappend leaf_entries [list $entries [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
      }
      foreach leaf_entry [nearest_order $leaf_entries $x $y] {
        foreach entry [nearest_order [lindex $leaf_entry 0] $x $y] {
          lappend chain $entry
          lassign $entry inst x y
        }
      }
    }
    lappend chain [list $tail [expr {double($tail_x) / $dbu}] [expr {double($tail_y) / $dbu}]]
    lappend chains [list $chain $head_net]
  }

  # Stitch each chain again from the same head net to the same last flop
  set changed 0
  foreach entry $chains {
    lassign $entry chain head_net
    set previous $head_net
    foreach flop $chain {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne $previous} {
        $si disconnect
        $si connect $previous
        incr changed
      }
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $previous
      }
    }
  }
  puts "restitched the chains by clock leaf: $changed scan inputs moved"

  # Remove buffers left driving nothing
  # Spare cells are kept from the flow, and their buffers drive nothing.
  set removed 1
  set total_removed 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
    }
    incr total_removed $removed
  }
  puts "removed $total_removed buffers that drove nothing"

  set record [open $::env(STAGE_DIR)/scan_chains_cts.txt w]
  for {set i 0} {$i < [llength $chains]} {incr i} {
    puts $record "$i [join [lmap flop [lindex $chains $i 0] {[lindex $flop 0] getName}] { }]"
  }
  close $record
} else {

  # Clock port that reaches a clock pin, through clock gates and buffers
  proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
      if {$driver eq {}} { return {} }
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} { set input [$driver findITerm A] }
      if {$input eq "NULL"} { return {} }
      set net [$input getNet]
    }
    return {}
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Sort the scan flops by domain
  # Spare flops, which the flow must not touch, stay out of the chains.
  set core_flops {}
  set fabric_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    switch [clock_root [$inst findITerm CLK]] {
      clk  { lappend core_flops $entry }
      hclk { lappend fabric_flops $entry }
      default { error "scan flop [$inst getName] has no clock from a port" }
    }
  }
  puts "scan flops: [llength $core_flops] on clk, [llength $fabric_flops] on hclk"

  # Order a list of flops along a column
  # The chain runs up the west half of its column and back down the east half,
  # so that both ends lie near the south edge, where the scan pins are.
  proc column_order {flops} {
    set flops [lsort -real -index 1 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lsort -real -index 2 [lrange $flops 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $flops $half end]]
    return [concat $west $east]
  }

  # Split the core flops into columns of equal size
  set core_flops [lsort -real -index 1 $core_flops]
  set chains {}
  set total [llength $core_flops]
  for {set i 0} {$i < $scan_chains_core} {incr i} {
    set from [expr {$i * $total / $scan_chains_core}]
    set to [expr {($i + 1) * $total / $scan_chains_core - 1}]
    lappend chains [safe_end [column_order [lrange $core_flops $from $to]]]
  }
  lappend chains [safe_end [column_order $fabric_flops]]

  # Stitch each chain from scan_in to scan_out
  for {set i 0} {$i < [llength $chains]} {incr i} {
    set chain [lindex $chains $i]
    set in_term [$block findBTerm "scan_in\[$i\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$i\]"]
      $in_term connect $previous
    }
    foreach entry $chain {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $previous
      }
    }

    # Take scan_out off its tie and onto the last flop
    set out_term [$block findBTerm "scan_out\[$i\]"]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $driver }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $out_term connect $previous
    puts [format "chain %2d: %5d flops, ends on %s" $i [llength $chain] [[lindex $chain end 0] getName]]
  }

  # Record the chains for the floorplan check
  set record [open $::env(STAGE_DIR)/scan_chains.txt w]
  for {set i 0} {$i < [llength $chains]} {incr i} {
    puts $record "$i [join [lmap entry [lindex $chains $i] {[lindex $entry 0] getName}] { }]"
  }
  close $record
}
