// Slice input FIFO

module rcc_slice_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic out_pop,
  output logic [COUNT_W-1:0] count
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_W-1:0] count_next;
  logic push;
  logic pop;

  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign out_valid = (count != '0);
  assign out_data = entry[0];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // count and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= enable & (count_next < COUNT_W'(DEPTH));
    end
  end

  // shift out at the head, append at the tail
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop) begin
        if (i < DEPTH - 1) begin
          entry[i] <= entry[i+1];
        end
        if (push && (COUNT_W'(i) == count - 1'b1)) begin
          entry[i] <= in_data;
        end
      end else if (push && (COUNT_W'(i) == count)) begin
        entry[i] <= in_data;
      end
    end
  end

endmodule
