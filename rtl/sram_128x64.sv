// Window macro wrapper

module sram_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic [63:0] hold_q;
  logic        read_q;

  fakeram7_128x64 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // Track a read at the last edge
  always_ff @(posedge clk) begin
    if (reset)
      read_q <= 1'b0;
    else
      read_q <= ce && !we;
  end

  // Keep the read data once the macro output goes undefined
  always_ff @(posedge clk) begin
    if (read_q)
      hold_q <= macro_rdata;
  end

  assign rdata = read_q ? macro_rdata : hold_q;

endmodule
