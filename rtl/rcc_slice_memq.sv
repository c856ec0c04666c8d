// Memory record queue

module rcc_slice_memq
  import rcc_pkg::*;
#(
  parameter int DEPTH = MEM_CREDITS,
  parameter int WIDTH = 3 + QPN_W + 8 + 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push_first,
  input  logic [WIDTH-1:0] first_record,
  input  logic push_second,
  input  logic [WIDTH-1:0] second_record,
  output logic out_valid,
  output logic [WIDTH-1:0] out_record
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [2:0] count;
  logic [2:0] base;
  logic [2:0] second_slot;

  assign out_valid = valid[0];
  assign out_record = entry[0];

  // the head leaves every cycle because its credit is already held
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + 3'(valid[i]);
    end
    base = (count != '0) ? count - 1'b1 : 3'd0;
    second_slot = base + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= (3'(i) < base) || (push_first && 3'(i) == base) || (push_second && 3'(i) == second_slot);
      end
    end
  end

  // Write both record slots every cycle. Only the valid bits wait for the late push decision.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      entry[i] <= entry[i+1];
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (3'(i) == base) begin
        entry[i] <= first_record;
      end
      if (3'(i) == second_slot) begin
        entry[i] <= second_record;
      end
    end
  end

endmodule
