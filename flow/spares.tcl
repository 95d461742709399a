# Nancy-DAM spare cells

source flow/settings.tcl
set_thread_count $flow_threads
load_stage $::env(SPARE_START)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep the clusters inside revision B's core
set floorplan_text [open $::env(SPARE_FLOORPLAN)]
array set floorplan [concat {*}[split [read $floorplan_text] "\n"]]
close $floorplan_text
set strip [expr {int(round($floorplan(strip_rows) * $floorplan(row_height) * $dbu))}]
set core_top [expr {[$core yMax] - $strip}]

# Collect the fixed shapes that a cluster must clear
# Macros keep their halo, so that their pin channels stay free.
set halo [expr {int(round($macro_halo * $dbu))}]
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row segments below revision B's top, by height from the bottom up
# Rows are cut at the macros, so one height can hold several segments.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $core_top} continue
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set rows {}
foreach y [lsort -integer [dict keys $segments]] { lappend rows [list $y [dict get $segments $y]] }
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Lay out one cluster's cells in rows, from an origin at a row and a site
proc cluster_boxes {masters origin_x row_index} {
  global db dbu rows spare_row_width
  set limit [expr {int(round($spare_row_width * $dbu))}]
  set boxes {}
  set x $origin_x
  foreach name $masters {
    set master [$db findMaster $name]
    set width [$master getWidth]
    if {$x > $origin_x && $x + $width - $origin_x > $limit} {
      set x $origin_x
      incr row_index
    }
    if {$row_index >= [llength $rows]} { return {} }
    lassign [lindex $rows $row_index] y row_segments
    set orient {}
    foreach segment $row_segments {
      lassign $segment segment_min segment_max segment_orient
      if {$x >= $segment_min && $x + $width <= $segment_max} { set orient $segment_orient }
    }
    if {$orient eq {}} { return {} }
    lappend boxes [list $name $x $y [expr {$x + $width}] [expr {$y + [$master getHeight]}] $orient]
    set x [expr {$x + $width}]
  }
  return $boxes
}

# Say whether a cluster's cells clear the obstacles near it and every other cluster
proc boxes_clear {boxes} {
  global near_obstacles placed_boxes
  foreach entry $boxes {
    lassign $entry name lx ly ux uy
    foreach box [concat $near_obstacles $placed_boxes] {
      lassign $box olx oly oux ouy
      if {$lx < $oux && $ux > $olx && $ly < $ouy && $uy > $oly} { return 0 }
    }
  }
  return 1
}

# Find the free origin nearest to a point, searching rows and sites outwards
proc find_origin {masters x y} {
  global rows row_height site_width dbu spare_pitch spare_row_width obstacles near_obstacles
  set reach [expr {int(round($spare_pitch * $dbu / 2))}]
  set margin [expr {$reach + int(round(2 * $spare_row_width * $dbu))}]
  set near_obstacles {}
  foreach box $obstacles {
    lassign $box lx ly ux uy
    if {$ux < $x - $margin || $lx > $x + $margin || $uy < $y - $margin || $ly > $y + $margin} continue
    lappend near_obstacles $box
  }
  set best {}
  set best_distance 1e18
  set core_x_min [$::core xMin]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_y [lindex $rows $index 0]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach || $dy >= $best_distance} continue
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      if {$dy + $step * $site_width >= $best_distance} break
      foreach sign {1 -1} {
        set origin_x [expr {$core_x_min + (($x - $core_x_min) / $site_width + $sign * $step) * $site_width}]
        set boxes [cluster_boxes $masters $origin_x $index]
        if {[llength $boxes] && [boxes_clear $boxes]} {
          set best $boxes
          set best_distance [expr {$dy + $step * $site_width}]
          break
        }
      }
    }
  }
  return $best
}

# Order of one cluster's masters
# Wide cells go first, so that the rows come out even.
set cluster_masters {}
set spare_inputs 0
foreach {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  for {set i 0} {$i < $count} {incr i} { lappend cluster_masters $name }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr spare_inputs $count }
  }
}
set tie_count [expr {($spare_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
for {set i 0} {$i < $tie_count} {incr i} { lappend cluster_masters $spare_tie_master }
set cluster_masters [lsort -decreasing -command {apply {{a b} {
  expr {[[$::db findMaster $a] getWidth] - [[$::db findMaster $b] getWidth]}
}}} $cluster_masters]
puts "cluster: [llength $cluster_masters] cells, $spare_inputs inputs on $tie_count tie cells"

# Grid points over revision B's core
set pitch [expr {int(round($spare_pitch * $dbu))}]
set grid_centres {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < $core_top} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend grid_centres [list grid $x $y]
  }
}
set centres $grid_centres

# One more cluster at the centre of each late unit's registers
# The cells are not placed yet, so the centres come from the speed grade's
# placement of the same netlist.
set centre_text [open $::env(SPARE_LATE_CENTRES)]
foreach line [split [read $centre_text] "\n"] {
  if {![llength $line]} continue
  lassign $line unit x y
  if {$unit ni $spare_late_units} { error "unknown late unit $unit" }
  lappend centres [list $unit [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]]
}
close $centre_text
if {[llength $centres] != [llength $spare_late_units] + [llength $grid_centres]} { error "late units missing" }

# Place each cluster at the free spot nearest its point
# A point inside a macro or its halo finds no spot within half a pitch and is
# dropped, since the cells around it are covered by its neighbours.
set placed_boxes {}
set clusters {}
foreach centre $centres {
  lassign $centre kind x y
  set boxes [find_origin $cluster_masters $x $y]
  if {![llength $boxes]} {
    puts [format "no room for a cluster at %.2f %.2f (%s)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind]
    continue
  }
  foreach entry $boxes { lappend placed_boxes [lrange $entry 1 4] }
  lappend clusters [list $kind $boxes]
}

# Create the cells, fixed, and tie their inputs low
# Every input of a cluster goes to one of its tie-low cells, at most
# spare_tie_fanout on each. The outputs stay open.
set total 0
for {set index 0} {$index < [llength $clusters]} {incr index} {
  lassign [lindex $clusters $index] kind boxes
  set ties {}
  set cells {}
  set serial 0
  foreach entry $boxes {
    lassign $entry name lx ly ux uy orient
    set inst [odb::dbInst_create $block [$db findMaster $name] [format "spare_%02d_%02d" $index $serial]]
    $inst setOrient $orient
    $inst setLocation $lx $ly
    $inst setPlacementStatus FIRM
    if {$name eq $spare_tie_master} { lappend ties $inst } else { lappend cells $inst }
    incr serial
  }
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    lappend tie_nets $net
  }
  set pins 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      $iterm connect [lindex $tie_nets [expr {$pins / $spare_tie_fanout}]]
      incr pins
    }
  }
  lassign [lindex $boxes 0] name lx ly
  puts [format "cluster %2d (%s) at %.2f %.2f: %d cells, %d inputs tied" $index $kind \
    [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] [llength $boxes] $pins]
  incr total [llength $boxes]
}
global_connect
puts "spare cells: $total in [llength $clusters] clusters"

# Keep the spare cells and their tie nets from every later repair
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch 1 }
  }
}

# Record the clusters for the distance check
set record [open $::env(STAGE_DIR)/spare_clusters.txt w]
for {set index 0} {$index < [llength $clusters]} {incr index} {
  lassign [lindex $clusters $index] kind boxes
  puts $record "$index $kind [join [lmap entry $boxes {lindex $entry 0}] { }]"
}
close $record
file copy -force $::env(SPARE_FLOORPLAN) $::env(STAGE_DIR)/floorplan.txt

save_stage 5_spares
