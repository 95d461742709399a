// Netlist reset from unknown state

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 400;
  localparam int FABRIC_CYCLES = 160;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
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
  logic [11:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // Hold every input idle and defined
  nancy_dam dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (12'b0),
    .scan_out  (scan_out)
  );

  real core_known_at = -1.0;
  real fabric_known_at = -1.0;
  int core_checked = 0;
  int fabric_checked = 0;
  int core_unknown = 0;
  int fabric_unknown = 0;

  // Release each reset after its minimum width
  initial begin
    #(RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
    $display("reset: rst_n released at %0.1f ns, after %0d clk cycles", $realtime, RESET_CYCLES);
  end

  initial begin
    #(FABRIC_RESET_CYCLES * HCLK_PERIOD) hresetn = 1'b1;
    $display("reset: hresetn released at %0.1f ns, after %0d hclk cycles", $realtime, FABRIC_RESET_CYCLES);
  end

  // Note when each group of outputs became known
  always @(car_ready, wr_valid, cpl_valid)
    if ($isunknown({car_ready, wr_valid, cpl_valid}))
      core_known_at = -1.0;
    else if (core_known_at < 0.0)
      core_known_at = $realtime;

  always @(hreadyout, hresp)
    if ($isunknown({hreadyout, hresp}))
      fabric_known_at = -1.0;
    else if (fabric_known_at < 0.0)
      fabric_known_at = $realtime;

  // Check the core outputs at every clk edge after the release
  initial begin
    wait (rst_n);
    repeat (CORE_CYCLES) begin
      @(posedge clk);
      #0.05;
      core_checked++;
      if ($isunknown({car_ready, wr_valid, cpl_valid})) begin
        core_unknown++;
        if (core_unknown <= 10)
          $display("unknown at %0.2f ns: car_ready %b wr_valid %b cpl_valid %b",
                   $realtime, car_ready, wr_valid, cpl_valid);
      end
    end
  end

  // Check the fabric outputs at every hclk edge after the release
  initial begin
    wait (hresetn);
    repeat (FABRIC_CYCLES) begin
      @(posedge hclk);
      #0.05;
      fabric_checked++;
      if ($isunknown({hreadyout, hresp})) begin
        fabric_unknown++;
        if (fabric_unknown <= 10)
          $display("unknown at %0.2f ns: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
      end
    end
  end

  // Report progress and the verdict
  initial begin
    #(CORE_CYCLES * CLK_PERIOD / 4);
    $display("progress: %0d clk and %0d hclk cycles checked", core_checked, fabric_checked);
    wait (core_checked == CORE_CYCLES && fabric_checked == FABRIC_CYCLES);
    $display("clk outputs: %0d cycles checked, %0d unknown, %s", core_checked, core_unknown,
             core_known_at < 0.0 ? "unknown at the end" : $sformatf("known since %0.2f ns", core_known_at));
    $display("hclk outputs: %0d cycles checked, %0d unknown, %s", fabric_checked, fabric_unknown,
             fabric_known_at < 0.0 ? "unknown at the end" : $sformatf("known since %0.2f ns", fabric_known_at));
    $display("after reset: car_ready %b wr_valid %b cpl_valid %b hreadyout %b hresp %b",
             car_ready, wr_valid, cpl_valid, hreadyout, hresp);
    if (core_unknown + fabric_unknown > 0)
      $error("control outputs unknown after reset in %0d cycles", core_unknown + fabric_unknown);
    else
      $display("reset check passed");
    $finish;
  end

endmodule
