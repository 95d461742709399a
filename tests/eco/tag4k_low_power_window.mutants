# Hand mutants of the window macro's clock gate
file: rtl/sram_128x64.sv
runs: +test=malformed
enable_stuck_low: .enable     (ce), -> .enable     (1'b0),
write_closed: .enable     (ce), -> .enable     (ce && !we),
read_closed: .enable     (ce), -> .enable     (ce && we),
# Not mutants: the gate stuck open (.enable (1'b1)) and the macro pin back on
# clk (.clk (clk)) only cost power. The wrapper holds its read data, so the
# bench cannot see the extra edges. Neither can the power goal, because both
# window macros are read in every cycle of the measuring window (run 025), so
# these changes go unseen.
# Not a mutant either: test_enable tied low changes only shift mode, which the
# bench never enters. tests/unit/run_gated.sh counts the edges in test mode.
