// APB register slave

module dcf_apb_regs (
  input  logic        pclk,
  input  logic        rst,
  input  logic        rst_n,
  input  logic        link_rst,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        request,
  output logic [1:0]  request_op,
  output logic        request_camera,
  output logic [7:0]  request_addr,
  output logic [63:0] request_data,
  input  logic        request_busy,
  input  logic        response,
  input  logic [63:0] response_rdata,
  input  logic        response_error,
  input  logic        status_busy,
  input  logic        status_frame_error,
  input  logic        status_grid_error,
  input  logic        status_image_valid
);

  localparam logic [9:0] CTRL           = 10'h000;
  localparam logic [9:0] FRAME_SIZE     = 10'h001;
  localparam logic [9:0] STATUS         = 10'h002;
  localparam logic [9:0] TABLE_ADDR     = 10'h004;
  localparam logic [9:0] TABLE_WDATA_LO = 10'h005;
  localparam logic [9:0] TABLE_WDATA_HI = 10'h006;
  localparam logic [9:0] TABLE_CMD      = 10'h007;
  localparam logic [9:0] TABLE_RDATA_LO = 10'h008;
  localparam logic [9:0] TABLE_RDATA_HI = 10'h009;

  localparam logic [1:0] OP_IMAGE = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  // Registers
  logic        enable;
  logic [10:0] width;
  logic [9:0]  height;
  logic        table_camera;
  logic [7:0]  table_word;
  logic [31:0] wdata_low;
  logic [31:0] wdata_high;
  logic [31:0] rdata_low;
  logic [31:0] rdata_high;

  // Commands waiting for the crossing
  logic        image_dirty;
  logic [2:1]  clear_pending;
  logic        table_pending;
  logic [1:0]  table_op;
  logic        table_in_flight;
  logic        image_in_flight;
  logic        waiting;

  logic [9:0]  word;
  logic        start;
  logic        write;
  logic        size_legal;
  logic        command_legal;
  logic        send_image;
  logic        send_clear;
  logic        send_table;

  logic        ready_next;
  logic        error_next;
  logic [31:0] rdata_next;

  assign word  = apb_paddr[11:2];
  assign start = apb_psel & ~apb_pready & ~waiting;
  assign write = start & apb_pwrite;

  assign size_legal    = apb_pwdata[5:0] == 6'd0 && apb_pwdata[10:0] != 11'd0 && apb_pwdata[10:0] <= 11'd1280 &&
                         apb_pwdata[25:16] >= 10'd16 && apb_pwdata[25:16] <= 10'd800;
  assign command_legal = (apb_pwdata == 32'd1 || apb_pwdata == 32'd2) && !enable && !link_rst;

  // Answer a register access in its first access cycle
  always_comb begin
    ready_next = 1'b0;
    error_next = 1'b0;
    rdata_next = '0;
    if (start) begin
      ready_next = 1'b1;
      case (word)
        CTRL: begin
          rdata_next = {31'd0, enable};
        end
        FRAME_SIZE: begin
          rdata_next = {6'd0, height, 5'd0, width};
          error_next = apb_pwrite && !size_legal;
        end
        STATUS: begin
          rdata_next = {27'd0, status_image_valid, link_rst, status_grid_error, status_frame_error, status_busy};
        end
        TABLE_ADDR: begin
          rdata_next = {23'd0, table_camera, table_word};
        end
        TABLE_WDATA_LO: begin
          rdata_next = wdata_low;
        end
        TABLE_WDATA_HI: begin
          rdata_next = wdata_high;
        end
        TABLE_CMD: begin
          ready_next = !(apb_pwrite && command_legal);
          error_next = apb_pwrite && !command_legal;
        end
        TABLE_RDATA_LO: begin
          rdata_next = rdata_low;
        end
        TABLE_RDATA_HI: begin
          rdata_next = rdata_high;
        end
        default: begin
          error_next = 1'b1;
        end
      endcase
      if (apb_pwrite) begin
        rdata_next = '0;
      end
    end else if (waiting && link_rst) begin
      ready_next = 1'b1;
      error_next = 1'b1;
    end else if (waiting && response && table_in_flight) begin
      ready_next = 1'b1;
      error_next = response_error;
    end
  end

  dcf_handshake_flop ready_flop (
    .clk   (pclk),
    .set_n (rst_n),
    .d     (ready_next),
    .q     (apb_pready)
  );

  always_ff @(posedge pclk) begin
    if (rst) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata  <= rdata_next;
      apb_pslverr <= error_next;
    end
  end

  // Write the registers
  always_ff @(posedge pclk) begin
    if (rst) begin
      enable       <= 1'b0;
      width        <= 11'd1280;
      height       <= 10'd800;
      table_camera <= 1'b0;
      table_word   <= '0;
      wdata_low    <= '0;
      wdata_high   <= '0;
    end else if (write) begin
      case (word)
        CTRL: begin
          enable <= apb_pwdata[0];
        end
        FRAME_SIZE: begin
          if (size_legal) begin
            width  <= apb_pwdata[10:0];
            height <= apb_pwdata[25:16];
          end
        end
        TABLE_ADDR: begin
          table_camera <= apb_pwdata[8];
          table_word   <= apb_pwdata[7:0];
        end
        TABLE_WDATA_LO: begin
          wdata_low <= apb_pwdata;
        end
        TABLE_WDATA_HI: begin
          wdata_high <= apb_pwdata;
        end
        default: ;
      endcase
    end
  end

  // Send the image first, then flag clears, then a table access. The image
  // also goes again whenever the core reports that it holds none.
  assign send_image = ~link_rst & ~request_busy & (image_dirty | ~status_image_valid);
  assign send_clear = ~link_rst & ~request_busy & ~send_image & (clear_pending != 2'd0);
  assign send_table = ~link_rst & ~request_busy & ~send_image & ~send_clear & table_pending;

  assign request = send_image | send_clear | send_table;

  always_comb begin
    request_op     = table_op;
    request_camera = table_camera;
    request_addr   = table_word;
    request_data   = {wdata_high, wdata_low};
    if (send_image) begin
      request_op   = OP_IMAGE;
      request_data = {42'd0, height, width, enable};
    end else if (send_clear) begin
      request_op   = OP_CLEAR;
      request_data = {61'd0, clear_pending, 1'b0};
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      image_dirty   <= 1'b1;
      clear_pending <= '0;
    end else begin
      if (write && (word == CTRL || (word == FRAME_SIZE && size_legal))) begin
        image_dirty <= 1'b1;
      end else if (send_image) begin
        image_dirty <= 1'b0;
      end else if (response && response_error && image_in_flight) begin
        image_dirty <= 1'b1;
      end
      if (write && word == STATUS) begin
        clear_pending <= clear_pending | apb_pwdata[2:1];
      end else if (send_clear) begin
        clear_pending <= '0;
      end
    end
  end

  // Send the image again when the core refused it. After an APB reset alone the
  // core end can still be in reset when the first image arrives, and the core
  // then keeps image_valid from before the reset.
  always_ff @(posedge pclk) begin
    if (rst || link_rst) begin
      image_in_flight <= 1'b0;
    end else if (send_image) begin
      image_in_flight <= 1'b1;
    end else if (response) begin
      image_in_flight <= 1'b0;
    end
  end

  // Track the table access from the write of TABLE_CMD to its reply
  always_ff @(posedge pclk) begin
    if (rst || link_rst) begin
      waiting         <= 1'b0;
      table_pending   <= 1'b0;
      table_in_flight <= 1'b0;
    end else begin
      if (write && word == TABLE_CMD && command_legal) begin
        waiting       <= 1'b1;
        table_pending <= 1'b1;
      end
      if (send_table) begin
        table_pending   <= 1'b0;
        table_in_flight <= 1'b1;
      end
      if (response && table_in_flight) begin
        waiting         <= 1'b0;
        table_in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      table_op <= 2'd1;
    end else if (write && word == TABLE_CMD) begin
      table_op <= apb_pwdata[1:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      rdata_low  <= '0;
      rdata_high <= '0;
    end else if (waiting && response && table_in_flight && !response_error && !link_rst && table_op == 2'd2) begin
      rdata_low  <= response_rdata[31:0];
      rdata_high <= response_rdata[63:32];
    end
  end

endmodule
