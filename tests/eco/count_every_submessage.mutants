# Hand mutants of window entry bit 54 (count every submessage)
file: rtl/window_check.sv
runs: +test=counters; +test=tables; +test=random +seed=1
stuck_at_0: bank_rdata[s4_window[l][0]][54] -> 1'b0
stuck_at_1: bank_rdata[s4_window[l][0]][54] -> 1'b1
bank_inverted: bank_rdata[s4_window[l][0]][54] -> bank_rdata[!s4_window[l][0]][54]
bit_53: bank_rdata[s4_window[l][0]][54] -> bank_rdata[s4_window[l][0]][53]
bit_55: bank_rdata[s4_window[l][0]][54] -> bank_rdata[s4_window[l][0]][55]
lane_1_ignored: bank_rdata[s4_window[l][0]][54] -> l != 1 && bank_rdata[s4_window[l][0]][54]
lane_0_ignored: bank_rdata[s4_window[l][0]][54] -> l != 0 && bank_rdata[s4_window[l][0]][54]
or_to_and: s4_header[l].flag || count_every[l] -> s4_header[l].flag && count_every[l]
