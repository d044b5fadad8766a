// Reset synchronizer

module dcf_reset_sync #(
  parameter bit LOCAL_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic port_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // Assert at once and release on the second edge. These two flops keep their
  // asynchronous clear, so they stay plain flops outside the scan chains.
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  if (LOCAL_ASSERT) begin : g_local_assert
    logic local_meta;
    logic local_held;

    // Assert on a clock edge too, for a reset that comes from another domain
    // while this one runs. The cleared pair above still catches a pulse of any
    // width, and these two flops move its start onto an edge, so every flop
    // that takes this reset takes it on the same edge.
    always_ff @(posedge clk) begin
      local_meta <= held;
      local_held <= local_meta;
    end

    // Follow the port in test mode
    assign rst_n = test_mode ? port_rst_n : local_held;
  end else begin : g_port_assert
    // Follow the port in test mode
    assign rst_n = test_mode ? port_rst_n : held;
  end

endmodule
