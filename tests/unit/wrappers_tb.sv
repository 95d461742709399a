// Wrapper unit testbench

module wrappers_tb;

  localparam int RANDOM_CYCLES = 20000;

  logic clk = 1'b0;
  int   errors = 0;

  always #5 clk = !clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(gate_test),
    .gated_clk  (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  // Synchronizers
  logic       sync_reset = 1'b1;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_zero_q;
  logic [2:0] sync_one_q;

  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b000)) u_sync_zero (
    .clk  (clk),
    .reset(sync_reset),
    .d    (sync_d),
    .q    (sync_zero_q)
  );

  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync_one (
    .clk  (clk),
    .reset(sync_reset),
    .d    (sync_d),
    .q    (sync_one_q)
  );

  logic reset_n_in = 1'b1;
  logic test_mode = 1'b0;
  logic reset_out;

  reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n_in(reset_n_in),
    .test_mode (test_mode),
    .reset     (reset_out)
  );

  // Memories
  logic        reset = 1'b1;
  logic        tag_ce = 1'b0;
  logic        tag_we = 1'b0;
  logic [7:0]  tag_addr = '0;
  logic [31:0] tag_wdata = '0;
  logic [31:0] tag_rdata;
  logic        win_ce = 1'b0;
  logic        win_we = 1'b0;
  logic [6:0]  win_addr = '0;
  logic [63:0] win_wdata = '0;
  logic [63:0] win_rdata;
  logic        rf_ren = 1'b0;
  logic [6:0]  rf_raddr = '0;
  logic        rf_wen = 1'b0;
  logic [6:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_rdata;

  sram_256x32 u_sram_256x32 (
    .clk  (clk),
    .reset(reset),
    .ce   (tag_ce),
    .we   (tag_we),
    .addr (tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  sram_128x64 u_sram_128x64 (
    .clk  (clk),
    .reset(reset),
    .ce   (win_ce),
    .we   (win_we),
    .addr (win_addr),
    .wdata(win_wdata),
    .rdata(win_rdata)
  );

  rf_128x64 u_rf_128x64 (
    .clk  (clk),
    .reset(reset),
    .ren  (rf_ren),
    .raddr(rf_raddr),
    .wen  (rf_wen),
    .waddr(rf_waddr),
    .wdata(rf_wdata),
    .rdata(rf_rdata)
  );

  // Reference contents
  logic [31:0] tag_ref [256];
  logic [63:0] win_ref [128];
  logic [63:0] rf_ref [128];
  logic [31:0] tag_expect;
  logic [63:0] win_expect;
  logic [6:0]  rf_held;
  bit          tag_read_seen = 1'b0;
  bit          win_read_seen = 1'b0;
  bit          rf_read_seen = 1'b0;

  // Update the references at each edge from the inputs set before it
  always @(posedge clk) begin
    if (!reset) begin
      if (tag_ce && tag_we) tag_ref[tag_addr] = tag_wdata;
      if (tag_ce && !tag_we) begin
        tag_expect = tag_ref[tag_addr];
        tag_read_seen = 1'b1;
      end
      if (win_ce && win_we) win_ref[win_addr] = win_wdata;
      if (win_ce && !win_we) begin
        win_expect = win_ref[win_addr];
        win_read_seen = 1'b1;
      end
      if (rf_wen) rf_ref[rf_waddr] = rf_wdata;
      if (rf_ren) begin
        rf_held = rf_raddr;
        rf_read_seen = 1'b1;
      end
    end
  end

  // Check the read data in the middle of every cycle
  always @(negedge clk) begin
    if (!reset) begin
      if (tag_read_seen)
        check(tag_rdata === tag_expect,
              $sformatf("tag rdata %h, expected %h", tag_rdata, tag_expect));
      if (win_read_seen)
        check(win_rdata === win_expect,
              $sformatf("window rdata %h, expected %h", win_rdata, win_expect));
      if (rf_read_seen)
        check(rf_rdata === rf_ref[rf_held],
              $sformatf("rf rdata %h, expected %h (entry %0d)", rf_rdata, rf_ref[rf_held], rf_held));
    end
  end

  // Set inputs after the edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic rf_cycle(input bit ren, input int raddr, input bit wen, input int waddr,
                          input logic [63:0] wdata);
    rf_ren   = ren;
    rf_raddr = 7'(raddr);
    rf_wen   = wen;
    rf_waddr = 7'(waddr);
    rf_wdata = wdata;
    next_cycle();
    rf_ren = 1'b0;
    rf_wen = 1'b0;
  endtask

  int edges_before;
  int reset_edge;

  initial begin
    $display("wrappers_tb: start");

    // Check the clock gate
    repeat (2) next_cycle();
    edges_before = gated_edges;
    repeat (4) next_cycle();
    check(gated_edges == edges_before, "gated clock runs while disabled");
    gate_enable = 1'b1;
    repeat (4) next_cycle();
    check(gated_edges == edges_before + 4,
          $sformatf("gated clock gave %0d edges for 4 enabled cycles", gated_edges - edges_before));
    gate_enable = 1'b0;
    gate_test = 1'b1;
    edges_before = gated_edges;
    repeat (3) next_cycle();
    check(gated_edges == edges_before + 3, "test enable does not open the gate");
    gate_test = 1'b0;
    edges_before = gated_edges;
    repeat (3) next_cycle();
    check(gated_edges == edges_before, "gate stays open after enables drop");
    $display("wrappers_tb: clock gate done");

    // Check the synchronizer reset values and latency
    sync_d = 3'b010;
    next_cycle();
    check(sync_zero_q == 3'b000 && sync_one_q == 3'b101, "sync_2ff reset value");
    sync_reset = 1'b0;
    next_cycle();
    check(sync_zero_q == 3'b000 && sync_one_q == 3'b101, "sync_2ff output changed after one edge");
    next_cycle();
    check(sync_zero_q == 3'b010 && sync_one_q == 3'b010, "sync_2ff output not there after two edges");
    sync_d = 3'b111;
    next_cycle();
    check(sync_zero_q == 3'b010, "sync_2ff took one edge");
    next_cycle();
    check(sync_zero_q == 3'b111, "sync_2ff lost data");
    $display("wrappers_tb: sync_2ff done");

    // Check the reset synchronizer edges and the bypass
    repeat (3) next_cycle();
    check(reset_out == 1'b0, "reset asserted with reset_n_in high");
    reset_n_in = 1'b0;
    next_cycle();
    check(reset_out == 1'b0, "reset asserted at the first edge");
    next_cycle();
    check(reset_out == 1'b1, "reset not asserted at the second edge");
    repeat (3) next_cycle();
    reset_n_in = 1'b1;
    next_cycle();
    check(reset_out == 1'b1, "reset released at the first edge");
    next_cycle();
    check(reset_out == 1'b0, "reset not released at the second edge");
    test_mode = 1'b1;
    #1;
    check(reset_out == 1'b0, "test mode bypass with reset_n_in high");
    reset_n_in = 1'b0;
    #1;
    check(reset_out == 1'b1, "test mode bypass does not follow reset_n_in");
    reset_n_in = 1'b1;
    #1;
    check(reset_out == 1'b0, "test mode bypass does not release");
    test_mode = 1'b0;
    $display("wrappers_tb: reset_sync done");

    // Fill the memories so that every reference entry is known
    reset = 1'b0;
    for (int entry = 0; entry < 256; entry++) begin
      tag_ce = 1'b1;
      tag_we = 1'b1;
      tag_addr = 8'(entry);
      tag_wdata = $urandom();
      win_ce = entry < 128;
      win_we = 1'b1;
      win_addr = 7'(entry);
      win_wdata = {$urandom(), $urandom()};
      rf_wen = entry < 128;
      rf_waddr = 7'(entry);
      rf_wdata = {$urandom(), $urandom()};
      next_cycle();
    end
    tag_ce = 1'b0;
    win_ce = 1'b0;
    rf_wen = 1'b0;
    $display("wrappers_tb: memories filled");

    // Hold read data across idle cycles and writes
    tag_ce = 1'b1;
    tag_we = 1'b0;
    tag_addr = 8'd17;
    win_ce = 1'b1;
    win_we = 1'b0;
    win_addr = 7'd9;
    next_cycle();
    tag_ce = 1'b0;
    win_ce = 1'b0;
    repeat (5) next_cycle();
    tag_ce = 1'b1;
    tag_we = 1'b1;
    tag_addr = 8'd17;
    tag_wdata = 32'h1234_5678;
    win_ce = 1'b1;
    win_we = 1'b1;
    win_addr = 7'd3;
    win_wdata = 64'h0bad_cafe_0000_0001;
    next_cycle();
    tag_ce = 1'b0;
    win_ce = 1'b0;
    repeat (3) next_cycle();
    check(tag_expect != 32'h1234_5678, "tag hold test reads the written word");
    $display("wrappers_tb: sram hold done");

    // Forward a write at the read's own edge
    rf_cycle(1, 40, 1, 40, 64'h1111_2222_3333_4444);
    check(rf_rdata === 64'h1111_2222_3333_4444, "rf same-edge write not forwarded");
    repeat (2) next_cycle();

    // Forward writes while the data is held
    rf_cycle(1, 41, 0, 0, '0);
    rf_cycle(0, 0, 1, 41, 64'h5555_6666_7777_8888);
    check(rf_rdata === 64'h5555_6666_7777_8888, "rf write in the first held cycle not forwarded");
    repeat (3) next_cycle();
    rf_cycle(0, 0, 1, 41, 64'h9999_aaaa_bbbb_cccc);
    check(rf_rdata === 64'h9999_aaaa_bbbb_cccc, "rf later write not forwarded");
    rf_cycle(0, 0, 1, 42, 64'hdead_beef_dead_beef);
    check(rf_rdata === 64'h9999_aaaa_bbbb_cccc, "rf write to another entry changed the held data");

    // Read and write the same entry back to back
    rf_cycle(1, 42, 1, 41, 64'h0000_0000_0000_0007);
    rf_cycle(1, 41, 1, 42, 64'h0000_0000_0000_0008);
    check(rf_rdata === 64'h0000_0000_0000_0007, "rf read after write lost the write");
    rf_cycle(1, 42, 0, 0, '0);
    check(rf_rdata === 64'h0000_0000_0000_0008, "rf read after the earlier write");
    $display("wrappers_tb: rf forwarding done");

    // Run random traffic against the references
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      tag_ce = $urandom_range(0, 2) != 0;
      tag_we = $urandom_range(0, 2) == 0;
      tag_addr = 8'($urandom_range(0, 7));
      tag_wdata = $urandom();
      win_ce = $urandom_range(0, 2) != 0;
      win_we = $urandom_range(0, 2) == 0;
      win_addr = 7'($urandom_range(0, 7));
      win_wdata = {$urandom(), $urandom()};
      rf_ren = $urandom_range(0, 3) == 0;
      rf_raddr = 7'($urandom_range(0, 3));
      rf_wen = $urandom_range(0, 1) == 0;
      rf_waddr = 7'($urandom_range(0, 3));
      rf_wdata = {$urandom(), $urandom()};
      next_cycle();
      if (cycle % 5000 == 4999)
        $display("wrappers_tb: %0d random cycles, %0d errors", cycle + 1, errors);
    end

    if (errors == 0)
      $display("wrappers_tb: PASS");
    else
      $fatal(1, "wrappers_tb: FAIL with %0d errors", errors);
    $finish;
  end

endmodule
