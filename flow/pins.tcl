# Nancy-DAM pins

source flow/settings.tcl
set_thread_count $flow_threads
load_stage $::env(STAGE_DIR)/2_macros.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Track positions of a layer, in um, from lo to hi
proc track_slots {layer step lo hi} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set slots {}
  set count 0
  foreach coord $coords {
    set um [expr {double($coord) / $dbu}]
    if {$um < $lo || $um > $hi} continue
    if {$count % $step == 0} { lappend slots [list $um $layer] }
    incr count
  }
  return $slots
}

# Ports of the given names, in declaration order and bit order
proc ports_in_order {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} { lappend bits [list -1 $port] }
      if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $port -> bit]} { lappend bits [list $bit $port] }
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
  }
  return $ports
}

# Place ports on merged slots of two layers, centred on a point of the edge
proc place_on_edge {ports edge layers step centre lo_limit hi_limit} {
  set total [llength $ports]
  set half 0.5
  while {1} {
    set lo [expr {$centre - $half}]
    set hi [expr {$centre + $half}]
    set slots {}
    foreach layer $layers { lappend slots {*}[track_slots $layer $step $lo $hi] }
    if {[llength $slots] >= $total} break
    set half [expr {$half + 0.5}]
  }
  if {$lo < $lo_limit || $hi > $hi_limit} {
    error [format "%d pins on the %s edge need %.2f to %.2f um, outside %.2f to %.2f um" \
      $total $edge $lo $hi $lo_limit $hi_limit]
  }
  set slots [lrange [lsort -real -index 0 $slots] 0 [expr {$total - 1}]]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach port $ports slot $slots {
    lassign $slot coord layer
    switch $edge {
      west  { set location [list 0 $coord] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $coord] }
      south { set location [list $coord 0] }
      north { set location [list $coord [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
  puts [format "%s edge: %d pins from %.2f to %.2f um" $edge $total [lindex $slots 0 0] [lindex $slots end 0]]
}

# Band for the west and east pins
# Revision B's core is the lower 88% of this one, and the side pins must stay in it.
set revb_top [expr {$core_ly + ($core_uy - $core_ly) * (1.0 - $revb_cut)}]
set side_centre [expr {($core_ly + $revb_top) / 2.0}]

# Carrier port, west
set west [ports_in_order {car_valid car_ready car_sop car_eop car_bytes car_data}]
place_on_edge $west west $edge_layers_horizontal $pin_track_step $side_centre $core_ly $revb_top

# Write-request port, east
set east [ports_in_order {wr_valid wr_ready wr_mask wr_addr wr_data}]
place_on_edge $east east $edge_layers_horizontal $pin_track_step $side_centre $core_ly $revb_top

# Completion port, north
set north [ports_in_order {cpl_valid cpl_ready cpl_event}]
place_on_edge $north north $edge_layers_vertical $north_track_step [expr {$die_ux / 2.0}] 0 $die_ux

# Gaps of the macro row
# The clock gap is the widest gap between two pairs.
set macros [lsort -real -index 1 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}]]
set row_lx [lindex $macros 0 1]
set row_ux [lindex $macros end 2]
set clock_gap {}
set widest 0.0
for {set i 0} {$i < [llength $macros] - 1} {incr i} {
  lassign [lindex $macros $i] orient lx ux
  set next_lx [lindex $macros [expr {$i + 1}] 1]
  if {$orient eq "R0" && $next_lx - $ux > $widest} {
    set widest [expr {$next_lx - $ux}]
    set clock_gap [list $ux $next_lx]
  }
}

# AHB-Lite, fabric clock and scan, south-west gap
set core_lx [expr {double([$core xMin]) / $dbu}]
set south_west [ports_in_order $south_west_gap_pins]
place_on_edge $south_west south $edge_layers_vertical $pin_track_step \
  [expr {($core_lx + $row_lx) / 2.0}] [expr {$core_lx}] [expr {$row_lx - $macro_halo}]

# Core clock and reset, below the centre of the macro row
lassign $clock_gap gap_lx gap_ux
place_on_edge [ports_in_order $south_centre_pins] south $edge_layers_vertical $pin_track_step \
  [expr {($gap_lx + $gap_ux) / 2.0}] $gap_lx $gap_ux

# Check that every port is placed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
  if {!$placed} { error "port [$bterm getName] has no place" }
}

save_stage 3_pins
