// Caelum-DCF top-level testbench
`timescale 1ns / 1ps

module caelum_dcf_tb #(
  parameter int TAPS = 16
);

  localparam int GROUPS = (128 + TAPS - 1) / TAPS;
  localparam int GROUP_W = $clog2(GROUPS);
  localparam int MAX_RAW = 8192;
  localparam int MAX_RECT = 32768;
  localparam int GRID_WORDS = 154;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TABLE_ADDR = 12'h010;
  localparam logic [11:0] TABLE_WDATA_LO = 12'h014;
  localparam logic [11:0] TABLE_WDATA_HI = 12'h018;
  localparam logic [11:0] TABLE_CMD = 12'h01C;
  localparam logic [11:0] TABLE_RDATA_LO = 12'h020;
  localparam logic [11:0] TABLE_RDATA_HI = 12'h024;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0320_0500;

  // A core reset that begins this long before pready rises is ahead of any reply of the core
  localparam real REPLY_NS = 20.0;

  // beats the camera port slice can take ahead of the ingress
  localparam int SLICE_BEATS = 2;

  localparam int ROW_CLEAN = 0;
  localparam int ROW_SHORT = 1;
  localparam int ROW_NO_LAST = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_STEPPED = 3;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [31:0] cam_tdata [2];
  logic cam_tvalid [2];
  logic [4:0] cam_tuser [2];
  logic cam_tlast [2];
  logic cam_tready [2];

  logic [6*TAPS-1:0] cost_tdata;
  logic [9:0] cost_row;
  logic [GROUP_W-1:0] cost_group;
  logic cost_tuser;
  logic cost_tlast;
  logic cost_tvalid;
  logic cost_tready = 1'b0;

  logic [511:0] through_in = '0;
  logic [511:0] through_out;

  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [7:0] scan_out;

  // Pass TAPS to the design only in the build that defines BENCH_SETS_TAPS (make bench12). The sign-off
  // bench may not override the design's parameters, so it keeps the default of 16.
`ifdef BENCH_SETS_TAPS
  caelum_dcf #(.TAPS(TAPS)) dut (
`else
  caelum_dcf dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .cam_l_tdata(cam_tdata[0]),
    .cam_l_tvalid(cam_tvalid[0]),
    .cam_l_tuser(cam_tuser[0]),
    .cam_l_tlast(cam_tlast[0]),
    .cam_l_tready(cam_tready[0]),
    .cam_r_tdata(cam_tdata[1]),
    .cam_r_tvalid(cam_tvalid[1]),
    .cam_r_tuser(cam_tuser[1]),
    .cam_r_tlast(cam_tlast[1]),
    .cam_r_tready(cam_tready[1]),
    .cost_tdata(cost_tdata),
    .cost_row(cost_row),
    .cost_group(cost_group),
    .cost_tuser(cost_tuser),
    .cost_tlast(cost_tlast),
    .cost_tvalid(cost_tvalid),
    .cost_tready(cost_tready),
    .through_in(through_in),
    .through_out(through_out),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "short";
  int seed = 1;
  real period_ns = 0.889;

  // case data
  logic [15:0] meta [0:2];
  logic [63:0] grid_l [0:255];
  logic [63:0] grid_r [0:255];
  logic [31:0] raw_l [0:MAX_RAW-1];
  logic [31:0] raw_r [0:MAX_RAW-1];
  logic [7:0] rect_l [0:MAX_RECT-1];
  logic [7:0] rect_r [0:MAX_RECT-1];
  int width = 0;
  int height = 0;
  int frames = 0;

  // bench state
  bit failed = 1'b0;
  bit monitor_on = 1'b0;
  bit apb_monitor_on = 1'b0;
  longint cycle = 0;
  longint idle_cycles = 0;
  int core_release_edges = 100;
  int apb_release_edges = 100;
  int camera_gap_percent = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_hold = 0;
  int held_row = -1;
  longint camera_beats [2] = '{0, 0};
  longint camera_sent [2] = '{0, 0};
  int camera_row [2] = '{-1, -1};
  bit camera_sof_waiting [2] = '{1'b0, 1'b0};
  int camera_frame_taken [2] = '{0, 0};
  int apb_accesses = 0;

  // cost checker state
  int expect_frame [$];
  int expect_kind [$];
  bit frame_active = 1'b0;
  int frame_file = 0;
  int frame_kind = 0;
  int frame_y = 0;
  int frame_g = 0;
  int frame_x = 0;
  longint frame_beats = 0;
  int frames_done = 0;
  int frames_started = 0;
  int frames_aborted = 0;
  longint beats_checked = 0;
  longint beats_format_only = 0;
  real row_start_time [0:799];
  int last_row_started = -1;
  bit end_in_frame = 1'b0;
  bit cost_pending = 1'b0;
  logic [6*TAPS-1:0] pending_tdata = '0;
  logic [9:0] pending_row = '0;
  logic [GROUP_W-1:0] pending_group = '0;
  logic pending_tuser = 1'b0;
  logic pending_tlast = 1'b0;

  localparam int KIND_FULL = 0;
  localparam int KIND_ABORTED = 1;
  localparam int KIND_FORMAT = 2;

  // through-bus history
  logic [511:0] through_history [2];
  int through_samples = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, time %0.3f ns)", reason, test_name, cycle, $realtime);
      $finish;
    end
  endfunction

  // Inputs change on falling edges and every port is sampled 1 ps before the rising edge, so the bench
  // sees exactly what the design sees at the edge on RTL and on zero-delay netlists alike.
  event core_sample;
  event apb_sample;

  // core clock from the period plusarg; the halves add up to the period exactly at 1 ps
  real clock_high = 0.445;
  real clock_low = 0.444;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_high = real'(int'(period_ns * 500.0)) / 1000.0;
    clock_low = real'(int'(period_ns * 1000.0)) / 1000.0 - clock_high;
    forever begin
      #(clock_low - 0.001);
      ->core_sample;
      #0.001;
      clk = 1'b1;
      #(clock_high);
      clk = 1'b0;
    end
  end

  // APB clock at 5 ns, offset so its edges drift against the core clock
  initial begin
    #1.37;
    forever begin
      #2.499;
      ->apb_sample;
      #0.001;
      pclk = 1'b1;
      #2.5;
      pclk = 1'b0;
    end
  end

  // through-bus check
  always @(core_sample) begin
    if (through_samples >= 2 && through_out !== through_history[1])
      fail($sformatf("through_out %h differs from through_in of two cycles before %h", through_out, through_history[1]));
    through_history[1] = through_history[0];
    through_history[0] = through_in;
    if (through_samples < 2)
      through_samples = through_samples + 1;
  end

  // through-bus stimulus and cost stream sink
  always @(negedge clk) begin
    for (int i = 0; i < 16; i++)
      through_in[32*i +: 32] = $urandom;
    case (ready_mode)
      READY_HIGH: cost_tready = 1'b1;
      READY_HELD: cost_tready = 1'b0;
      READY_STEPPED: begin
        // hold off beat 5 of group 2 once a row, for 16 to 31 cycles by row
        if (ready_hold > 0) begin
          ready_hold = ready_hold - 1;
          cost_tready = 1'b0;
        end else if (frame_active && frame_g == 2 && frame_x == 5 && frame_y + height * frames_started != held_row) begin
          held_row = frame_y + height * frames_started;
          ready_hold = 15 + frame_y % 16;
          cost_tready = 1'b0;
        end else begin
          cost_tready = 1'b1;
        end
      end
      default: begin
        if (ready_hold > 0) begin
          ready_hold = ready_hold - 1;
          cost_tready = 1'b0;
        end else if ($urandom % 400 == 0) begin
          ready_hold = 10 + $urandom % 50;
          cost_tready = 1'b0;
        end else begin
          cost_tready = ($urandom % 100) < ready_percent;
        end
      end
    endcase
  end

  // expected costs of one beat
  function automatic logic [6*TAPS-1:0] expected_costs(input int file, input int y, input int g, input int x);
    logic [6*TAPS-1:0] costs;
    int base;
    base = (file * height + y) * width;
    for (int k = 0; k < TAPS; k++) begin
      int d;
      int cost;
      d = TAPS * g + k;
      if (d > 127 || x < d) begin
        cost = 63;
      end else begin
        cost = int'(rect_l[base + x]) - int'(rect_r[base + x - d]);
        if (cost < 0)
          cost = -cost;
        if (cost > 63)
          cost = 63;
      end
      costs[6*k +: 6] = 6'(cost);
    end
    return costs;
  endfunction

  function automatic void start_frame();
    string note;
    if (expect_frame.size() == 0)
      fail($sformatf("unexpected cost beat row %0d group %0d tuser %0b, no frame is expected", cost_row, cost_group, cost_tuser));
    frame_file = expect_frame.pop_front();
    frame_kind = expect_kind.pop_front();
    frame_active = 1'b1;
    frame_y = 0;
    frame_g = 0;
    frame_x = 0;
    frame_beats = 0;
    last_row_started = -1;
    frames_started = frames_started + 1;
    note = "";
    if (frame_kind == KIND_ABORTED)
      note = ", to be cut off";
    if (frame_kind == KIND_FORMAT)
      note = ", format only";
    $display("cycle %0d: output frame %0d started (case frame %0d%s)", cycle, frames_started, frame_file, note);
  endfunction

  function automatic bit beat_matches();
    if (cost_row !== 10'(frame_y) || cost_group !== GROUP_W'(frame_g))
      return 1'b0;
    if (cost_tuser !== (frame_x == 0) || cost_tlast !== (frame_x == width - 1))
      return 1'b0;
    if (frame_kind == KIND_FORMAT)
      return 1'b1;
    return cost_tdata === expected_costs(frame_file, frame_y, frame_g, frame_x);
  endfunction

  function automatic void check_beat();
    if (!frame_active)
      start_frame();
    if (!beat_matches()) begin
      // an aborted frame ends at any beat, and the next frame opens with a first beat of row 0
      if (frame_kind == KIND_ABORTED && cost_tuser === 1'b1 && cost_row == 0 && cost_group == 0) begin
        $display("cycle %0d: aborted frame ended after %0d beats at row %0d group %0d x %0d", cycle, frame_beats,
                 frame_y, frame_g, frame_x);
        frames_aborted = frames_aborted + 1;
        frame_active = 1'b0;
        start_frame();
      end
      if (!beat_matches())
        fail($sformatf("cost beat %0d of case frame %0d: expected row %0d group %0d x %0d tuser %0b tlast %0b costs %h, seen row %0d group %0d tuser %0b tlast %0b costs %h",
                       frame_beats, frame_file, frame_y, frame_g, frame_x, frame_x == 0, frame_x == width - 1,
                       expected_costs(frame_file, frame_y, frame_g, frame_x), cost_row, cost_group, cost_tuser,
                       cost_tlast, cost_tdata));
    end

    if (frame_g == 0 && frame_x == 0) begin
      row_start_time[frame_y] = $realtime;
      last_row_started = frame_y;
    end
    beats_checked = beats_checked + 1;
    if (frame_kind == KIND_FORMAT)
      beats_format_only = beats_format_only + 1;
    frame_beats = frame_beats + 1;

    frame_x = frame_x + 1;
    if (frame_x == width) begin
      frame_x = 0;
      frame_g = frame_g + 1;
      if (frame_g == GROUPS) begin
        frame_g = 0;
        if (width >= 256)
          $display("cycle %0d: row %0d checked", cycle, frame_y);
        frame_y = frame_y + 1;
        if (frame_y == height) begin
          if (frame_kind == KIND_ABORTED)
            fail($sformatf("case frame %0d was to be cut off by the test, but all its beats left", frame_file));
          frame_active = 1'b0;
          frames_done = frames_done + 1;
          $display("cycle %0d: output frame %0d complete, %0d beats checked", cycle, frames_started, frame_beats);
        end
      end
    end
  endfunction

  // drop every frame in the checker at a core reset
  function automatic void flush_checker();
    if (frame_active)
      $display("cycle %0d: core reset cuts off case frame %0d after %0d beats", cycle, frame_file, frame_beats);
    frame_active = 1'b0;
    expect_frame.delete();
    expect_kind.delete();
  endfunction

  function automatic void expect_output(input int file, input int kind);
    expect_frame.push_back(file);
    expect_kind.push_back(kind);
  endfunction

  // port monitors, core side
  always @(core_sample) begin
    cycle = cycle + 1;
    idle_cycles = idle_cycles + 1;

    if (monitor_on) begin
      if (!rst_n || core_release_edges < 2) begin
        if (cam_tready[0] !== 1'b0 || cam_tready[1] !== 1'b0 || cost_tvalid !== 1'b0)
          fail($sformatf("handshake output high in core reset: cam_l_tready %b cam_r_tready %b cost_tvalid %b (rst_n %b, %0d edges after release)",
                         cam_tready[0], cam_tready[1], cost_tvalid, rst_n, core_release_edges));
      end
      if (!rst_n)
        core_release_edges = 0;
      else if (core_release_edges < 100)
        core_release_edges = core_release_edges + 1;

      // a beat held off by the sink stays until it is taken
      if (cost_pending && rst_n) begin
        if (cost_tvalid !== 1'b1)
          fail("cost_tvalid fell before the beat was taken");
        if (cost_tdata !== pending_tdata || cost_row !== pending_row || cost_group !== pending_group ||
            cost_tuser !== pending_tuser || cost_tlast !== pending_tlast)
          fail("cost beat changed while cost_tready was low");
      end
      cost_pending = rst_n && cost_tvalid === 1'b1 && !cost_tready;
      pending_tdata = cost_tdata;
      pending_row = cost_row;
      pending_group = cost_group;
      pending_tuser = cost_tuser;
      pending_tlast = cost_tlast;

      for (int c = 0; c < 2; c++) begin
        if (cam_tvalid[c] && cam_tready[c] === 1'b1) begin
          camera_beats[c] = camera_beats[c] + 1;
          idle_cycles = 0;
        end
      end

      if (rst_n && cost_tvalid === 1'b1 && cost_tready) begin
        idle_cycles = 0;
        check_beat();
      end
    end

    if (idle_cycles > 60000)
      fail("watchdog: no transfer on any stream for 60000 core cycles");
  end

  // port monitor, APB side
  always @(apb_sample) begin
    if (apb_monitor_on) begin
      if (!presetn || apb_release_edges < 2) begin
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready high in APB reset (%0d edges after release)", apb_release_edges));
      end
      if (!presetn)
        apb_release_edges = 0;
      else if (apb_release_edges < 100)
        apb_release_edges = apb_release_edges + 1;
    end
  end

  // APB master
  // return the bus to idle after an access unless the next one has started
  bit apb_idle_due = 1'b0;
  always @(negedge pclk) begin
    if (apb_idle_due) begin
      apb_idle_due = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'($urandom);
      apb_pwdata = $urandom;
    end
  end

  // An access returns at the sample point of its last cycle, so a following access can start with no idle
  // cycle. An immediate access drives its setup phase at once instead of at the next falling edge.
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input int max_wait,
                            input bit immediate = 1'b0);
    int waited;
    apb_idle_due = 1'b0;
    if (!immediate)
      @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : $urandom;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(apb_sample);
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(apb_sample);
      waited = waited + 1;
      if (apb_pready === 1'b1)
        break;
      if (waited >= max_wait)
        fail($sformatf("APB %s of 0x%03h not complete after %0d access cycles", write ? "write" : "read", address, max_wait));
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_idle_due = 1'b1;
    apb_accesses = apb_accesses + 1;
    idle_cycles = 0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(address, 1'b1, wdata, rdata, error, 2);
    if (error !== 1'b0)
      fail($sformatf("APB write of 0x%08h to 0x%03h gave pslverr", wdata, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(address, 1'b0, 32'h0, rdata, error, 2);
    if (error !== 1'b0)
      fail($sformatf("APB read of 0x%03h gave pslverr", address));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("APB read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, rdata, expected, mask));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(address, 1'b1, wdata, rdata, error, 2);
    if (error !== 1'b1)
      fail($sformatf("APB write of 0x%08h to 0x%03h completed without pslverr", wdata, address));
  endtask

  // poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int max_reads, input string what);
    logic [31:0] rdata;
    for (int i = 0; i < max_reads; i++) begin
      apb_read(STATUS, rdata);
      if ((rdata & mask) == (expected & mask))
        return;
    end
    fail($sformatf("STATUS 0x%08h after %0d reads, waiting for %s", rdata, max_reads, what));
  endtask

  // calibration table through the indirect registers
  task automatic table_command(input int camera, input int word, input logic [31:0] command, output logic error);
    logic [31:0] rdata;
    apb_write(TABLE_ADDR, {23'h0, 1'(camera), 8'(word)});
    apb_access(TABLE_CMD, 1'b1, command, rdata, error, 400);
  endtask

  task automatic table_write(input int camera, input int word, input logic [63:0] data);
    logic error;
    apb_write(TABLE_WDATA_LO, data[31:0]);
    apb_write(TABLE_WDATA_HI, data[63:32]);
    table_command(camera, word, 32'd1, error);
    if (error !== 1'b0)
      fail($sformatf("table write of camera %0d word %0d gave pslverr", camera, word));
  endtask

  task automatic table_read(input int camera, input int word, output logic [63:0] data);
    logic error;
    table_command(camera, word, 32'd2, error);
    if (error !== 1'b0)
      fail($sformatf("table read of camera %0d word %0d gave pslverr", camera, word));
    apb_read(TABLE_RDATA_LO, data[31:0]);
    apb_read(TABLE_RDATA_HI, data[63:32]);
  endtask

  task automatic table_check(input int camera, input int word, input logic [63:0] expected);
    logic [63:0] data;
    table_read(camera, word, data);
    if (data !== expected)
      fail($sformatf("table camera %0d word %0d reads %h, expected %h", camera, word, data, expected));
  endtask

  // A frame reads node rows j and j + 1 of its rows only, so the words past the frame's last node row are left
  // as they are to keep the runs short.
  function automatic int grid_words_used();
    int words;
    words = ((height - 1) / 64 + 2) * 11;
    return words < GRID_WORDS ? words : GRID_WORDS;
  endfunction

  task automatic load_grids();
    for (int word = 0; word < grid_words_used(); word++) begin
      table_write(0, word, grid_l[word]);
      table_write(1, word, grid_r[word]);
    end
    $display("cycle %0d: calibration grids loaded (%0d words per camera)", cycle, grid_words_used());
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    meta[0] = 16'h0;
    meta[1] = 16'h0;
    meta[2] = 16'h0;
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "grid_l.hex"}, grid_l);
    $readmemh({folder, "grid_r.hex"}, grid_r);
    $readmemh({folder, "raw_l.hex"}, raw_l);
    $readmemh({folder, "raw_r.hex"}, raw_r);
    $readmemh({folder, "rect_l.hex"}, rect_l);
    $readmemh({folder, "rect_r.hex"}, rect_r);
    width = int'(meta[0]);
    height = int'(meta[1]);
    frames = int'(meta[2]);
    if (width < 64 || width > 1280 || width % 64 != 0 || height < 16 || height > 800 || frames < 1)
      fail($sformatf("case %s could not be read (width %0d height %0d frames %0d)", name, width, height, frames));
    if (frames * height * width > MAX_RECT)
      fail($sformatf("case %s is larger than the bench memories", name));
    $display("case %s: %0d x %0d, %0d frames", name, width, height, frames);
  endtask

  function automatic logic [31:0] raw_word(input int camera, input int index);
    return camera == 0 ? raw_l[index] : raw_r[index];
  endfunction

  // camera source; a beat starts and ends on a falling edge
  task automatic camera_idle(input int camera);
    cam_tvalid[camera] = 1'b0;
    cam_tdata[camera] = $urandom;
    cam_tuser[camera] = 5'($urandom);
    cam_tlast[camera] = 1'($urandom);
  endtask

  task automatic send_beat(input int camera, input logic [31:0] data, input bit sof, input int number, input bit last);
    while (camera_gap_percent > 0 && ($urandom % 100) < camera_gap_percent) begin
      camera_idle(camera);
      @(negedge clk);
    end
    cam_tvalid[camera] = 1'b1;
    cam_tdata[camera] = data;
    cam_tuser[camera] = sof ? {4'(number), 1'b1} : {4'($urandom), 1'b0};
    cam_tlast[camera] = last;
    camera_sof_waiting[camera] = sof;
    if (sof)
      camera_frame_taken[camera] = 0;
    forever begin
      @(core_sample);
      if (cam_tready[camera] === 1'b1)
        break;
    end
    camera_sof_waiting[camera] = 1'b0;
    camera_frame_taken[camera] = camera_frame_taken[camera] + 1;
    camera_sent[camera] = camera_sent[camera] + 1;
    @(negedge clk);
    camera_idle(camera);
  endtask

  // send rows 0..rows-1 of a case frame; one row may be damaged
  task automatic send_frame(input int camera, input int file, input int number, input int rows = -1,
                            input int bad_row = -1, input int damage = ROW_CLEAN);
    int beats_per_row;
    int base;
    beats_per_row = width / 4;
    base = file * height * beats_per_row;
    if (rows < 0)
      rows = height;
    $display("cycle %0d: camera %s sends case frame %0d as frame number %0d", cycle, camera == 0 ? "left" : "right",
             file, number);
    @(negedge clk);
    for (int r = 0; r < rows; r++) begin
      camera_row[camera] = r;
      // hold a damaged row until the frame's output has begun, so the checker sees where it was cut
      if (r == bad_row) begin
        wait (frame_active && frame_beats > 0);
        @(negedge clk);
      end
      for (int b = 0; b < beats_per_row; b++) begin
        bit last;
        last = b == beats_per_row - 1;
        if (r == bad_row && damage == ROW_SHORT)
          last = b == beats_per_row / 2 - 1 || b == beats_per_row - 1;
        if (r == bad_row && damage == ROW_NO_LAST && b == beats_per_row - 1)
          last = 1'b0;
        send_beat(camera, raw_word(camera, base + r * beats_per_row + b), r == 0 && b == 0, number, last);
      end
    end
    // a cut frame ends only once its output has begun
    if (rows < height) begin
      wait (frame_active && frame_beats > 0);
      @(negedge clk);
    end
    camera_row[camera] = -1;
  endtask

  task automatic send_pair(input int file, input int number);
    fork
      send_frame(0, file, number);
      send_frame(1, file, number);
    join
  endtask

  task automatic wait_frames(input int count, input longint max_cycles);
    longint start;
    start = cycle;
    while (frames_done < count) begin
      @(core_sample);
      if (cycle - start > max_cycles)
        fail($sformatf("only %0d of %0d frames complete after %0d cycles", frames_done, count, max_cycles));
    end
  endtask

  // let a register image reach the core
  task automatic settle();
    repeat (40) @(posedge pclk);
  endtask

  task automatic frame_size_write();
    apb_write(FRAME_SIZE, {6'h0, 10'(height), 5'h0, 11'(width)});
  endtask

  task automatic setup(input string name, input bit enable, input bit other_grid_first = 1'b0);
    load_case(name);
    wait_status(32'h18, 32'h10, 100, "core out of reset with a register image");
    if (other_grid_first) begin
      for (int word = 0; word < grid_words_used(); word++) begin
        table_write(0, word, {$urandom, $urandom});
        table_write(1, word, {$urandom, $urandom});
      end
      $display("cycle %0d: calibration grids loaded with other values", cycle);
    end
    load_grids();
    frame_size_write();
    if (enable)
      apb_write(CTRL, 32'h1);
    settle();
  endtask

  // A core reset falls in mid-cycle, where possible in a cycle with a camera tready and cost_tvalid high, so a
  // handshake flop that clears only on the clock edge would complete a transfer at the edge in reset.
  task automatic core_reset(input int cycles, input bit find_handshake = 1'b1);
    for (int i = 0; i < (find_handshake ? 1000 : 1); i++) begin
      @(posedge clk);
      #(period_ns * 0.25);
      if ((cam_tready[0] === 1'b1 || cam_tready[1] === 1'b1) && cost_tvalid === 1'b1)
        break;
    end
    rst_n = 1'b0;
    flush_checker();
    $display("cycle %0d: rst_n low for %0d cycles", cycle, cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  // An APB reset falls in a cycle in which a CTRL read has apb_pready high, so a flop that clears only on the
  // clock edge would complete the read in reset. The master drops the read with the reset.
  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    apb_idle_due = 1'b0;
    apb_paddr = CTRL;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    if (apb_pready !== 1'b1) begin
      @(posedge pclk);
      #1.0;
    end
    if (apb_pready !== 1'b1)
      fail("CTRL read not ready in its first two access cycles");
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("cycle %0d: presetn low for %0d APB cycles", cycle, cycles);
    repeat (cycles) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
  endtask

  task automatic wait_busy_streams();
    for (int i = 0; i < 2000; i++) begin
      @(core_sample);
      if (cost_tvalid && cam_tvalid[0] && cam_tvalid[1])
        return;
    end
    fail("bench: camera and cost streams never busy together");
  endtask

  task automatic check_idle_output(input int cycles);
    longint start_beats;
    start_beats = beats_checked;
    repeat (cycles) @(posedge clk);
    if (beats_checked != start_beats || frame_active)
      fail("cost beats left while no frame was expected");
  endtask

  // test: three frames back to back, then no input at all
  // covers case 1.2 (the last beats of a frame leave without further input)
  task automatic test_short();
    setup("short64", 1'b1);
    for (int f = 0; f < 3; f++)
      expect_output(f, KIND_FULL);
    fork
      begin
        send_frame(0, 0, 1);
        send_frame(0, 1, 2);
        send_frame(0, 2, 3);
      end
      begin
        send_frame(1, 0, 1);
        send_frame(1, 1, 2);
        send_frame(1, 2, 3);
      end
    join
    wait_frames(3, 100000);
    check_idle_output(500);
    wait_status(32'h7, 32'h0, 20, "idle STATUS without errors");
  endtask

  // test: sustained workload at full width
  // covers cases 1.6 and 1.8 (credit loop against throughput) and gives the activity for power
  // The throughput window runs from the first beat of row 2 over +rows rows (12 by default). A shorter window
  // ends the run at its last row to save simulation time, with every beat up to there checked.
  task automatic test_workload();
    real mpixel_per_s;
    real window_ns;
    int rows;
    rows = 12;
    void'($value$plusargs("rows=%d", rows));
    setup("work1280", 1'b1);
    if (rows < 1 || rows > height - 4)
      rows = height - 4;
    expect_output(0, KIND_FULL);
    fork
      send_pair(0, 1);
    join_none
    while (last_row_started < 2 + rows)
      @(core_sample);
    window_ns = row_start_time[2 + rows] - row_start_time[2];
    mpixel_per_s = real'(rows * width) / window_ns * 1000.0;
    $display("rows 2 to %0d: %0d pixels in %0.1f ns", 2 + rows, rows * width, window_ns);
    $display("FIGURE mpixel_per_s %0.2f", mpixel_per_s);
    if (mpixel_per_s < 140.0)
      fail($sformatf("throughput %0.2f Mpixel/s is below 140", mpixel_per_s));
    // the full window ends two rows before the last, so the rest of the frame is checked too
    if (2 + rows == height - 2) begin
      wait_frames(1, 100000);
    end else if (frames_done == 0) begin
      $display("cycle %0d: run ends in row %0d after %0d beats checked", cycle, frame_y, frame_beats);
      end_in_frame = 1'b1;
    end
  endtask

  // test: random gaps on both cameras and random cost_tready, then stepped hold-offs of the cost stream
  // In 64-pixel rows a hold-off at beat 5 of group 2 delays the right walk's start of the next row, which the
  // node engine waits for at node 1 of group 2. The hold-off grows by one cycle a row, so in one row of every
  // frame that wait is exactly one cycle and two gated node clock edges fall between nodes 0 and 1.
  task automatic test_stalls();
    setup("edge128", 1'b1);
    camera_gap_percent = 30;
    ready_percent = 85;
    ready_mode = READY_RANDOM;
    expect_output(0, KIND_FULL);
    expect_output(1, KIND_FULL);
    fork
      begin
        send_frame(0, 0, 7);
        send_frame(0, 1, 8);
      end
      begin
        send_frame(1, 0, 7);
        send_frame(1, 1, 8);
      end
    join
    wait_frames(2, 300000);
    ready_mode = READY_HIGH;
    check_idle_output(200);

    // change grid and frame size while disabled
    camera_gap_percent = 0;
    apb_write(CTRL, 32'h0);
    wait_status(32'h1, 32'h0, 100, "busy low after the random stalls");
    load_case("short64");
    load_grids();
    frame_size_write();
    apb_write(CTRL, 32'h1);
    settle();

    // send three short frames against stepped hold-offs
    $display("cycle %0d: cost_tready held off once a row for 16 to 31 cycles", cycle);
    ready_hold = 0;
    ready_mode = READY_STEPPED;
    for (int f = 0; f < frames; f++)
      expect_output(f, KIND_FULL);
    fork
      for (int f = 0; f < frames; f++)
        send_frame(0, f, 9 + f);
      for (int f = 0; f < frames; f++)
        send_frame(1, f, 9 + f);
    join
    wait_frames(2 + frames, 100000);
    ready_mode = READY_HIGH;
    check_idle_output(200);
  endtask

  // test: core resets in mid-frame
  // covers cases 1.3 (reset while the cost stream is held off), 1.4 (handshakes at the reset edge), 2.1 (cameras
  // a frame apart after a reset), 2.3 (a cut sweep) and 2.4 (a two-cycle reset is followed by a fresh image)
  task automatic test_reset_core();
    logic [31:0] rdata;
    logic error;
    setup("short64", 1'b1);

    // few-cycle reset while camera and cost beats flow
    expect_output(0, KIND_FULL);
    fork
      send_frame(0, 0, 2);
      send_frame(1, 0, 2);
      begin
        wait (camera_row[0] >= 12 && camera_row[1] >= 12);
        wait_busy_streams();
        core_reset(5);
        // a camera beat stands in the first cycle after release, and an APB access starts there
        if (!cam_tvalid[0] || !cam_tvalid[1])
          fail("bench: no camera beat waits at the release of rst_n");
        apb_access(FRAME_SIZE, 1'b0, 32'h0, rdata, error, 2, 1'b1);
        if (error !== 1'b0 || rdata[25:0] !== {10'(height), 5'h0, 11'(width)})
          fail($sformatf("FRAME_SIZE 0x%08h pslverr %b in the first access after a core reset", rdata, error));
        apb_check(CTRL, 32'h1, 32'h1);
      end
    join
    $display("cycle %0d: left %0d beats taken, right %0d beats taken", cycle, camera_beats[0], camera_beats[1]);
    wait_status(32'h18, 32'h10, 100, "image_valid after the core reset");

    // the right camera is a frame behind after the reset and must drop frame 3 to catch up
    expect_output(2, KIND_FULL);
    fork
      send_frame(0, 2, 4);
      begin
        send_frame(1, 1, 3);
        send_frame(1, 2, 4);
      end
    join
    wait_frames(1, 40000);

    // two-cycle reset while the cost stream is held off
    expect_output(0, KIND_FULL);
    fork
      send_frame(0, 0, 5);
      send_frame(1, 0, 5);
      begin
        wait (frame_active && frame_y >= 3);
        ready_mode = READY_HELD;
        repeat (150) @(posedge clk);
        if (!cost_tvalid)
          fail("bench: no cost beat waits before the second core reset");
        core_reset(2, 1'b0);
        repeat (60) @(posedge clk);
        ready_mode = READY_HIGH;
      end
    join
    wait_status(32'h18, 32'h10, 100, "image_valid after the two-cycle core reset");
    expect_output(1, KIND_FULL);
    send_pair(1, 6);
    wait_frames(2, 40000);

    // table reads caught by a core reset, at the setup phase and while waiting for the core, complete with
    // pslverr, and the word survives
    apb_write(CTRL, 32'h0);
    wait_status(32'h1, 32'h0, 100, "busy low after disabling");
    table_read_in_reset(17, 0.0);
    table_read_in_reset(18, 8.0);
    table_read_reset_at_end(19);
    table_read_cut_sweep();
    check_idle_output(200);
  endtask

  task automatic table_read_in_reset(input int word, input real delay_ns);
    logic [31:0] rdata;
    logic error;
    apb_write(TABLE_ADDR, 32'(word));
    fork
      apb_access(TABLE_CMD, 1'b1, 32'd2, rdata, error, 400);
      begin
        @(negedge pclk);
        #(delay_ns);
        @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b0;
        $display("cycle %0d: rst_n low %0.1f ns into a table read", cycle, delay_ns);
        repeat (40) @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b1;
      end
    join
    if (error !== 1'b1)
      fail($sformatf("table read caught by a core reset %0.1f ns into the access completed without pslverr", delay_ns));
    wait_status(32'h18, 32'h10, 100, "image_valid after a core reset");
    table_check(0, word, grid_l[word]);
    table_check(1, word, grid_r[word]);
  endtask

  // A table read whose reply is already crossing back when the core enters reset may complete normally, because
  // the APB side takes the core reset through a synchronizer. One cut REPLY_NS or more before pready rises must
  // end with pslverr. Each trial times an uncut read and then lets rst_n fall in one of the core cycles of the
  // next read's last APB cycle. Trials also start one APB cycle early and late, because the crossing can shift
  // the end by a cycle.
  task automatic table_read_reset_at_end(input int word);
    logic [31:0] rdata;
    logic error;
    real start;
    real uncut_ns;
    real reset_ns;
    real ready_ns;
    int cut = 0;
    apb_write(TABLE_ADDR, 32'(word));
    for (int trial = 0; trial < 9; trial++) begin
      // time an uncut read
      wait_status(32'h18, 32'h10, 100, "image_valid before a timed table read");
      @(negedge pclk);
      start = $realtime;
      apb_access(TABLE_CMD, 1'b1, 32'd2, rdata, error, 400, 1'b1);
      uncut_ns = $realtime - start;
      if (error !== 1'b0)
        fail("uncut table read gave pslverr");

      // cut the next read near its end
      @(negedge pclk);
      start = $realtime;
      reset_ns = -1.0;
      fork
        // pready rose one APB cycle before the sample that saw it
        begin
          apb_access(TABLE_CMD, 1'b1, 32'd2, rdata, error, 400, 1'b1);
          ready_ns = $realtime - start - 5.0;
        end
        begin
          #(uncut_ns - 9.5 + 5.0 * real'(trial / 3 - 1) + 1.2 * real'(trial % 3));
          @(posedge clk);
          #(period_ns * 0.25);
          rst_n = 1'b0;
          reset_ns = $realtime - start;
          repeat (8) @(posedge clk);
          #(period_ns * 0.25);
          rst_n = 1'b1;
        end
      join

      // check a read cut before pready rose
      if (reset_ns < ready_ns) begin
        cut = cut + 1;
        if (error !== 1'b1 && (error !== 1'b0 || reset_ns <= ready_ns - REPLY_NS))
          fail($sformatf("table read with rst_n low %0.3f ns before pready rose completed with pslverr %b",
                         ready_ns - reset_ns, error));
      end
    end
    $display("cycle %0d: %0d of 9 timed table reads cut by a core reset in their last cycles", cycle, cut);
    wait_status(32'h18, 32'h10, 100, "image_valid after the timed table reads");
    table_check(0, word, grid_l[word]);
    table_check(1, word, grid_r[word]);
  endtask

  // A table read cut by a core reset at any point loads TABLE_RDATA only if it completes without pslverr. rst_n
  // falls 10 to 50 core cycles into the access phase of a read of word 201, for 1 to 20 cycles, while
  // TABLE_RDATA holds word 200. The offsets cover more than one APB cycle on each side of the reply's crossing.
  task automatic table_read_cut_sweep();
    localparam logic [63:0] WORD_200 = 64'h00C8_5A5A_00C8_A5A5;
    localparam logic [63:0] WORD_201 = 64'h00C9_5A5A_00C9_A5A5;
    logic [31:0] rdata;
    logic error;
    logic [63:0] data;
    real reset_ns;
    real ready_ns;
    int refused = 0;
    table_write(0, 200, WORD_200);
    table_write(0, 201, WORD_201);
    for (int offset = 10; offset <= 50; offset++) begin
      table_check(0, 200, WORD_200);
      apb_write(TABLE_ADDR, 32'd201);
      fork
        // pready rose one APB cycle before the sample that saw it
        begin
          apb_access(TABLE_CMD, 1'b1, 32'd2, rdata, error, 400);
          ready_ns = $realtime - 5.0;
        end
        begin
          wait (apb_penable === 1'b0);
          wait (apb_penable === 1'b1);
          repeat (offset) @(posedge clk);
          #(period_ns * 0.25);
          rst_n = 1'b0;
          reset_ns = $realtime;
          repeat (1 + (offset - 10) % 20) @(posedge clk);
          #(period_ns * 0.25);
          rst_n = 1'b1;
        end
      join
      apb_read(TABLE_RDATA_LO, data[31:0]);
      apb_read(TABLE_RDATA_HI, data[63:32]);
      if (error === 1'b1) begin
        refused = refused + 1;
        if (data !== WORD_200)
          fail($sformatf("table read cut %0d cycles into its access phase ended with pslverr and changed TABLE_RDATA to %h",
                         offset, data));
      end else if (error !== 1'b0 || data !== WORD_201) begin
        fail($sformatf("table read cut %0d cycles into its access phase ended with pslverr %b and TABLE_RDATA %h",
                       offset, error, data));
      end else if (reset_ns <= ready_ns - REPLY_NS) begin
        fail($sformatf("table read with rst_n low %0.3f ns before pready rose completed without pslverr",
                       ready_ns - reset_ns));
      end
      wait_status(32'h18, 32'h10, 100, "image_valid after a cut table read");
    end
    $display("cycle %0d: 41 table reads cut by a core reset, %0d of them refused", cycle, refused);
  endtask

  // test: APB reset alone in mid-frame
  // covers case 1.4 (apb_pready at the reset edge)
  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic error;
    setup("short64", 1'b1);
    expect_output(0, KIND_FULL);
    fork
      send_pair(0, 1);
      begin
        wait (camera_row[0] >= 12 && camera_row[1] >= 12);
        repeat (3) @(posedge clk);
        apb_reset(3);
        // the first access after release waits for the slave and then completes
        apb_access(CTRL, 1'b0, 32'h0, rdata, error, 12, 1'b1);
        if (error !== 1'b0 || rdata[0] !== 1'b0)
          fail($sformatf("first CTRL read after the APB reset gave 0x%08h pslverr %b, expected enable 0", rdata, error));
        apb_check(FRAME_SIZE, 32'h03FF_07FF, FRAME_SIZE_RESET);
      end
    join
    wait_frames(1, 40000);

    // the engine is now disabled, so a frame pair is taken and dropped
    send_pair(1, 2);
    check_idle_output(3000);
    wait_status(32'h7, 32'h0, 20, "STATUS idle and clean after the dropped frame");

    frame_size_write();
    apb_write(CTRL, 32'h1);
    settle();
    expect_output(2, KIND_FULL);
    send_pair(2, 3);
    wait_frames(2, 40000);
  endtask

  // test: frame pairing
  // covers cases 1.1 (enable between the two starts of frame) and 2.1 (frame numbers that differ)
  task automatic test_pairing();
    setup("short64", 1'b0);

    // a pair while disabled is taken and dropped
    send_pair(2, 13);
    check_idle_output(500);

    // enable between the left and the right start of frame; the right camera shows a frame number the left skips
    expect_output(0, KIND_FULL);
    expect_output(1, KIND_FULL);
    fork
      begin
        send_frame(0, 0, 14);
        send_frame(0, 1, 0);
      end
      begin
        wait (camera_sof_waiting[0]);
        // the port slice takes the start of frame and one more beat, then the left camera must stall
        repeat (200) @(posedge clk);
        if (camera_frame_taken[0] > SLICE_BEATS)
          fail($sformatf("left frame ran on to beat %0d before the right camera had a frame", camera_frame_taken[0]));
        apb_write(CTRL, 32'h1);
        settle();
        if (camera_frame_taken[0] > SLICE_BEATS)
          fail($sformatf("left frame ran on to beat %0d before the right camera had a frame", camera_frame_taken[0]));
        send_frame(1, 0, 14);
        send_frame(1, 2, 15);
        send_frame(1, 1, 0);
      end
    join
    wait_frames(2, 60000);
    check_idle_output(300);
  endtask

  // test: stream errors, table access while running, STATUS flags
  // covers cases 1.1 (a bad row on one camera, then a clean frame), 2.1 and 2.3 (frames cut by an error)
  task automatic test_errors();
    logic error;
    setup("short64", 1'b1);
    camera_gap_percent = 20;
    ready_percent = 85;
    ready_mode = READY_RANDOM;

    // short row on the left camera
    expect_output(0, KIND_ABORTED);
    fork
      send_frame(0, 0, 1, -1, 7, ROW_SHORT);
      send_frame(1, 0, 1);
    join
    wait_status(32'h2, 32'h2, 100, "frame_error after a short row");
    apb_write(STATUS, 32'h2);
    wait_status(32'h2, 32'h0, 100, "frame_error cleared by writing one");

    // clean frame, stray beats after its last row, table commands while it runs
    expect_output(1, KIND_FULL);
    send_pair(1, 2);
    send_beat(0, 32'h1234_5678, 1'b0, 0, 1'b0);
    send_beat(0, 32'h9abc_def0, 1'b0, 0, 1'b1);
    apb_check(STATUS, 32'h1, 32'h1);
    apb_write(TABLE_WDATA_LO, ~grid_l[12][31:0]);
    apb_write(TABLE_WDATA_HI, ~grid_l[12][63:32]);
    table_command(0, 12, 32'd1, error);
    if (error !== 1'b1)
      fail("table write while running completed without pslverr");
    table_command(0, 12, 32'd2, error);
    if (error !== 1'b1)
      fail("table read while running completed without pslverr");
    wait_frames(1, 40000);
    wait_status(32'h2, 32'h2, 100, "frame_error after beats past the last row");
    apb_write(STATUS, 32'h2);
    wait_status(32'h2, 32'h0, 100, "frame_error cleared");

    // start of frame in mid-frame on the right camera
    expect_output(2, KIND_ABORTED);
    expect_output(0, KIND_FULL);
    fork
      begin
        send_frame(0, 2, 3);
        send_frame(0, 0, 4);
      end
      begin
        send_frame(1, 2, 3, 10);
        send_frame(1, 0, 4);
      end
    join
    wait_frames(2, 40000);
    wait_status(32'h2, 32'h2, 100, "frame_error after a start of frame in mid-frame");
    apb_write(STATUS, 32'h2);
    wait_status(32'h2, 32'h0, 100, "frame_error cleared");

    // missing tlast on the right camera
    expect_output(1, KIND_ABORTED);
    fork
      send_frame(0, 1, 5);
      send_frame(1, 1, 5, -1, 8, ROW_NO_LAST);
    join
    wait_status(32'h2, 32'h2, 100, "frame_error after a row without tlast");
    apb_write(STATUS, 32'h2);
    wait_status(32'h2, 32'h0, 100, "frame_error cleared");

    // clean frame, disabled while it runs; a table command while busy is refused
    expect_output(2, KIND_FULL);
    fork
      send_pair(2, 6);
      begin
        wait (frame_active && frame_y >= 2);
        apb_write(CTRL, 32'h0);
        settle();
        table_command(0, 12, 32'd1, error);
        if (error !== 1'b1)
          fail("table write while busy completed without pslverr");
      end
    join
    wait_frames(3, 40000);
    wait_status(32'h1, 32'h0, 100, "busy low after the last frame");
    table_check(0, 12, grid_l[12]);
    table_check(1, 12, grid_r[12]);
    wait_status(32'h7, 32'h0, 10, "STATUS clean");
    check_idle_output(200);
  endtask

  // test: vertical drift with a peak inside one node interval
  // covers cases 1.7 and 2.2
  task automatic test_drift();
    setup("drift256", 1'b1);
    expect_output(0, KIND_FULL);
    send_pair(0, 9);
    wait_frames(1, 60000);
  endtask

  // test: clamped runs longer than the position queue, clamped runs that need four rows of one raw column, and a
  // plan queue that holds more than four plans
  // covers case 3.1. Each case has its grid on one camera and zeros on the other, and random pixels. +case=NAME
  // runs one case folder alone. In plan_queue64 the one-position sweeps 4 to 7 close a plan a cycle while sweep 3
  // holds its first pixel, so five plans wait, the oldest being the segment 1 plan that sweep 3 still needs.
  task automatic test_clamp();
    string names [$] = '{"clamp_run64", "clamp_run64_right", "clamp_run128", "clamp_rows64", "clamp_rows64_falling",
                         "clamp_rows64_edge_right", "clamp_rows64_edge_falling", "plan_queue64"};
    string only;
    int number = 0;
    if ($value$plusargs("case=%s", only))
      names = '{only};
    foreach (names[i]) begin
      // disable between cases, so the grids and the frame size can change
      if (i > 0) begin
        apb_write(CTRL, 32'h0);
        wait_status(32'h1, 32'h0, 100, "busy low after a clamped case");
      end
      setup(names[i], 1'b1);
      for (int f = 0; f < frames; f++) begin
        expect_output(f, KIND_FULL);
        send_pair(f, number % 16);
        number = number + 1;
        wait_frames(number, 60000);
      end
    end
    check_idle_output(200);
  endtask

  // test: frame taller than the resident rows, grid loaded twice
  // covers case 1.5 (a second table write replaces the word, the ring rows are rewritten)
  task automatic test_tall();
    setup("tall64", 1'b1, 1'b1);
    expect_output(0, KIND_FULL);
    fork
      send_pair(0, 3);
      begin
        // stall the cost stream at random once the raw rows pass 64, so segments stay open across idle cycles
        wait (frame_active && frame_y >= 58);
        $display("cycle %0d: cost_tready random from row %0d", cycle, frame_y);
        ready_percent = 75;
        ready_mode = READY_RANDOM;
      end
    join
    wait_frames(1, 60000);
    ready_mode = READY_HIGH;
  endtask

  // test: register map
  // covers case 1.5 (a word written twice reads back the second value)
  task automatic test_regs();
    logic [31:0] rdata;
    logic error;
    int words [4] = '{0, 77, 153, 255};
    int bad_widths [6] = '{0, 32, 100, 1300, 1344, 2047};
    int bad_heights [5] = '{0, 15, 801, 1000, 1023};
    logic [11:0] unmapped [4] = '{12'h00C, 12'h028, 12'h800, 12'hFFC};

    // reset values
    apb_check(CTRL, 32'h1, 32'h0);
    apb_check(FRAME_SIZE, 32'h03FF_07FF, FRAME_SIZE_RESET);
    apb_check(STATUS, 32'h7, 32'h0);
    apb_check(12'h006, 32'h03FF_07FF, FRAME_SIZE_RESET);

    // read and write
    apb_write(CTRL, 32'h1);
    apb_check(CTRL, 32'h1, 32'h1);
    apb_write(CTRL, 32'h0);
    apb_check(CTRL, 32'h1, 32'h0);
    apb_write(TABLE_ADDR, 32'h1A5);
    apb_check(TABLE_ADDR, 32'h1FF, 32'h1A5);
    apb_write(TABLE_ADDR, 32'h05A);
    apb_check(TABLE_ADDR, 32'h1FF, 32'h05A);
    apb_write(TABLE_WDATA_LO, 32'hA5C3_0F96);
    apb_write(TABLE_WDATA_HI, 32'h5A3C_F069);
    apb_check(TABLE_WDATA_LO, 32'hFFFF_FFFF, 32'hA5C3_0F96);
    apb_check(TABLE_WDATA_HI, 32'hFFFF_FFFF, 32'h5A3C_F069);

    // frame size, legal and illegal
    apb_write(FRAME_SIZE, {6'h0, 10'd16, 5'h0, 11'd64});
    apb_check(FRAME_SIZE, 32'h03FF_07FF, {6'h0, 10'd16, 5'h0, 11'd64});
    apb_write(FRAME_SIZE, {6'h0, 10'd800, 5'h0, 11'd1280});
    apb_check(FRAME_SIZE, 32'h03FF_07FF, {6'h0, 10'd800, 5'h0, 11'd1280});
    apb_write(FRAME_SIZE, {6'h0, 10'd123, 5'h0, 11'd640});
    apb_check(FRAME_SIZE, 32'h03FF_07FF, {6'h0, 10'd123, 5'h0, 11'd640});
    foreach (bad_widths[i])
      apb_write_refused(FRAME_SIZE, {6'h0, 10'd16, 5'h0, 11'(bad_widths[i])});
    foreach (bad_heights[i])
      apb_write_refused(FRAME_SIZE, {6'h0, 10'(bad_heights[i]), 5'h0, 11'd64});
    apb_check(FRAME_SIZE, 32'h03FF_07FF, {6'h0, 10'd123, 5'h0, 11'd640});

    // unmapped offsets
    foreach (unmapped[i]) begin
      apb_access(unmapped[i], 1'b0, 32'h0, rdata, error, 2);
      if (error !== 1'b1 || rdata !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h gave 0x%08h pslverr %b", unmapped[i], rdata, error));
      apb_write_refused(unmapped[i], 32'hFFFF_FFFF);
    end
    apb_check(CTRL, 32'h1, 32'h0);
    apb_check(FRAME_SIZE, 32'h03FF_07FF, {6'h0, 10'd123, 5'h0, 11'd640});
    apb_check(TABLE_ADDR, 32'h1FF, 32'h05A);

    // table words of both cameras
    wait_status(32'h18, 32'h10, 100, "image_valid after reset");
    foreach (words[i]) begin
      table_write(0, words[i], {32'hC0DE_0000 | 32'(words[i]), 32'h1111_0000 + 32'(i)});
      table_write(1, words[i], {32'hBEEF_0000 | 32'(words[i]), 32'h2222_0000 + 32'(i)});
    end
    foreach (words[i]) begin
      table_check(0, words[i], {32'hC0DE_0000 | 32'(words[i]), 32'h1111_0000 + 32'(i)});
      table_check(1, words[i], {32'hBEEF_0000 | 32'(words[i]), 32'h2222_0000 + 32'(i)});
    end
    table_write(0, 153, 64'h0123_4567_89AB_CDEF);
    table_write(0, 153, 64'hFEDC_BA98_7654_3210);
    table_check(0, 153, 64'hFEDC_BA98_7654_3210);

    // a table command while enabled is refused and changes nothing
    apb_write(CTRL, 32'h1);
    settle();
    apb_write(TABLE_WDATA_LO, 32'h0);
    apb_write(TABLE_WDATA_HI, 32'h0);
    table_command(1, 77, 32'd1, error);
    if (error !== 1'b1)
      fail("table write while enabled completed without pslverr");
    apb_write(CTRL, 32'h0);
    settle();
    table_check(1, 77, {32'hBEEF_004D, 32'h2222_0001});

    // STATUS shows the core in reset, and a table command then is refused
    fork
      begin
        @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b0;
        repeat (120) @(posedge clk);
        #(period_ns * 0.25);
        rst_n = 1'b1;
      end
      begin
        wait_status(32'h8, 32'h8, 10, "core_reset while rst_n is low");
        table_command(0, 0, 32'd2, error);
        if (error !== 1'b1)
          fail("table read while the core is in reset completed without pslverr");
      end
    join
    wait_status(32'h18, 32'h10, 100, "core_reset low and image_valid after the core reset");

    // grids that each break one calibration rule, first in frames cut short, then in a whole frame
    load_case("short64");
    load_grids();
    frame_size_write();
    grid_rule_frame(0, 1, 4, 1'b1);
    grid_rule_frame(0, 2, 5, 1'b1);
    grid_rule_frame(1, 0, 6, 1'b1);
    grid_rule_frame(1, 1, 7, 1'b1);
    grid_rule_frame(1, 2, 8, 1'b1);
    grid_rule_frame(0, 0, 9, 1'b0);

    // clears of both flags written back to back behind a register image both act
    apb_write(FRAME_SIZE, {6'h0, 10'd20, 5'h0, 11'd128});
    apb_write(STATUS, 32'h4);
    apb_write(STATUS, 32'h2);
    wait_status(32'h6, 32'h0, 100, "grid_error cleared by a write of one followed by another clear");
    check_idle_output(200);
  endtask

  // Break one calibration rule (0: offset beyond 4 rows, 1: step beyond 1.375, 2: interval too steep) in one
  // camera's grid. The frame keeps its format and sets grid_error; a cut frame ends with a core reset as soon as
  // the flag is seen, and the flag is then cleared.
  task automatic grid_rule_frame(input int camera, input int rule, input int number, input bit cut);
    logic [63:0] word;
    int done;
    for (int i = 0; i < (rule == 0 ? 11 : 1); i++) begin
      word = camera == 0 ? grid_l[i] : grid_r[i];
      if (rule == 0) begin
        word[31:16] = 16'd70;
        word[63:48] = 16'd70;
      end
      if (rule == 1)
        word[47:32] = word[15:0] + 16'd500;
      if (rule == 2)
        word[63:48] = word[31:16] + 16'd50;
      table_write(camera, i, word);
    end
    apb_write(CTRL, 32'h1);
    settle();
    expect_output(0, KIND_FORMAT);
    done = frames_done;
    if (cut) begin
      fork
        send_pair(0, number);
        begin
          wait_status(32'h4, 32'h4, 400, $sformatf("grid_error from rule %0d on camera %0d", rule, camera));
          core_reset(5, 1'b0);
        end
      join
      wait_status(32'h18, 32'h10, 100, "image_valid after the core reset");
      apb_write(CTRL, 32'h0);
      apb_write(STATUS, 32'h4);
      wait_status(32'h4, 32'h0, 100, "grid_error cleared by writing one");
    end else begin
      send_pair(0, number);
      wait_frames(done + 1, 40000);
      wait_status(32'h6, 32'h4, 100, $sformatf("grid_error from rule %0d on camera %0d", rule, camera));
      apb_write(CTRL, 32'h0);
      wait_status(32'h1, 32'h0, 100, "busy low after the frame");
    end
    for (int i = 0; i < (rule == 0 ? 11 : 1); i++)
      table_write(camera, i, camera == 0 ? grid_l[i] : grid_r[i]);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < 2; c++) begin
      cam_tvalid[c] = 1'b0;
      cam_tdata[c] = '0;
      cam_tuser[c] = '0;
      cam_tlast[c] = 1'b0;
    end
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    // reset both domains; outputs are judged only once the reset has acted
    repeat (6) @(posedge pclk);
    monitor_on = 1'b1;
    apb_monitor_on = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    case (test_name)
      "short": test_short();
      "workload": test_workload();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "pairing": test_pairing();
      "errors": test_errors();
      "drift": test_drift();
      "clamp": test_clamp();
      "tall": test_tall();
      "regs": test_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (expect_frame.size() != 0 || (frame_active && frame_kind != KIND_ABORTED && !end_in_frame))
      fail($sformatf("%0d expected frames never left", expect_frame.size() + (frame_active ? 1 : 0)));
    if (!end_in_frame && (camera_beats[0] != camera_sent[0] || camera_beats[1] != camera_sent[1]))
      fail($sformatf("camera transfer counts at the port (%0d, %0d) differ from the source counts (%0d, %0d)",
                     camera_beats[0], camera_beats[1], camera_sent[0], camera_sent[1]));
    if (!failed) begin
      $display("summary: test %s, %0d frames complete, %0d cut off, %0d cost beats checked (%0d format only)",
               test_name, frames_done, frames_aborted, beats_checked, beats_format_only);
      $display("summary: camera beats taken left %0d right %0d, APB accesses %0d, %0d core cycles",
               camera_beats[0], camera_beats[1], apb_accesses, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // overall time limit
  initial begin
    #2ms;
    fail("watchdog: run time limit reached");
  end

endmodule
