// Miss status registers and replay locks

module rcc_slice_mshr
  import rcc_pkg::*;
#(
  parameter int DEPTH = MSHR_DEPTH,
  parameter int INDEX_W = $clog2(DEPTH),
  parameter int BACKLOG = 4
) (
  input  logic clk,
  input  logic rst_n,

  // S2 lookup by QPN
  input  logic [QPN_W-1:0] lookup_qpn,
  output logic lookup_found,
  output logic [INDEX_W-1:0] lookup_index,
  output logic [DEPTH-1:0] busy,
  output logic [DEPTH-1:0] single,

  // choice lookup for the transmit FIFO head
  input  logic [QPN_W-1:0] head_qpn,
  output logic head_busy,
  output logic head_locked,
  output logic head_hot,
  output logic head_backlog,

  // S3 actions on the entry chosen at S2
  input  logic park,
  input  logic allocate,
  input  logic replay,
  input  logic [INDEX_W-1:0] action_index,
  input  logic [QPN_W-1:0] action_qpn,

  // fill tag write at S0 turns the entry into the line lock
  input  logic lock_valid,
  input  logic [INDEX_W-1:0] lock_index,
  input  logic [SET_W-1:0] lock_set,
  input  logic [1:0] lock_way,

  // locked ways of a set, for the victim choice
  input  logic [SET_W-1:0] query_set,
  output logic [3:0] locked_ways,

  output logic [INDEX_W:0] free_count,
  output logic released,
  output logic [INDEX_W-1:0] released_index
);

  logic [DEPTH-1:0] locked;
  logic [DEPTH-1:0] hot;
  logic [QPN_W-1:0] qpn [DEPTH];
  logic [7:0] parked [DEPTH];
  logic [SET_W-1:0] line_set [DEPTH];
  logic [1:0] line_way [DEPTH];

  // lookups
  always_comb begin
    lookup_found = 1'b0;
    lookup_index = '0;
    free_count = '0;
    locked_ways = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (busy[i] && qpn[i] == lookup_qpn) begin
        lookup_found = 1'b1;
        lookup_index = INDEX_W'(i);
      end
    end
    head_busy = 1'b0;
    head_locked = 1'b0;
    head_hot = 1'b0;
    head_backlog = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (busy[i] && qpn[i] == head_qpn) begin
        head_busy = 1'b1;
        head_locked = locked[i];
        head_hot = hot[i];
        head_backlog = (parked[i] >= 8'(BACKLOG));
      end
      single[i] = (parked[i] == 8'd1);
      free_count = free_count + (INDEX_W + 1)'(!busy[i]);
      if (locked[i] && line_set[i] == query_set) begin
        locked_ways[line_way[i]] = 1'b1;
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      locked <= '0;
      released <= 1'b0;
    end else begin
      released <= 1'b0;
      if (allocate) begin
        busy[action_index] <= 1'b1;
        locked[action_index] <= 1'b0;
      end
      if (lock_valid) begin
        locked[lock_index] <= busy[lock_index];
      end
      if (replay && parked[action_index] <= 8'd1) begin
        busy[action_index] <= 1'b0;
        locked[action_index] <= 1'b0;
        released <= 1'b1;
      end
    end
  end

  // contents
  always_ff @(posedge clk) begin
    if (allocate) begin
      qpn[action_index] <= action_qpn;
      parked[action_index] <= 8'd1;
    end
    if (park) begin
      parked[action_index] <= parked[action_index] + 1'b1;
    end
    if (replay) begin
      parked[action_index] <= parked[action_index] - 1'b1;
      released_index <= action_index;
    end

    // mark a QP whose events still arrive during its replays
    if (allocate) begin
      hot[action_index] <= 1'b0;
    end else if (park && locked[action_index]) begin
      hot[action_index] <= 1'b1;
    end

    // note the locked line
    if (lock_valid) begin
      line_set[lock_index] <= lock_set;
      line_way[lock_index] <= lock_way;
    end
  end

endmodule
