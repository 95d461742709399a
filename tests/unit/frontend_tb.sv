// Front-end unit testbench

module frontend_tb;
  import nancy_dam_pkg::*;

  parameter int LANES = 2;

  typedef struct {
    logic [511:0] data;
    bit           sop;
    bit           eop;
    logic [6:0]   bytes;
  } flit_t;

  typedef struct {
    logic [63:0]                         header;
    bit                                  malformed;
    logic [PAY_WORDS-1:0][WORD_BITS-1:0] payload;
  } submessage_t;

  typedef enum int {FAULT_NONE, FAULT_NO_SOP, FAULT_NO_EOP, FAULT_TRUNCATE,
                    FAULT_BAD_BYTES} fault_t;

  // clock, reset and ports
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic rx_enable = 1'b1;

  logic         car_valid = 1'b0;
  logic         car_ready;
  logic [511:0] car_data = '0;
  logic         car_sop = 1'b0;
  logic         car_eop = 1'b0;
  logic [6:0]   car_bytes = '0;

  logic         flit_valid;
  logic [511:0] flit_data;
  logic         flit_sop;
  logic         flit_eop;
  logic [6:0]   flit_bytes;
  logic         flit_release;

  logic stall_out = 1'b0;
  logic win_split = 1'b0;
  logic tag_split;
  logic op_request = 1'b0;
  logic op_insert;

  lane_t [LANES-1:0]                s1_lane;
  logic [LANES-1:0]                 s1_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s1_mask;
  logic [LANES-1:0][PAY_BITS-1:0]   align_payload;
  logic                             drop_pulse;
  logic                             input_idle;
  logic                             split_idle;

  always #5 clk = !clk;

  car_input u_car_input (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .rx_enable_async(rx_enable),
    .car_valid      (car_valid),
    .car_ready      (car_ready),
    .car_data       (car_data),
    .car_sop        (car_sop),
    .car_eop        (car_eop),
    .car_bytes      (car_bytes),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data),
    .flit_sop       (flit_sop),
    .flit_eop       (flit_eop),
    .flit_bytes     (flit_bytes),
    .flit_release   (flit_release),
    .idle           (input_idle)
  );

  splitter #(.LANES(LANES)) u_splitter (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .flit_sop     (flit_sop),
    .flit_eop     (flit_eop),
    .flit_bytes   (flit_bytes),
    .flit_release (flit_release),
    .stall_out    (stall_out),
    .win_split    (win_split),
    .tag_split    (tag_split),
    .op_request   (op_request),
    .op_insert    (op_insert),
    .s1_lane      (s1_lane),
    .s1_load      (s1_load),
    .s1_mask      (s1_mask),
    .align_payload(align_payload),
    .drop_pulse   (drop_pulse),
    .idle         (split_idle)
  );

  // knobs of the current phase
  int valid_percent = 100;
  int stall_percent = 0;
  int win_percent = 0;
  int op_percent = 0;
  int rx_toggle_percent = 0;
  bit split_enable = 1'b0;

  // tag bank conflict as tag_lookup sees it
  if (LANES > 1) begin : g_split
    assign tag_split = split_enable && s1_lane[0].valid && s1_lane[1].valid &&
                       !s1_lane[0].malformed && !s1_lane[1].malformed &&
                       s1_lane[0].tag[0] == s1_lane[1].tag[0] &&
                       s1_lane[0].tag[8:1] != s1_lane[1].tag[8:1];
  end else begin : g_no_split
    assign tag_split = 1'b0;
  end

  // bookkeeping
  int errors = 0;
  int cycle = 0;
  flit_t send_queue[$];
  submessage_t expected[$];
  int expected_drops = 0;
  int seen_drops = 0;
  int lanes_checked = 0;
  int flits_accepted = 0;
  int op_inserts = 0;
  int tag_splits = 0;
  int accept_cycles[$];
  int release_cycles[$];
  int first_load_cycle = -1;
  bit offering = 1'b0;
  bit op_done = 1'b0;

  // coverage of the walk cases
  int cover_carries = 0;
  int cover_carry_at_sop = 0;
  int cover_carry_cut = 0;
  int cover_eop_overrun = 0;
  int cover_long_length = 0;
  int cover_header_only = 0;
  int cover_bad_bytes = 0;
  int cover_no_sop = 0;
  int cover_rx_blocked = 0;

  function automatic bit percent(int value);
    return $urandom_range(99) < value;
  endfunction

  function automatic int payload_words(logic [5:0] length);
    int words = (int'(length) + 7) / 8;
    return words > 7 ? 7 : words;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // behavioural walk
  bit          model_in_carrier = 1'b0;
  bit          model_open = 1'b0;
  submessage_t model_carry;
  int          model_carry_words;
  int          model_carry_need;

  function automatic logic [63:0] flit_word(flit_t flit, int index);
    return flit.data[64*index +: 64];
  endfunction

  task automatic emit(logic [63:0] header, bit malformed,
                      logic [PAY_WORDS-1:0][WORD_BITS-1:0] payload);
    submessage_t item;
    item.header = header;
    item.malformed = malformed;
    item.payload = payload;
    expected.push_back(item);
  endtask

  task automatic model_reset();
    model_in_carrier = 1'b0;
    model_open = 1'b0;
  endtask

  task automatic model_flit(flit_t flit);
    bit bytes_ok = flit.bytes[2:0] == 0 && flit.bytes >= 8 && flit.bytes <= 64;
    int valid_words = !flit.eop ? 8 : bytes_ok ? int'(flit.bytes) / 8 : 0;
    int position = 0;

    // close a carry at a new carrier
    if (flit.sop && model_open) begin
      cover_carry_at_sop++;
      emit(model_carry.header, 1'b1, model_carry.payload);
      model_open = 1'b0;
    end

    // drop flits outside a carrier
    if (!flit.sop && !model_in_carrier) begin
      cover_no_sop++;
      expected_drops++;
      return;
    end

    // finish the carried submessage
    if (model_open) begin
      if (model_carry_need <= valid_words) begin
        for (int index = 0; index < model_carry_need; index++)
          model_carry.payload[model_carry_words + index] = flit_word(flit, index);
        emit(model_carry.header, 1'b0, model_carry.payload);
        position = model_carry_need;
      end else begin
        cover_carry_cut++;
        emit(model_carry.header, 1'b1, model_carry.payload);
        position = valid_words;
      end
      model_open = 1'b0;
    end

    // walk the headers
    while (position < valid_words) begin
      logic [63:0] header = flit_word(flit, position);
      int words = payload_words(header[29:24]);
      logic [PAY_WORDS-1:0][WORD_BITS-1:0] payload = '0;
      if (position + 1 + words <= valid_words) begin
        for (int index = 0; index < words; index++)
          payload[index] = flit_word(flit, position + 1 + index);
        emit(header, 1'b0, payload);
        cover_long_length += header[29:24] > 56;
        cover_header_only += header[29:24] == 0;
        position += 1 + words;
      end else if (!flit.eop) begin
        cover_carries++;
        model_open = 1'b1;
        model_carry.header = header;
        model_carry.payload = '0;
        model_carry_words = 7 - position;
        model_carry_need = position + 1 + words - 8;
        for (int index = 0; index < model_carry_words; index++)
          model_carry.payload[index] = flit_word(flit, position + 1 + index);
        position = 8;
      end else begin
        cover_eop_overrun++;
        emit(header, 1'b1, payload);
        position = valid_words;
      end
    end

    if (flit.eop && !bytes_ok) begin
      cover_bad_bytes++;
      expected_drops++;
    end
    model_in_carrier = !flit.eop;
  endtask

  // stimulus builders
  function automatic logic [63:0] make_header(int length);
    logic [63:0] header = {$urandom(), $urandom()};
    header[29:24] = 6'(length);
    return header;
  endfunction

  function automatic logic [6:0] bad_bytes();
    logic [6:0] value;
    logic [6:0] edges[5] = '{7'd0, 7'd4, 7'd65, 7'd72, 7'd127};
    if (percent(50))
      return edges[$urandom_range(4)];
    do
      value = 7'($urandom());
    while (value[2:0] == 0 && value >= 8 && value <= 64);
    return value;
  endfunction

  task automatic add_carrier(int lengths[$], fault_t fault = FAULT_NONE);
    logic [63:0] words[$];
    int flits;

    foreach (lengths[index]) begin
      words.push_back(make_header(lengths[index]));
      repeat (payload_words(6'(lengths[index])))
        words.push_back({$urandom(), $urandom()});
    end
    if (fault == FAULT_TRUNCATE && words.size() > 1)
      words = words[0:$urandom_range(words.size() - 2)];

    flits = (words.size() + 7) / 8;
    for (int index = 0; index < flits; index++) begin
      flit_t flit;
      int count = words.size() - 8 * index;
      if (count > 8)
        count = 8;
      for (int word = 0; word < 8; word++)
        flit.data[64*word +: 64] = word < count ? words[8*index + word] :
                                                  {$urandom(), $urandom()};
      flit.sop = index == 0;
      flit.eop = index == flits - 1;
      flit.bytes = flit.eop ? 7'(8 * count) : 7'($urandom());
      if (fault == FAULT_NO_SOP && flit.sop)
        flit.sop = 1'b0;
      if (fault == FAULT_NO_EOP && flit.eop)
        flit.eop = 1'b0;
      if (fault == FAULT_BAD_BYTES && flit.eop)
        flit.bytes = bad_bytes();
      send_queue.push_back(flit);
    end
  endtask

  task automatic add_garbage();
    flit_t flit;
    for (int word = 0; word < 16; word++)
      flit.data[32*word +: 32] = $urandom();
    flit.sop = percent(50);
    flit.eop = percent(50);
    flit.bytes = 7'($urandom());
    send_queue.push_back(flit);
  endtask

  function automatic int pick_length(int mode);
    case (mode)
      0: return 24;
      1: return 40 + 8 * $urandom_range(2);
      default: begin
        if (percent(5))
          return 57 + $urandom_range(6);
        if (percent(20))
          return 0;
        return $urandom_range(56);
      end
    endcase
  endfunction

  task automatic add_random_carriers(int count, int mode, int fault_percent);
    repeat (count) begin
      int lengths[$];
      fault_t fault = FAULT_NONE;
      repeat ($urandom_range(1, 20))
        lengths.push_back(pick_length(mode));
      if (percent(fault_percent))
        fault = fault_t'($urandom_range(FAULT_NO_SOP, FAULT_BAD_BYTES));
      add_carrier(lengths, fault);
      if (percent(fault_percent / 2))
        add_garbage();
    end
  endtask

  // drive the ports between edges
  always @(negedge clk) begin
    if (!offering && send_queue.size() != 0 && percent(valid_percent)) begin
      offering  = 1'b1;
      car_data  = send_queue[0].data;
      car_sop   = send_queue[0].sop;
      car_eop   = send_queue[0].eop;
      car_bytes = send_queue[0].bytes;
    end
    car_valid = offering;
    stall_out = percent(stall_percent);
    win_split = percent(win_percent);
    if (op_done) begin
      op_request = 1'b0;
      op_done = 1'b0;
    end else if (!op_request && percent(op_percent)) begin
      op_request = 1'b1;
    end
    if (percent(rx_toggle_percent))
      rx_enable = !rx_enable;
  end

  // shadow of the SPLIT payload registers
  logic [LANES-1:0][PAY_WORDS-1:0][WORD_BITS-1:0] shadow_payload;
  logic [LANES-1:0][PAY_WORDS-1:0]                shadow_mask;
  logic [LANES-1:0]                               shadow_loaded = '0;

  task automatic check_lane(int lane);
    submessage_t want;
    lane_t got = s1_lane[lane];

    if (expected.size() == 0) begin
      fail($sformatf("lane %0d left SPLIT with nothing expected", lane));
      return;
    end
    want = expected.pop_front();
    lanes_checked++;

    if (got.malformed != want.malformed || got.tag != want.header[23:0] ||
        got.length != want.header[29:24] || got.flag != want.header[30] ||
        got.offset != want.header[63:32]) begin
      fail($sformatf("lane %0d header: got tag %h length %0d malformed %0b, expected tag %h length %0d malformed %0b",
                     lane, got.tag, got.length, got.malformed, want.header[23:0],
                     want.header[29:24], want.malformed));
      return;
    end
    if (shadow_mask[lane] != payload_mask(got.length))
      fail($sformatf("lane %0d mask %b for length %0d", lane, shadow_mask[lane], got.length));
    if (!want.malformed) begin
      for (int word = 0; word < payload_words(got.length); word++)
        if (shadow_payload[lane][word] !== want.payload[word])
          fail($sformatf("lane %0d tag %h payload word %0d: got %h expected %h", lane,
                         got.tag, word, shadow_payload[lane][word], want.payload[word]));
    end
  endtask

  // check what happens at each edge
  logic [3:0] rx_history = '1;
  bit         at_boundary = 1'b1;

  always @(posedge clk) begin
    bit    s1_move;
    flit_t flit;

    cycle++;
    if (reset) begin
      shadow_loaded = '0;
      at_boundary = 1'b1;
    end else begin
      s1_move = !stall_out && !win_split && !tag_split;

      // input buffer
      if (car_ready && u_car_input.skid_valid)
        fail("car_ready high with a full skid register");
      if (at_boundary && rx_history == 4'b0000) begin
        cover_rx_blocked++;
        if (car_ready)
          fail("car_ready high at a carrier boundary with receive disabled");
      end
      if (flit_release && !flit_valid)
        fail("flit_release without a flit");

      // table access bubbles
      if (op_insert !== (op_request && s1_move))
        fail("op_insert does not follow op_request and the SPLIT load");
      if (op_insert) begin
        op_inserts++;
        op_done = 1'b1;
        if (s1_load != '0 || flit_release)
          fail("lanes issued or flit released in a table access bubble");
      end

      // lanes leaving SPLIT
      for (int lane = 0; lane < LANES; lane++)
        if (shadow_loaded[lane] != s1_lane[lane].valid)
          fail($sformatf("lane %0d valid without a load, or lost", lane));
      if (!stall_out && !win_split) begin
        if (tag_split)
          tag_splits++;
        for (int lane = 0; lane < LANES; lane++)
          if (s1_lane[lane].valid && (s1_move || lane == 0)) begin
            check_lane(lane);
            shadow_loaded[lane] = 1'b0;
          end
      end

      // loads into SPLIT
      for (int lane = 0; lane < LANES; lane++)
        if (s1_load[lane]) begin
          if (!s1_move || shadow_loaded[lane])
            fail($sformatf("lane %0d loaded while SPLIT holds", lane));
          for (int word = 0; word < PAY_WORDS; word++)
            if (s1_mask[lane][word])
              shadow_payload[lane][word] = align_payload[lane][64*word +: 64];
          shadow_mask[lane] = s1_mask[lane];
          shadow_loaded[lane] = 1'b1;
          if (first_load_cycle < 0)
            first_load_cycle = cycle;
        end
      if (s1_load != '0 && s1_load[0] == 1'b0)
        fail("lane 1 loaded without lane 0");

      if (drop_pulse)
        seen_drops++;
      if (flit_release)
        release_cycles.push_back(cycle);

      // accepted flits
      if (car_valid && car_ready) begin
        flit = send_queue.pop_front();
        if (flit.data !== car_data)
          fail("driver out of step with the send queue");
        model_flit(flit);
        accept_cycles.push_back(cycle);
        flits_accepted++;
        offering = 1'b0;
        at_boundary = flit.eop;
      end
    end
    rx_history = {rx_history[2:0], rx_enable};
  end

  // phase control
  task automatic set_knobs(int valid_value, int stall_value, int win_value, int op_value,
                           bit split_value);
    valid_percent = valid_value;
    stall_percent = stall_value;
    win_percent = win_value;
    op_percent = op_value;
    split_enable = split_value;
  endtask

  task automatic drain(string name);
    int quiet = 0;
    int waited = 0;
    while (quiet < 8) begin
      @(posedge clk);
      waited++;
      if (send_queue.size() == 0 && !offering && input_idle && s1_lane[0].valid == 1'b0 &&
          (LANES == 1 || s1_lane[LANES-1].valid == 1'b0) && !op_request)
        quiet++;
      else
        quiet = 0;
      if (waited > 2000000) begin
        fail($sformatf("%s: no progress, %0d flits still queued", name, send_queue.size()));
        break;
      end
    end
    @(negedge clk);
    set_knobs(100, 0, 0, 0, 1'b0);
    rx_toggle_percent = 0;
    rx_enable = 1'b1;
  endtask

  task automatic finish_phase(string name, int start_cycle);
    drain(name);
    if (expected.size() != 0)
      fail($sformatf("%s: %0d submessages never left SPLIT", name, expected.size()));
    if (seen_drops != expected_drops)
      fail($sformatf("%s: %0d drop pulses, expected %0d", name, seen_drops, expected_drops));
    $display("%-12s done: %0d cycles, %0d flits, %0d lanes checked, %0d drops, %0d op bubbles, %0d tag splits, %0d errors",
             name, cycle - start_cycle, flits_accepted, lanes_checked, seen_drops, op_inserts,
             tag_splits, errors);
  endtask

  task automatic begin_phase(string name, output int start_cycle);
    @(negedge clk);
    accept_cycles.delete();
    release_cycles.delete();
    first_load_cycle = -1;
    start_cycle = cycle;
    $display("%-12s running", name);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    reset = 1'b1;
    repeat (8) @(negedge clk);
    model_reset();
    reset = 1'b0;
  endtask

  // directed and random phases
  initial begin
    int seed = 1;
    int start_cycle;
    int lengths[$];

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("front-end testbench, LANES=%0d, seed %0d", LANES, seed);
    apply_reset();

    // aligned 32-byte submessages at full rate
    begin_phase("aligned32", start_cycle);
    lengths.delete();
    repeat (128)
      lengths.push_back(24);
    add_carrier(lengths);
    finish_phase("aligned32", start_cycle);
    if (first_load_cycle != accept_cycles[0] + 1)
      fail($sformatf("first pair in SPLIT %0d cycles after its flit", first_load_cycle - accept_cycles[0]));
    for (int index = 0; index < accept_cycles.size(); index++) begin
      int expected_gap = LANES == 2 ? 1 : 2;
      if (index > 0 && LANES == 2 && accept_cycles[index] != accept_cycles[index-1] + 1)
        fail($sformatf("aligned32: car_ready dropped before flit %0d", index));
      if (index > 0 && release_cycles[index] != release_cycles[index-1] + expected_gap)
        fail($sformatf("aligned32: flit %0d released %0d cycles after the previous", index,
                       release_cycles[index] - release_cycles[index-1]));
    end
    if (LANES == 2 && release_cycles[0] != accept_cycles[0] + 1)
      fail("aligned32: first flit not released in one cycle");

    // eight header-only submessages in one flit
    begin_phase("header8", start_cycle);
    lengths.delete();
    repeat (8)
      lengths.push_back(0);
    add_carrier(lengths);
    finish_phase("header8", start_cycle);
    if (release_cycles[0] - accept_cycles[0] != 8 / LANES)
      fail($sformatf("header8: flit held %0d cycles, expected %0d",
                     release_cycles[0] - accept_cycles[0], 8 / LANES));

    // carry then seven header-only submessages
    begin_phase("carry7", start_cycle);
    repeat (20)
      add_carrier('{48, 8, 0, 0, 0, 0, 0, 0, 0});
    finish_phase("carry7", start_cycle);
    if (release_cycles[1] - release_cycles[0] != 8 / LANES)
      fail($sformatf("carry7: second flit held %0d cycles", release_cycles[1] - release_cycles[0]));

    // carry then submessages at words 1-3 and 4-7
    begin_phase("carry_r2", start_cycle);
    repeat (20)
      add_carrier('{48, 8, 16, 24});
    add_carrier('{48, 8, 16, 24}, FAULT_TRUNCATE);
    finish_phase("carry_r2", start_cycle);
    if (release_cycles[1] - release_cycles[0] != (LANES == 2 ? 2 : 3))
      fail($sformatf("carry_r2: second flit held %0d cycles", release_cycles[1] - release_cycles[0]));

    // 40, 48 and 56 byte submessages over many flits
    begin_phase("sizes", start_cycle);
    add_random_carriers(200, 1, 0);
    finish_phase("sizes", start_cycle);

    begin_phase("sizes_gaps", start_cycle);
    set_knobs(60, 20, 0, 0, 1'b0);
    add_random_carriers(200, 1, 0);
    finish_phase("sizes_gaps", start_cycle);

    // short eop, bad car_bytes, missing sop and eop, long lengths
    begin_phase("faults", start_cycle);
    add_carrier('{56, 56}, FAULT_NO_SOP);
    add_carrier('{24, 24, 8}, FAULT_NO_EOP);
    add_carrier('{16, 16});
    add_carrier('{40, 40, 40}, FAULT_TRUNCATE);
    add_carrier('{0, 0, 8, 56}, FAULT_BAD_BYTES);
    add_carrier('{56, 56}, FAULT_NO_EOP);
    add_carrier('{60, 63, 57});
    add_carrier('{8});
    add_random_carriers(400, 2, 40);
    finish_phase("faults", start_cycle);

    // hold conditions and table access bubbles
    begin_phase("holds", start_cycle);
    set_knobs(80, 15, 10, 5, 1'b1);
    add_random_carriers(400, 2, 10);
    finish_phase("holds", start_cycle);

    begin_phase("bubbles", start_cycle);
    set_knobs(100, 0, 0, 30, 1'b1);
    add_random_carriers(100, 0, 0);
    add_random_carriers(100, 2, 0);
    finish_phase("bubbles", start_cycle);

    // receive enable toggling at carrier boundaries
    begin_phase("rx_enable", start_cycle);
    rx_toggle_percent = 3;
    set_knobs(90, 5, 0, 2, 1'b1);
    add_random_carriers(300, 2, 10);
    finish_phase("rx_enable", start_cycle);

    // reset in the middle of a carrier
    begin_phase("reset", start_cycle);
    add_carrier('{48, 48, 48, 48, 48, 48, 48});
    repeat (2)
      void'(send_queue.pop_back());
    drain("reset");
    apply_reset();
    lengths.delete();
    repeat (12)
      lengths.push_back(16);
    add_carrier(lengths, FAULT_NO_SOP);
    add_carrier('{32, 32, 0});
    finish_phase("reset", start_cycle);

    // long random run
    begin_phase("random", start_cycle);
    set_knobs(85, 10, 5, 3, 1'b1);
    rx_toggle_percent = 1;
    add_random_carriers(3000, 2, 15);
    finish_phase("random", start_cycle);

    $display("coverage: %0d carries, %0d closed by sop, %0d cut by eop, %0d eop overruns, %0d long lengths, %0d header-only, %0d bad car_bytes, %0d without sop, %0d cycles blocked by receive enable",
             cover_carries, cover_carry_at_sop, cover_carry_cut, cover_eop_overrun,
             cover_long_length, cover_header_only, cover_bad_bytes, cover_no_sop,
             cover_rx_blocked);
    if (cover_carries == 0 || cover_carry_at_sop == 0 || cover_carry_cut == 0 ||
        cover_eop_overrun == 0 || cover_long_length == 0 || cover_header_only == 0 ||
        cover_bad_bytes == 0 || cover_no_sop == 0 || cover_rx_blocked == 0)
      fail("a walk case was never reached");
    if (errors == 0)
      $display("PASS frontend_tb LANES=%0d: %0d lanes checked in %0d cycles", LANES,
               lanes_checked, cycle);
    else
      $error("FAIL frontend_tb LANES=%0d: %0d errors", LANES, errors);
    $finish;
  end

endmodule
