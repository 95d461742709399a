// Nancy-DAM top-level testbench

`timescale 1ns/1ps

module nancy_dam_tb #(
  // A domain is in reset from the second edge after its reset falls until
  // the second edge after it rises, and its ports must stay quiet at the
  // edges in between. Raise the enter edge only to look past a design whose
  // ports are quiet one edge late.
  parameter int RESET_ENTER_EDGE = 2,
  parameter int RESET_LEAVE_EDGE = 2
);
  import nancy_dam_model_pkg::*;

  localparam int LANES = 2;

  localparam bit [1:0] IDLE = 2'd0, BUSY = 2'd1, NONSEQ = 2'd2;

  // Run options
  // The fabric period defaults to 2.5 core periods, which is the
  // specification's 2.5 ns at the 1.0 ns core period.
  function automatic real period_option();
    real period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  function automatic real hclk_period_option();
    real period = 2.5 * period_option();
    void'($value$plusargs("hclk_period_ns=%f", period));
    return period;
  endfunction

  // Split a period into whole picoseconds, so that the clock keeps its
  // period where half of it is not a whole picosecond (0.909 ns)
  function automatic real high_phase(real period);
    return $floor(period * 500.0 + 0.001) / 1000.0;
  endfunction

  string  test_name = "workload";
  int     seed = 1;
  real    clk_period = period_option();
  real    hclk_period = hclk_period_option();
  real    clk_high = high_phase(clk_period);
  real    hclk_high = high_phase(hclk_period);

  // Ports
  logic             clk = 0, hclk = 0;
  logic             rst_n = 0, hresetn = 0;
  logic             car_valid = 0, car_sop = 0, car_eop = 0;
  logic             car_ready;
  logic [511:0]     car_data = '0;
  logic [6:0]       car_bytes = '0;
  logic [LANES-1:0] wr_valid;
  logic             wr_ready = 0;
  logic [45*LANES-1:0]  wr_addr;
  logic [448*LANES-1:0] wr_data;
  logic [7*LANES-1:0]   wr_mask;
  logic             cpl_valid;
  logic             cpl_ready = 0;
  logic [63:0]      cpl_event;
  logic             hsel = 0, hwrite = 0;
  logic [15:0]      haddr = '0;
  logic [1:0]       htrans = IDLE;
  logic [2:0]       hsize = 3'd2;
  logic             hready;
  logic [63:0]      hwdata = '0;
  logic [63:0]      hrdata;
  logic             hreadyout, hresp;
  logic             scan_en = 0, test_mode = 0;
  logic [11:0]      scan_in = '0;
  logic [11:0]      scan_out;

  // The probe below flips car_valid inside the cycle, and the pin carries
  // the driver's value again before every clk edge.
  logic car_valid_flip = 0;
  wire  car_valid_pin = car_valid ^ car_valid_flip;

  nancy_dam dut (.*, .car_valid(car_valid_pin));

  // One-slave interconnect
  logic dphase_slave = 0;
  assign hready = dphase_slave ? hreadyout : 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // Clocks, starting off each other's edges
  // A fabric period that is not a simple fraction of the core period moves
  // the edges against each other, so that the crossings see every phase.
  initial begin
    #(0.5 * clk_period);
    forever begin
      clk = 1; #(clk_high);
      clk = 0; #(clk_period - clk_high);
    end
  end

  initial begin
    #(0.3 * clk_period);
    forever begin
      hclk = 1; #(hclk_high);
      hclk = 0; #(hclk_period - hclk_high);
    end
  end

  // Stop after a few errors, since the scoreboard has diverged by then
  int errors = 0;
  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors == 10) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  nd_model model = new();

  // Core domain state
  longint edge_number = 0;
  int     rst_low_edges = 0, rst_high_edges = 0;
  bit     core_in_reset = 0;
  bit     judge_core = 0;
  int     core_resets = 0;
  real    core_change_time = -1000.0;
  real    core_leave_time = -1000.0;
  bit     at_boundary = 1;
  real    last_flit_time = -1000.0;
  int     flits_accepted = 0;
  int     writes_accepted = 0;
  int     events_accepted = 0;
  int     crossings_seen = 0;
  real    outputs_due_since = -1.0;
  real    last_output_time = -1000.0;

  bit [LANES-1:0]       prev_wr_valid = '0;
  bit                   prev_wr_wait = 0;
  bit [45*LANES-1:0]    prev_wr_addr = '0;
  bit [448*LANES-1:0]   prev_wr_data = '0;
  bit [7*LANES-1:0]     prev_wr_mask = '0;
  bit                   prev_cpl_wait = 0;
  bit [63:0]            prev_cpl_event = '0;
  int                   accepted_idx = -1;

  bit     measure_latency = 0;
  int     latency_max = -1;
  int     latency_samples = 0;

  // Fabric-side view kept by the bench
  bit     enable_state = 0;
  real    enable_change_time = -1000.0;
  bit     was_reset = 0;
  bit     was_reset_known = 0;
  real    was_reset_time = -1000.0;

  // Carrier driver
  typedef struct {
    bit [511:0] data;
    bit         sop;
    bit         eop;
    bit [6:0]   bytes;
    int         gap;
  } flit_t;

  flit_t  flitq[$];
  int     gap_percent = 0;
  int     gap_left = 0;
  bit     car_hold = 0;

  // Ready drivers
  int     wr_ready_percent = 100;
  bit     wr_low_runs = 0;
  int     wr_low_left = 0;
  int     cpl_ready_percent = 100;
  bit     wr_stall = 0, cpl_stall = 0;

  // Core-side monitor

  function automatic void check_core_quiet();
    if (car_ready === 1'b1) fail("car_ready high while the core is in reset");
    if (wr_valid !== '0) fail("wr_valid high while the core is in reset");
    if (cpl_valid === 1'b1) fail("cpl_valid high while the core is in reset");
  endfunction

  function automatic void watch_east();
    string message;
    if (prev_wr_wait) begin
      if (wr_valid !== prev_wr_valid) fail($sformatf("wr_valid changed from %b to %b before wr_ready", prev_wr_valid, wr_valid));
      for (int l = 0; l < LANES; l++) begin
        if (!prev_wr_valid[l]) continue;
        if (wr_addr[45*l +: 45] !== prev_wr_addr[45*l +: 45] || wr_mask[7*l +: 7] !== prev_wr_mask[7*l +: 7])
          fail($sformatf("lane %0d address or mask changed while waiting for wr_ready", l));
        for (int j = 0; j < 7; j++)
          if (prev_wr_mask[7*l + j] && wr_data[448*l + 64*j +: 64] !== prev_wr_data[448*l + 64*j +: 64])
            fail($sformatf("lane %0d word %0d changed while waiting for wr_ready", l, j));
      end
    end

    // Measure latency on a fresh offer
    if (wr_valid !== '0 && !prev_wr_wait && measure_latency) begin
      int slot = 0;
      for (int l = 0; l < LANES; l++) begin
        if (wr_valid[l] !== 1'b1) continue;
        begin
          int idx = model.head_write_idx(slot);
          slot++;
          if (idx >= 0) begin
            int latency = int'((edge_number - 1) - model.subs[idx].done_edge);
            latency_samples++;
            if (latency > latency_max) latency_max = latency;
          end
        end
      end
    end

    if (wr_valid !== '0 && wr_ready) begin
      for (int l = 0; l < LANES; l++) begin
        if (wr_valid[l] !== 1'b1) continue;
        message = model.observe_write(wr_addr[45*l +: 45], wr_data[448*l +: 448], wr_mask[7*l +: 7]);
        if (message != "") fail({"east port: ", message});
        else if (model.written_idx > accepted_idx) accepted_idx = model.written_idx;
        writes_accepted++;
      end
      last_output_time = $realtime;
    end

    prev_wr_wait = (wr_valid !== '0) && !wr_ready;
    prev_wr_valid = wr_valid;
    prev_wr_addr = wr_addr;
    prev_wr_data = wr_data;
    prev_wr_mask = wr_mask;
  endfunction

  function automatic void watch_north();
    string message;
    if (prev_cpl_wait && (cpl_valid !== 1'b1 || cpl_event !== prev_cpl_event))
      fail("completion event dropped or changed before cpl_ready");
    if (cpl_valid === 1'b1 && cpl_ready) begin
      message = model.observe_event(cpl_event);
      if (message != "") fail({"north port: ", message});
      events_accepted++;
      if (cpl_event[63:62] == 2'd1) crossings_seen++;
      last_output_time = $realtime;
    end
    prev_cpl_wait = (cpl_valid === 1'b1) && !cpl_ready;
    prev_cpl_event = cpl_event;
  endfunction

  function automatic void watch_west();
    if (car_valid && car_ready === 1'b1) begin
      if (at_boundary && !enable_state && $realtime - enable_change_time > 12 * clk_period)
        fail("flit accepted at a carrier boundary with receive enable clear");
      model.flit(car_data, car_sop, car_eop, car_bytes, edge_number);
      flits_accepted++;
      last_flit_time = $realtime;
      at_boundary = car_eop;
    end
  endfunction

  // Every event of a submessage up to the newest accepted write has entered
  // the queue by now, so more than 16 of them undelivered means overflow.
  function automatic void check_event_room();
    int held;
    if (accepted_idx < 0) return;
    held = model.events_owed_through(accepted_idx);
    if (held > 16) fail($sformatf("%0d events held after the write of submessage %0d, the queue holds 16", held, accepted_idx));
  endfunction

  function automatic void enter_core_reset();
    core_in_reset = 1;
    core_resets++;
    core_change_time = $realtime;
    judge_core = 1;
    model.core_reset();
    was_reset = 1;
    was_reset_known = !fabric_in_reset && hresetn;
    was_reset_time = $realtime;
    at_boundary = 1;
    prev_wr_wait = 0;
    prev_cpl_wait = 0;
  endfunction

  always @(posedge clk) begin
    edge_number++;

    // Check the ports
    if (judge_core) begin
      if (core_in_reset) check_core_quiet();
      else begin
        accepted_idx = -1;
        watch_east();
        watch_north();
        watch_west();
        check_event_room();
      end
      if (model.world_problem() != "") begin
        fail({"bench: ", model.world_problem()});
        $finish;
      end
      if (model.outputs_due()) begin
        if (outputs_due_since < 0) outputs_due_since = $realtime;
      end else outputs_due_since = -1.0;
    end

    // Follow the core reset
    if (!rst_n) begin
      rst_high_edges = 0;
      rst_low_edges++;
      if (rst_low_edges == RESET_ENTER_EDGE && !core_in_reset) enter_core_reset();
    end else begin
      rst_low_edges = 0;
      rst_high_edges++;
      if (rst_high_edges == RESET_LEAVE_EDGE && core_in_reset) begin
        core_in_reset = 0;
        core_change_time = $realtime;
        core_leave_time = $realtime;
      end
    end

    // Drive the carrier port
    if (car_valid && car_ready === 1'b1) void'(flitq.pop_front());
    if (car_hold || !rst_n || core_in_reset) car_valid <= 0;
    else if (car_valid && car_ready !== 1'b1) car_valid <= 1;
    else if (flitq.size() == 0) car_valid <= 0;
    else if (gap_left > 0) begin
      gap_left--;
      car_valid <= 0;
    end else if (flitq[0].gap > 0) begin
      gap_left = flitq[0].gap - 1;
      flitq[0].gap = 0;
      car_valid <= 0;
    end else if ($urandom_range(99) < gap_percent) car_valid <= 0;
    else car_valid <= 1;
    if (flitq.size() > 0) begin
      car_data <= flitq[0].data;
      car_sop <= flitq[0].sop;
      car_eop <= flitq[0].eop;
      car_bytes <= flitq[0].bytes;
    end

    // Drive the ready inputs
    wr_ready <= !wr_stall && ($urandom_range(99) < wr_ready_percent);
    cpl_ready <= !cpl_stall && ($urandom_range(99) < cpl_ready_percent);
    if (wr_low_runs) begin
      if (wr_low_left > 0) begin
        wr_ready <= 0;
        wr_low_left--;
      end else if ($urandom_range(99) < 60) wr_low_left = $urandom_range(1, 5);
    end
  end

  // Probe car_ready against car_valid within each cycle. The flips come from
  // a shift register rather than $urandom, so every run keeps its stimulus.
  bit [15:0] flip_pattern = 16'hACE1;

  always @(posedge clk) begin
    logic ready_copy;
    #(0.2 * clk_period);
    ready_copy = car_ready;
    flip_pattern = {flip_pattern[14:0], flip_pattern[15] ^ flip_pattern[13] ^ flip_pattern[12] ^ flip_pattern[10]};
    car_valid_flip = flip_pattern[0];
    #(0.25 * clk_period);
    if (car_ready !== ready_copy) fail("car_ready changed with car_valid inside a cycle");
    car_valid_flip = 0;
    #(0.25 * clk_period);
    if (car_ready !== ready_copy) fail("car_ready changed with car_valid inside a cycle");
  end

  // Fabric side: AHB monitor and master

  typedef enum int {K_NONE, K_IDLE, K_TABLE, K_CONTROL, K_STATUS, K_INVALID} kind_e;

  typedef struct {
    int         id;
    bit         sel;
    bit [1:0]   trans;
    bit         write;
    bit [15:0]  addr;
    bit [2:0]   size;
    bit [63:0]  wdata;
  } ahb_req_t;

  typedef struct {
    bit         open;
    kind_e      kind;
    bit         write;
    bit [15:0]  addr;
    bit [2:0]   size;
    access_t    access;
    bit         taken;
    bit         across_reset;
    bit         core_reset_seen;
    int         core_resets_at_start;
    real        start_time;
    int         waits;
    bit         error_cycle;
  } phase_t;

  int         hedge_number = 0;
  int         hrst_low_edges = 0, hrst_high_edges = 0;
  bit         fabric_in_reset = 0;
  bit         judge_fabric = 0;
  int         fabric_resets = 0;
  real        fabric_leave_time = -1000.0;
  phase_t     dp;
  initial dp.open = 0;
  int         access_ids = 0;
  bit         pending_announce = 0;
  bit         orphan_on_announce = 0;

  ahb_req_t   ahb_queue[$];
  int         ahb_next_id = 0;
  bit         ahb_done[int];
  bit         ahb_error[int];
  bit [63:0]  ahb_rdata[int];
  ahb_req_t   m_ap, m_dp;
  bit         m_ap_valid = 0, m_dp_valid = 0;

  int         table_okay = 0, table_error = 0, table_maybe = 0;
  int         cut_by_reset = 0;

  function automatic kind_e decode(bit [15:0] addr, bit [2:0] size, bit write, bit [63:0] wdata, output access_t a);
    a.id = 0;
    a.tab = TAB_TAG;
    a.entry = 0;
    a.mask = 0;
    a.data = 0;
    a.optional = 0;
    a.write = write;
    if (addr < 16'h2000) begin
      if (size != 3'd2 || addr[1:0] != 0) return K_INVALID;
      a.tab = TAB_TAG;
      a.entry = int'(addr[12:2]);
      a.mask = 64'hFFFF_FFFF;
      a.data = addr[2] ? 64'(wdata[63:32]) : 64'(wdata[31:0]);
      return K_TABLE;
    end
    if (addr < 16'h2800) begin
      if (size != 3'd3 || addr[2:0] != 0) return K_INVALID;
      a.tab = TAB_WIN;
      a.entry = int'((addr - 16'h2000) >> 3);
      a.mask = '1;
      a.data = wdata;
      return K_TABLE;
    end
    if (addr < 16'h3000) begin
      a.tab = TAB_CNT;
      a.entry = int'((addr - 16'h2800) >> 3);
      a.data = wdata;
      if (size == 3'd3 && addr[2:0] == 0) a.mask = '1;
      else if (size == 3'd2 && addr[1:0] == 0) a.mask = addr[2] ? 64'hFFFF_FFFF_0000_0000 : 64'hFFFF_FFFF;
      else return K_INVALID;
      return K_TABLE;
    end
    if (addr == 16'h3000 && (size == 3'd2 || size == 3'd3)) return K_CONTROL;
    if (addr == 16'h3004 && size == 3'd2) return K_STATUS;
    return K_INVALID;
  endfunction

  function automatic void check_status(bit [31:0] value, real asked);
    real settle = 8 * hclk_period;
    if (value[15:3] != 0) fail($sformatf("status bits 15:3 read %h", value[15:3]));

    // Bits synchronized from the core need a few cycles after a fabric reset
    if (asked - fabric_leave_time < settle) return;
    if (asked - core_change_time > settle && value[0] != core_in_reset)
      fail($sformatf("status core-in-reset bit reads %0d", value[0]));
    if (was_reset_known && asked - was_reset_time > settle && asked - core_change_time > settle && value[1] != was_reset)
      fail($sformatf("status core-was-reset bit reads %0d, expected %0d", value[1], was_reset));
    if (!core_in_reset && asked - core_change_time > settle && asked - last_flit_time > settle &&
        value[31:16] != 16'(model.dropped))
      fail($sformatf("status dropped-flit count reads %0d, expected %0d", value[31:16], 16'(model.dropped)));
    if (!core_in_reset && asked - core_change_time > 60.0) begin
      bit quiet = (asked - last_flit_time > 60.0) && (asked - last_output_time > 60.0) &&
                  !model.carry_open && !model.outputs_due() && !model.any_pending();
      bit busy  = (model.carry_open && asked - last_flit_time > settle) ||
                  (outputs_due_since >= 0 && asked - outputs_due_since > settle);
      if (quiet && !value[2]) fail($sformatf("status pipeline-idle bit clear with nothing held in the core (%0.1f ns after the last flit, %0.1f ns after the last output)", asked - last_flit_time, asked - last_output_time));
      if (busy && value[2]) fail("status pipeline-idle bit set while the core holds work");
    end
  endfunction

  function automatic void close_phase(bit resp, bit [63:0] rdata, bit [63:0] wdata);
    real   held = $realtime - dp.start_time;
    // A transfer passed to the core within three clk cycles after a core
    // reset may be refused, and its address phase is the earliest it can pass.
    bit    reset_hit = dp.core_reset_seen || core_in_reset || core_resets != dp.core_resets_at_start ||
                       dp.start_time <= core_leave_time + 3 * clk_period;
    string message;

    // Every ERROR takes two cycles
    if (resp && !dp.error_cycle) fail($sformatf("ERROR response to %h without its first cycle", dp.addr));
    if (!resp && dp.error_cycle) fail($sformatf("OKAY response to %h after an ERROR first cycle", dp.addr));

    if (dp.across_reset || !dp.taken) begin
      if (!resp) fail($sformatf("data phase of %h open across a fabric reset ended OKAY", dp.addr));
      cut_by_reset++;
      return;
    end

    case (dp.kind)
      K_IDLE: begin
        if (resp || dp.waits != 0) fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
      end
      K_INVALID: begin
        if (!resp) fail($sformatf("transfer to %h size %0d ended OKAY, expected ERROR", dp.addr, dp.size));
      end
      K_CONTROL, K_STATUS: begin
        if (resp || dp.waits != 0) fail($sformatf("control or status transfer at %h did not get a zero-wait OKAY", dp.addr));
        else if (dp.write) begin
          if (dp.kind == K_CONTROL) begin
            if (wdata[0] != enable_state) enable_change_time = $realtime;
            enable_state = wdata[0];
          end
          if ((dp.kind == K_STATUS || dp.size == 3'd3) && wdata[33]) begin
            was_reset = core_in_reset;
            was_reset_known = !core_in_reset && $realtime - core_change_time > 8 * hclk_period;
            was_reset_time = $realtime;
          end
        end else begin
          if (dp.kind == K_CONTROL && rdata[31:0] != {31'd0, enable_state})
            fail($sformatf("control reads %h, expected %0d", rdata[31:0], enable_state));
          if (dp.kind == K_STATUS || dp.size == 3'd3) check_status(rdata[63:32], dp.start_time);
        end
      end
      K_TABLE: begin
        bit [63:0] aligned = rdata;
        bit        maybe = reset_hit && resp;
        if (dp.access.tab == TAB_TAG) aligned = dp.addr[2] ? 64'(rdata[63:32]) : 64'(rdata[31:0]);
        if (!reset_hit && held > 64 * clk_period + 18 * hclk_period)
          fail($sformatf("table transfer at %h held the bus for %0.1f ns", dp.addr, held));
        if (resp && !reset_hit && held < 64 * clk_period)
          fail($sformatf("table transfer at %h refused after only %0.1f ns", dp.addr, held));
        if (resp) table_error++; else table_okay++;
        if (maybe) table_maybe++;
        message = model.access_end(dp.access.id, !resp, maybe, aligned, dp.access.mask);
        if (message != "") fail($sformatf("table %s at %h: %s", dp.write ? "write" : "read", dp.addr, message));
      end
      default: ;
    endcase
  endfunction

  function automatic void open_phase();
    access_t a;
    bit [63:0] unused = '0;
    dp.kind = K_NONE;
    dp.access.id = 0;
    dp.across_reset = 0;
    dp.waits = 0;
    dp.error_cycle = 0;
    dp.open = 1;
    dp.start_time = $realtime;
    dp.addr = haddr;
    dp.size = hsize;
    dp.write = hwrite;
    dp.core_resets_at_start = core_resets;
    dp.core_reset_seen = core_in_reset;
    dp.taken = !fabric_in_reset;
    if (!htrans[1]) begin
      dp.kind = K_IDLE;
      return;
    end
    dp.kind = decode(haddr, hsize, hwrite, unused, a);
    if (dp.kind == K_TABLE && dp.taken) begin
      a.id = ++access_ids;
      dp.access = a;
    end
  endfunction

  function automatic void start_table_access();
    // Written data is only known in the data phase, so the model hears of
    // the access one edge after the slave took it.
    access_t a;
    string   message;
    void'(decode(dp.addr, dp.size, dp.write, hwdata, a));
    a.id = dp.access.id;
    dp.access = a;
    message = model.access_start(a);
    if (message != "") fail({"model: ", message});
  endfunction

  function automatic void fabric_monitor();
    bit [63:0] wdata = hwdata;
    if (fabric_in_reset && hreadyout === 1'b1) fail("hreadyout high while the fabric side is in reset");

    if (dp.open) begin
      if (core_in_reset) dp.core_reset_seen = 1;
      if (hready) close_phase(hresp, hrdata, wdata);
      else begin
        if (fabric_in_reset) dp.error_cycle = (hresp === 1'b1);
        else if (hresp === 1'b1) dp.error_cycle = 1;
        else if (dp.error_cycle) fail("ERROR first cycle not followed by its second");
        dp.waits++;
      end
    end
    if (hready) begin
      dp.open = 0;
      if (hsel) begin
        open_phase();
        if (dp.kind == K_TABLE && dp.taken) pending_announce = 1;
      end
    end
  endfunction

  function automatic void enter_fabric_reset();
    fabric_in_reset = 1;
    fabric_resets++;
    judge_fabric = 1;
    if (dp.open) begin
      if (dp.kind == K_TABLE && dp.taken && !dp.across_reset) begin
        if (pending_announce) orphan_on_announce = 1;
        else model.access_orphan(dp.access.id);
      end
      dp.across_reset = 1;
      dp.error_cycle = 0;
    end
    enable_state = 0;
    enable_change_time = $realtime;
    was_reset = 0;
    was_reset_known = 0;
    was_reset_time = $realtime;
  endfunction

  function automatic void master_step();
    if (hready) begin
      if (m_dp_valid) begin
        ahb_done[m_dp.id] = 1;
        ahb_error[m_dp.id] = hresp;
        ahb_rdata[m_dp.id] = hrdata;
      end
      m_dp_valid = m_ap_valid;
      m_dp = m_ap;
      m_ap_valid = 0;
      hwdata <= m_dp_valid ? m_dp.wdata : {$urandom, $urandom};
    end
    if (!m_ap_valid && ahb_queue.size() > 0 && hresetn && !fabric_in_reset) begin
      m_ap = ahb_queue.pop_front();
      m_ap_valid = 1;
      hsel <= m_ap.sel;
      haddr <= m_ap.addr;
      htrans <= m_ap.trans;
      hwrite <= m_ap.write;
      hsize <= m_ap.size;
    end else if (!m_ap_valid) begin
      hsel <= 0;
      htrans <= IDLE;
      haddr <= 16'($urandom);
      hwrite <= 1'($urandom);
    end
  endfunction

  always @(posedge hclk) begin
    hedge_number++;

    // Announce the table access taken at the previous edge
    if (pending_announce) begin
      pending_announce = 0;
      if (dp.open && dp.kind == K_TABLE && dp.taken) start_table_access();
      if (orphan_on_announce) model.access_orphan(dp.access.id);
      orphan_on_announce = 0;
    end

    if (judge_fabric) fabric_monitor();
    if (hready) dphase_slave <= hsel;

    // Follow the fabric reset
    if (!hresetn) begin
      hrst_high_edges = 0;
      hrst_low_edges++;
      if (hrst_low_edges == RESET_ENTER_EDGE && !fabric_in_reset) enter_fabric_reset();
    end else begin
      hrst_low_edges = 0;
      hrst_high_edges++;
      if (hrst_high_edges == RESET_LEAVE_EDGE && fabric_in_reset) begin
        fabric_in_reset = 0;
        fabric_leave_time = $realtime;
      end
    end

    master_step();
  end

  localparam int WINDOWS = 21;
  localparam int WIN_INVALID = 16, WIN_NO_WRITE = 17, WIN_EMPTY = 18, WIN_HUGE = 19, WIN_WRAP = 20;

  int        even_sets[$], odd_sets[$];
  bit [14:0] way_high[int][4];
  bit        way_valid[int][4];
  int        way_window[int][4];
  bit [63:0] window_entry[256];

  // Window entry with a new spare byte, its other fields kept
  function automatic bit [63:0] window_with_spare(int window, bit [7:0] spare);
    bit [63:0] entry = window_entry[window];
    return {entry[63], entry[62], spare, entry[53:33], entry[32:0]};
  endfunction

  // Stimulus, kept in a class so the simulator builds each task once
  class bench_tasks;

    // ------------------------------------------------------------------
    // Bus requests from the tests
    // ------------------------------------------------------------------

    function int ahb_post(bit write, bit [15:0] addr, bit [2:0] size, bit [63:0] wdata,
                                    bit [1:0] trans = NONSEQ, bit sel = 1);
      ahb_req_t r;
      r.id = ++ahb_next_id;
      r.sel = sel;
      r.trans = trans;
      r.write = write;
      r.addr = addr;
      r.size = size;
      r.wdata = wdata;
      ahb_queue.push_back(r);
      return r.id;
    endfunction

    task ahb_wait(int id, output bit error, output bit [63:0] rdata);
      while (!ahb_done.exists(id)) @(posedge hclk);
      error = ahb_error[id];
      rdata = ahb_rdata[id];
      ahb_done.delete(id);
      ahb_error.delete(id);
      ahb_rdata.delete(id);
    endtask

    task ahb_write(bit [15:0] addr, bit [2:0] size, bit [63:0] wdata, output bit error);
      bit [63:0] unused;
      ahb_wait(ahb_post(1, addr, size, wdata), error, unused);
    endtask

    task ahb_read(bit [15:0] addr, bit [2:0] size, output bit [63:0] rdata, output bit error);
      ahb_wait(ahb_post(0, addr, size, {$urandom, $urandom}), error, rdata);
    endtask

    task ahb_idle_all();
      while (ahb_queue.size() > 0 || m_ap_valid || m_dp_valid) @(posedge hclk);
    endtask

    // Write helpers with the lane placement of the bus
    function bit [15:0] tag_addr(int set, int way);
      return 16'({set[8:0], way[1:0], 2'b00});
    endfunction

    function bit [63:0] tag_lanes(bit [15:0] addr, bit [31:0] entry);
      return addr[2] ? {entry, 32'($urandom)} : {32'($urandom), entry};
    endfunction

    task write_tag(int set, int way, bit [31:0] entry);
      bit error;
      bit [15:0] addr = tag_addr(set, way);
      ahb_write(addr, 3'd2, tag_lanes(addr, entry), error);
      if (error) fail($sformatf("tag write set %0d way %0d ended ERROR", set, way));
    endtask

    task write_window(int window, bit [63:0] entry);
      bit error;
      ahb_write(16'h2000 + 16'(8 * window), 3'd3, entry, error);
      if (error) fail($sformatf("window %0d write ended ERROR", window));
    endtask

    task write_counter(int window, bit [31:0] threshold, bit [31:0] count);
      bit error;
      ahb_write(16'h2800 + 16'(8 * window), 3'd3, {threshold, count}, error);
      if (error) fail($sformatf("counter %0d write ended ERROR", window));
    endtask

    task read_counter(int window, output bit [63:0] value);
      bit error;
      ahb_read(16'h2800 + 16'(8 * window), 3'd3, value, error);
      if (error) fail($sformatf("counter %0d read ended ERROR", window));
    endtask

    task read_counter_half(int window, bit upper, output bit [31:0] value);
      bit error;
      bit [63:0] rdata;
      ahb_read(16'h2800 + 16'(8 * window) + (upper ? 16'd4 : 16'd0), 3'd2, rdata, error);
      if (error) fail($sformatf("counter %0d %s read ended ERROR", window, upper ? "threshold" : "count"));
      value = upper ? rdata[63:32] : rdata[31:0];
    endtask

    task read_tag(int set, int way, output bit [31:0] value);
      bit error;
      bit [63:0] rdata;
      bit [15:0] addr = tag_addr(set, way);
      ahb_read(addr, 3'd2, rdata, error);
      if (error) fail($sformatf("tag read set %0d way %0d ended ERROR", set, way));
      value = addr[2] ? rdata[63:32] : rdata[31:0];
    endtask

    task write_control(bit enable);
      bit error;
      ahb_write(16'h3000, 3'd2, {32'($urandom), 31'($urandom) & 31'h0, enable}, error);
      if (error) fail("control write ended ERROR");
    endtask

    task read_status(output bit [31:0] value);
      bit error;
      bit [63:0] rdata;
      ahb_read(16'h3004, 3'd2, rdata, error);
      value = rdata[63:32];
    endtask

    // ------------------------------------------------------------------
    // Table layout and traffic
    // ------------------------------------------------------------------

    function int window_pages(int window);
      return int'(window_entry[window][53:33]);
    endfunction

    function bit [14:0] fresh_high(int set);
      bit [14:0] high;
      bit clash;
      do begin
        high = 15'($urandom);
        clash = 0;
        for (int w = 0; w < 4; w++) if (way_high[set][w] == high) clash = 1;
      end while (clash);
      return high;
    endfunction

    // Pick sets and windows, then load every entry the traffic can touch
    task setup_tables(int sets_per_bank, bit special_windows);
      bit [7:0] used[int];
      even_sets = {};
      odd_sets = {};
      while (even_sets.size() < sets_per_bank) begin
        int s = 2 * $urandom_range(255);
        if (!used.exists(s)) begin used[s] = 1; even_sets.push_back(s); end
      end
      while (odd_sets.size() < sets_per_bank) begin
        int s = 2 * $urandom_range(255) + 1;
        if (!used.exists(s)) begin used[s] = 1; odd_sets.push_back(s); end
      end

      // Windows
      for (int w = 0; w < WINDOWS; w++) begin
        bit [32:0] base = {1'b0, 32'($urandom)};
        int pages = 1 + $urandom_range(2);
        bit valid = 1, perm = 1;
        if (w == WIN_INVALID) valid = 0;
        if (w == WIN_NO_WRITE) perm = 0;
        if (w == WIN_EMPTY) pages = 0;
        if (w == WIN_HUGE) pages = 21'h1F_FFFF;
        if (w == WIN_WRAP) base = '1;
        window_entry[w] = {valid, perm, 8'($urandom), 21'(pages), base};
        write_window(w, window_entry[w]);
        write_counter(w, 0, $urandom_range(3));
      end

      // Tag sets: ways 0 to 2 valid, way 3 holds a stale tag
      foreach (even_sets[i]) load_set(even_sets[i], 0, special_windows);
      foreach (odd_sets[i]) load_set(odd_sets[i], 1, special_windows);
    endtask

    task load_set(int set, int parity, bit special_windows);
      for (int w = 0; w < 4; w++) way_high[set][w] = '1;
      for (int w = 0; w < 4; w++) begin
        int window = 2 * $urandom_range(7) + parity;
        way_high[set][w] = fresh_high(set);
        way_valid[set][w] = (w < 3);
        if (special_windows && w == 2) window = WIN_INVALID + $urandom_range(4);
        way_window[set][w] = window;
        write_tag(set, w, {way_valid[set][w], 8'($urandom), way_high[set][w], 8'(window)});
      end
    endtask

    function bit [23:0] hit_tag(int set, output int window);
      int w = $urandom_range(2);
      while (!way_valid[set][w]) w = $urandom_range(3);
      window = way_window[set][w];
      return {way_high[set][w], 9'(set)};
    endfunction

    function bit [23:0] miss_tag(int set);
      bit [14:0] high = fresh_high(set);
      if ($urandom_range(1)) high = way_high[set][3];
      return {high, 9'(set)};
    endfunction

    function int pick_set(int parity);
      return parity ? odd_sets[$urandom_range(odd_sets.size() - 1)] : even_sets[$urandom_range(even_sets.size() - 1)];
    endfunction

    function bit [31:0] good_offset(int window, int len);
      longint room = longint'(window_pages(window)) * 4096 - len;
      if (room < 0) return 0;
      if (room > 32'hFFFF_0000) room = 32'hFFFF_0000;
      return 32'(8 * ($urandom % ((room / 8) + 1)));
    endfunction

    function void put_sub(ref bit [63:0] words[$], input bit [23:0] tag, int len, bit flag, bit [31:0] offset);
      words.push_back({offset, 1'($urandom), flag, 6'(len), tag});
      repeat (payload_words(6'(len))) words.push_back({$urandom, $urandom});
    endfunction

    // A good submessage for a lane parity (0 even banks, 1 odd banks)
    function void put_good(ref bit [63:0] words[$], input int parity, int len, int flag_percent);
      int window;
      bit [23:0] tag = hit_tag(pick_set(parity), window);
      put_sub(words, tag, len, $urandom_range(99) < flag_percent, good_offset(window, len));
    endfunction

    // One flit of long payloads, in lane 0 or beside a short one in lane 1
    function void put_long_flit(ref bit [63:0] words[$]);
      case ($urandom_range(3))
        0: begin
          put_good(words, 0, 0, 30);
          put_good(words, 1, 41 + $urandom_range(7), 50);
        end
        1: put_good(words, $urandom_range(1), 49 + $urandom_range(7), 50);
        2: begin
          put_good(words, 0, 17 + $urandom_range(7), 50);
          put_good(words, 1, 17 + $urandom_range(7), 50);
        end
        default: begin
          put_good(words, 1, 0, 30);
          put_good(words, 0, 33 + $urandom_range(7), 50);
          put_good(words, 1, 0, 30);
        end
      endcase
    endfunction

    // Counts that carry through many bits, with thresholds one to a few
    // increments away and some that a faulty compare would confuse
    function void pick_count(output bit [31:0] count, output bit [31:0] threshold);
      int ones = $urandom_range(1, 31);
      case ($urandom_range(5))
        0, 1: count = $urandom;
        2, 3: count = ((32'($urandom) << ones) | ((32'd1 << ones) - 1)) - 32'($urandom_range(2));
        4: count = 32'hFFFF_FFFF - 32'($urandom_range(3));
        default: count = 32'h7FFF_FFFF - 32'($urandom_range(3));
      endcase
      case ($urandom_range(11))
        0, 1, 2, 3: threshold = count + 32'($urandom_range(1, 3));
        4: threshold = count + 32'($urandom_range(4, 40));
        5: threshold = count + 32'd2 + (32'd2 << $urandom_range(1, 29));
        6: threshold = count + 32'd1 + (32'd1 << $urandom_range(1, 30));
        7: threshold = count ^ (32'($urandom) & ((32'd1 << $urandom_range(1, 8)) - 1));
        8: threshold = count ^ (32'd1 << $urandom_range(31));
        9: threshold = 32'($urandom_range(3));
        10: threshold = count - 32'($urandom_range(2));
        default: threshold = $urandom;
      endcase
    endfunction

    // Any submessage: hits, misses, faults
    function void put_random(ref bit [63:0] words[$], input int max_len, int flag_percent);
      int window;
      int set = pick_set($urandom_range(1));
      int len = $urandom_range(max_len);
      bit [23:0] tag;
      bit [31:0] offset;
      int pick = $urandom_range(99);
      if (pick < 12) tag = miss_tag(set);
      else tag = hit_tag(set, window);
      if (pick >= 12) offset = good_offset(window, len);
      else offset = $urandom;
      if (pick >= 12 && pick < 18) offset = offset | 32'($urandom_range(1, 7));
      if (pick >= 18 && pick < 22) offset = 32'(window_pages(window) * 4096 - len + 8 * $urandom_range(1, 3));
      if (pick >= 22 && pick < 25) len = 57 + $urandom_range(6);
      put_sub(words, tag, len, $urandom_range(99) < flag_percent, offset);
    endfunction

    // Pad to the end of a flit with tag misses, so a word read past the
    // valid bytes shows up as an extra event
    function void pad_flit(ref bit [63:0] words[$]);
      while (words.size() % 8 != 0) put_sub(words, miss_tag(pick_set($urandom_range(1))), 0, 0, $urandom);
    endfunction

    function void queue_carrier(bit [63:0] words[$], bit sop = 1, bit eop = 1, int bytes = -1, int gap = 0);
      int count = (words.size() + 7) / 8;
      int used = words.size();
      pad_flit(words);
      for (int f = 0; f < count; f++) begin
        flit_t x;
        int valid = 0;
        for (int w = 0; w < 8; w++) begin
          x.data[64*w +: 64] = words[8*f + w];
          if (8*f + w < used) valid++;
        end
        x.sop = sop && (f == 0);
        x.eop = eop && (f == count - 1);
        x.bytes = x.eop ? 7'(8 * valid) : 7'($urandom);
        if (x.eop && bytes >= 0) x.bytes = 7'(bytes);
        x.gap = (f == 0) ? gap : 0;
        flitq.push_back(x);
      end
    endfunction

    // Flits without a start flag; they are walked when a carrier is still open
    function void queue_stray(int count);
      repeat (count) begin
        flit_t x;
        bit [63:0] words[$];
        pad_flit(words);
        put_sub(words, miss_tag(pick_set(1)), 0, 0, $urandom);
        pad_flit(words);
        for (int w = 0; w < 8; w++) x.data[64*w +: 64] = words[w];
        x.sop = 0;
        x.eop = $urandom_range(1);
        x.bytes = 7'($urandom);
        x.gap = 0;
        flitq.push_back(x);
      end
    endfunction

    task wait_clk(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task wait_flits();
      while (flitq.size() > 0 || car_valid) @(posedge clk);
    endtask

    // Let every output leave, then check that nothing is owed
    task drain(int limit = 3000);
      int waited = 0;
      wait_flits();
      wr_stall = 0;
      cpl_stall = 0;
      wr_ready_percent = 100;
      cpl_ready_percent = 100;
      ahb_idle_all();
      while (model.outputs_due() && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      wait_clk(40);
      model.prune_owing();
    endtask

    task check_counters();
      bit [63:0] value;
      string message;
      message = model.finish();
      if (message != "") fail({"end of run: ", message});
      for (int w = 0; w < WINDOWS; w++) read_counter(w, value);
    endtask

    task check_idle_status();
      bit [31:0] status;
      wait_clk(80);
      read_status(status);
      if (!status[2]) fail("pipeline not idle at the end of the run");
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    task start_up();
      $display("[%0.3f ns] reset", $realtime);
      rst_n = 0;
      hresetn = 0;
      wait_clk(12);
      #(0.2 * clk_period) hresetn = 1;
      wait_clk(3);
      #(0.25 * clk_period) rst_n = 1;
      wait_clk(6);
      write_control(1);
      $display("[%0.3f ns] loading tables", $realtime);
    endtask

    task test_workload();
      int        window_cycles = 1000;
      longint    first_edge, window_start;
      int        writes_at_start;
      int        figure;
      bit [63:0] words[$];

      setup_tables(4, 0);
      for (int w = 0; w < 16; w++) write_counter(w, 32'(40 + $urandom_range(200)), 0);
      $display("[%0.3f ns] workload: 2200 flits of two 32-byte submessages", $realtime);
      gap_percent = 0;
      for (int c = 0; c < 110; c++) begin
        words = {};
        for (int f = 0; f < 20; f++) begin
          put_good(words, 0, 24, 50);
          put_good(words, 1, 24, 50);
        end
        queue_carrier(words);
      end

      // Measure over a window once the pipeline is full
      while (writes_accepted == 0) @(posedge clk);
      wait_clk(100);
      writes_at_start = writes_accepted;
      window_start = edge_number;
      wait_clk(window_cycles);
      if (flitq.size() == 0) fail("workload ran dry inside the measuring window");
      figure = (writes_accepted - writes_at_start) * 1000 / window_cycles;
      $display("FIGURE submessages_per_kcycle %0d", figure);
      drain();
      $display("[%0.3f ns] workload: %0d writes, %0d events, %0d crossings", $realtime, writes_accepted, events_accepted, crossings_seen);
      if (crossings_seen == 0) fail("workload raised no threshold crossing");
    endtask

    // Flits of one to eight submessages, with carries and short last flits.
    // Every submessage of a carrier uses one tag, so no pair meets a bank conflict.
    task test_latency();
      bit [63:0] words[$];
      bit [23:0] tag;
      int        window;
      setup_tables(4, 0);
      measure_latency = 1;
      gap_percent = 0;

      $display("[%0.3f ns] latency: single flits of 1 to 8 submessages", $realtime);
      for (int round = 0; round < 6; round++) begin
        for (int n = 1; n <= 8; n++) begin
          int spare = 8 - n;
          tag = hit_tag(pick_set(round % 2), window);
          words = {};
          for (int k = 0; k < n; k++) begin
            int extra = (k == n - 1) ? spare : $urandom_range(spare);
            int len = (extra == 0) ? 0 : 8 * (extra - 1) + $urandom_range(1, 8);
            spare -= extra;
            // Some flits end short
            if (round % 2 == 1) len = (k == n - 1 && n < 8) ? 8 : 0;
            put_sub(words, tag, len, $urandom_range(1), good_offset(window, len));
          end
          queue_carrier(words, 1, 1, -1, 14);
        end
      end

      $display("[%0.3f ns] latency: carries into the next flit", $realtime);
      for (int round = 0; round < 16; round++) begin
        int head = $urandom_range(1, 7);
        int len = 8 * $urandom_range(1, 7);
        tag = hit_tag(pick_set(round % 2), window);
        words = {};
        for (int k = 0; k < head; k++) put_sub(words, tag, 0, 0, 0);
        while (words.size() + 1 + payload_words(6'(len)) <= 8 && len < 56) len = len + 8;
        put_sub(words, tag, len, 1, good_offset(window, len));
        while (words.size() < 9 + round % 4) put_sub(words, tag, 0, 0, 0);
        if (round % 3 == 0) put_sub(words, tag, 16, 0, good_offset(window, 16));
        queue_carrier(words[0:7], 1, 0, -1, 14);
        queue_carrier(words[8:$], 0, 1, -1, 14);
      end
      drain();
      measure_latency = 0;
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("[%0.3f ns] latency: %0d samples", $realtime, latency_samples);
      if (latency_samples < 50) fail("too few latency samples");
    endtask

    task test_conflicts();
      bit [63:0] words[$];
      int window;
      setup_tables(4, 0);
      gap_percent = 0;

      $display("[%0.3f ns] conflicts: tag and window bank conflicts in pairs", $realtime);
      for (int c = 0; c < 20; c++) begin
        words = {};
        for (int f = 0; f < 8; f++) begin
          int parity = $urandom_range(1);
          int set0 = pick_set(parity);
          int set1 = pick_set(parity);
          bit [23:0] tag0 = hit_tag(set0, window);
          put_sub(words, tag0, 24, $urandom_range(1), good_offset(window, 24));
          if ($urandom_range(3) == 0) begin
            put_sub(words, tag0, 24, $urandom_range(1), good_offset(window, 24));
          end else begin
            bit [23:0] tag1 = hit_tag(set1, window);
            put_sub(words, tag1, 24, $urandom_range(1), good_offset(window, 24));
          end
        end
        queue_carrier(words);
      end

      $display("[%0.3f ns] conflicts: 40, 48 and 56-byte submessages across flits", $realtime);
      for (int c = 0; c < 24; c++) begin
        int size = 40 + 8 * (c % 3);
        words = {};
        for (int k = 0; k < 12; k++) put_good(words, $urandom_range(1), size - 8 - $urandom_range(7), 40);
        queue_carrier(words);
      end
      for (int c = 0; c < 12; c++) begin
        words = {};
        for (int k = 0; k < 14; k++) put_good(words, $urandom_range(1), 24 + 8 * $urandom_range(3), 40);
        queue_carrier(words, 1, 1, -1, $urandom_range(3));
      end

      $display("[%0.3f ns] conflicts: carry followed by short submessages", $realtime);
      for (int c = 0; c < 16; c++) begin
        words = {};
        for (int k = 0; k < 7; k++) put_good(words, k % 2, 0, 20);
        put_good(words, 1, 8, 50);
        put_good(words, 0, 9 + $urandom_range(7), 50);
        put_good(words, 1, 17 + $urandom_range(7), 50);
        queue_carrier(words, 1, 1, -1, (c % 2) ? 0 : 10);
      end

      wr_ready_percent = 70;
      $display("[%0.3f ns] conflicts: mixed sizes with east back-pressure", $realtime);
      for (int c = 0; c < 20; c++) begin
        words = {};
        for (int k = 0; k < 10; k++) put_good(words, $urandom_range(1), $urandom_range(56), 50);
        queue_carrier(words);
      end
      drain();
    endtask

    task test_malformed();
      bit [63:0] words[$];
      bit [31:0] status;
      int window;
      setup_tables(3, 1);
      gap_percent = 10;

      $display("[%0.3f ns] malformed: short last flits and overruns", $realtime);
      for (int c = 0; c < 12; c++) begin
        words = {};
        for (int k = 0; k < 5; k++) put_random(words, 56, 30);
        // Cut the carrier inside its last submessage
        if (words.size() > 3) void'(words.pop_back());
        queue_carrier(words);
      end

      $display("[%0.3f ns] malformed: missing start and end flags", $realtime);
      queue_stray(3);
      for (int c = 0; c < 10; c++) begin
        words = {};
        for (int k = 0; k < 6; k++) put_random(words, 56, 30);
        case (c % 3)
          0: queue_carrier(words, 1, 0);
          1: queue_carrier(words, 0, 1);
          default: begin
            queue_carrier(words, 1, 1);
            queue_stray(2);
          end
        endcase
      end
      // A header in the last word, then a new carrier
      words = {};
      for (int k = 0; k < 7; k++) put_good(words, 0, 0, 0);
      put_good(words, 1, 40, 50);
      queue_carrier(words[0:7], 1, 0);
      words = {};
      for (int k = 0; k < 4; k++) put_good(words, k % 2, 16, 50);
      queue_carrier(words);

      $display("[%0.3f ns] malformed: bad byte counts", $realtime);
      for (int c = 0; c < 10; c++) begin
        int bad[10] = '{0, 4, 12, 63, 65, 72, 127, 1, 60, 100};
        words = {};
        for (int k = 0; k < 5; k++) put_good(words, k % 2, 8 * $urandom_range(0, 4), 30);
        if (c % 2) while (words.size() % 8 != 0) put_good(words, 0, 0, 0);
        queue_carrier(words, 1, 1, bad[c]);
      end

      $display("[%0.3f ns] malformed: lengths 57 to 63 and unaligned offsets", $realtime);
      for (int c = 0; c < 10; c++) begin
        words = {};
        for (int k = 0; k < 6; k++) begin
          int set = pick_set($urandom_range(1));
          bit [23:0] tag = hit_tag(set, window);
          case ($urandom_range(2))
            0: put_sub(words, tag, 57 + $urandom_range(6), 1, good_offset(window, 56));
            1: put_sub(words, tag, $urandom_range(56), 1, good_offset(window, 56) | 32'($urandom_range(1, 7)));
            default: put_sub(words, tag, $urandom_range(56), 1, good_offset(window, 56));
          endcase
        end
        queue_carrier(words);
      end
      wait_flits();
      wait_clk(60);
      read_status(status);

      $display("[%0.3f ns] malformed: random carriers with faults", $realtime);
      wr_ready_percent = 80;
      for (int c = 0; c < 30; c++) begin
        words = {};
        for (int k = 0; k < 1 + $urandom_range(10); k++) put_random(words, 63, 40);
        queue_carrier(words, $urandom_range(9) != 0, $urandom_range(9) != 0, ($urandom_range(9) == 0) ? 8 * $urandom_range(9) : -1);
      end
      wait_flits();

      $display("[%0.3f ns] malformed: offsets far past the window, one bit at a time", $realtime);
      for (int round = 0; round < 2; round++) begin
        words = {};
        for (int b = 12; b < 32; b++) begin
          int set = pick_set(b % 2);
          bit [23:0] tag = hit_tag(set, window);
          int len = 8 * $urandom_range(7);
          put_sub(words, tag, len, 1, good_offset(window, len) | (32'd1 << b));
        end
        queue_carrier(words);
      end
      wait_flits();

      $display("[%0.3f ns] malformed: more than 64 dropped flits", $realtime);
      wr_ready_percent = 100;
      words = {};
      for (int k = 0; k < 4; k++) put_good(words, k % 2, 16, 30);
      queue_carrier(words);
      for (int batch = 0; batch < 2; batch++) begin
        queue_stray(35);
        wait_flits();
        wait_clk(40);
        read_status(status);
        $display("[%0.3f ns] malformed: status reads %0d dropped flits", $realtime, status[31:16]);
      end

      $display("[%0.3f ns] malformed: core reset in mid-carrier", $realtime);
      for (int r = 0; r < 3; r++) begin
        words = {};
        for (int k = 0; k < 30; k++) put_random(words, 56, 40);
        queue_carrier(words);
        wait_clk(4 + 2 * r);
        core_reset_pulse(10);
        wait_clk(20);
      end
      drain();
      wait_clk(40);
      read_status(status);
    endtask

    task core_reset_pulse(int cycles);
      @(posedge clk);
      #(0.25 * clk_period) rst_n = 0;
      repeat (cycles) @(posedge clk);
      #(0.25 * clk_period) rst_n = 1;
    endtask

    // Flagged submessages racing counter and threshold writes
    task test_counters();
      bit [63:0] words[$];
      bit [63:0] value;
      int window;
      int set_w, set_other;
      bit [23:0] tag_w, tag_other;
      int win_w, win_other;
      setup_tables(3, 0);
      gap_percent = 0;

      // Find a tag for window W and one for another window
      set_w = even_sets[0];
      tag_w = {way_high[set_w][0], 9'(set_w)};
      win_w = way_window[set_w][0];
      set_other = odd_sets[0];
      tag_other = {way_high[set_other][0], 9'(set_other)};
      win_other = way_window[set_other][0];

      $display("[%0.3f ns] counters: count 10 threshold 12, A(W) B C(W)", $realtime);
      for (int pressure = 0; pressure < 2; pressure++) begin
        wr_ready_percent = pressure ? 50 : 100;
        for (int round = 0; round < 4; round++) begin
          int crossings = crossings_seen;
          write_counter(win_w, 12, 10);
          write_counter(win_other, 0, 0);
          words = {};
          put_sub(words, tag_w, 56, 1, good_offset(win_w, 56));
          put_sub(words, tag_other, 56, 1, good_offset(win_other, 56));
          put_sub(words, tag_w, 56, 1, good_offset(win_w, 56));
          queue_carrier(words);
          drain();
          read_counter(win_w, value);
          if (value[31:0] != 12) fail($sformatf("window %0d count %0d after A B C, expected 12", win_w, value[31:0]));
          if (crossings_seen != crossings + 1) fail("threshold 12 did not fire exactly once after A B C");
        end
      end
      wr_ready_percent = 100;

      $display("[%0.3f ns] counters: two flagged submessages of one pair", $realtime);
      for (int round = 0; round < 4; round++) begin
        write_counter(win_w, 11 + round % 2, 10);
        words = {};
        for (int k = 0; k < 4; k++) put_sub(words, tag_w, 16, 1, good_offset(win_w, 16));
        queue_carrier(words);
        drain();
      end

      $display("[%0.3f ns] counters: counts that wrap", $realtime);
      for (int round = 0; round < 4; round++) begin
        bit [31:0] threshold = (round < 2) ? 0 : 1;
        write_counter(win_w, threshold, 32'hFFFF_FFFE + round % 2);
        words = {};
        for (int k = 0; k < 3; k++) put_sub(words, tag_w, 8 * k, 1, good_offset(win_w, 8 * k));
        queue_carrier(words);
        drain();
        read_counter(win_w, value);
      end

      $display("[%0.3f ns] counters: table writes one, two and three stages ahead", $realtime);
      for (int kind = 0; kind < 5; kind++) begin
        for (int delay = 0; delay < 14; delay++) begin
          int id;
          bit error;
          bit [63:0] rdata;
          write_counter(win_w, 12, 10);
          wait_clk(5);
          words = {};
          for (int k = 0; k < 6; k++) begin
            if (k % 3 == 1) put_sub(words, tag_other, 56, 1, good_offset(win_other, 56));
            else put_sub(words, tag_w, 56, 1, good_offset(win_w, 56));
          end

          // Start the table access, then release the flits some cycles after it is taken
          car_hold = 1;
          queue_carrier(words);
          @(posedge hclk);
          case (kind)
            0: id = ahb_post(1, 16'h2800 + 16'(8 * win_w), 3'd2, {32'($urandom), 32'd11});
            1: id = ahb_post(1, 16'h2804 + 16'(8 * win_w), 3'd2, {32'd11, 32'($urandom)});
            2: id = ahb_post(1, 16'h2800 + 16'(8 * win_w), 3'd3, {32'd13, 32'd11});
            3: id = ahb_post(0, 16'h2800 + 16'(8 * win_w), 3'd3, 0);
            default: id = ahb_post(1, 16'h2804 + 16'(8 * win_w), 3'd2, {32'd0, 32'($urandom)});
          endcase
          while (!(dp.open && dp.kind == K_TABLE)) @(posedge hclk);
          wait_clk(delay);
          car_hold = 0;
          ahb_wait(id, error, rdata);
          if (error) fail("counter access ended ERROR with the pipeline moving");
          drain();
          read_counter(win_w, value);
        end
      end

      $display("[%0.3f ns] counters: count write meeting flagged traffic behind east stalls", $realtime);
      for (int stall = 0; stall < 4; stall++) begin
        for (int delay = 0; delay < 16; delay++) begin
          int        id;
          bit        error;
          bit [63:0] rdata;
          bit [31:0] written = $urandom;
          write_counter(win_w, written + 32'($urandom_range(1, 3)), $urandom);
          wait_clk(5);

          // A long write ahead keeps the east port busy while the access passes
          words = {};
          put_sub(words, tag_other, 48, 0, good_offset(win_other, 48));
          for (int k = 0; k < 4; k++) put_sub(words, tag_w, 8 * (k % 2), 1, good_offset(win_w, 8));
          car_hold = 1;
          queue_carrier(words);
          @(posedge hclk);
          id = ahb_post(1, 16'h2800 + 16'(8 * win_w), 3'd2, {32'($urandom), written});
          while (!(dp.open && dp.kind == K_TABLE)) @(posedge hclk);
          wait_clk(delay);
          car_hold = 0;
          if (stall > 0) begin
            wait_clk((delay + stall) % 5);
            wr_stall = 1;
            wait_clk(stall + delay % 3);
            wr_stall = 0;
          end
          ahb_wait(id, error, rdata);
          if (error) fail("count write ended ERROR with the pipeline moving");
          drain();
          read_counter(win_w, value);
        end
      end

      // Give windows 0 to 15 a tag each in four sets of their own
      $display("[%0.3f ns] counters: pairs to one window with large counts", $realtime);
      begin
        bit [23:0] window_tag[16];
        int        pair_sets[$];
        while (pair_sets.size() < 4) begin
          int set = 2 * $urandom_range(255) + pair_sets.size() % 2;
          bit clash = 0;
          foreach (even_sets[i]) if (even_sets[i] == set) clash = 1;
          foreach (odd_sets[i]) if (odd_sets[i] == set) clash = 1;
          foreach (pair_sets[i]) if (pair_sets[i] == set) clash = 1;
          if (!clash) pair_sets.push_back(set);
        end
        for (int w = 0; w < 16; w++) begin
          int set = pair_sets[w / 4];
          bit [14:0] high = {11'($urandom), 4'(w)};
          window_tag[w] = {high, 9'(set)};
          write_tag(set, w % 4, {1'b1, 8'd0, high, 8'(w)});
        end

        // Step the bit that the compare must carry to or stop at. Each round
        // gives every pattern to one window of each bank.
        for (int round = 0; round < 62; round++) begin
          int bit_index = 1 + round % 31;
          wr_ready_percent = (round < 31) ? 100 : 60;
          for (int w = 0; w < 16; w++) begin
            bit [31:0] count = $urandom;
            bit [31:0] threshold;
            bit [31:0] ones = (32'd1 << bit_index) - 1;
            case ((w / 2 + round) % 8)
              0: begin
                count = (count | ones) & ~(32'd1 << bit_index);
                count[0] = $urandom_range(1);
                threshold = count + 2;
              end
              1: begin
                count = count & ~(32'd1 << bit_index) & ~32'd2;
                threshold = count + 2 + (32'd1 << bit_index);
              end
              2: begin
                count = count | (32'd1 << bit_index);
                threshold = count & ~(32'd1 << bit_index);
              end
              3: begin
                count = count & ~(32'd1 << bit_index);
                threshold = count | (32'd1 << bit_index);
              end
              4: begin
                count = (count | ones) & ~(32'd1 << bit_index);
                threshold = count + 1;
              end
              5: begin
                count = (count | ones) & ~(32'd1 << bit_index);
                threshold = count + 3;
              end
              6: begin
                count = 32'hFFFF_FFFF - 32'(bit_index % 3);
                threshold = 32'(bit_index % 4);
              end
              default: threshold = count - 32'(bit_index % 3);
            endcase
            write_counter(w, threshold, count);
          end

          // Zero-length submessages take one word each, so a flit holds four
          // pairs. The miss at the end shows when the carrier has passed.
          words = {};
          for (int w = 0; w < 16; w++) begin
            put_sub(words, window_tag[w], 0, 1, good_offset(w, 0));
            put_sub(words, window_tag[w], 0, 1, good_offset(w, 0));
          end
          put_sub(words, miss_tag(pick_set(1)), 0, 0, $urandom);
          queue_carrier(words);
          drain();
          for (int w = 0; w < 16; w++) read_counter(w, value);
        end

        // Random counts, with one or both lanes of a pair flagged
        for (int round = 0; round < 16; round++) begin
          bit [31:0] half;
          wr_ready_percent = (round % 2) ? 60 : 100;
          for (int w = 0; w < 16; w++) begin
            bit [31:0] count, threshold;
            pick_count(count, threshold);
            write_counter(w, threshold, count);
          end
          words = {};
          for (int w = 0; w < 16; w++) begin
            repeat (1 + $urandom_range(1)) begin
              int flags = $urandom_range(5);
              put_sub(words, window_tag[w], 0, flags != 5, good_offset(w, 0));
              put_sub(words, window_tag[w], 0, flags != 4, good_offset(w, 0));
            end
          end
          put_sub(words, miss_tag(pick_set(1)), 0, 0, $urandom);
          queue_carrier(words);
          drain();
          for (int w = 0; w < 16; w++) read_counter_half(w, round % 2, half);
        end
        wr_ready_percent = 100;
      end

      $display("[%0.3f ns] counters: misses and faults mixed with table writes", $realtime);
      wr_ready_percent = 80;
      for (int round = 0; round < 30; round++) begin
        words = {};
        for (int k = 0; k < 8; k++) put_random(words, 56, 60);
        queue_carrier(words);
        case ($urandom_range(3))
          0: begin
            int set = pick_set($urandom_range(1));
            int way = $urandom_range(3);
            bit [31:0] entry = {1'($urandom), 8'd0, way_high[set][way], 8'(way_window[set][way])};
            void'(ahb_post(1, tag_addr(set, way), 3'd2, tag_lanes(tag_addr(set, way), entry)));
          end
          1: begin
            int w = $urandom_range(15);
            bit [63:0] entry = window_entry[w];
            entry[62] = $urandom_range(1);
            entry[53:33] = 21'($urandom_range(3));
            void'(ahb_post(1, 16'h2000 + 16'(8 * w), 3'd3, entry));
          end
          2: void'(ahb_post(1, 16'h2804 + 16'(8 * $urandom_range(15)), 3'd2, {32'($urandom_range(20)), 32'd0}));
          default: void'(ahb_post(0, 16'h2800 + 16'(8 * $urandom_range(15)), 3'd3, 0));
        endcase
        wait_clk($urandom_range(20));
      end
      drain();
    endtask

    task test_backpressure();
      bit [63:0] words[$];
      bit [31:0] status;
      bit        error;
      bit [63:0] rdata;
      int        id;
      setup_tables(3, 1);
      gap_percent = 5;
      wr_ready_percent = 60;
      cpl_ready_percent = 50;

      $display("[%0.3f ns] backpressure: random east and north ready", $realtime);
      for (int c = 0; c < 40; c++) begin
        words = {};
        for (int k = 0; k < 1 + $urandom_range(12); k++) put_random(words, 56, 50);
        queue_carrier(words);
        if (c % 8 == 0) void'(ahb_post(0, 16'h2800 + 16'(8 * $urandom_range(15)), 3'd3, 0));
      end
      wait_flits();

      $display("[%0.3f ns] backpressure: east stalls", $realtime);
      for (int c = 0; c < 10; c++) begin
        words = {};
        for (int k = 0; k < 10; k++) put_random(words, 56, 50);
        queue_carrier(words);
      end
      for (int s = 0; s < 6; s++) begin
        wr_stall = 1;
        wait_clk(10 + $urandom_range(30));
        if (s % 2) read_status(status);
        wr_stall = 0;
        wait_clk($urandom_range(10));
      end
      wait_flits();

      // Stall the east port a little later in each round after a table write
      // is taken, so the write is held at each stage in turn until it is
      // refused. Only reserved bits change, and the read-back shows whether
      // the write took effect.
      $display("[%0.3f ns] backpressure: table writes held by an east stall until refused", $realtime);
      wr_ready_percent = 100;
      cpl_ready_percent = 100;
      for (int delay = 0; delay < 24; delay++) begin
        int set = pick_set(delay % 2);
        int way = delay % 2;
        bit [15:0] addr = tag_addr(set, way);
        for (int c = 0; c < 6; c++) begin
          words = {};
          for (int k = 0; k < 8; k++) put_good(words, k % 2, 16 + 8 * $urandom_range(2), 30);
          queue_carrier(words);
        end
        wait_clk(10);
        if (delay % 4 < 2) id = ahb_post(1, addr, 3'd2, tag_lanes(addr, {way_valid[set][way], 8'($urandom), way_high[set][way], 8'(way_window[set][way])}));
        else id = ahb_post(1, 16'h2000 + 16'(8 * (delay % 16)), 3'd3, {window_entry[delay % 16][63:62], 8'($urandom), window_entry[delay % 16][53:0]});
        while (!(dp.open && dp.kind == K_TABLE)) @(posedge hclk);
        wait_clk(delay / 2);
        wr_stall = 1;
        ahb_wait(id, error, rdata);
        wait_clk(5);
        wr_stall = 0;
        drain();
        if (delay % 4 < 2) ahb_read(addr, 3'd2, rdata, error);
        else ahb_read(16'h2000 + 16'(8 * (delay % 16)), 3'd3, rdata, error);
      end

      $display("[%0.3f ns] backpressure: long north stall with a table write", $realtime);
      cpl_stall = 1;
      wr_ready_percent = 100;
      for (int c = 0; c < 8; c++) begin
        words = {};
        for (int k = 0; k < 8; k++) put_sub(words, miss_tag(pick_set(k % 2)), 0, 0, $urandom);
        queue_carrier(words);
      end
      wait_clk(60);
      id = ahb_post(1, 16'h2000 + 16'(8 * 3), 3'd3, window_with_spare(3, 8'hA5));
      wait_clk(30);
      read_status(status);
      if (status[2]) fail("pipeline reported idle during the north stall");
      ahb_wait(id, error, rdata);
      if (!error) fail("table write during a long north stall ended OKAY, expected ERROR");
      wait_clk(20);
      read_status(status);
      cpl_stall = 0;
      wait_flits();
      ahb_idle_all();
      ahb_read(16'h2000 + 16'(8 * 3), 3'd3, rdata, error);
      if (error) fail("window read after the stall ended ERROR");

      $display("[%0.3f ns] backpressure: skid register held with long payloads", $realtime);
      wr_ready_percent = 100;
      cpl_ready_percent = 100;
      wr_low_runs = 1;
      for (int c = 0; c < 40; c++) begin
        words = {};
        for (int f = 0; f < 4; f++) put_long_flit(words);
        queue_carrier(words);
      end

      // Counter accesses that reach the counter stage while the port stalls
      while (flitq.size() > 0) begin
        int window = $urandom_range(15);
        if (ahb_queue.size() == 0) begin
          case ($urandom_range(2))
            0: void'(ahb_post(1, 16'h2800 + 16'(8 * window), 3'd2, {32'($urandom), 32'($urandom_range(1000))}));
            1: void'(ahb_post(1, 16'h2800 + 16'(8 * window), 3'd3, {32'($urandom_range(1000)), 32'($urandom_range(1000))}));
            default: void'(ahb_post(0, 16'h2800 + 16'(8 * window), 3'd3, 0));
          endcase
        end
        wait_clk(1 + $urandom_range(8));
      end

      // A new carrier cuts off an open submessage, which leaves as a fault in
      // lane 0 beside a 49 to 56-byte submessage in lane 1. The write ahead
      // of them holds the east port, so the pair waits in the skid register.
      for (int c = 0; c < 16; c++) begin
        words = {};
        put_good(words, $urandom_range(1), 41 + $urandom_range(7), 50);
        put_good(words, $urandom_range(1), 56, 50);
        queue_carrier(words[0:7], 1, 0);
        words = {};
        put_good(words, $urandom_range(1), 49 + $urandom_range(7), 50);
        for (int f = 0; f < 2; f++) put_long_flit(words);
        queue_carrier(words);
      end
      wait_flits();
      wr_low_runs = 0;

      // A full event queue that the north port empties one event at a time,
      // with pairs of misses waiting for room
      $display("[%0.3f ns] backpressure: north port taking single events", $realtime);
      cpl_ready_percent = 8;
      for (int c = 0; c < 10; c++) begin
        words = {};
        for (int k = 0; k < 16; k++) put_sub(words, miss_tag(pick_set(k % 2)), 0, 0, $urandom);
        queue_carrier(words);
      end
      wait_flits();
      cpl_ready_percent = 100;

      // Stop the north port with 13 to 16 events queued, then offer a pair of
      // writes carrying one or two crossings at the start of a flit. The pair
      // must leave exactly when its events fit in the 16 entries of the queue.
      $display("[%0.3f ns] backpressure: crossings waiting for the last queue entries", $realtime);
      begin
        int        set_a = even_sets[0], set_b = odd_sets[0];
        bit [23:0] tag_a = {way_high[set_a][0], 9'(set_a)};
        bit [23:0] tag_b = {way_high[set_b][0], 9'(set_b)};
        int        win_a = way_window[set_a][0], win_b = way_window[set_b][0];
        for (int queued = 13; queued <= 16; queued++) begin
          for (int crossings = 1; crossings <= 2; crossings++) begin
            bit [31:0] count_a = $urandom, count_b = $urandom;
            int        writes_before;
            int        expected = (queued + crossings <= 16) ? 2 : 0;
            write_counter(win_a, count_a + 1, count_a);
            write_counter(win_b, count_b + 1, count_b);
            cpl_stall = 1;
            words = {};
            for (int k = 0; k < queued; k++) put_sub(words, miss_tag(pick_set(k % 2)), 0, 0, $urandom);
            while (words.size() % 8 != 0) put_sub(words, tag_a, 0, 0, good_offset(win_a, 0));
            put_sub(words, tag_a, 8, 1, good_offset(win_a, 8));
            put_sub(words, tag_b, 8, crossings == 2, good_offset(win_b, 8));
            writes_before = writes_accepted;
            queue_carrier(words);
            wait_flits();
            wait_clk(30);
            if (writes_accepted - writes_before != expected)
              fail($sformatf("%0d of the pair's writes accepted with %0d events queued and %0d more, expected %0d",
                             writes_accepted - writes_before, queued, crossings, expected));
            cpl_stall = 0;
            drain();
          end
        end
      end

      // A lone write that waits for wr_ready keeps the core busy from its
      // flit's acceptance until the write leaves, so status reads on every
      // hclk cycle must show the pipeline-idle bit fall once and rise once.
      // The release steps by one clk cycle each round, over four hclk
      // periods, to meet every phase of hclk at the ratios 2.5 and 2.75.
      $display("[%0.3f ns] backpressure: pipeline-idle bit read every hclk cycle while one write waits", $realtime);
      for (int offset = 0; offset < $ceil(4.0 * hclk_period / clk_period - 0.001); offset++) begin
        int    set = pick_set(offset % 2);
        int    way = (offset / 2) % 2;
        int    window = way_window[set][way];
        int    ids[$];
        string seen = "";
        int    changes = 0;

        // Hold back a carrier of one 8-byte write to a valid window
        words = {};
        put_sub(words, {way_high[set][way], 9'(set)}, 8, 0, good_offset(window, 8));
        car_hold = 1;
        wr_stall = 1;
        queue_carrier(words);
        wait_clk(20);

        // Release it into a run of status reads, then let the write go
        @(posedge hclk);
        repeat (40) ids.push_back(ahb_post(0, 16'h3004, 3'd2, 0));
        wait_clk(6 + offset);
        car_hold = 0;
        wait_clk(40);
        wr_stall = 0;
        foreach (ids[i]) begin
          ahb_wait(ids[i], error, rdata);
          seen = {seen, rdata[34] ? "1" : "0"};
        end

        // Count the changes of the bit
        for (int i = 1; i < seen.len(); i++)
          if (seen[i] != seen[i - 1]) changes++;
        if (seen[0] != "1" || seen[seen.len() - 1] != "1" || changes != 2)
          fail($sformatf("pipeline-idle bit read %s while one write waited (release offset %0d), expected one fall and one rise",
                         seen, offset));
      end
      drain();

      $display("[%0.3f ns] backpressure: both ports stalling at random", $realtime);
      wr_ready_percent = 40;
      cpl_ready_percent = 30;
      for (int c = 0; c < 30; c++) begin
        words = {};
        for (int k = 0; k < 1 + $urandom_range(12); k++) put_random(words, 56, 70);
        queue_carrier(words);
      end
      drain();
    endtask

    task test_core_reset();
      bit [63:0] words[$];
      bit [31:0] status;
      bit        error;
      bit [63:0] rdata;
      int        id, next_id;
      int        set_w, set_x;
      bit [23:0] tag_w, tag_x;
      int        win_w, win_x;
      setup_tables(3, 0);
      gap_percent = 0;
      set_w = even_sets[0];
      tag_w = {way_high[set_w][0], 9'(set_w)};
      win_w = way_window[set_w][0];
      set_x = odd_sets[0];
      tag_x = {way_high[set_x][0], 9'(set_x)};
      win_x = way_window[set_x][0];

      for (int r = 0; r < 3; r++) begin
        $display("[%0.3f ns] core reset %0d: crossings stalled east and north", $realtime, r);
        write_counter(win_w, 3, 0);
        write_counter(win_x, 1, 0);

        // A crossing queued behind a north stall
        cpl_stall = 1;
        words = {};
        for (int k = 0; k < 3; k++) put_sub(words, tag_w, 16, 1, good_offset(win_w, 16));
        queue_carrier(words);
        wait_flits();
        wait_clk(15);

        // Then a crossing held behind an east stall
        wr_stall = 1;
        words = {};
        put_sub(words, tag_x, 24, 1, good_offset(win_x, 24));
        for (int k = 0; k < 20; k++) put_random(words, 56, 50);
        queue_carrier(words);
        wait_clk(20 + 3 * r);

        core_reset_pulse(9 + r);
        flitq = {};
        wr_stall = 0;
        cpl_stall = 0;

        // A carrier offered in the first cycle after the reset ends
        words = {};
        for (int k = 0; k < 6; k++) put_good(words, k % 2, 24, 50);
        queue_carrier(words);
        drain();
        read_status(status);
        if (!status[1]) fail("status does not record the core reset");
        ahb_write(16'h3004, 3'd2, 64'h2_0000_0000, error);
        wait_clk(20);
        read_status(status);
        if (status[1]) fail("status core-was-reset bit not cleared by writing 1");
        read_counter(win_w, rdata);
        read_counter(win_x, rdata);
      end

      $display("[%0.3f ns] core reset: table transfers across a reset", $realtime);
      for (int r = 0; r < 8; r++) begin
        words = {};
        for (int k = 0; k < 10; k++) put_random(words, 56, 50);
        queue_carrier(words);
        case (r % 4)
          0: id = ahb_post(1, 16'h2800 + 16'(8 * win_w), 3'd3, {32'd50, 32'd7});
          1: id = ahb_post(1, 16'h2000 + 16'(8 * 5), 3'd3, window_with_spare(5, 8'h3C));
          2: id = ahb_post(0, 16'h2800 + 16'(8 * win_w), 3'd3, 0);
          default: id = ahb_post(1, tag_addr(set_w, 3), 3'd2, tag_lanes(tag_addr(set_w, 3), {1'b0, 8'd0, way_high[set_w][3], 8'd1}));
        endcase
        wait_clk(r);
        fork
          core_reset_pulse(8 + r);
          ahb_wait(id, error, rdata);
          begin
            // A transfer in the first fabric cycle after the reset ends
            wait (core_in_reset);
            wait (!core_in_reset);
            next_id = ahb_post(0, 16'h2800 + 16'(8 * win_w), 3'd3, 0);
          end
        join
        flitq = {};
        ahb_wait(next_id, error, rdata);
        if (error) fail("counter read in the first cycle after a core reset ended ERROR");
        drain();
        ahb_read(16'h2000 + 16'(8 * 5), 3'd3, rdata, error);
      end

      // Raise table writes from well inside a reset to a few cycles after it
      $display("[%0.3f ns] core reset: table writes raised around the end of a reset", $realtime);
      for (int step = 0; step < 32; step++) begin
        bit [31:0] count = $urandom;
        fork
          core_reset_pulse(10);
          begin
            wait (!rst_n);
            #((2.0 + 0.4 * step) * clk_period);
            if (step % 2) id = ahb_post(1, 16'h2800 + 16'(8 * win_w), 3'd2, {32'($urandom), count});
            else id = ahb_post(1, 16'h2000 + 16'(8 * 9), 3'd3, window_with_spare(9, 8'(count)));
            ahb_wait(id, error, rdata);
          end
        join
        wait_clk(10);
        ahb_read(16'h2800 + 16'(8 * win_w), 3'd3, rdata, error);
        if (error) fail("counter read after a core reset ended ERROR");
        ahb_read(16'h2000 + 16'(8 * 9), 3'd3, rdata, error);
        if (error) fail("window read after a core reset ended ERROR");
      end

      $display("[%0.3f ns] core reset: a table read while the core is held in reset", $realtime);
      fork
        core_reset_pulse(60);
        begin
          wait_clk(16);
          read_status(status);
          if (!status[0]) fail("status does not show the core in reset");
          ahb_read(16'h2000 + 16'(8 * 2), 3'd3, rdata, error);
          if (!error) fail("table read passed to a core in reset ended OKAY");
        end
      join
      wait_clk(10);
      drain();
    endtask

    // Fabric reset at every hclk cycle of a transfer
    task fabric_reset_at(int when, int kind);
      int        id, next_id;
      bit        error;
      bit [63:0] rdata;
      case (kind)
        0: id = ahb_post(1, 16'h2800 + 16'(8 * 4), 3'd3, {32'($urandom_range(100)), 32'($urandom_range(100))});
        1: id = ahb_post(0, 16'h2000 + 16'(8 * 6), 3'd3, 0);
        2: id = ahb_post(1, 16'h2000 + 16'(8 * 7), 3'd3, window_with_spare(7, 8'($urandom)));
        default: id = ahb_post(0, 16'h2800 + 16'(8 * 5), 3'd3, 0);
      endcase
      repeat (when) @(posedge hclk);
      #(0.4 * hclk_period) hresetn = 0;

      // Queue the next transfer for the first cycle after the reset ends
      case (kind)
        0: next_id = ahb_post(0, 16'h2800 + 16'(8 * 4), 3'd3, 0);
        1: next_id = ahb_post(0, 16'h2000 + 16'(8 * 7), 3'd3, 0);
        2: next_id = ahb_post(1, 16'h2800 + 16'(8 * 6), 3'd3, {32'd0, 32'($urandom_range(9))});
        default: next_id = ahb_post(0, 16'h3000, 3'd3, 0);
      endcase
      repeat (4 + kind) @(posedge hclk);
      #(0.4 * hclk_period) hresetn = 1;
      ahb_wait(id, error, rdata);
      ahb_wait(next_id, error, rdata);
      if (error) fail("first transfer after a fabric reset ended ERROR");

      // Read back the entry that the interrupted transfer addressed
      case (kind)
        0: ahb_read(16'h2800 + 16'(8 * 4), 3'd3, rdata, error);
        1: ahb_read(16'h2000 + 16'(8 * 6), 3'd3, rdata, error);
        2: ahb_read(16'h2000 + 16'(8 * 7), 3'd3, rdata, error);
        default: ahb_read(16'h2800 + 16'(8 * 5), 3'd3, rdata, error);
      endcase
      if (error) fail("read-back after a fabric reset ended ERROR");
      write_control(1);
    endtask

    task test_fabric_reset();
      bit [63:0] words[$];
      bit [31:0] status;
      bit        error;
      bit [63:0] rdata;
      setup_tables(2, 0);
      gap_percent = 0;

      $display("[%0.3f ns] fabric reset: at every cycle of a transfer", $realtime);
      for (int kind = 0; kind < 4; kind++)
        for (int when = 0; when < 12; when++) fabric_reset_at(when, kind);

      // Hold an access in the core behind a north stall, reset the fabric
      // side, and start another transfer at once. It must get its own answer.
      $display("[%0.3f ns] fabric reset: access held in the core across a fabric reset", $realtime);
      for (int r = 0; r < 4; r++) begin
        int id, next_id;
        cpl_stall = 1;
        words = {};
        for (int k = 0; k < 40; k++) put_sub(words, miss_tag(pick_set(k % 2)), 0, 0, $urandom);
        queue_carrier(words);
        wait_clk(60);
        id = ahb_post(r % 2, 16'h2800 + 16'(8 * (2 + r)), 3'd3, {32'd0, 32'($urandom)});
        while (!(dp.open && dp.kind == K_TABLE)) @(posedge hclk);
        wait_clk(8 + 2 * r);
        @(posedge hclk);
        #(0.4 * hclk_period) hresetn = 0;
        next_id = ahb_post(0, 16'h2000 + 16'(8 * (8 + r)), 3'd3, 0);
        repeat (4) @(posedge hclk);
        #(0.4 * hclk_period) hresetn = 1;
        wait_clk(10 + 4 * r);
        cpl_stall = 0;
        ahb_wait(id, error, rdata);
        ahb_wait(next_id, error, rdata);
        if (error) fail("window read after a fabric reset ended ERROR");
        wait_flits();
        write_control(1);
      end

      $display("[%0.3f ns] fabric reset: data phase of another slave", $realtime);
      for (int when = 0; when < 3; when++) begin
        int id = ahb_post(0, 16'h1234, 3'd2, 0, NONSEQ, 0);
        repeat (when) @(posedge hclk);
        #(0.4 * hclk_period) hresetn = 0;
        repeat (5) @(posedge hclk);
        #(0.4 * hclk_period) hresetn = 1;
        ahb_wait(id, error, rdata);
        write_control(1);
      end

      $display("[%0.3f ns] fabric reset: IDLE, BUSY and bad transfers", $realtime);
      begin
        int ids[$];
        bit [15:0] region_base[4] = '{16'h0040, 16'h2008, 16'h2808, 16'h3000};
        ids.push_back(ahb_post(0, 16'h3000, 3'd2, 0, IDLE));
        ids.push_back(ahb_post(0, 16'h2000, 3'd3, 0, BUSY));
        ids.push_back(ahb_post(1, 16'h2008, 3'd2, 64'hDEAD));
        ids.push_back(ahb_post(0, 16'h0004, 3'd3, 0));
        ids.push_back(ahb_post(1, 16'h2802, 3'd2, 64'h1));
        ids.push_back(ahb_post(0, 16'h3008, 3'd2, 0));
        ids.push_back(ahb_post(1, 16'h3004, 3'd3, 0));
        ids.push_back(ahb_post(0, 16'h2000, 3'd1, 0));
        ids.push_back(ahb_post(1, 16'hF000, 3'd2, 0));
        ids.push_back(ahb_post(0, 16'h3000, 3'd3, 0));
        foreach (ids[i]) ahb_wait(ids[i], error, rdata);
        ahb_read(16'h2008, 3'd3, rdata, error);

        // Every misaligned byte offset in each region, both sizes
        ids = {};
        foreach (region_base[r]) begin
          for (int offset = 1; offset < 8; offset++) begin
            ids.push_back(ahb_post(offset % 2, region_base[r] + 16'(offset), 3'd3, {$urandom, $urandom}));
            if (offset % 4 != 0) ids.push_back(ahb_post(!(offset % 2), region_base[r] + 16'(offset), 3'd2, {$urandom, $urandom}));
          end
          foreach (ids[i]) ahb_wait(ids[i], error, rdata);
          ids = {};
        end
        ahb_read(16'h2008, 3'd3, rdata, error);
        ahb_read(16'h2808, 3'd3, rdata, error);

        // Control and status with one address bit flipped. Above bit 11 the
        // flip lands in the tables, so only reads go there.
        for (int b = 0; b < 16; b++) begin
          bit [15:0] addr = 16'h3000 ^ (16'd1 << b);
          ids.push_back(ahb_post(0, addr, 3'd3, 0));
          ids.push_back(ahb_post(0, addr | 16'd4, 3'd2, 0));
          if (b < 12) begin
            ids.push_back(ahb_post(1, addr, 3'd3, {$urandom, $urandom}));
            ids.push_back(ahb_post(1, addr | 16'd4, 3'd2, {$urandom, $urandom}));
          end
          foreach (ids[i]) ahb_wait(ids[i], error, rdata);
          ids = {};
        end
        write_control(1);
      end

      $display("[%0.3f ns] fabric reset: receive enable off and on", $realtime);
      for (int r = 0; r < 4; r++) begin
        words = {};
        for (int k = 0; k < 40; k++) put_good(words, k % 2, 24, 30);
        queue_carrier(words);
        words = {};
        for (int k = 0; k < 6; k++) put_good(words, k % 2, 24, 30);
        queue_carrier(words);
        wait_clk(3);
        if (r % 2 == 0) write_control(0);
        else begin
          @(posedge hclk);
          #(0.4 * hclk_period) hresetn = 0;
          repeat (4) @(posedge hclk);
          #(0.4 * hclk_period) hresetn = 1;
          repeat (3) @(posedge hclk);
        end
        wait_clk(150);
        if (flitq.size() == 0) fail("carrier port kept taking carriers with receive enable clear");
        if (!at_boundary) fail("carrier port stopped inside a carrier when receive enable was cleared");
        write_control(1);
        wait_flits();
      end
      drain();
    endtask

    // Fill all four ways of a set with valid entries
    task load_full_set(int set, bit [7:0] windows[4]);
      for (int w = 0; w < 4; w++) way_high[set][w] = '1;
      for (int w = 0; w < 4; w++) begin
        way_high[set][w] = fresh_high(set);
        way_valid[set][w] = 1;
        way_window[set][w] = windows[w];
        write_tag(set, w, {1'b1, 8'($urandom), way_high[set][w], windows[w]});
      end
    endtask

    task check_tag_entries();
      bit [31:0] entry;
      foreach (even_sets[i]) for (int w = 0; w < 4; w++) read_tag(even_sets[i], w, entry);
      foreach (odd_sets[i]) for (int w = 0; w < 4; w++) read_tag(odd_sets[i], w, entry);
    endtask

    task check_counter_entries();
      bit [63:0] value;
      bit [31:0] half;
      for (int w = 0; w < 256; w++) begin
        read_counter(w, value);
        read_counter_half(w, w % 2, half);
        read_counter_half(w, !(w % 2), half);
      end
    endtask

    // Hits to every way of both banks, with some misses
    task send_way_traffic(int carriers);
      bit [63:0] words[$];
      for (int c = 0; c < carriers; c++) begin
        words = {};
        for (int k = 0; k < 8; k++) begin
          int set = pick_set($urandom_range(1));
          int way = $urandom_range(3);
          int len = 8 * $urandom_range(3);
          if ($urandom_range(7) == 0) put_sub(words, miss_tag(set), len, 1, $urandom);
          else put_sub(words, {way_high[set][way], 9'(set)}, len, $urandom_range(1), good_offset(way_window[set][way], len));
        end
        queue_carrier(words);
      end
      drain();
    endtask

    task test_tables();
      bit [7:0] even_windows[4], odd_windows[4];
      bit [7:0] used[int];
      gap_percent = 0;

      $display("[%0.3f ns] tables: every window and counter entry", $realtime);
      for (int w = 0; w < 256; w++) begin
        bit [32:0] base = {1'($urandom), 32'($urandom)};
        bit valid = $urandom_range(15) != 0;
        bit perm = $urandom_range(15) != 0;
        window_entry[w] = {valid, perm, 8'($urandom), 21'($urandom_range(1, 4)), base};
        write_window(w, window_entry[w]);
        write_counter(w, $urandom, $urandom);
      end
      check_counter_entries();

      // Give every other set of a bank the complement of the window indices
      // of the set before, so every bit of every way is seen at both values
      $display("[%0.3f ns] tables: all four ways of both banks", $realtime);
      even_sets = {};
      odd_sets = {};
      while (even_sets.size() < 6) begin
        int s = 2 * $urandom_range(255);
        if (!used.exists(s)) begin used[s] = 1; even_sets.push_back(s); end
      end
      while (odd_sets.size() < 6) begin
        int s = 2 * $urandom_range(255) + 1;
        if (!used.exists(s)) begin used[s] = 1; odd_sets.push_back(s); end
      end
      for (int i = 0; i < 6; i++) begin
        for (int w = 0; w < 4; w++) begin
          even_windows[w] = (i % 2) ? ~even_windows[w] : 8'($urandom);
          odd_windows[w] = (i % 2) ? ~odd_windows[w] : 8'($urandom);
        end
        load_full_set(even_sets[i], even_windows);
        load_full_set(odd_sets[i], odd_windows);
      end
      check_tag_entries();

      $display("[%0.3f ns] tables: hits to every way", $realtime);
      send_way_traffic(30);
      wr_ready_percent = 70;
      send_way_traffic(30);
      check_counter_entries();

      $display("[%0.3f ns] tables: ways rewritten with other windows", $realtime);
      for (int i = 0; i < 6; i++) begin
        for (int w = 0; w < 4; w++) begin
          even_windows[w] = ~8'(way_window[even_sets[i]][w]);
          odd_windows[w] = ~8'(way_window[odd_sets[i]][w]);
        end
        load_full_set(even_sets[i], even_windows);
        load_full_set(odd_sets[i], odd_windows);
      end
      check_tag_entries();
      wr_ready_percent = 100;
      send_way_traffic(30);
      check_counter_entries();

      // Flagged traffic to one window while the skid register holds, with
      // reads of that counter and of the window 32 away from it
      $display("[%0.3f ns] tables: counter reads beside a held skid register", $realtime);
      wr_low_runs = 1;
      for (int round = 0; round < 8; round++) begin
        int set = pick_set(round % 2);
        int way = $urandom_range(3);
        int window = way_window[set][way];
        bit [63:0] words[$];
        for (int c = 0; c < 10; c++) begin
          words = {};
          for (int k = 0; k < 6; k++) put_sub(words, {way_high[set][way], 9'(set)}, 8 * $urandom_range(1, 2), 1, good_offset(window, 24));
          queue_carrier(words);
        end
        while (flitq.size() > 0) begin
          if (ahb_queue.size() == 0) void'(ahb_post(0, 16'h2800 + 16'(8 * (window ^ (($urandom_range(3) != 0) ? 32 : 0))), 3'd3, 0));
          wait_clk(1 + $urandom_range(3));
        end
        drain();
      end
      wr_low_runs = 0;
    endtask

    task test_random();
      bit [63:0] words[$];
      bit        error;
      bit [63:0] rdata;
      bit [31:0] status;
      setup_tables(4, 1);
      $display("[%0.3f ns] random: seed %0d", $realtime, seed);
      for (int c = 0; c < 90; c++) begin
        gap_percent = $urandom_range(3) * 10;
        wr_ready_percent = 40 + $urandom_range(60);
        cpl_ready_percent = 40 + $urandom_range(60);
        words = {};
        for (int k = 0; k < 1 + $urandom_range(14); k++) put_random(words, 63, 50);
        queue_carrier(words, $urandom_range(15) != 0, $urandom_range(15) != 0,
                      ($urandom_range(15) == 0) ? $urandom_range(127) : -1, $urandom_range(3));
        if ($urandom_range(15) == 0) queue_stray(1 + $urandom_range(2));
        if (ahb_queue.size() < 2) begin
          case ($urandom_range(7))
            0: begin
              int set = pick_set($urandom_range(1));
              int way = $urandom_range(3);
              bit [31:0] entry = {1'($urandom_range(3) != 0), 8'($urandom), way_high[set][way], 8'(way_window[set][way])};
              // Now and then give a higher way the tag of a lower one
              if (way > 0 && $urandom_range(3) == 0)
                entry = {1'b1, 8'($urandom), way_high[set][$urandom_range(way - 1)], 8'(2 * $urandom_range(7) + set % 2)};
              void'(ahb_post(1, tag_addr(set, way), 3'd2, tag_lanes(tag_addr(set, way), entry)));
            end
            1: begin
              int w = $urandom_range(WINDOWS - 1);
              bit [63:0] entry = window_entry[w];
              entry[62] = ($urandom_range(3) != 0);
              void'(ahb_post(1, 16'h2000 + 16'(8 * w), 3'd3, entry));
            end
            2: void'(ahb_post(1, 16'h2804 + 16'(8 * $urandom_range(WINDOWS - 1)), 3'd2, {32'($urandom_range(30)), 32'd0}));
            3: begin
              int w = $urandom_range(WINDOWS - 1);
              void'(ahb_post(1, 16'h2800 + 16'(8 * w), 3'd2, {32'd0, 32'($urandom_range(10))}));
              void'(ahb_post(0, 16'h2800 + 16'(8 * w), 3'd3, 0));
            end
            4: void'(ahb_post(0, tag_addr(pick_set($urandom_range(1)), $urandom_range(3)), 3'd2, 0));
            5: void'(ahb_post(0, 16'h3004, 3'd2, 0));
            6: void'(ahb_post(0, 16'h2000 + 16'(8 * $urandom_range(WINDOWS - 1)), 3'd3, 0));
            default: void'(ahb_post(0, 16'h2800 + 16'(8 * $urandom_range(WINDOWS - 1)), 3'd3, 0));
          endcase
        end
        if ($urandom_range(9) == 0) begin
          wr_stall = $urandom_range(1);
          cpl_stall = !wr_stall;
          wait_clk(20 + $urandom_range(40));
          wr_stall = 0;
          cpl_stall = 0;
        end
        if (flitq.size() > 30) wait_clk(20);
      end
      drain();
    endtask

  endclass

  bench_tasks run = new();

  // Run

  initial begin
    real limit = 200000.0;
    #(limit);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1;
    $display("[%0.3f ns] test %s seed %0d, clk %0.3f ns, hclk %0.3f ns", $realtime, test_name, seed, clk_period, hclk_period);
    run.start_up();
    case (test_name)
      "workload":      run.test_workload();
      "latency":       run.test_latency();
      "conflicts":     run.test_conflicts();
      "malformed":     run.test_malformed();
      "counters":      run.test_counters();
      "backpressure":  run.test_backpressure();
      "core_reset":    run.test_core_reset();
      "fabric_reset":  run.test_fabric_reset();
      "random":        run.test_random();
      "tables":        run.test_tables();
      default:         fail({"unknown test ", test_name});
    endcase

    $display("[%0.3f ns] final checks", $realtime);
    run.drain();
    run.check_counters();
    run.check_idle_status();
    $display("[%0.3f ns] %0d flits, %0d writes, %0d events, %0d table transfers OKAY, %0d ERROR (%0d across a core reset), %0d cut by a fabric reset, %0d histories at most",
             $realtime, flits_accepted, writes_accepted, events_accepted, table_okay, table_error, table_maybe, cut_by_reset, model.peak_worlds);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
