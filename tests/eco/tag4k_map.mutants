# Hand mutants of the derivative's address map
file: rtl/ahb_slave.sv
runs: +test=tables; +test=fabric_reset
tag_end_low: is_tag     = haddr[15:14] == 2'b00 && is_word; -> is_tag     = haddr[15:13] == 3'b000 && is_word;
tag_end_high: is_tag     = haddr[15:14] == 2'b00 && is_word; -> is_tag     = haddr[15:11] <= 5'b01000 && is_word;
tag_alias: is_tag     = haddr[15:14] == 2'b00 && is_word; -> is_tag     = haddr[14] == 1'b0 && is_word;
tag_index_bit_13: req_index    <= is_tag ? haddr[13:2] : {4'd0, haddr[10:3]}; -> req_index    <= is_tag ? {1'b0, haddr[12:2]} : {4'd0, haddr[10:3]};
window_start_low: is_window  = haddr[15:11] == 5'b01000 && is_double; -> is_window  = haddr[15:11] >= 5'b00111 && haddr[15:11] <= 5'b01000 && is_double;
window_end_high: is_window  = haddr[15:11] == 5'b01000 && is_double; -> is_window  = haddr[15:12] == 4'b0100 && is_double;
counter_start_low: is_counter = haddr[15:11] == 5'b01001 && (is_word || is_double); -> is_counter = haddr[15:12] == 4'b0100 && (is_word || is_double);
counter_end_high: is_counter = haddr[15:11] == 5'b01001 && (is_word || is_double); -> is_counter = (haddr[15:11] == 5'b01001 || haddr[15:3] == 13'h0A00) && (is_word || is_double);
counter_alias: is_counter = haddr[15:11] == 5'b01001 && (is_word || is_double); -> is_counter = haddr[14:11] == 4'b1001 && (is_word || is_double);
control_low: is_control = haddr == 16'h5000 && is_word; -> is_control = haddr == 16'h4FF8 && is_word;
control_on_status: is_control = haddr == 16'h5000 && is_word; -> is_control = haddr[15:3] == 13'h0A00 && is_word;
control_released: is_control = haddr == 16'h5000 && is_word; -> is_control = haddr[12:0] == 13'h1000 && is_word;
status_on_control: is_status  = haddr == 16'h5004 && is_word; -> is_status  = haddr[15:3] == 13'h0A00 && is_word;
status_end_high: is_status  = haddr == 16'h5004 && is_word; -> is_status  = haddr[15:4] == 12'h500 && haddr[2] && is_word;
status_alias: is_status  = haddr == 16'h5004 && is_word; -> is_status  = haddr[14:0] == 15'h5004 && is_word;
both_unaligned: is_both    = haddr == 16'h5000 && is_double; -> is_both    = haddr[15:3] == 13'h0A00 && hsize == 3'd3;
both_alias: is_both    = haddr == 16'h5000 && is_double; -> is_both    = haddr[14:0] == 15'h5000 && is_double;
