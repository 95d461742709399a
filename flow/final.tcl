# Nancy-DAM fill and final reports

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(STAGE_DIR)/8_route.odb

# Fill the rows
filler_placement $fill_masters
global_connect
check_placement

save_stage 9_final

# Write the final views
# They are written ahead of extraction, which drops the router's patches.
set out $::env(STAGE_DIR)
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "saved $out/final.def"

# Extract and time the routed layout
# Both corners read the same extraction, each by its own read, so that the
# fast corner is annotated too.
foreach {layer ohms} [kit_via_resistance] { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(STAGE_DIR)/final.spef
read_spef -corner slow $::env(STAGE_DIR)/final.spef
read_spef -corner fast $::env(STAGE_DIR)/final.spef
check_constrained
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $::env(STAGE_DIR)/9_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $::env(STAGE_DIR)/9_final_hold.txt

# Judge slew and load with the test pins free, as sign-off does
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/9_final_drv.txt
