# Nancy-DAM receive deaggregation matcher, revision B at the 1.1 GHz speed grade.
# Revision B's limits with the core clock at 1.1 GHz; the outline, ports,
# I/O delays in ns, resets, scan and the fabric clock are unchanged.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged with these macro powers: the specification's
# 3 mW and 4 mW at 1.0 GHz, scaled by 1.1 for the faster clock.
[power]
mode = "func"
macro_mw.fakeram7_256x32 = 3.3
macro_mw.fakeram7_128x64 = 4.4
macro_mw.fakeregfile_128x64 = 4.4

# Setup at SS 0.63 V 100 C, hold at FF as well.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Fabric clock, 400 MHz, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift, 100 MHz on both clock pins
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# I/O delays keep their values in ns from the 1.0 GHz specification,
# because the logic outside the block is unchanged.

# Carrier interface, west
[[timing.port]]
name = ["car_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Write-request interface, east
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# Completion-event interface, north
[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AHB-Lite table port, south, on hclk
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hrdata", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]

# Drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: two submessages per cycle without bank conflicts
[[goal]]
figure = "bench_submessages_per_kcycle"
min = 2000

# Flit that completes a submessage to its write request, without contention
[[goal]]
figure = "bench_latency_max_cycles"
max = 9

# Outline at RTL freeze: revision A's width, and at most 88% of its height
# (118.26 um), since the completion-event engine takes the top 12%.
[[goal]]
figure = "die_area_um2"
max = 20933
