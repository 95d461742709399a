# Nancy-DAM constraints of one mode for the parent

source flow/settings.tcl
set_thread_count $flow_threads
set mode [file rootname [file tail $::env(MODE_SDC)]]

# Read the slow corner and its extracted parasitics
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_db $::env(REVISION_DIR)/final.odb
set design [[ord::get_db_block] getName]
set out $::env(STAGE_DIR)
read_spef $out/${design}_ss.spef

# Read the mode on the built tree
# The port budgets are resolved against the tree here, so the written file
# needs no helper script.
set ::clock_tree_built 1
read_checked_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the resolved constraints
write_sdc $out/${design}_$mode.sdc
puts "saved $out/${design}_$mode.sdc"
