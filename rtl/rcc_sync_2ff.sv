// Two-flop synchronizer

module rcc_sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  // Reset synchronously to keep both flops scannable. Tie rst_n high where no reset is wanted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
