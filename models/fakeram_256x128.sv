// Behavioral model of fakeram_256x128

module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];
  logic stuck;
  logic coupled;
  string name;

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  // match an instance path given by a plusarg
  // PATH matches the instance whose name ends in PATH.u_macro. A flattened netlist joins the path below its module
  // into one instance name with a u_ prefix (u_slice2.u_u_bnd_bank1.u_macro, or u_u_slice2.u_bnd_bank1.u_macro in
  // the flattened top), so PATH split at each of its dots, the leading one too, is tried in that form.
  function automatic bit selected(string plusarg);
    string path;
    bit found;
    found = 1'b0;
    if ($value$plusargs({plusarg, "=%s"}, path)) begin
      path = {".", path};
      if (ends_with(name, {path, ".u_macro"})) begin
        found = 1'b1;
      end
      for (int split = 0; split < path.len(); split++) begin
        if (path[split] == ".") begin
          if (ends_with(name, {path.substr(0, split), "u_", path.substr(split + 1, path.len() - 1), ".u_macro"})) begin
            found = 1'b1;
          end
        end
      end
    end
    return found;
  endfunction

  // arm faults
  // +stuck_macro=PATH forces read bit 0 to 1. +coupled_macro=PATH adds a coupling fault in which a write that takes
  // bit 0 of address 0 from 1 to 0 sets bit 0 of address 255, which March C- finds only with its last read.
  initial begin
    name = {".", $sformatf("%m")};
    stuck = selected("stuck_macro");
    coupled = selected("coupled_macro");
    if (stuck) begin
      $display("%m: read data bit 0 stuck at 1");
    end
    if (coupled) begin
      $display("%m: bit 0 of address 255 set by a falling bit 0 at address 0");
    end
  end

  // write, then read old data
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (coupled && (addr_in == 8'd0) && mem[0][0] && !wd_in[0]) begin
          mem[255][0] <= 1'b1;
        end
      end
      rd_out <= mem[addr_in] | {{(128 - 1){1'b0}}, stuck};
    end
  end

endmodule
