# Hand mutants of the counter register file's clock gates
file: rtl/rf_128x64.sv
runs: +test=malformed
read_stuck_low: .enable     (ren), -> .enable     (1'b0),
write_stuck_low: .enable     (write_clock_enable), -> .enable     (1'b0),
read_closed_on_write: .enable     (ren), -> .enable     (ren && !wen),
write_on_read_enable: .enable     (write_clock_enable), -> .enable     (ren),
# Not mutants: either gate stuck open (.enable (1'b1)) only costs power. The
# macro writes only with wen_in and the wrapper holds its read data, so the
# bench cannot see the extra edges. The power goal cannot either: both gates
# open add about 1.7 mW in the measuring window (runs 025 and 027), within the
# level's margin under 128 mW, so these changes go unseen.
# Not a mutant either: the write gate on wen itself (.enable (wen)) is correct
# in function. It is refused because wen settles late for the gate's setup,
# which static timing checks and the bench cannot.
