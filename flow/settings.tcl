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
# Revision A's core holds the synthesized cells and macros at 41% and is 1.7
# times as wide as it is high. Revision B drops the top 12% of that core.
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
set centre_gap 4.0
set macro_halo 1.08
set tap_distance 25

# Pins
set edge_layers_horizontal {M4 M6}
set edge_layers_vertical {M5 M7}
set pin_track_step 2
set north_track_step 4
set south_west_gap_pins {hsel haddr htrans hwrite hsize hready hwdata hrdata
  hreadyout hresp hclk hresetn scan_en test_mode scan_in scan_out}
set south_centre_pins {clk rst_n}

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
set place_density 0.60
set place_seed 1

# Clock trees
# Clock wires are estimated as M5, where the tree is routed, and not with the
# kit's default, which is about 2.7 times as resistive.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_tree_options {}
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L

# Timing repair
# Sign-off read hold at FF 5 ps worse than the flow's own extraction, so hold
# is repaired to 10 ps. Hold repair may add buffers up to 40% of the cell
# count, because the carrier inputs and the scan paths between neighbouring
# flops take about 9,000.
set setup_margin 20
set hold_margin 10
set hold_buffer_percent 40

# Routing and fill
# Wires run on M2 to M7, and M1 is used only to reach the cells' pins. With
# M1 open to wires, the router left opens at pins of AO332 cells whose two
# inputs share a net, and removing those wires did not clear them.
set route_layers M2-M7
set fill_masters {}
foreach vt {L SL R} { lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
set extraction_rules $platform_dir/rcx_patterns.rules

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

# Write a stage as database and DEF
proc save_stage {name} {
  set out $::env(STAGE_DIR)
  file mkdir $out
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
  puts "saved $out/$name.odb"
}
