// Carrier input buffer

module car_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         rx_enable_async,

  // carrier port
  input  logic         car_valid,
  output logic         car_ready,
  input  logic [511:0] car_data,
  input  logic         car_sop,
  input  logic         car_eop,
  input  logic [6:0]   car_bytes,

  // flit to the splitter
  output logic         flit_valid,
  output logic [511:0] flit_data,
  output logic         flit_sop,
  output logic         flit_eop,
  output logic [6:0]   flit_bytes,
  input  logic         flit_release,

  output logic         idle
);

  logic rx_enable;
  logic ready_q;
  logic at_boundary;
  logic skid_valid;
  logic accept;
  logic in_free;
  logic in_load;
  logic skid_load;
  logic in_valid_next;
  logic skid_valid_next;
  logic boundary_next;

  logic [511:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [6:0]   skid_bytes;
  logic         in_clk;
  logic         skid_clk;

  // synchronize receive enable
  sync_2ff #(.RESET_VALUE(1'b0)) u_rx_enable_sync (
    .clk  (clk),
    .reset(reset),
    .d    (rx_enable_async),
    .q    (rx_enable)
  );

  // Hold the port quiet in the reset cycle itself, so that no flit is taken
  // by logic that the same edge clears.
  assign car_ready = ready_q && !reset;

  // route the accepted flit
  assign accept    = car_valid && car_ready;
  assign in_free   = !flit_valid || flit_release;
  assign in_load   = in_free && (skid_valid || accept);
  assign skid_load = accept && !in_free;

  assign in_valid_next   = !in_free || skid_valid || accept;
  assign skid_valid_next = skid_valid ? !flit_release : skid_load;
  assign boundary_next   = accept ? car_eop : at_boundary;

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      at_boundary <= 1'b1;
      ready_q     <= 1'b0;
    end else begin
      flit_valid  <= in_valid_next;
      skid_valid  <= skid_valid_next;
      at_boundary <= boundary_next;
      ready_q     <= !skid_valid_next && !(boundary_next && !rx_enable);
    end
  end

  // input register
  clock_gate u_in_gate (
    .clk        (clk),
    .enable     (in_load),
    .test_enable(scan_en),
    .gated_clk  (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (skid_valid) begin
      flit_data  <= skid_data;
      flit_sop   <= skid_sop;
      flit_eop   <= skid_eop;
      flit_bytes <= skid_bytes;
    end else begin
      flit_data  <= car_data;
      flit_sop   <= car_sop;
      flit_eop   <= car_eop;
      flit_bytes <= car_bytes;
    end
  end

  // skid register
  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= car_data;
    skid_sop   <= car_sop;
    skid_eop   <= car_eop;
    skid_bytes <= car_bytes;
  end

  assign idle = !flit_valid && !skid_valid;

endmodule
