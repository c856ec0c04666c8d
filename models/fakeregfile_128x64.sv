// Behavioral model of fakeregfile_128x64

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic wen_in,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  logic stuck;
  string name;
  string target;

  // arm stuck-at fault
  // A plusarg +stuck_macro=PATH forces read bit 0 to 1 in the instance whose name ends in PATH.u_macro.
  initial begin
    stuck = 1'b0;
    name = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target)) begin
      target = {".", target, ".u_macro"};
      name = {".", name};
      if (name.len() >= target.len()) begin
        if (name.substr(name.len() - target.len(), name.len() - 1) == target) begin
          stuck = 1'b1;
          $display("%m: read data bit 0 stuck at 1");
        end
      end
    end
  end

  // write enabled bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read old data
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {63'b0, stuck};
    end
  end

endmodule
