// Counter register file wrapper

module rf_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        ren,
  input  logic [6:0]  raddr,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic [63:0] hold_q;
  logic [6:0]  raddr_q;
  logic        direct_q;
  logic        same_edge_write;
  logic        held_write;

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rdata_out(macro_rdata)
  );

  // Detect writes that the macro read cannot show
  assign same_edge_write = ren && wen && waddr == raddr;
  assign held_write      = !ren && wen && waddr == raddr_q;

  // Use the macro output only in the cycle after a clean read
  always_ff @(posedge clk) begin
    if (reset)
      direct_q <= 1'b0;
    else
      direct_q <= ren && !same_edge_write;
  end

  // Forward writes to the entry being held, else capture the macro output.
  // A same-edge write wins over the macro because its read data is then
  // undefined.
  always_ff @(posedge clk) begin
    if (ren) begin
      raddr_q <= raddr;
      if (same_edge_write)
        hold_q <= wdata;
    end else if (held_write) begin
      hold_q <= wdata;
    end else if (direct_q) begin
      hold_q <= macro_rdata;
    end
  end

  assign rdata = direct_q ? macro_rdata : hold_q;

endmodule
