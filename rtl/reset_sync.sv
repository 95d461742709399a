// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset,
  output logic reset_sampled
);

  logic meta_q;
  logic sync_q;

  // Sample the raw reset on the clock alone, because the scan flops have no
  // asynchronous pins. The first stage may go metastable on either edge.
  always_ff @(posedge clk) begin
    meta_q <= !reset_n_in;
    sync_q <= meta_q;
  end

  // Bypass in test mode
  assign reset = test_mode ? !reset_n_in : sync_q;

  // Send other domains the register alone. Their synchronizers would
  // otherwise keep the bypass free of glitches, and the added term carries
  // the reset pin into every path of the domain's reset.
  assign reset_sampled = sync_q;

endmodule
