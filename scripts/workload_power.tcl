# Nancy-DAM power at the workload

source flow/settings.tcl
set_thread_count $flow_threads
puts "workload power: $::env(LAYOUT_DIR), TT corner, activity of $::env(ACTIVITY_VCD)"

# Read the kit at TT and the extracted layout
define_corners typical
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty -corner typical [string map {_SS_ _TT_} $lib] }
read_db $::env(LAYOUT_DIR)/final.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_checked_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_DIR)/final.spef
puts "clk period [get_property [get_clocks clk] period] ps"

# Take the activity of the workload's run on the routed netlist
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
with_output_to_variable power_text { report_power }
puts $power_text
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> total_watts] ||
    ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> liberty_macro_watts]} {
  error "no total or macro row in the power report"
}

# Add the macro powers of the limits, as the sign-off does
# The SRAMs' Liberty gives only part of their power, so each instance also
# carries the specification's 3 mW or 4 mW, scaled by macro_power_scale.
set added 0.0
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { set added [expr {$added + 0.003 * $macro_power_scale}] }
    fakeram7_128x64 - fakeregfile_128x64 { set added [expr {$added + 0.004 * $macro_power_scale}] }
  }
}
set total [expr {$total_watts + $added}]
set macros [expr {$liberty_macro_watts + $added}]
set out [open $::env(REPORT) w]
puts $out [format "power_mw %.1f macros %.1f cells %.1f" [expr {$total * 1e3}] [expr {$macros * 1e3}] \
  [expr {($total - $macros) * 1e3}]]
close $out
puts [format "workload power: %.1f mW, %.1f mW in the macros" [expr {$total * 1e3}] [expr {$macros * 1e3}]]
