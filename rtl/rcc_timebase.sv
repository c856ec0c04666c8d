// Time base counter

module rcc_timebase import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [15:0] tick_div,
  output logic [TIME_W-1:0] time_now,
  output logic [TIME_W-1:0] time_slices
);

  logic [15:0] prescale;
  logic tick;

  assign tick = prescale >= tick_div;

  // divide core clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= 16'd0;
      time_now <= '0;
    end else if (tick) begin
      prescale <= 16'd0;
      time_now <= time_now + 1'b1;
    end else begin
      prescale <= prescale + 16'd1;
    end
  end

  // Give the slices their own copy one cycle later, because it crosses the spine to four partitions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_slices <= '0;
    end else begin
      time_slices <= time_now;
    end
  end

endmodule
