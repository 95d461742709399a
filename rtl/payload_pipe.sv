// Payload pipeline

module payload_pipe
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [LANES-1:0][PAY_BITS-1:0]  align_payload,
  input  logic [LANES-1:0]          s1_load,
  input  logic [LANES-1:0][PAY_WORDS-1:0] s1_mask,
  input  logic [LANES-1:0]          s2_load,
  input  logic [LANES-1:0][PAY_WORDS-1:0] s2_mask,
  input  logic [LANES-1:0]          s3_load,
  input  logic [LANES-1:0][PAY_WORDS-1:0] s3_mask,
  input  logic [LANES-1:0]          s4_load,
  input  logic [LANES-1:0][PAY_WORDS-1:0] s4_mask,
  output logic [LANES-1:0][PAY_BITS-1:0]  s4_payload
);

  localparam int STAGES = 4;

  logic [STAGES-1:0][LANES-1:0]                 stage_load;
  logic [STAGES-1:0][LANES-1:0][PAY_WORDS-1:0]  stage_mask;
  wire  [STAGES:0][LANES-1:0][PAY_BITS-1:0]     stage_payload;

  // Collect the stage strobes
  assign stage_load = {s4_load, s3_load, s2_load, s1_load};
  assign stage_mask = {s4_mask, s3_mask, s2_mask, s1_mask};

  assign stage_payload[0] = align_payload;
  assign s4_payload       = stage_payload[STAGES];

  // Gate each word per stage and lane
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      for (genvar j = 0; j < PAY_WORDS; j++) begin : g_word
        logic                 word_clk;
        logic [WORD_BITS-1:0] word_q;

        clock_gate u_gate (
          .clk        (clk),
          .enable     (stage_load[k][l] && stage_mask[k][l][j]),
          .test_enable(scan_en),
          .gated_clk  (word_clk)
        );

        always_ff @(posedge word_clk)
          word_q <= stage_payload[k][l][j*WORD_BITS +: WORD_BITS];

        assign stage_payload[k+1][l][j*WORD_BITS +: WORD_BITS] = word_q;
      end
    end
  end

endmodule
