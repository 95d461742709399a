// Back-end unit testbench

module backend_tb;
  import nancy_dam_pkg::*;

  localparam int LANES = 2;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // Design signals, named as in the top
  logic stall_out;
  logic tag_split;
  logic win_split;

  lane_t [LANES-1:0]                s1_lane;
  logic [LANES-1:0]                 s1_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s1_mask;
  logic [LANES-1:0][PAY_BITS-1:0]   align_payload;

  logic [LANES-1:0]                 s2_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s2_mask;
  logic [LANES-1:0]                 s3_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s3_mask;
  lane_t [LANES-1:0]                s3_lane;
  logic [LANES-1:0]                 s3_hit;
  logic [LANES-1:0][7:0]            s3_window;

  logic [LANES-1:0]                 s4_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s4_mask;
  lane_t [LANES-1:0]                s4_lane;
  logic [LANES-1:0][7:0]            s4_window;
  logic [LANES-1:0][PAY_BITS-1:0]   s4_payload;
  logic [LANES-1:0]                 chk_write;
  logic [LANES-1:0][ADDR_BITS-1:0]  chk_addr;
  logic [LANES-1:0]                 chk_count;
  logic [LANES-1:0][1:0]            chk_event_kind;
  logic [LANES-1:0]                 chk_cross;
  logic [LANES-1:0][31:0]           chk_cross_count;
  logic                             chk_counter_write;

  logic [1:0]      counter_read;
  logic [1:0][6:0] counter_read_index;

  logic load_p_check;
  logic load_p_skid;
  logic load_s;
  logic p_leave;
  logic events_ok;

  table_op_t   op_s1;
  table_op_t   op_s2;
  table_op_t   op_s3;
  table_op_t   op_s4;
  logic [31:0] tag_rdata;
  logic [63:0] win_rdata;
  logic [63:0] cnt_rdata;

  logic [LANES-1:0]       wr_valid;
  logic                   wr_ready = 1'b1;
  logic [45*LANES-1:0]    wr_addr;
  logic [448*LANES-1:0]   wr_data;
  logic [7*LANES-1:0]     wr_mask;
  logic                   cpl_valid;
  logic                   cpl_ready = 1'b1;
  logic [63:0]            cpl_event;

  logic tag_idle;
  logic window_idle;
  logic counter_idle;
  logic output_idle;
  logic event_idle;

  // Units under test
  payload_pipe #(.LANES(LANES)) u_payload_pipe (
    .clk          (clk),
    .scan_en      (scan_en),
    .align_payload(align_payload),
    .s1_load      (s1_load),
    .s1_mask      (s1_mask),
    .s2_load      (s2_load),
    .s2_mask      (s2_mask),
    .s3_load      (s3_load),
    .s3_mask      (s3_mask),
    .s4_load      (s4_load),
    .s4_mask      (s4_mask),
    .s4_payload   (s4_payload)
  );

  tag_lookup #(.LANES(LANES)) u_tag_lookup (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .stall_out(stall_out),
    .win_split(win_split),
    .tag_split(tag_split),
    .s1_lane  (s1_lane),
    .op_s1    (op_s1),
    .tag_rdata(tag_rdata),
    .s2_load  (s2_load),
    .s2_mask  (s2_mask),
    .s3_load  (s3_load),
    .s3_mask  (s3_mask),
    .s3_lane  (s3_lane),
    .s3_hit   (s3_hit),
    .s3_window(s3_window),
    .idle     (tag_idle)
  );

  window_check #(.LANES(LANES)) u_window_check (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stall_out         (stall_out),
    .win_split         (win_split),
    .s3_lane           (s3_lane),
    .s3_hit            (s3_hit),
    .s3_window         (s3_window),
    .op_s3             (op_s3),
    .win_rdata         (win_rdata),
    .counter_read      (counter_read),
    .counter_read_index(counter_read_index),
    .s4_load           (s4_load),
    .s4_mask           (s4_mask),
    .s4_lane           (s4_lane),
    .s4_window         (s4_window),
    .chk_write         (chk_write),
    .chk_addr          (chk_addr),
    .chk_count         (chk_count),
    .chk_event_kind    (chk_event_kind),
    .idle              (window_idle)
  );

  counter_update #(.LANES(LANES)) u_counter_update (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .stall_out         (stall_out),
    .counter_read      (counter_read),
    .counter_read_index(counter_read_index),
    .s4_lane           (s4_lane),
    .s4_window         (s4_window),
    .chk_count         (chk_count),
    .op_s4             (op_s4),
    .cnt_rdata         (cnt_rdata),
    .chk_cross         (chk_cross),
    .chk_cross_count   (chk_cross_count),
    .chk_counter_write (chk_counter_write),
    .load_p_check      (load_p_check),
    .load_p_skid       (load_p_skid),
    .load_s            (load_s),
    .p_leave           (p_leave),
    .idle              (counter_idle)
  );

  wr_output #(.LANES(LANES)) u_wr_output (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .s4_lane          (s4_lane),
    .chk_write        (chk_write),
    .chk_addr         (chk_addr),
    .chk_counter_write(chk_counter_write),
    .s4_payload       (s4_payload),
    .events_ok        (events_ok),
    .stall_out        (stall_out),
    .load_p_check     (load_p_check),
    .load_p_skid      (load_p_skid),
    .load_s           (load_s),
    .p_leave          (p_leave),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .idle             (output_idle)
  );

  event_queue #(.LANES(LANES)) u_event_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .s4_lane        (s4_lane),
    .s4_window      (s4_window),
    .chk_event_kind (chk_event_kind),
    .chk_cross      (chk_cross),
    .chk_cross_count(chk_cross_count),
    .load_p_check   (load_p_check),
    .load_p_skid    (load_p_skid),
    .load_s         (load_s),
    .p_leave        (p_leave),
    .events_ok      (events_ok),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_event      (cpl_event),
    .idle           (event_idle)
  );

  // Count errors, show the first 20
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // Reference tables
  logic [31:0] model_tag [2][4][256];
  logic [63:0] model_window [256];
  logic [63:0] model_counter [256];

  // Stimulus items: a pair of submessages or one table access
  typedef struct packed {
    logic                            is_op;
    lane_t [LANES-1:0]               lanes;
    logic [LANES-1:0][PAY_BITS-1:0]  payload;
    table_op_t                       op;
    logic [63:0]                     expected;
  } item_t;

  typedef struct packed {
    int unsigned           lane;
    logic [ADDR_BITS-1:0]  addr;
    logic [PAY_WORDS-1:0]  mask;
    logic [PAY_BITS-1:0]   data;
  } write_t;

  item_t  items[$];
  write_t expected_writes[$];
  logic [63:0] expected_events[$];

  // Judge one submessage against the reference tables
  function automatic void model_lane(input lane_t lane, input logic [PAY_BITS-1:0] payload,
                                     input int unsigned lane_number);
    logic [31:0] entry;
    logic [63:0] window_entry;
    logic [7:0]  window;
    logic        hit;
    logic [32:0] extent;
    logic [31:0] count;
    logic [31:0] threshold;
    write_t      request;

    if (lane.malformed) begin
      expected_events.push_back({EVENT_BOUNDS, lane.offset[31:2], 8'd0, lane.tag});
      return;
    end

    hit = 1'b0;
    window = '0;
    for (int w = 0; w < 4; w++) begin
      entry = model_tag[lane.tag[0]][w][lane.tag[8:1]];
      if (!hit && entry[31] && entry[22:8] == lane.tag[23:9]) begin
        hit = 1'b1;
        window = entry[7:0];
      end
    end
    if (!hit) begin
      expected_events.push_back({EVENT_TAG_MISS, lane.offset[31:2], 8'd0, lane.tag});
      return;
    end

    window_entry = model_window[window];
    extent = {1'b0, lane.offset} + 33'(lane.length);
    if (!window_entry[63] || !window_entry[62] || lane.length > 56 || lane.offset[2:0] != 0
        || extent > {window_entry[53:33], 12'd0}) begin
      expected_events.push_back({EVENT_BOUNDS, lane.offset[31:2], window, lane.tag});
      return;
    end

    if (lane.length != 0) begin
      request.lane = lane_number;
      request.addr = {window_entry[32:0], 12'd0} + ADDR_BITS'(lane.offset);
      request.mask = payload_mask(lane.length);
      request.data = payload;
      expected_writes.push_back(request);
    end

    if (lane.flag) begin
      count = model_counter[window][31:0];
      threshold = model_counter[window][63:32];
      model_counter[window][31:0] = count + 1;
      if ({1'b0, threshold} == {1'b0, count} + 33'd1)
        expected_events.push_back({EVENT_CROSSING, 30'(count + 1), window, lane.tag});
    end
  endfunction

  // Queue a pair and run it through the reference
  task automatic send_pair(input lane_t lane0, input lane_t lane1);
    item_t item;
    item = '0;
    item.lanes[0] = lane0;
    item.lanes[1] = lane1;
    for (int l = 0; l < LANES; l++)
      for (int j = 0; j < PAY_WORDS; j++)
        item.payload[l][j*64 +: 64] = {$urandom, $urandom};
    for (int l = 0; l < LANES; l++)
      if (item.lanes[l].valid)
        model_lane(item.lanes[l], item.payload[l], l);
    items.push_back(item);
  endtask

  // Queue a table access and run it through the reference
  task automatic send_op(input logic write, input logic [1:0] table_sel,
                         input logic [10:0] index, input logic [1:0] half,
                         input logic [63:0] wdata);
    item_t item;
    item = '0;
    item.is_op          = 1'b1;
    item.op.valid       = 1'b1;
    item.op.write       = write;
    item.op.table_sel   = table_sel;
    item.op.index       = index;
    item.op.half        = half;
    item.op.wdata       = wdata;
    case (table_sel)
      TABLE_TAG: begin
        if (write)
          model_tag[index[2]][index[1:0]][index[10:3]] = wdata[31:0];
        item.expected = {32'd0, model_tag[index[2]][index[1:0]][index[10:3]]};
      end
      TABLE_WINDOW: begin
        if (write)
          model_window[index[7:0]] = wdata;
        item.expected = model_window[index[7:0]];
      end
      default: begin
        item.expected = model_counter[index[7:0]];
        if (write) begin
          if (half[0])
            model_counter[index[7:0]][31:0] = wdata[31:0];
          if (half[1])
            model_counter[index[7:0]][63:32] = wdata[63:32];
        end
      end
    endcase
    items.push_back(item);
  endtask

  function automatic lane_t make_lane(input logic [23:0] tag, input logic [5:0] length,
                                      input logic flag, input logic [31:0] offset);
    lane_t lane;
    lane.valid     = 1'b1;
    lane.malformed = 1'b0;
    lane.tag       = tag;
    lane.length    = length;
    lane.flag      = flag;
    lane.offset    = offset;
    return lane;
  endfunction

  localparam lane_t NO_LANE = '0;

  // Table set-up helpers
  task automatic write_tag(input logic [8:0] set, input logic [1:0] way,
                           input logic valid, input logic [14:0] upper, input logic [7:0] window);
    send_op(1'b1, TABLE_TAG, {set, way}, 2'b11, {32'd0, valid, 8'd0, upper, window});
  endtask

  task automatic write_window(input logic [7:0] window, input logic valid, input logic permit,
                              input logic [20:0] pages, input logic [32:0] base);
    send_op(1'b1, TABLE_WINDOW, {3'd0, window}, 2'b11, {valid, permit, 8'd0, pages, base});
  endtask

  task automatic write_counter(input logic [7:0] window, input logic [1:0] half,
                               input logic [31:0] threshold, input logic [31:0] count);
    send_op(1'b1, TABLE_COUNTER, {3'd0, window}, half, {threshold, count});
  endtask

  // Splitter and bridge stand-in: SPLIT lanes and the access stage registers
  item_t next_item;
  logic  s1_advance;
  int    gap_percent = 0;

  assign s1_advance = !stall_out && !win_split && !tag_split;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      s1_load[l]       = s1_advance && !next_item.is_op && next_item.lanes[l].valid;
      s1_mask[l]       = payload_mask(next_item.lanes[l].length);
      align_payload[l] = next_item.payload[l];
    end
  end

  logic [63:0] op_s1_expected;
  logic [63:0] op_s2_expected;
  logic [63:0] op_s3_expected;
  logic [63:0] op_s4_expected;

  // Pop the items as SPLIT advances. The pop goes through a variable, because
  // a nonblocking assignment straight from pop_front lost items in Verilator.
  always @(posedge clk) begin
    if (reset) begin
      next_item <= '0;
      s1_lane   <= '0;
      op_s1     <= '0;
      op_s2     <= '0;
      op_s3     <= '0;
      op_s4     <= '0;
    end else begin
      if (s1_advance) begin
        s1_lane        <= next_item.is_op ? '0 : next_item.lanes;
        op_s1          <= next_item.is_op ? next_item.op : '0;
        op_s1_expected <= next_item.expected;
        if (items.size() != 0 && ($urandom % 100) >= gap_percent) begin
          item_t popped;
          popped = items.pop_front();
          next_item <= popped;
        end else begin
          next_item <= '0;
        end
      end else if (!stall_out && !win_split) begin
        s1_lane[0].valid <= 1'b0;
      end

      if (!stall_out && !win_split) begin
        op_s2          <= op_s1;
        op_s2_expected <= op_s1_expected;
        op_s3          <= op_s2;
        op_s3_expected <= op_s2_expected;
      end
      if (!stall_out) begin
        op_s4          <= op_s3;
        op_s4_expected <= op_s3_expected;
      end
    end
  end

  // Back-pressure modes: 0 always ready, 1 random, 2 never
  int wr_mode = 0;
  int cpl_mode = 0;
  int wr_ready_percent = 50;
  int cpl_ready_percent = 50;

  always @(posedge clk) begin
    wr_ready  <= wr_mode == 0 || (wr_mode == 1 && ($urandom % 100) < wr_ready_percent);
    cpl_ready <= cpl_mode == 0 || (cpl_mode == 1 && ($urandom % 100) < cpl_ready_percent);
  end

  // Coverage counters
  int writes_checked = 0;
  int events_checked = 0;
  int reads_checked = 0;
  int crossings_seen = 0;
  int tag_split_cycles = 0;
  int win_split_cycles = 0;
  int stall_cycles = 0;
  int full_queue_cycles = 0;
  int counter_writes_behind = 0;

  // Check table reads while the access waits in its slot
  always @(negedge clk) begin
    if (!reset) begin
      if (op_s2.valid && op_s2.table_sel == TABLE_TAG && !op_s2.write) begin
        reads_checked++;
        if (tag_rdata !== op_s2_expected[31:0])
          fail($sformatf("tag read %h: got %h, expected %h", op_s2.index, tag_rdata,
                         op_s2_expected[31:0]));
      end
      if (op_s4.valid && op_s4.table_sel == TABLE_WINDOW && !op_s4.write) begin
        reads_checked++;
        if (win_rdata !== op_s4_expected)
          fail($sformatf("window read %h: got %h, expected %h", op_s4.index, win_rdata,
                         op_s4_expected));
      end
      if (op_s4.valid && op_s4.table_sel == TABLE_COUNTER && !op_s4.write) begin
        reads_checked++;
        if (cnt_rdata !== op_s4_expected)
          fail($sformatf("counter read %h: got %h, expected %h", op_s4.index, cnt_rdata,
                         op_s4_expected));
      end
    end
  end

  // Check the east and north ports
  logic [LANES-1:0]     last_wr_valid = '0;
  logic                 last_wr_ready = 1'b0;
  logic [45*LANES-1:0]  last_wr_addr;
  logic [448*LANES-1:0] last_wr_data;
  logic [7*LANES-1:0]   last_wr_mask;
  logic                 last_cpl_valid = 1'b0;
  logic                 last_cpl_ready = 1'b0;
  logic [63:0]          last_cpl_event;

  always @(posedge clk) begin
    if (!reset) begin
      // Offered requests hold until taken
      if (last_wr_valid != 0 && !last_wr_ready) begin
        if (wr_valid !== last_wr_valid)
          fail($sformatf("wr_valid changed from %b to %b while stalled", last_wr_valid, wr_valid));
        for (int l = 0; l < LANES; l++) begin
          if (last_wr_valid[l] && (wr_addr[45*l +: 45] !== last_wr_addr[45*l +: 45]
                                   || wr_mask[7*l +: 7] !== last_wr_mask[7*l +: 7]))
            fail($sformatf("lane %0d request changed while stalled", l));
          for (int j = 0; j < PAY_WORDS; j++)
            if (last_wr_valid[l] && last_wr_mask[7*l + j]
                && wr_data[448*l + 64*j +: 64] !== last_wr_data[448*l + 64*j +: 64])
              fail($sformatf("lane %0d word %0d changed while stalled", l, j));
        end
      end
      if (last_cpl_valid && !last_cpl_ready && (!cpl_valid || cpl_event !== last_cpl_event))
        fail("event changed while stalled");

      // Accepted requests
      if (wr_valid != 0 && wr_ready) begin
        for (int l = 0; l < LANES; l++) begin
          if (wr_valid[l]) begin
            write_t request;
            if (expected_writes.size() == 0) begin
              fail($sformatf("unexpected write on lane %0d at %h", l, wr_addr[45*l +: 45]));
            end else begin
              request = expected_writes.pop_front();
              writes_checked++;
              if (request.lane != l)
                fail($sformatf("write to %h on lane %0d, expected lane %0d", request.addr, l,
                               request.lane));
              if (wr_addr[45*l +: 45] !== request.addr)
                fail($sformatf("lane %0d address %h, expected %h", l, wr_addr[45*l +: 45],
                               request.addr));
              if (wr_mask[7*l +: 7] !== request.mask)
                fail($sformatf("lane %0d mask %b, expected %b", l, wr_mask[7*l +: 7],
                               request.mask));
              for (int j = 0; j < PAY_WORDS; j++)
                if (request.mask[j] && wr_data[448*l + 64*j +: 64] !== request.data[64*j +: 64])
                  fail($sformatf("lane %0d word %0d data %h, expected %h", l, j,
                                 wr_data[448*l + 64*j +: 64], request.data[64*j +: 64]));
            end
          end
        end
      end

      // Delivered events
      if (cpl_valid && cpl_ready) begin
        if (expected_events.size() == 0) begin
          fail($sformatf("unexpected event %h", cpl_event));
        end else begin
          logic [63:0] event_word;
          event_word = expected_events.pop_front();
          events_checked++;
          if (cpl_event[63:62] == EVENT_CROSSING)
            crossings_seen++;
          if (cpl_event !== event_word)
            fail($sformatf("event %h, expected %h", cpl_event, event_word));
        end
      end

      // Queue never holds more than its depth
      if (u_event_queue.stored + 5'(u_event_queue.out_valid) > EVENT_DEPTH)
        fail("event queue over its depth");

      if (tag_split && !stall_out && !win_split)
        tag_split_cycles++;
      if (win_split && !stall_out)
        win_split_cycles++;
      if (stall_out)
        stall_cycles++;
      if (!events_ok && wr_valid == 0 && u_wr_output.p_write != 0)
        full_queue_cycles++;
      if (chk_counter_write && !stall_out && s3_lane[0].valid)
        counter_writes_behind++;
    end

    last_wr_valid  <= wr_valid;
    last_wr_ready  <= wr_ready;
    last_wr_addr   <= wr_addr;
    last_wr_data   <= wr_data;
    last_wr_mask   <= wr_mask;
    last_cpl_valid <= cpl_valid;
    last_cpl_ready <= cpl_ready;
    last_cpl_event <= cpl_event;
  end

  // Wait until everything queued has left both ports
  task automatic drain(input string name, input int limit);
    int cycles;
    cycles = 0;
    while ((items.size() != 0 || next_item.is_op || next_item.lanes[0].valid
            || next_item.lanes[1].valid || s1_lane[0].valid || s1_lane[1].valid
            || op_s1.valid || op_s2.valid || op_s3.valid || op_s4.valid
            || !tag_idle || !window_idle || !counter_idle || !output_idle || !event_idle)
           && cycles < limit) begin
      // Sample between edges, after the stand-in has taken its next item
      @(negedge clk);
      cycles++;
    end
    if (cycles >= limit)
      fail($sformatf("%s: not drained after %0d cycles", name, limit));
    if (expected_writes.size() != 0 || expected_events.size() != 0)
      fail($sformatf("%s: %0d writes and %0d events never came out", name,
                     expected_writes.size(), expected_events.size()));
    $display("%s done at %0t: %0d writes, %0d events, %0d reads checked, %0d errors",
             name, $time, writes_checked, events_checked, reads_checked, errors);
  endtask

  // Stimulus constants
  localparam logic [7:0] WIN_W = 8'd10;
  localparam logic [7:0] WIN_SAME_BANK = 8'd12;
  localparam logic [7:0] WIN_OTHER_BANK = 8'd11;
  localparam logic [7:0] WIN_SPLIT = 8'd14;
  localparam logic [7:0] WIN_CROSS = 8'd16;
  localparam logic [7:0] WIN_EDGE = 8'd13;

  // Tags used by the traffic. Set s maps tag (UPPER + s) to window (s mod 16)
  localparam int SETS = 16;
  logic [8:0]  set_of [SETS];
  logic [14:0] upper_of [SETS];

  function automatic logic [23:0] tag_for(input int s);
    return {upper_of[s], set_of[s]};
  endfunction

  function automatic logic [31:0] read_count(input logic [7:0] window);
    return model_counter[window][31:0];
  endfunction

  task automatic set_up_tables;
    for (int s = 0; s < SETS; s++) begin
      set_of[s]   = 9'(s * 37 + 2);
      upper_of[s] = 15'(s * 911 + 5);
      for (int w = 0; w < 4; w++) begin
        // Way 1 holds the tag and way 3 a copy that must lose. Way 2 holds the
        // miss tag (upper + 1) but is not valid.
        if (w == 1 || w == 3)
          write_tag(set_of[s], 2'(w), 1'b1, upper_of[s], w == 1 ? 8'(10 + s) : 8'd0);
        else
          write_tag(set_of[s], 2'(w), w == 0, upper_of[s] + 15'(w == 0 ? 2 : 1),
                    8'(10 + (s + 1) % SETS));
      end
    end
    for (int window = 10; window < 10 + SETS; window++) begin
      write_window(8'(window), 1'b1, 1'b1, 21'(2 + window % 3), 33'(window * 1000003));
      write_counter(8'(window), 2'b11, 32'd0, 32'd0);
    end
  endtask

  function automatic lane_t random_lane(input bit hit_only);
    lane_t lane;
    int    s;
    int    pick;
    s = $urandom % SETS;
    lane = make_lane(tag_for(s), 6'($urandom % 57), 1'($urandom % 2),
                     32'(($urandom % 2048) * 8));
    pick = $urandom % 100;
    if (!hit_only) begin
      if (pick < 5)
        lane.malformed = 1'b1;
      else if (pick < 12)
        lane.tag[23:9] = lane.tag[23:9] + 15'd1;
      else if (pick < 16)
        lane.length = 6'(57 + $urandom % 7);
      else if (pick < 20)
        lane.offset[2:0] = 3'($urandom % 8);
      else if (pick < 24)
        lane.offset = 32'($urandom % 4) * 4096 * 4 + 32'($urandom % 8192);
    end
    return lane;
  endfunction

  // Test sequence
  initial begin
    int seed;
    int cross_before;
    logic [31:0] count_w;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("backend_tb: seed %0d", seed);

    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 4; w++)
        for (int a = 0; a < 256; a++)
          model_tag[b][w][a] = 'x;
    for (int i = 0; i < 256; i++) begin
      model_window[i] = 'x;
      model_counter[i] = 'x;
    end

    repeat (4) @(posedge clk);
    reset <= 1'b0;

    // Tables through the access path
    $display("phase: table set-up");
    set_up_tables();
    drain("table set-up", 2000);

    // Back-to-back updates to one window
    $display("phase: back-to-back counts");
    for (int pass = 0; pass < 4; pass++) begin
      logic [7:0] other;
      other = pass[0] ? WIN_OTHER_BANK : WIN_SAME_BANK;
      wr_mode = pass < 2 ? 0 : 1;
      wr_ready_percent = 30;
      write_counter(WIN_W, 2'b11, 32'd1000, 32'd10);
      drain("counter preset", 200);
      send_pair(make_lane(tag_for(WIN_W - 10), 6'd8, 1'b1, 32'd0), NO_LANE);
      send_pair(make_lane(tag_for(other - 10), 6'd16, 1'b1, 32'd64), NO_LANE);
      send_pair(make_lane(tag_for(WIN_W - 10), 6'd0, 1'b1, 32'd8), NO_LANE);
      send_op(1'b0, TABLE_COUNTER, {3'd0, WIN_W}, 2'b11, 64'd0);
      drain($sformatf("A, B, C pass %0d", pass), 500);
      count_w = read_count(WIN_W);
      if (count_w != 32'd12)
        fail($sformatf("reference count %0d, expected 12", count_w));
    end
    wr_mode = 0;

    // Both lanes to one window, lane 1 reaches the threshold
    $display("phase: pair to one window");
    write_counter(WIN_CROSS, 2'b11, 32'd7, 32'd5);
    send_pair(make_lane(tag_for(WIN_CROSS - 10), 6'd24, 1'b1, 32'd128),
              make_lane(tag_for(WIN_CROSS - 10), 6'd56, 1'b1, 32'd256));
    send_pair(make_lane(tag_for(WIN_CROSS - 10), 6'd24, 1'b1, 32'd128),
              make_lane(tag_for(WIN_CROSS - 10), 6'd56, 1'b1, 32'd256));
    send_op(1'b0, TABLE_COUNTER, {3'd0, WIN_CROSS}, 2'b11, 64'd0);
    drain("pair to one window", 500);

    // Threshold crossing, once
    $display("phase: threshold crossing");
    cross_before = crossings_seen;
    write_counter(WIN_CROSS, 2'b11, 32'd3, 32'd0);
    for (int i = 0; i < 6; i++)
      send_pair(make_lane(tag_for(WIN_CROSS - 10), 6'd8, 1'b1, 32'(i * 8)), NO_LANE);
    drain("threshold crossing", 500);
    if (crossings_seen - cross_before != 1)
      fail($sformatf("%0d crossings, expected 1", crossings_seen - cross_before));

    // Crossing after wrap-around and a zero threshold
    write_counter(WIN_CROSS, 2'b11, 32'd1, 32'hffff_fffe);
    for (int i = 0; i < 2; i++)
      send_pair(make_lane(tag_for(WIN_CROSS - 10), 6'd8, 1'b1, 32'd0),
                make_lane(tag_for(WIN_CROSS - 10), 6'd8, 1'b1, 32'd8));
    write_counter(WIN_CROSS, 2'b11, 32'd0, 32'hffff_fffe);
    for (int i = 0; i < 2; i++)
      send_pair(make_lane(tag_for(WIN_CROSS - 10), 6'd8, 1'b1, 32'd0),
                make_lane(tag_for(WIN_CROSS - 10), 6'd8, 1'b1, 32'd8));
    write_counter(WIN_CROSS, 2'b11, 32'd0, 32'hffff_ffff);
    send_pair(make_lane(tag_for(WIN_CROSS - 10), 6'd8, 1'b1, 32'd0), NO_LANE);
    write_counter(WIN_CROSS, 2'b11, 32'd1, 32'hffff_ffff);
    send_pair(make_lane(tag_for(WIN_CROSS - 10), 6'd8, 1'b1, 32'd0), NO_LANE);
    send_pair(make_lane(tag_for(WIN_CROSS - 10), 6'd8, 1'b1, 32'd0), NO_LANE);
    send_op(1'b0, TABLE_COUNTER, {3'd0, WIN_CROSS}, 2'b11, 64'd0);
    drain("wrap-around", 500);

    // Window size and address limits
    $display("phase: window limits");
    write_window(WIN_EDGE, 1'b1, 1'b1, 21'h10_0000, 33'h1_ffff_ffff);
    send_pair(make_lane(tag_for(WIN_EDGE - 10), 6'd8, 1'b1, 32'h10),
              make_lane(tag_for(WIN_EDGE - 10), 6'd8, 1'b1, 32'hffff_fff8));
    send_pair(make_lane(tag_for(WIN_EDGE - 10), 6'd16, 1'b1, 32'hffff_fff8),
              make_lane(tag_for(WIN_EDGE - 10), 6'd56, 1'b0, 32'hffff_ffc8));
    send_pair(make_lane(tag_for(WIN_EDGE - 10), 6'd57, 1'b1, 32'h0),
              make_lane(tag_for(WIN_EDGE - 10), 6'd8, 1'b1, 32'h4));
    write_window(WIN_EDGE, 1'b1, 1'b1, 21'd0, 33'h0_1234_5678);
    send_pair(make_lane(tag_for(WIN_EDGE - 10), 6'd0, 1'b1, 32'h0),
              make_lane(tag_for(WIN_EDGE - 10), 6'd8, 1'b1, 32'h0));
    write_window(WIN_EDGE, 1'b1, 1'b0, 21'd4, 33'h0_1234_5678);
    send_pair(make_lane(tag_for(WIN_EDGE - 10), 6'd8, 1'b1, 32'h0), NO_LANE);
    write_window(WIN_EDGE, 1'b0, 1'b1, 21'd4, 33'h0_1234_5678);
    send_pair(make_lane(tag_for(WIN_EDGE - 10), 6'd8, 1'b1, 32'h0), NO_LANE);
    write_window(WIN_EDGE, 1'b1, 1'b1, 21'd2, 33'h0_0abc_0000);
    send_pair(make_lane(tag_for(WIN_EDGE - 10), 6'd56, 1'b1, 32'd8136),
              make_lane(tag_for(WIN_EDGE - 10), 6'd56, 1'b1, 32'd8144));
    drain("window limits", 500);

    // Malformed lanes next to a hit on the same tag carry window 0
    $display("phase: malformed lanes");
    for (int i = 0; i < 4; i++) begin
      lane_t broken;
      broken = make_lane(tag_for(i), 6'd8, 1'b1, 32'(i * 64));
      broken.malformed = 1'b1;
      send_pair(make_lane(tag_for(i), 6'd8, 1'b1, 32'd0), broken);
      send_pair(broken, make_lane(tag_for(i), 6'd8, 1'b1, 32'd0));
    end
    drain("malformed lanes", 500);

    // Bank conflicts
    $display("phase: bank conflicts");
    cross_before = tag_split_cycles;
    send_pair(make_lane(tag_for(0), 6'd8, 1'b0, 32'd0), make_lane(tag_for(2), 6'd8, 1'b0, 32'd0));
    send_pair(make_lane(tag_for(2), 6'd8, 1'b1, 32'd0), make_lane(tag_for(4), 6'd16, 1'b1, 32'd8));
    send_pair(make_lane(tag_for(4), 6'd8, 1'b1, 32'd0), make_lane(tag_for(6), 6'd16, 1'b1, 32'd8));
    send_pair(make_lane(tag_for(1), 6'd8, 1'b1, 32'd0), make_lane(tag_for(1), 6'd16, 1'b1, 32'd8));
    // Map an odd set to an even window for a window conflict without a tag one
    write_tag(set_of[1], 2'd1, 1'b1, upper_of[1], 8'd12);
    send_pair(make_lane(tag_for(0), 6'd8, 1'b1, 32'd0), make_lane(tag_for(1), 6'd16, 1'b1, 32'd8));
    send_pair(make_lane(tag_for(1), 6'd0, 1'b1, 32'd0), make_lane(tag_for(0), 6'd16, 1'b1, 32'd8));
    write_tag(set_of[1], 2'd1, 1'b1, upper_of[1], 8'd11);
    drain("bank conflicts", 500);
    if (tag_split_cycles == cross_before || win_split_cycles == 0)
      fail($sformatf("splits not seen: tag %0d, window %0d", tag_split_cycles - cross_before,
                     win_split_cycles));

    // Counter writes just ahead of flagged traffic
    $display("phase: counter writes ahead of traffic");
    for (int pass = 0; pass < 6; pass++) begin
      wr_mode = pass < 3 ? 0 : 1;
      wr_ready_percent = 25;
      send_pair(make_lane(tag_for(WIN_W - 10), 6'd8, 1'b1, 32'd0), NO_LANE);
      write_counter(WIN_W, pass % 3 == 0 ? 2'b01 : pass % 3 == 1 ? 2'b10 : 2'b11,
                    32'(pass + 20), 32'(pass + 17));
      send_pair(make_lane(tag_for(WIN_W - 10), 6'd8, 1'b1, 32'd0),
                make_lane(tag_for(WIN_W - 10), 6'd8, 1'b1, 32'd8));
      send_pair(make_lane(tag_for(WIN_W - 10), 6'd8, 1'b1, 32'd0), NO_LANE);
      send_op(1'b0, TABLE_COUNTER, {3'd0, WIN_W}, 2'b11, 64'd0);
      drain($sformatf("counter write pass %0d", pass), 500);
    end
    wr_mode = 0;

    // A full event queue holds the east port
    $display("phase: full event queue");
    cpl_mode = 2;
    for (int i = 0; i < 24; i++)
      send_pair(make_lane(tag_for(i % SETS) ^ 24'h800000, 6'd8, 1'b1, 32'(i * 8)),
                make_lane(tag_for(i % SETS), 6'd8, 1'b0, 32'(i * 8)));
    repeat (200) @(posedge clk);
    if (full_queue_cycles == 0)
      fail("east port never held by the event queue");
    if (u_event_queue.stored + 5'(u_event_queue.out_valid) != EVENT_DEPTH)
      fail("event queue not full while the north port stalls");
    cpl_mode = 0;
    drain("full event queue", 1000);

    // Random traffic with random back-pressure
    $display("phase: random traffic");
    for (int round = 0; round < 8; round++) begin
      wr_mode = round % 4 == 0 ? 0 : 1;
      cpl_mode = round % 4 == 1 ? 0 : 1;
      wr_ready_percent = 20 + 20 * (round % 4);
      cpl_ready_percent = 30 + 15 * (round % 3);
      gap_percent = round % 2 == 0 ? 0 : 30;
      for (int i = 0; i < 400; i++) begin
        int pick;
        pick = $urandom % 100;
        if (pick < 4) begin
          write_counter(8'(10 + $urandom % SETS), 2'($urandom % 3 + 1),
                        32'($urandom % 40), 32'($urandom % 40));
        end else if (pick < 7) begin
          if ($urandom % 3 == 0)
            send_op(1'b0, TABLE_TAG, {set_of[$urandom % SETS], 2'($urandom % 4)}, 2'b11, 64'd0);
          else
            send_op(1'b0, 2'(1 + $urandom % 2), 11'(10 + $urandom % SETS), 2'b11, 64'd0);
        end else if (pick < 9) begin
          int s;
          s = $urandom % SETS;
          write_window(8'(10 + s), $urandom % 8 != 0, $urandom % 8 != 0,
                       21'(1 + $urandom % 3), 33'({$urandom, $urandom}));
        end else if (pick < 10) begin
          int s;
          s = $urandom % SETS;
          write_tag(set_of[s], 2'(1 + 2 * ($urandom % 2)), 1'b1, upper_of[s],
                    8'(10 + $urandom % SETS));
        end else if (pick < 25) begin
          send_pair(random_lane(0), NO_LANE);
        end else if (pick < 35) begin
          send_pair(NO_LANE, random_lane(0));
        end else begin
          send_pair(random_lane(pick < 60), random_lane(pick < 60));
        end
      end
      drain($sformatf("random round %0d", round), 40000);
    end

    $display("coverage: %0d tag splits, %0d window splits, %0d stall cycles, %0d crossings,",
             tag_split_cycles, win_split_cycles, stall_cycles, crossings_seen);
    $display("          %0d cycles held by a full queue, %0d counter writes with traffic behind",
             full_queue_cycles, counter_writes_behind);
    if (errors != 0)
      $fatal(1, "backend_tb: %0d errors: FAIL", errors);
    $display("backend_tb: %0d writes, %0d events, %0d reads checked: PASS",
             writes_checked, events_checked, reads_checked);
    $finish;
  end

endmodule
