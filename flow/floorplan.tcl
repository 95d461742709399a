# Nancy-DAM floorplan

source flow/settings.tcl
set_thread_count $flow_threads

# Read the kit and the netlist
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design nancy_dam
read_checked_sdc $::env(FUNC_SDC)
set_dont_use $dont_use_cells

# Measure the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the die
# Solve (1.7 h - 2 m)(h - 2 m) = core area for the die height h.
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set a $aspect_ratio
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_needed}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_master $found }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set rows [expr {int(round(($die_height - 2.0 * $m) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round(($core_needed / $core_height) / $site_width))}]

# Take a released outline instead
# A speed grade goes into the same slot of the chip, so its rows and sites
# come from the released floorplan, whatever its own netlist's area.
if {[info exists ::env(OUTLINE)]} {
  set outline_text [open $::env(OUTLINE)]
  array set outline [concat {*}[split [read $outline_text] "\n"]]
  close $outline_text
  set rows $outline(rows)
  set sites $outline(sites)
  set core_height [expr {$rows * $row_height}]
  puts "outline from $::env(OUTLINE): $rows rows of $sites sites"
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Route signals on M1 to M7
set_routing_layers -signal M1-M7

# Record the sizes for later stages
# The strip is 12% of the die height, rounded up to whole rows.
set strip_rows [expr {int(ceil($revb_cut * $die_height / $row_height - 1e-6))}]
set out [open $::env(STAGE_DIR)/floorplan.txt w]
puts $out "cell_area $cell_area"
puts $out "macro_area $macro_area"
puts $out "rows $rows"
puts $out "sites $sites"
puts $out "strip_rows $strip_rows"
puts $out "row_height $row_height"
puts $out "die_height $die_height"
close $out

save_stage 1_floorplan
