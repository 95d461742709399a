# Nancy-DAM macro paths of a routed layout

source flow/settings.tcl
set_thread_count $flow_threads
set ::clock_tree_built 1
load_corners $::env(STAGE_DIR)/final.odb
foreach corner {slow fast} { read_spef -corner $corner $::env(STAGE_DIR)/final.spef }
set out [open $::env(REPORT) w]
puts $out "macro paths of $::env(STAGE_DIR)/final.odb on the flow's extraction, setup at SS and hold at FF"

# Report the tag macros' paths into the compare registers
set macro_outputs [get_pins -hierarchical u_tag_lookup.*u_macro/rd_out*]
foreach path [find_timing_paths -path_delay max -through $macro_outputs -corner slow] {
  puts $out [format "worst tag macro path: %.1f ps, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Report the enables of the macros' clock gates
source scripts/macro_gates.tcl
set gate_enables [macro_gate_enables]
puts $out "macro clock gate enables at SS, worst of each macro clock pin"
if {![dict size $gate_enables]} { puts $out "no macro clock pin is behind a clock gate" }
report_gate_enables $gate_enables $out -corner slow

# Report hold at the macros' inputs, by macro
puts $out "hold at FF of the macro inputs, worst of each macro"
foreach master $macro_masters {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set worst {}
  foreach path [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 -corner fast] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  if {$worst eq {}} { error "no hold path to the inputs of $master" }
  puts $out [format "%-20s %4d pins, worst %.1f ps at %s" $master [llength $pins] [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
close $out
puts [exec cat $::env(REPORT)]
