// Command link reset check
`timescale 1ns/1ps

module link_reset_port #(
  parameter int TAPS = 16
) (
  input logic clk,
  input logic pclk
);

  localparam int GROUPS = (128 + TAPS - 1) / TAPS;
  localparam int GROUP_W = $clog2(GROUPS);

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TABLE_ADDR = 12'h010;
  localparam logic [11:0] TABLE_WDATA_LO = 12'h014;
  localparam logic [11:0] TABLE_WDATA_HI = 12'h018;
  localparam logic [11:0] TABLE_CMD = 12'h01C;
  localparam logic [11:0] TABLE_RDATA_LO = 12'h020;
  localparam logic [11:0] TABLE_RDATA_HI = 12'h024;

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

  // Results of this copy
  int failures = 0;
  int requests = 0;
  int commands = 0;
  string name = "";

  caelum_dcf #(
    .TAPS (TAPS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .cam_l_tdata  (cam_tdata[0]),
    .cam_l_tvalid (cam_tvalid[0]),
    .cam_l_tuser  (cam_tuser[0]),
    .cam_l_tlast  (cam_tlast[0]),
    .cam_l_tready (cam_tready[0]),
    .cam_r_tdata  (cam_tdata[1]),
    .cam_r_tvalid (cam_tvalid[1]),
    .cam_r_tuser  (cam_tuser[1]),
    .cam_r_tlast  (cam_tlast[1]),
    .cam_r_tready (cam_tready[1]),
    .cost_tdata   (cost_tdata),
    .cost_row     (cost_row),
    .cost_group   (cost_group),
    .cost_tuser   (cost_tuser),
    .cost_tlast   (cost_tlast),
    .cost_tvalid  (cost_tvalid),
    .cost_tready  (1'b1),
    .through_in   (512'd0),
    .through_out  (through_out),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  initial begin
    for (int c = 0; c < 2; c++) begin
      cam_tvalid[c] = 1'b0;
      cam_tdata[c] = '0;
      cam_tuser[c] = '0;
      cam_tlast[c] = 1'b0;
    end
  end

  function automatic void fail(input string reason);
    failures++;
    $display("  %s: FAIL %s (%0.3f ns)", name, reason, $realtime);
  endfunction

  // Count the requests that the APB side sends and the commands that the core
  // runs. Both pulses last a whole cycle, so they are counted mid-cycle.
  always @(negedge pclk) begin
    if (dut.cdc.request === 1'b1) begin
      requests++;
    end
  end

  always @(negedge clk) begin
    if (dut.cdc.command === 1'b1) begin
      commands++;
      if (commands > requests) begin
        fail($sformatf("the core ran command %0d, but only %0d requests were sent", commands, requests));
      end
    end
  end

  // APB master. The setup phase starts on a falling edge, and pready is
  // looked at in the middle of each access cycle.
  task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input int max_wait = 400);
    int waited;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > max_wait) begin
        fail($sformatf("APB access of 0x%03h not complete after %0d cycles", address, max_wait));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(address, 1'b1, wdata, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%03h gave pslverr", wdata, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(address, 1'b0, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h gave pslverr", address));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    for (int i = 0; i < 100; i++) begin
      apb_read(STATUS, rdata);
      if ((rdata & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("STATUS 0x%08h, waiting for %s", rdata, what));
  endtask

  task automatic table_command(input int word, input logic [31:0] command, output logic error);
    logic [31:0] rdata;
    apb_write(TABLE_ADDR, 32'(word));
    apb_access(TABLE_CMD, 1'b1, command, rdata, error);
  endtask

  task automatic table_write(input int word, input logic [63:0] data);
    logic error;
    apb_write(TABLE_WDATA_LO, data[31:0]);
    apb_write(TABLE_WDATA_HI, data[63:32]);
    table_command(word, 32'd1, error);
    if (error !== 1'b0) begin
      fail($sformatf("table write of word %0d gave pslverr", word));
    end
  endtask

  task automatic read_rdata(output logic [63:0] data);
    apb_read(TABLE_RDATA_LO, data[31:0]);
    apb_read(TABLE_RDATA_HI, data[63:32]);
  endtask

  // Leave both resets and wait for the register image in the core
  task automatic bring_up();
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_status(32'h18, 32'h10, "image_valid after reset");
    apb_write(FRAME_SIZE, {6'd0, 10'd16, 5'd0, 11'd64});
  endtask

  // Send one camera beat and wait until it is taken
  task automatic send_beat(input int camera, input bit sof, input int number, input bit last);
    @(negedge clk);
    cam_tvalid[camera] = 1'b1;
    cam_tdata[camera] = 32'h5A5A_5A5A;
    cam_tuser[camera] = sof ? {4'(number), 1'b1} : 5'd0;
    cam_tlast[camera] = last;
    while (cam_tready[camera] !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    cam_tvalid[camera] = 1'b0;
  endtask

  // Send a frame pair whose left row ends after four beats, which sets
  // frame_error
  task automatic send_bad_frame(input int number);
    fork
      begin
        send_beat(0, 1'b1, number, 1'b0);
        send_beat(0, 1'b0, number, 1'b0);
        send_beat(0, 1'b0, number, 1'b0);
        send_beat(0, 1'b0, number, 1'b1);
      end
      send_beat(1, 1'b1, number, 1'b0);
    join
    wait_status(32'h2, 32'h2, "frame_error after a short row");
  endtask

  // Judge the outcome of a case in this copy
  task automatic check_flag(input logic [31:0] status);
    $display("  %s: STATUS 0x%02h after the APB reset, %0d requests, %0d commands", name, status[7:0],
             requests, commands);
    if (status[1] !== 1'b1) begin
      fail("frame_error was cleared with no STATUS write");
    end
  endtask

  task automatic check_refused(input logic error, input logic [63:0] data, input logic [63:0] old_word);
    $display("  %s: table read cut by the core reset ends with pslverr %b, TABLE_RDATA %h", name, error, data);
    if (error !== 1'b1) begin
      fail("a table read cut by a core reset completed without pslverr");
    end
    if (data !== old_word) begin
      fail("a refused table read changed TABLE_RDATA");
    end
  endtask

  task automatic check_normal(input logic error);
    $display("  %s: TABLE_CMD in the first cycle after the APB reset ends with pslverr %b", name, error);
    if (error !== 1'b0) begin
      fail("the first TABLE_CMD after an APB reset completed with pslverr");
    end
  endtask

  task automatic check_read(input logic error, input logic [63:0] data, input logic [63:0] word);
    $display("  %s: table read after the resets ends with pslverr %b, TABLE_RDATA %h, %0d requests, %0d commands",
             name, error, data, requests, commands);
    if (error !== 1'b0 || data !== word) begin
      fail("the table read after overlapping resets did not return its word");
    end
  endtask

endmodule

module link_reset_tb;

  parameter int TAPS = 16;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] FRAME_SIZE = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] TABLE_ADDR = 12'h010;
  localparam logic [11:0] TABLE_WDATA_LO = 12'h014;
  localparam logic [11:0] TABLE_WDATA_HI = 12'h018;
  localparam logic [11:0] TABLE_CMD = 12'h01C;

  localparam logic [63:0] WORD_OLD = 64'h0A0A_0010_C0DE_0010;
  localparam logic [63:0] WORD_NEW = 64'h0B0B_0011_C0DE_0011;
  localparam logic [63:0] WORD_OTHER = 64'h0C0C_0112_C0DE_0112;
  localparam int RIGHT_WORD = 256 + 18;

  // Clocks at 889 ps and 5 ns, with drifting edges. A case can slow clk down,
  // which the interface allows.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real clk_period = 0.889;
  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end
  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // Three copies of the block see the same inputs. In the early copy the
  // reset edge falls just before a clock edge, in the late copy just after it.
  // The skewed copy follows one of them, and right after the edge some of its
  // flops are given the values that they have in the other copy: those flops
  // took the reset on the other side of the edge.
  link_reset_port #(.TAPS(TAPS)) early (.clk(clk), .pclk(pclk));
  link_reset_port #(.TAPS(TAPS)) late (.clk(clk), .pclk(pclk));
  link_reset_port #(.TAPS(TAPS)) skewed (.clk(clk), .pclk(pclk));

  string case_name = "";
  bit skewed_early = 1'b0;

  // Drive one reset port of every copy around a clock edge. The skewed copy
  // takes the early or the late time.
  task automatic reset_edge(input bit core, input bit value, input bit at_core_edge);
    if (at_core_edge) begin
      @(posedge clk);
      #(0.889 - 0.1);
    end else begin
      @(posedge pclk);
      #(5.0 - 0.1);
    end
    set_reset(0, core, value);
    if (skewed_early) begin
      set_reset(2, core, value);
    end
    #0.2;
    set_reset(1, core, value);
    if (!skewed_early) begin
      set_reset(2, core, value);
    end
    #0.1;
  endtask

  task automatic set_reset(input int copy, input bit core, input bit value);
    case (copy)
      0: if (core) early.rst_n = value; else early.presetn = value;
      1: if (core) late.rst_n = value; else late.presetn = value;
      default: if (core) skewed.rst_n = value; else skewed.presetn = value;
    endcase
  endtask

  // Each of the three copies runs the same steps
  task automatic bring_up_all();
    fork
      early.bring_up();
      late.bring_up();
      skewed.bring_up();
    join
  endtask

  task automatic write_all(input logic [11:0] address, input logic [31:0] wdata);
    fork
      early.apb_write(address, wdata);
      late.apb_write(address, wdata);
      skewed.apb_write(address, wdata);
    join
  endtask

  task automatic status_all(input logic [31:0] mask, input logic [31:0] expected, input string what);
    fork
      early.wait_status(mask, expected, what);
      late.wait_status(mask, expected, what);
      skewed.wait_status(mask, expected, what);
    join
  endtask

  task automatic table_write_all(input int word, input logic [63:0] data);
    fork
      early.table_write(word, data);
      late.table_write(word, data);
      skewed.table_write(word, data);
    join
  endtask

  task automatic bad_frame_all(input int number);
    fork
      early.send_bad_frame(number);
      late.send_bad_frame(number);
      skewed.send_bad_frame(number);
    join
  endtask

  task automatic settle_all();
    repeat (40) @(posedge pclk);
  endtask

  // Case 4a: an APB reset alone while the last command, a flag clear, is
  // held. The link reset reaches the two request flops on different edges.
  task automatic case_apb_reset(input bit seen_first);
    logic [31:0] rdata [3];
    skewed_early = 1'b0;
    bring_up_all();
    write_all(CTRL, 32'h1);
    settle_all();
    bad_frame_all(1);
    write_all(STATUS, 32'h2);
    status_all(32'h2, 32'h0, "frame_error cleared");
    if (skewed.dut.cdc.request_toggle !== 1'b1) begin
      write_all(STATUS, 32'h2);
      settle_all();
    end
    bad_frame_all(2);
    settle_all();
    $display("  before the reset: request toggle %b, %0d requests, %0d commands, frame_error set",
             skewed.dut.cdc.request_toggle, skewed.requests, skewed.commands);

    reset_edge(1'b0, 1'b0, 1'b1);
    if (seen_first) begin
      force skewed.dut.cdc.request_seen = early.dut.cdc.request_seen;
      #0.01;
      release skewed.dut.cdc.request_seen;
    end else begin
      force skewed.dut.cdc.request_sync_flops.meta = early.dut.cdc.request_sync_flops.meta;
      force skewed.dut.cdc.request_sync_flops.q = early.dut.cdc.request_sync_flops.q;
      #0.01;
      release skewed.dut.cdc.request_sync_flops.meta;
      release skewed.dut.cdc.request_sync_flops.q;
    end
    $display("  presetn falls at a clk edge, %s takes the link reset one edge early",
             seen_first ? "request_seen" : "request_sync");
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    early.presetn = 1'b1;
    late.presetn = 1'b1;
    skewed.presetn = 1'b1;

    // Only a STATUS write or a core reset may clear frame_error
    fork
      early.apb_read(STATUS, rdata[0]);
      late.apb_read(STATUS, rdata[1]);
      skewed.apb_read(STATUS, rdata[2]);
    join
    settle_all();
    fork
      early.apb_read(STATUS, rdata[0]);
      late.apb_read(STATUS, rdata[1]);
      skewed.apb_read(STATUS, rdata[2]);
    join
    early.check_flag(rdata[0]);
    late.check_flag(rdata[1]);
    skewed.check_flag(rdata[2]);
  endtask

  // Case 4b: a core reset alone while a TABLE_CMD waits. The reset falls at
  // the edge where the APB side sends the request, long before the core can
  // answer, so every copy must complete the access with pslverr.
  task automatic case_core_reset(input bit ack_first);
    logic [31:0] rdata [3];
    logic error [3];
    logic [63:0] data [3];
    skewed_early = !ack_first;
    bring_up_all();
    table_write_all(16, WORD_OLD);
    table_write_all(17, WORD_NEW);
    table_write_all(RIGHT_WORD, WORD_OTHER);

    // Load TABLE_RDATA with left word 16, then write a right word, so the
    // reply that the core holds is the right word read before
    fork
      early.table_command(RIGHT_WORD, 32'd2, error[0]);
      late.table_command(RIGHT_WORD, 32'd2, error[1]);
      skewed.table_command(RIGHT_WORD, 32'd2, error[2]);
    join
    fork
      early.table_command(16, 32'd2, error[0]);
      late.table_command(16, 32'd2, error[1]);
      skewed.table_command(16, 32'd2, error[2]);
    join
    table_write_all(RIGHT_WORD, WORD_OTHER);

    // Leave an odd number of acknowledges, so both acknowledge flops hold 1
    if (skewed.dut.cdc.ack_seen !== 1'b1) begin
      write_all(FRAME_SIZE, {6'd0, 10'd16, 5'd0, 11'd64});
      settle_all();
    end
    write_all(TABLE_ADDR, 32'd17);
    $display("  before the reset: acknowledge %b, TABLE_RDATA holds word 16", skewed.dut.cdc.ack_seen);

    // The setup phase starts on the next falling pclk edge, and the request
    // leaves on the second rising edge after it
    fork
      early.apb_access(TABLE_CMD, 1'b1, 32'd2, rdata[0], error[0]);
      late.apb_access(TABLE_CMD, 1'b1, 32'd2, rdata[1], error[1]);
      skewed.apb_access(TABLE_CMD, 1'b1, 32'd2, rdata[2], error[2]);
      begin
        @(negedge pclk);
        reset_edge(1'b1, 1'b0, 1'b0);
        if (ack_first) begin
          force skewed.dut.cdc.ack_sync_flops.meta = early.dut.cdc.ack_sync_flops.meta;
          force skewed.dut.cdc.ack_sync_flops.q = early.dut.cdc.ack_sync_flops.q;
          #0.01;
          release skewed.dut.cdc.ack_sync_flops.meta;
          release skewed.dut.cdc.ack_sync_flops.q;
        end else begin
          force skewed.dut.apb_regs.apb_pslverr = late.dut.apb_regs.apb_pslverr;
          #0.01;
          release skewed.dut.apb_regs.apb_pslverr;
        end
        $display("  rst_n falls at the pclk edge that sends a table read, %s one edge early",
                 ack_first ? "the acknowledge synchronizer takes the link reset" :
                             "every flop but apb_pslverr takes the link reset");
        repeat (40) @(posedge clk);
        @(negedge clk);
        early.rst_n = 1'b1;
        late.rst_n = 1'b1;
        skewed.rst_n = 1'b1;
      end
    join
    status_all(32'h18, 32'h10, "image_valid after the core reset");
    fork
      early.read_rdata(data[0]);
      late.read_rdata(data[1]);
      skewed.read_rdata(data[2]);
    join
    early.check_refused(error[0], data[0], WORD_OLD);
    late.check_refused(error[1], data[1], WORD_OLD);
    skewed.check_refused(error[2], data[2], WORD_OLD);
  endtask

  // Case 5: the first access after an APB reset, a TABLE_CMD whose setup
  // phase falls in the first pclk cycle after presetn rises. The first stage
  // of the APB synchronizer takes the rising edge one edge early.
  task automatic case_apb_release();
    logic [31:0] rdata [3];
    logic error [3];
    logic [63:0] data [3];
    skewed_early = 1'b0;
    bring_up_all();
    settle_all();
    @(negedge pclk);
    early.presetn = 1'b0;
    late.presetn = 1'b0;
    skewed.presetn = 1'b0;
    repeat (4) @(posedge pclk);
    reset_edge(1'b0, 1'b1, 1'b0);
    force skewed.dut.apb_reset_sync.meta = early.dut.apb_reset_sync.meta;
    #0.01;
    release skewed.dut.apb_reset_sync.meta;
    $display("  presetn rises at a pclk edge, apb_reset_sync takes it one edge early");
    fork
      early.apb_access(TABLE_CMD, 1'b1, 32'd1, rdata[0], error[0], 60);
      late.apb_access(TABLE_CMD, 1'b1, 32'd1, rdata[1], error[1], 60);
      skewed.apb_access(TABLE_CMD, 1'b1, 32'd1, rdata[2], error[2], 60);
    join
    early.check_normal(error[0]);
    late.check_normal(error[1]);
    skewed.check_normal(error[2]);
  endtask

  // Overlapping resets with a request toggle at 1: the core reset ends first,
  // and a short APB reset begins while the APB side still sees the core in
  // reset. The link must come back with no command run twice and no request
  // lost.
  task automatic case_overlap();
    logic error [3];
    logic [63:0] data [3];
    skewed_early = 1'b0;
    bring_up_all();
    table_write_all(16, WORD_OLD);
    if (skewed.dut.cdc.request_toggle !== 1'b1) begin
      table_write_all(16, WORD_OLD);
    end
    $display("  before the resets: request toggle %b", skewed.dut.cdc.request_toggle);

    // Time the APB reset so that the APB side sees both resets on two edges
    // and the core has left both before the cleared toggle reaches it
    @(posedge pclk);
    #0.3;
    early.rst_n = 1'b0;
    late.rst_n = 1'b0;
    skewed.rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    early.rst_n = 1'b1;
    late.rst_n = 1'b1;
    skewed.rst_n = 1'b1;
    repeat (2) @(posedge pclk);
    reset_edge(1'b0, 1'b0, 1'b1);
    @(negedge clk);
    early.presetn = 1'b1;
    late.presetn = 1'b1;
    skewed.presetn = 1'b1;
    status_all(32'h18, 32'h10, "image_valid after the overlapping resets");
    fork
      early.table_command(16, 32'd2, error[0]);
      late.table_command(16, 32'd2, error[1]);
      skewed.table_command(16, 32'd2, error[2]);
    join
    fork
      early.read_rdata(data[0]);
      late.read_rdata(data[1]);
      skewed.read_rdata(data[2]);
    join
    early.check_read(error[0], data[0], WORD_OLD);
    late.check_read(error[1], data[1], WORD_OLD);
    skewed.check_read(error[2], data[2], WORD_OLD);
  endtask


  // Case 6: an APB reset alone while CTRL.enable is 1, with clk slower than
  // pclk. The first image after the reset can reach the core end while it is
  // still in reset, and the core must still end up with enable = 0. A TABLE_CMD
  // starts in the first cycle after presetn rises.
  task automatic case_apb_reset_image();
    logic [31:0] rdata [3];
    logic error [3];
    bit failed;
    skewed_early = 1'b0;
    bring_up_all();
    for (int step = 0; step < 8; step++) begin
      write_all(CTRL, 32'h1);
      settle_all();
      @(negedge pclk);
      early.presetn = 1'b0;
      late.presetn = 1'b0;
      skewed.presetn = 1'b0;
      repeat (4) @(posedge pclk);
      @(posedge clk);
      #(clk_period * step / 8.0 + 0.013);
      early.presetn = 1'b1;
      late.presetn = 1'b1;
      skewed.presetn = 1'b1;
      fork
        early.apb_access(TABLE_CMD, 1'b1, 32'd2, rdata[0], error[0], 400);
        late.apb_access(TABLE_CMD, 1'b1, 32'd2, rdata[1], error[1], 400);
        skewed.apb_access(TABLE_CMD, 1'b1, 32'd2, rdata[2], error[2], 400);
      join
      failed = 1'b0;
      for (int copy = 0; copy < 3; copy++) begin
        if (error[copy] !== 1'b0) begin
          failed = 1'b1;
        end
      end
      $display("  release %0.3f ns after a clk edge: TABLE_CMD pslverr %b %b %b", clk_period * step / 8.0 + 0.013,
               error[0], error[1], error[2]);
      if (failed) begin
        early.fail("the first TABLE_CMD after an APB reset completed with pslverr, the core kept enable = 1");
      end
    end
  endtask

  // Case 7: a core reset alone that falls at the clk edge where the core takes
  // a table write of word 17, right after a write of word 16. The command flops
  // take the command or the reset on either side of the edge, and word 16 must
  // keep its value whatever they do.
  task automatic case_core_reset_write();
    logic error [3];
    logic [31:0] rdata [3];
    logic [63:0] data [3];
    skewed_early = 1'b1;
    bring_up_all();
    table_write_all(16, WORD_OLD);
    write_all(TABLE_WDATA_LO, WORD_NEW[31:0]);
    write_all(TABLE_WDATA_HI, WORD_NEW[63:32]);
    write_all(TABLE_ADDR, 32'd17);
    fork
      early.apb_access(TABLE_CMD, 1'b1, 32'd1, rdata[0], error[0]);
      late.apb_access(TABLE_CMD, 1'b1, 32'd1, rdata[1], error[1]);
      skewed.apb_access(TABLE_CMD, 1'b1, 32'd1, rdata[2], error[2]);
      begin
        @(posedge late.dut.cdc.request_event);
        #(clk_period - 0.1);
        early.rst_n = 1'b0;
        skewed.rst_n = 1'b0;
        #0.2;
        late.rst_n = 1'b0;
        // The valid, write and data flops took the command, the address flops
        // took the reset
        force skewed.dut.sweep_ctrl.table_valid_left = late.dut.sweep_ctrl.table_valid_left;
        force skewed.dut.sweep_ctrl.table_write = late.dut.sweep_ctrl.table_write;
        force skewed.dut.sweep_ctrl.table_wdata = late.dut.sweep_ctrl.table_wdata;
        #0.01;
        release skewed.dut.sweep_ctrl.table_valid_left;
        release skewed.dut.sweep_ctrl.table_write;
        release skewed.dut.sweep_ctrl.table_wdata;
        $display("  rst_n falls at the clk edge that takes a write of word 17, the address flops take it one edge early");
        repeat (40) @(posedge clk);
        @(negedge clk);
        early.rst_n = 1'b1;
        late.rst_n = 1'b1;
        skewed.rst_n = 1'b1;
      end
    join
    status_all(32'h18, 32'h10, "image_valid after the core reset");
    fork
      early.table_command(16, 32'd2, error[0]);
      late.table_command(16, 32'd2, error[1]);
      skewed.table_command(16, 32'd2, error[2]);
    join
    fork
      early.read_rdata(data[0]);
      late.read_rdata(data[1]);
      skewed.read_rdata(data[2]);
    join
    early.check_read(error[0], data[0], WORD_OLD);
    late.check_read(error[1], data[1], WORD_OLD);
    skewed.check_read(error[2], data[2], WORD_OLD);
  endtask

  initial begin
    early.name = "early";
    late.name = "late";
    skewed.name = "skewed";
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    $display("link_reset: case %s, TAPS = %0d", case_name, TAPS);
    if (case_name == "apb_reset_seen") begin
      case_apb_reset(1'b1);
    end else if (case_name == "apb_reset_sync") begin
      case_apb_reset(1'b0);
    end else if (case_name == "core_reset_pslverr") begin
      case_core_reset(1'b0);
    end else if (case_name == "core_reset_ack") begin
      case_core_reset(1'b1);
    end else if (case_name == "apb_release") begin
      case_apb_release();
    end else if (case_name == "overlap") begin
      case_overlap();
    end else if (case_name == "apb_reset_image") begin
      case_apb_reset_image();
    end else if (case_name == "core_reset_write") begin
      case_core_reset_write();
    end else begin
      $display("FAIL: unknown case %s", case_name);
      $fatal(1);
    end
    if (early.failures + late.failures + skewed.failures == 0) begin
      $display("PASS: %s", case_name);
      $finish;
    end else begin
      $display("FAIL: %s, %0d failures", case_name, early.failures + late.failures + skewed.failures);
      $fatal(1);
    end
  end

  // Stop a case that hangs
  initial begin
    #200us;
    $display("FAIL: %s did not finish in 200 us", case_name);
    $fatal(1);
  end

endmodule
