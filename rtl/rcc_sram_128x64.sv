// SRAM 128x64 wrapper with MBIST collar

module rcc_sram_128x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic mbist_en,
  input  logic mbist_ce,
  input  logic mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic mbist_wbit,
  input  logic mbist_cmp,
  input  logic mbist_ebit,
  output logic mbist_fail
);

  logic macro_ce;
  logic macro_we;
  logic [6:0] macro_addr;
  logic [63:0] macro_wdata;
  logic mbist_skip;
  logic mbist_skip_q;
  logic mismatch;

  // select macro inputs
  // Drop the controller's upper 128 addresses instead of aliasing them, because the aliased writes would
  // overwrite the lower half between march elements.
  assign mbist_skip = mbist_addr[7];
  assign macro_ce = mbist_en ? (mbist_ce && !mbist_skip) : ce;
  assign macro_we = mbist_en ? mbist_we : we;
  assign macro_addr = mbist_en ? mbist_addr[6:0] : addr;
  assign macro_wdata = mbist_en ? {64{mbist_wbit}} : wdata;

  // connect kit macro
  fakeram7_128x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(rdata)
  );

  // compare read data
  assign mismatch = rdata != {64{mbist_ebit}};

  always_ff @(posedge clk) begin
    mbist_skip_q <= mbist_skip;
    mbist_fail <= mbist_cmp && !mbist_skip_q && mismatch;
  end

endmodule
