// Behavioral model of fakeram7_128x64

module fakeram7_128x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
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

  // write, then read old data
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {{(64 - 1){1'b0}}, stuck};
    end
  end

endmodule
