# Nancy-DAM hold buffers of one class by stage and clock gate

# The functional class by default, the macro pins with HOLD_CLASS=macro, or
# the scan inputs with HOLD_CLASS=scan, which are read in shift mode
set hold_class functional
if {[info exists ::env(HOLD_CLASS)]} { set hold_class $::env(HOLD_CLASS) }
if {$hold_class ni {functional macro scan}} { error "unknown hold class $hold_class" }
set scan_class [expr {$hold_class eq "scan"}]
if {$scan_class} { set ::env(FUNC_SDC) $::env(SHIFT_SDC) }

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(STAGE_DIR)/final.odb
foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_DIR)/final.spef }
set fast [lindex [sta::scenes] 1]
set block [ord::get_db_block]
source scripts/hold_trace.tcl
puts "hold pairs: $::env(STAGE_DIR), fast corner on the extracted layout, $::env(FUNC_SDC)"

# Name of the clock gate, or the root, that clocks a register or macro
# A register file reads on rclk and writes on wclk.
proc gate_of {inst pins} {
  foreach name $pins {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} break
  }
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "no clock pin on [$inst getName]" }
  set source [source_of [$pin getNet]]
  if {[regexp {^port (.*)$} $source -> port]} { return "root $port" }
  if {![regexp {^cell (.*)$} $source -> name] ||
      ![string match ICG* [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
    error "the clock of [$inst getName] comes from $source, not a clock gate or a port"
  }
  return [string map {\\ ""} $name]
}

# Early rising clock arrival at a clock pin, in ps
proc rise_arrival {pins} {
  if {![llength $pins]} { error "no clock pin to measure" }
  set pin [lindex $pins 0]
  with_output_to_variable text { report_arrival -scene $::fast -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):} $text -> early]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $early
}

# Stage of a register: its name without bit, word and cell suffixes
proc stage_of {name} {
  regsub {\$_.*$} $name {} name
  regsub {\[\d+\]$} $name {} name
  regsub -all {\.g_word\[\d+\]} $name {} name
  return $name
}

# Net at a register's clock pin, or a port's name
proc leaf_of {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {} name
  set cell [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$cell eq "NULL"} { return "port" }
  set clock [$cell findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return "none" }
  return [[$clock getNet] getName]
}

# Take each hold buffer's worst path of the class at the fast corner
set class [dict get {functional "functional path" macro "macro pin" scan "scan input"} $hold_class]
set by_gates [dict create]
set by_stages [dict create]
set same_leaf 0
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {[hold_class $inst] ne $class} continue
  set path ""
  foreach candidate [find_timing_paths -through [get_pins [$inst getName]/Y] -path_delay min -scenes $fast \
                       -sort_by_slack -group_path_count 20 -endpoint_path_count 1] {
    if {([get_name [get_property $candidate endpoint]] eq "SI") == $scan_class} { set path $candidate; break }
  }
  if {$path eq ""} { error "no $class hold path through [$inst getName]" }
  if {[leaf_of [get_property $path startpoint]] eq [leaf_of [get_property $path endpoint]]} { incr same_leaf }
  set keys {}
  foreach side {startpoint endpoint} pins {{CLK clk rclk} {CLK clk wclk}} {
    set pin [get_property $path $side]
    regsub {/[^/]+$} [get_full_name $pin] {} name
    set cell [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$cell ne "NULL"} {
      lappend keys [list [gate_of $cell $pins] [stage_of $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      regsub {\[\d+\]$} $name {} bus
      lappend keys [list "port $bus" "port $bus"]
    } else {
      error "no cell or port $name on the hold path through [$inst getName]"
    }
  }

  lassign $keys launch capture

  # Skew from the launch register's clock pin, or from the port's ideal clock
  set launch_time 0.0
  if {[lindex $launch 0] ne [lindex $launch 1]} {
    regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {} start_cell
    foreach name {CLK clk rclk} {
      set pins [get_pins -quiet $start_cell/$name]
      if {[llength $pins]} break
    }
    set launch_time [rise_arrival $pins]
  }
  set skew [expr {[$path target_clk_arrival] * 1e12 - $launch_time}]
  set slack [expr {[$path slack] * 1e12}]
  incr total

  foreach {table key} [list by_gates [list [lindex $launch 0] [lindex $capture 0]] \
                            by_stages [list [lindex $launch 1] [lindex $capture 1]]] {
    if {![dict exists [set $table] $key]} { dict set $table $key {0 0.0 1e9} }
    lassign [dict get [set $table] $key] count skews worst
    dict set $table $key [list [incr count] [expr {$skews + $skew}] [expr {min($worst, $slack)}]]
  }
}

# Report each table, largest first
proc report_pairs {out title pairs} {
  puts $out "\n$title"
  puts $out [format "  %7s %10s %11s  %s" buffers "skew (ps)" "slack (ps)" "launch -> capture"]
  set rows {}
  dict for {key value} $pairs { lappend rows [concat $value [list $key]] }
  foreach row [lsort -index 0 -integer -decreasing $rows] {
    lassign $row count skews worst key
    puts $out [format "  %7d %10.1f %11.1f  %s -> %s" $count [expr {$skews / $count}] $worst {*}$key]
  }
}

set report $::env(STAGE_DIR)/[expr {$hold_class eq "functional" ? "hold_pairs.txt" : "hold_pairs_$hold_class.txt"}]
set out [open $report w]
puts $out "$class hold buffers: $total in $::env(STAGE_DIR)/final.odb, fast corner, extracted, [file tail $::env(FUNC_SDC)]"
puts $out "launch and capture on one leaf net: $same_leaf of $total"
puts $out "skew is the capture clock's late arrival less the launch clock's early one, before pessimism removal"
puts $out "(a port's launch clock is ideal), averaged over the buffers;"
puts $out "slack is the worst hold slack of their paths with the buffers in place"
report_pairs $out "by clock gate" $by_gates
report_pairs $out "by stage" $by_stages
close $out
puts [exec cat $report]
