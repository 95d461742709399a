# Nancy-DAM scan chains

if {![info exists scan_step]} { set scan_step $::env(SCAN_STEP) }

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
  set core_flops {}
  set fabric_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
