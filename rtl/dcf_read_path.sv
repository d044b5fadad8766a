// Read path of one camera

module dcf_read_path #(
  parameter int NTAPS  = 16,
  parameter int COLS   = 24,
  parameter int TAPS   = 16,
  parameter int GROUPS = 8,
  parameter int RIGHT  = 1,
  parameter int TAG_W  = 20
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               frame_start,
  input  logic [10:0]        cfg_width,
  input  logic [9:0]         cfg_height,
  input  logic               flush,

  output logic               ready,
  input  logic               issue,
  input  logic [TAG_W-1:0]   issue_tag,
  output logic               pix_valid,
  output logic [8*NTAPS-1:0] pix,
  output logic [TAG_W-1:0]   pix_tag,

  output logic               fetch_valid,
  input  logic               fetch_ready,
  output logic [9:0]         fetch_rect_row,
  output logic [9:0]         fetch_base_row,
  output logic [6:0]         fetch_segment,
  input  logic               fetch_data_valid,
  input  logic [511:0]       fetch_data,

  input  logic               table_valid,
  input  logic               table_write,
  input  logic [7:0]         table_addr,
  input  logic [63:0]        table_wdata,
  output logic               table_rvalid,
  output logic [63:0]        table_rdata,

  output logic               grid_error,
  output logic               idle
);

  // Cycles from issue to pix_valid: tap address, window read, horizontal,
  // vertical, final add, output register
  localparam int LATENCY = 6;

  typedef struct packed {
    logic [4:0] lead;
    logic [3:0] frac_x;
    logic [1:0] row_slot;
    logic [3:0] frac_y;
  } tap_position_t;

  // Columns that tap k can reach behind the lead: at a step of at most
  // 1.375 pixels, k pixels span at most 22k/16 + 1 columns
  function automatic int tap_span(input int k);
    int span;
    span = k == 0 ? 1 : (22 * k) / 16 + 2;
    return span < COLS - 1 ? span : COLS - 1;
  endfunction

  // Generated positions
  logic        stall;
  logic        pos_take;
  logic [10:0] pos_lead;
  logic        pos_first;
  logic        pos_last;
  logic        pos_frame_first;
  logic        pos_next_segment;
  logic [3:0]  pos_frac_x;
  logic [9:0]  pos_row;
  logic [1:0]  pos_row_slot;
  logic [3:0]  pos_frac_y;
  logic [9:0]  pos_rect_row;
  logic        generator_busy;

  // Issued pixel
  logic [3:0]  issue_frac_x;
  logic [1:0]  issue_row_slot;
  logic [3:0]  issue_frac_y;
  logic [4:0]  issue_lead;
  logic [4:0]  issue_segment;
  logic        issue_first;
  logic        planner_busy;

  // Staging
  logic [15:0] fetch_upper;
  logic [23:0] column_low;
  logic [23:0] column_high;
  logic [4:0]  staged_count;
  logic        stage_write;
  logic        staging_busy;
  logic [4:0]  window_segment;

  // Tap address stage
  logic          issue_clk;
  logic          pipe_clk;
  tap_position_t issued;
  tap_position_t tap_position [NTAPS];
  logic [4:0]    address_lead;
  logic [4:0]    previous_lead;
  logic [4:0]    address_segment;
  logic [4:0]    previous_segment;
  logic          address_first;
  logic [1:0]    address_step;
  logic          slide;
  logic          slide_two;
  logic          reload;

  logic [LATENCY-1:1] stage_valid;
  logic [TAG_W-1:0]   stage_tag [1:LATENCY-1];
  logic               pipe_enable;

  logic [3*COLS*8-1:0] window;

  dcf_coord_gen #(
    .TAPS   (TAPS),
    .GROUPS (GROUPS),
    .RIGHT  (RIGHT)
  ) generator (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .flush            (flush),
    .stall            (stall),
    .pos_take         (pos_take),
    .pos_lead         (pos_lead),
    .pos_first        (pos_first),
    .pos_last         (pos_last),
    .pos_frame_first  (pos_frame_first),
    .pos_next_segment (pos_next_segment),
    .pos_frac_x       (pos_frac_x),
    .pos_row          (pos_row),
    .pos_row_slot     (pos_row_slot),
    .pos_frac_y       (pos_frac_y),
    .pos_rect_row     (pos_rect_row),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rvalid     (table_rvalid),
    .table_rdata      (table_rdata),
    .grid_error       (grid_error),
    .busy             (generator_busy)
  );

  dcf_fetch_plan #(
    .TAPS   (TAPS),
    .GROUPS (GROUPS),
    .RIGHT  (RIGHT)
  ) planner (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .flush            (flush),
    .frame_start      (frame_start),
    .cfg_width        (cfg_width),
    .pos_take         (pos_take),
    .pos_lead         (pos_lead),
    .pos_first        (pos_first),
    .pos_last         (pos_last),
    .pos_frame_first  (pos_frame_first),
    .pos_next_segment (pos_next_segment),
    .pos_frac_x       (pos_frac_x),
    .pos_row          (pos_row),
    .pos_row_slot     (pos_row_slot),
    .pos_frac_y       (pos_frac_y),
    .pos_rect_row     (pos_rect_row),
    .stall            (stall),
    .ready            (ready),
    .issue            (issue),
    .issue_frac_x     (issue_frac_x),
    .issue_row_slot   (issue_row_slot),
    .issue_frac_y     (issue_frac_y),
    .issue_lead       (issue_lead),
    .issue_segment    (issue_segment),
    .issue_first      (issue_first),
    .staged_count     (staged_count),
    .stage_write      (stage_write),
    .window_segment   (window_segment),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_rect_row   (fetch_rect_row),
    .fetch_base_row   (fetch_base_row),
    .fetch_segment    (fetch_segment),
    .fetch_upper      (fetch_upper),
    .busy             (planner_busy)
  );

  dcf_segment_stage staging (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .flush            (flush),
    .fetch_accept     (fetch_valid & fetch_ready),
    .fetch_upper      (fetch_upper),
    .fetch_base       (fetch_base_row),
    .fetch_data_valid (fetch_data_valid),
    .fetch_data       (fetch_data),
    .column_address   ({address_segment[1:0], address_lead[3:0]}),
    .column_low       (column_low),
    .column_high      (column_high),
    .staged_count     (staged_count),
    .stage_write      (stage_write),
    .busy             (staging_busy)
  );

  assign idle = ~generator_busy & ~planner_busy & ~staging_busy;

  // Capture the issued pixel and shift the tap delay line. A sweep start
  // fills the whole line, so taps before u = 0 read the position of u = 0.
  dcf_clock_gate issue_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  assign issued = {issue_lead, issue_frac_x, issue_row_slot, issue_frac_y};

  always_ff @(posedge issue_clk) begin
    tap_position[0] <= issued;
    for (int k = 1; k < NTAPS; k++) begin
      tap_position[k] <= issue_first ? issued : tap_position[k - 1];
    end
    address_lead    <= issue_lead;
    previous_lead   <= address_lead;
    address_segment <= issue_segment;
    previous_segment <= address_segment;
    address_first   <= issue_first;
  end

  // Slide the window with the pixel that enters the read stage, by the
  // lead's advance of 0, 1 or 2 columns. A pixel of a new plan also loads
  // the lead column and the one after it again, because a plan opened again
  // for the same segment holds other rows of them.
  assign address_step = address_lead[1:0] - previous_lead[1:0];
  assign slide        = stage_valid[1] & (address_step != 2'd0 | address_first);
  assign slide_two    = address_first | address_step == 2'd2;
  assign reload       = stage_valid[1] & address_segment != previous_segment;

  dcf_window_rf #(
    .COLS (COLS)
  ) window_rf (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .slide       (slide),
    .slide_two   (slide_two),
    .reload      (reload),
    .column_low  (column_low),
    .column_high (column_high),
    .window      (window)
  );

  // Segment of the newest pixel in the window, which frees older slots
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      window_segment <= '0;
    end else if (stage_valid[1]) begin
      window_segment <= address_segment;
    end
  end

  // Tap pipeline
  assign pipe_enable = issue | (|stage_valid) | pix_valid | rst;

  dcf_clock_gate pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  for (genvar k = 0; k < NTAPS; k++) begin : g_tap
    localparam int SPAN = tap_span(k);

    tap_position_t   position;
    logic [SPAN-1:0] select_left;
    logic [SPAN-1:0] select_right;
    logic [2:0]      select_top;
    logic [2:0]      select_bottom;
    logic [3:0]      weight_right;
    logic [3:0]      weight_bottom;

    assign position = tap_position[k];

    dcf_tap_addr #(
      .COLS (COLS),
      .SPAN (SPAN)
    ) address (
      .clk           (pipe_clk),
      .column        (position.lead),
      .frac_x        (position.frac_x),
      .row_slot      (position.row_slot),
      .frac_y        (position.frac_y),
      .lead          (address_lead),
      .select_left   (select_left),
      .select_right  (select_right),
      .select_top    (select_top),
      .select_bottom (select_bottom),
      .weight_right  (weight_right),
      .weight_bottom (weight_bottom)
    );

    dcf_tap_interp #(
      .COLS (COLS),
      .SPAN (SPAN)
    ) interp (
      .clk           (pipe_clk),
      .window        (window),
      .select_left   (select_left),
      .select_right  (select_right),
      .select_top    (select_top),
      .select_bottom (select_bottom),
      .weight_right  (weight_right),
      .weight_bottom (weight_bottom),
      .pixel         (pix[8*k +: 8])
    );
  end

  // Carry valid and tag beside the taps
  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      stage_valid <= '0;
      pix_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:1], issue};
      pix_valid   <= stage_valid[LATENCY-1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_tag[1] <= issue_tag;
    for (int s = 2; s < LATENCY; s++) begin
      stage_tag[s] <= stage_tag[s - 1];
    end
    pix_tag <= stage_tag[LATENCY - 1];
  end

endmodule
