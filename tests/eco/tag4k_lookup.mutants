# Hand mutants of the tag table's macro pairs
file: rtl/tag_lookup.sv
runs: +test=conflicts; +test=tables; +test=random +seed=1
# A macro writes only while enabled, so the write enable alone reaching the
# other macro of a pair changes nothing. This mutant enables that macro too.
write_both: way_we[b][h][w] = op_way && op_s1.write && op_s1.index[11] == 1'(h); -> way_we[b][h][w] = op_way && op_s1.write; if (way_we[b][h][w]) way_ce[b][h][w] = advance;
write_other_half: op_s1.write && op_s1.index[11] == 1'(h); -> op_s1.write && op_s1.index[11] != 1'(h);
write_half_bit_10: op_s1.write && op_s1.index[11] == 1'(h); -> op_s1.write && op_s1.index[10] == 1'(h);
enable_other_half: && bank_half[b] == 1'(h); -> && bank_half[b] != 1'(h);
lane_half_bit_8: bank_half[b] = s1_lane[l].tag[9]; -> bank_half[b] = s1_lane[l].tag[8];
lane_half_of_access: bank_half[b] = s1_lane[l].tag[9]; -> bank_half[b] = op_s1.index[11];
access_half_bit_10: bank_half[b] = op_s1.index[11]; -> bank_half[b] = op_s1.index[10];
select_other_half: way_rdata[b][bank_half_q[b]][w]; -> way_rdata[b][!bank_half_q[b]][w];
select_unregistered: way_rdata[b][bank_half_q[b]][w]; -> way_rdata[b][bank_half[b]][w];
select_stuck_low: bank_half_q <= bank_half; -> bank_half_q <= '0;
read_half_dropped: op_way_q <= {op_s1.index[11], op_s1.index[2:0]}; -> op_way_q <= {1'b0, op_s1.index[2:0]};
read_other_half: way_rdata[op_way_q[2]][op_way_q[3]][op_way_q[1:0]]; -> way_rdata[op_way_q[2]][!op_way_q[3]][op_way_q[1:0]];
split_without_bit_9: s1_lane[0].tag[9:1] != s1_lane[1].tag[9:1]; -> s1_lane[0].tag[8:1] != s1_lane[1].tag[8:1];
compare_without_bit_9: pair_rdata[b][w][22:8] == s2_header[l].tag[23:9]; -> pair_rdata[b][w][22:9] == s2_header[l].tag[23:10];
# Not a mutant: the read enable reaching both macros of a pair
# (way_ce[b][h][w] = advance && (bank_read[b] || op_way);) only costs power.
# The extra read reloads the unselected wrapper's hold register, and the
# selection moves to a macro only on an edge where that macro is read, so the
# ports never see the difference.
