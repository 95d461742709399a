// Gated macro wrapper testbench

module gated_wrappers_tb;

  localparam int RANDOM_CYCLES = 4000;
  localparam int SHOWN_ERRORS = 20;

  logic clk = 1'b0;
  int   errors = 0;
  int   edge_errors = 0;

  always #5 clk = !clk;

  // Show only the first errors, because a stuck gate fails every cycle
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors - edge_errors <= SHOWN_ERRORS)
        $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Show fewer edge count errors, so that data errors still show
  task automatic check_edges(input bit condition, input string message);
    if (!condition) begin
      errors++;
      edge_errors++;
      if (edge_errors <= SHOWN_ERRORS / 4)
        $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Wrappers
  logic        tag_reset = 1'b1;
  logic        tag_scan = 1'b0;
  logic        tag_ce = 1'b0;
  logic        tag_we = 1'b0;
  logic [7:0]  tag_addr = '0;
  logic [31:0] tag_wdata = '0;
  logic [31:0] tag_rdata;
  logic        win_reset = 1'b1;
  logic        win_scan = 1'b0;
  logic        win_ce = 1'b0;
  logic        win_we = 1'b0;
  logic [6:0]  win_addr = '0;
  logic [63:0] win_wdata = '0;
  logic [63:0] win_rdata;
  logic        rf_reset = 1'b1;
  logic        rf_scan = 1'b0;
  logic        rf_ren = 1'b0;
  logic [6:0]  rf_raddr = '0;
  logic        rf_wen = 1'b0;
  logic        rf_write_clock_enable = 1'b0;
  logic [6:0]  rf_waddr = '0;
  logic [63:0] rf_wdata = '0;
  logic [63:0] rf_rdata;

  sram_256x32 u_tag (
    .clk    (clk),
    .reset  (tag_reset),
    .scan_en(tag_scan),
    .ce     (tag_ce),
    .we     (tag_we),
    .addr   (tag_addr),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  sram_128x64 u_window (
    .clk    (clk),
    .reset  (win_reset),
    .scan_en(win_scan),
    .ce     (win_ce),
    .we     (win_we),
    .addr   (win_addr),
    .wdata  (win_wdata),
    .rdata  (win_rdata)
  );

  rf_128x64 u_rf (
    .clk               (clk),
    .reset             (rf_reset),
    .scan_en           (rf_scan),
    .ren               (rf_ren),
    .raddr             (rf_raddr),
    .wen               (rf_wen),
    .write_clock_enable(rf_write_clock_enable),
    .waddr             (rf_waddr),
    .wdata             (rf_wdata),
    .rdata             (rf_rdata)
  );

  // Macro clock edges, counted at the macro pins
  int tag_edges = 0;
  int win_edges = 0;
  int rf_read_edges = 0;
  int rf_write_edges = 0;

  always @(posedge u_tag.u_macro.clk) tag_edges++;
  always @(posedge u_window.u_macro.clk) win_edges++;
  always @(posedge u_rf.u_macro.rclk) rf_read_edges++;
  always @(posedge u_rf.u_macro.wclk) rf_write_edges++;

  // Reference contents and expected edges
  logic [31:0] tag_ref [256];
  logic [63:0] win_ref [128];
  logic [63:0] rf_ref [128];
  logic [31:0] tag_expect;
  logic [63:0] win_expect;
  logic [6:0]  rf_held;
  bit          tag_read_seen = 1'b0;
  bit          win_read_seen = 1'b0;
  bit          rf_read_seen = 1'b0;
  int          tag_accesses = 0;
  int          win_accesses = 0;
  int          rf_reads = 0;
  int          rf_write_cycles = 0;
  int          tag_scan_cycles = 0;
  int          win_scan_cycles = 0;
  int          rf_read_scan_cycles = 0;
  int          rf_write_scan_cycles = 0;

  // Update the references at each edge from the inputs set before it
  always @(posedge clk) begin
    if (tag_ce && tag_we) tag_ref[tag_addr] = tag_wdata;
    if (tag_ce && !tag_we && !tag_reset) begin
      tag_expect = tag_ref[tag_addr];
      tag_read_seen = 1'b1;
    end
    if (tag_ce) tag_accesses++;
    else if (tag_scan) tag_scan_cycles++;

    if (win_ce && win_we) win_ref[win_addr] = win_wdata;
    if (win_ce && !win_we && !win_reset) begin
      win_expect = win_ref[win_addr];
      win_read_seen = 1'b1;
    end
    if (win_ce) win_accesses++;
    else if (win_scan) win_scan_cycles++;

    if (rf_wen) rf_ref[rf_waddr] = rf_wdata;
    if (rf_ren) begin
      rf_held = rf_raddr;
      rf_read_seen = 1'b1;
    end
    if (rf_ren) rf_reads++;
    else if (rf_scan) rf_read_scan_cycles++;
    if (rf_write_clock_enable) rf_write_cycles++;
    else if (rf_scan) rf_write_scan_cycles++;
  end

  // Check the read data and the edge counts in the middle of every cycle
  always @(negedge clk) begin
    if (tag_read_seen)
      check(tag_rdata === tag_expect,
            $sformatf("tag rdata %h, expected %h", tag_rdata, tag_expect));
    if (win_read_seen)
      check(win_rdata === win_expect,
            $sformatf("window rdata %h, expected %h", win_rdata, win_expect));
    if (rf_read_seen)
      check(rf_rdata === rf_ref[rf_held],
            $sformatf("rf rdata %h, expected %h (entry %0d)", rf_rdata, rf_ref[rf_held], rf_held));

    check_edges(tag_edges == tag_accesses + tag_scan_cycles,
                $sformatf("tag macro saw %0d edges for %0d accesses and %0d test cycles",
                          tag_edges, tag_accesses, tag_scan_cycles));
    check_edges(win_edges == win_accesses + win_scan_cycles,
                $sformatf("window macro saw %0d edges for %0d accesses and %0d test cycles",
                          win_edges, win_accesses, win_scan_cycles));
    check_edges(rf_read_edges == rf_reads + rf_read_scan_cycles,
                $sformatf("rf read clock saw %0d edges for %0d reads and %0d test cycles",
                          rf_read_edges, rf_reads, rf_read_scan_cycles));
    check_edges(rf_write_edges == rf_write_cycles + rf_write_scan_cycles,
                $sformatf("rf write clock saw %0d edges for %0d write enable cycles and %0d test cycles",
                          rf_write_edges, rf_write_cycles, rf_write_scan_cycles));
  end

  // Set inputs after the edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Drive one access of a macro wrapper, 0 for the tag and 1 for the window
  task automatic sram_set(input int which, input bit ce, input bit we, input int addr,
                          input logic [63:0] wdata);
    if (which == 0) begin
      tag_ce    = ce;
      tag_we    = we;
      tag_addr  = 8'(addr);
      tag_wdata = wdata[31:0];
    end else begin
      win_ce    = ce;
      win_we    = we;
      win_addr  = 7'(addr);
      win_wdata = wdata;
    end
  endtask

  task automatic sram_cycle(input int which, input bit ce, input bit we, input int addr,
                            input logic [63:0] wdata);
    sram_set(which, ce, we, addr, wdata);
    next_cycle();
    sram_set(which, 1'b0, 1'b0, addr, wdata);
  endtask

  function automatic logic [63:0] sram_rdata(input int which);
    return which == 0 ? {32'd0, tag_rdata} : win_rdata;
  endfunction

  function automatic logic [63:0] sram_word(input int which, input logic [63:0] value);
    return which == 0 ? {32'd0, value[31:0]} : value;
  endfunction

  function automatic logic [63:0] sram_ref(input int which, input int addr);
    return which == 0 ? {32'd0, tag_ref[addr]} : win_ref[addr];
  endfunction

  function automatic int sram_edges(input int which);
    return which == 0 ? tag_edges : win_edges;
  endfunction

  task automatic sram_reset(input int which, input bit value);
    if (which == 0) tag_reset = value;
    else win_reset = value;
  endtask

  task automatic sram_scan(input int which, input bit value);
    if (which == 0) tag_scan = value;
    else win_scan = value;
  endtask

  task automatic rf_cycle(input bit ren, input int raddr, input bit wen, input int waddr,
                          input logic [63:0] wdata, input bit write_clock_enable);
    rf_ren                = ren;
    rf_raddr              = 7'(raddr);
    rf_wen                = wen;
    rf_write_clock_enable = write_clock_enable;
    rf_waddr              = 7'(waddr);
    rf_wdata              = wdata;
    next_cycle();
    rf_ren                = 1'b0;
    rf_wen                = 1'b0;
    rf_write_clock_enable = 1'b0;
  endtask

  string       names[2] = '{"tag", "window"};
  logic [63:0] word_a;
  logic [63:0] word_b;
  int          edges_before;
  int          read_edges_before;
  int          write_edges_before;

  initial begin
    $display("gated_wrappers_tb: start");

    // Hold every wrapper in reset without access
    repeat (3) next_cycle();
    check(tag_edges == 0 && win_edges == 0 && rf_read_edges == 0 && rf_write_edges == 0,
          "a macro clock ran during reset without access");
    tag_reset = 1'b0;
    win_reset = 1'b0;
    rf_reset  = 1'b0;
    next_cycle();

    // Fill the memories so that every reference entry is known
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
      rf_write_clock_enable = entry < 128;
      rf_waddr = 7'(entry);
      rf_wdata = {$urandom(), $urandom()};
      next_cycle();
    end
    tag_ce = 1'b0;
    win_ce = 1'b0;
    rf_wen = 1'b0;
    rf_write_clock_enable = 1'b0;
    $display("gated_wrappers_tb: memories filled, %0d tag, %0d window and %0d rf write edges",
             tag_edges, win_edges, rf_write_edges);

    for (int which = 0; which < 2; which++) begin
      word_a = which == 0 ? 64'h0000_0000_cafe_0001 : 64'h0123_4567_89ab_cdef;
      word_b = which == 0 ? 64'h0000_0000_cafe_0002 : 64'hfedc_ba98_7654_3210;

      // Read back a written word and hold it over idle cycles
      sram_cycle(which, 1, 1, 33, word_a);
      sram_cycle(which, 1, 0, 33, '0);
      check(sram_rdata(which) === word_a, {names[which], " read does not return the written word"});
      edges_before = sram_edges(which);
      repeat (4) begin
        next_cycle();
        check(sram_rdata(which) === word_a, {names[which], " output not held over idle cycles"});
      end
      check(sram_edges(which) == edges_before, {names[which], " macro clocked in idle cycles"});

      // Write while holding, then read the same and another entry
      sram_cycle(which, 1, 1, 33, word_b);
      check(sram_rdata(which) === word_a, {names[which], " output changed by a write"});
      sram_cycle(which, 1, 0, 33, '0);
      check(sram_rdata(which) === word_b, {names[which], " read after write misses the write"});
      sram_cycle(which, 1, 0, 34, '0);
      check(sram_rdata(which) === sram_ref(which, 34), {names[which], " read of another entry"});
      sram_cycle(which, 1, 1, 34, ~word_b);
      sram_cycle(which, 1, 0, 33, '0);
      check(sram_rdata(which) === word_b, {names[which], " write to another entry changed this one"});
      sram_cycle(which, 1, 0, 34, '0);
      check(sram_rdata(which) === sram_word(which, ~word_b), {names[which], " second write lost"});
      $display("gated_wrappers_tb: %s read, write and hold done", names[which]);

      // Reset this wrapper alone while the others keep reading
      sram_reset(which, 1'b1);
      edges_before = sram_edges(which);
      for (int cycle = 0; cycle < 3; cycle++) begin
        sram_set(1 - which, 1, 0, cycle, '0);
        rf_ren   = 1'b1;
        rf_raddr = 7'(cycle);
        next_cycle();
        check(sram_rdata(which) === sram_word(which, ~word_b),
              {names[which], " output not held during reset"});
      end
      sram_set(1 - which, 0, 0, 0, '0);
      rf_ren = 1'b0;
      check(sram_edges(which) == edges_before, {names[which], " macro clocked during reset"});

      // Drop a read made during reset, since reset clears the read flag
      sram_cycle(which, 1, 0, 37, '0);
      next_cycle();
      check(sram_rdata(which) === sram_word(which, ~word_b),
            {names[which], " read during reset reached the output"});

      // Read in the first cycle after reset
      sram_reset(which, 1'b0);
      sram_cycle(which, 1, 0, 33, '0);
      check(sram_rdata(which) === word_b, {names[which], " first read after reset"});

      // Write in the first cycle after reset, then read it back
      sram_reset(which, 1'b1);
      next_cycle();
      sram_reset(which, 1'b0);
      sram_cycle(which, 1, 1, 35, word_a);
      check(sram_rdata(which) === word_b, {names[which], " output changed by the first write after reset"});
      sram_cycle(which, 1, 0, 35, '0);
      check(sram_rdata(which) === word_a, {names[which], " first write after reset lost"});
      $display("gated_wrappers_tb: %s reset done", names[which]);

      // Open the gate on every edge in test mode
      sram_scan(which, 1'b1);
      edges_before = sram_edges(which);
      repeat (5) next_cycle();
      check(sram_edges(which) == edges_before + 5,
            $sformatf("%s macro saw %0d edges in 5 test cycles", names[which],
                      sram_edges(which) - edges_before));
      check(sram_rdata(which) === word_a, {names[which], " output not held in test mode"});
      sram_cycle(which, 1, 1, 36, word_b);
      sram_cycle(which, 1, 0, 36, '0);
      check(sram_rdata(which) === word_b, {names[which], " access in test mode"});
      repeat (2) next_cycle();
      sram_scan(which, 1'b0);
      edges_before = sram_edges(which);
      repeat (3) next_cycle();
      check(sram_edges(which) == edges_before, {names[which], " gate stays open after test mode"});
      $display("gated_wrappers_tb: %s test mode done", names[which]);
    end

    // Read back a written entry and hold it
    rf_cycle(0, 0, 1, 50, 64'h5050_5050_0000_0001, 1);
    rf_cycle(1, 50, 0, 0, '0, 0);
    check(rf_rdata === 64'h5050_5050_0000_0001, "rf read does not return the written word");
    read_edges_before  = rf_read_edges;
    write_edges_before = rf_write_edges;
    repeat (4) begin
      next_cycle();
      check(rf_rdata === 64'h5050_5050_0000_0001, "rf output not held over idle cycles");
    end
    check(rf_read_edges == read_edges_before && rf_write_edges == write_edges_before,
          "rf macro clocked in idle cycles");

    // Write, then read the same and another entry
    rf_cycle(0, 0, 1, 51, 64'h5151_5151_0000_0002, 1);
    check(rf_rdata === 64'h5050_5050_0000_0001, "rf output changed by a write to another entry");
    rf_cycle(1, 51, 0, 0, '0, 0);
    check(rf_rdata === 64'h5151_5151_0000_0002, "rf read after write misses the write");
    rf_cycle(1, 52, 0, 0, '0, 0);
    check(rf_rdata === rf_ref[52], "rf read of another entry");
    rf_cycle(1, 51, 1, 52, 64'h5252_5252_0000_0003, 1);
    check(rf_rdata === 64'h5151_5151_0000_0002, "rf read beside a write to another entry");
    rf_cycle(1, 52, 0, 0, '0, 0);
    check(rf_rdata === 64'h5252_5252_0000_0003, "rf write beside a read lost");
    $display("gated_wrappers_tb: rf read, write and hold done");

    // Forward a write at the read's own edge
    rf_cycle(1, 40, 1, 40, 64'h1111_2222_3333_4444, 1);
    check(rf_rdata === 64'h1111_2222_3333_4444, "rf same-edge write not forwarded");
    repeat (2) next_cycle();
    rf_cycle(1, 40, 0, 0, '0, 0);
    check(rf_rdata === 64'h1111_2222_3333_4444, "rf same-edge write not in the macro");

    // Forward writes while the data is held
    rf_cycle(1, 41, 0, 0, '0, 0);
    rf_cycle(0, 0, 1, 41, 64'h5555_6666_7777_8888, 1);
    check(rf_rdata === 64'h5555_6666_7777_8888, "rf write in the first held cycle not forwarded");
    repeat (3) next_cycle();
    rf_cycle(0, 0, 1, 41, 64'h9999_aaaa_bbbb_cccc, 1);
    check(rf_rdata === 64'h9999_aaaa_bbbb_cccc, "rf later write not forwarded");
    rf_cycle(0, 0, 1, 42, 64'hdead_beef_dead_beef, 1);
    check(rf_rdata === 64'h9999_aaaa_bbbb_cccc, "rf write to another entry changed the held data");
    rf_cycle(1, 41, 0, 0, '0, 0);
    check(rf_rdata === 64'h9999_aaaa_bbbb_cccc, "rf forwarded write not in the macro");

    // Open the write gate without a write
    rf_cycle(0, 0, 0, 41, 64'h0bad_0bad_0bad_0bad, 1);
    check(rf_rdata === 64'h9999_aaaa_bbbb_cccc, "rf held data changed without a write");
    rf_cycle(1, 41, 0, 0, '0, 0);
    check(rf_rdata === 64'h9999_aaaa_bbbb_cccc, "rf wrote with the write enable low");
    $display("gated_wrappers_tb: rf forwarding done");

    // Reset the register file alone while the others keep reading
    rf_reset = 1'b1;
    read_edges_before  = rf_read_edges;
    write_edges_before = rf_write_edges;
    for (int cycle = 0; cycle < 3; cycle++) begin
      sram_set(0, 1, 0, cycle, '0);
      sram_set(1, 1, 0, cycle, '0);
      next_cycle();
      check(rf_rdata === 64'h9999_aaaa_bbbb_cccc, "rf output not held during reset");
    end
    sram_set(0, 0, 0, 0, '0);
    sram_set(1, 0, 0, 0, '0);
    check(rf_read_edges == read_edges_before && rf_write_edges == write_edges_before,
          "rf macro clocked during reset");

    // Read in the first cycle after reset
    rf_reset = 1'b0;
    rf_cycle(1, 40, 0, 0, '0, 0);
    check(rf_rdata === 64'h1111_2222_3333_4444, "rf first read after reset");

    // Forward a write in the first cycle after reset
    rf_reset = 1'b1;
    next_cycle();
    rf_reset = 1'b0;
    rf_cycle(0, 0, 1, 40, 64'h4040_4040_4040_4040, 1);
    check(rf_rdata === 64'h4040_4040_4040_4040, "rf first write after reset not forwarded");

    // Read and write the same entry in the first cycle after reset
    rf_reset = 1'b1;
    next_cycle();
    rf_reset = 1'b0;
    rf_cycle(1, 43, 1, 43, 64'h4343_4343_4343_4343, 1);
    check(rf_rdata === 64'h4343_4343_4343_4343, "rf same-edge write after reset");
    $display("gated_wrappers_tb: rf reset done");

    // Open both register file gates on every edge in test mode
    rf_scan = 1'b1;
    read_edges_before  = rf_read_edges;
    write_edges_before = rf_write_edges;
    repeat (5) next_cycle();
    check(rf_read_edges == read_edges_before + 5 && rf_write_edges == write_edges_before + 5,
          $sformatf("rf macro saw %0d read and %0d write edges in 5 test cycles",
                    rf_read_edges - read_edges_before, rf_write_edges - write_edges_before));
    check(rf_rdata === 64'h4343_4343_4343_4343, "rf output not held in test mode");
    rf_cycle(0, 0, 1, 44, 64'h4444_4444_4444_4444, 0);
    rf_cycle(1, 44, 0, 0, '0, 0);
    check(rf_rdata === 64'h4444_4444_4444_4444, "rf access in test mode");
    repeat (2) next_cycle();
    rf_scan = 1'b0;
    read_edges_before  = rf_read_edges;
    write_edges_before = rf_write_edges;
    repeat (3) next_cycle();
    check(rf_read_edges == read_edges_before && rf_write_edges == write_edges_before,
          "rf gates stay open after test mode");
    $display("gated_wrappers_tb: rf test mode done");

    // Run random traffic against the references, with rare resets and test
    // cycles. An access never meets its own wrapper's reset, and the write
    // clock enable always covers the write enable, as in the design.
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      tag_reset = $urandom_range(0, 99) == 0;
      tag_scan  = $urandom_range(0, 19) == 0;
      tag_ce    = !tag_reset && $urandom_range(0, 2) == 0;
      tag_we    = $urandom_range(0, 2) == 0;
      tag_addr  = 8'($urandom_range(0, 7));
      tag_wdata = $urandom();
      win_reset = $urandom_range(0, 99) == 0;
      win_scan  = $urandom_range(0, 19) == 0;
      win_ce    = !win_reset && $urandom_range(0, 2) == 0;
      win_we    = $urandom_range(0, 2) == 0;
      win_addr  = 7'($urandom_range(0, 7));
      win_wdata = {$urandom(), $urandom()};
      rf_reset  = $urandom_range(0, 99) == 0;
      rf_scan   = $urandom_range(0, 19) == 0;
      rf_ren    = !rf_reset && $urandom_range(0, 2) == 0;
      rf_raddr  = 7'($urandom_range(0, 3));
      rf_wen    = !rf_reset && $urandom_range(0, 2) == 0;
      rf_write_clock_enable = rf_wen || (!rf_reset && $urandom_range(0, 3) == 0);
      rf_waddr  = 7'($urandom_range(0, 3));
      rf_wdata  = {$urandom(), $urandom()};
      next_cycle();
      if (cycle % 1000 == 999)
        $display("gated_wrappers_tb: %0d random cycles, %0d errors", cycle + 1, errors);
    end
    tag_reset = 1'b0;
    tag_scan  = 1'b0;
    tag_ce    = 1'b0;
    win_reset = 1'b0;
    win_scan  = 1'b0;
    win_ce    = 1'b0;
    rf_reset  = 1'b0;
    rf_scan   = 1'b0;
    rf_ren    = 1'b0;
    rf_wen    = 1'b0;
    rf_write_clock_enable = 1'b0;
    repeat (2) next_cycle();

    $display("gated_wrappers_tb: tag macro %0d edges for %0d accesses and %0d test cycles",
             tag_edges, tag_accesses, tag_scan_cycles);
    $display("gated_wrappers_tb: window macro %0d edges for %0d accesses and %0d test cycles",
             win_edges, win_accesses, win_scan_cycles);
    $display("gated_wrappers_tb: rf read clock %0d edges for %0d reads and %0d test cycles",
             rf_read_edges, rf_reads, rf_read_scan_cycles);
    $display("gated_wrappers_tb: rf write clock %0d edges for %0d write enable cycles and %0d test cycles",
             rf_write_edges, rf_write_cycles, rf_write_scan_cycles);
    if (errors == 0)
      $display("gated_wrappers_tb: PASS");
    else
      $fatal(1, "gated_wrappers_tb: FAIL with %0d errors, %0d of them edge counts", errors, edge_errors);
    $finish;
  end

endmodule
