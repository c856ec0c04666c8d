// Fill and evict engine

module rcc_fill_evict import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start_valid,
  input  logic [4:0] start_list,
  input  logic [QPN_W-1:0] start_qpn,
  output logic start_room,
  output logic [1:0] check_slice,
  output logic [QPN_W-1:0] check_qpn,
  input  logic check_hazard,
  output logic read_valid,
  output logic [CM_ADDR_W-1:0] read_addr,
  output logic [CM_TAG_W-1:0] read_tag,
  input  logic read_ready,
  input  logic rsp_valid,
  input  logic [CM_TAG_W-1:0] rsp_tag,
  input  logic [127:0] rsp_data,
  output logic [NUM_SLICES-1:0] install_valid,
  input  logic [NUM_SLICES-1:0] install_grant,
  output logic [2:0] install_mshr,
  output logic [QPN_W-1:0] install_qpn,
  output logic [127:0] install_ctx,
  output logic [127:0] install_bnd,
  output logic installed_valid,
  output logic [4:0] installed_list,
  input  logic [NUM_SLICES*MSHR_DEPTH-1:0] list_lock,
  input  logic evict_take,
  input  mem_kind_t evict_kind,
  input  logic [QPN_W-1:0] evict_qpn,
  input  logic [127:0] evict_data,
  output logic [1:0] victim_space,
  output logic write_valid,
  output logic [CM_ADDR_W-1:0] write_addr,
  output logic [127:0] write_data,
  input  logic write_ready,
  input  logic write_ready_next,
  output logic armed_valid,
  output logic [QPN_W-1:0] armed_qpn,
  output logic [TIME_W-1:0] armed_deadline
);

  localparam int STARTS = 8;
  // Twelve slots, because the fills of cold QPs are bound by slots held for the read latency. Each slot owns the
  // tags 2 * slot and 2 * slot + 1, so the slots take tags 0 to 23.
  localparam int SLOTS = 12;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam logic [CM_TAG_W-1:0] FILL_TAGS = CM_TAG_W'(2 * SLOTS);

  logic [4:0] start_fifo_list [STARTS];
  logic [QPN_W-1:0] start_fifo_qpn [STARTS];
  logic [2:0] start_read;
  logic [2:0] start_write;
  logic [3:0] start_count;
  logic start_pop;
  logic [2:0] start_read_next;
  logic clear_checked;

  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_ctx_sent;
  logic [SLOTS-1:0] slot_bnd_sent;
  logic [SLOTS-1:0] slot_ctx_back;
  logic [SLOTS-1:0] slot_bnd_back;
  logic [4:0] slot_list [SLOTS];
  logic [QPN_W-1:0] slot_qpn [SLOTS];
  logic [127:0] slot_ctx [SLOTS];
  logic [127:0] slot_bnd [SLOTS];
  logic free_found;
  logic [SLOT_W-1:0] free_slot;
  logic send_found;
  logic [SLOT_W-1:0] send_slot;
  logic send_bnd;
  logic [SLOT_W-1:0] read_slot;
  logic read_bnd;
  logic read_accept;
  logic [SLOT_W-1:0] ready_slot;
  logic [1:0] ready_slice;
  logic [NUM_SLICES-1:0] ready_offer;
  logic [SLOT_W-1:0] offer_slot;
  logic [1:0] offer_slice;
  logic install_done;
  logic [SET_W-1:0] list_set [NUM_SLICES*MSHR_DEPTH];
  logic [SET_W-1:0] slot_set [SLOTS];
  logic [MSHR_DEPTH-1:0] slot_peers [SLOTS];
  logic [SLOTS-1:0] slot_blocked;
  logic [4:0] new_list;
  logic [SET_W-1:0] new_set;
  logic [1:0] install_slice;
  logic [NUM_SLICES-1:0] holdoff;
  ctx_line_t victim_ctx;

  // queue fill starts
  // Room is registered and leaves three entries for starts already in the miss queue's two list stages.
  assign start_read_next = start_read + 3'(start_pop);

  // keep a copy of the head for the victim write check
  // The head is copied as it will be after this cycle's pop and push, so the inbox compare starts from flops.
  always_ff @(posedge clk) begin
    if (start_valid && (start_write == start_read_next)) begin
      check_slice <= start_list[4:3];
      check_qpn <= start_qpn;
    end else begin
      check_slice <= start_fifo_list[start_read_next][4:3];
      check_qpn <= start_fifo_qpn[start_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_read <= 3'd0;
      start_write <= 3'd0;
      start_count <= 4'd0;
      start_room <= 1'b0;
    end else begin
      if (start_valid) begin
        start_write <= start_write + 3'd1;
      end
      if (start_pop) begin
        start_read <= start_read + 3'd1;
      end
      start_count <= start_count + 4'(start_valid) - 4'(start_pop);
      start_room <= start_count < 4'(STARTS - 3);
    end
  end

  for (genvar i = 0; i < STARTS; i++) begin : g_start
    logic gclk;

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(start_valid && (start_write == 3'(i))),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    logic [4:0] list_entry;
    logic [QPN_W-1:0] qpn_entry;

    always_ff @(posedge gclk) begin
      list_entry <= start_list;
      qpn_entry <= start_qpn;
    end

    assign start_fifo_list[i] = list_entry;
    assign start_fifo_qpn[i] = qpn_entry;
  end

  // find free, unsent and complete slots
  // Send and install the oldest slot first, so that fills of one set take their victims in the order of their misses.
  logic [SLOTS-1:0] slot_older [SLOTS];
  logic [SLOTS-1:0] send_mask;
  logic [SLOTS-1:0] ctx_done;
  logic [SLOTS-1:0] bnd_done;
  logic [SLOTS-1:0] fresh;
  logic [SLOTS-1:0] send_older [SLOTS];
  logic [QPN_W-1:0] send_qpn;
  logic [SLOTS-1:0] ready_mask;
  logic [SLOTS-1:0] offer_peers;
  logic [SLOTS-1:0] ready_pick;
  logic [SLOTS-1:0] ctx_arrive;
  logic [SLOTS-1:0] bnd_arrive;

  always_comb begin
    free_found = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        free_found = 1'b1;
        free_slot = SLOT_W'(i);
      end
    end
  end

  // count the slot started in this cycle as the youngest, so that its first read can be offered in the next cycle
  always_comb begin
    send_found = 1'b0;
    send_slot = '0;
    send_bnd = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      fresh[i] = start_pop && (free_slot == SLOT_W'(i));
      ctx_done[i] = !fresh[i] && (slot_ctx_sent[i] || (read_valid && (read_slot == SLOT_W'(i)) && !read_bnd));
      bnd_done[i] = !fresh[i] && (slot_bnd_sent[i] || (read_valid && (read_slot == SLOT_W'(i)) && read_bnd));
      send_mask[i] = (slot_busy[i] || fresh[i]) && !(ctx_done[i] && bnd_done[i]);
      send_older[i] = fresh[i] ? slot_busy : (slot_older[i] & ~fresh);
      ready_mask[i] = slot_busy[i] && (slot_ctx_back[i] || ctx_arrive[i]) && (slot_bnd_back[i] || bnd_arrive[i])
                   && !slot_blocked[i] && !holdoff[slot_list[i][4:3]];
      offer_peers[i] = slot_list[i][4:3] == offer_slice;
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (send_mask[i] && ((send_mask & send_older[i]) == '0)) begin
        send_found = 1'b1;
        send_slot = SLOT_W'(i);
        send_bnd = ctx_done[i];
      end
    end
  end

  // pick the oldest complete slot
  // Test the older slots of the offered slice apart from the others. An install granted in this cycle takes the
  // offered slice's slots out of the choice, and its grant, which comes late, then only selects between two tests.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready_pick[i] = ready_mask[i] && ((ready_mask & ~offer_peers & slot_older[i]) == '0)
                   && (install_done ? !offer_peers[i] : ((ready_mask & offer_peers & slot_older[i]) == '0));
    end
  end

  // encode the complete slot to offer
  // The busy slots are strictly ordered by age, so at most one bit of ready_pick is set. Its fields are ORed together
  // instead of passing a priority chain, to keep the path from the install grant short.
  always_comb begin
    ready_slot = '0;
    ready_slice = 2'd0;
    ready_offer = '0;
    for (int i = 0; i < SLOTS; i++) begin
      ready_slot = ready_slot | (ready_pick[i] ? SLOT_W'(i) : '0);
      ready_slice = ready_slice | (ready_pick[i] ? slot_list[i][4:3] : 2'd0);
      for (int k = 0; k < NUM_SLICES; k++) begin
        ready_offer[k] = ready_offer[k] || (ready_pick[i] && (slot_list[i][4:3] == 2'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (start_pop && (SLOT_W'(i) == free_slot)) begin
        slot_older[i] <= slot_busy;
      end else if (start_pop) begin
        slot_older[i][free_slot] <= 1'b0;
      end
    end
  end

  // check victim writes before claiming a slot
  // The hazard is looked up one cycle ahead, so a start is taken only when the head did not change meanwhile.
  assign start_pop = clear_checked && free_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_checked <= 1'b0;
    end else begin
      clear_checked <= (start_count != 4'd0) && !check_hazard && !start_pop;
    end
  end

  // hold installs into sets whose ways are all locked
  // The slice takes both beats of an install before it finds that all four ways are locked, and then holds every
  // later beat, including the replays that would unlock a way. An install therefore waits while four lists of its
  // slice and set hold their lock. The lock view lags an install by two cycles, so the next install to that slice
  // waits as long. The offer register takes one of those cycles and the hold below the other.
  // Keep for every slot a mask of the lists of its slice that share its set, updated as lists start.
  assign new_list = start_fifo_list[start_read];
  assign new_set = qpn_set(start_fifo_qpn[start_read]);

  always_ff @(posedge clk) begin
    if (start_pop) begin
      list_set[new_list] <= new_set;
      slot_set[free_slot] <= new_set;
    end
    for (int i = 0; i < SLOTS; i++) begin
      if (start_pop && (SLOT_W'(i) == free_slot)) begin
        for (int m = 0; m < MSHR_DEPTH; m++) begin
          slot_peers[i][m] <= (list_set[{new_list[4:3], 3'(m)}] == new_set) || (3'(m) == new_list[2:0]);
        end
      end else if (start_pop && (slot_list[i][4:3] == new_list[4:3])) begin
        slot_peers[i][new_list[2:0]] <= slot_set[i] == new_set;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [2:0] locked;
      locked = 3'd0;
      for (int m = 0; m < MSHR_DEPTH; m++) begin
        locked = locked + 3'(slot_peers[i][m] && list_lock[{slot_list[i][4:3], 3'(m)}]);
      end
      slot_blocked[i] = locked >= 3'd4;
    end
  end

  assign install_slice = offer_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        holdoff[k] <= install_done && (install_slice == 2'(k));
      end
    end
  end

  // issue line reads from a register
  // The next read is chosen a cycle ahead, counting the read on offer as sent, and stays on offer until the port
  // accepts it. Unsent reads never become older than the one on offer, so the order of the slots is kept.
  assign read_accept = read_valid && read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!read_valid || read_accept) begin
      read_valid <= send_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_valid || read_accept) begin
      read_slot <= send_slot;
      read_bnd <= send_bnd;
      read_addr <= send_bnd ? cm_bnd_addr(send_qpn) : cm_ctx_addr(send_qpn);
    end
  end

  assign send_qpn = fresh[send_slot] ? start_fifo_qpn[start_read] : slot_qpn[send_slot];
  assign read_tag = {read_slot, read_bnd};

  // offer the oldest complete fill from a register
  // The choice is made one cycle ahead and counts a line that arrives in this cycle as back. A choice made in the
  // cycle of an install leaves out the slots of the installed slice, whose hold starts only in the next cycle. The
  // offer to each slice's fill queue is a flop of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_valid <= '0;
      offer_slot <= '0;
      offer_slice <= 2'd0;
    end else begin
      install_valid <= ready_offer;
      offer_slot <= ready_slot;
      offer_slice <= ready_slice;
    end
  end

  assign install_mshr = slot_list[offer_slot][2:0];
  assign install_qpn = slot_qpn[offer_slot];
  assign install_ctx = slot_ctx[offer_slot];
  assign install_bnd = slot_bnd[offer_slot];
  assign install_done = |(install_valid & install_grant);

  // track slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_ctx_sent <= '0;
      slot_bnd_sent <= '0;
      slot_ctx_back <= '0;
      slot_bnd_back <= '0;
      installed_valid <= 1'b0;
    end else begin
      installed_valid <= install_done;
      if (start_pop) begin
        slot_busy[free_slot] <= 1'b1;
        slot_ctx_sent[free_slot] <= 1'b0;
        slot_bnd_sent[free_slot] <= 1'b0;
        slot_ctx_back[free_slot] <= 1'b0;
        slot_bnd_back[free_slot] <= 1'b0;
      end
      if (read_accept) begin
        if (read_bnd) begin
          slot_bnd_sent[read_slot] <= 1'b1;
        end else begin
          slot_ctx_sent[read_slot] <= 1'b1;
        end
      end
      if (rsp_valid && (rsp_tag < FILL_TAGS)) begin
        if (rsp_tag[0]) begin
          slot_bnd_back[rsp_tag[4:1]] <= 1'b1;
        end else begin
          slot_ctx_back[rsp_tag[4:1]] <= 1'b1;
        end
      end
      if (install_done) begin
        slot_busy[offer_slot] <= 1'b0;
      end
    end
    installed_list <= slot_list[offer_slot];
  end

  always_ff @(posedge clk) begin
    if (start_pop) begin
      slot_list[free_slot] <= start_fifo_list[start_read];
      slot_qpn[free_slot] <= start_fifo_qpn[start_read];
    end
  end

  // capture lines behind clock gates
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic ctx_clk;
    logic bnd_clk;

    assign ctx_arrive[i] = rsp_valid && (rsp_tag < FILL_TAGS) && (rsp_tag[4:1] == SLOT_W'(i)) && !rsp_tag[0];
    assign bnd_arrive[i] = rsp_valid && (rsp_tag < FILL_TAGS) && (rsp_tag[4:1] == SLOT_W'(i)) && rsp_tag[0];

    rcc_clock_gate u_ctx_gate (
      .clk(clk),
      .enable(ctx_arrive[i]),
      .test_enable(scan_en),
      .gclk(ctx_clk)
    );

    rcc_clock_gate u_bnd_gate (
      .clk(clk),
      .enable(bnd_arrive[i]),
      .test_enable(scan_en),
      .gclk(bnd_clk)
    );

    logic [127:0] ctx_line;
    logic [127:0] bnd_line;

    always_ff @(posedge ctx_clk) begin
      ctx_line <= rsp_data;
    end

    always_ff @(posedge bnd_clk) begin
      bnd_line <= rsp_data;
    end

    assign slot_ctx[i] = ctx_line;
    assign slot_bnd[i] = bnd_line;
  end

  // write victims back from a queue of two
  // The inbox delivers an evict record from its output register and counts it against the free places reported
  // here, which include the place that the write leaving in this cycle frees, so a delivered record always finds a
  // place. A fill read still follows the victim write of its QP,
  // because the record is in the inbox or in this queue until the write is sent, and victim writes go first at the
  // port.
  localparam int VICTIMS = 2;

  logic [1:0] victim_count;
  logic victim_pop;
  logic [1:0] victim_base;
  logic [1:0] victim_next;
  logic [1:0] victim_free;
  logic [1:0] victim_free_leaving;
  logic victim_bnd [VICTIMS];
  logic [QPN_W-1:0] victim_qpn [VICTIMS];
  logic [127:0] victim_data [VICTIMS];

  assign victim_ctx = ctx_line_t'(evict_data);
  assign victim_pop = (victim_count != 2'd0) && write_ready;
  assign victim_base = victim_count - 2'(victim_pop);
  assign victim_next = victim_base + 2'(evict_take);
  assign victim_free = 2'(VICTIMS) - victim_next;
  assign victim_free_leaving = victim_free + 2'(victim_next != 2'd0);

  // report free places from a flop
  // The victim write is the port's first client, so it is ready exactly when the port may issue, and the port
  // decides that a cycle ahead. The space is therefore known a cycle ahead too, and it leaves from a flop, because
  // the inbox's choice of record waits on it. The port's decision comes late in the cycle, so it only selects
  // between the two counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_count <= 2'd0;
      victim_space <= 2'(VICTIMS);
    end else begin
      victim_count <= victim_next;
      victim_space <= write_ready_next ? victim_free_leaving : victim_free;
    end
  end

  for (genvar i = 0; i < VICTIMS; i++) begin : g_victim
    logic append;
    logic shift;
    logic gclk;

    assign append = evict_take && (victim_base == 2'(i));
    assign shift = victim_pop && (i + 1 < VICTIMS);

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(append || shift),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    logic bnd;
    logic [QPN_W-1:0] qpn;
    logic [127:0] data;

    always_ff @(posedge gclk) begin
      if (append) begin
        bnd <= evict_kind == MR_EVICT_BND;
        qpn <= evict_qpn;
        data <= evict_data;
      end else begin
        bnd <= victim_bnd[i + 1 < VICTIMS ? i + 1 : i];
        qpn <= victim_qpn[i + 1 < VICTIMS ? i + 1 : i];
        data <= victim_data[i + 1 < VICTIMS ? i + 1 : i];
      end
    end

    assign victim_bnd[i] = bnd;
    assign victim_qpn[i] = qpn;
    assign victim_data[i] = data;
  end

  assign write_valid = victim_count != 2'd0;
  assign write_addr = victim_bnd[0] ? cm_bnd_addr(victim_qpn[0]) : cm_ctx_addr(victim_qpn[0]);
  assign write_data = victim_data[0];
  assign armed_valid = evict_take && (evict_kind == MR_EVICT_CTX) && victim_ctx.armed;
  assign armed_qpn = evict_qpn;
  assign armed_deadline = victim_ctx.deadline;

endmodule
