# Nancy-DAM routing of the changed nets with every other wire held

source flow/settings.tcl
set_thread_count $flow_threads
foreach lef $lef_files { read_lef $lef }
read_def $::env(STAGE_DIR)/10_eco_scratch.def
set block [ord::get_db_block]

# Hold every unrouted net
# Their wires stand in the DEF as blockages, so only the nets with pins to
# join are routed.
set plan [open $::env(ECO_ROUTE_LIST)]
set routed [split [string trim [read $plan]] "\n"]
close $plan
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $routed [$net getName]] < 0} { $net setSpecial }
}
puts "eco: [llength $routed] nets to route, every other net held"

# Route on M2 to M4, reaching pins on M1
# The masks from V4 up stay those of the base. The detailed router may also
# use M1 beside the pins: the spare pins sit next to each other, and from M2
# alone it left two of them shorted.
set_routing_layers -signal M2-M4
global_route -congestion_report_file $::env(STAGE_DIR)/11_eco_congestion.rpt
detailed_route -output_drc $::env(STAGE_DIR)/11_eco_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M4
write_def $::env(STAGE_DIR)/11_eco_scratch_routed.def
puts "saved $::env(STAGE_DIR)/11_eco_scratch_routed.def"
