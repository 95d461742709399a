# Nancy-DAM macro row, blockage and taps

source flow/settings.tcl
set_thread_count $flow_threads
load_stage $::env(STAGE_DIR)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Count the south-west pins
# The pin order puts them on every other track of M5 and of M7, so the gap
# needs 1 / (2 * 0.048) + 1 / (2 * 0.064) = 18.2 pins per um.
set south_west_count 0
foreach bterm [$block getBTerms] {
  regsub {\[.*} [$bterm getName] {} base
  if {$base in $south_west_gap_pins} { incr south_west_count }
}
set south_west_gap [expr {$south_west_count / 18.2 + 2.0 * $macro_halo + 2.0}]

# Find the macros and pair them
# A group with a stack key stacks the macros whose names differ only in that
# key into one column, the first name lowest. Each column counts as one
# macro of a pair.
set pairs {}
foreach group $macro_groups {
  lassign $group tag master channel stack_key
  set insts [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
  set columns {}
  if {$stack_key eq ""} {
    foreach inst $insts { lappend columns [list $inst] }
  } else {
    set stacks [dict create]
    foreach inst $insts { dict lappend stacks [regsub $stack_key $inst {}] $inst }
    dict for {key stack} $stacks { lappend columns $stack }
  }
  if {[llength $columns] % 2} { error "odd number of $master columns: [llength $columns]" }
  foreach {left right} $columns { lappend pairs [list $tag $left $right $channel] }
}
puts "macro pairs: [llength $pairs]"

# Lay the pairs out west to east
set widths {}
foreach pair $pairs {
  lassign $pair tag left right channel
  set width [expr {double([[[$block findInst [lindex $left 0]] getMaster] getWidth]) / $dbu}]
  lappend widths [expr {2.0 * $width + $channel}]
}
set row_width [expr {[tcl::mathop::+ {*}$widths] + $pair_gap * ([llength $pairs] - 1)}]

# Widen the gap nearest the row's centre for the clock pin
set x 0.0
set best_gap 0
set best_distance 1e9
for {set i 0} {$i < [llength $pairs] - 1} {incr i} {
  set x [expr {$x + [lindex $widths $i] + $pair_gap}]
  set distance [expr {abs($x - $row_width / 2.0)}]
  if {$distance < $best_distance} { set best_gap $i; set best_distance $distance }
}

# Place each pair, MY west of its channel and R0 east of it
# Stacked macros abut, each one a whole number of rows above the last.
proc place_column {column x orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set y $::core_ly
  foreach name $column {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set height [expr {double([[[$block findInst $name] getMaster] getHeight]) / $dbu}]
    set y [expr {$y + ceil($height / $::row_height - 1e-6) * $::row_height}]
  }
}

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set x [expr {$core_lx + $south_west_gap}]
for {set i 0} {$i < [llength $pairs]} {incr i} {
  lassign [lindex $pairs $i] tag left right channel
  set master [[$block findInst [lindex $left 0]] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  place_column $left $x MY
  set right_x [expr {$x + $width + $channel}]
  place_column $right $right_x R0
  set x [expr {$right_x + $width}]
  if {$i < [llength $pairs] - 1} {
    set x [expr {$x + ($i == $best_gap ? $centre_gap : $pair_gap)}]
  }
}
if {$x + $macro_halo > $core_ux} {
  error [format "macro row ends at %.2f um, past the core at %.2f um" $x $core_ux]
}

# Remove rows under the macro row
# Rows are kept out of the pin channels and the gaps between macros as well,
# because pieces that narrow get no tap. A piece under 14 um at either end of
# the row goes for the same reason. A stacked column counts as one macro as
# high as its top.
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  set top [expr {double([$box yMax]) / $dbu}]
  if {![dict exists $columns $key] || [dict get $columns $key] < $top} { dict set columns $key $top }
}
set macros [lsort -real -index 1 [lmap {key top} $columns { list column {*}$key $top }]]
set keep_out {}
set previous_x $core_lx
set previous_top [lindex $macros 0 3]
foreach macro $macros {
  lassign $macro inst lx ux top
  set gap_top [expr {min($previous_top, $top) + $macro_halo}]
  if {$lx - $previous_x < 14.0} {
    lappend keep_out [list $previous_x $core_ly $lx $gap_top]
  }
  lappend keep_out [list [expr {$lx - $macro_halo}] $core_ly [expr {$ux + $macro_halo}] [expr {$top + $macro_halo}]]
  set previous_x $ux
  set previous_top $top
}
if {$core_ux - $previous_x < 14.0} {
  lappend keep_out [list $previous_x $core_ly $core_ux [expr {$previous_top + $macro_halo}]]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set row_ly [expr {double([$box yMin]) / $dbu}]
  set row_uy [expr {double([$box yMax]) / $dbu}]
  set pieces [list [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]]
  foreach rect $keep_out {
    lassign $rect lx ly ux uy
    if {$row_uy <= $ly || $row_ly >= $uy} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece from to
      if {$to <= $lx || $from >= $ux} { lappend kept $piece; continue }
      if {$from < $lx} { lappend kept [list $from $lx] }
      if {$to > $ux} { lappend kept [list $ux $to] }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0 0] == double([$box xMin]) / $dbu && \
      [lindex $pieces 0 1] == double([$box xMax]) / $dbu} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece from to
    set first [expr {int(ceil(($from * $dbu - $origin_x) / double($step)))}]
    set last [expr {int(floor(($to * $dbu - $origin_x) / double($step)))}]
    set count [expr {$last - $first}]
    if {$count < 1} continue
    odb::dbRow_create $block ${name}_$part $row_site [expr {$origin_x + $first * $step}] \
      $origin_y $orient HORIZONTAL $count $step
    incr part
  }
}

# Block the top of the core
# Revision B drops this strip, so revision A keeps its cells out of it and
# both revisions hold the same cells in the same rows. A part without a
# revision B has no strip.
set rows_text [open $::env(STAGE_DIR)/floorplan.txt]
array set floorplan [concat {*}[split [read $rows_text] "\n"]]
close $rows_text
if {$floorplan(strip_rows) > 0} {
  set strip_height [expr {$floorplan(strip_rows) * $floorplan(row_height)}]
  set strip_y [expr {$core_uy - $strip_height}]
  odb::dbBlockage_create $block [expr {int(round($core_lx * $dbu))}] [expr {int(round($strip_y * $dbu))}] \
    [expr {int(round($core_ux * $dbu))}] [expr {int(round($core_uy * $dbu))}]
  puts [format "placement blockage from y %.3f to %.3f um" $strip_y $core_uy]
}

# Place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_macros
