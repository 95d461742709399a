# Hand mutants of the tag macro's clock gate
file: rtl/sram_256x32.sv
runs: +test=malformed
enable_stuck_low: .enable     (ce), -> .enable     (1'b0),
write_closed: .enable     (ce), -> .enable     (ce && !we),
read_closed: .enable     (ce), -> .enable     (ce && we),
# Not mutants: the gate stuck open (.enable (1'b1)) and the macro pin back on
# clk (.clk (clk)) only cost power. The wrapper holds its read data, so the
# extra edges never reach rdata and the bench cannot see them. The power_mw
# goal of the level's sign-off limits can, since ungated tag macros put the
# level back at about 149 mW against a goal of 128 mW (run 025).
# Not a mutant either: test_enable tied low changes only shift mode, which the
# bench never enters. tests/unit/run_gated.sh counts the edges in test mode.
