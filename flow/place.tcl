# Nancy-DAM placement

source flow/settings.tcl
set_thread_count $flow_threads
# Start from the scan stage, or from a later one that the make file names
set start_stage 5_scan
if {[info exists ::env(PLACE_START)]} { set start_stage $::env(PLACE_START) }
load_stage $::env(STAGE_DIR)/$start_stage.odb

# Check the macros
# Each must be fixed, inside the core, in R0 or MY, and clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { error "macro $name is turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { error "macro $name leaves the core" }
  foreach other $macro_boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
      error "macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
check_constrained 0

# Hold the fabric clock's registers in the south-west gap
# The region runs from the core's south-west corner to the first macro
# column, less its halo, and up to the top of that column's lower macro, as
# high as revision A's gap. Spread over the whole column, the registers
# needed one more tree level.
if {$hclk_region} {
  set macro_west [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}] }
  }
  set macro_top [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMin] != $macro_west} continue
    set macro_top [expr {min($macro_top, [[$inst getBBox] yMax])}]
  }
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set region [odb::dbRegion_create $block hclk_registers]
  odb::dbBox_create $region [$core xMin] [$core yMin] [expr {$macro_west - $halo}] $macro_top
  set group [odb::dbGroup_create $region hclk_registers]
  foreach iterm [[$block findNet hclk] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
      error "hclk reaches [[$iterm getInst] getName] other than at a register's clock pin"
    }
    $group addInst [$iterm getInst]
  }
  puts [format "hclk registers: %d held in %.2f x %.2f um at the south-west corner" [llength [$group getInsts]] \
    [expr {($macro_west - $halo - [$core xMin]) / 1000.0}] [expr {($macro_top - [$core yMin]) / 1000.0}]]
}

# Place globally, timing driven
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the scan chains by location
set scan_step stitch
source flow/scan.tcl

# Buffer scan_en and repair slew and load
estimate_parasitics -placement
repair_slew

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Soften the strip's blockage
# The strip's rows keep their taps for revision A's tap rule, and the placement
# check refuses fixed cells under a hard blockage. No cell moves after this.
foreach blockage [$block getBlockages] { $blockage setSoft }
check_placement

# Open the gap to the clock trees
# The legalizer keeps every cell outside a group out of its region, so the
# region is dropped once the registers are placed. The trees' buffers can
# then stand beside the registers that they clock.
if {$hclk_region} {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Report
estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/6_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/6_place_drv.txt

save_stage 6_place
