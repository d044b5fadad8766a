// Register command crossing

module dcf_cdc (
  input  logic        pclk,
  input  logic        link_rst_pclk_n,
  input  logic        link_clear,
  input  logic        request,
  input  logic [1:0]  request_op,
  input  logic        request_camera,
  input  logic [7:0]  request_addr,
  input  logic [63:0] request_data,
  output logic        request_busy,
  output logic        response,
  output logic [63:0] response_rdata,
  output logic        response_error,
  output logic        status_busy,
  output logic        status_frame_error,
  output logic        status_grid_error,
  output logic        status_image_valid,

  input  logic        clk,
  input  logic        link_rst_clk_n,
  output logic        command,
  output logic [1:0]  command_op,
  output logic        command_camera,
  output logic [7:0]  command_addr,
  output logic [63:0] command_data,
  input  logic        reply,
  input  logic [63:0] reply_rdata,
  input  logic        reply_error,
  input  logic        busy,
  input  logic        frame_error_flag,
  input  logic        grid_error_flag,
  input  logic        image_valid
);

  logic command_valid;
  logic request_toggle;
  logic request_sync;
  logic request_seen;
  logic request_event;
  logic skip;
  logic ack_toggle;
  logic ack_error;
  logic ack_sync;
  logic ack_seen;

  // Hold the command until it is acknowledged
  always_ff @(posedge pclk) begin
    if (request) begin
      command_op     <= request_op;
      command_camera <= request_camera;
      command_addr   <= request_addr;
      command_data   <= request_data;
    end
  end

  // Send the request toggle. A reset of one domain alone leaves both toggles
  // as they are, so neither side sees a toggle that no command made. Only
  // while both domains are in reset is the held command marked void, and the
  // toggle cleared one edge later. The core refuses a void command without
  // running it.
  always_ff @(posedge pclk) begin
    if (link_clear) begin
      command_valid <= 1'b0;
    end else if (request) begin
      command_valid <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (link_clear && !command_valid) begin
      request_toggle <= 1'b0;
    end else if (request) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Take the request in the core
  dcf_sync request_sync_flops (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign request_event = request_sync ^ request_seen;
  assign command       = request_event & link_rst_clk_n & command_valid;
  assign skip          = request_event & link_rst_clk_n & ~command_valid;

  // Return the acknowledge with the held reply. While the link is in reset,
  // the acknowledge follows the request toggle and marks an error, so a
  // command cut off by a reset is refused and not lost. A void command is
  // refused at once.
  always_ff @(posedge clk) begin
    if (!link_rst_clk_n) begin
      ack_toggle <= request_sync;
      if (request_sync != ack_toggle) begin
        ack_error <= 1'b1;
      end
    end else begin
      ack_toggle <= ack_toggle ^ reply ^ skip;
      if (skip) begin
        ack_error <= 1'b1;
      end else if (reply) begin
        ack_error <= reply_error;
      end
    end
  end

  // Take the acknowledge on the APB side
  dcf_sync ack_sync_flops (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge pclk) begin
    ack_seen <= ack_sync;
  end

  assign response       = ack_sync ^ ack_seen;
  assign response_rdata = reply_rdata;
  assign response_error = ack_error;
  assign request_busy   = request_toggle ^ ack_seen;

  // Synchronize the status flags
  dcf_sync busy_sync (
    .clk   (pclk),
    .rst_n (link_rst_pclk_n),
    .d     (busy),
    .q     (status_busy)
  );

  dcf_sync frame_error_sync (
    .clk   (pclk),
    .rst_n (link_rst_pclk_n),
    .d     (frame_error_flag),
    .q     (status_frame_error)
  );

  dcf_sync grid_error_sync (
    .clk   (pclk),
    .rst_n (link_rst_pclk_n),
    .d     (grid_error_flag),
    .q     (status_grid_error)
  );

  dcf_sync image_valid_sync (
    .clk   (pclk),
    .rst_n (link_rst_pclk_n),
    .d     (image_valid),
    .q     (status_image_valid)
  );

endmodule
