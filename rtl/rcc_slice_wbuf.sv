// Bank write buffer

module rcc_slice_wbuf #(
  parameter int DEPTH = 4,
  parameter int KEY_W = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // changed lines from S4
  input  logic write_valid,
  input  logic [7:0] write_line,
  input  logic [KEY_W-1:0] write_key,
  input  logic [127:0] write_ctx,
  input  logic [127:0] write_bnd,
  input  logic write_ctx_dirty,
  input  logic write_bnd_dirty,
  output logic [1:0] write_index,

  // drain into the banks in cycles without a read, skipping entries that a write in flight will merge into
  input  logic drain_allowed,
  input  logic [DEPTH-1:0] pending,
  output logic drain_valid,
  output logic [1:0] drain_index,
  output logic [7:0] drain_line,
  output logic [127:0] drain_ctx,
  output logic [127:0] drain_bnd,
  output logic drain_ctx_we,
  output logic drain_bnd_we,

  // forwarding sources
  output logic [DEPTH-1:0] entry_valid,
  output logic [7:0] entry_line [DEPTH],
  output logic [KEY_W-1:0] entry_key [DEPTH],
  output logic [127:0] entry_ctx [DEPTH],
  output logic [127:0] entry_bnd [DEPTH],
  output logic [1:0] drained_valid,
  output logic [7:0] drained_line [2],
  output logic [127:0] drained_ctx [2],
  output logic [127:0] drained_bnd [2],
  output logic [2:0] count
);

  logic [DEPTH-1:0] ctx_dirty;
  logic [DEPTH-1:0] bnd_dirty;
  logic [DEPTH-1:0] merge_hit;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] draining;
  logic merge_found;
  logic [1:0] merge_index;
  logic free_found;
  logic [1:0] free_index;
  logic [1:0] target;
  logic gclk_entry [DEPTH];
  logic gclk_drained;

  // drain the lowest entry that no write in flight waits for
  always_comb begin
    drain_valid = drain_allowed && ((entry_valid & ~pending) != '0);
    drain_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_valid[i] && !pending[i]) begin
        drain_index = 2'(i);
      end
    end
    drain_line = entry_line[drain_index];
    drain_ctx = entry_ctx[drain_index];
    drain_bnd = entry_bnd[drain_index];
    drain_ctx_we = drain_valid && ctx_dirty[drain_index];
    drain_bnd_we = drain_valid && bnd_dirty[drain_index];
  end

  // merge into the entry of the line, else take a free or draining entry
  always_comb begin
    merge_found = 1'b0;
    merge_index = '0;
    free_found = 1'b0;
    free_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      draining[i] = drain_valid && (drain_index == 2'(i));
      merge_hit[i] = entry_valid[i] && (entry_line[i] == write_line);
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (merge_hit[i]) begin
        merge_found = 1'b1;
        merge_index = 2'(i);
      end
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (draining[i]) begin
        free_found = 1'b1;
        free_index = 2'(i);
      end
    end
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = 2'(i);
      end
    end
    target = merge_found ? merge_index : free_index;
    write_index = target;
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = write_valid && (merge_found || free_found) && (target == 2'(i));
    end
  end

  // entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      ctx_dirty <= '0;
      bnd_dirty <= '0;
      drained_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (load[i]) begin
          entry_valid[i] <= 1'b1;
          ctx_dirty[i] <= write_ctx_dirty | (ctx_dirty[i] & entry_valid[i] & !draining[i]);
          bnd_dirty[i] <= write_bnd_dirty | (bnd_dirty[i] & entry_valid[i] & !draining[i]);
        end else if (draining[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (drain_valid) begin
        drained_valid <= {drained_valid[0], 1'b1};
      end
    end
  end

  // entry data on gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rcc_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(scan_en),
      .gclk(gclk_entry[i])
    );

    logic [7:0] line_q;
    logic [KEY_W-1:0] key_q;
    logic [127:0] ctx_q;
    logic [127:0] bnd_q;

    always_ff @(posedge gclk_entry[i]) begin
      line_q <= write_line;
      key_q <= write_key;
      ctx_q <= write_ctx;
      bnd_q <= write_bnd;
    end

    assign entry_line[i] = line_q;
    assign entry_key[i] = key_q;
    assign entry_ctx[i] = ctx_q;
    assign entry_bnd[i] = bnd_q;
  end

  rcc_clock_gate u_drained_gate (
    .clk(clk),
    .enable(drain_valid),
    .test_enable(scan_en),
    .gclk(gclk_drained)
  );

  // last two drained writes
  always_ff @(posedge gclk_drained) begin
    drained_line[0] <= drain_line;
    drained_ctx[0] <= drain_ctx;
    drained_bnd[0] <= drain_bnd;
    drained_line[1] <= drained_line[0];
    drained_ctx[1] <= drained_ctx[0];
    drained_bnd[1] <= drained_bnd[0];
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + 3'(entry_valid[i]);
    end
  end

endmodule
