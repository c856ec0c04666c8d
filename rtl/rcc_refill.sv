// Boundary refill from the spill ring

module rcc_refill import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_SLICES-1:0] take,
  input  logic [QPN_W-1:0] take_qpn [NUM_SLICES],
  input  logic [SPILL_IDX_W-1:0] take_head [NUM_SLICES],
  input  logic [7:0] take_spilled [NUM_SLICES],
  input  logic [2:0] take_free [NUM_SLICES],
  input  logic [PSN_W-1:0] take_una [NUM_SLICES],
  input  logic [PSN_W-1:0] take_nxt [NUM_SLICES],
  input  logic [6:0] take_skip [NUM_SLICES],
  input  logic [NUM_SLICES-1:0] take_stale,
  input  logic [MEM_CREDITS-1:0] take_wait [NUM_SLICES],
  input  logic [MEM_CREDITS-1:0] main_taken [NUM_SLICES],
  output logic [NUM_SLICES-1:0] ready,
  output logic [QPN_W-1:0] lookup_qpn,
  output logic [SPILL_WORD_W-1:0] lookup_word,
  input  logic [3:0] lookup_mask,
  input  logic [127:0] lookup_data,
  output logic read_request,
  output logic read_valid,
  output logic [CM_ADDR_W-1:0] read_addr,
  output logic [CM_TAG_W-1:0] read_tag,
  input  logic read_ready,
  input  logic rsp_valid,
  input  logic [CM_TAG_W-1:0] rsp_tag,
  input  logic [127:0] rsp_data,
  input  logic [NUM_SLICES-1:0] evict_arrive,
  input  logic [QPN_W-1:0] evict_qpn [NUM_SLICES],
  output logic [NUM_SLICES-1:0] beat_valid,
  input  logic [NUM_SLICES-1:0] beat_grant,
  output logic [2:0] beat_count [NUM_SLICES],
  output logic [4:0] beat_skip [NUM_SLICES],
  output logic [QPN_W-1:0] beat_qpn [NUM_SLICES],
  output logic [127:0] beat_data [NUM_SLICES]
);

  // Each slice has five contexts, and each context has at most one word read in flight. The reads share the four
  // tags 24 to 27, and a table keeps the context of each tag in flight.
  localparam int PER_SLICE = REFILL_CONTEXTS;
  localparam int CONTEXTS = PER_SLICE * NUM_SLICES;
  localparam int CONTEXT_W = $clog2(CONTEXTS);
  localparam int TAGS = 4;
  localparam logic [CM_TAG_W-1:0] TAG_BASE = 5'd24;

  // beat layout: slot 0 whole with its step from the entry before it, slots 1 to 3 as {wqe, step}
  localparam int BEAT_W = 120;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    READ = 2'd1,
    WAIT = 2'd2,
    SEND = 2'd3
  } state_t;

  state_t state [CONTEXTS];
  state_t state_next [CONTEXTS];
  logic [NUM_SLICES-1:0] idle_found;
  logic [NUM_SLICES-1:0] send_found;
  logic [CONTEXTS-1:0] send_pick;
  logic [CONTEXTS-1:0] send_pick_next;
  logic [QPN_W-1:0] qpn [CONTEXTS];
  logic [SPILL_IDX_W-1:0] head [CONTEXTS];
  logic [6:0] span [CONTEXTS];
  logic [PSN_W-1:0] una [CONTEXTS];
  logic [PSN_W-1:0] nxt [CONTEXTS];
  logic [2:0] wanted [CONTEXTS];
  logic [4:0] step [CONTEXTS];
  logic [4:0] words [CONTEXTS];
  logic [6:0] skip_base [CONTEXTS];
  logic [CONTEXTS-1:0][BEAT_W-1:0] kept;
  logic [2:0] kept_count [CONTEXTS];
  logic [6:0] kept_skip [CONTEXTS];
  logic [15:0] kept_prev [CONTEXTS];
  logic [CONTEXTS-1:0] stale;
  logic [MEM_CREDITS-1:0] waiting [CONTEXTS];
  logic [CONTEXTS-1:0] start;
  logic [CONTEXTS-1:0] sending;
  logic [6:0] take_span [NUM_SLICES];
  logic [4:0] take_words [NUM_SLICES];
  logic [CONTEXTS-1:0] want_read;
  logic pick_found;
  logic [CONTEXT_W-1:0] pick_context;
  logic later_found;
  logic [CONTEXT_W-1:0] later_context;
  logic read_found;
  logic read_found_next;
  logic [CONTEXT_W-1:0] read_context;
  logic [QPN_W-1:0] read_qpn;
  logic accept;
  logic [SPILL_WORD_W-1:0] read_word;
  logic [3:0] read_in_ring;
  logic [7:0] read_first;
  logic [7:0] read_after;
  logic read_last;
  logic [TAGS-1:0][3:0] snap_mask;
  logic [TAGS-1:0][127:0] snap_data;
  logic [TAGS-1:0][3:0] snap_in_ring;
  logic [TAGS-1:0][7:0] snap_after;
  logic [TAGS-1:0] snap_last;
  logic [TAGS-1:0][PSN_W-1:0] snap_una;
  logic [TAGS-1:0][PSN_W-1:0] snap_nxt;
  logic [TAGS-1:0][3:0] snap_passed;
  logic snap_valid;
  logic [1:0] snap_slot;
  logic check_valid;
  logic [1:0] check_slot;
  logic [3:0] check_passed;
  logic [CONTEXTS-1:0] rsp_owner;
  logic rsp_mine;
  logic [TAGS-1:0] tag_busy;
  logic [TAGS-1:0] tag_busy_next;
  logic [CONTEXT_W-1:0] tag_owner [TAGS];
  logic [1:0] tag_free;
  logic [1:0] rsp_slot;
  logic arrive_mine;
  logic [1:0] arrive_slot;
  logic [CONTEXTS-1:0] arrive_owner;
  logic [127:0] arrive_word;
  logic [3:0] arrive_passed;
  logic [2:0] arrive_count;
  logic [2:0] arrive_wanted;
  logic [15:0] arrive_prev;
  logic [127:0] rsp_word;
  logic [3:0] rsp_passed;
  logic [3:0] rsp_in_ring;
  logic [7:0] rsp_after;
  logic rsp_last;
  logic [2:0] rsp_count;
  logic [2:0] rsp_wanted;
  logic [15:0] rsp_prev;

  // results of scanning the word that comes back
  logic scan_done;
  logic [BEAT_W-1:0] scan_beat;
  logic [2:0] scan_count;
  logic [6:0] scan_skip;
  logic [15:0] scan_prev;

  // size each refill: the positions to look at and the words that hold them, the last one possibly the head's
  // word again
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      take_span[s] = (take_spilled[s] > 8'(SPILL_RING)) ? 7'(SPILL_RING) : take_spilled[s][6:0];
      take_words[s] = 5'((8'(take_head[s][1:0]) + 8'(take_span[s]) + 8'd3) >> 2);
    end
  end

  // start a job in a free context of its slice
  assign ready = idle_found;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic taken;
      taken = 1'b0;
      for (int i = 0; i < PER_SLICE; i++) begin
        start[PER_SLICE * s + i] = take[s] && !taken && (state[PER_SLICE * s + i] == IDLE);
        taken = taken || (state[PER_SLICE * s + i] == IDLE);
      end
    end
  end

  // pick the next word read a cycle ahead
  // The pick stays until its read is accepted, and the context just accepted is passed over, because its state
  // moves to WAIT only at the next edge. A context in READ leaves it only through its own read, so the registered
  // pick stays valid. Contexts take turns from the one after the last pick, so that busy low contexts cannot keep
  // all four tags lent while the contexts of other slices wait.
  always_comb begin
    pick_found = 1'b0;
    pick_context = '0;
    later_found = 1'b0;
    later_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      want_read[c] = (state[c] == READ) && (waiting[c] == '0) && !(read_found && (read_context == CONTEXT_W'(c)));
      if (want_read[c]) begin
        pick_found = 1'b1;
        pick_context = CONTEXT_W'(c);
      end
      if (want_read[c] && (CONTEXT_W'(c) > read_context)) begin
        later_found = 1'b1;
        later_context = CONTEXT_W'(c);
      end
    end
    if (later_found) begin
      pick_context = later_context;
    end
  end

  assign read_found_next = (!read_found || accept) ? pick_found : read_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_found <= 1'b0;
    end else begin
      read_found <= read_found_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_found || accept) begin
      read_context <= pick_context;
      read_qpn <= qpn[pick_context];
      read_word <= head[pick_context][SPILL_IDX_W-1:2] + step[pick_context][SPILL_WORD_W-1:0];
    end
  end

  always_comb begin
    tag_free = 2'd0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        tag_free = 2'(t);
      end
    end
  end

  // The request comes from a flop and selects the collector lookup at the top.
  assign lookup_qpn = read_qpn;
  assign lookup_word = read_word;
  assign read_valid = read_request;
  assign read_addr = cm_spill_addr(read_qpn, read_word);
  assign read_tag = TAG_BASE + CM_TAG_W'(tag_free);
  assign accept = read_valid && read_ready;

  // lend a tag to each read and take it back once its response is scanned
  always_comb begin
    tag_busy_next = tag_busy;
    for (int t = 0; t < TAGS; t++) begin
      if (accept && (tag_free == 2'(t))) begin
        tag_busy_next[t] = 1'b1;
      end else if (rsp_mine && (rsp_slot == 2'(t))) begin
        tag_busy_next[t] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_busy <= '0;
      read_request <= 1'b0;
    end else begin
      tag_busy <= tag_busy_next;
      read_request <= read_found_next && !(&tag_busy_next);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag_owner[tag_free] <= read_context;
    end
  end

  // place the lanes of the word read in the ring
  // Lane l of the word is position 4 * step + l - head[1:0] from where the read starts, which is the record's skip
  // count after spill_head. The skip count of the beat becomes the position after a lane that the scan skips.
  always_comb begin
    logic [7:0] position;
    read_first = {1'b0, step[read_context], 2'b00} - 8'(head[read_context][1:0]);
    read_after = read_first + 8'(skip_base[read_context]) + 8'd1;
    for (int l = 0; l < 4; l++) begin
      position = read_first + 8'(l);
      read_in_ring[l] = !position[7] && (position[6:0] < span[read_context]);
    end
    read_last = (step[read_context] + 5'd1) == words[read_context];
  end

  // hold the collector's lanes of each word in flight by its tag, behind clock gates
  // The reading context's fields are copied by tag, so that the scan selects them by tag rather than by context.
  // They stay fixed while the context waits for its word. The free tag's field gate opens on every request,
  // because the grant comes through the port's arbitration. A tag that is not lent is never read, so a request
  // that waits only loads it again. The collector gives the lanes of an accepted read in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else begin
      snap_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      snap_slot <= tag_free;
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic field_clk;
    logic snap_clk;

    rcc_clock_gate u_field_gate (
      .clk(clk),
      .enable(read_request && (tag_free == 2'(t))),
      .test_enable(scan_en),
      .gclk(field_clk)
    );

    rcc_clock_gate u_snap_gate (
      .clk(clk),
      .enable(snap_valid && (snap_slot == 2'(t))),
      .test_enable(scan_en),
      .gclk(snap_clk)
    );

    logic [3:0] mask;
    logic [127:0] data;
    logic [3:0] in_ring;
    logic [7:0] after;
    logic last;
    logic [PSN_W-1:0] context_una;
    logic [PSN_W-1:0] context_nxt;
    logic [3:0] passed;

    always_ff @(posedge snap_clk) begin
      mask <= lookup_mask;
      data <= lookup_data;
    end

    always_ff @(posedge field_clk) begin
      in_ring <= read_in_ring;
      after <= read_after;
      last <= read_last;
      context_una <= una[read_context];
      context_nxt <= nxt[read_context];
    end

    always_ff @(posedge clk) begin
      if (check_valid && (check_slot == 2'(t))) begin
        passed <= check_passed;
      end
    end

    assign snap_mask[t] = mask;
    assign snap_data[t] = data;
    assign snap_in_ring[t] = in_ring;
    assign snap_after[t] = after;
    assign snap_last[t] = last;
    assign snap_una[t] = context_una;
    assign snap_nxt[t] = context_nxt;
    assign snap_passed[t] = passed;
  end

  // A lane is passed when its boundary was acknowledged when the record was made (end before the record's
  // snd_una), or when a later spill has taken its place (end not before the record's snd_nxt).
  function automatic logic lane_passed(input logic [PSN_W-1:0] end_psn, input logic [PSN_W-1:0] una_psn,
                                       input logic [PSN_W-1:0] nxt_psn);
    return psn_before(end_psn, una_psn) || !psn_before(end_psn, nxt_psn);
  endfunction

  // compare the snapshot lanes two cycles after the read
  // A response reaches this engine three cycles after its read is accepted at the earliest, because the request
  // and response pin registers and DMA's own register lie in between, so the flags are always in place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= snap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_valid) begin
      check_slot <= snap_slot;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      check_passed[l] = lane_passed(snap_data[check_slot][l * 32 +: PSN_W], snap_una[check_slot],
                                    snap_nxt[check_slot]);
    end
  end

  // Register each response of a refill tag here before the scan, because the port's pin register is at the east
  // edge and the scan is deep. The tag and its snapshot stay lent until the scan. The owning context is decoded
  // one-hot here, so that the scan and the context updates take no decode.
  assign arrive_mine = rsp_valid && (rsp_tag >= TAG_BASE) && (rsp_tag < TAG_BASE + CM_TAG_W'(TAGS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_mine <= 1'b0;
    end else begin
      rsp_mine <= arrive_mine;
    end
  end

  // select the snapshot and the owner's fields on arrival
  // The tag stays lent and its context waits until the scan, so neither its snapshot nor the context's count,
  // wanted number and last end can change in between. Taking them here, with the merged lanes and their flags,
  // starts the scan from flops.
  always_comb begin
    arrive_slot = rsp_tag[1:0];
    arrive_count = '0;
    arrive_wanted = '0;
    arrive_prev = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      arrive_owner[c] = tag_owner[arrive_slot] == CONTEXT_W'(c);
      if (arrive_owner[c]) begin
        arrive_count = arrive_count | kept_count[c];
        arrive_wanted = arrive_wanted | wanted[c];
        arrive_prev = arrive_prev | kept_prev[c];
      end
    end
    for (int l = 0; l < 4; l++) begin
      arrive_word[l * 32 +: 32] = snap_mask[arrive_slot][l] ? snap_data[arrive_slot][l * 32 +: 32]
                                                            : rsp_data[l * 32 +: 32];
      arrive_passed[l] = snap_mask[arrive_slot][l] ? snap_passed[arrive_slot][l]
                                                   : lane_passed(rsp_data[l * 32 +: PSN_W], snap_una[arrive_slot],
                                                                 snap_nxt[arrive_slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_mine) begin
      rsp_slot <= arrive_slot;
      rsp_owner <= arrive_owner;
    end
  end

  logic rsp_clk;

  rcc_clock_gate u_rsp_gate (
    .clk(clk),
    .enable(arrive_mine),
    .test_enable(scan_en),
    .gclk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_word <= arrive_word;
    rsp_passed <= arrive_passed;
    rsp_in_ring <= snap_in_ring[arrive_slot];
    rsp_after <= snap_after[arrive_slot];
    rsp_last <= snap_last[arrive_slot];
    rsp_count <= arrive_count;
    rsp_wanted <= arrive_wanted;
    rsp_prev <= arrive_prev;
  end

  // scan the word in ring order
  // Every lane passed resets the beat: the skip count moves past it, and the boundaries after it are taken up to
  // the wanted number. Boundaries acknowledged before the record are the older ones, and a later spill takes only
  // places whose entry and the next one are acknowledged, so a lane passed after a kept one means that those are
  // acknowledged too. Only one context takes a response in a cycle, so the scan is shared.
  always_comb begin
    boundary_t lane [4];
    logic [15:0] steps [4];
    logic [3:0] in_ring;
    logic [3:0] passed;
    logic [BEAT_W-1:0] owner_beat;
    logic [6:0] owner_skip;
    logic skip_found;
    logic [1:0] skip_lane;
    logic [2:0] base;
    logic [2:0] count;
    logic [2:0] taken;
    logic [2:0] first;

    owner_beat = '0;
    owner_skip = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rsp_owner[c]) begin
        owner_beat = owner_beat | kept[c];
        owner_skip = owner_skip | kept_skip[c];
      end
    end

    // find the last lane passed
    in_ring = rsp_in_ring;
    skip_found = 1'b0;
    skip_lane = 2'd0;
    for (int l = 0; l < 4; l++) begin
      lane[l] = rsp_word[l * 32 +: 32];
      passed[l] = rsp_passed[l];
      steps[l] = lane[l].end_psn[15:0] - ((l == 0) ? rsp_prev : lane[(l + 3) % 4].end_psn[15:0]) - 16'd1;
      if (in_ring[l] && passed[l]) begin
        skip_found = 1'b1;
        skip_lane = 2'(l);
      end
    end

    // take the lanes after it, or all lanes of the word when none is passed
    base = skip_found ? 3'd0 : rsp_count;
    first = skip_found ? 3'(skip_lane) + 3'd1 : 3'd0;
    scan_beat = owner_beat;
    scan_skip = skip_found ? 7'(rsp_after) + 7'(skip_lane) : owner_skip;
    if (skip_found) begin
      scan_beat[31:0] = {8'd0, lane[skip_lane].end_psn + 1'b1};
      scan_beat[47:32] = '0;
    end
    taken = 3'd0;
    for (int l = 0; l < 4; l++) begin
      if (3'(l) >= first && in_ring[l] && (base + taken) < rsp_wanted) begin
        if (base + taken == 3'd0) begin
          scan_beat[31:0] = lane[l];
          scan_beat[47:32] = steps[l];
        end else begin
          for (int s = 1; s < 4; s++) begin
            if (base + taken == 3'(s)) begin
              scan_beat[48 + 24 * (s - 1) +: 24] = {lane[l].wqe, steps[l]};
            end
          end
        end
        taken = taken + 3'd1;
      end
    end
    count = base + taken;
    scan_count = count;
    scan_prev = lane[3].end_psn[15:0];
    scan_done = (count == rsp_wanted) || rsp_last;
  end

  // send one beat per slice at a time, the first context first
  // The skip count's bits 4:0 go with the beat and bits 6:5 in its data bits 121:120.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      beat_valid[s] = send_found[s];
      beat_qpn[s] = '0;
      beat_data[s] = '0;
      beat_count[s] = 3'd0;
      beat_skip[s] = 5'd0;
      for (int i = 0; i < PER_SLICE; i++) begin
        int c;
        c = PER_SLICE * s + i;
        sending[c] = send_pick[c] && beat_grant[s];
        if (send_pick[c]) begin
          beat_qpn[s] = beat_qpn[s] | qpn[c];
          beat_data[s] = beat_data[s] | {6'd0, kept_skip[c][6:5], kept[c]};
          beat_count[s] = beat_count[s] | (stale[c] ? EMPTY_BEAT : kept_count[c]);
          beat_skip[s] = beat_skip[s] | kept_skip[c][4:0];
        end
      end
    end
  end

  // note free and sending contexts a cycle ahead
  // The ready toward the inbox and the beat valid toward the fill queue come straight from flops, so the
  // context states stay off the paths through the inbox take and the fill queue grants. The first sending
  // context of each slice is kept one-hot beside them, so that the beat fields need no state decode.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic taken;
      taken = 1'b0;
      for (int i = 0; i < PER_SLICE; i++) begin
        send_pick_next[PER_SLICE * s + i] = !taken && (state_next[PER_SLICE * s + i] == SEND);
        taken = taken || (state_next[PER_SLICE * s + i] == SEND);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_found <= '1;
      send_found <= '0;
      send_pick <= '0;
    end else begin
      send_pick <= send_pick_next;
      for (int s = 0; s < NUM_SLICES; s++) begin
        idle_found[s] <= 1'b0;
        send_found[s] <= 1'b0;
        for (int i = 0; i < PER_SLICE; i++) begin
          if (state_next[PER_SLICE * s + i] == IDLE) begin
            idle_found[s] <= 1'b1;
          end
          if (state_next[PER_SLICE * s + i] == SEND) begin
            send_found[s] <= 1'b1;
          end
        end
      end
    end
  end

  // run the contexts
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    localparam int S = c / PER_SLICE;
    logic back;

    assign back = rsp_mine && rsp_owner[c] && (state[c] == WAIT);

    always_comb begin
      state_next[c] = state[c];
      case (state[c])
        IDLE: begin
          if (start[c]) begin
            state_next[c] = (take_stale[S] || (take_free[S] == 3'd0) || (take_spilled[S] == 8'd0)) ? SEND : READ;
          end
        end
        READ: begin
          if (accept && (read_context == CONTEXT_W'(c))) begin
            state_next[c] = WAIT;
          end
        end
        WAIT: begin
          if (back) begin
            state_next[c] = scan_done ? SEND : READ;
          end
        end
        default: begin
          if (sending[c]) begin
            state_next[c] = IDLE;
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[c] <= IDLE;
      end else begin
        state[c] <= state_next[c];
      end
    end

    // wait for records that arrived before the job
    always_ff @(posedge clk) begin
      if (start[c]) begin
        waiting[c] <= take_wait[S];
      end else begin
        waiting[c] <= waiting[c] & ~main_taken[S];
      end
    end

    // empty the beat once the QP's eviction has arrived
    // The beat still goes out with no boundaries, because the slice counts every refill it has open until a
    // beat comes back.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale[c] <= 1'b0;
      end else if (start[c]) begin
        stale[c] <= take_stale[S];
      end else if (evict_arrive[S] && (evict_qpn[S] == qpn[c]) && (state[c] != IDLE)) begin
        stale[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (start[c]) begin
        qpn[c] <= take_qpn[S];
        head[c] <= take_head[S];
        span[c] <= take_span[S];
        una[c] <= take_una[S];
        nxt[c] <= take_nxt[S];
        wanted[c] <= (take_free[S] > 3'd4) ? 3'd4 : take_free[S];
        words[c] <= take_words[S];
        step[c] <= '0;
        kept_count[c] <= 3'd0;
        kept_skip[c] <= take_skip[S];
        skip_base[c] <= take_skip[S];
      end
      if (back) begin
        step[c] <= step[c] + 5'd1;
        kept_count[c] <= scan_count;
        kept_skip[c] <= scan_skip;
        kept_prev[c] <= scan_prev;
      end
    end

    // hold the beat behind a clock gate
    logic kept_clk;

    rcc_clock_gate u_kept_gate (
      .clk(clk),
      .enable(start[c] || back),
      .test_enable(scan_en),
      .gclk(kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      if (start[c]) begin
        kept[c] <= '0;
      end else begin
        kept[c] <= scan_beat;
      end
    end
  end

endmodule
