// Slice ACK input FIFO

module rcc_slice_ack_fifo #(
  parameter int DEPTH = 2,
  parameter int COUNT_W = $clog2(DEPTH + 1),
  parameter int AHEAD_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic [AHEAD_W-1:0] in_ahead,
  input  logic tx_issued,
  output logic out_valid,
  output logic [63:0] out_data,
  output logic [AHEAD_W-1:0] out_ahead,
  output logic [63:0] held [DEPTH],
  output logic [AHEAD_W-1:0] held_ahead [DEPTH],
  input  logic out_pop,
  output logic [COUNT_W-1:0] count
);

  logic [63:0] entry [DEPTH];
  logic [AHEAD_W-1:0] ahead [DEPTH];
  logic [AHEAD_W-1:0] ahead_next [DEPTH];
  logic [COUNT_W-1:0] count_next;
  logic push;
  logic pop;

  assign push = in_valid & in_ready;
  assign pop = out_pop & out_valid;
  assign out_valid = (count != '0);
  assign out_data = entry[0];
  assign out_ahead = ahead_next[0];
  assign held = entry;
  assign held_ahead = ahead_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // count down the older transmit events as they issue
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_next[i] = ahead[i];
      if (tx_issued && ahead[i] != '0) begin
        ahead_next[i] = ahead[i] - 1'b1;
      end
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
          ahead[i] <= ahead_next[i+1];
        end
        if (push && (COUNT_W'(i) == count - 1'b1)) begin
          entry[i] <= in_data;
          ahead[i] <= in_ahead;
        end
      end else begin
        ahead[i] <= ahead_next[i];
        if (push && (COUNT_W'(i) == count)) begin
          entry[i] <= in_data;
          ahead[i] <= in_ahead;
        end
      end
    end
  end

endmodule
