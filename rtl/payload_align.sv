// Payload alignment network

module payload_align
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic [511:0]                   flit_data,
  input  logic [511:0]                   carry_data,
  input  logic [LANES-1:0]               from_carry,
  input  logic [LANES-1:0][7:0]          header_select,
  output logic [LANES-1:0][PAY_BITS-1:0] align_payload
);

  localparam int SOURCE_WORDS = FLIT_WORDS + PAY_WORDS;

  typedef logic [SOURCE_WORDS-1:0][WORD_BITS-1:0] source_t;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    source_t source;

    // A carried payload runs on from the carried flit into word 0 of the new
    // one, so both cases are one shift of a 15-word window.
    assign source = {flit_data[PAY_BITS-1:0], from_carry[lane] ? carry_data : flit_data};

    // take the seven words after the header
    always_comb begin
      align_payload[lane] = '0;
      for (int header = 0; header < FLIT_WORDS; header++)
        for (int word = 0; word < PAY_WORDS; word++)
          align_payload[lane][WORD_BITS*word +: WORD_BITS] |=
            source[header + 1 + word] & {WORD_BITS{header_select[lane][header]}};
    end
  end

endmodule
