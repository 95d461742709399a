// Table access bridge, core side

module table_bridge
  import nancy_dam_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // handshake with the fabric side
  input  logic        req_async,
  input  logic        req_write,
  input  logic [1:0]  req_table,
  input  logic [10:0] req_index,
  input  logic [1:0]  req_half,
  input  logic [63:0] req_wdata,
  output logic        ack,
  output logic        busy,
  output logic        resp_error,
  output logic [63:0] resp_rdata,

  // pipeline control
  input  logic        stall_out,
  input  logic        win_split,
  input  logic        tag_split,
  output logic        op_request,
  input  logic        op_insert,

  // access in the pipeline
  output table_op_t   op_s1,
  output table_op_t   op_s3,
  output table_op_t   op_s4,
  input  logic [31:0] tag_rdata,
  input  logic [63:0] win_rdata,
  input  logic [63:0] cnt_rdata,

  // status sources
  input  logic [6:0]  unit_idle,
  input  logic        drop_pulse,
  output logic        core_idle,
  output logic [15:0] drop_count_gray
);

  localparam int TIMER_BITS = $clog2(TABLE_TIMEOUT);

  logic        req_sync;
  logic [1:0]  settle_q;
  logic        armed_q;
  logic        active_q;
  logic        s1_valid_q;
  logic        s2_valid_q;
  logic        s3_valid_q;
  logic        s4_valid_q;
  logic [TIMER_BITS-1:0] timer_q;
  table_op_t   access_q;
  logic        load_s1;
  logic        load_s23;
  logic        load_s4;
  logic        take;
  logic        refuse;
  logic        done;
  logic        expire;
  logic        release_ack;
  logic [15:0] drop_count_q;
  logic [15:0] drop_count_next;

  assign load_s1  = !stall_out && !win_split && !tag_split;
  assign load_s23 = !stall_out && !win_split;
  assign load_s4  = !stall_out;

  // Synchronize the request
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_req_sync (
    .clk  (clk),
    .reset(reset),
    .d    (req_async),
    .q    (req_sync)
  );

  // Ignore the synchronizer for two cycles after reset while it still shows
  // its reset value. Answering that value would send the fabric side an
  // acknowledge for a request that it never raised.
  always_ff @(posedge clk) begin
    if (reset)
      settle_q <= 2'b00;
    else
      settle_q <= {settle_q[0], 1'b1};
  end

  // Decide on a new request
  assign take   = settle_q[1] && req_sync && armed_q && !busy && !ack;
  assign refuse = settle_q[1] && req_sync && !armed_q && !busy && !ack;

  always_ff @(posedge clk) begin
    if (reset)
      armed_q <= 1'b0;
    else if (settle_q[1] && !req_sync)
      armed_q <= 1'b1;
  end

  // Finish the access where it takes effect
  always_comb begin
    done = 1'b0;
    if (active_q) begin
      if (s2_valid_q && access_q.table_sel == TABLE_TAG)
        done = 1'b1;
      if (s4_valid_q && access_q.table_sel == TABLE_WINDOW)
        done = 1'b1;
      if (s4_valid_q && access_q.table_sel == TABLE_COUNTER && (!access_q.write || load_s4))
        done = 1'b1;
    end
  end

  // Time out after TABLE_TIMEOUT cycles. An access that is done in the same
  // cycle has taken effect and wins over the timeout.
  assign expire = active_q && timer_q == TIMER_BITS'(TABLE_TIMEOUT - 1) && !done;

  always_ff @(posedge clk) begin
    if (reset || take)
      timer_q <= '0;
    else if (active_q)
      timer_q <= timer_q + 1'b1;
  end

  // Sample the held access
  always_ff @(posedge clk) begin
    if (take) begin
      access_q.valid     <= 1'b1;
      access_q.write     <= req_write;
      access_q.table_sel <= req_table;
      access_q.index     <= req_index;
      access_q.half      <= req_half;
      access_q.wdata     <= req_wdata;
    end
  end

  // Request a bubble until the splitter inserts it
  always_ff @(posedge clk) begin
    if (reset)
      op_request <= 1'b0;
    else if (take)
      op_request <= 1'b1;
    else if ((load_s1 && op_insert) || expire)
      op_request <= 1'b0;
  end

  // Move the access with the stage enables
  always_ff @(posedge clk) begin
    if (reset || done || expire) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      if (load_s1)
        s1_valid_q <= op_request && op_insert;
      if (load_s23) begin
        s2_valid_q <= s1_valid_q;
        s3_valid_q <= s2_valid_q;
      end
      if (load_s4)
        s4_valid_q <= s3_valid_q;
    end
  end

  always_comb begin
    op_s1 = access_q;
    op_s3 = access_q;
    op_s4 = access_q;
    op_s1.valid = s1_valid_q && !expire;
    op_s3.valid = s3_valid_q && !expire;
    op_s4.valid = s4_valid_q && !expire;
  end

  // Track the handshake
  assign release_ack = ack && !req_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      busy     <= 1'b0;
      ack      <= 1'b0;
    end else if (take) begin
      active_q <= 1'b1;
      busy     <= 1'b1;
    end else if (refuse) begin
      ack <= 1'b1;
    end else if (done || expire) begin
      active_q <= 1'b0;
      ack      <= 1'b1;
    end else if (release_ack) begin
      busy <= 1'b0;
      ack  <= 1'b0;
    end
  end

  // Register the answer. It has no reset so that an acknowledge cut short by
  // a core reset still finds a stable answer on the fabric side.
  always_ff @(posedge clk) begin
    if (refuse || expire) begin
      resp_error <= 1'b1;
    end else if (done) begin
      resp_error <= 1'b0;
      case (access_q.table_sel)
        TABLE_TAG:    resp_rdata <= {32'd0, tag_rdata};
        TABLE_WINDOW: resp_rdata <= win_rdata;
        default:      resp_rdata <= cnt_rdata;
      endcase
    end
  end

  // Report idleness
  always_ff @(posedge clk) begin
    if (reset)
      core_idle <= 1'b0;
    else
      core_idle <= &unit_idle && !active_q;
  end

  // Count dropped flits in Gray code
  assign drop_count_next = drop_count_q + 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count_q    <= '0;
      drop_count_gray <= '0;
    end else if (drop_pulse) begin
      drop_count_q    <= drop_count_next;
      drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

endmodule
