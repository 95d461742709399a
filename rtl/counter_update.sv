// Counter update

module counter_update
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      stall_out,
  input  logic [1:0]                counter_read,
  input  logic [1:0][6:0]           counter_read_index,
  input  lane_t [LANES-1:0]         s4_lane,
  input  logic [LANES-1:0][7:0]     s4_window,
  input  logic [LANES-1:0]          chk_count,
  input  table_op_t                 op_s4,
  output logic [63:0]               cnt_rdata,
  output logic [LANES-1:0]          chk_cross,
  output logic [LANES-1:0][31:0]    chk_cross_count,
  output logic                      chk_counter_write,
  input  logic                      load_p_check,
  input  logic                      load_p_skid,
  input  logic                      load_s,
  input  logic                      p_leave,
  output logic                      idle
);

  localparam int BANKS = 2;

  logic [BANKS-1:0][6:0]  read_index_q;
  logic [BANKS-1:0][6:0]  read_index_next;
  logic [BANKS-1:0][6:0]  s_index_next;
  logic [BANKS-1:0][6:0]  p_index_next;
  logic [BANKS-1:0]       s_same_q;
  logic [BANKS-1:0]       p_same_q;
  logic [BANKS-1:0][63:0] rf_rdata;

  logic [BANKS-1:0]       p_valid;
  logic [BANKS-1:0][6:0]  p_index;
  logic [BANKS-1:0][63:0] p_entry;
  logic [BANKS-1:0]       s_valid;
  logic [BANKS-1:0][6:0]  s_index;
  logic [BANKS-1:0][63:0] s_entry;

  logic [BANKS-1:0][63:0] newest;
  logic [BANKS-1:0][31:0] plus_one;
  logic [BANKS-1:0][31:0] plus_two;
  logic [BANKS-1:0]       reach_one;
  logic [BANKS-1:0]       reach_two;

  logic [LANES-1:0]       lane_bank;
  logic [LANES-1:0]       lane_behind;
  logic [BANKS-1:0][1:0]  bank_adds;

  logic                   op_counter;
  logic                   op_bank;
  logic [BANKS-1:0]       check_valid;
  logic [BANKS-1:0][63:0] check_entry;
  logic                   p_clk;
  logic                   s_clk;

  // Place the register files
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rf_128x64 u_ram (
      .clk  (clk),
      .reset(reset),
      .ren  (counter_read[b]),
      .raddr(counter_read_index[b]),
      .wen  (p_leave && p_valid[b]),
      .waddr(p_index[b]),
      .wdata(p_entry[b]),
      .rdata(rf_rdata[b])
    );
  end

  // Keep the index of each bank's last read
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      if (counter_read[b])
        read_index_q[b] <= counter_read_index[b];
  end

  // Compare the pending indexes with the read index one cycle early, on
  // their next values. The bypass select in the CHECK cycle then starts at a
  // register instead of two 7-bit compares.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_index_next[b] = counter_read[b] ? counter_read_index[b] : read_index_q[b];
      s_index_next[b]    = load_s ? read_index_q[b] : s_index[b];
      if (load_p_skid)
        p_index_next[b] = s_index[b];
      else if (load_p_check)
        p_index_next[b] = read_index_q[b];
      else
        p_index_next[b] = p_index[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      s_same_q[b] <= s_index_next[b] == read_index_next[b];
      p_same_q[b] <= p_index_next[b] == read_index_next[b];
    end
  end

  // Take the newest copy of each entry, skid first
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (s_valid[b] && s_same_q[b])
        newest[b] = s_entry[b];
      else if (p_valid[b] && p_same_q[b])
        newest[b] = p_entry[b];
      else
        newest[b] = rf_rdata[b];
    end
  end

  // Test new_count == old_count + 1 without wrap-around, bit by bit. The
  // difference must be a run of low ones whose top bit is set in new_count.
  // This keeps a carry chain out of the threshold compare.
  function automatic logic increments_to(input logic [31:0] old_count,
                                         input logic [31:0] new_count);
    logic [32:0] difference;
    logic        equal;
    difference = {1'b0, old_count ^ new_count};
    equal      = difference[0];
    for (int i = 0; i < 32; i++) begin
      if (difference[i+1] && !difference[i])
        equal = 1'b0;
      if (difference[i] && new_count[i] == difference[i+1])
        equal = 1'b0;
    end
    return equal;
  endfunction

  // Precompute one and two increments and their crossings. The second of two
  // increments may cross after the first wrapped to 0, so a count of all ones
  // reaches a threshold of 1.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [31:0] count;
      logic [31:0] threshold;
      count        = newest[b][31:0];
      threshold    = newest[b][63:32];
      plus_one[b]  = count + 32'd1;
      plus_two[b]  = count + 32'd2;
      reach_one[b] = increments_to(count, threshold);
      reach_two[b] = (threshold[0] == count[0]
                      && increments_to({1'b0, count[31:1]}, {1'b0, threshold[31:1]}))
                     || (count == '1 && threshold == 32'd1);
    end
  end

  // Count the lanes in carrier order
  always_comb begin
    bank_adds = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l]   = s4_window[l][0];
      lane_behind[l] = 1'b0;
      for (int k = 0; k < l; k++)
        if (chk_count[k] && s4_window[k][0] == lane_bank[l])
          lane_behind[l] = 1'b1;
    end

    for (int l = 0; l < LANES; l++) begin
      if (chk_count[l])
        bank_adds[lane_bank[l]] = bank_adds[lane_bank[l]] + 2'd1;

      chk_cross[l] = chk_count[l]
                     && (lane_behind[l] ? reach_two[lane_bank[l]] : reach_one[lane_bank[l]]);
      if (!s4_lane[l].valid)
        chk_cross_count[l] = '0;
      else if (lane_behind[l])
        chk_cross_count[l] = plus_two[lane_bank[l]];
      else
        chk_cross_count[l] = plus_one[lane_bank[l]];
    end
  end

  // Decode the table slot
  assign op_counter        = op_s4.valid && op_s4.table_sel == TABLE_COUNTER;
  assign op_bank           = op_s4.index[0];
  assign chk_counter_write = op_counter && op_s4.write;
  assign cnt_rdata         = newest[op_bank];

  // Form the pending write-back of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      check_entry[b] = newest[b];
      if (bank_adds[b] == 2'd2)
        check_entry[b][31:0] = plus_two[b];
      else if (bank_adds[b] == 2'd1)
        check_entry[b][31:0] = plus_one[b];

      if (chk_counter_write && op_bank == 1'(b)) begin
        if (op_s4.half[0])
          check_entry[b][31:0] = op_s4.wdata[31:0];
        if (op_s4.half[1])
          check_entry[b][63:32] = op_s4.wdata[63:32];
      end

      check_valid[b] = bank_adds[b] != 2'd0 || (chk_counter_write && op_bank == 1'(b));
    end
  end

  // Follow the output stage strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= '0;
      s_valid <= '0;
    end else begin
      if (load_p_check)
        p_valid <= check_valid;
      else if (load_p_skid)
        p_valid <= s_valid;
      else if (p_leave)
        p_valid <= '0;

      if (load_s)
        s_valid <= check_valid;
      else if (load_p_skid)
        s_valid <= '0;
    end
  end

  // Gate the pending entries with the slot strobes alone, because the valid
  // bits arrive too late in the CHECK cycle for a clock gate enable.
  clock_gate u_p_gate (
    .clk        (clk),
    .enable     (load_p_check || load_p_skid),
    .test_enable(scan_en),
    .gated_clk  (p_clk)
  );

  clock_gate u_s_gate (
    .clk        (clk),
    .enable     (load_s),
    .test_enable(scan_en),
    .gated_clk  (s_clk)
  );

  // Select the skid by stall_out, which equals load_p_skid while this gate is
  // open, so that wr_ready does not drive the select.
  always_ff @(posedge p_clk) begin
    if (stall_out) begin
      p_index <= s_index;
      p_entry <= s_entry;
    end else begin
      p_index <= read_index_q;
      p_entry <= check_entry;
    end
  end

  always_ff @(posedge s_clk) begin
    s_index <= read_index_q;
    s_entry <= check_entry;
  end

  assign idle = !(|p_valid) && !(|s_valid);

endmodule
