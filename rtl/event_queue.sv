// Completion event queue

module event_queue
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  lane_t [LANES-1:0]         s4_lane,
  input  logic [LANES-1:0][7:0]     s4_window,
  input  logic [LANES-1:0][1:0]     chk_event_kind,
  input  logic [LANES-1:0]          chk_cross,
  input  logic [LANES-1:0][31:0]    chk_cross_count,
  input  logic                      load_p_check,
  input  logic                      load_p_skid,
  input  logic                      load_s,
  input  logic                      p_leave,
  output logic                      events_ok,
  output logic                      cpl_valid,
  input  logic                      cpl_ready,
  output logic [63:0]               cpl_event,
  output logic                      idle
);

  localparam int POINTER_BITS = $clog2(EVENT_DEPTH);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [LANES-1:0]        check_valid;
  logic [LANES-1:0][63:0]  check_event;

  logic [LANES-1:0]        p_valid;
  logic [LANES-1:0]        s_valid;
  wire  [LANES-1:0][63:0]  p_event;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   stored_next;
  logic                    out_valid;
  logic                    out_valid_next;
  logic [63:0]             out_event;
  logic                    room_one;
  logic                    room_two;

  logic [1:0]              push_count;
  logic [63:0]             push_first;
  logic [63:0]             push_second;
  logic                    take;
  wire  [EVENT_DEPTH-1:0][63:0] entry;

  // Build each lane's event in the CHECK cycle
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic fault;
      fault          = chk_event_kind[l] != 2'd0;
      check_valid[l] = fault || chk_cross[l];
      check_event[l] = {fault ? chk_event_kind[l] : EVENT_CROSSING,
                        fault ? s4_lane[l].offset[31:2] : chk_cross_count[l][29:0],
                        s4_window[l],
                        s4_lane[l].tag};
    end
  end

  // Track port and skid valid bits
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

  // Gate the event words per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        p_clk;
    logic        s_clk;
    logic [63:0] p_event_q;
    logic [63:0] s_event_q;

    clock_gate u_p_gate (
      .clk        (clk),
      .enable     ((load_p_check && s4_lane[l].valid) || (load_p_skid && s_valid[l])),
      .test_enable(scan_en),
      .gated_clk  (p_clk)
    );

    clock_gate u_s_gate (
      .clk        (clk),
      .enable     (load_s && s4_lane[l].valid),
      .test_enable(scan_en),
      .gated_clk  (s_clk)
    );

    always_ff @(posedge p_clk)
      p_event_q <= load_p_skid ? s_event_q : check_event[l];

    always_ff @(posedge s_clk)
      s_event_q <= check_event[l];

    assign p_event[l] = p_event_q;
  end

  // Push the pair's events at p_leave, lane 0 first
  always_comb begin
    push_count  = '0;
    push_first  = p_event[LANES-1];
    push_second = p_event[LANES-1];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (p_valid[l])
        push_first = p_event[l];
    end
    if (p_leave)
      for (int l = 0; l < LANES; l++)
        push_count = push_count + 2'(p_valid[l]);
  end

  // Write the storage entries
  for (genvar e = 0; e < EVENT_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic        as_first;
    logic        as_second;
    logic [63:0] entry_q;

    assign as_first  = push_count != 2'd0 && write_pointer == POINTER_BITS'(e);
    assign as_second = push_count == 2'd2 && write_pointer + 1'b1 == POINTER_BITS'(e);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (as_first || as_second),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= as_first ? push_first : push_second;

    assign entry[e] = entry_q;
  end

  // Move the oldest entry into the output register
  assign take           = (!out_valid || cpl_ready) && stored != '0;
  assign out_valid_next = (out_valid && !cpl_ready) || take;
  assign stored_next    = stored + COUNT_BITS'(push_count) - COUNT_BITS'(take);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      out_valid     <= 1'b0;
      room_one      <= 1'b1;
      room_two      <= 1'b1;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      read_pointer  <= read_pointer + POINTER_BITS'(take);
      stored        <= stored_next;
      out_valid     <= out_valid_next;
      room_one      <= stored_next + COUNT_BITS'(out_valid_next) <= COUNT_BITS'(EVENT_DEPTH - 1);
      room_two      <= stored_next + COUNT_BITS'(out_valid_next) <= COUNT_BITS'(EVENT_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      out_event <= entry[read_pointer];
  end

  // Check room for the events in P
  always_comb begin
    logic [1:0] pending;
    pending = '0;
    for (int l = 0; l < LANES; l++)
      pending = pending + 2'(p_valid[l]);
    events_ok = pending == 2'd0 || (pending == 2'd1 && room_one) || room_two;
  end

  // Offer no event in the reset cycle itself
  assign cpl_valid = out_valid && !reset;
  assign cpl_event = out_event;

  assign idle = !out_valid && stored == '0 && !(|p_valid) && !(|s_valid);

endmodule
