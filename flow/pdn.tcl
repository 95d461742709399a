# Nancy-DAM power grid

# Revision B sources this file to lay the grid anew on its own outline.
if {![info exists grid_only]} {
  source flow/settings.tcl
  set_thread_count $flow_threads
  load_stage $::env(STAGE_DIR)/3_pins.odb
}

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 rails reach the M9 straps through narrow via stacks, at most two
# cuts wide, so the vertical signal tracks under a strap stay free between rails.
set m9_spacing [expr {$mesh_pitch / 2.0 - $m9_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

# M8 across the rows
# Each M8 strap lies between two rails (the offset is to its centre line), so
# every rail keeps its own stacks to M9 and they pass beside the strap. A
# strap centred on a rail took that rail's stacks away, and the grid joined
# the rail to it by a single two-cut via.
set row_height [expr {$rail_pitch / 2.0}]
set core_m8_spacing [expr {$mesh_pitch / 2.0 - $core_m8_width}]
add_pdn_stripe -grid core -layer M8 -width $core_m8_width -spacing $core_m8_spacing -pitch $mesh_pitch \
  -offset [expr {8.5 * $row_height}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The macros' supply pins run along M4. M5 straps pick them up, and wide M8
# straps over the macro row join them to the M9 straps.
set m8_spacing [expr {$macro_m8_pitch / 2.0 - $m8_width}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_.* fakeregfile_.*} \
  -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_stripe -grid macros -layer M8 -width $m8_width -spacing $m8_spacing -pitch $macro_m8_pitch \
  -offset [expr {$macro_m8_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
# The stacks from M5 to M8 keep to seven rows of cuts, because their M6 pads
# may be at most 0.64 um tall (rule M6.W.2) and the M8 straps are 1.2 um.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Check both supplies
foreach net {VDD VSS} { check_power_grid -net $net }

if {![info exists grid_only]} { save_stage 4_pdn }
