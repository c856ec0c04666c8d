// Replacement state and victim choice

module rcc_slice_replace
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // line touched by a hit or an install
  input  logic touch_valid,
  input  logic [SET_W-1:0] touch_set,
  input  logic [1:0] touch_way,

  // armed copy of every cached context
  input  logic armed_write,
  input  logic [SET_W-1:0] armed_set,
  input  logic [1:0] armed_way,
  input  logic armed_value,
  input  logic [8:0] sweep_line,
  input  logic sweep_step,
  output logic sweep_armed,

  // victim of a fill
  input  logic [SET_W-1:0] victim_set,
  input  logic [3:0] valid_ways,
  input  logic [3:0] locked_ways,
  output logic victim_found,
  output logic [1:0] victim_way
);

  logic [2:0] tree [1 << SET_W];
  logic [3:0] armed [1 << SET_W];
  logic [2:0] tree_now;
  logic [3:0] armed_now;
  logic [3:0] candidates;
  logic [3:0] free_ways;
  logic [3:0] quiet_ways;
  logic [3:0] open_ways;
  logic pick_right;
  logic pick_upper;
  logic [8:0] sweep_following;
  logic armed_here;
  logic armed_following;
  logic armed_held;
  logic [SET_W-1:0] armed_held_set;
  logic [1:0] armed_held_way;
  logic armed_held_value;

  // Hold each armed write for a cycle before it reaches the array, to keep the timer compare at S3 off the
  // 512-bit write decode. The readers take the held write through the forwarding below.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_held <= 1'b0;
    end else begin
      armed_held <= armed_write;
    end
    armed_held_set <= armed_set;
    armed_held_way <= armed_way;
    armed_held_value <= armed_value;
  end

  assign tree_now = tree[victim_set];

  // forward the held write to the victim choice
  always_comb begin
    armed_now = armed[victim_set];
    if (armed_held && armed_held_set == victim_set) begin
      armed_now[armed_held_way] = armed_held_value;
    end
  end

  // invalid ways first, then ways without an armed timer, then any unlocked way
  always_comb begin
    free_ways = ~valid_ways;
    open_ways = ~locked_ways;
    quiet_ways = open_ways & ~armed_now;
    if (free_ways != '0) begin
      candidates = free_ways;
    end else if (quiet_ways != '0) begin
      candidates = quiet_ways;
    end else begin
      candidates = open_ways;
    end
    victim_found = (candidates != '0);
  end

  // pseudo-LRU walk restricted to the candidates
  always_comb begin
    pick_right = (tree_now[0] && (candidates[3:2] != '0)) || (candidates[1:0] == '0);
    if (pick_right) begin
      pick_upper = (tree_now[2] && candidates[3]) || !candidates[2];
      victim_way = {1'b1, pick_upper};
    end else begin
      pick_upper = (tree_now[1] && candidates[1]) || !candidates[0];
      victim_way = {1'b0, pick_upper};
    end
  end

  // Keep the armed bit of the sweep line in a flop, to keep the 512-line select off the choice path. It is
  // loaded for the line that the sweep holds or steps to, and takes an armed write to that line in this cycle.
  always_comb begin
    sweep_following = sweep_line + 1'b1;
    armed_here = sweep_armed;
    if (armed_write && {armed_set, armed_way} == sweep_line) begin
      armed_here = armed_value;
    end
    armed_following = armed[sweep_following[8:2]][sweep_following[1:0]];
    if (armed_held && {armed_held_set, armed_held_way} == sweep_following) begin
      armed_following = armed_held_value;
    end
    if (armed_write && {armed_set, armed_way} == sweep_following) begin
      armed_following = armed_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_armed <= 1'b0;
    end else begin
      sweep_armed <= sweep_step ? armed_following : armed_here;
    end
  end

  // point the tree away from the touched way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < (1 << SET_W); s++) begin
        tree[s] <= '0;
        armed[s] <= '0;
      end
    end else begin
      if (touch_valid) begin
        tree[touch_set][0] <= !touch_way[1];
        if (touch_way[1]) begin
          tree[touch_set][2] <= !touch_way[0];
        end else begin
          tree[touch_set][1] <= !touch_way[0];
        end
      end
      if (armed_held) begin
        armed[armed_held_set][armed_held_way] <= armed_held_value;
      end
    end
  end

endmodule
