# Nancy-DAM setup paths of a placed layout

source flow/settings.tcl
set_thread_count $flow_threads
load_stage $::env(LAYOUT_DIR)/6_place.odb
estimate_parasitics -placement
puts "setup of $::env(LAYOUT_DIR)/6_place.odb on placement estimates"
report_worst_slack -max
report_tns -max

# Report the worst path of each pair of units
source scripts/unit_pairs.tcl
set out [open $::env(REPORT) w]
puts $out "endpoints under 150 ps of setup slack on placement estimates"
report_unit_pairs [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 150] $out

# Report the tag macros' paths into the compare registers
# These run through the pair's selection and the compare into TAGCMP.
set macro_outputs [get_pins -hierarchical u_tag_lookup.*u_macro/rd_out*]
puts $out "\ntag macro outputs: [llength $macro_outputs] pins"
set tag_paths [find_timing_paths -path_delay max -through $macro_outputs -group_path_count 1 -endpoint_path_count 1]
foreach path $tag_paths {
  puts $out [format "worst tag macro path: %.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the enables of the macros' clock gates
# Each is checked against the clock at its gate, by macro and clock pin.
source scripts/macro_gates.tcl
set gate_enables [macro_gate_enables]
if {[dict size $gate_enables]} {
  puts $out "\nmacro clock gate enables, worst of each macro clock pin"
  report_gate_enables $gate_enables $out
  report_checks -path_delay max -to [concat {*}[dict values $gate_enables]] -group_path_count 4 \
    -format full_clock_expanded > $::env(REPORT).gate_paths
}

close $out
puts [exec cat $::env(REPORT)]
report_checks -path_delay max -through $macro_outputs -format full_clock_expanded -fields {fanout cap slew} \
  > $::env(REPORT).tag_path
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORT).paths
