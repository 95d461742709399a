// Write request output

module wr_output
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  lane_t [LANES-1:0]         s4_lane,
  input  logic [LANES-1:0]          chk_write,
  input  logic [LANES-1:0][ADDR_BITS-1:0] chk_addr,
  input  logic                      chk_counter_write,
  input  logic [LANES-1:0][PAY_BITS-1:0]  s4_payload,
  input  logic                      events_ok,
  output logic                      stall_out,
  output logic                      load_p_check,
  output logic                      load_p_skid,
  output logic                      load_s,
  output logic                      p_leave,
  output logic [LANES-1:0]          wr_valid,
  input  logic                      wr_ready,
  output logic [45*LANES-1:0]       wr_addr,
  output logic [448*LANES-1:0]      wr_data,
  output logic [7*LANES-1:0]        wr_mask,
  output logic                      idle
);

  logic slot_taken;

  logic             p_valid;
  logic             s_valid;
  logic [LANES-1:0] p_write;
  logic [LANES-1:0] s_write;

  logic [LANES-1:0][PAY_WORDS-1:0] check_mask;
  wire  [LANES-1:0][ADDR_BITS-1:0] p_addr;
  wire  [LANES-1:0][PAY_WORDS-1:0] p_mask;
  wire  [LANES-1:0][PAY_BITS-1:0]  p_data;

  // Derive the output stage strobes
  always_comb begin
    slot_taken = chk_counter_write;
    for (int l = 0; l < LANES; l++)
      slot_taken = slot_taken || s4_lane[l].valid;
    slot_taken = slot_taken && !s_valid;
  end

  assign stall_out    = s_valid;
  // Hold the port quiet in the reset cycle itself, so that no request is taken
  // and no count written back by logic that the same edge clears.
  assign p_leave      = !reset && p_valid && events_ok && (!(|p_write) || wr_ready);
  assign load_p_check = slot_taken && (!p_valid || p_leave);
  assign load_p_skid  = s_valid && (!p_valid || p_leave);
  assign load_s       = slot_taken && p_valid && !p_leave;

  // Track port and skid valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
      p_write <= '0;
      s_valid <= 1'b0;
      s_write <= '0;
    end else begin
      if (load_p_check) begin
        p_valid <= 1'b1;
        p_write <= chk_write;
      end else if (load_p_skid) begin
        p_valid <= 1'b1;
        p_write <= s_write;
      end else if (p_leave) begin
        p_valid <= 1'b0;
        p_write <= '0;
      end

      if (load_s) begin
        s_valid <= 1'b1;
        s_write <= chk_write;
      end else if (load_p_skid) begin
        s_valid <= 1'b0;
        s_write <= '0;
      end
    end
  end

  // Gate the request data per lane and word. The gates open for every valid
  // lane, because chk_write arrives too late for a clock gate enable. The
  // data select uses s_valid, which equals load_p_skid whenever a P gate is
  // open, so that wr_ready does not drive the wide select.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                 p_clk;
    logic                 s_clk;
    logic                 p_enable;
    logic                 s_enable;
    logic [ADDR_BITS-1:0] p_addr_q;
    logic [ADDR_BITS-1:0] s_addr_q;
    logic [PAY_WORDS-1:0] p_mask_q;
    logic [PAY_WORDS-1:0] s_mask_q;

    assign check_mask[l] = payload_mask(s4_lane[l].length);
    assign p_enable      = (load_p_check && s4_lane[l].valid) || (load_p_skid && s_write[l]);
    assign s_enable      = load_s && s4_lane[l].valid;

    clock_gate u_p_gate (
      .clk        (clk),
      .enable     (p_enable),
      .test_enable(scan_en),
      .gated_clk  (p_clk)
    );

    clock_gate u_s_gate (
      .clk        (clk),
      .enable     (s_enable),
      .test_enable(scan_en),
      .gated_clk  (s_clk)
    );

    always_ff @(posedge p_clk) begin
      if (s_valid) begin
        p_addr_q <= s_addr_q;
        p_mask_q <= s_mask_q;
      end else begin
        p_addr_q <= chk_addr[l];
        p_mask_q <= check_mask[l];
      end
    end

    always_ff @(posedge s_clk) begin
      s_addr_q <= chk_addr[l];
      s_mask_q <= check_mask[l];
    end

    assign p_addr[l] = p_addr_q;
    assign p_mask[l] = p_mask_q;

    for (genvar j = 0; j < PAY_WORDS; j++) begin : g_word
      logic                 p_word_clk;
      logic                 s_word_clk;
      logic [WORD_BITS-1:0] p_word_q;
      logic [WORD_BITS-1:0] s_word_q;
      logic [WORD_BITS-1:0] check_word;

      assign check_word = s4_payload[l][j*WORD_BITS +: WORD_BITS];

      clock_gate u_p_word_gate (
        .clk        (clk),
        .enable     ((load_p_check && s4_lane[l].valid && check_mask[l][j])
                     || (load_p_skid && s_write[l] && s_mask_q[j])),
        .test_enable(scan_en),
        .gated_clk  (p_word_clk)
      );

      clock_gate u_s_word_gate (
        .clk        (clk),
        .enable     (s_enable && check_mask[l][j]),
        .test_enable(scan_en),
        .gated_clk  (s_word_clk)
      );

      always_ff @(posedge p_word_clk)
        p_word_q <= s_valid ? s_word_q : check_word;

      always_ff @(posedge s_word_clk)
        s_word_q <= check_word;

      assign p_data[l][j*WORD_BITS +: WORD_BITS] = p_word_q;
    end
  end

  // Drive the east port
  assign wr_valid = p_write & {LANES{!reset && p_valid && events_ok}};
  assign wr_addr  = p_addr;
  assign wr_data  = p_data;
  assign wr_mask  = p_mask;

  assign idle = !p_valid && !s_valid;

endmodule
