// Record credit counter

module rcc_slice_credit #(
  parameter int INIT = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] take,
  input  logic [1:0] give_back,
  input  logic [1:0] late_give_back,
  input  logic late_take,
  input  logic credit_in,
  output logic [3:0] count
);

  logic [3:0] kept;
  logic [3:0] kept_less [4];

  // Sum the early terms first and subtract the choice's take last, as a select, because the take is decided
  // late in the cycle.
  always_comb begin
    kept = count + {2'b00, give_back} + {2'b00, late_give_back} - {3'b000, late_take} + {3'b000, credit_in};
    for (int t = 0; t < 4; t++) begin
      kept_less[t] = kept - 4'(t);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'(INIT);
    end else begin
      count <= kept_less[take];
    end
  end

endmodule
