// Boundary walk and SPLIT stage

module splitter
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // flit in the input register
  input  logic                            flit_valid,
  input  logic [511:0]                    flit_data,
  input  logic                            flit_sop,
  input  logic                            flit_eop,
  input  logic [6:0]                      flit_bytes,
  output logic                            flit_release,

  // pipeline control
  input  logic                            stall_out,
  input  logic                            win_split,
  input  logic                            tag_split,
  input  logic                            op_request,
  output logic                            op_insert,

  // SPLIT stage
  output lane_t [LANES-1:0]               s1_lane,
  output logic [LANES-1:0]                s1_load,
  output logic [LANES-1:0][PAY_WORDS-1:0] s1_mask,
  output logic [LANES-1:0][PAY_BITS-1:0]  align_payload,

  // status
  output logic                            drop_pulse,
  output logic                            idle
);

  // Slots 0 to LANES-1 are the lanes and slot LANES can only be carried. The
  // last item is walked only to find where a carry from slot LANES ends.
  localparam int SLOTS = LANES + 1;
  localparam int ITEMS = LANES + 2;

  typedef logic [FLIT_WORDS-1:0][WORD_BITS-1:0] flit_words_t;

  // Positions are one-hot to keep each step of the walk to one AND-OR level
  // instead of an adder and a mux tree. Bit j is word j, and bits 8 to 15
  // are the words of the next flit.
  typedef logic [2*FLIT_WORDS-1:0] position_t;

  function automatic logic [FLIT_WORDS-1:0] payload_words(input logic [5:0] length);
    logic [FLIT_WORDS-1:0] whole;
    whole = FLIT_WORDS'(1) << length[5:3];
    if (length[2:0] == 3'd0)
      return whole;
    return {whole[7] | whole[6], whole[5:0], 1'b0};
  endfunction

  function automatic lane_t header_lane(input logic [WORD_BITS-1:0] header,
                                        input logic              malformed);
    lane_t lane;
    lane.valid     = 1'b1;
    lane.malformed = malformed;
    lane.tag       = header[23:0];
    lane.length    = header[29:24];
    lane.flag      = header[30];
    lane.offset    = header[63:32];
    return lane;
  endfunction

  function automatic logic [WORD_BITS-1:0] select_word(input flit_words_t          words,
                                                       input logic [FLIT_WORDS-1:0] select);
    logic [WORD_BITS-1:0] word = '0;
    for (int index = 0; index < FLIT_WORDS; index++)
      word |= words[index] & {WORD_BITS{select[index]}};
    return word;
  endfunction

  // walk state
  logic                  in_carrier;
  logic [FLIT_WORDS-1:0] walk_pos;
  logic                  carry_valid;
  logic [FLIT_WORDS-1:0] carry_pos;
  logic [FLIT_WORDS-1:0] carry_end;
  logic [511:0]          carry_data;

  flit_words_t flit_word;
  flit_words_t carry_word;

  assign flit_word  = flit_data;
  assign carry_word = carry_data;

  // mark the valid words
  logic      bytes_ok;
  position_t below_end;
  position_t up_to_end;

  always_comb begin
    bytes_ok = flit_bytes[2:0] == 3'd0 && flit_bytes[6:3] != 4'd0 &&
               flit_bytes[6:3] <= 4'd8;
    if (!flit_eop)
      below_end = position_t'(8'hff);
    else if (bytes_ok)
      below_end = (position_t'(1) << flit_bytes[6:3]) - position_t'(1);
    else
      below_end = '0;
    up_to_end = {below_end[2*FLIT_WORDS-2:0], 1'b1};
  end

  // step from every word in parallel
  position_t [FLIT_WORDS-1:0]            word_next;
  logic [FLIT_WORDS-1:0]                 word_passes;
  logic [FLIT_WORDS-1:0][PAY_WORDS-1:0]  word_mask;

  for (genvar w = 0; w < FLIT_WORDS; w++) begin : g_word
    assign word_next[w]   = position_t'(payload_words(flit_word[w][29:24])) << (w + 1);
    assign word_passes[w] = |(word_next[w] & ~up_to_end);
    assign word_mask[w]   = payload_mask(flit_word[w][29:24]);
  end

  // finish the carried submessage
  logic [WORD_BITS-1:0] carry_header;
  logic                 carry_fault;

  assign carry_header = select_word(carry_word, carry_pos);
  assign carry_fault  = flit_sop || |(carry_end & ~up_to_end[FLIT_WORDS-1:0]);

  // walk the headers
  logic      walk_ok;
  position_t item_pos [ITEMS];
  logic      item_live [ITEMS];
  logic      item_passes [ITEMS];

  assign walk_ok = flit_valid && (flit_sop || in_carrier);

  always_comb begin
    position_t position;
    position_t next;
    position = {FLIT_WORDS'(0), carry_valid && !flit_sop ? carry_end : walk_pos};
    for (int item = 0; item < ITEMS; item++) begin
      item_pos[item] = position;
      next = '0;
      for (int w = 0; w < FLIT_WORDS; w++)
        next |= word_next[w] & {2*FLIT_WORDS{position[w]}};
      position = next;
    end
  end

  // An item that starts inside the flit follows items that all ended inside
  // it, which makes the position test enough.
  for (genvar item = 0; item < ITEMS; item++) begin : g_live
    assign item_live[item]   = walk_ok && |(item_pos[item] & below_end);
    assign item_passes[item] = |(item_pos[item][FLIT_WORDS-1:0] & word_passes);
  end

  // place the items in slots
  logic [SLOTS-1:0][FLIT_WORDS-1:0] slot_pos;
  logic [SLOTS-1:0][FLIT_WORDS-1:0] slot_after;
  logic [SLOTS-1:0]                 slot_live;
  logic [SLOTS-1:0]                 slot_passes;
  logic [SLOTS-1:0]                 slot_take;

  // A carried submessage takes slot 0 and moves the headers up by one.
  always_comb begin
    slot_pos[0]    = carry_valid ? carry_pos : item_pos[0][FLIT_WORDS-1:0];
    slot_after[0]  = item_pos[1][2*FLIT_WORDS-1:FLIT_WORDS];
    slot_live[0]   = !carry_valid && item_live[0];
    slot_passes[0] = item_passes[0];
    for (int slot = 1; slot < SLOTS; slot++) begin
      if (carry_valid) begin
        slot_pos[slot]    = item_pos[slot-1][FLIT_WORDS-1:0];
        slot_after[slot]  = item_pos[slot][2*FLIT_WORDS-1:FLIT_WORDS];
        slot_live[slot]   = item_live[slot-1];
        slot_passes[slot] = item_passes[slot-1];
      end else begin
        slot_pos[slot]    = item_pos[slot][FLIT_WORDS-1:0];
        slot_after[slot]  = item_pos[slot+1][2*FLIT_WORDS-1:FLIT_WORDS];
        slot_live[slot]   = item_live[slot];
        slot_passes[slot] = item_passes[slot];
      end
    end
    slot_take = slot_live & slot_passes & {SLOTS{!flit_eop}};
  end

  // fill the lanes
  logic [LANES-1:0]  lane_valid;
  lane_t [LANES-1:0] new_lane;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = slot_live[lane] && !slot_take[lane];
      new_lane[lane]   = header_lane(select_word(flit_word, slot_pos[lane]), slot_passes[lane]);
    end
    if (carry_valid) begin
      lane_valid[0] = flit_valid;
      new_lane[0]   = header_lane(carry_header, carry_fault);
    end
  end

  // decide hold, release and carry
  logic                  hold;
  logic                  take;
  logic [FLIT_WORDS-1:0] take_pos;
  logic [FLIT_WORDS-1:0] take_end;
  logic                  s1_move;
  logic                  walk_step;
  logic                  flit_drop;

  always_comb begin
    hold     = slot_live[LANES] && !slot_take[LANES];
    take     = |slot_take;
    take_pos = '0;
    take_end = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      take_pos |= slot_pos[slot] & {FLIT_WORDS{slot_take[slot]}};
      take_end |= slot_after[slot] & {FLIT_WORDS{slot_take[slot]}};
    end
  end

  assign s1_move      = !stall_out && !win_split && !tag_split;
  assign op_insert    = s1_move && op_request;
  assign walk_step    = s1_move && !op_request && flit_valid;
  assign flit_release = walk_step && !hold;
  assign flit_drop    = (!flit_sop && !in_carrier) || (flit_eop && !bytes_ok);

  // strobes for the payload registers
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      s1_load[lane] = walk_step && lane_valid[lane];
      s1_mask[lane] = '0;
      for (int w = 0; w < FLIT_WORDS; w++)
        s1_mask[lane] |= word_mask[w] & {PAY_WORDS{slot_pos[lane][w]}};
    end
    if (carry_valid)
      s1_mask[0] = payload_mask(carry_header[29:24]);
  end

  // align the payloads
  logic [LANES-1:0] from_carry;

  always_comb
    for (int lane = 0; lane < LANES; lane++)
      from_carry[lane] = lane == 0 && carry_valid;

  payload_align #(.LANES(LANES)) u_payload_align (
    .flit_data    (flit_data),
    .carry_data   (carry_data),
    .from_carry   (from_carry),
    .header_select(slot_pos[LANES-1:0]),
    .align_payload(align_payload)
  );

  // walk registers
  logic [LANES-1:0] s1_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_carrier  <= 1'b0;
      walk_pos    <= FLIT_WORDS'(1);
      carry_valid <= 1'b0;
      carry_pos   <= '0;
      carry_end   <= '0;
      drop_pulse  <= 1'b0;
      s1_valid    <= '0;
    end else begin
      drop_pulse <= flit_release && flit_drop;

      if (walk_step) begin
        walk_pos    <= hold ? slot_pos[LANES] : FLIT_WORDS'(1);
        carry_valid <= take;
        if (take) begin
          carry_pos <= take_pos;
          carry_end <= take_end;
        end
      end

      if (flit_release)
        in_carrier <= !flit_eop && (flit_sop || in_carrier);

      // On a tag split lane 1 stays and keeps its lane number.
      if (s1_move)
        s1_valid <= s1_load;
      else if (!stall_out && !win_split)
        s1_valid[0] <= 1'b0;
    end
  end

  // carried flit, kept unshifted
  logic carry_clk;

  clock_gate u_carry_gate (
    .clk        (clk),
    .enable     (walk_step && take),
    .test_enable(scan_en),
    .gated_clk  (carry_clk)
  );

  always_ff @(posedge carry_clk)
    carry_data <= flit_data;

  // SPLIT header registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                     lane_clk;
    logic [$bits(lane_t)-2:0] header;

    clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (s1_load[lane]),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    always_ff @(posedge lane_clk)
      header <= new_lane[lane][$bits(lane_t)-2:0];

    assign s1_lane[lane] = {s1_valid[lane], header};
  end

  assign idle = !carry_valid && !(|s1_valid);

endmodule
