# Nancy-DAM ECO reserve of the spare clusters

source flow/settings.tcl

# Read one corner's LVT cells and the RVT delay cells
# At SS the table gives the setup that a spare gate costs, and at FF the
# hold that a spare delay cell or buffer can repair.
set corner $::env(RESERVE_CORNER)
set files [expr {$corner eq "FF" ? $fast_lib_files : $lib_files}]
foreach lib $files {
  if {[string match *_LVT_* $lib] || [string match *INVBUF_RVT* $lib]} { read_liberty $lib }
}

# Wire per um at SS, from the kit's signal estimate
set wire_kilohms 0.0323151
set wire_ff 0.173323
set distances [list 5.4 10.8 16.2 21.6 $spare_distance]
if {$corner eq "FF"} {
  set derate 0.95
  set check min
  set spares {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R BUFx2_ASAP7_75t_L}
} else {
  set derate 1.05
  set check max
  set spares {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
    OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L}
}
set driver INVx1_ASAP7_75t_L
set load SDFHx1_ASAP7_75t_L

# Write one chain for each spare and distance, and one without a spare
# A late change puts a spare between a driver and a register's D pin, both
# up to the distance away from the cluster, so the spare adds a wire of that
# length on each side. Other inputs of the spare come from the port.
set file [open $::env(STAGE_DIR)/eco_reserve_$corner.v w]
puts $file "module reserve(input in, input clk);"
set chains {base}
foreach master $spares { foreach distance $distances { lappend chains [list $master $distance] } }
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  puts $file "  wire d$index, s$index;"
  puts $file "  $driver u_driver_$index (.A(in), .Y(d$index));"
  if {$chain eq "base"} {
    puts $file "  $load u_load_$index (.D(d$index), .CLK(clk), .SE(in), .SI(in));"
    continue
  }
  set master [lindex $chain 0]
  set pins {}
  foreach port [get_lib_pins */$master/*] {
    set name [get_property $port name]
    if {[get_property $port direction] eq "input"} {
      lappend pins ".$name\([expr {[llength $pins] == 0 ? "d$index" : "in"}])"
    } elseif {[get_property $port direction] eq "output"} {
      lappend pins ".$name\(s$index)"
    }
  }
  puts $file "  $master u_spare_$index ([join $pins {, }]);"
  puts $file "  $load u_load_$index (.D(s$index), .CLK(clk), .SE(in), .SI(in));"
}
puts $file "endmodule"
close $file
read_verilog $::env(STAGE_DIR)/eco_reserve_$corner.v
link_design reserve
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports in]
set_input_transition 20 [get_ports in]
set_load [expr {2.0 * $wire_ff}] [get_nets d0]

# Give each wire its capacitance and time the chains
proc arrival {index} {
  set path [find_timing_paths -path_delay $::check -to u_load_$index/D]
  return [get_property $path arrival]
}
set base [arrival 0]
set pin_ff [get_property [get_lib_pins */$load/D] capacitance]
set report [open $::env(STAGE_DIR)/eco_reserve_$corner.txt w]
puts $report [format "%-22s %s" "spare, ps at $corner x $derate" [join [lmap d $distances {format "%7.1f um" $d}] ""]]
foreach master $spares {
  set row {}
  foreach distance $distances {
    set index [lsearch -exact $chains [list $master $distance]]
    set wire_cap [expr {$distance * $wire_ff}]
    set_load $wire_cap [get_nets d$index]
    set_load $wire_cap [get_nets s$index]
    set wire_ps [expr {$distance * $wire_kilohms * ($wire_cap / 2.0 + $pin_ff) * 2.0}]
    lappend row [expr {$derate * ([arrival $index] - $base + $wire_ps)}]
  }
  puts $report [format "%-22s %s" $master [join [lmap value $row {format "%10.1f" $value}] ""]]
}
close $report
puts [read [open $::env(STAGE_DIR)/eco_reserve_$corner.txt]]
