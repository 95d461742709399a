// Window read and check

module window_check
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      stall_out,
  output logic                      win_split,
  input  lane_t [LANES-1:0]         s3_lane,
  input  logic [LANES-1:0]          s3_hit,
  input  logic [LANES-1:0][7:0]     s3_window,
  input  table_op_t                 op_s3,
  output logic [63:0]               win_rdata,
  output logic [1:0]                counter_read,
  output logic [1:0][6:0]           counter_read_index,
  output logic [LANES-1:0]          s4_load,
  output logic [LANES-1:0][PAY_WORDS-1:0] s4_mask,
  output lane_t [LANES-1:0]         s4_lane,
  output logic [LANES-1:0][7:0]     s4_window,
  output logic [LANES-1:0]          chk_write,
  output logic [LANES-1:0][ADDR_BITS-1:0] chk_addr,
  output logic [LANES-1:0]          chk_count,
  output logic [LANES-1:0][1:0]     chk_event_kind,
  output logic                      idle
);

  localparam int BANKS = 2;

  logic [LANES-1:0] s3_lookup;
  logic [LANES-1:0] s4_valid;
  logic [LANES-1:0] s4_hit;
  lane_t [LANES-1:0] s4_header;

  logic op_window;
  logic op_counter;
  logic op_bank_q;

  logic [BANKS-1:0]        bank_read;
  logic [BANKS-1:0][6:0]   bank_addr;
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][63:0]  bank_rdata;

  // Find lanes that read a window
  always_comb begin
    for (int l = 0; l < LANES; l++)
      s3_lookup[l] = s3_lane[l].valid && !s3_lane[l].malformed && s3_hit[l];
  end

  // Detect a window bank conflict in TAGCMP
  if (LANES > 1) begin : g_split
    assign win_split = s3_lookup[0] && s3_lookup[1]
                       && s3_window[0][0] == s3_window[1][0]
                       && s3_window[0][7:1] != s3_window[1][7:1];
  end else begin : g_no_split
    assign win_split = 1'b0;
  end

  // Steer TAGCMP lanes into WINRD
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      s4_load[l] = !stall_out && s3_lane[l].valid && !(l > 0 && win_split);
      s4_mask[l] = payload_mask(s3_lane[l].length);
    end
  end

  // Track valid lanes
  always_ff @(posedge clk) begin
    if (reset)
      s4_valid <= '0;
    else if (!stall_out)
      s4_valid <= s4_load;
  end

  // Decode the table slot
  assign op_window  = op_s3.valid && op_s3.table_sel == TABLE_WINDOW;
  assign op_counter = op_s3.valid && op_s3.table_sel == TABLE_COUNTER;

  // Address each bank from the lowest lane that uses it
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_addr[b] = op_s3.index[7:1];
      for (int l = LANES - 1; l >= 0; l--) begin
        if (s3_lookup[l] && s3_window[l][0] == 1'(b)) begin
          bank_read[b] = 1'b1;
          bank_addr[b] = s3_window[l][7:1];
        end
      end
    end
  end

  // Read windows and counters as the slot enters WINRD
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic op_bank;
      op_bank = op_s3.index[0] == 1'(b);
      bank_ce[b]            = !stall_out && (bank_read[b] || (op_window && op_bank));
      bank_we[b]            = op_window && op_bank && op_s3.write;
      counter_read[b]       = !stall_out && (bank_read[b] || (op_counter && op_bank));
      counter_read_index[b] = bank_addr[b];
    end
  end

  // Place the window macros
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sram_128x64 u_ram (
      .clk  (clk),
      .reset(reset),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata(op_s3.wdata),
      .rdata(bank_rdata[b])
    );
  end

  // Remember the bank of a table read
  always_ff @(posedge clk) begin
    if (!stall_out && op_window)
      op_bank_q <= op_s3.index[0];
  end

  assign win_rdata = bank_rdata[op_bank_q];

  // Gate the header registers per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic  s4_clk;
    lane_t s4_header_q;
    logic  s4_hit_q;
    logic  [7:0] s4_window_q;

    clock_gate u_s4_gate (
      .clk        (clk),
      .enable     (s4_load[l]),
      .test_enable(scan_en),
      .gated_clk  (s4_clk)
    );

    always_ff @(posedge s4_clk) begin
      s4_header_q <= s3_lane[l];
      s4_hit_q    <= s3_hit[l];
      s4_window_q <= s3_window[l];
    end

    assign s4_header[l] = s4_header_q;
    assign s4_hit[l]    = s4_hit_q;
    assign s4_window[l] = s4_window_q;
  end

  // Take the valid bits from the reset registers
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      s4_lane[l]       = s4_header[l];
      s4_lane[l].valid = s4_valid[l];
    end
  end

  // Judge each lane and form its address. The window test runs on both
  // banks and only its result is selected, which keeps a 64-bit mux out of
  // the path from the macros.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [32:0]       base;
      logic [32:0]       extent;
      logic [BANKS-1:0]  bank_fault;
      logic              fault;
      extent = {1'b0, s4_header[l].offset} + 33'(s4_header[l].length);
      for (int b = 0; b < BANKS; b++)
        bank_fault[b] = !bank_rdata[b][63] || !bank_rdata[b][62]
                        || extent > {bank_rdata[b][53:33], 12'd0};
      base  = bank_rdata[s4_window[l][0]][32:0];
      fault = bank_fault[s4_window[l][0]]
              || s4_header[l].length > 6'd56
              || s4_header[l].offset[2:0] != 3'd0;

      chk_event_kind[l] = 2'd0;
      chk_write[l]      = 1'b0;
      chk_count[l]      = 1'b0;
      if (s4_valid[l]) begin
        if (s4_header[l].malformed)
          chk_event_kind[l] = EVENT_BOUNDS;
        else if (!s4_hit[l])
          chk_event_kind[l] = EVENT_TAG_MISS;
        else if (fault)
          chk_event_kind[l] = EVENT_BOUNDS;
        else begin
          chk_write[l] = s4_header[l].length != 6'd0;
          chk_count[l] = s4_header[l].flag;
        end
      end

      chk_addr[l] = s4_valid[l]
                    ? {base, 12'd0} + ADDR_BITS'(s4_header[l].offset)
                    : '0;
    end
  end

  assign idle = !(|s4_valid);

endmodule
