# Hand mutants of window entry bit 55 (quiet window)
file: rtl/window_check.sv
runs: +test=counters; +test=tables; +test=random +seed=1
stuck_at_0: bank_rdata[s4_window[l][0]][55] -> 1'b0
stuck_at_1: bank_rdata[s4_window[l][0]][55] -> 1'b1
bank_inverted: bank_rdata[s4_window[l][0]][55] -> bank_rdata[!s4_window[l][0]][55]
bit_54: bank_rdata[s4_window[l][0]][55] -> bank_rdata[s4_window[l][0]][54]
bit_56: bank_rdata[s4_window[l][0]][55] -> bank_rdata[s4_window[l][0]][56]
lane_1_ignored: bank_rdata[s4_window[l][0]][55] -> l != 1 && bank_rdata[s4_window[l][0]][55]
lane_0_ignored: bank_rdata[s4_window[l][0]][55] -> l != 0 && bank_rdata[s4_window[l][0]][55]
lane_0_bank: bank_rdata[s4_window[l][0]][55] -> bank_rdata[s4_window[0][0]][55]
lane_1_bank: bank_rdata[s4_window[l][0]][55] -> bank_rdata[s4_window[LANES-1][0]][55]
inverted: chk_quiet[l]      = quiet[l]; -> chk_quiet[l]      = !quiet[l];
quiet_miss: chk_quiet[l]      = 1'b0; -> chk_quiet[l]      = quiet[l] && !s4_hit[l];
quiet_malformed: chk_quiet[l]      = 1'b0; -> chk_quiet[l]      = quiet[l] && s4_header[l].malformed;
quiet_write: chk_write[l] = s4_header[l].length != 6'd0; -> chk_write[l] = s4_header[l].length != 6'd0 && !quiet[l];
quiet_count: chk_count[l] = counts[l]; -> chk_count[l] = counts[l] && !quiet[l];
