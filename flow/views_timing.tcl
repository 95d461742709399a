# Nancy-DAM parasitics and timing model of one corner

source flow/settings.tcl
set_thread_count $flow_threads

# Take one corner
# Each corner has a session of its own, because with several corners loaded
# the fast model takes the slow corner's clock-to-output.
set corner $::env(CORNER)

# Read the kit at the corner
# The cell libraries differ only in the corner's name. The macros have a
# typical Liberty only, so it stands in every corner.
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files {
  set corner_lib [string map [list _SS_ _[string toupper $corner]_] $lib]
  if {![file exists $corner_lib]} { error "no $corner Liberty: $corner_lib" }
  read_liberty $corner_lib
}
read_db $::env(REVISION_DIR)/final.odb

set block [ord::get_db_block]
set design [$block getName]
set out $::env(STAGE_DIR)

# Set the cut resistances in ohms
set tech [ord::get_db_tech]
foreach {layer ohms} [kit_via_resistance] {
  [$tech findLayer $layer] setResistance $ohms
  puts "$layer: [[$tech findLayer $layer] getResistance] ohm a cut"
}

# Extract the routed layout
# ASAP7 has one rule set, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# Read the functional mode without the port driver
# The timing model would count the driving cell into every arc, and the
# parent times its own drivers.
set ::clock_tree_built 1
set sdc_in [open $::env(FUNC_SDC)]
set timing_sdc $out/run/func_$corner.sdc
set sdc_out [open $timing_sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match set_driving_cell* $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
read_checked_sdc $timing_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Write the timing model
set model $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Mark the macro arcs as estimates
set lib_in [open $model]
set text [read $lib_in]
close $lib_in
set note "/* Arcs through the SRAM macros ([join $macro_masters {, }]) rest on\
  their typical-only Liberty at every corner, so they are estimates. */"
if {![regsub -line {^library \([^)]*\) \{$} $text "&\n  $note" text]} {
  error "$model has no library group"
}

# Drop the zero capacitance of each bus group
# The model writer gives every bus group a capacitance of 0, while each bit
# carries its own pin and wire load. A reader that lets the bus value stand
# for its bits would see no load from this block on the whole bus.
set lines {}
set bus ""
set dropped {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*bus\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> name]} {
    set bus $name
  } elseif {[regexp {^\s*pin\s*\(} $line]} {
    set bus ""
  } elseif {$bus ne "" && [regexp {^\s*capacitance\s*:\s*(\S+)\s*;$} $line -> value]
            && [string is double -strict $value] && $value == 0} {
    lappend dropped $bus
    continue
  }
  lappend lines $line
}
set text [join $lines "\n"]
puts "bus capacitance of 0 dropped: [join $dropped {, }]"

# Save the model
set lib_out [open $model w]
puts -nonewline $lib_out $text
close $lib_out
puts "saved $model"
