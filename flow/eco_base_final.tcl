# Nancy-DAM final views of the changed base

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1

# Read the kit at both corners and the spliced DEF
define_corners slow fast
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty -corner slow $lib }
foreach lib $fast_lib_files { read_liberty -corner fast $lib }
read_def $::env(STAGE_DIR)/11_eco_route.def
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
read_checked_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check the routes and the cells
check_placement
set antenna_count [check_antennas -report_file $::env(STAGE_DIR)/11_eco_antenna.rpt]
puts "antenna violations: $antenna_count"
if {$antenna_count > 0} { error "eco: the changed nets break the antenna rule" }

# Write the final views
set out $::env(STAGE_DIR)
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "saved $out/final.def"

# Extract and time the routed layout
set spare_names {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match eco_* [$net getName]]} { lappend spare_names [$inst getName] }
  }
}
set spare_names [lsort -unique $spare_names]
proc changed_pins {} { return [get_pins -of_objects [get_cells $::spare_names]] }
proc changed_slack {delay corner} {
  set paths [find_timing_paths -through [changed_pins] -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} { return 0.0 }
  return [get_property [lindex $paths 0] slack]
}
foreach {layer ohms} [kit_via_resistance] { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::extraction_rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
check_constrained
puts "eco: [llength $spare_names] spares drive new nets"
puts "eco: changed paths after extraction: setup [format %.1f [changed_slack max slow]] ps,\
  hold [format %.1f [changed_slack min fast]] ps"
report_worst_slack -max
report_worst_slack -min
report_checks -through [changed_pins] -path_delay max -group_path_count 4 -format full_clock_expanded \
  -corner slow > $out/11_eco_changed_setup.txt
report_checks -through [changed_pins] -path_delay min -group_path_count 4 -format full_clock_expanded \
  -corner fast > $out/11_eco_changed_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $out/11_eco_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $out/11_eco_hold.txt
