// Window register file

module dcf_window_rf #(
  parameter int COLS = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                slide,
  input  logic                slide_two,
  input  logic                reload,
  input  logic [23:0]         column_low,
  input  logic [23:0]         column_high,
  output logic [3*COLS*8-1:0] window
);

  logic       storage_clk;
  logic       lead_clk;
  logic [7:0] pixel_store [3][COLS > 2 ? COLS - 2 : 1];
  logic [7:0] lead_store [3][2];

  // Clock the storage only when it slides, and the two lead columns also
  // when they load again
  dcf_clock_gate storage_gate (
    .clk         (clk),
    .enable      (slide | rst),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  dcf_clock_gate lead_gate (
    .clk         (clk),
    .enable      (slide | reload | rst),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  // Shift by one or two columns, new columns enter at the top
  always_ff @(posedge storage_clk) begin
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < COLS - 4; c++) begin
        pixel_store[s][c] <= slide_two ? pixel_store[s][c + 2] : pixel_store[s][c + 1];
      end
      if (COLS > 3) begin
        pixel_store[s][COLS - 4] <= slide_two ? lead_store[s][0] : pixel_store[s][COLS - 3];
      end
      if (COLS > 2) begin
        pixel_store[s][COLS - 3] <= slide_two ? lead_store[s][1] : lead_store[s][0];
      end
    end
  end

  always_ff @(posedge lead_clk) begin
    for (int s = 0; s < 3; s++) begin
      lead_store[s][0] <= slide_two | reload ? column_low[8*s +: 8] : lead_store[s][1];
      lead_store[s][1] <= column_high[8*s +: 8];
    end
  end

  // Flatten slot-major for the tap readers
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < COLS - 2; c++) begin
        window[(s*COLS + c)*8 +: 8] = pixel_store[s][c];
      end
      window[(s*COLS + COLS - 2)*8 +: 8] = lead_store[s][0];
      window[(s*COLS + COLS - 1)*8 +: 8] = lead_store[s][1];
    end
  end

endmodule
