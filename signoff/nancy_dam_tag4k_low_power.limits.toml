# Nancy-DAM low-power derivative: the deeper tag table (4 ways x 1,024 sets,
# 20 macros) with its macro clocks gated by their access.
# The derivative's limits at 1.0 GHz and its outline, with a power budget.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells, as for revision A; this ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Power and static IR drop are judged in the workload's measuring window of
# 1,000 cycles of sustained traffic, not over its table load.
# Static IR drop is judged with these macro powers, every macro at its full
# figure, although only half of the 16 tag macros are clocked in a cycle.
[power]
mode = "func"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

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

# Core clock, 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# Outline: the derivative's die, 230.418 x 135.540 um (31,231 um2), so that
# this part is a drop-in for it.
[[goal]]
figure = "die_area_um2"
max = 31240

# Power in the measuring window: the derivative is about 141 mW there, 21.5 mW
# of it on the clock pins of the eight tag macros that a cycle does not read.
[[goal]]
figure = "power_mw"
max = 128
