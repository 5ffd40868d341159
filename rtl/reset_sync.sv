module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_sync;

  if (SYNC_ASSERT) begin : g_sync_assert
    // assertion also waits for two clk edges, for logic that must change only on a clk edge
    logic meta;

    always_ff @(posedge clk) begin
      meta <= rst_n;
      release_sync <= meta;
    end
  end else begin : g_async_assert
    sync_2ff #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(1'b1),
      .q(release_sync)
    );
  end

  // scan needs the reset pin to reach every flop directly
  assign rst_n_out = test_mode ? rst_n : release_sync;

endmodule
