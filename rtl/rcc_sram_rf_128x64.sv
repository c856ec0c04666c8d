// Register file 128x64 wrapper with MBIST collar

module rcc_sram_rf_128x64 (
  input  logic clk,
  input  logic ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic mbist_en,
  input  logic mbist_ce,
  input  logic mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic mbist_wbit,
  input  logic mbist_cmp,
  input  logic mbist_ebit,
  output logic mbist_fail
);

  logic mbist_skip;
  logic mbist_skip_q;
  logic macro_ren;
  logic macro_wen;
  logic [6:0] macro_raddr;
  logic [6:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic mismatch;

  // select macro inputs
  // Drop the controller's upper 128 addresses instead of aliasing them, because the aliased writes would
  // overwrite the lower half between march elements.
  assign mbist_skip = mbist_addr[7];
  assign macro_ren = mbist_en ? (mbist_ce && !mbist_we && !mbist_skip) : ren;
  assign macro_wen = mbist_en ? (mbist_ce && mbist_we && !mbist_skip) : wen;
  assign macro_raddr = mbist_en ? mbist_addr[6:0] : raddr;
  assign macro_waddr = mbist_en ? mbist_addr[6:0] : waddr;
  assign macro_wdata = mbist_en ? {64{mbist_wbit}} : wdata;

  // connect kit macro
  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(macro_ren),
    .wen_in(macro_wen),
    .raddr_in(macro_raddr),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in({64{1'b1}}),
    .rdata_out(rdata)
  );

  // compare read data
  assign mismatch = rdata != {64{mbist_ebit}};

  always_ff @(posedge clk) begin
    mbist_skip_q <= mbist_skip;
    mbist_fail <= mbist_cmp && !mbist_skip_q && mismatch;
  end

endmodule
