// Nancy-DAM top level

module nancy_dam
  import nancy_dam_pkg::*;
#(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,

  // carrier port, west
  input  logic                      car_valid,
  output logic                      car_ready,
  input  logic [511:0]              car_data,
  input  logic                      car_sop,
  input  logic                      car_eop,
  input  logic [6:0]                car_bytes,

  // write-request port, east
  output logic [LANES-1:0]          wr_valid,
  input  logic                      wr_ready,
  output logic [45*LANES-1:0]       wr_addr,
  output logic [448*LANES-1:0]      wr_data,
  output logic [7*LANES-1:0]        wr_mask,

  // completion port, north
  output logic                      cpl_valid,
  input  logic                      cpl_ready,
  output logic [63:0]               cpl_event,

  // AHB-Lite table port, south
  input  logic                      hsel,
  input  logic [15:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic                      hready,
  input  logic [63:0]               hwdata,
  output logic [63:0]               hrdata,
  output logic                      hreadyout,
  output logic                      hresp,

  // scan
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [11:0]               scan_in,
  output logic [11:0]               scan_out
);

  // domain resets
  logic core_reset;
  logic core_reset_sampled;
  logic fabric_reset;

  // flit from the input buffer
  logic         flit_valid;
  logic [511:0] flit_data;
  logic         flit_sop;
  logic         flit_eop;
  logic [6:0]   flit_bytes;
  logic         flit_release;

  // pipeline control
  logic stall_out;
  logic tag_split;
  logic win_split;

  // SPLIT stage
  lane_t [LANES-1:0]                s1_lane;
  logic [LANES-1:0]                 s1_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s1_mask;
  logic [LANES-1:0][PAY_BITS-1:0]   align_payload;

  // TAGRD and TAGCMP stages
  logic [LANES-1:0]                 s2_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s2_mask;
  logic [LANES-1:0]                 s3_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s3_mask;
  lane_t [LANES-1:0]                s3_lane;
  logic [LANES-1:0]                 s3_hit;
  logic [LANES-1:0][7:0]            s3_window;

  // WINRD stage and CHECK results
  logic [LANES-1:0]                 s4_load;
  logic [LANES-1:0][PAY_WORDS-1:0]  s4_mask;
  lane_t [LANES-1:0]                s4_lane;
  logic [LANES-1:0][7:0]            s4_window;
  logic [LANES-1:0][PAY_BITS-1:0]   s4_payload;
  logic [LANES-1:0]                 chk_write;
  logic [LANES-1:0][ADDR_BITS-1:0]  chk_addr;
  logic [LANES-1:0]                 chk_count;
  logic [LANES-1:0][1:0]            chk_event_kind;
  logic [LANES-1:0]                 chk_cross;
  logic [LANES-1:0][31:0]           chk_cross_count;
  logic                             chk_counter_write;

  // counter bank reads issued with the window reads
  logic [1:0]      counter_read;
  logic [1:0][6:0] counter_read_index;

  // east port registers and skid
  logic load_p_check;
  logic load_p_skid;
  logic load_s;
  logic p_leave;
  logic events_ok;

  // table access in the pipeline
  logic      op_request;
  logic      op_insert;
  table_op_t op_s1;
  table_op_t op_s3;
  table_op_t op_s4;
  logic [31:0] tag_rdata;
  logic [63:0] win_rdata;
  logic [63:0] cnt_rdata;

  // fabric to core handshake
  logic        req;
  logic        req_write;
  logic [1:0]  req_table;
  logic [10:0] req_index;
  logic [1:0]  req_half;
  logic [63:0] req_wdata;
  logic        ack;
  logic        busy;
  logic        resp_error;
  logic [63:0] resp_rdata;

  // status
  logic        rx_enable;
  logic        drop_pulse;
  logic [15:0] drop_count_gray;
  logic        core_idle;
  logic        input_idle;
  logic        split_idle;
  logic        tag_idle;
  logic        window_idle;
  logic        counter_idle;
  logic        output_idle;
  logic        event_idle;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk          (clk),
    .reset_n_in   (rst_n),
    .test_mode    (test_mode),
    .reset        (core_reset),
    .reset_sampled(core_reset_sampled)
  );

  reset_sync u_fabric_reset_sync (
    .clk          (hclk),
    .reset_n_in   (hresetn),
    .test_mode    (test_mode),
    .reset        (fabric_reset),
    .reset_sampled()
  );

  // carrier input
  car_input u_car_input (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .rx_enable_async(rx_enable),
    .car_valid      (car_valid),
    .car_ready      (car_ready),
    .car_data       (car_data),
    .car_sop        (car_sop),
    .car_eop        (car_eop),
    .car_bytes      (car_bytes),
    .flit_valid     (flit_valid),
    .flit_data      (flit_data),
    .flit_sop       (flit_sop),
    .flit_eop       (flit_eop),
    .flit_bytes     (flit_bytes),
    .flit_release   (flit_release),
    .idle           (input_idle)
  );

  // boundary walk and alignment
  splitter #(.LANES(LANES)) u_splitter (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .flit_valid   (flit_valid),
    .flit_data    (flit_data),
    .flit_sop     (flit_sop),
    .flit_eop     (flit_eop),
    .flit_bytes   (flit_bytes),
    .flit_release (flit_release),
    .stall_out    (stall_out),
    .win_split    (win_split),
    .tag_split    (tag_split),
    .op_request   (op_request),
    .op_insert    (op_insert),
    .s1_lane      (s1_lane),
    .s1_load      (s1_load),
    .s1_mask      (s1_mask),
    .align_payload(align_payload),
    .drop_pulse   (drop_pulse),
    .idle         (split_idle)
  );

  // payload registers from SPLIT to CHECK
  payload_pipe #(.LANES(LANES)) u_payload_pipe (
    .clk          (clk),
    .scan_en      (scan_en),
    .align_payload(align_payload),
    .s1_load      (s1_load),
    .s1_mask      (s1_mask),
    .s2_load      (s2_load),
    .s2_mask      (s2_mask),
    .s3_load      (s3_load),
    .s3_mask      (s3_mask),
    .s4_load      (s4_load),
    .s4_mask      (s4_mask),
    .s4_payload   (s4_payload)
  );

  // tag banks and compare
  tag_lookup #(.LANES(LANES)) u_tag_lookup (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .stall_out(stall_out),
    .win_split(win_split),
    .tag_split(tag_split),
    .s1_lane  (s1_lane),
    .op_s1    (op_s1),
    .tag_rdata(tag_rdata),
    .s2_load  (s2_load),
    .s2_mask  (s2_mask),
    .s3_load  (s3_load),
    .s3_mask  (s3_mask),
    .s3_lane  (s3_lane),
    .s3_hit   (s3_hit),
    .s3_window(s3_window),
    .idle     (tag_idle)
  );

  // window banks, bounds check and address
  window_check #(.LANES(LANES)) u_window_check (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .stall_out         (stall_out),
    .win_split         (win_split),
    .s3_lane           (s3_lane),
    .s3_hit            (s3_hit),
    .s3_window         (s3_window),
    .op_s3             (op_s3),
    .win_rdata         (win_rdata),
    .counter_read      (counter_read),
    .counter_read_index(counter_read_index),
    .s4_load           (s4_load),
    .s4_mask           (s4_mask),
    .s4_lane           (s4_lane),
    .s4_window         (s4_window),
    .chk_write         (chk_write),
    .chk_addr          (chk_addr),
    .chk_count         (chk_count),
    .chk_event_kind    (chk_event_kind),
    .idle              (window_idle)
  );

  // counter banks, read-modify-write and bypass
  counter_update #(.LANES(LANES)) u_counter_update (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .stall_out         (stall_out),
    .counter_read      (counter_read),
    .counter_read_index(counter_read_index),
    .s4_lane           (s4_lane),
    .s4_window         (s4_window),
    .chk_count         (chk_count),
    .op_s4             (op_s4),
    .cnt_rdata         (cnt_rdata),
    .chk_cross         (chk_cross),
    .chk_cross_count   (chk_cross_count),
    .chk_counter_write (chk_counter_write),
    .load_p_check      (load_p_check),
    .load_p_skid       (load_p_skid),
    .load_s            (load_s),
    .p_leave           (p_leave),
    .idle              (counter_idle)
  );

  // east port registers
  wr_output #(.LANES(LANES)) u_wr_output (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .s4_lane          (s4_lane),
    .chk_write        (chk_write),
    .chk_addr         (chk_addr),
    .chk_counter_write(chk_counter_write),
    .s4_payload       (s4_payload),
    .events_ok        (events_ok),
    .stall_out        (stall_out),
    .load_p_check     (load_p_check),
    .load_p_skid      (load_p_skid),
    .load_s           (load_s),
    .p_leave          (p_leave),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_mask          (wr_mask),
    .idle             (output_idle)
  );

  // completion events
  event_queue #(.LANES(LANES)) u_event_queue (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .s4_lane        (s4_lane),
    .s4_window      (s4_window),
    .chk_event_kind (chk_event_kind),
    .chk_cross      (chk_cross),
    .chk_cross_count(chk_cross_count),
    .load_p_check   (load_p_check),
    .load_p_skid    (load_p_skid),
    .load_s         (load_s),
    .p_leave        (p_leave),
    .events_ok      (events_ok),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_event      (cpl_event),
    .idle           (event_idle)
  );

  // table access, core side
  table_bridge u_table_bridge (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .req_async      (req),
    .req_write      (req_write),
    .req_table      (req_table),
    .req_index      (req_index),
    .req_half       (req_half),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .busy           (busy),
    .resp_error     (resp_error),
    .resp_rdata     (resp_rdata),
    .stall_out      (stall_out),
    .win_split      (win_split),
    .tag_split      (tag_split),
    .op_request     (op_request),
    .op_insert      (op_insert),
    .op_s1          (op_s1),
    .op_s3          (op_s3),
    .op_s4          (op_s4),
    .tag_rdata      (tag_rdata),
    .win_rdata      (win_rdata),
    .cnt_rdata      (cnt_rdata),
    .unit_idle      ({input_idle, split_idle, tag_idle, window_idle,
                      counter_idle, output_idle, event_idle}),
    .drop_pulse     (drop_pulse),
    .core_idle      (core_idle),
    .drop_count_gray(drop_count_gray)
  );

  // AHB-Lite slave, fabric side
  ahb_slave u_ahb_slave (
    .hclk                 (hclk),
    .reset                (fabric_reset),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hready               (hready),
    .hwdata               (hwdata),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .rx_enable            (rx_enable),
    .req                  (req),
    .req_write            (req_write),
    .req_table            (req_table),
    .req_index            (req_index),
    .req_half             (req_half),
    .req_wdata            (req_wdata),
    .ack_async            (ack),
    .busy_async           (busy),
    .resp_error           (resp_error),
    .resp_rdata           (resp_rdata),
    .core_reset_async     (core_reset_sampled),
    .core_idle_async      (core_idle),
    .drop_count_gray_async(drop_count_gray)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
