// Reset synchronizer: asynchronous assertion, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_capture;
  logic release_sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_capture <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_capture <= 1'b1;
      release_sync <= release_capture;
    end
  end

  // scan controls the reset directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : release_sync;

endmodule
