// Tag lookup

module tag_lookup
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      stall_out,
  input  logic                      win_split,
  output logic                      tag_split,
  input  lane_t [LANES-1:0]         s1_lane,
  input  table_op_t                 op_s1,
  output logic [31:0]               tag_rdata,
  output logic [LANES-1:0]          s2_load,
  output logic [LANES-1:0][PAY_WORDS-1:0] s2_mask,
  output logic [LANES-1:0]          s3_load,
  output logic [LANES-1:0][PAY_WORDS-1:0] s3_mask,
  output lane_t [LANES-1:0]         s3_lane,
  output logic [LANES-1:0]          s3_hit,
  output logic [LANES-1:0][7:0]     s3_window,
  output logic                      idle
);

  localparam int BANKS = 2;
  localparam int WAYS = 4;

  logic advance;

  logic [LANES-1:0] s1_lookup;
  logic [LANES-1:0] s2_valid;
  logic [LANES-1:0] s3_valid;
  lane_t [LANES-1:0] s2_header;
  lane_t [LANES-1:0] s3_header;

  logic op_tag;
  logic [$clog2(BANKS*WAYS)-1:0] op_way_q;

  logic [BANKS-1:0]                    bank_read;
  logic [BANKS-1:0][7:0]               bank_addr;
  logic [BANKS-1:0][WAYS-1:0]          way_ce;
  logic [BANKS-1:0][WAYS-1:0]          way_we;
  logic [BANKS-1:0][WAYS-1:0][31:0]    way_rdata;

  logic [LANES-1:0]       s2_hit;
  logic [LANES-1:0][7:0]  s2_window;

  // Load TAGRD and TAGCMP together
  assign advance = !stall_out && !win_split;

  // Find lanes that need a lookup
  always_comb begin
    for (int l = 0; l < LANES; l++)
      s1_lookup[l] = s1_lane[l].valid && !s1_lane[l].malformed;
  end

  // Detect a tag bank conflict in SPLIT
  if (LANES > 1) begin : g_split
    assign tag_split = s1_lookup[0] && s1_lookup[1]
                       && s1_lane[0].tag[0] == s1_lane[1].tag[0]
                       && s1_lane[0].tag[8:1] != s1_lane[1].tag[8:1];
  end else begin : g_no_split
    assign tag_split = 1'b0;
  end

  // Steer SPLIT lanes into TAGRD
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      s2_load[l] = advance && s1_lane[l].valid && !(l > 0 && tag_split);
      s2_mask[l] = payload_mask(s1_lane[l].length);
      s3_load[l] = advance && s2_valid[l];
      s3_mask[l] = payload_mask(s2_header[l].length);
    end
  end

  // Track valid lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= '0;
      s3_valid <= '0;
    end else if (advance) begin
      s2_valid <= s2_load;
      s3_valid <= s2_valid;
    end else if (!stall_out) begin
      // Drop lane 0, which went on to WINRD alone in a window split.
      s3_valid[0] <= 1'b0;
    end
  end

  // Decode the table slot
  assign op_tag = op_s1.valid && op_s1.table_sel == TABLE_TAG;

  // Address each bank from the lowest lane that uses it
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_addr[b] = op_s1.index[10:3];
      for (int l = LANES - 1; l >= 0; l--) begin
        if (s1_lookup[l] && s1_lane[l].tag[0] == 1'(b)) begin
          bank_read[b] = 1'b1;
          bank_addr[b] = s1_lane[l].tag[8:1];
        end
      end
    end
  end

  // Enable the ways for lanes or the access
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        logic op_way;
        op_way = op_tag && op_s1.index[2] == 1'(b) && op_s1.index[1:0] == 2'(w);
        way_ce[b][w] = advance && (bank_read[b] || op_way);
        way_we[b][w] = op_way && op_s1.write;
      end
    end
  end

  // Place the tag macros
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      sram_256x32 u_ram (
        .clk  (clk),
        .reset(reset),
        .ce   (way_ce[b][w]),
        .we   (way_we[b][w]),
        .addr (bank_addr[b]),
        .wdata(op_s1.wdata[31:0]),
        .rdata(way_rdata[b][w])
      );
    end
  end

  // Remember the way of a table read
  always_ff @(posedge clk) begin
    if (advance && op_tag)
      op_way_q <= op_s1.index[2:0];
  end

  assign tag_rdata = way_rdata[op_way_q[2]][op_way_q[1:0]];

  // Compare the four ways of each lane's bank
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [BANKS-1:0][WAYS-1:0] match;
      logic [BANKS-1:0][7:0]      window;
      for (int b = 0; b < BANKS; b++) begin
        window[b] = '0;
        for (int w = 0; w < WAYS; w++)
          match[b][w] = way_rdata[b][w][31]
                        && way_rdata[b][w][22:8] == s2_header[l].tag[23:9];
        for (int w = WAYS - 1; w >= 0; w--)
          if (match[b][w])
            window[b] = way_rdata[b][w][7:0];
      end
      s2_hit[l]    = s2_valid[l] && !s2_header[l].malformed
                     && |match[s2_header[l].tag[0]];
      // Give window 0 without a hit, as the miss and malformed events carry it
      s2_window[l] = s2_hit[l] ? window[s2_header[l].tag[0]] : 8'd0;
    end
  end

  // Gate the header registers per lane and stage
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic  s2_clk;
    logic  s3_clk;
    lane_t s2_header_q;
    lane_t s3_header_q;
    logic  s3_hit_q;
    logic  [7:0] s3_window_q;

    clock_gate u_s2_gate (
      .clk        (clk),
      .enable     (s2_load[l]),
      .test_enable(scan_en),
      .gated_clk  (s2_clk)
    );

    clock_gate u_s3_gate (
      .clk        (clk),
      .enable     (s3_load[l]),
      .test_enable(scan_en),
      .gated_clk  (s3_clk)
    );

    always_ff @(posedge s2_clk)
      s2_header_q <= s1_lane[l];

    always_ff @(posedge s3_clk) begin
      s3_header_q <= s2_header[l];
      s3_hit_q    <= s2_hit[l];
      s3_window_q <= s2_window[l];
    end

    assign s2_header[l] = s2_header_q;
    assign s3_header[l] = s3_header_q;
    assign s3_hit[l]    = s3_hit_q;
    assign s3_window[l] = s3_window_q;
  end

  // Take the valid bits from the reset registers
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      s3_lane[l]       = s3_header[l];
      s3_lane[l].valid = s3_valid[l];
    end
  end

  assign idle = !(|s2_valid) && !(|s3_valid);

endmodule
