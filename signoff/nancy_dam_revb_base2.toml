# Nancy-DAM revision B base for the next stepping, at 1.0 GHz

include = "signoff/nancy_dam_revb.limits.toml"
design = "build/revb_base2/design.json"
# The proof that mutant 12 of the patched sources is equivalent needs more
# than the 15 CPU seconds that a tripled time-out gives (run 019), so every
# time-out is six times the default.
patience = 6

# The routed layout; -D layout=FOLDER judges another build of it
[vars]
layout = "build/revb_base2"

[files]
synth = "build/quiet/synth/nancy_dam.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Both modes' constraints take the functional core period from CORE_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# The kit's 256x32 model ORs writes into the array, and it ships no usable
# model of the other two, so the project's own models stand in.
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# One core period bounds the reset pins and the way into clk
[timing]
max_delay_ns = 1.0

# Scan ports in functional mode: 500 ps each way, kept in ns as every I/O delay is
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan ports in shift mode: the tester takes 4 ns of the 10 ns cycle each way
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = ["car_*", "cpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hrdata", "hreadyout", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.2]

# Reset pins: asynchronous in functional mode, driven by the tester in shift mode
[[timing.port]]
name = ["rst_n", "hresetn"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["rst_n", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite transfer is taken when hsel, htrans[1] and hready are high; htrans[0] only tells SEQ from NONSEQ, which this slave treats alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location during layout; functional mode holds scan_en low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its domain's reset synchronizer"

# Table handshake and status levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_ahb_slave.rx_enable", "u_table_bridge.ack", "u_table_bridge.busy", "u_table_bridge.core_idle", "u_table_bridge.drop_count_gray"]
modes = ["func"]
reason = "handshake levels, receive enable, pipeline idle and the Gray-coded dropped-flit count, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_q"]
modes = ["func"]
reason = "the core's reset level is read as status bit 0 through a two-flop synchronizer in the fabric domain"

# Held words of the table handshake
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_half", "u_ahb_slave.req_index", "u_ahb_slave.req_table", "u_ahb_slave.req_wdata", "u_ahb_slave.req_write"]
to = ["u_table_bridge.access_q"]
modes = ["func"]
reason = "held by the fabric side while req is high, and sampled only once the synchronized req is seen high"

[[crossing]]
scheme = "qualified"
from = ["u_table_bridge.resp_rdata", "u_table_bridge.resp_error"]
modes = ["func"]
reason = "held by the core while ack is high, and sampled only once the synchronized ack is seen high"

# The base takes revision B's slot in the chip, so its ports, pins, pin order
# and outline are revision B's
[frozen]
start = "build/revb/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the base is built afresh in revision B's slot, so only the block's outside is kept"
