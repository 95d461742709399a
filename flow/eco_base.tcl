# Nancy-DAM metal-only change on the next stepping's base

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(BASE_DIR)/final.odb
set block [ord::get_db_block]

# Read the spare connections
set changes {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lappend changes [split $line " "]
}
close $patch
puts "eco: [llength $changes] lines in $::env(ECO_PATCH)"

# Check that each used spare is a spare of the recorded master
set used {}
foreach change $changes {
  lassign $change action name master
  if {$action ne "use"} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || ![string match spare_* $name]} {
    error "eco: $name is not a spare $master"
  }
  lappend used $inst
}

# Wire the spares and move the loads
# Spares and their tie nets are do-not-touch in the base, which the netlist
# editor honours, so the mark is lifted for the edit and set again after it.
set touched {}
foreach change $changes {
  lassign $change action name pin net_name
  if {$action ni {connect reconnect}} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend touched [$old_net getName]
    $old_net setDoNotTouch 0
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name] && ![string match spare_*_high $net_name]} {
      error "eco: net $net_name is not in the layout"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm connect $net
  lappend touched $net_name
  $inst setDoNotTouch $held
}
set touched [lsort -unique $touched]
puts "eco: [llength $used] spares wired, [llength $touched] nets with changed pins"

# Write the wired base with its old routes
# Nets that lost a pin still reach it, and the changed nets are routed next
# in a session of their own, with every other wire held.
write_def $::env(STAGE_DIR)/10_eco_connect.def
puts "saved $::env(STAGE_DIR)/10_eco_connect.def"
