# Nancy-DAM revision B from revision A's placement

source flow/settings.tcl
set_thread_count $flow_threads
load_stage $::env(REVA_DIR)/6_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set floorplan_text [open $::env(REVA_DIR)/floorplan.txt]
array set floorplan [concat {*}[split [read $floorplan_text] "\n"]]
close $floorplan_text
set strip [expr {int(round($floorplan(strip_rows) * $floorplan(row_height) * $dbu))}]

set die [$block getDieArea]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] - $strip}]
set die_top [expr {[$die yMax] - $strip}]
puts [format "revision B: core and die %.3f um lower" [expr {double($strip) / $dbu}]]

# Drop the rows of the strip and its blockage
set dropped 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $core_top} { odb::dbRow_destroy $row; incr dropped }
}
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
set removed 0
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  if {[lindex [$inst getLocation] 1] >= $core_top} { odb::dbInst_destroy $inst; incr removed }
}
puts "dropped $dropped rows and their $removed taps"

# Lower the outline and lay the tracks anew
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] $die_top]
foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
source $platform_dir/openRoad/make_tracks.tcl

# Move the north pins down with the edge
# They keep their layer, shape and x position; the other edges stay as they are.
set moved 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1 || [[lindex $boxes 0] yMax] < [$die yMax]} continue
    set box [lindex $boxes 0]
    set shape [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] \
      [expr {[$box yMax] - $strip}]]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "moved $moved north pins"

# Lay the power grid anew
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  }
}
set grid_only 1
source flow/pdn.tcl

# Legalize whatever lies outside the new core
detailed_placement
check_placement
check_constrained

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/6_place_paths.txt

file copy -force $::env(REVA_DIR)/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt
save_stage 6_place
