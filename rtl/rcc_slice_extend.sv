// Boundary extension of one hot line

module rcc_slice_extend
  import rcc_pkg::*;
#(
  parameter int DEPTH = EXTEND_DEPTH,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // compares of the operation in S2, and the boundary that S3 may append meanwhile
  input  logic [PSN_W-1:0] ack_point2,
  input  logic ack_view2,
  input  logic [PSN_W-1:0] append_psn3,

  // start of the next message of the line in S3
  input  logic [PSN_W-1:0] start_psn3,

  // line of the operation in S3
  input  logic line_valid3,
  input  logic [SET_W-1:0] line_set3,
  input  logic [1:0] line_way3,

  // views for S3, all from registers
  output logic mine,
  output logic room,
  output logic free,
  output logic after,
  output logic [PSN_W-1:0] base_psn,
  output logic [PSN_W-1:0] next_psn,
  output logic last_place,
  output logic [INDEX_W:0] count,
  output logic skip_any,
  output boundary_t window [4],
  output logic [3:0] window_valid,
  output logic [PSN_W-1:0] skip_end,
  output logic [PSN_W-1:0] skip_start,
  output boundary_t tail_entry,

  // decisions of S3, and a transmit event in S3 that may append
  input  logic append_open,
  input  logic take_valid,
  input  logic [4:0] take_retired,
  input  logic append,
  input  logic append_after,
  input  logic drop_head,
  input  boundary_t append_boundary,
  input  logic flush,

  // owner and eviction
  input  logic close,
  input  logic open,
  output logic owner_valid,
  output logic [SET_W-1:0] owner_set,
  output logic [1:0] owner_way
);

  localparam logic [INDEX_W:0] FULL = (INDEX_W+1)'(DEPTH);

  boundary_t entry [DEPTH];
  logic [INDEX_W-1:0] head;
  logic closing;
  logic after_ring;
  logic [PSN_W-1:0] base;
  logic [PSN_W-1:0] newest_next;
  logic pop_head;
  logic [DEPTH-1:0] acked;
  logic [DEPTH-1:0] write_at;
  logic append_acked;
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_take [5];
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] gone;
  logic [DEPTH-1:0] left;
  logic [DEPTH-1:0] head_at;
  logic [DEPTH-1:0] edge_at;
  logic [DEPTH-1:0] start_at;
  logic [DEPTH-1:0] last_at;
  logic [INDEX_W-1:0] skip_head;
  logic [INDEX_W:0] left_count;
  logic [INDEX_W-1:0] tail;
  logic [INDEX_W-1:0] head_take [5];
  logic [INDEX_W:0] count_take [5];
  logic [INDEX_W:0] count_take_up [5];
  logic [INDEX_W:0] count_up;
  logic [INDEX_W:0] count_down;
  logic [INDEX_W-1:0] head_up;
  logic [DEPTH-1:0] tail_at;
  logic [DEPTH-1:0] valid_kept;
  logic [INDEX_W-1:0] head_next;
  logic [INDEX_W:0] count_next;
  logic [PSN_W-1:0] entry_next [DEPTH];

  // index arithmetic modulo DEPTH
  function automatic logic [INDEX_W-1:0] ring_add(input logic [INDEX_W-1:0] a, input logic [INDEX_W:0] b);
    logic [INDEX_W+1:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= (INDEX_W+2)'(DEPTH)) begin
      sum = sum - (INDEX_W+2)'(DEPTH);
    end
    return sum[INDEX_W-1:0];
  endfunction

  // the entries in use for a head and a count
  function automatic logic [DEPTH-1:0] ring_mask(input logic [INDEX_W-1:0] first, input logic [INDEX_W:0] number);
    logic [DEPTH-1:0] mask;
    for (int i = 0; i < DEPTH; i++) begin
      mask[i] = 1'b0;
      for (int h = 0; h < DEPTH; h++) begin
        if ((first == INDEX_W'(h)) && ((INDEX_W+1)'((i + DEPTH - h) % DEPTH) < number)) begin
          mask[i] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  // compare every entry with the acknowledged PSN in S2
  // The entries never move, so the bits stay right while S3 takes or appends. The entry that S3 writes in this
  // cycle is compared from the operation register instead.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_at[i] = append_open && room && (tail == INDEX_W'(i));
    end
    append_acked = psn_before(append_psn3, ack_point2);
  end

  // Only an operation that acknowledges compares, so that the view of any other one starts at the head.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      acked[i] <= ack_view2 && (write_at[i] ? append_acked : psn_before(entry[i].end_psn, ack_point2));
    end
  end

  // view of the line in S3
  assign tail = ring_add(head, count);
  assign owner_valid = (count != '0);
  assign mine = owner_valid && line_valid3 && (owner_set == line_set3) && (owner_way == line_way3);
  // A line whose ring was not empty when it took the extension keeps its newest boundaries here, after the ring.
  // An acknowledgement from the first of them on has passed the whole ring.
  assign after = owner_valid && after_ring;
  assign base_psn = base;
  assign next_psn = newest_next;

  // Such a line cannot spill instead, so it may still append while a fill has closed the extension. It holds at
  // most DEPTH - 1 entries, and a flush of it continues until the extension is empty.
  assign room = (!closing || after) && (!owner_valid || mine) && (count < FULL);
  assign free = !closing && !owner_valid;
  assign last_place = (count == FULL - 1'b1);

  // find the first entry left after the acknowledged ones
  // The entries in use are kept as a mask in flops, so that S3 starts from them rather than from the head and count.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_at[i] = (head == INDEX_W'(i));
    end
    gone = valid & acked;
    left = valid & ~acked;
    skip_any = (gone != '0);
    skip_head = head;
    left_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      edge_at[i] = gone[(i + DEPTH - 1) % DEPTH] && !gone[i];
      if (edge_at[i]) begin
        skip_head = INDEX_W'(i);
      end
    end
    // count the entries left as a sum of groups of four, to keep the adder tree shallow
    for (int g = 0; g < DEPTH; g += 4) begin
      logic [2:0] group;
      group = '0;
      for (int i = g; i < g + 4 && i < DEPTH; i++) begin
        group = group + 3'(left[i]);
      end
      left_count = left_count + (INDEX_W+1)'(group);
    end
    // when the whole full ring is acknowledged, no entry follows it and the head stays
    if (gone == valid && count == FULL) begin
      edge_at = head_at;
    end
    start_at = skip_any ? edge_at : head_at;
  end

  // the start of the message after each entry, from the registers, so that S3 selects it rather than adding
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_next[i] = entry[i].end_psn + 1'b1;
    end
  end

  // Give S3 the four entries from the first one left, with their valid bits, and the end of the last one
  // acknowledged and the start of the message after it. Without an acknowledged entry the first one left is the
  // head.
  always_comb begin
    skip_end = '0;
    skip_start = '0;
    if (!skip_any) begin
      skip_end = base - 1'b1;
      skip_start = base;
    end
    for (int j = 0; j < 4; j++) begin
      window[j] = '0;
      window_valid[j] = 1'b0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      // Step back from the tail rather than forward from the head, since ring_add wraps only once.
      last_at[i] = (ring_add(tail, FULL - 1'b1) == INDEX_W'(i));
      skip_end = skip_end | ({PSN_W{edge_at[i]}} & entry[(i + DEPTH - 1) % DEPTH].end_psn);
      skip_start = skip_start | ({PSN_W{edge_at[i]}} & entry_next[(i + DEPTH - 1) % DEPTH]);
      for (int j = 0; j < 4; j++) begin
        if (start_at[i]) begin
          window[j] = window[j] | entry[(i + j) % DEPTH];
        end
      end
    end
    // The acknowledged entries are the oldest ones, so the entries left follow the window's start without a gap.
    for (int j = 0; j < 4; j++) begin
      window_valid[j] = left_count > (INDEX_W+1)'(j);
    end
    tail_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (last_at[i]) begin
        tail_entry = tail_entry | entry[i];
      end
    end
  end

  // prepare the pointers for every number of cached slots that S3 can retire
  // Retiring k < 4 slots moves min(k, count) entries into them. Retiring all four first drops the acknowledged
  // entries and then moves up to four. S3 then only selects by its one-hot count.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (count > (INDEX_W+1)'(k)) begin
        head_take[k] = ring_add(head, (INDEX_W+1)'(k));
        count_take[k] = count - (INDEX_W+1)'(k);
      end else begin
        head_take[k] = ring_add(head, count);
        count_take[k] = '0;
      end
    end
    if (skip_any) begin
      head_take[4] = ring_add(skip_head, (left_count > 4) ? (INDEX_W+1)'(4) : left_count);
      count_take[4] = (left_count > 4) ? left_count - (INDEX_W+1)'(4) : '0;
    end else begin
      head_take[4] = ring_add(head, (count > 4) ? (INDEX_W+1)'(4) : count);
      count_take[4] = (count > 4) ? count - (INDEX_W+1)'(4) : '0;
    end
  end

  // Prepare every count and mask from registers, so that the decisions of S3 only select. A take never meets a
  // pop, because a line after its ring takes only once an acknowledgement has passed the ring.
  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      valid_take[k] = ring_mask(head_take[k], count_take[k]);
      count_take_up[k] = count_take[k] + 1'b1;
    end
    count_up = count + 1'b1;
    count_down = count - 1'b1;
    head_up = ring_add(head, (INDEX_W+1)'(1));
    for (int i = 0; i < DEPTH; i++) begin
      tail_at[i] = (tail == INDEX_W'(i));
    end
  end

  // the mask of entries in use after each number of retired slots, selected by S3's one-hot count, with the take
  // as the last select
  always_comb begin
    logic [DEPTH-1:0] valid_taken;
    valid_kept = valid;
    if (pop_head) begin
      valid_kept = valid & ~head_at;
    end else if (flush && !after_ring) begin
      valid_kept = valid & ~last_at;
    end
    valid_taken = '0;
    for (int k = 0; k <= 4; k++) begin
      if (take_retired[k]) begin
        valid_taken = valid_taken | valid_take[k];
      end
    end
    if (append) begin
      valid_kept = valid_kept | tail_at;
      valid_taken = valid_taken | tail_at;
    end
    valid_next = take_valid ? valid_taken : valid_kept;
  end

  // move the pointers, with the append as the last select because it is decided last
  always_comb begin
    logic [INDEX_W:0] count_appended;
    logic [INDEX_W:0] count_kept;
    head_next = pop_head ? head_up : head;
    count_appended = pop_head ? count : count_up;
    count_kept = (pop_head || (flush && !after_ring)) ? count_down : count;
    if (take_valid) begin
      head_next = '0;
      count_appended = '0;
      count_kept = '0;
      for (int k = 0; k <= 4; k++) begin
        if (take_retired[k]) begin
          head_next = head_next | head_take[k];
          count_appended = count_appended | count_take_up[k];
          count_kept = count_kept | count_take[k];
        end
      end
    end
    count_next = append ? count_appended : count_kept;
  end

  // A line after its ring gives up its oldest boundary of the extension to the ring when it is full, and a flush
  // takes the oldest one first. Neither acknowledges, so the view then starts at the head.
  assign pop_head = drop_head || (flush && after_ring);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      valid <= '0;
      closing <= 1'b0;
      after_ring <= 1'b0;
    end else begin
      head <= head_next;
      count <= count_next;
      valid <= valid_next;
      if (!owner_valid) begin
        after_ring <= append_after;
      end else if (take_valid) begin
        after_ring <= 1'b0;
      end
      if (close) begin
        closing <= 1'b1;
      end else if (open) begin
        closing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      owner_set <= line_set3;
      owner_way <= line_way3;
    end
  end

  // PSN after the newest boundary appended, which is the line's snd_nxt while the line keeps its boundaries after
  // its ring, because each of its transmit events then appends
  always_ff @(posedge clk) begin
    if (append) begin
      newest_next <= append_boundary.end_psn + 1'b1;
    end
  end

  // start of the first message held here
  // While the extension is free it follows the line in S3, so that it holds the start of the first boundary that
  // is appended.
  always_ff @(posedge clk) begin
    if (!owner_valid) begin
      base <= start_psn3;
    end else if (pop_head) begin
      base <= window[0].end_psn + 1'b1;
    end
  end

  // Write the tail entry behind its clock gate for every transmit event in S3 that finds room, whether it
  // appends or not. The tail entry is not in use then, and the enable stays off the update logic.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gclk;
    boundary_t value;

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(write_at[i]),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value <= append_boundary;
    end

    assign entry[i] = value;
  end

endmodule
