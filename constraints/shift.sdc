# Nancy-DAM scan shift mode

# Units are ps and fF, as in the ASAP7 Liberty.

# Clocks
# The tester shifts both chains' clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test pins
# The tester holds scan_en high while it shifts, and keeps test_mode high for
# the whole test so that the reset pins drive their domains directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts, so no reset path is
# timed in shift.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hresetn]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so their own delays carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan chains
# Chains 0 to 10 shift on clk and chain 11 on hclk. The tester takes 4 ns of
# the 10 ns cycle on each side.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 4000 $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max 4000 $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$fabric -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]

# Resets
# They are held by the case analysis above, so these budgets time nothing in
# shift and only keep every input port's delay defined.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$fabric -max 4000 [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Functional ports
# The tester holds them steady. They keep the functional budgets, which the slow
# clock meets with room, so that no path from them is left untimed.
set car_inputs [get_ports {car_valid car_data[*] car_sop car_eop car_bytes[*]}]
set_input_delay {*}$core -max 400 $car_inputs
set_input_delay {*}$core -min 0 $car_inputs
set_output_delay {*}$core -max 400 [get_ports car_ready]
set_output_delay {*}$core -min 0 [get_ports car_ready]

set_input_delay {*}$core -max 450 [get_ports wr_ready]
set_input_delay {*}$core -min 0 [get_ports wr_ready]
set wr_outputs [get_ports {wr_valid[*] wr_addr[*] wr_data[*] wr_mask[*]}]
set_output_delay {*}$core -max 450 $wr_outputs
set_output_delay {*}$core -min 0 $wr_outputs

set_input_delay {*}$core -max 400 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set cpl_outputs [get_ports {cpl_valid cpl_event[*]}]
set_output_delay {*}$core -max 400 $cpl_outputs
set_output_delay {*}$core -min 0 $cpl_outputs

set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*]}]
set_input_delay {*}$fabric -max 1100 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Clock crossings
# The functional crossings stay in the netlist. Each ends on a two-flop
# synchronizer or on held data, so one functional core period bounds each way
# and hold is cut. The 1.1 GHz speed grade sets CORE_PERIOD_PS to 909.
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} { set core_period $::env(CORE_PERIOD_PS) }
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
