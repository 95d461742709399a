# Routing congestion picture of a revision

# Read the kit and the layout
source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF)
puts "read $::env(DEF)"

# Measure the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Remove the signal wires
# The global router leaves out nets that already have wires, so the wires
# are removed in memory and each net is routed again.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr removed
}
puts "removed the wires of $removed nets"

# Route globally on the flow's signal layers
set_routing_layers -signal $route_layers
global_route -verbose

# Show the map over the macros, without the cells
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

# Sum up the map outside the macros
# Gcells over the macros read up to 100%, so they are left out of the figures.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
set map [file rootname $::env(PICTURE)].csv
gui::dump_heatmap Routing $map
set text [open $map]
gets $text
set cells 0
set hot 0
set full 0
set peak 0.0
while {[gets $text line] >= 0} {
  lassign [split $line ,] lx ly ux uy value
  set covered 0
  foreach macro $macros {
    lassign $macro mlx mly mux muy
    if {$ux > $mlx && $lx < $mux && $uy > $mly && $ly < $muy} { set covered 1; break }
  }
  if {$covered} continue
  incr cells
  if {$value >= 80.0} { incr hot }
  if {$value >= 100.0} { incr full }
  set peak [expr {max($peak, $value)}]
}
close $text
if {$cells == 0} { error "$map has no gcell outside the macros" }
set summary [format "Outside the macros: peak %.0f%%, %d of %d gcells at 80%% or more, %d at 100%% or more." \
  $peak $hot $cells $full]
puts "wrote $map"
puts $summary

# Sum up the regions that a layout names, by gcell centre
# CONGESTION_REGIONS holds "name lx ly ux uy" entries in um, separated by
# semicolons.
if {[info exists ::env(CONGESTION_REGIONS)]} {
  foreach region [split $::env(CONGESTION_REGIONS) ";"] {
    lassign [string trim $region] name rlx rly rux ruy
    set values {}
    set text [open $map]
    gets $text
    while {[gets $text line] >= 0} {
      lassign [split $line ,] lx ly ux uy value
      set x [expr {($lx + $ux) / 2.0}]
      set y [expr {($ly + $uy) / 2.0}]
      if {$x >= $rlx && $x <= $rux && $y >= $rly && $y <= $ruy} { lappend values $value }
    }
    close $text
    if {[llength $values] == 0} { error "region $name holds no gcell" }
    set values [lsort -real $values]
    set count [llength $values]
    set hot [llength [lmap value $values { expr {$value >= 80.0 ? 1 : [continue]} }]]
    puts [format "Region %s: %d gcells, median %.0f%%, 95th percentile %.0f%%, peak %.0f%%, %d at 80%% or more." \
      $name $count [lindex $values [expr {$count / 2}]] [lindex $values [expr {int($count * 0.95)}]] \
      [lindex $values end] $hot]
  }
}

# Caption the picture
set margin_x 12.0
set margin_bottom 16.0
set margin_top 17.0
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }
set font_size 22
set line_step [expr {1.35 * $font_size * $resolution}]
set part "revision [expr {[llength [$block getBlockages]] ? "A" : "B"}]"
if {[info exists ::env(PART_NAME)]} { set part $::env(PART_NAME) }
gui::add_label [expr {-$margin_x + 1.0}] [expr {$die_uy + $margin_top - 1.0}] \
  "Nancy-DAM $part ([file tail $::env(DEF)]), routing congestion" "top left" white [expr {$font_size + 6}]
set caption [list \
  "Global route of the final placement on [string map {- " to "} $route_layers], with the routed wires removed first." \
  "Colour gives demand over capacity per gcell over all layers, as in the legend at the top right." \
  $summary]
set y -2.0
foreach line $caption {
  gui::add_label 0.0 $y $line "top left" white $font_size
  set y [expr {$y - $line_step}]
}

# Draw the picture
save_image -area [list -$margin_x -$margin_bottom [expr {$die_ux + $margin_x}] [expr {$die_uy + $margin_top}]] \
  -resolution $resolution $::env(PICTURE)
puts "wrote $::env(PICTURE)"
