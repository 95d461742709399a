# Nancy-DAM static IR drop estimate

source flow/settings.tcl
set_thread_count $flow_threads
puts "ir drop: $::env(STAGE_DIR), TT corner on the extracted layout"

# Read the kit at TT
define_corners typical
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty -corner typical [string map {_SS_ _TT_} $lib] }
read_db $::env(STAGE_DIR)/final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_DIR)/final.spef

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both at zero, and the drop analysis refuses such layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set the macro powers of the sign-off limits
# Cell power is vectorless, at the default activity of the inputs. A faster
# speed grade scales the macro powers with its clock.
set macro_watts {}
foreach {master watts} {fakeram7_256x32 0.003 fakeram7_128x64 0.004 fakeregfile_128x64 0.004} {
  dict set macro_watts $master [expr {$watts * $macro_power_scale}]
}
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_watts $master]} continue
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
  set macro_total [expr {$macro_total + [dict get $macro_watts $master]}]
}
with_output_to_variable power_text { report_power }
puts $power_text
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_watts] ||
    ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> liberty_macro_watts]} {
  error "no total or macro row in the power report"
}
set cell_watts [expr {$total_watts - $liberty_macro_watts}]
puts [format "power: cells %.2f mW, macros %.2f mW (%.2f mW by their Liberty)" [expr {$cell_watts * 1e3}] \
  [expr {$macro_total * 1e3}] [expr {$liberty_macro_watts * 1e3}]]

# Feed each net along its M9 block pins
# A source every 4.32 um along each strap stands in for a feed over the
# whole pin, as the block's parent gives it.
set supply 0.7
set dbu [$block getDbUnitsPerMicron]
set results {}
foreach net_name {VDD VSS} {
  set sources [open $::env(STAGE_DIR)/ir_$net_name.vsrc w]
  set count 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        for {set y [expr {double([$box yMin]) / $dbu + 2.16}]} {$y < double([$box yMax]) / $dbu} {set y [expr {$y + 4.32}]} {
          puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $supply]
          incr count
        }
      }
    }
  }
  close $sources
  if {!$count} { error "no M9 block pin on $net_name" }
  with_output_to_variable text {
    analyze_power_grid -net $net_name -corner typical -vsrc $::env(STAGE_DIR)/ir_$net_name.vsrc
  }
  puts $text
  if {![regexp -line {Worstcase IR drop:\s+(\S+)} $text -> drop]} { error "no worst drop for $net_name" }
  lappend results $net_name $drop
  puts [format "ir drop: %s %.2f mV (%.3f%% of %.2f V) over %d sources" $net_name \
    [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $supply $count]
}

# Write the figures
set out [open $::env(STAGE_DIR)/ir_drop.txt w]
puts $out [format "power_mw cells %.2f macros %.2f" [expr {$cell_watts * 1e3}] [expr {$macro_total * 1e3}]]
foreach {net_name drop} $results {
  puts $out [format "ir_drop %s %.2f mV %.3f %%" $net_name [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
}
close $out
puts "ir drop: wrote $::env(STAGE_DIR)/ir_drop.txt"

# Hold each rail to the specification's 2%
foreach {net_name drop} $results {
  if {100.0 * $drop / $supply > 2.0} { error [format "ir drop: %s drops %.3f%%, over 2%%" $net_name [expr {100.0 * $drop / $supply}]] }
}
