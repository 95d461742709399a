// Fabric slave and table bridge testbench

module ahb_bridge_tb;
  import nancy_dam_pkg::*;

  localparam int CLK_HALF = 500;
  localparam int HCLK_HALF = 1237;
  localparam int MAX_TRANSFERS = 65536;

  // illegal address and size pairs
  localparam logic [15:0] BAD_ADDR [12] = '{16'h0002, 16'h0000, 16'h2000, 16'h2004, 16'h2802,
                                            16'h3008, 16'h3004, 16'h3000, 16'h2800, 16'hfffc,
                                            16'h3002, 16'h4000};
  localparam logic [2:0]  BAD_SIZE [12] = '{3'd2, 3'd3, 3'd2, 3'd3, 3'd2, 3'd2,
                                            3'd3, 3'd1, 3'd0, 3'd2, 3'd2, 3'd2};

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_reset;
  logic fabric_reset;

  always #CLK_HALF clk = !clk;

  initial begin
    #317;
    forever #HCLK_HALF hclk = !hclk;
  end

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .test_mode (1'b0),
    .reset     (core_reset)
  );

  reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .reset_n_in(hresetn),
    .test_mode (1'b0),
    .reset     (fabric_reset)
  );

  // Bus
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic        hready;
  logic [63:0] hwdata = '0;
  logic [63:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Handshake and core side
  logic        rx_enable;
  logic        req;
  logic        req_write;
  logic [1:0]  req_table;
  logic [10:0] req_index;
  logic [1:0]  req_half;
  logic [63:0] req_wdata;
  logic        ack;
  logic        busy;
  logic        resp_error;
  logic [63:0] resp_rdata;
  logic        stall_out;
  logic        stall_random = 1'b0;
  logic        win_split;
  logic        tag_split;
  logic        win_split_random = 1'b0;
  logic        tag_split_random = 1'b0;
  logic        op_request;
  logic        op_insert;
  table_op_t   op_s1;
  table_op_t   op_s3;
  table_op_t   op_s4;
  logic [31:0] tag_rdata;
  logic [63:0] win_rdata;
  logic [63:0] cnt_rdata;
  logic [6:0]  unit_idle = 7'h7f;
  logic        drop_pulse = 1'b0;
  logic        core_idle;
  logic [15:0] drop_count_gray;

  ahb_slave u_ahb_slave (
    .hclk                 (hclk),
    .reset                (fabric_reset),
    .scan_en              (1'b0),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hready               (hready),
    .hwdata               (hwdata),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .rx_enable            (rx_enable),
    .req                  (req),
    .req_write            (req_write),
    .req_table            (req_table),
    .req_index            (req_index),
    .req_half             (req_half),
    .req_wdata            (req_wdata),
    .ack_async            (ack),
    .busy_async           (busy),
    .resp_error           (resp_error),
    .resp_rdata           (resp_rdata),
    .core_reset_async     (core_reset),
    .core_idle_async      (core_idle),
    .drop_count_gray_async(drop_count_gray)
  );

  table_bridge u_table_bridge (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (1'b0),
    .req_async      (req),
    .req_write      (req_write),
    .req_table      (req_table),
    .req_index      (req_index),
    .req_half       (req_half),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .busy           (busy),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata),
    .stall_out      (stall_out),
    .win_split      (win_split),
    .tag_split      (tag_split),
    .op_request     (op_request),
    .op_insert      (op_insert),
    .op_s1          (op_s1),
    .op_s3          (op_s3),
    .op_s4          (op_s4),
    .tag_rdata      (tag_rdata),
    .win_rdata      (win_rdata),
    .cnt_rdata      (cnt_rdata),
    .unit_idle      (unit_idle),
    .drop_pulse     (drop_pulse),
    .core_idle      (core_idle),
    .drop_count_gray(drop_count_gray)
  );

  // Stand-in pipeline: stage enables, bubble insertion and the three tables
  logic        load_s1;
  logic        load_s23;
  logic        load_s4;
  logic [31:0] tag_table [2048];
  logic [63:0] window_table [256];
  logic [63:0] counter_table [256];
  int          effects = 0;
  int          stall_percent = 0;
  int          split_percent = 0;
  int          stall_slot = 0;
  int          stall_cycles = 0;
  int          slot_stall_count = 0;

  assign tag_split = tag_split_random && !op_s1.valid;
  assign win_split = win_split_random && !op_s3.valid;
  assign load_s1   = !stall_out && !win_split && !tag_split;
  assign load_s23  = !stall_out && !win_split;
  assign load_s4   = !stall_out;
  assign op_insert = op_request && load_s1;
  assign cnt_rdata = op_s4.valid ? counter_table[op_s4.index[7:0]] : 'x;

  // Stall either at random or for a set time once the access reaches a slot
  logic slot_hold;

  assign slot_hold = slot_stall_count < stall_cycles &&
                     ((stall_slot == 1 && u_table_bridge.s1_valid_q) ||
                      (stall_slot == 3 && u_table_bridge.s3_valid_q) ||
                      (stall_slot == 4 && u_table_bridge.s4_valid_q) ||
                      (stall_slot == 9 && op_request));
  assign stall_out = stall_slot != 0 ? slot_hold : stall_random;

  always @(posedge clk) begin
    if (slot_hold)
      slot_stall_count <= slot_stall_count + 1;
    stall_random <= $urandom_range(0, 99) < stall_percent;
    tag_split_random <= $urandom_range(0, 99) < split_percent;
    win_split_random <= $urandom_range(0, 99) < split_percent;
  end

  // Apply the accesses where the pipeline would
  always @(posedge clk) begin
    if (op_s1.valid && load_s23 && op_s1.table_sel == TABLE_TAG) begin
      if (op_s1.write)
        tag_table[op_s1.index] <= op_s1.wdata[31:0];
      else
        tag_rdata <= tag_table[op_s1.index];
      effects++;
    end
    if (op_s3.valid && load_s4 && op_s3.table_sel == TABLE_WINDOW) begin
      if (op_s3.write)
        window_table[op_s3.index[7:0]] <= op_s3.wdata;
      else
        win_rdata <= window_table[op_s3.index[7:0]];
      effects++;
    end
    if (op_s4.valid && op_s4.table_sel == TABLE_COUNTER) begin
      if (!op_s4.write) begin
        effects++;
      end else if (load_s4) begin
        counter_table[op_s4.index[7:0]] <= {op_s4.half[1] ? op_s4.wdata[63:32] : cnt_rdata[63:32],
                                            op_s4.half[0] ? op_s4.wdata[31:0] : cnt_rdata[31:0]};
        effects++;
      end
    end
  end

  // Check the access slots and the bridge's answer time
  int clk_cycle = 0;
  int take_cycle = 0;
  int longest_answer = 0;
  int timeouts_seen = 0;

  // Check only once the first core reset has cleared the random start state
  bit core_started = 1'b0;

  initial begin
    repeat (20) @(posedge clk);
    core_started = 1'b1;
  end

  always @(posedge clk) begin
    clk_cycle++;
    if (core_started && core_reset === 1'b0)
      check(!(op_s1.valid && op_s3.valid) && !(op_s1.valid && op_s4.valid) &&
            !(op_s3.valid && op_s4.valid), "access in more than one slot");
    if (!core_reset && u_table_bridge.take)
      take_cycle = clk_cycle;
    if (!core_reset && u_table_bridge.active_q && (u_table_bridge.done || u_table_bridge.expire)) begin
      check(clk_cycle - take_cycle <= TABLE_TIMEOUT,
            $sformatf("access answered %0d cycles after it was taken", clk_cycle - take_cycle));
      if (clk_cycle - take_cycle > longest_answer)
        longest_answer = clk_cycle - take_cycle;
      if (u_table_bridge.expire) begin
        timeouts_seen++;
        check(clk_cycle - take_cycle == TABLE_TIMEOUT, "timeout not at the limit");
      end
    end
  end

  // Check that the dropped-flit count changes one bit at a time
  logic [15:0] gray_before = '0;

  always @(posedge clk) begin
    if (core_started && !core_reset)
      check($countones(drop_count_gray ^ gray_before) <= 1, "Gray count changed in more than one bit");
    gray_before = drop_count_gray;
  end

  // Check that the held access is stable while the core may sample it. The
  // window of a request closes when the core takes or refuses it, or when the
  // core is reset, because after its reset the core only refuses a request
  // that is still high. A new address phase may load the access after that.
  logic [79:0] held_before;
  logic [79:0] held_at_request;
  bit          hold_required = 1'b0;
  bit          request_before = 1'b0;
  bit          request_closed = 1'b0;

  always @(posedge clk) begin
    if (core_reset || u_table_bridge.take || u_table_bridge.refuse)
      request_closed = 1'b1;
    if (core_started && !core_reset && u_table_bridge.take)
      check({req_write, req_table, req_index, req_half, req_wdata} === held_at_request,
            "core took an access other than the one held at its request");
  end

  always @(posedge hclk) begin
    logic [79:0] held_now;
    bit          request_now;
    bit          reset_now;
    held_now    = {req_write, req_table, req_index, req_half, req_wdata};
    request_now = req;
    reset_now   = fabric_reset;
    if (core_started && hold_required)
      check(held_now === held_before, "held access changed during a fabric reset or a request");
    held_before = held_now;
    if (!request_now)
      request_closed = 1'b0;

    // Let a take at a coinciding clk edge close the window first, and note the
    // access as the request rises
    #1;
    hold_required = reset_now || (request_now && !request_closed);
    if (req && !request_before)
      held_at_request = {req_write, req_table, req_index, req_half, req_wdata};
    request_before = req;
  end

  // Bus master model: one address phase and one data phase in flight
  typedef struct {
    bit          select;
    bit          write;
    logic [15:0] addr;
    logic [2:0]  size;
    logic [63:0] wdata;
    int          stall;
    int          id;
  } transfer_t;

  transfer_t   pending [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_active = 1'b0;
  bit          data_active = 1'b0;
  int          next_id = 0;
  bit          result_done [MAX_TRANSFERS];
  bit          result_error [MAX_TRANSFERS];
  logic [63:0] result_rdata [MAX_TRANSFERS];
  int          result_waits [MAX_TRANSFERS];
  time         result_address_time [MAX_TRANSFERS];
  time         result_end_time [MAX_TRANSFERS];
  int          result_core_edges_before [MAX_TRANSFERS];
  int          result_core_edges [MAX_TRANSFERS];
  int          result_core_edges_next [MAX_TRANSFERS];
  int          result_fabric_edges [MAX_TRANSFERS];
  int          result_fabric_edges_next [MAX_TRANSFERS];
  bit          result_request_raised [MAX_TRANSFERS];
  int          waits = 0;
  int          other_stall = 0;
  int          core_edges = 0;
  int          core_edges_before = 0;
  int          fabric_edges = 0;
  bit          data_first_edge = 1'b0;
  bit          request_previous = 1'b0;
  bit          previous_ready = 1'b1;
  bit          previous_resp = 1'b0;
  bit          data_ours = 1'b0;
  bit          abandon_on_reset = 1'b0;

  // Another slave drives hready low for the wait states of its data phase
  assign hready = data_ours ? hreadyout : other_stall == 0;

  always @(posedge hclk) begin
    bit ready_now;
    bit resp_now;
    bit request_now;
    logic [63:0] rdata_now;
    time edge_time;
    ready_now   = hready;
    resp_now    = hresp;
    rdata_now   = hrdata;
    request_now = req;
    edge_time   = $time;

    // Count the edges since each domain was last in reset
    core_edges_before = core_edges;
    core_edges   = core_reset ? 0 : core_edges + 1;
    fabric_edges = fabric_reset ? 0 : fabric_edges + 1;
    #1;

    // Note the resets one edge after the address phase and any new request
    if (data_active && data_first_edge) begin
      result_core_edges_next[data_phase.id]   = core_edges;
      result_fabric_edges_next[data_phase.id] = fabric_edges;
    end
    if (data_active && request_now && !request_previous)
      result_request_raised[data_phase.id] = 1'b1;
    request_previous = request_now;
    data_first_edge = 1'b0;

    // Close the data phase
    if (data_active && ready_now) begin
      if (data_phase.select && resp_now)
        check(!previous_ready && previous_resp, "ERROR response without its first cycle");
      result_done[data_phase.id]     = 1'b1;
      result_error[data_phase.id]    = data_phase.select && resp_now;
      result_rdata[data_phase.id]    = rdata_now;
      result_waits[data_phase.id]    = waits;
      result_end_time[data_phase.id] = edge_time;
    end
    if (data_active && data_ours && !ready_now)
      waits++;
    else
      waits = 0;
    previous_ready = !data_ours || ready_now;
    previous_resp  = data_ours && resp_now;

    // Abandon both phases when the bus itself is reset
    if (abandon_on_reset && !hresetn) begin
      if (data_active) begin
        result_done[data_phase.id]  = 1'b1;
        result_error[data_phase.id] = 1'b1;
      end
      if (address_active) begin
        result_done[address_phase.id]  = 1'b1;
        result_error[address_phase.id] = 1'b1;
      end
      data_active    = 1'b0;
      address_active = 1'b0;
      ready_now      = 1'b0;
      other_stall    = 0;
    end

    // Move the address phase into the data phase
    if (ready_now) begin
      if (address_active) begin
        result_address_time[address_phase.id] = edge_time;
        result_core_edges_before[address_phase.id] = core_edges_before;
        result_core_edges[address_phase.id]    = core_edges;
        result_fabric_edges[address_phase.id]  = fabric_edges;
      end
      data_active     = address_active;
      data_phase      = address_phase;
      address_active  = 1'b0;
      data_first_edge = 1'b1;
      other_stall     = data_active && !data_phase.select ? data_phase.stall : 0;
    end else if (other_stall > 0) begin
      other_stall--;
    end
    if (!address_active && pending.size() > 0) begin
      address_phase  = pending.pop_front();
      address_active = 1'b1;
    end

    // Drive the bus
    data_ours = data_active && data_phase.select;
    hsel   = address_active && address_phase.select;
    htrans = address_active ? 2'b10 : 2'b00;
    haddr  = address_active ? address_phase.addr : 16'hxxxx;
    hwrite = address_active && address_phase.write;
    hsize  = address_active ? address_phase.size : 3'bxxx;
    hwdata = data_active && data_phase.write ? data_phase.wdata : 64'hxxxx_xxxx_xxxx_xxxx;
  end

  function automatic int submit(input bit select, input bit write, input logic [15:0] addr,
                                input logic [2:0] size, input logic [63:0] wdata);
    transfer_t transfer;
    transfer.select = select;
    transfer.write  = write;
    transfer.addr   = addr;
    transfer.size   = size;
    transfer.wdata  = wdata;
    transfer.stall  = 0;
    transfer.id     = next_id;
    result_done[next_id]         = 1'b0;
    result_request_raised[next_id] = 1'b0;
    next_id++;
    pending.push_back(transfer);
    return transfer.id;
  endfunction

  // Offer a transfer to another slave, which adds wait states of its own
  function automatic int submit_other(input int stall);
    int id;
    id = submit(1'b0, 1'b0, 16'h1234, 3'd2, '0);
    pending[$].stall = stall;
    return id;
  endfunction

  // Wait for a transfer. A bus that stays held ends the run, because no later
  // transfer could be offered.
  localparam int HANG_CYCLES = 4000;

  task automatic wait_done(input int id);
    int cycles;
    cycles = 0;
    while (!result_done[id]) begin
      @(posedge hclk);
      cycles++;
      if (cycles == HANG_CYCLES) begin
        check(1'b0, $sformatf("transfer %0d still open after %0d hclk cycles", id, HANG_CYCLES));
        $fatal(1, "ahb_bridge_tb: FAIL, bus held");
      end
    end
  endtask

  function automatic string response_name(input bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic wait_done_within(input int id, input int cycles);
    for (int cycle = 0; cycle < cycles && !result_done[id]; cycle++)
      @(posedge hclk);
  endtask

  task automatic transfer(input bit write, input logic [15:0] addr, input logic [2:0] size,
                          input logic [63:0] wdata, output bit error, output logic [63:0] rdata,
                          output int wait_states);
    int id;
    id = submit(1'b1, write, addr, size, wdata);
    wait_done(id);
    error = result_error[id];
    rdata = result_rdata[id];
    wait_states = result_waits[id];
  endtask

  // Software's view of the tables
  logic [31:0] tag_shadow [2048];
  logic [63:0] window_shadow [256];
  logic [63:0] counter_shadow [256];

  function automatic bit is_table(input logic [15:0] addr);
    return addr < 16'h3000;
  endfunction

  // Apply or check a finished table transfer against the shadow tables.
  // uncertain marks transfers that a reset may or may not have let through.
  task automatic settle_table(input int id, input bit write, input logic [15:0] addr,
                              input logic [2:0] size, input logic [63:0] wdata,
                              input bit uncertain, input string label);
    logic [63:0] rdata;
    int entry;
    rdata = result_rdata[id];
    if (addr < 16'h2000) begin
      entry = int'(addr[12:2]);
      if (result_error[id]) begin
        if (uncertain)
          tag_shadow[entry] = tag_table[entry];
        else
          check(tag_table[entry] === tag_shadow[entry], {label, ": refused tag write took effect"});
      end else if (write) begin
        tag_shadow[entry] = addr[2] ? wdata[63:32] : wdata[31:0];
        check(tag_table[entry] === tag_shadow[entry], {label, ": tag write lost"});
      end else begin
        check((addr[2] ? rdata[63:32] : rdata[31:0]) === tag_shadow[entry],
              $sformatf("%s: tag read %h at %h, expected %h", label, rdata, addr, tag_shadow[entry]));
      end
    end else if (addr < 16'h2800) begin
      entry = int'(addr[10:3]);
      if (result_error[id]) begin
        if (uncertain)
          window_shadow[entry] = window_table[entry];
        else
          check(window_table[entry] === window_shadow[entry], {label, ": refused window write took effect"});
      end else if (write) begin
        window_shadow[entry] = wdata;
        check(window_table[entry] === window_shadow[entry], {label, ": window write lost"});
      end else begin
        check(rdata === window_shadow[entry],
              $sformatf("%s: window read %h at %h, expected %h", label, rdata, addr, window_shadow[entry]));
      end
    end else begin
      entry = int'(addr[10:3]);
      if (result_error[id]) begin
        if (uncertain)
          counter_shadow[entry] = counter_table[entry];
        else
          check(counter_table[entry] === counter_shadow[entry], {label, ": refused counter write took effect"});
      end else if (write) begin
        if (size == 3'd3)
          counter_shadow[entry] = wdata;
        else if (addr[2])
          counter_shadow[entry][63:32] = wdata[63:32];
        else
          counter_shadow[entry][31:0] = wdata[31:0];
        check(counter_table[entry] === counter_shadow[entry], {label, ": counter write lost"});
      end else if (size == 3'd3) begin
        check(rdata === counter_shadow[entry],
              $sformatf("%s: counter read %h, expected %h", label, rdata, counter_shadow[entry]));
      end else if (addr[2]) begin
        check(rdata[63:32] === counter_shadow[entry][63:32], {label, ": threshold read on the wrong lane"});
      end else begin
        check(rdata[31:0] === counter_shadow[entry][31:0], {label, ": count read on the wrong lane"});
      end
    end
  endtask

  // Pick a random legal table transfer
  task automatic random_table(output bit write, output logic [15:0] addr, output logic [2:0] size,
                              output logic [63:0] wdata);
    int kind;
    kind  = $urandom_range(0, 3);
    write = $urandom_range(0, 1);
    wdata = {$urandom(), $urandom()};
    case (kind)
      0: begin
        addr = 16'($urandom_range(0, 16'h1fff)) & 16'hfffc;
        size = 3'd2;
      end
      1: begin
        addr = 16'h2000 | (16'($urandom_range(0, 255)) << 3);
        size = 3'd3;
      end
      2: begin
        addr = 16'h2800 | (16'($urandom_range(0, 255)) << 3);
        size = 3'd3;
      end
      default: begin
        addr = 16'h2800 | (16'($urandom_range(0, 255)) << 3) | (16'($urandom_range(0, 1)) << 2);
        size = 3'd2;
      end
    endcase
  endtask

  // Run a batch of back-to-back transfers and check each one
  task automatic run_batch(input int count, input int register_percent, input bit expect_okay,
                           input string label);
    int          ids [];
    bit          writes [];
    logic [15:0] addrs [];
    logic [2:0]  sizes [];
    logic [63:0] datas [];
    ids    = new[count];
    writes = new[count];
    addrs  = new[count];
    sizes  = new[count];
    datas  = new[count];
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(0, 99) < register_percent) begin
        writes[index] = 1'b0;
        addrs[index]  = $urandom_range(0, 1) ? 16'h3000 : 16'h3004;
        sizes[index]  = 3'd2;
        datas[index]  = '0;
      end else begin
        random_table(writes[index], addrs[index], sizes[index], datas[index]);
      end
      ids[index] = submit(1'b1, writes[index], addrs[index], sizes[index], datas[index]);
      if ($urandom_range(0, 3) == 0)
        void'(submit(1'b0, 1'b0, 16'h1234, 3'd2, '0));
    end
    for (int index = 0; index < count; index++) begin
      wait_done(ids[index]);
      if (!is_table(addrs[index])) begin
        check(!result_error[ids[index]] && result_waits[ids[index]] == 0,
              {label, ": register read not zero-wait OKAY"});
      end else begin
        if (expect_okay)
          check(!result_error[ids[index]], $sformatf("%s: table transfer %h ended with ERROR",
                                                     label, addrs[index]));
        settle_table(ids[index], writes[index], addrs[index], sizes[index], datas[index], 1'b0, label);
      end
    end
  endtask

  // Load every table entry through the bus
  task automatic fill_tables();
    bit          error;
    logic [63:0] rdata;
    int          wait_states;
    int          ids [$];
    for (int entry = 0; entry < 2048; entry++) begin
      tag_shadow[entry] = $urandom();
      ids.push_back(submit(1'b1, 1'b1, 16'(entry << 2), 3'd2,
                           {tag_shadow[entry], tag_shadow[entry]}));
    end
    for (int entry = 0; entry < 256; entry++) begin
      window_shadow[entry]  = {$urandom(), $urandom()};
      counter_shadow[entry] = {$urandom(), $urandom()};
      ids.push_back(submit(1'b1, 1'b1, 16'h2000 | 16'(entry << 3), 3'd3, window_shadow[entry]));
      ids.push_back(submit(1'b1, 1'b1, 16'h2800 | 16'(entry << 3), 3'd3, counter_shadow[entry]));
    end
    foreach (ids[index]) begin
      wait_done(ids[index]);
      check(!result_error[ids[index]], "table fill ended with ERROR");
    end
    for (int entry = 0; entry < 2048; entry++)
      check(tag_table[entry] === tag_shadow[entry], "tag fill mismatch");
    for (int entry = 0; entry < 256; entry++)
      check(window_table[entry] === window_shadow[entry] && counter_table[entry] === counter_shadow[entry],
            "window or counter fill mismatch");
  endtask

  task automatic read_status(output logic [31:0] status);
    bit          error;
    logic [63:0] rdata;
    int          wait_states;
    transfer(1'b0, 16'h3004, 3'd2, '0, error, rdata, wait_states);
    check(!error && wait_states == 0, "status read not zero-wait OKAY");
    status = rdata[63:32];
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #100;
    rst_n = 1'b1;
  endtask

  task automatic wait_quiet();
    repeat (20) @(posedge hclk);
  endtask

  // Hold hresetn low for four hclk cycles. The fabric side leaves reset at the
  // second hclk edge after this returns, so a transfer submitted at once has
  // its address phase at the last edge in reset.
  task automatic fabric_reset_pulse();
    @(posedge hclk);
    #100;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #100;
    hresetn = 1'b1;
  endtask

  // A table transfer offered to a core in reset waits three hclk cycles for
  // the synchronized reset level, then ends with a two-cycle ERROR. One that
  // the core holds ends within five hclk cycles of the reset's start: up to
  // one to the first edge, one through the synchronizer, one to leave the
  // wait and the two ERROR cycles.
  localparam int HCLK_PERIOD = 2 * HCLK_HALF;
  localparam int REFUSAL_CYCLES = 5;
  localparam int CUT_CYCLES = 5;

  task automatic check_refused_in_reset(input int id, input string label);
    check(result_error[id] && result_waits[id] == REFUSAL_CYCLES - 1,
          $sformatf("%s: data phase of %0d hclk cycles ended with %s, expected ERROR in %0d",
                    label, result_waits[id] + 1, response_name(result_error[id]), REFUSAL_CYCLES));
    check(!result_request_raised[id], {label, ": request raised to a core in reset"});
  endtask

  // Check a table transfer offered around the end of a core reset. One whose
  // address phase comes after the reset is served, and one that finds the
  // core in reset from an hclk cycle before it to one after it is refused
  // with no effect. Between the two either answer is allowed, but an ERROR
  // must have had no effect. A reset that began just before the address
  // phase may cut the transfer instead.
  int around_reset [5] = '{0, 0, 0, 0, 0};

  task automatic check_transfer_at_reset_end(input int id, input bit write, input logic [15:0] addr,
                                             input logic [2:0] size, input logic [63:0] wdata,
                                             input string label);
    if (result_core_edges[id] > 0) begin
      around_reset[result_core_edges[id] == 1 ? 2 : 3]++;
      check(!result_error[id], $sformatf("%s: transfer at the hclk edge %0d after a core reset refused",
                                         label, result_core_edges[id]));
    end else if (result_core_edges_before[id] > 0) begin
      around_reset[4]++;
      settle_table(id, write, addr, size, wdata, 1'b1, label);
      return;
    end else if (result_core_edges_next[id] == 0) begin
      around_reset[0]++;
      check_refused_in_reset(id, label);
    end else begin
      around_reset[1]++;
      if (result_error[id]) begin
        check(result_waits[id] < REFUSAL_CYCLES, {label, ": refusal at the end of a core reset too late"});
        check(!result_request_raised[id], {label, ": request raised to a core in reset"});
      end
    end
    settle_table(id, write, addr, size, wdata, 1'b0, label);
  endtask

  // Tests
  bit          error;
  logic [63:0] rdata;
  int          wait_states;
  logic [31:0] status;
  int          drops;
  int          id;
  int          follow_id;
  bit          old_write;
  logic [15:0] old_addr;
  logic [2:0]  old_size;
  logic [63:0] old_wdata;
  int          effects_before;
  int          refused = 0;
  int          late_answers = 0;
  int          other_id;
  logic [31:0] status_before;
  string       label;
  bit          second_write;
  logic [15:0] second_addr;
  logic [2:0]  second_size;
  logic [63:0] second_wdata;

  // Note when each core reset begins
  time core_reset_start = 0;

  always @(posedge core_reset)
    core_reset_start = $time;

  // Count the cycles in which a waiting transfer meets a request that is still
  // high from a transfer cut by a core reset, with nothing else holding it
  int old_request_met = 0;
  int takes = 0;
  int early_cuts = 0;

  always @(posedge clk) begin
    if (!core_reset && u_table_bridge.take)
      takes++;
  end

  always @(posedge hclk) begin
    if (u_ahb_slave.phase_q == u_ahb_slave.PHASE_TABLE_ISSUE && u_ahb_slave.req &&
        !u_ahb_slave.busy_sync && !u_ahb_slave.ack_sync && !u_ahb_slave.core_reset_sync)
      old_request_met++;
  end

  initial begin
    $display("ahb_bridge_tb: start");

    // Release both resets
    repeat (10) @(posedge clk);
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);

    // Registers with no wait state
    read_status(status);
    check(status[0] == 1'b0 && status[1] == 1'b1 && status[2] == 1'b1,
          $sformatf("status after reset %h", status));
    transfer(1'b1, 16'h3004, 3'd2, 64'h0000_0002_0000_0000, error, rdata, wait_states);
    check(!error && wait_states == 0, "status write not zero-wait OKAY");
    read_status(status);
    check(status[1] == 1'b0, "status bit 1 not cleared");
    transfer(1'b1, 16'h3000, 3'd2, 64'hffff_ffff_0000_0001, error, rdata, wait_states);
    check(!error && wait_states == 0 && rx_enable, "control write");
    transfer(1'b0, 16'h3000, 3'd3, '0, error, rdata, wait_states);
    check(!error && wait_states == 0 && rdata[31:0] == 32'd1 && rdata[34:32] == 3'b100,
          $sformatf("64-bit control read %h", rdata));
    transfer(1'b1, 16'h3000, 3'd3, 64'h0000_0002_0000_0000, error, rdata, wait_states);
    check(!error && !rx_enable, "64-bit control write");

    // Back-to-back register writes then reads
    id = submit(1'b1, 1'b1, 16'h3000, 3'd2, 64'h1);
    follow_id = submit(1'b1, 1'b0, 16'h3000, 3'd2, '0);
    wait_done(follow_id);
    check(result_rdata[follow_id][0] == 1'b1 && result_waits[follow_id] == 0,
          "read right after a control write misses the write");
    id = submit(1'b1, 1'b1, 16'h3000, 3'd2, 64'h0);
    wait_done(id);
    $display("ahb_bridge_tb: registers done");

    // Refuse illegal transfers in two cycles
    for (int index = 0; index < 12; index++) begin
      effects_before = effects;
      transfer(index % 2 == 0, BAD_ADDR[index], BAD_SIZE[index], 64'hffff_ffff_ffff_ffff,
               error, rdata, wait_states);
      check(error && wait_states == 1, $sformatf("address %h size %0d not refused in two cycles",
                                                 BAD_ADDR[index], BAD_SIZE[index]));
      check(effects == effects_before && !rx_enable, "refused transfer had an effect");
    end
    $display("ahb_bridge_tb: error responses done");

    // Fill the tables and run traffic
    fill_tables();
    $display("ahb_bridge_tb: tables filled");
    stall_percent = 20;
    run_batch(400, 0, 1'b1, "random tables");
    run_batch(400, 30, 1'b1, "tables and registers");
    stall_percent = 60;
    split_percent = 20;
    run_batch(400, 10, 1'b1, "heavy stalls");
    stall_percent = 0;
    split_percent = 0;
    run_batch(400, 10, 1'b1, "no stalls");
    $display("ahb_bridge_tb: table traffic done, longest answer %0d cycles", longest_answer);

    // Hold each slot for a range of times around the timeout
    for (int slot = 1; slot <= 9; slot++) begin
      if (slot != 1 && slot != 3 && slot != 4 && slot != 9)
        continue;
      for (int length = 0; length < 80; length += (length < 50 ? 10 : 1)) begin
        random_table(old_write, old_addr, old_size, old_wdata);
        if (slot == 3) begin
          old_addr = 16'h2000 | (old_addr & 16'h07f8);
          old_size = 3'd3;
        end
        if (slot == 4) begin
          old_write = 1'b1;
          old_addr = 16'h2800 | (old_addr & 16'h07f8);
          old_size = 3'd3;
        end
        stall_slot = slot;
        stall_cycles = length;
        slot_stall_count = 0;
        id = submit(1'b1, old_write, old_addr, old_size, old_wdata);
        wait_done(id);
        if (length <= 50)
          check(!result_error[id], $sformatf("slot %0d held %0d cycles ended with ERROR", slot, length));
        if (length >= TABLE_TIMEOUT)
          check(result_error[id], $sformatf("slot %0d held %0d cycles did not time out", slot, length));
        settle_table(id, old_write, old_addr, old_size, old_wdata, 1'b0, "timeout sweep");
        stall_slot = 0;
      end
    end
    $display("ahb_bridge_tb: timeout sweep done, %0d timeouts", timeouts_seen);

    // Count dropped flits
    drops = 0;
    for (int cycle = 0; cycle < 70000; cycle++) begin
      @(posedge clk);
      #100;
      drop_pulse = $urandom_range(0, 1);
      drops += drop_pulse;
    end
    @(posedge clk);
    #100;
    drop_pulse = 1'b0;
    wait_quiet();
    read_status(status);
    check(status[31:16] == 16'(drops), $sformatf("drop count %0d, expected %0d", status[31:16], drops % 65536));
    unit_idle = 7'h7e;
    wait_quiet();
    read_status(status);
    check(status[2] == 1'b0, "idle with a busy unit");
    unit_idle = 7'h7f;
    wait_quiet();
    read_status(status);
    check(status[2] == 1'b1, "not idle");
    $display("ahb_bridge_tb: status sources done");

    // Reset the core alone
    core_reset_pulse(8);
    repeat (2) @(posedge clk);
    wait_quiet();
    read_status(status);
    check(status[31:16] == 16'd0 && status[1] == 1'b1, $sformatf("status after a core reset %h", status));
    transfer(1'b1, 16'h3004, 3'd2, 64'h0000_0002_0000_0000, error, rdata, wait_states);

    // Serve a transfer 0 to 6 hclk cycles after a core reset
    for (int offset = 0; offset <= 6; offset++) begin
      random_table(old_write, old_addr, old_size, old_wdata);
      core_reset_pulse(8);
      @(negedge core_reset);
      repeat (offset) @(posedge hclk);
      id = submit(1'b1, old_write, old_addr, old_size, old_wdata);
      wait_done(id);
      check(!result_error[id], $sformatf("transfer %0d hclk cycles after a core reset refused", offset));
      settle_table(id, old_write, old_addr, old_size, old_wdata, 1'b0, "after core reset");
    end

    // Reset the core at every cycle of a transfer
    stall_percent = 30;
    for (int offset = 0; offset < 40; offset++) begin
      random_table(old_write, old_addr, old_size, old_wdata);
      id = submit(1'b1, old_write, old_addr, old_size, old_wdata);
      repeat (offset) @(posedge clk);
      core_reset_pulse(8);
      wait_done(id);
      settle_table(id, old_write, old_addr, old_size, old_wdata, 1'b1, "core reset");
      refused += result_error[id];
      run_batch(3, 0, 1'b1, "after core reset");
    end

    check(refused > 0, "no transfer was cut by a core reset");
    $display("ahb_bridge_tb: %0d of 40 transfers cut by a core reset were refused", refused);

    // Pass a transfer to a core held in reset
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    wait_quiet();
    read_status(status);
    check(status[0] == 1'b1, "core in reset not shown");
    random_table(old_write, old_addr, old_size, old_wdata);
    effects_before = effects;
    id = submit(1'b1, old_write, old_addr, old_size, old_wdata);
    wait_done_within(id, 40);
    check(result_done[id], "transfer to a core in reset waited for the reset to end");
    rst_n = 1'b1;
    wait_done(id);
    check_refused_in_reset(id, "core in reset");
    check(effects == effects_before, "transfer to a core in reset had an effect");
    settle_table(id, old_write, old_addr, old_size, old_wdata, 1'b0, "core in reset");
    run_batch(3, 0, 1'b1, "after core reset");
    $display("ahb_bridge_tb: core resets done");

    // Refuse a tag read, then a counter write, offered 100 cycles into a core
    // reset of 2,000 cycles
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) begin
        old_write = 1'b0;
        old_addr  = 16'($urandom_range(0, 2047)) << 2;
        old_size  = 3'd2;
        old_wdata = '0;
        label     = "tag read in a long core reset";
      end else begin
        old_write = 1'b1;
        old_addr  = 16'h2800 | (16'($urandom_range(0, 255)) << 3);
        old_size  = 3'd3;
        old_wdata = ~counter_shadow[old_addr[10:3]];
        label     = "counter write in a long core reset";
      end
      fork
        core_reset_pulse(2000);
        begin
          repeat (101) @(posedge clk);
          effects_before = effects;
          id = submit(1'b1, old_write, old_addr, old_size, old_wdata);
          wait_done(id);
          check(core_reset === 1'b1, {label, ": bus held until the core reset ended"});
          check_refused_in_reset(id, label);
          check(effects == effects_before, {label, ": transfer had an effect"});
        end
      join
      repeat (2) @(posedge clk);
      wait_quiet();

      // Read the entry back
      settle_table(id, old_write, old_addr, old_size, old_wdata, 1'b0, label);
      follow_id = submit(1'b1, 1'b0, old_addr, old_size, '0);
      wait_done(follow_id);
      check(!result_error[follow_id], {label, ": read back ended with ERROR"});
      settle_table(follow_id, 1'b0, old_addr, old_size, '0, 1'b0, {label, ", read back"});
    end
    $display("ahb_bridge_tb: transfers in a long core reset done");

    // Offer a transfer at each hclk cycle around the end of a core reset
    for (int shift = 0; shift < 24; shift++) begin
      random_table(old_write, old_addr, old_size, old_wdata);
      fork
        core_reset_pulse(40);
        begin
          repeat (34 + shift / 2) @(posedge clk);
          #100;
          if (shift % 2 == 1)
            #500;
          id = submit(1'b1, old_write, old_addr, old_size, old_wdata);
          wait_done(id);
        end
      join
      check_transfer_at_reset_end(id, old_write, old_addr, old_size, old_wdata, "end of a core reset");
      wait_quiet();
    end
    check(around_reset[0] > 0 && around_reset[1] > 0 && around_reset[2] > 0 && around_reset[3] > 0,
          $sformatf("end of a core reset: address phases not spread, %0d %0d %0d %0d",
                    around_reset[0], around_reset[1], around_reset[2], around_reset[3]));
    $display("ahb_bridge_tb: end of a core reset done, %0d in reset, %0d at the last edge in reset, %0d at the first edge after, %0d later",
             around_reset[0], around_reset[1], around_reset[2], around_reset[3]);

    // Cut a transfer that the core holds with a short core reset, then offer
    // another as the reset ends, while the old request is still high
    for (int length = 8; length <= 13; length++) begin
      for (int delay = 0; delay < 4; delay++) begin
        random_table(old_write, old_addr, old_size, old_wdata);
        random_table(second_write, second_addr, second_size, second_wdata);
        stall_slot = 9;
        stall_cycles = 1_000_000;
        slot_stall_count = 0;
        id = submit(1'b1, old_write, old_addr, old_size, old_wdata);
        wait (req === 1'b1);
        repeat (delay) @(posedge clk);
        @(posedge clk);
        #100;
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        stall_slot = 0;
        repeat (length - 2) @(posedge clk);
        #100;
        rst_n = 1'b1;
        @(negedge core_reset);
        repeat (delay % 2) @(posedge hclk);
        follow_id = submit(1'b1, second_write, second_addr, second_size, second_wdata);

        wait_done(id);
        check(result_error[id] && result_end_time[id] - core_reset_start <= CUT_CYCLES * HCLK_PERIOD,
              $sformatf("transfer cut by a core reset of %0d cycles ended with %s %0t ps after the reset began, expected ERROR within %0d ps",
                        length, response_name(result_error[id]), result_end_time[id] - core_reset_start,
                        CUT_CYCLES * HCLK_PERIOD));
        settle_table(id, old_write, old_addr, old_size, old_wdata, 1'b1, "cut by a core reset");
        wait_done(follow_id);
        check_transfer_at_reset_end(follow_id, second_write, second_addr, second_size, second_wdata,
                                    "after a transfer cut by a core reset");
        wait_quiet();
      end
    end

    // Start a core reset of 13 cycles as a transfer is passed to the core,
    // and queue another right behind it, so that it is offered while the
    // core is still in reset and the old request is still high. The bubble
    // is held so that only the reset can end the first one.
    for (int start = 0; start < 8; start++) begin
      int  takes_before;
      time window_start;
      random_table(old_write, old_addr, old_size, old_wdata);
      random_table(second_write, second_addr, second_size, second_wdata);
      stall_slot = 9;
      stall_cycles = 1_000_000;
      slot_stall_count = 0;
      takes_before = takes;
      id        = submit(1'b1, old_write, old_addr, old_size, old_wdata);
      follow_id = submit(1'b1, second_write, second_addr, second_size, second_wdata);
      repeat (start) @(posedge clk);
      #100;
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      stall_slot = 0;
      repeat (11) @(posedge clk);
      #100;
      rst_n = 1'b1;

      wait_done(id);
      window_start = result_address_time[id] > core_reset_start ? result_address_time[id] : core_reset_start;
      check(result_error[id] && result_end_time[id] - window_start <= CUT_CYCLES * HCLK_PERIOD,
            $sformatf("transfer cut as it was passed to the core ended with %s %0t ps after the reset began",
                      response_name(result_error[id]), result_end_time[id] - core_reset_start));
      settle_table(id, old_write, old_addr, old_size, old_wdata, 1'b1, "reset as a transfer is passed");
      early_cuts += result_request_raised[id] && takes == takes_before;
      wait_done(follow_id);
      check_transfer_at_reset_end(follow_id, second_write, second_addr, second_size, second_wdata,
                                  "behind a transfer cut by a core reset");
      wait_quiet();
    end
    check(early_cuts > 0, "no request was cut by a core reset before the core took it");
    check(old_request_met > 0, "no transfer met the request of a transfer cut by a core reset");
    $display("ahb_bridge_tb: transfers cut by a short core reset done, %0d requests cut before the take, old request met in %0d cycles",
             early_cuts, old_request_met);

    // Reset the fabric side at every cycle of a transfer, then start a new one at
    // once. Two of the three sweeps hold the access for 20 cycles before its
    // bubble is inserted, so that the core answers well after the reset, and the
    // last one also resets the master, which abandons its data phase.
    for (int offset = 0; offset < 144; offset++) begin
      logic [15:0] follow_addr;
      logic [15:0] junk_addr;
      int          junk_id;
      stall_percent = 40;
      stall_slot = offset % 3 == 0 ? 0 : 9;
      abandon_on_reset = offset % 3 == 2;
      stall_cycles = 20;
      slot_stall_count = 0;
      random_table(old_write, old_addr, old_size, old_wdata);
      transfer(1'b1, 16'h3000, 3'd2, 64'h1, error, rdata, wait_states);
      id = submit(1'b1, old_write, old_addr, old_size, old_wdata);
      repeat (offset / 3) @(posedge hclk);
      #100;
      hresetn = 1'b0;
      repeat (4) @(posedge hclk);
      #100;
      hresetn = 1'b1;

      // Offer a write while the slave is still in reset; it must be refused
      if (abandon_on_reset) begin
        junk_addr = old_addr ^ (old_addr < 16'h2000 ? 16'h0020 : 16'h0010);
        junk_id = submit(1'b1, 1'b1, junk_addr, old_size, {$urandom(), $urandom()});
      end
      @(negedge fabric_reset);
      check(!rx_enable, "fabric reset did not clear receive enable");
      late_answers += u_table_bridge.active_q;

      // Read another entry of the same table so that a stale answer shows
      follow_addr = old_addr ^ (old_addr < 16'h2000 ? 16'h0010 : 16'h0008);
      follow_id = submit(1'b1, 1'b0, follow_addr, old_size, '0);
      wait_done(id);
      wait_done(follow_id);
      check(!result_error[follow_id],
            $sformatf("transfer after a fabric reset at cycle %0d ended with ERROR", offset));
      settle_table(follow_id, 1'b0, follow_addr, old_size, '0, 1'b0, "after fabric reset");
      settle_table(id, old_write, old_addr, old_size, old_wdata, 1'b1, "fabric reset");
      if (abandon_on_reset) begin
        wait_done(junk_id);
        check(result_error[junk_id], "transfer offered during a fabric reset not refused");
        settle_table(junk_id, 1'b1, junk_addr, old_size, '0, 1'b0, "offered in reset");
      end
      read_status(status);
      check(status[1] == 1'b0, "fabric reset left status bit 1");
      stall_slot = 0;
      abandon_on_reset = 1'b0;
      run_batch(3, 0, 1'b1, "after fabric reset");
    end
    check(late_answers > 0, "no access was still in the core when a fabric reset ended");
    $display("ahb_bridge_tb: fabric resets done, %0d answers arrived after the release", late_answers);

    // Release the fabric reset while another slave's data phase waits. Its
    // address phase comes at the last edge in reset, and the status read and
    // control write that follow must be served with no wait state.
    wait_quiet();
    transfer(1'b1, 16'h3000, 3'd2, 64'h0, error, rdata, wait_states);
    read_status(status_before);
    fabric_reset_pulse();
    other_id  = submit_other(1);
    id        = submit(1'b1, 1'b0, 16'h3004, 3'd2, '0);
    follow_id = submit(1'b1, 1'b1, 16'h3000, 3'd2, 64'h1);
    wait_done(follow_id);
    check(result_fabric_edges[other_id] == 0 && result_fabric_edges_next[other_id] == 1,
          "other slave's address phase not at the last edge of the fabric reset");
    check(!result_error[id] && result_waits[id] == 0,
          "status read after another slave's wait state at a fabric reset release not zero-wait OKAY");
    check(result_rdata[id][63:32] === (status_before & ~32'h2),
          $sformatf("status read after another slave's wait state %h, expected %h",
                    result_rdata[id][63:32], status_before & ~32'h2));
    check(!result_error[follow_id] && result_waits[follow_id] == 0 && rx_enable,
          "control write after another slave's wait state at a fabric reset release lost");

    // End a data phase of this slave opened at the last edge in reset
    fabric_reset_pulse();
    id        = submit(1'b1, 1'b1, 16'h3000, 3'd2, 64'h1);
    follow_id = submit(1'b1, 1'b0, 16'h3004, 3'd2, '0);
    wait_done(follow_id);
    check(result_fabric_edges[id] == 0 && result_fabric_edges_next[id] == 1,
          "own address phase not at the last edge of the fabric reset");
    check(result_error[id] && !rx_enable, "data phase open across a fabric reset release not refused");
    check(!result_error[follow_id] && result_waits[follow_id] == 0,
          "status read after a refused data phase not zero-wait OKAY");
    $display("ahb_bridge_tb: data phases across a fabric reset release done");

    // Read the core's state in the first cycle after a fabric reset, once
    // with five flits dropped and once with the core held in reset
    core_reset_pulse(8);
    repeat (2) @(posedge clk);
    wait_quiet();
    transfer(1'b1, 16'h3004, 3'd2, 64'h0000_0002_0000_0000, error, rdata, wait_states);
    repeat (5) begin
      @(posedge clk);
      #100;
      drop_pulse = 1'b1;
      @(posedge clk);
      #100;
      drop_pulse = 1'b0;
    end
    wait_quiet();
    read_status(status);
    check(status === 32'h0005_0004, $sformatf("status before the fabric reset %h, expected 00050004", status));
    fabric_reset_pulse();
    @(posedge hclk);
    #100;
    id = submit(1'b1, 1'b0, 16'h3004, 3'd2, '0);
    wait_done(id);
    check(result_fabric_edges[id] == 1, "status read not at the first edge after the fabric reset");
    check(!result_error[id] && result_waits[id] == 0 && result_rdata[id][63:32] === 32'h0005_0004,
          $sformatf("status in the first cycle after a fabric reset %h, expected 00050004",
                    result_rdata[id][63:32]));

    fork
      core_reset_pulse(60);
      begin
        repeat (11) @(posedge clk);
        fabric_reset_pulse();
        @(posedge hclk);
        #100;
        id = submit(1'b1, 1'b0, 16'h3004, 3'd2, '0);
        wait_done(id);
      end
    join
    check(result_fabric_edges[id] == 1 && result_core_edges[id] == 0,
          "status read not at the first edge after the fabric reset with the core in reset");
    check(!result_error[id] && result_waits[id] == 0 && result_rdata[id][63:32] === 32'h0000_0003,
          $sformatf("status in the first cycle after a fabric reset, core in reset, %h, expected 00000003",
                    result_rdata[id][63:32]));
    $display("ahb_bridge_tb: status after a fabric reset done");

    if (errors == 0)
      $display("ahb_bridge_tb: PASS");
    else
      $fatal(1, "ahb_bridge_tb: FAIL with %0d errors", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2_000_000_000;
    $fatal(1, "ahb_bridge_tb: time limit reached");
  end

endmodule
