// Netlist scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 10.0;
  localparam int MARK_BITS = 64;
  localparam int SPARE_BITS = 64;
  localparam int MAX_LENGTH = 4096;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         car_ready;
  logic [1:0]   wr_valid;
  logic [89:0]  wr_addr;
  logic [895:0] wr_data;
  logic [13:0]  wr_mask;
  logic         cpl_valid;
  logic [63:0]  cpl_event;
  logic [63:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  // Run both shift clocks in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // Shift with both resets inactive
  nancy_dam dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (hclk),
    .hresetn   (1'b1),
    .car_valid (1'b0),
    .car_ready (car_ready),
    .car_data  (512'b0),
    .car_sop   (1'b0),
    .car_eop   (1'b0),
    .car_bytes (7'd64),
    .wr_valid  (wr_valid),
    .wr_ready  (1'b1),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_mask   (wr_mask),
    .cpl_valid (cpl_valid),
    .cpl_ready (1'b1),
    .cpl_event (cpl_event),
    .hsel      (1'b0),
    .haddr     (16'b0),
    .htrans    (2'b0),
    .hwrite    (1'b0),
    .hsize     (3'd3),
    .hready    (1'b1),
    .hwdata    (64'b0),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  int pattern_bits [CHAINS];
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  // Step a 32-bit xorshift generator
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Read the chain lengths
  task automatic read_lengths();
    string file_name;
    int file;
    int index;
    int flops;
    if (!$value$plusargs("lengths=%s", file_name))
      $fatal(1, "no +lengths=FILE given");
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", file_name);
    foreach (length[chain])
      length[chain] = 0;
    while ($fscanf(file, "%d %d", index, flops) == 2) begin
      if (index < 0 || index >= CHAINS || flops < 1 || flops > MAX_LENGTH)
        $fatal(1, "bad line in %s: chain %0d, %0d flops", file_name, index, flops);
      length[index] = flops;
    end
    $fclose(file);
    foreach (length[chain])
      if (length[chain] == 0)
        $fatal(1, "%s gives no length for chain %0d", file_name, chain);
  endtask

  // Build each chain's pattern
  // A single one in a field of zeros marks the exact latency, and random bits
  // longer than the chain then load every flop with both values.
  task automatic build_patterns();
    int unsigned state;
    foreach (length[chain]) begin
      pattern_bits[chain] = MARK_BITS + length[chain] + SPARE_BITS;
      pattern[chain] = new[pattern_bits[chain]];
      state = 32'h9e3779b9 ^ (chain + 1);
      for (int bit_index = 0; bit_index < pattern_bits[chain]; bit_index++) begin
        state = next_random(state);
        if (bit_index < MARK_BITS)
          pattern[chain][bit_index] = (bit_index == 8);
        else
          pattern[chain][bit_index] = state[16];
      end
    end
  endtask

  initial begin
    int cycles;
    int failed;
    logic expected;

    read_lengths();
    build_patterns();
    cycles = 0;
    foreach (length[chain]) begin
      $display("chain %2d: %4d flops, %4d bits to shift", chain, length[chain], pattern_bits[chain]);
      cycles = (length[chain] + pattern_bits[chain] > cycles) ? length[chain] + pattern_bits[chain] : cycles;
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
    end
    $display("shifting %0d cycles at %0.1f ns", cycles, PERIOD);

    // Sample and drive at the falling edge
    // Every SDFH flop inverts (QN only), so a chain of odd length inverts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        foreach (length[chain]) begin
          int bit_index;
          bit_index = cycle - length[chain];
          if (bit_index >= 0 && bit_index < pattern_bits[chain]) begin
            expected = pattern[chain][bit_index] ^ length[chain][0];
            checked[chain]++;
            if ($isunknown(scan_out[chain]))
              unknown[chain]++;
            if (scan_out[chain] !== expected) begin
              wrong[chain]++;
              if (first_wrong[chain] < 0)
                first_wrong[chain] = bit_index;
            end
          end
        end
      end
      foreach (length[chain])
        scan_in[chain] = (cycle < pattern_bits[chain]) ? pattern[chain][cycle] : 1'b0;
      if (cycle % 500 == 0)
        $display("progress: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failed = 0;
    foreach (length[chain]) begin
      $display("chain %2d: %4d flops, %4d bits checked, %0d wrong, %0d unknown%s", chain, length[chain],
               checked[chain], wrong[chain], unknown[chain],
               first_wrong[chain] < 0 ? "" : $sformatf(", first at bit %0d", first_wrong[chain]));
      if (wrong[chain] > 0 || checked[chain] != pattern_bits[chain])
        failed++;
    end
    if (failed > 0)
      $error("%0d of %0d chains did not shift their pattern", failed, CHAINS);
    else
      $display("scan shift passed on %0d chains", CHAINS);
    $finish;
  end

endmodule
