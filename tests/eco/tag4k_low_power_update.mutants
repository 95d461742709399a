# Hand mutants of the counter write gate's enable
file: rtl/counter_update.sv
runs: +test=malformed
read_enable: .write_clock_enable(p_valid[b]), -> .write_clock_enable(counter_read[b]),
bank_0_valid: .write_clock_enable(p_valid[b]), -> .write_clock_enable(p_valid[0]),
check_valid: .write_clock_enable(p_valid[b]), -> .write_clock_enable(check_valid[b]),
not_stalled: .write_clock_enable(p_valid[b]), -> .write_clock_enable(p_valid[b] && !stall_out),
not_loading: .write_clock_enable(p_valid[b]), -> .write_clock_enable(p_valid[b] && !load_p_check),
# Not mutants: a write gate open on every cycle (1'b1), on either bank's entry
# (|p_valid) or on every leave (p_leave) still covers every write and only
# costs power, less than the 1.7 mW that gating both register files saves in the
# measuring window (runs 025 and 027). Neither the bench nor the power goal sees it.
# Not a mutant either: p_valid[b] && !load_s loses no write, because load_s
# is raised only while the pending entry stays (!p_leave).
