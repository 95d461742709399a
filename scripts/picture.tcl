# Picture of a revision

# Read the kit and the layout
source flow/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(DEF)
puts "read $::env(DEF)"

# Measure the die and the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_uy [microns [$core yMax]]

# Find the strip
# Revision A blocks it at the top of its core. Revision B has no blockage, and
# the strip is shown above its die, which is lower by the strip's height.
set floorplan_text [open $::env(FLOORPLAN)]
array set floorplan [concat {*}[split [read $floorplan_text] "\n"]]
close $floorplan_text
set strip_height [expr {$floorplan(strip_rows) * $floorplan(row_height)}]
set revision B
set strip_ly $die_uy
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] != [$core yMax]} continue
  set revision A
  set strip_ly [expr {$core_uy - $strip_height}]
  if {abs([microns [$box yMin]] - $strip_ly) > 0.001} {
    error [format "the blockage starts at y %.3f um, but %d rows from the core's top give %.3f um" \
      [microns [$box yMin]] $floorplan(strip_rows) $strip_ly]
  }
}
set strip_uy [expr {$strip_ly + $strip_height}]
set top [expr {max($die_uy, $strip_uy)}]

# Choose the scale and the labels
# The viewer leaves out cells under a pixel high, so a picture under 1,000
# pixels wide is drawn at three times its width and then scaled down.
set small [expr {[info exists ::env(WIDTH)] && $::env(WIDTH) < 1000}]
if {$small} {
  set oversample 3
  set margin_x 30.0
  set margin_bottom 19.0
  set margin_top 9.0
  set font_size [expr {12 * $oversample}]
} else {
  set oversample 1
  set margin_x 26.0
  set margin_bottom 18.0
  set margin_top 12.0
  set font_size 24
}
set area [list -$margin_x -$margin_bottom [expr {$die_ux + $margin_x}] [expr {$top + $margin_top}]]
if {[info exists ::env(WIDTH)]} {
  set resolution [expr {([lindex $area 2] - [lindex $area 0]) / ($::env(WIDTH) * $oversample)}]
} elseif {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
} else {
  set resolution 0.06
}
set line_step [expr {1.35 * $font_size * $resolution}]

# Write lines of text downwards from y
proc add_lines {x y lines anchor colour size} {
  foreach line $lines {
    gui::add_label $x $y $line $anchor $colour $size
    set y [expr {$y - 1.35 * $size * $::resolution}]
  }
}

# Hide the supply mesh, the signal wires and the fill
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" color "#ff9020a0"

# Mark the strip
# The viewer draws no soft blockage, so the strip is drawn as a region that
# lives in this picture only.
set region [odb::dbRegion_create $block picture_strip]
odb::dbBox_create $region [$core xMin] [expr {int(round($strip_ly * $dbu))}] [$core xMax] \
  [expr {int(round($strip_uy * $dbu))}]

# Count and highlight the logic cells in the strip
# Repair after placement can put buffers under the softened blockage, where
# revision B has no rows.
set strip_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  if {[microns [$box yMax]] > $strip_ly + 0.001 && [microns [$box yMin]] < $strip_uy - 0.001} {
    gui::highlight_inst [$inst getName] 0
    incr strip_cells
  }
}
puts "logic cells in the strip: $strip_cells"

# Label the strip
set strip_size "$floorplan(strip_rows) rows, [format %.2f $strip_height] um"
if {$small} {
  set strip_text [expr {$revision eq "A" ? "strip: $strip_size, blocked" : "strip: $strip_size, dropped"}]
} elseif {$revision eq "A"} {
  set strip_text "strip: $strip_size, under a placement blockage, dropped in revision B"
} else {
  set strip_text "strip of revision A: $strip_size, dropped"
}
if {$strip_cells > 0} { append strip_text ", $strip_cells logic cells inside" }
gui::add_label [expr {$core_lx + 3.0}] [expr {($strip_ly + $strip_uy) / 2.0}] $strip_text "left center" \
  white $font_size
puts "strip from y [format %.2f $strip_ly] to [format %.2f $strip_uy] um"

# Highlight the spare cells, where a layout has them
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  gui::highlight_inst [$inst getName] 5
  incr spare_cells
}
if {$spare_cells > 0} {
  gui::add_label [expr {$core_lx + 3.0}] [expr {$strip_ly + 2.5}] "spare cells: $spare_cells, highlighted" \
    "left center" white $font_size
}
puts "spare cells: $spare_cells"

# Colour the macros by module
# Each module has a highlight group and a text colour close to the group's.
set colours {u_tag_lookup {1 #def865} u_window_check {3 #de94c9} u_counter_update {2 #7af8c9}}
set macro_groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set module [lindex [split [$inst getName] .] 0]
  set group 7
  if {[dict exists $colours $module]} { set group [lindex [dict get $colours $module] 0] }
  gui::highlight_inst [$inst getName] $group
  dict lappend macro_groups $module $inst
}

# Name each macro by its generate scopes
# A macro is too narrow for its whole name, which the group's caption gives.
set spans {}
dict for {module insts} $macro_groups {
  set lx 1e9
  set ux -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    set lx [expr {min($lx, [microns [$box xMin]])}]
    set ux [expr {max($ux, [microns [$box xMax]])}]
    if {$small} continue
    set scopes [lrange [split [string map {\\ {}} [$inst getName]] .] 1 end-2]
    set longest [tcl::mathfunc::max {*}[lmap scope $scopes {string length $scope}]]
    set width [expr {[microns [expr {[$box xMax] - [$box xMin]}]] / $resolution}]
    set size [expr {min($font_size, int($width / (0.85 * $longest)))}]
    add_lines [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {[$box yMax] - 1500}]] \
      $scopes "top center" black $size
  }
  lappend spans [list $lx $ux $module [llength $insts]]
  puts "$module: [llength $insts] macros"
}

# Caption each group below the die, on alternate rows
set row 0
foreach span [lsort -real -index 0 $spans] {
  lassign $span lx ux module count
  set colour white
  if {[dict exists $colours $module]} { set colour [lindex [dict get $colours $module] 1] }
  if {$small} {
    set caption "$module ($count)"
  } else {
    set pattern [regsub -all {\[\d+\]} [string map {\\ {}} [[lindex [dict get $macro_groups $module] 0] getName]] {[*]}]
    set caption "$pattern ($count)"
  }
  gui::add_label [expr {($lx + $ux) / 2.0}] [expr {-2.5 - ($row % 2) * $line_step}] $caption "top center" \
    $colour $font_size
  incr row
}

# Find the pins of each edge
foreach edge {west east north south} {
  set pins($edge) {}
  set names($edge) {}
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } else {
      set edge south
    }
    lappend pins($edge) [microns [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]]
    regsub {\[.*} [$bterm getName] {} base
    regsub {_.*} $base {_*} base
    if {$base ni $names($edge)} { lappend names($edge) $base }
  }
}

# Mark each edge's pins with a bar and a label
# The bars lie between the die and the core, clear of the strip.
proc add_bar {lx ly ux uy} {
  set region [odb::dbRegion_create $::block picture_pins_[incr ::bars]]
  odb::dbBox_create $region {*}[lmap value [list $lx $ly $ux $uy] {expr {int(round($value * $::dbu))}}]
}
set bars 0
set inner 0.3
set outer 1.8
foreach edge {west east north south} {
  set count [llength $pins($edge)]
  if {$count == 0} continue
  set low [expr {[tcl::mathfunc::min {*}$pins($edge)] - 0.2}]
  set high [expr {[tcl::mathfunc::max {*}$pins($edge)] + 0.2}]
  set middle [expr {($low + $high) / 2.0}]
  set ports [join [lsort $names($edge)] ", "]
  switch $edge {
    west {
      add_bar $inner $low $outer $high
      set lines [expr {$small ? [list west "$count pins"] : [list "west: $count pins" $ports]}]
      add_lines -1.5 [expr {$middle + $line_step / 2.0}] $lines "right center" white $font_size
    }
    east {
      add_bar [expr {$die_ux - $outer}] $low [expr {$die_ux - $inner}] $high
      set lines [expr {$small ? [list east "$count pins"] : [list "east: $count pins" $ports]}]
      add_lines [expr {$die_ux + 1.5}] [expr {$middle + $line_step / 2.0}] $lines "left center" white $font_size
    }
    north {
      add_bar $low [expr {$die_uy - $outer}] $high [expr {$die_uy - $inner}]
      set text [expr {$small ? "north: $count pins" : "north: $count pins, $ports"}]
      gui::add_label $middle [expr {$top + 1.5}] $text "bottom center" white $font_size
    }
    south {
      add_bar $low $inner $high $outer
      if {$small} {
        gui::add_label $low [expr {-2.5 - $line_step}] "south: $count pins" "top left" white $font_size
      } else {
        add_lines [expr {$die_ux / 2.0}] [expr {-2.5 - 2.4 * $line_step}] [list "south: $count pins" $ports] \
          "top center" white $font_size
      }
    }
  }
  puts "$edge: $count pins"
}

# Name the picture
if {!$small} {
  gui::add_label [expr {-$margin_x + 2.0}] [expr {$top + $margin_top - 1.0}] \
    "Nancy-DAM revision $revision ([file join [file tail [file dirname $::env(DEF)]] [file tail $::env(DEF)]]), supply mesh, signal wires and fill hidden" \
    "top left" white [expr {$font_size + 6}]
}

# Draw the picture
if {$small} {
  set drawn [file rootname $::env(PICTURE)]_drawn.png
  save_image -area $area -resolution $resolution $drawn
  exec convert $drawn -resize $::env(WIDTH)x $::env(PICTURE)
  file delete $drawn
} else {
  save_image -area $area -resolution $resolution $::env(PICTURE)
}
puts "wrote $::env(PICTURE)"
