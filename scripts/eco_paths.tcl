# Nancy-DAM paths through the ECO's changed pins

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(LAYOUT_DIR)/final.odb
read_spef -corner slow $::env(LAYOUT_DIR)/final.spef
read_spef -corner fast $::env(LAYOUT_DIR)/final.spef

# Collect the load pins that the patch moves to new nets
set pins {}
set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] "\n"] {
  lassign [split $line " "] action name pin
  if {$action eq "reconnect"} { lappend pins [get_pins "$name/$pin"] }
}
close $patch
if {[llength $pins] == 0} { error "no reconnected pin in $::env(ECO_PATCH)" }
puts "paths through [llength $pins] pins of $::env(ECO_PATCH) in $::env(LAYOUT_DIR)"

# Report the worst paths through them, from the window macros, and of the
# whole layout
set out $::env(REPORT)
set window_macros [get_cells -filter "ref_name == fakeram7_128x64" *]
report_checks -through $pins -path_delay max -corner slow -group_path_count 3 > $out
report_checks -through $pins -path_delay min -corner fast -group_path_count 3 >> $out
report_checks -from $window_macros -path_delay max -corner slow >> $out
report_checks -path_delay max -corner slow >> $out
report_worst_slack -max
report_worst_slack -min
