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
if {$floorplan(strip_rows) > 0} {
  gui::add_label [expr {$core_lx + 3.0}] [expr {($strip_ly + $strip_uy) / 2.0}] $strip_text "left center" \
    white $font_size
}
puts "strip from y [format %.2f $strip_ly] to [format %.2f $strip_uy] um"

# Read the spares that a change used, where it is given
# A spare, master or net that the layout lacks stops the picture, because the
# record then belongs to another layout.
set used_masters {}
set used_nets {}
if {[info exists ::env(SPARES_USED)]} {
  set record [open $::env(SPARES_USED)]
  foreach line [split [read $record] "\n"] {
    lassign $line kind name field net
    if {$kind eq "spare"} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "$::env(SPARES_USED): spare $name is not in $::env(DEF)" }
      if {[[$inst getMaster] getName] ne $field} {
        error "$::env(SPARES_USED): spare $name is [[$inst getMaster] getName] in $::env(DEF), recorded $field"
      }
      dict set used_masters $name $field
    } elseif {$kind eq "pin"} {
      if {![dict exists $used_masters $name]} { error "$::env(SPARES_USED): pin of $name before its spare line" }
      if {[$block findNet $net] eq "NULL"} { error "$::env(SPARES_USED): net $net is not in $::env(DEF)" }
      if {$net ni $used_nets} { lappend used_nets $net }
    }
  }
  close $record
  puts "used spares: [dict size $used_masters], nets on their pins: [llength $used_nets]"
}

# Highlight the spare cells, where a layout has them
set spare_cells 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  gui::highlight_inst [$inst getName] [expr {[dict exists $used_masters [$inst getName]] ? 4 : 5}]
  incr spare_cells
}
foreach net $used_nets { gui::highlight_net $net 2 }
if {$spare_cells > 0} {
  set spare_text "spare cells: $spare_cells, highlighted"
  if {[dict size $used_masters] > 0} {
    append spare_text ", [dict size $used_masters] used by the change in red, the nets on their pins in cyan"
  }
  gui::add_label [expr {$core_lx + 3.0}] [expr {$strip_ly + 2.5}] $spare_text "left center" white $font_size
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
set part "revision $revision"
if {[info exists ::env(PART_NAME)]} { set part $::env(PART_NAME) }
set title "Nancy-DAM $part ([file join [file tail [file dirname $::env(DEF)]] [file tail $::env(DEF)]]), supply mesh, signal wires and fill hidden"
if {[dict size $used_masters] > 0} {
  append title ", spares used by the change in red and their nets in cyan, enlarged below"
}
if {!$small} {
  gui::add_label [expr {-$margin_x + 2.0}] [expr {$top + $margin_top - 1.0}] $title "top left" white \
    [expr {$font_size + 6}]
}

# Frame the change, where spares are used
# The enlargement has the picture's width, so that the two stack.
if {[dict size $used_masters] > 0} {
  set change_lx 1e9
  set change_ly 1e9
  set change_ux -1e9
  set change_uy -1e9
  set boxes [lmap name [dict keys $used_masters] {[$block findInst $name] getBBox}]
  foreach net $used_nets {
    foreach iterm [[$block findNet $net] getITerms] { lappend boxes [[$iterm getInst] getBBox] }
  }
  foreach box $boxes {
    set change_lx [expr {min($change_lx, [microns [$box xMin]])}]
    set change_ly [expr {min($change_ly, [microns [$box yMin]])}]
    set change_ux [expr {max($change_ux, [microns [$box xMax]])}]
    set change_uy [expr {max($change_uy, [microns [$box yMax]])}]
  }
  set change_margin 4.0
  set zoom_area [list [expr {$change_lx - $change_margin}] [expr {$change_ly - $change_margin}] \
    [expr {$change_ux + $change_margin}] [expr {$change_uy + 2.0 * $change_margin}]]
  lassign $zoom_area zoom_lx zoom_ly zoom_ux zoom_uy
  set picture_width [expr {round(([lindex $area 2] - [lindex $area 0]) / $resolution)}]
  set zoom_resolution [expr {($zoom_ux - $zoom_lx) / $picture_width}]
  puts [format "change from x %.2f to %.2f um, y %.2f to %.2f um" $zoom_lx $zoom_ux $zoom_ly $zoom_uy]

  # Outline it in the whole picture
  set frame_width 0.4
  set frame_edges 0
  foreach edge [list [list $zoom_lx $zoom_ly $zoom_ux [expr {$zoom_ly + $frame_width}]] \
    [list $zoom_lx [expr {$zoom_uy - $frame_width}] $zoom_ux $zoom_uy] \
    [list $zoom_lx $zoom_ly [expr {$zoom_lx + $frame_width}] $zoom_uy] \
    [list [expr {$zoom_ux - $frame_width}] $zoom_ly $zoom_ux $zoom_uy]] {
    set region [odb::dbRegion_create $block picture_change_[incr frame_edges]]
    odb::dbBox_create $region {*}[lmap value $edge {expr {int(round($value * $dbu))}}]
  }
  set frame_label [gui::add_label $zoom_lx [expr {$zoom_uy + 0.5}] "spares used by the change, enlarged below" \
    "bottom left" white $font_size]
}

# Draw the picture
if {[dict size $used_masters] > 0} {
  set whole [file rootname $::env(PICTURE)]_whole.png
  save_image -area $area -resolution $resolution $whole

  # Mark each used spare in the enlargement
  # A spare is under a micron wide, so it is drawn as a red region a little
  # larger than the cell. The picture's other regions go first, so that red
  # marks only the spares.
  foreach region [$block getRegions] {
    if {[string match picture_* [$region getName]]} { odb::dbRegion_destroy $region }
  }
  gui::delete_label $frame_label
  gui::set_display_controls "Misc/Regions" color "#ff3030ff"
  set mark [expr {int(0.15 * $dbu)}]
  dict for {name master} $used_masters {
    set box [[$block findInst $name] getBBox]
    set region [odb::dbRegion_create $block picture_used_$name]
    odb::dbBox_create $region [expr {[$box xMin] - $mark}] [expr {[$box yMin] - $mark}] [expr {[$box xMax] + $mark}] \
      [expr {[$box yMax] + $mark}]
  }

  # Label each cluster's used spares
  set zoom_font [expr {$font_size * 3 / 2}]
  set clusters {}
  foreach name [dict keys $used_masters] {
    regexp {^spare_(\d+)_} $name - cluster
    dict lappend clusters $cluster $name
  }
  dict for {cluster spares} $clusters {
    set lx 1e9
    set ux -1e9
    set uy -1e9
    foreach name $spares {
      set box [[$block findInst $name] getBBox]
      set lx [expr {min($lx, [microns [$box xMin]])}]
      set ux [expr {max($ux, [microns [$box xMax]])}]
      set uy [expr {max($uy, [microns [$box yMax]])}]
    }
    set right [expr {$lx + $ux > $zoom_lx + $zoom_ux}]
    set x [expr {$right ? $ux : $lx}]
    set y [expr {$uy + 0.6}]
    foreach name [lsort -decreasing $spares] {
      set cell [regsub {_ASAP7_75t_.$} [dict get $used_masters $name] {}]
      gui::add_label $x $y "$name $cell" [expr {$right ? "bottom right" : "bottom left"}] white $zoom_font
      set y [expr {$y + 1.35 * $zoom_font * $zoom_resolution}]
    }
    puts "cluster $cluster: [join [lsort $spares] {, }]"
  }
  gui::add_label [expr {$zoom_lx + 0.5}] [expr {$zoom_uy - 0.5}] \
    [format "Change on the spares, x %.1f to %.1f um, y %.1f to %.1f um: %d used spares in red, the %d nets on their pins in cyan, unused spares in dark green, other cells hidden" \
      $zoom_lx $zoom_ux $zoom_ly $zoom_uy [dict size $used_masters] [llength $used_nets]] "top left" white $zoom_font

  # Draw the enlargement with the highlights only
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  set zoom [file rootname $::env(PICTURE)]_zoom.png
  save_image -area $zoom_area -resolution $zoom_resolution $zoom
  set resize [expr {$small ? [list -resize $::env(WIDTH)x] : {}}]
  exec convert $whole -size ${picture_width}x6 xc:gray50 $zoom -append {*}$resize $::env(PICTURE)
  file delete $whole $zoom
} elseif {$small} {
  set drawn [file rootname $::env(PICTURE)]_drawn.png
  save_image -area $area -resolution $resolution $drawn
  exec convert $drawn -resize $::env(WIDTH)x $::env(PICTURE)
  file delete $drawn
} else {
  save_image -area $area -resolution $resolution $::env(PICTURE)
}
puts "wrote $::env(PICTURE)"
