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

# Read the pin order
# Each entry is {edge port layer position}, position in um along the edge.
proc read_pin_order {path} {
  set entries {}
  set text [open $path]
  foreach line [split [read $text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 7} { error "pin order: cannot read '$line'" }
    lassign $line edge port first last layer pitch start
    if {$first eq "-"} {
      lappend entries [list $edge $port $layer $start]
      continue
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
      lappend entries [list $edge "$port\[$bit\]" $layer [expr {$start + ($bit - $first) * $pitch}]]
    }
  }
  close $text
  return $entries
}

# Check that a position lies on a track of its layer
proc on_track {layer position} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  return [expr {[lsearch -exact -integer -sorted $coords [expr {int(round($position * $dbu))}]] >= 0}]
}

# Band for the west and east pins
# Revision B's core is the rows below the strip, and the side pins must stay in it.
set floorplan_text [open $::env(STAGE_DIR)/floorplan.txt]
array set floorplan [concat {*}[split [read $floorplan_text] "\n"]]
close $floorplan_text
set revb_top [expr {$core_uy - $floorplan(strip_rows) * $floorplan(row_height)}]

# Gaps of the macro row, with their halo
set macros [lsort -real -index 0 [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box xMax]) / $dbu + $macro_halo}]
}]]

# Place every pin of the order
set placed_count 0
foreach entry [read_pin_order $pin_order_file] {
  lassign $entry edge port layer position
  if {[$block findBTerm $port] eq "NULL"} { error "pin order names $port, which is no port" }
  if {![on_track $layer $position]} { error "$port at $position um is off the $layer tracks" }
  switch $edge {
    west  { set location [list 0 $position] }
    east  { set location [list $die_ux $position] }
    north { set location [list $position $die_uy] }
    south { set location [list $position 0] }
    default { error "$port has no edge $edge" }
  }
  if {$edge in {west east} && ($position < $core_ly || $position > $revb_top)} {
    error [format "%s at %.3f um lies outside revision B's core (%.3f to %.3f um)" $port $position $core_ly $revb_top]
  }
  if {$edge eq "south"} {
    foreach macro $macros {
      lassign $macro lx ux
      if {$position > $lx && $position < $ux} { error "$port at $position um lies under a macro or its halo" }
    }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  incr placed_count
}
puts "placed $placed_count pins from the pin order"

# Check that every port is placed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
  if {!$placed} { error "port [$bterm getName] has no place" }
}

save_stage 3_pins
