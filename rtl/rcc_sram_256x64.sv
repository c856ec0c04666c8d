// SRAM 256x64 wrapper with MBIST collar

module rcc_sram_256x64 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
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
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;
  logic mismatch;

  // select macro inputs
  assign macro_ce = mbist_en ? mbist_ce : ce;
  assign macro_we = mbist_en ? mbist_we : we;
  assign macro_addr = mbist_en ? mbist_addr : addr;
  assign macro_wdata = mbist_en ? {64{mbist_wbit}} : wdata;

  // connect kit macro
  fakeram_256x64 u_macro (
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
    mbist_fail <= mbist_cmp && mismatch;
  end

endmodule
