# Nancy-DAM clock latencies and the gates of consecutive stages

# Latency of a clock pin at a corner, midway between early and late
proc clock_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_latency {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_latency $pin $corner]}] }
  return [expr {$sum / [llength $pins]}]
}

# Registers behind a gate, and the tree buffers between them
proc gated_tree {gate} {
  set flops {}
  set buffers {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      }
    }
  }
  return [list $flops $buffers]
}

# Gates that each gate's registers mostly feed, as a dict of lists
# A register counts where it reaches the other's data input through at most
# two cells, and a gate feeds another where half its registers do.
proc stage_successors {gates} {
  set gate_of [dict create]
  set gate_flops [dict create]
  foreach gate $gates {
    set flops [lindex [gated_tree $gate] 0]
    dict set gate_flops $gate $flops
    foreach flop $flops { dict set gate_of $flop $gate }
  }
  set successors [dict create]
  dict for {gate flops} $gate_flops {
    set targets [dict create]
    foreach flop $flops {
      set reached [dict create]
      set pending {}
      foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [list [$iterm getNet] 0] }
      }
      while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {[dict exists $gate_of $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} { dict set reached [dict get $gate_of $inst] 1 }
            continue
          }
          if {$depth >= 2 || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
      foreach target [dict keys $reached] { dict incr targets $target }
    }
    dict for {target count} $targets {
      if {$target ne $gate && 2 * $count >= [llength $flops]} { dict lappend successors $gate $target }
    }
  }
  return $successors
}

# Gates with registers on a port path, by the timer, over a sample of each
# gate's registers
# The sign-off holds such registers near the tree's mean arrival, so these
# gates are never delayed.
proc port_gates {gates} {
  set found {}
  set inputs [get_ports -quiet [all_inputs]]
  set outputs [get_ports -quiet [all_outputs]]
  foreach gate $gates {
    set data_pins {}
    set clock_pins {}
    foreach flop [lrange [lindex [gated_tree $gate] 0] 0 [expr {$::stage_sample - 1}]] {
      set name [string map {[ \\[ ] \\]} [$flop getName]]
      lappend data_pins [get_pins $name/D]
      lappend clock_pins [get_pins $name/CLK]
    }
    if {[llength [find_timing_paths -from $inputs -to $data_pins -path_delay max]] ||
        [llength [find_timing_paths -from $clock_pins -to $outputs -path_delay max]]} {
      lappend found $gate
    }
  }
  return $found
}

# Gates on each group's leaf, through their pad buffers, as a dict of lists
proc stage_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm CLK] getNet]
    while {![string match stage_clknet_* [$net getName]]} {
      set driver {}
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq {} || ![string match stage_padbuf_* [$driver getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {[string match stage_clknet_* [$net getName]]} { dict lappend groups [$net getName] $inst }
  }
  return $groups
}

# Mean latency at FF of a sample of a gate's registers
proc stage_latency {gate {corner fast}} {
  set pins {}
  foreach flop [lrange [lindex [gated_tree $gate] 0] 0 [expr {$::stage_sample - 1}]] {
    lappend pins [get_pins [string map {[ \\[ ] \\]} [$flop getName]]/CLK]
  }
  return [mean_latency $pins $corner]
}

# Delay each gate that is clocked well before the gates that it feeds
# A gate may be clocked up to stage_pad_tolerance ps before the gates that it
# feeds. Each gate is held no earlier than that before its successors, latest
# first, so that a gate is delayed only as far as the chain behind it asks.
# Gates with port registers keep their place.
# ESTIMATE re-reads the parasitics after the buffers are placed. Two rounds
# take up what the first one's buffers change.
proc pad_stage_gates {gates successors estimate} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set fixed [port_gates $gates]
  puts "stage gates: [llength $fixed] gates with port registers are not delayed"
  set count 0
  foreach inst [$block getInsts] { if {[string match stage_padbuf_* [$inst getName]]} { incr count } }
  set added 0
  for {set round 0} {$round < 2} {incr round} {
    {*}$estimate
    set latency [dict create]
    foreach gate $gates { dict set latency $gate [stage_latency $gate] }
    set needed $latency
    for {set pass 0} {$pass < [llength $gates]} {incr pass} {
      dict for {gate value} $needed {
        if {![dict exists $successors $gate]} continue
        foreach target [dict get $successors $gate] {
          if {![dict exists $needed $target]} continue
          set floor [expr {[dict get $needed $target] - $::stage_pad_tolerance}]
          if {$floor > [dict get $needed $gate]} { dict set needed $gate $floor }
        }
      }
    }
    dict for {gate value} $needed {
      if {$gate in $fixed} continue
      set steps [expr {int(round(($value - [dict get $latency $gate]) / $::stage_pad_delay))}]
      set clock_pin [$gate findITerm CLK]
      for {set step 0} {$step < min($steps, $::stage_pad_limit)} {incr step} {
        set pad [odb::dbInst_create $block [$db findMaster $::stage_pad_buffer] stage_padbuf_$count]
        set pad_net [odb::dbNet_create $block stage_padnet_$count]
        $pad_net setSigType CLOCK
        [$pad findITerm A] connect [$clock_pin getNet]
        [$pad findITerm Y] connect $pad_net
        $clock_pin disconnect
        $clock_pin connect $pad_net
        lassign [$gate getLocation] x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        incr count
        incr added
      }
    }
    global_connect
    legalize
  }

  # Report the worst order along the groups
  {*}$estimate
  set worst 0.0
  dict for {gate targets} $successors {
    if {$gate ni $gates} continue
    set launch [stage_latency $gate]
    foreach target $targets {
      if {$target in $gates} { set worst [expr {max($worst, [stage_latency $target] - $launch)}] }
    }
  }
  puts [format "stage gates: %d pad buffers added, a register clocked at most %.1f ps before the one that it feeds" \
    $added $worst]
}

# Route the pad buffers' nets and read the global routes' parasitics
proc stage_reroute {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
