# Nancy-DAM abstract and netlists

source flow/settings.tcl
set_thread_count $flow_threads
foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files { read_liberty $lib }
read_db $::env(REVISION_DIR)/final.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set out $::env(STAGE_DIR)
file mkdir $out/run

# Write the netlists with and without physical cells
# A master without a signal pin (tap, fill, decap) carries no logic.
set physical_masters {}
foreach master [$block getMasters] {
  set logic 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { set logic 1 }
  }
  if {!$logic} { lappend physical_masters [$master getName] }
}
puts "cells without logic: [join [lsort $physical_masters] {, }]"
write_verilog $out/${design}_physical.v
write_verilog -remove_cells $physical_masters $out/$design.v

# Write the abstract
set raw_lef $out/run/${design}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Find the supply pin layers
set supply_layers {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_layers]

# Keep each signal pin clear
# Each pin and one spacing around it stay out of the obstruction on its layer,
# so that the parent's router can reach the pin.
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      lappend keep_out([$layer getName]) [odb::newSetFromRect \
        [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
        [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    }
  }
}

# Rewrite the obstructions
# The abstract writer covers the implant layers, the supply pins on M9 and
# every signal pin with the die-sized obstruction. Only routing layers are
# kept, without the supply pin layers, and each keeps its pins clear.
set die [$block getDieArea]
set lef_in [open $raw_lef]
set lines [split [read $lef_in] "\n"]
close $lef_in
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} { error "$raw_lef has no OBS section" }
set obs_layers {}
foreach line [lrange $lines $obs_start $obs_end] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> name]} { lappend obs_layers $name }
}

set obs [list "  OBS"]
foreach name $obs_layers {
  set layer [$tech findLayer $name]
  if {[$layer getType] ne "ROUTING" || $name in $supply_layers} {
    puts "obstruction on $name left out"
    continue
  }
  set shape [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[info exists keep_out($name)]} {
    set shape [odb::subtractSet $shape [odb::orSets $keep_out($name)]]
  }
  lappend obs "    LAYER $name ;"
  set count 0
  foreach rect [odb::getRectangles $shape] {
    set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
      string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .
    }]
    lappend obs "     RECT  [join $corners] ;"
    incr count
  }
  puts "obstruction on $name: $count rectangles"
}
lappend obs "  END"

set lef_out [open $out/$design.lef w]
puts $lef_out [join [concat [lrange $lines 0 $obs_start-1] $obs [lrange $lines $obs_end+1 end]] "\n"]
close $lef_out
puts "saved $out/$design.lef"
