// Caelum-DCF top level

module caelum_dcf #(
  parameter int TAPS = 16,
  localparam int GROUPS = (128 + TAPS - 1) / TAPS,
  localparam int GROUP_W = $clog2(GROUPS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pclk,
  input  logic                 presetn,

  input  logic [31:0]          cam_l_tdata,
  input  logic                 cam_l_tvalid,
  input  logic [4:0]           cam_l_tuser,
  input  logic                 cam_l_tlast,
  output logic                 cam_l_tready,

  input  logic [31:0]          cam_r_tdata,
  input  logic                 cam_r_tvalid,
  input  logic [4:0]           cam_r_tuser,
  input  logic                 cam_r_tlast,
  output logic                 cam_r_tready,

  output logic [6*TAPS-1:0]    cost_tdata,
  output logic [9:0]           cost_row,
  output logic [GROUP_W-1:0]   cost_group,
  output logic                 cost_tuser,
  output logic                 cost_tlast,
  output logic                 cost_tvalid,
  input  logic                 cost_tready,

  input  logic [511:0]         through_in,
  output logic [511:0]         through_out,

  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int LANE_W   = $clog2(TAPS + 1);
  localparam int TAG_W    = 10 + GROUP_W + 2 + LANE_W;
  localparam int CREDITS  = 16;
  localparam int COST_W   = 6 * TAPS;
  localparam int BEAT_W   = COST_W + 10 + GROUP_W + 2;

  // Resets
  logic core_rst_n;
  logic core_rst;
  logic apb_rst_n;
  logic apb_rst;
  logic core_rst_link_n;
  logic core_rst_pclk_n;
  logic apb_rst_clk_n;
  logic link_rst_clk_n;
  logic link_rst_pclk_n;
  logic link_clear;

  // Port slices to ingress
  logic [31:0]  slice_tdata_left;
  logic         slice_tvalid_left;
  logic [4:0]   slice_tuser_left;
  logic         slice_tlast_left;
  logic         slice_tready_left;

  logic [31:0]  slice_tdata_right;
  logic         slice_tvalid_right;
  logic [4:0]   slice_tuser_right;
  logic         slice_tlast_right;
  logic         slice_tready_right;

  // Camera ingress to pairing and row buffers
  logic         start_held_left;
  logic [3:0]   start_frame_left;
  logic         start_held_right;
  logic [3:0]   start_frame_right;
  logic         frame_accept;
  logic         frame_drop_left;
  logic         frame_drop_right;
  logic [10:0]  frame_width;
  logic [9:0]   frame_height;
  logic         frame_abort;
  logic         error_left;
  logic         error_right;
  logic         late_left;
  logic         late_right;
  logic         written_left;
  logic         written_right;

  logic         write_valid_left;
  logic         write_ready_left;
  logic [1:0]   write_bank_left;
  logic [7:0]   write_address_left;
  logic [3:0]   write_slot_left;
  logic         write_row_first_left;
  logic         write_row_last_left;
  logic         write_frame_last_left;
  logic [127:0] write_data_left;

  logic         write_valid_right;
  logic         write_ready_right;
  logic [1:0]   write_bank_right;
  logic [7:0]   write_address_right;
  logic [3:0]   write_slot_right;
  logic         write_row_first_right;
  logic         write_row_last_right;
  logic         write_frame_last_right;
  logic [127:0] write_data_right;

  logic         write_start;
  logic         write_ahead;
  logic         write_abort;
  logic         read_end;

  // Read paths
  logic                 frame_start;
  logic [10:0]          cfg_width;
  logic [9:0]           cfg_height;
  logic                 flush;
  logic                 ready_left;
  logic                 ready_right;
  logic                 idle_left;
  logic                 idle_right;
  logic                 issue;
  logic [TAG_W-1:0]     issue_tag;

  logic                 pix_valid_left;
  logic [7:0]           pix_left;
  logic [TAG_W-1:0]     pix_tag_left;
  logic                 pix_valid_right;
  logic [8*TAPS-1:0]    pix_right;
  logic [TAG_W-1:0]     pix_tag_right;

  logic                 fetch_valid_left;
  logic                 fetch_ready_left;
  logic [9:0]           fetch_rect_row_left;
  logic [9:0]           fetch_base_row_left;
  logic [6:0]           fetch_segment_left;
  logic                 fetch_data_valid_left;
  logic [511:0]         fetch_data_left;

  logic                 fetch_valid_right;
  logic                 fetch_ready_right;
  logic [9:0]           fetch_rect_row_right;
  logic [9:0]           fetch_base_row_right;
  logic [6:0]           fetch_segment_right;
  logic                 fetch_data_valid_right;
  logic [511:0]         fetch_data_right;

  logic                 table_valid_left;
  logic                 table_valid_right;
  logic                 table_write;
  logic [7:0]           table_addr;
  logic [63:0]          table_wdata;
  logic                 table_rvalid_left;
  logic                 table_rvalid_right;
  logic [63:0]          table_rdata_left;
  logic [63:0]          table_rdata_right;
  logic                 grid_error_left;
  logic                 grid_error_right;

  // Cost stage and output FIFO
  logic                 cost_valid;
  logic [TAG_W-1:LANE_W] cost_tag;
  logic [COST_W-1:0]    cost_lanes;
  logic [LANE_W-1:0]    pix_lanes;
  logic [BEAT_W-1:0]    head_data;
  logic                 credit_return;

  // Register crossing
  logic                 request;
  logic [1:0]           request_op;
  logic                 request_camera;
  logic [7:0]           request_addr;
  logic [63:0]          request_data;
  logic                 request_busy;
  logic                 response;
  logic [63:0]          response_rdata;
  logic                 response_error;
  logic                 status_busy;
  logic                 status_frame_error;
  logic                 status_grid_error;
  logic                 status_image_valid;

  logic                 command;
  logic [1:0]           command_op;
  logic                 command_camera;
  logic [7:0]           command_addr;
  logic [63:0]          command_data;
  logic                 reply;
  logic [63:0]          reply_rdata;
  logic                 reply_error;
  logic                 busy;
  logic                 frame_error_flag;
  logic                 grid_error_flag;
  logic                 image_valid;

  // Synchronize the resets
  dcf_reset_sync core_reset_sync (
    .clk        (clk),
    .port_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  dcf_reset_sync apb_reset_sync (
    .clk        (pclk),
    .port_rst_n (presetn),
    .test_mode  (test_mode),
    .rst_n      (apb_rst_n)
  );

  // Assert the core reset of the link on a clk edge too. The core end gates the
  // command with it, so every flop that takes the command sees the reset on the
  // same edge and a table write is never split between two words.
  dcf_reset_sync #(
    .LOCAL_ASSERT (1'b1)
  ) core_reset_sync_link (
    .clk        (clk),
    .port_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_link_n)
  );

  // Bring each port reset into the other domain on a local edge
  dcf_reset_sync #(
    .LOCAL_ASSERT (1'b1)
  ) core_reset_sync_pclk (
    .clk        (pclk),
    .port_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_pclk_n)
  );

  dcf_reset_sync #(
    .LOCAL_ASSERT (1'b1)
  ) apb_reset_sync_clk (
    .clk        (clk),
    .port_rst_n (presetn),
    .test_mode  (test_mode),
    .rst_n      (apb_rst_clk_n)
  );

  // Hold the command link in reset while either domain is in reset. The APB
  // side takes the slave's own synchronizer output, so the link leaves reset
  // on the same edge as the slave.
  assign link_rst_clk_n  = core_rst_link_n & apb_rst_clk_n;
  assign link_rst_pclk_n = apb_rst_n & core_rst_pclk_n;
  assign link_clear      = ~apb_rst_n & ~core_rst_pclk_n;

  assign core_rst = ~core_rst_n;
  assign apb_rst  = ~apb_rst_n;

  // Pass the through-bus
  dcf_through_bus through_bus (
    .clk         (clk),
    .through_in  (through_in),
    .through_out (through_out)
  );

  // Camera port slices
  dcf_port_slice slice_left (
    .clk        (clk),
    .rst        (core_rst),
    .rst_n      (core_rst_n),
    .in_tdata   (cam_l_tdata),
    .in_tvalid  (cam_l_tvalid),
    .in_tuser   (cam_l_tuser),
    .in_tlast   (cam_l_tlast),
    .in_tready  (cam_l_tready),
    .out_tdata  (slice_tdata_left),
    .out_tvalid (slice_tvalid_left),
    .out_tuser  (slice_tuser_left),
    .out_tlast  (slice_tlast_left),
    .out_tready (slice_tready_left)
  );

  dcf_port_slice slice_right (
    .clk        (clk),
    .rst        (core_rst),
    .rst_n      (core_rst_n),
    .in_tdata   (cam_r_tdata),
    .in_tvalid  (cam_r_tvalid),
    .in_tuser   (cam_r_tuser),
    .in_tlast   (cam_r_tlast),
    .in_tready  (cam_r_tready),
    .out_tdata  (slice_tdata_right),
    .out_tvalid (slice_tvalid_right),
    .out_tuser  (slice_tuser_right),
    .out_tlast  (slice_tlast_right),
    .out_tready (slice_tready_right)
  );

  // Camera ingress
  dcf_cam_ingress ingress_left (
    .clk              (clk),
    .rst              (core_rst),
    .rst_n            (core_rst_n),
    .cam_tdata        (slice_tdata_left),
    .cam_tvalid       (slice_tvalid_left),
    .cam_tuser        (slice_tuser_left),
    .cam_tlast        (slice_tlast_left),
    .cam_tready       (slice_tready_left),
    .start_held       (start_held_left),
    .start_frame      (start_frame_left),
    .frame_accept     (frame_accept),
    .frame_drop       (frame_drop_left),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_abort      (frame_abort),
    .frame_error      (error_left),
    .late_beat        (late_left),
    .frame_written    (written_left),
    .write_valid      (write_valid_left),
    .write_ready      (write_ready_left),
    .write_bank       (write_bank_left),
    .write_address    (write_address_left),
    .write_slot       (write_slot_left),
    .write_row_first  (write_row_first_left),
    .write_row_last   (write_row_last_left),
    .write_frame_last (write_frame_last_left),
    .write_data       (write_data_left)
  );

  dcf_cam_ingress ingress_right (
    .clk              (clk),
    .rst              (core_rst),
    .rst_n            (core_rst_n),
    .cam_tdata        (slice_tdata_right),
    .cam_tvalid       (slice_tvalid_right),
    .cam_tuser        (slice_tuser_right),
    .cam_tlast        (slice_tlast_right),
    .cam_tready       (slice_tready_right),
    .start_held       (start_held_right),
    .start_frame      (start_frame_right),
    .frame_accept     (frame_accept),
    .frame_drop       (frame_drop_right),
    .frame_width      (frame_width),
    .frame_height     (frame_height),
    .frame_abort      (frame_abort),
    .frame_error      (error_right),
    .late_beat        (late_right),
    .frame_written    (written_right),
    .write_valid      (write_valid_right),
    .write_ready      (write_ready_right),
    .write_bank       (write_bank_right),
    .write_address    (write_address_right),
    .write_slot       (write_slot_right),
    .write_row_first  (write_row_first_right),
    .write_row_last   (write_row_last_right),
    .write_frame_last (write_frame_last_right),
    .write_data       (write_data_right)
  );

  // Row buffers
  dcf_row_buffer row_buffer_left (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .write_valid      (write_valid_left),
    .write_ready      (write_ready_left),
    .write_bank       (write_bank_left),
    .write_address    (write_address_left),
    .write_slot       (write_slot_left),
    .write_row_first  (write_row_first_left),
    .write_row_last   (write_row_last_left),
    .write_frame_last (write_frame_last_left),
    .write_data       (write_data_left),
    .write_start      (write_start),
    .write_ahead      (write_ahead),
    .write_abort      (write_abort),
    .read_end         (read_end),
    .fetch_valid      (fetch_valid_left),
    .fetch_ready      (fetch_ready_left),
    .fetch_rect_row   (fetch_rect_row_left),
    .fetch_base_row   (fetch_base_row_left),
    .fetch_segment    (fetch_segment_left),
    .fetch_data_valid (fetch_data_valid_left),
    .fetch_data       (fetch_data_left)
  );

  dcf_row_buffer row_buffer_right (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .write_valid      (write_valid_right),
    .write_ready      (write_ready_right),
    .write_bank       (write_bank_right),
    .write_address    (write_address_right),
    .write_slot       (write_slot_right),
    .write_row_first  (write_row_first_right),
    .write_row_last   (write_row_last_right),
    .write_frame_last (write_frame_last_right),
    .write_data       (write_data_right),
    .write_start      (write_start),
    .write_ahead      (write_ahead),
    .write_abort      (write_abort),
    .read_end         (read_end),
    .fetch_valid      (fetch_valid_right),
    .fetch_ready      (fetch_ready_right),
    .fetch_rect_row   (fetch_rect_row_right),
    .fetch_base_row   (fetch_base_row_right),
    .fetch_segment    (fetch_segment_right),
    .fetch_data_valid (fetch_data_valid_right),
    .fetch_data       (fetch_data_right)
  );

  // Sweep controller
  dcf_sweep_ctrl #(
    .TAPS    (TAPS),
    .GROUPS  (GROUPS),
    .GROUP_W (GROUP_W),
    .LANE_W  (LANE_W),
    .TAG_W   (TAG_W),
    .CREDITS (CREDITS)
  ) sweep_ctrl (
    .clk                (clk),
    .rst                (core_rst),
    .command_rst        (~link_rst_clk_n),
    .start_held_left    (start_held_left),
    .start_frame_left   (start_frame_left),
    .start_held_right   (start_held_right),
    .start_frame_right  (start_frame_right),
    .frame_accept       (frame_accept),
    .frame_drop_left    (frame_drop_left),
    .frame_drop_right   (frame_drop_right),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .frame_abort        (frame_abort),
    .error_left         (error_left),
    .error_right        (error_right),
    .late_left          (late_left),
    .late_right         (late_right),
    .written_left       (written_left),
    .written_right      (written_right),
    .write_start        (write_start),
    .write_ahead        (write_ahead),
    .write_abort        (write_abort),
    .read_end           (read_end),
    .frame_start        (frame_start),
    .cfg_width          (cfg_width),
    .cfg_height         (cfg_height),
    .flush              (flush),
    .ready_left         (ready_left),
    .ready_right        (ready_right),
    .idle_left          (idle_left),
    .idle_right         (idle_right),
    .issue              (issue),
    .issue_tag          (issue_tag),
    .credit_return      (credit_return),
    .cost_tready        (cost_tready),
    .table_valid_left   (table_valid_left),
    .table_valid_right  (table_valid_right),
    .table_write        (table_write),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rvalid_left  (table_rvalid_left),
    .table_rvalid_right (table_rvalid_right),
    .table_rdata_left   (table_rdata_left),
    .table_rdata_right  (table_rdata_right),
    .grid_error_left    (grid_error_left),
    .grid_error_right   (grid_error_right),
    .command            (command),
    .command_op         (command_op),
    .command_camera     (command_camera),
    .command_addr       (command_addr),
    .command_data       (command_data),
    .reply              (reply),
    .reply_rdata        (reply_rdata),
    .reply_error        (reply_error),
    .busy               (busy),
    .frame_error_flag   (frame_error_flag),
    .grid_error_flag    (grid_error_flag),
    .image_valid        (image_valid)
  );

  // Read paths
  dcf_read_path #(
    .NTAPS  (1),
    .COLS   (2),
    .TAPS   (TAPS),
    .GROUPS (GROUPS),
    .RIGHT  (0),
    .TAG_W  (TAG_W)
  ) read_path_left (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .flush            (flush),
    .ready            (ready_left),
    .issue            (issue),
    .issue_tag        (issue_tag),
    .pix_valid        (pix_valid_left),
    .pix              (pix_left),
    .pix_tag          (pix_tag_left),
    .fetch_valid      (fetch_valid_left),
    .fetch_ready      (fetch_ready_left),
    .fetch_rect_row   (fetch_rect_row_left),
    .fetch_base_row   (fetch_base_row_left),
    .fetch_segment    (fetch_segment_left),
    .fetch_data_valid (fetch_data_valid_left),
    .fetch_data       (fetch_data_left),
    .table_valid      (table_valid_left),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rvalid     (table_rvalid_left),
    .table_rdata      (table_rdata_left),
    .grid_error       (grid_error_left),
    .idle             (idle_left)
  );

  dcf_read_path #(
    .NTAPS  (TAPS),
    .COLS   (24),
    .TAPS   (TAPS),
    .GROUPS (GROUPS),
    .RIGHT  (1),
    .TAG_W  (TAG_W)
  ) read_path_right (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .flush            (flush),
    .ready            (ready_right),
    .issue            (issue),
    .issue_tag        (issue_tag),
    .pix_valid        (pix_valid_right),
    .pix              (pix_right),
    .pix_tag          (pix_tag_right),
    .fetch_valid      (fetch_valid_right),
    .fetch_ready      (fetch_ready_right),
    .fetch_rect_row   (fetch_rect_row_right),
    .fetch_base_row   (fetch_base_row_right),
    .fetch_segment    (fetch_segment_right),
    .fetch_data_valid (fetch_data_valid_right),
    .fetch_data       (fetch_data_right),
    .table_valid      (table_valid_right),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rvalid     (table_rvalid_right),
    .table_rdata      (table_rdata_right),
    .grid_error       (grid_error_right),
    .idle             (idle_right)
  );

  // Cost stage
  assign pix_lanes = pix_tag_right[LANE_W-1:0];

  for (genvar k = 0; k < TAPS; k++) begin : g_cost
    dcf_cost_unit cost_unit (
      .clk    (clk),
      .left   (pix_left),
      .right  (pix_right[8*k +: 8]),
      .masked (LANE_W'(k) >= pix_lanes),
      .cost   (cost_lanes[6*k +: 6])
    );
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= pix_valid_right;
    end
  end

  always_ff @(posedge clk) begin
    cost_tag <= pix_tag_right[TAG_W-1:LANE_W];
  end

  // Check that both read paths deliver in step
  always @(posedge clk) begin
    if (core_rst_n) begin
      read_path_step_check : assert (pix_valid_left == pix_valid_right &&
                                     (!pix_valid_right || pix_tag_left == pix_tag_right))
        else $error("left and right read paths deliver out of step");
    end
  end

  // Output FIFO, whose head register drives the cost stream
  dcf_cost_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (CREDITS)
  ) cost_fifo (
    .clk           (clk),
    .rst           (core_rst),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (cost_valid),
    .in_data       ({cost_tag, cost_lanes}),
    .head_data     (head_data),
    .head_valid    (cost_tvalid),
    .head_ready    (cost_tready),
    .credit_return (credit_return)
  );

  assign cost_tdata = head_data[COST_W-1:0];
  assign cost_tlast = head_data[COST_W];
  assign cost_tuser = head_data[COST_W+1];
  assign cost_group = head_data[COST_W+2 +: GROUP_W];
  assign cost_row   = head_data[COST_W+2+GROUP_W +: 10];

  // Register slave and command crossing
  dcf_apb_regs apb_regs (
    .pclk               (pclk),
    .rst                (apb_rst),
    .rst_n              (apb_rst_n),
    .link_rst           (~link_rst_pclk_n),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_op         (request_op),
    .request_camera     (request_camera),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .request_busy       (request_busy),
    .response           (response),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .status_busy        (status_busy),
    .status_frame_error (status_frame_error),
    .status_grid_error  (status_grid_error),
    .status_image_valid (status_image_valid)
  );

  dcf_cdc cdc (
    .pclk               (pclk),
    .link_rst_pclk_n    (link_rst_pclk_n),
    .link_clear         (link_clear),
    .request            (request),
    .request_op         (request_op),
    .request_camera     (request_camera),
    .request_addr       (request_addr),
    .request_data       (request_data),
    .request_busy       (request_busy),
    .response           (response),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .status_busy        (status_busy),
    .status_frame_error (status_frame_error),
    .status_grid_error  (status_grid_error),
    .status_image_valid (status_image_valid),
    .clk                (clk),
    .link_rst_clk_n     (link_rst_clk_n),
    .command            (command),
    .command_op         (command_op),
    .command_camera     (command_camera),
    .command_addr       (command_addr),
    .command_data       (command_data),
    .reply              (reply),
    .reply_rdata        (reply_rdata),
    .reply_error        (reply_error),
    .busy               (busy),
    .frame_error_flag   (frame_error_flag),
    .grid_error_flag    (grid_error_flag),
    .image_valid        (image_valid)
  );

  // Leave the chains to scan insertion after placement
  assign scan_out = '0;

endmodule
