// Reset synchronizer

module rcc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // assert asynchronously, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Take the reset from the pin in test mode to give the tester direct control during scan.
  assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
