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
  input  logic [NUM_SLICES-1:0] take_stale,
  input  logic [MEM_CREDITS-1:0] take_wait [NUM_SLICES],
  input  logic [MEM_CREDITS-1:0] main_taken [NUM_SLICES],
  output logic [NUM_SLICES-1:0] ready,
  output logic [REFILL_CONTEXTS-1:0] context_reading [NUM_SLICES],
  output logic [REFILL_CONTEXTS-1:0] context_start [NUM_SLICES],
  output logic [QPN_W-1:0] context_qpn [NUM_SLICES][REFILL_CONTEXTS],
  input  logic collector_busy,
  output logic [QPN_W-1:0] lookup_qpn,
  output logic [2:0] lookup_word,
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
  logic [5:0] spilled [CONTEXTS];
  logic [PSN_W-1:0] una [CONTEXTS];
  logic [2:0] wanted [CONTEXTS];
  logic [3:0] step [CONTEXTS];
  logic [TAGS-1:0][3:0] snap_mask;
  logic [TAGS-1:0][127:0] snap_data;
  logic [TAGS-1:0][7:0] snap_ring;
  logic [TAGS-1:0] snap_oldest;
  logic [TAGS-1:0][PSN_W-1:0] snap_una;
  logic [TAGS-1:0][2:0] snap_wanted;
  logic [TAGS-1:0][4:0] snap_skip;
  logic [TAGS-1:0][3:0] snap_acked;
  logic check_valid;
  logic [1:0] check_slot;
  logic [3:0] check_acked;
  logic [CONTEXTS-1:0][127:0] kept;
  logic [2:0] kept_count [CONTEXTS];
  logic [4:0] kept_skip [CONTEXTS];
  logic [CONTEXTS-1:0] stale;
  logic [MEM_CREDITS-1:0] waiting [CONTEXTS];
  logic [CONTEXTS-1:0] start;
  logic [CONTEXTS-1:0] sending;
  logic [2:0] take_wanted [NUM_SLICES];
  logic [3:0] take_last [NUM_SLICES];
  logic [CONTEXTS-1:0] want_read;
  logic pick_found;
  logic [CONTEXT_W-1:0] pick_context;
  logic read_found;
  logic read_found_next;
  logic [CONTEXT_W-1:0] read_context;
  logic [QPN_W-1:0] read_qpn;
  logic accept;
  logic [2:0] read_word;
  logic [7:0] read_ring;
  logic [4:0] read_skip;
  logic [CONTEXTS-1:0] rsp_owner;
  logic [127:0] owner_kept;
  logic rsp_mine;
  logic [TAGS-1:0] tag_busy;
  logic [TAGS-1:0] tag_busy_next;
  logic [CONTEXT_W-1:0] tag_owner [TAGS];
  logic [1:0] tag_free;
  logic [1:0] rsp_slot;
  logic [PSN_W-1:0] rsp_una;
  logic arrive_mine;
  logic [127:0] rsp_word;

  // results of scanning the word that comes back
  logic scan_done;
  logic [127:0] scan_data;
  logic [2:0] scan_count;
  logic [4:0] scan_skip;

  // size each refill and find the word of its newest boundary
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [6:0] span;
      // Return four boundaries whatever the record asked for. The slot count can grow by the beat, and a full ring
      // may have written over the boundaries that the slots take.
      take_wanted[s] = (take_free[s] == 3'd0) ? 3'd0 : 3'd4;
      span = 7'(take_head[s][1:0]) + ((take_spilled[s] > 8'(SPILL_RING)) ? 7'(SPILL_RING) : 7'(take_spilled[s])) - 7'd1;
      take_last[s] = span[5:2];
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

  // report the contexts that still read the ring, for the spills that wait for them
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < PER_SLICE; i++) begin
        context_reading[s][i] = (state[PER_SLICE * s + i] == READ) || (state[PER_SLICE * s + i] == WAIT);
        context_start[s][i] = start[PER_SLICE * s + i];
        context_qpn[s][i] = qpn[PER_SLICE * s + i];
      end
    end
  end

  // pick the next word read a cycle ahead
  // The pick stays until its read is accepted, and the context just accepted is passed over, because its state
  // moves to WAIT only at the next edge. A context in READ leaves it only through its own read, so the registered
  // pick stays valid.
  always_comb begin
    pick_found = 1'b0;
    pick_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      want_read[c] = (state[c] == READ) && (waiting[c] == '0) && !(read_found && (read_context == CONTEXT_W'(c)));
      if (want_read[c]) begin
        pick_found = 1'b1;
        pick_context = CONTEXT_W'(c);
      end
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
      read_word <= head[pick_context][4:2] + step[pick_context][2:0];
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

  // Read only while no spill waits in the collector, because the snapshot taken with the read must hold every
  // earlier spill.
  // The request without the busy term comes from a flop and selects the collector lookup at the top. This is safe
  // because neither engine has a read accepted while the collector is busy.
  assign lookup_qpn = read_qpn;
  assign lookup_word = read_word;
  assign read_valid = read_request && !collector_busy;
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

  // place the lanes of the word read and the one after it in the ring
  always_comb begin
    logic [6:0] position;
    for (int l = 0; l < 8; l++) begin
      position = {1'b0, step[read_context], 2'(l % 4)} + ((l < 4) ? 7'd0 : 7'd4) - 7'(head[read_context][1:0]);
      read_ring[l] = !position[6] && (position[5:0] < spilled[read_context]);
    end
    position = {1'b0, step[read_context], 2'b00} - 7'(head[read_context][1:0]);
    read_skip = position[4:0];
  end

  // hold the collector's lanes of each word in flight by its tag, behind clock gates
  // The reading context's fields are copied with the snapshot, so that the scan selects them by tag rather than
  // by context. They stay fixed while the context waits for its word.
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic snap_clk;

    rcc_clock_gate u_snap_gate (
      .clk(clk),
      .enable(accept && (tag_free == 2'(t))),
      .test_enable(scan_en),
      .gclk(snap_clk)
    );

    logic [3:0] mask;
    logic [127:0] data;
    logic [7:0] ring;
    logic oldest;
    logic [PSN_W-1:0] context_una;
    logic [2:0] context_wanted;
    logic [4:0] skip;
    logic [3:0] acked;

    always_ff @(posedge snap_clk) begin
      mask <= lookup_mask;
      data <= lookup_data;
      ring <= read_ring;
      oldest <= (step[read_context] == 4'd0);
      context_una <= una[read_context];
      context_wanted <= wanted[read_context];
      skip <= read_skip;
    end

    always_ff @(posedge clk) begin
      if (check_valid && (check_slot == 2'(t))) begin
        acked <= check_acked;
      end
    end

    assign snap_mask[t] = mask;
    assign snap_data[t] = data;
    assign snap_ring[t] = ring;
    assign snap_oldest[t] = oldest;
    assign snap_una[t] = context_una;
    assign snap_wanted[t] = context_wanted;
    assign snap_skip[t] = skip;
    assign snap_acked[t] = acked;
  end

  // compare the snapshot lanes with the context's una in the cycle after the read
  // A response reaches the scan three cycles after its read at the earliest, so the flags are always in place.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      check_slot <= tag_free;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      check_acked[l] = psn_before(snap_data[check_slot][l * 32 +: PSN_W], snap_una[check_slot]);
    end
  end

  // scan the ring from its newest word back
  // Boundaries acknowledged when the slice asked are usually the older ones, so reading from the newest word finds
  // the last of them in one or two reads. That boundary goes first in the beat, so that the slice skips it and
  // learns where the next message starts, and the ones before it are counted in beat_skip. The word read before,
  // which is the next one in ring order, is kept for the boundaries after it. Only one context takes a response
  // in a cycle, so the scan is shared.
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

  always_ff @(posedge clk) begin
    if (arrive_mine) begin
      rsp_slot <= rsp_tag[1:0];
      for (int c = 0; c < CONTEXTS; c++) begin
        rsp_owner[c] <= (tag_owner[rsp_tag[1:0]] == CONTEXT_W'(c));
      end
      rsp_una <= snap_una[rsp_tag[1:0]];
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
    rsp_word <= rsp_data;
  end

  // select the kept word of the owner
  always_comb begin
    owner_kept = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rsp_owner[c]) begin
        owner_kept = owner_kept | kept[c];
      end
    end
  end

  always_comb begin
    boundary_t lane [8];
    logic [7:0] in_ring;
    logic [3:0] acked;
    logic found;
    logic [2:0] last;
    logic [2:0] first;
    logic [2:0] limit;
    // lanes 0 to 3 of this word, then 4 to 7 of the word after it
    for (int l = 0; l < 8; l++) begin
      in_ring[l] = snap_ring[rsp_slot][l];
      if (l < 4) begin
        lane[l] = snap_mask[rsp_slot][l] ? snap_data[rsp_slot][l * 32 +: 32] : rsp_word[l * 32 +: 32];
        if (snap_mask[rsp_slot][l]) begin
          acked[l] = in_ring[l] && snap_acked[rsp_slot][l];
        end else begin
          acked[l] = in_ring[l] && psn_before(rsp_word[l * 32 +: PSN_W], rsp_una);
        end
      end else begin
        lane[l] = owner_kept[(l - 4) * 32 +: 32];
      end
    end

    // last acknowledged boundary of this word, and the first boundary of the ring
    found = 1'b0;
    last = 3'd0;
    first = 3'd0;
    for (int l = 0; l < 4; l++) begin
      if (acked[l]) begin
        found = 1'b1;
        last = 3'(l);
      end
    end
    for (int l = 3; l >= 0; l--) begin
      if (in_ring[l]) begin
        first = 3'(l);
      end
    end

    scan_done = found || snap_oldest[rsp_slot];
    scan_data = '0;
    scan_count = 3'd0;
    scan_skip = 5'd0;
    if (found) begin
      // the acknowledged one first, then up to three after it
      limit = (snap_wanted[rsp_slot] == 3'd4) ? 3'd3 : snap_wanted[rsp_slot];
      scan_data[31:0] = lane[last];
      scan_count = 3'd1;
      for (int j = 1; j < 4; j++) begin
        if ((3'(j) <= limit) && (5'(last) + 5'(j) < 5'd8) && in_ring[(last + j) % 8]) begin
          scan_data[j * 32 +: 32] = lane[(last + j) % 8];
          scan_count = scan_count + 3'd1;
        end
      end
      scan_skip = snap_skip[rsp_slot] + 5'(last);
    end else begin
      // nothing acknowledged, so the first ones of the ring
      for (int j = 0; j < 4; j++) begin
        if ((3'(j) < snap_wanted[rsp_slot]) && (5'(first) + 5'(j) < 5'd8) && in_ring[(first + j) % 8]) begin
          scan_data[j * 32 +: 32] = lane[(first + j) % 8];
          scan_count = scan_count + 3'd1;
        end
      end
    end
  end

  // send one beat per slice at a time, the first context first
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
          beat_data[s] = beat_data[s] | kept[c];
          beat_count[s] = beat_count[s] | (stale[c] ? EMPTY_BEAT : kept_count[c]);
          beat_skip[s] = beat_skip[s] | (stale[c] ? 5'd0 : kept_skip[c]);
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
            state_next[c] = (take_stale[S] || (take_wanted[S] == 3'd0) || (take_spilled[S] == 8'd0)) ? SEND : READ;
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
        spilled[c] <= (take_spilled[S] > 8'(SPILL_RING)) ? 6'(SPILL_RING) : take_spilled[S][5:0];
        una[c] <= take_una[S];
        wanted[c] <= take_wanted[S];
        step[c] <= take_last[S];
        kept_count[c] <= 3'd0;
        kept_skip[c] <= 5'd0;
      end
      if (back) begin
        step[c] <= step[c] - 4'd1;
        if (scan_done) begin
          kept_count[c] <= scan_count;
          kept_skip[c] <= scan_skip;
        end
      end
    end

    // hold the word after the one read, then the beat, behind a clock gate
    logic kept_clk;

    rcc_clock_gate u_kept_gate (
      .clk(clk),
      .enable(start[c] || back),
      .test_enable(scan_en),
      .gclk(kept_clk)
    );

    // keep the merged word until the scan is done, then the beat
    always_ff @(posedge kept_clk) begin
      if (start[c]) begin
        kept[c] <= '0;
      end else if (scan_done) begin
        kept[c] <= scan_data;
      end else begin
        for (int l = 0; l < 4; l++) begin
          kept[c][l * 32 +: 32] <= snap_mask[rsp_slot][l] ? snap_data[rsp_slot][l * 32 +: 32] : rsp_word[l * 32 +: 32];
        end
      end
    end
  end

endmodule
