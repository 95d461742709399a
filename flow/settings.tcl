# Nancy-DAM layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64}

set lef_files [list $lef_dir/asap7_tech_1x_201209.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
foreach macro $macro_masters { lappend lef_files $lef_dir/$macro.lef }

# Setup corner only: the RVT files give the RTL's clock gate and the port driver.
set lib_files {}
foreach vt {LVT SLVT RVT} {
  lappend lib_files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters { lappend lib_files $lib_dir/$macro.lib }

# From the clock tree on, setup is repaired at SS and hold at FF. The macros
# have a typical view only, so the same file stands in both corners.
set fast_lib_files {}
foreach vt {LVT SLVT RVT} {
  lappend fast_lib_files $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro $macro_masters { lappend fast_lib_files $lib_dir/$macro.lib }

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* *_ASAP7_75t_R}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set flow_threads 4

# Floorplan
# Revision A's core holds the synthesized cells and macros at 41% and the die
# is 1.7 times as wide as it is high. Revision B gives up the top 12% of
# revision A's die height, rounded up to whole rows.
set target_utilization 0.41
set aspect_ratio 1.7
set revb_cut 0.12
set core_margin 2.16

# Macro row
# Each pair faces a shared pin channel, sized at 32 pins per um of width.
set macro_groups {
  {T fakeram7_256x32 6.0}
  {W fakeram7_128x64 9.0}
  {C fakeregfile_128x64 13.0}
}
set pair_gap 2.0
set south_west_gap_pins {hsel haddr htrans hwrite hsize hready hwdata hrdata
  hreadyout hresp hclk hresetn scan_en test_mode scan_in scan_out}
set centre_gap 4.0
set macro_halo 1.08
set pin_order_file flow/pin_order.txt
set tap_distance 25

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m8_width 1.2
set core_m8_width 0.1
set macro_m8_pitch 8.64
set m9_width 1.2
set mesh_pitch 6.48
set macro_strap_width 0.504
set macro_strap_pitch 4.32

# Scan
set scan_chains_core 11
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
# Where hclk_region is 1, the fabric clock's registers are held in the
# south-west gap.
set place_density 0.60
set place_seed 1
set hclk_region 0

# Clock trees
# Clock wires are estimated as M5, where the tree is routed, and not with the
# kit's default, which is about 2.7 times as resistive.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_options {}
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
# Where macro_clock_gates is 1, each macro clock pin is driven by a clock gate
# of its wrapper, and that gate is hung on the tree in place of the pin,
# macro_gate_lift levels above the net that would feed the pin's buffer.
set macro_clock_gates 0
set macro_gate_lift 0
# Consecutive stages' clock gates share a leaf where this is 1 (the released
# revisions leave it at 0). A gate is then delayed by pad buffers of about
# stage_pad_delay ps each at FF, up to stage_pad_limit at a time, until its
# registers, sampled stage_sample at a time, are clocked no more than
# stage_pad_tolerance ps at FF before those that they feed.
set stage_gate_leaves 0
set stage_pad_buffer BUFx2_ASAP7_75t_L
set stage_pad_delay 12.0
set stage_pad_tolerance 2.0
set stage_pad_limit 4
set stage_sample 8
# A gate with port registers stays in its group only while they are within
# this many ps of the tree's mean at SS on placement estimates. The sign-off
# allows 45 ps at the speed grade's period, and routing moved such registers
# by up to 15 ps (run 011).
set stage_port_limit 20.0

# Timing repair
# Slew and load repair keeps 10% of each limit in hand against the change
# from estimates to extraction. Setup is repaired to 100 ps on estimates,
# which left the routed layout 80 ps or more at SS in sign-off.
# Hold is repaired to 10 ps. Hold repair may also use
# the kit's delay cells and RVT buffers, which give several times the delay of
# an LVT buffer in one cell. The specification bounds only the SLVT share.
set setup_margin 100
set hold_margin 10
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set repair_design_options {-slew_margin 10}
set carrier_advance_steps 2
set carrier_lead 12
set carrier_lead_limit 40

# Routing and fill
# Wires run on M2 to M7, and M1 is used only to reach the cells' pins. With
# M1 open to wires, the router left opens at pins of AO332 cells whose two
# inputs share a net, and removing those wires did not clear them.
set route_layers M2-M7
set fill_masters {}
foreach vt {L SL R} { lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set extraction_rules $platform_dir/rcx_patterns.rules

# Power
# Macro powers of the IR estimate are the specification's times this factor.
set macro_power_scale 1.0

# Via resistance in ohms, from the kit's RC settings
# The kit's LEF gives the cut layers no resistance, so extraction needs it set.
proc kit_via_resistance {} {
  set text [open $::platform_dir/setRC.tcl]
  set found {}
  foreach line [split [read $text] "\n"] {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      lappend found $layer [expr {$kilohms * 1000.0}]
    }
  }
  close $text
  if {[llength $found] == 0} { error "no via resistance in $::platform_dir/setRC.tcl" }
  return $found
}

# Read a speed grade's settings
# They come after the released ones and replace those that they set again.
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }

# Read the layout tool's own options
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# Read the kit and a saved stage
proc load_stage {db_file} {
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::lib_files { read_liberty $lib }
  read_db $db_file
  read_checked_sdc $::env(FUNC_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Read the kit at both corners and a saved stage
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read after ::clock_tree_built is set.
proc load_corners {db_file} {
  define_corners slow fast
  foreach lef $::lef_files { read_lef $lef }
  foreach lib $::lib_files { read_liberty -corner slow $lib }
  foreach lib $::fast_lib_files { read_liberty -corner fast $lib }
  read_db $db_file
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { estimate_parasitics -placement }
  read_checked_sdc $::env(FUNC_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Read an SDC and stop on a constraint that matches nothing
proc read_checked_sdc {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp {not found|does nothing} $messages]} {
    error "$file names objects that are not in the design"
  }
}

# Stop on an endpoint that no constraint reaches
# Before the chains are stitched, scan inputs of the flops are left out.
proc check_constrained {{stitched 1}} {
  with_output_to_variable messages { check_setup -unconstrained_endpoints -verbose }
  set open {}
  foreach line [split $messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match Warning* $line]} continue
    if {!$stitched && [string match */SI $line]} continue
    # An input that drives nothing is listed once the tree is built, with a
    # reference pin in its input delay, but it has no path to constrain.
    set port [get_ports -quiet $line]
    if {[llength $port] && [get_property $port direction] eq "input" && \
        [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} continue
    lappend open $line
  }
  if {[llength $open]} {
    puts [join [lrange $open 0 19] "\n"]
    error "[llength $open] unconstrained endpoints"
  }
  puts "every endpoint is constrained"
}

# Legalize, holding new cells out of revision A's strip
# The strip's blockage is soft after placement, so that the placement check
# accepts the taps in its rows. A hard copy keeps tree and repair buffers out
# while they are legalized.
proc legalize {} {
  set block [ord::get_db_block]
  set held {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend held [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  detailed_placement
  foreach blockage $held { odb::dbBlockage_destroy $blockage }
}

# Repair slew, load and fanout, the test pins' nets included
# scan_en and test_mode are held by case analysis in functional mode, where
# the timer gives their nets no slew, so repair would pass over them.
# Sign-off judges their slew, so they are repaired as plain nets.
proc repair_slew {} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  repair_design {*}$::repair_design_options
  set_case_analysis 0 $test_pins
}

# Write a stage as database and DEF
proc save_stage {name} {
  set out $::env(STAGE_DIR)
  file mkdir $out
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
  puts "saved $out/$name.odb"
}
