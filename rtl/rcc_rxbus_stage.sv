// Receive bus register stage

module rcc_rxbus_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_sop,
  input  logic in_eop,
  input  logic [5:0] in_mty,
  input  logic [511:0] in_data,
  output logic out_valid,
  output logic out_sop,
  output logic out_eop,
  output logic [5:0] out_mty,
  output logic [511:0] out_data
);

  logic gclk;

  // gate data clock by valid
  rcc_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // register valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // register beat fields
  always_ff @(posedge gclk) begin
    out_sop <= in_sop;
    out_eop <= in_eop;
    out_mty <= in_mty;
    out_data <= in_data;
  end

endmodule
