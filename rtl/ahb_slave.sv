// AHB-Lite table and register slave

module ahb_slave
  import nancy_dam_pkg::*;
(
  input  logic        hclk,
  input  logic        reset,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [63:0] hwdata,
  output logic [63:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // control
  output logic        rx_enable,

  // table handshake
  output logic        req,
  output logic        req_write,
  output logic [1:0]  req_table,
  output logic [10:0] req_index,
  output logic [1:0]  req_half,
  output logic [63:0] req_wdata,
  input  logic        ack_async,
  input  logic        busy_async,
  input  logic        resp_error,
  input  logic [63:0] resp_rdata,

  // status from the core
  input  logic        core_reset_async,
  input  logic        core_idle_async,
  input  logic [15:0] drop_count_gray_async
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_REGISTER,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_TABLE_ISSUE,
    PHASE_TABLE_WAIT,
    PHASE_TABLE_DONE,
    PHASE_RELEASE
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_next;
  logic        ack_sync;
  logic        busy_sync;
  logic        core_reset_sync;
  logic        core_idle_sync;
  logic [15:0] drop_gray_sync;
  logic [15:0] drop_count;
  logic        was_reset_q;
  logic        write_control_q;
  logic        write_status_q;
  logic [63:0] table_rdata_q;
  logic        upper_lane_q;
  logic [31:0] control_word;
  logic [31:0] status_word;
  logic        phase_ready;
  logic        own_phase_q;
  logic        address_taken;
  logic        issue;
  logic [1:0]  reset_wait_q;
  logic        reset_refused;

  // Synchronize the handshake and the status levels
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk  (hclk),
    .reset(reset),
    .d    (ack_async),
    .q    (ack_sync)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_busy_sync (
    .clk  (hclk),
    .reset(reset),
    .d    (busy_async),
    .q    (busy_sync)
  );

  // The core's state crosses without the fabric reset, which leaves that
  // state alone, so a status read in the first cycle after a fabric reset
  // already shows it.
  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk  (hclk),
    .reset(1'b0),
    .d    (core_reset_async),
    .q    (core_reset_sync)
  );

  sync_2ff #(.WIDTH(1)) u_core_idle_sync (
    .clk  (hclk),
    .reset(1'b0),
    .d    (core_idle_async),
    .q    (core_idle_sync)
  );

  // Each Gray bit is synchronized on its own, which is safe only while the
  // skew across the bus stays below one clk period. The count can step every
  // clk cycle, so the constraints must bound that skew.
  sync_2ff #(.WIDTH(16)) u_drop_sync (
    .clk  (hclk),
    .reset(1'b0),
    .d    (drop_count_gray_async),
    .q    (drop_gray_sync)
  );

  // Decode the dropped-flit count
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++)
      drop_count[bit_index] = ^(drop_gray_sync >> bit_index);
  end

  assign control_word = {31'd0, rx_enable};
  assign status_word  = {drop_count, 13'd0, core_idle_sync, was_reset_q, core_reset_sync};

  // Decode the address phase
  logic       is_word;
  logic       is_double;
  logic       is_tag;
  logic       is_window;
  logic       is_counter;
  logic       is_control;
  logic       is_status;
  logic       is_both;
  logic [1:0] table_sel;
  logic [1:0] table_half;

  always_comb begin
    is_word    = hsize == 3'd2 && haddr[1:0] == 2'b00;
    is_double  = hsize == 3'd3 && haddr[2:0] == 3'b000;
    is_tag     = haddr[15:13] == 3'b000 && is_word;
    is_window  = haddr[15:11] == 5'b00100 && is_double;
    is_counter = haddr[15:11] == 5'b00101 && (is_word || is_double);
    is_control = haddr == 16'h3000 && is_word;
    is_status  = haddr == 16'h3004 && is_word;
    is_both    = haddr == 16'h3000 && is_double;

    table_sel = is_tag ? TABLE_TAG : (is_window ? TABLE_WINDOW : TABLE_COUNTER);
    if (is_tag || (is_word && !haddr[2]))
      table_half = 2'b01;
    else if (is_word)
      table_half = 2'b10;
    else
      table_half = 2'b11;
  end

  // Record whose data phase opens at each edge. This runs through a fabric
  // reset too, because only it tells the release phase whether the data
  // phase still open is this slave's.
  always_ff @(posedge hclk) begin
    if (hready)
      own_phase_q <= hsel && htrans[1];
  end

  // Track the data phase
  assign phase_ready = phase_q == PHASE_IDLE || phase_q == PHASE_REGISTER ||
                       phase_q == PHASE_ERROR_SECOND || phase_q == PHASE_TABLE_DONE;

  assign address_taken = !reset && hsel && htrans[1] && hready &&
                         (phase_ready || phase_q == PHASE_RELEASE);

  // Raise a new request only once the last exchange has fully closed. A core
  // in reset cannot answer, so no request is raised to it.
  assign issue = phase_q == PHASE_TABLE_ISSUE && !req && !busy_sync && !ack_sync && !core_reset_sync;

  // Refuse a transfer that has seen the core in reset for three cycles. The
  // synchronized level trails the core's by at most two cycles, so a transfer
  // that arrives as a core reset ends waits for it and is served.
  always_ff @(posedge hclk) begin
    if (reset || phase_q != PHASE_TABLE_ISSUE || !core_reset_sync)
      reset_wait_q <= 2'd0;
    else
      reset_wait_q <= reset_wait_q + 2'd1;
  end

  assign reset_refused = core_reset_sync && reset_wait_q == 2'd2;

  always_comb begin
    phase_next = phase_q;
    if (address_taken) begin
      if (is_tag || is_window || is_counter)
        phase_next = PHASE_TABLE_ISSUE;
      else if (is_control || is_status || is_both)
        phase_next = PHASE_REGISTER;
      else
        phase_next = PHASE_ERROR_FIRST;
    end else begin
      case (phase_q)
        PHASE_RELEASE:      phase_next = own_phase_q ? PHASE_ERROR_FIRST : PHASE_IDLE;
        PHASE_ERROR_FIRST:  phase_next = PHASE_ERROR_SECOND;
        PHASE_TABLE_ISSUE: begin
          if (reset_refused)
            phase_next = PHASE_ERROR_FIRST;
          else if (issue)
            phase_next = PHASE_TABLE_WAIT;
        end
        PHASE_TABLE_WAIT: begin
          if (ack_sync)
            phase_next = resp_error ? PHASE_ERROR_FIRST : PHASE_TABLE_DONE;
          else if (core_reset_sync)
            phase_next = PHASE_ERROR_FIRST;
        end
        default:            phase_next = PHASE_IDLE;
      endcase
    end
  end

  // Hold the release phase through reset so that the open data phase is
  // judged in the first cycle after it
  always_ff @(posedge hclk) begin
    if (reset)
      phase_q <= PHASE_RELEASE;
    else
      phase_q <= phase_next;
  end

  // Register the request. A transfer that ended while the core was in reset
  // leaves its request high until the core answers it, so that the answer can
  // never end a later transfer.
  always_ff @(posedge hclk) begin
    if (reset)
      req <= 1'b0;
    else if (issue)
      req <= 1'b1;
    else if (ack_sync)
      req <= 1'b0;
  end

  // Hold the access for the core. These registers have no reset because the
  // core may still sample them for an access taken before a fabric reset.
  always_ff @(posedge hclk) begin
    if (address_taken && (is_tag || is_window || is_counter)) begin
      req_write    <= hwrite;
      req_table    <= table_sel;
      req_index    <= is_tag ? haddr[12:2] : {3'd0, haddr[10:3]};
      req_half     <= table_half;
      upper_lane_q <= haddr[2];
    end
  end

  // Take the write data in the data phase, tag data in the low half
  always_ff @(posedge hclk) begin
    if (issue) begin
      req_wdata[63:32] <= hwdata[63:32];
      if (req_table == TABLE_TAG && upper_lane_q)
        req_wdata[31:0] <= hwdata[63:32];
      else
        req_wdata[31:0] <= hwdata[31:0];
    end
  end

  // Take the answer on its byte lanes
  always_ff @(posedge hclk) begin
    if (phase_q == PHASE_TABLE_WAIT && ack_sync)
      table_rdata_q <= req_table == TABLE_TAG ? {2{resp_rdata[31:0]}} : resp_rdata;
  end

  // Remember the register writes of the data phase
  always_ff @(posedge hclk) begin
    if (reset) begin
      write_control_q <= 1'b0;
      write_status_q  <= 1'b0;
    end else begin
      write_control_q <= address_taken && hwrite && (is_control || is_both);
      write_status_q  <= address_taken && hwrite && (is_status || is_both);
    end
  end

  // Update control and status
  always_ff @(posedge hclk) begin
    if (reset)
      rx_enable <= 1'b0;
    else if (phase_q == PHASE_REGISTER && write_control_q)
      rx_enable <= hwdata[0];
  end

  always_ff @(posedge hclk) begin
    if (reset)
      was_reset_q <= 1'b0;
    else if (core_reset_sync)
      was_reset_q <= 1'b1;
    else if (phase_q == PHASE_REGISTER && write_status_q && hwdata[33])
      was_reset_q <= 1'b0;
  end

  // Drive the response
  assign hreadyout = !reset && phase_ready;
  assign hresp     = !reset && (phase_q == PHASE_ERROR_FIRST || phase_q == PHASE_ERROR_SECOND);
  assign hrdata    = phase_q == PHASE_TABLE_DONE ? table_rdata_q : {status_word, control_word};

endmodule
