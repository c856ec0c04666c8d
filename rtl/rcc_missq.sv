// Miss queue with per-fill replay lists

module rcc_missq import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_SLICES-1:0] miss_valid,
  input  logic [NUM_SLICES-1:0] miss_first,
  input  logic [2:0] miss_mshr [NUM_SLICES],
  input  logic [63:0] miss_data [NUM_SLICES],
  output logic [NUM_SLICES-1:0] miss_credit,
  output logic start_valid,
  output logic [4:0] start_list,
  output logic [QPN_W-1:0] start_qpn,
  input  logic start_room,
  input  logic installed_valid,
  input  logic [4:0] installed_list,
  input  logic [NUM_SLICES-1:0] replay_room,
  output logic [NUM_SLICES-1:0] replay_reserve,
  output logic [NUM_SLICES-1:0] replay_cancel,
  output logic replay_valid,
  output logic [1:0] replay_slice,
  output logic [2:0] replay_mshr,
  output logic [63:0] replay_event,
  output logic [7:0] free_entries,
  input  logic [NUM_SLICES-1:0] unlock_valid,
  input  logic [2:0] unlock_mshr [NUM_SLICES],
  output logic [NUM_SLICES*MSHR_DEPTH-1:0] list_lock,
  input  logic mbist_en,
  input  logic mbist_ce,
  input  logic mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic mbist_wbit,
  input  logic mbist_cmp,
  input  logic mbist_ebit,
  output logic mbist_fail
);

  localparam int ENTRIES = 128;
  localparam int LISTS = NUM_SLICES * MSHR_DEPTH;

  // Leave the event's reserved bits 60:56 out of the entries. The slice drives them as 0, and the queue writes 0
  // in their place.
  typedef struct packed {
    logic first;
    logic [2:0] mshr;
    logic [2:0] event_op;
    logic [55:0] event_body;
  } record_t;

  record_t inbox [NUM_SLICES][MISS_CREDITS];
  logic [1:0] inbox_read [NUM_SLICES];
  logic [1:0] inbox_write [NUM_SLICES];
  logic [2:0] inbox_held [NUM_SLICES];
  logic [2:0] inbox_held_next [NUM_SLICES];
  logic [1:0] inbox_turn_next;
  logic pop_found_next;
  logic [1:0] pop_slice_next;
  logic [4:0] inbox_total;
  logic [1:0] inbox_turn;
  logic [1:0] pop_slice;
  logic pop_found;
  logic pop;
  record_t head_record;
  logic [4:0] pop_list;

  logic [6:0] next_entry [ENTRIES];
  logic link_write;
  logic [6:0] link_address;
  logic [6:0] link_data;
  logic [6:0] link_read_address;
  logic [6:0] link_stored;
  logic [6:0] link_read;
  logic link_pending;
  logic [6:0] link_pending_address;
  logic [6:0] link_pending_data;
  logic [7:0] fresh;
  logic fresh_left;
  logic [6:0] free_top;
  logic [7:0] free_count;
  logic [6:0] alloc_entry;
  logic pop_busy;

  logic append_valid;
  logic append_first;
  logic [4:0] append_list;
  logic [QPN_W-1:0] append_qpn;

  logic [6:0] list_head [LISTS];
  logic [6:0] list_tail [LISTS];
  logic [LISTS-1:0] list_busy;
  logic [LISTS-1:0] list_installed;
  logic [LISTS-1:0] eligible;
  logic [NUM_SLICES-1:0] unlock_seen;
  logic [2:0] unlock_seen_mshr [NUM_SLICES];

  logic [1:0] slice_turn;
  logic [2:0] mshr_turn [NUM_SLICES];
  logic [2:0] slice_mshr [NUM_SLICES];
  logic [NUM_SLICES-1:0] slice_eligible;
  logic [1:0] slice_rank [NUM_SLICES];
  logic [NUM_SLICES-1:0] slice_ahead [NUM_SLICES];
  logic [NUM_SLICES-1:0] slice_pick;
  logic pick_valid;
  logic [1:0] pick_slice;
  logic [2:0] pick_mshr;
  logic select_valid;
  logic [4:0] select_list;
  logic replay_pop;
  logic [6:0] replay_entry;
  logic single;
  logic read_valid;
  logic [4:0] read_list;
  logic [63:0] ram_data;

  // pick a slice to drain
  // Choose from the next state of the inbox counts and turn, one cycle ahead, to keep the round robin off the
  // list and link updates that the pop drives. The choice is the same as one made from the current state.
  always_comb begin
    int index;
    for (int s = 0; s < NUM_SLICES; s++) begin
      inbox_held_next[s] = inbox_held[s] + 3'(miss_valid[s]) - 3'(pop && (pop_slice == 2'(s)));
    end
    inbox_turn_next = pop ? pop_slice : inbox_turn;
    pop_found_next = 1'b0;
    pop_slice_next = inbox_turn_next;
    for (int i = 1; i <= NUM_SLICES; i++) begin
      index = (int'(inbox_turn_next) + i) % NUM_SLICES;
      if (!pop_found_next && (inbox_held_next[index] != 3'd0)) begin
        pop_slice_next = 2'(index);
        pop_found_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_found <= 1'b0;
      pop_slice <= 2'd0;
    end else begin
      pop_found <= pop_found_next;
      pop_slice <= pop_slice_next;
    end
  end

  assign head_record = inbox[pop_slice][inbox_read[pop_slice]];
  assign pop_list = {pop_slice, head_record.mshr};

  // allocate an entry
  // Reuse the entry that a replay frees in the same cycle, then fresh entries, then the free stack. At most one
  // pointer write and one pointer read happen in a cycle, so the pointer array needs a single port of each.
  assign fresh_left = !fresh[7];
  assign alloc_entry = replay_pop ? replay_entry : (fresh_left ? fresh[6:0] : free_top);
  assign pop = pop_found && start_room && (replay_pop || fresh_left || (free_count != 8'd0));

  // queue records per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        inbox_read[s] <= 2'd0;
        inbox_write[s] <= 2'd0;
        inbox_held[s] <= 3'd0;
        miss_credit[s] <= 1'b0;
      end else begin
        if (miss_valid[s]) begin
          inbox_write[s] <= inbox_write[s] + 2'd1;
        end
        if (pop && (pop_slice == 2'(s))) begin
          inbox_read[s] <= inbox_read[s] + 2'd1;
        end
        inbox_held[s] <= inbox_held_next[s];
        miss_credit[s] <= pop && (pop_slice == 2'(s));
      end
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_inbox
    for (genvar e = 0; e < MISS_CREDITS; e++) begin : g_entry
      logic gclk;
      record_t entry;

      rcc_clock_gate u_gate (
        .clk(clk),
        .enable(miss_valid[s] && (inbox_write[s] == 2'(e))),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        entry <= '{first: miss_first[s], mshr: miss_mshr[s], event_op: miss_data[s][63:61],
                   event_body: miss_data[s][55:0]};
      end

      assign inbox[s][e] = entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbox_turn <= 2'd0;
    end else begin
      inbox_turn <= inbox_turn_next;
    end
  end

  always_comb begin
    inbox_total = 5'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      inbox_total = inbox_total + 5'(inbox_held[s]);
    end
  end

  // start fills on first records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      append_valid <= pop;
      start_valid <= append_valid && append_first;
    end
    if (pop) begin
      append_first <= head_record.first;
      append_list <= pop_list;
      append_qpn <= head_record.event_body[47:24];
    end
    start_list <= append_list;
    start_qpn <= append_qpn;
  end

  // choose list to replay
  // Pick the next MSHR of every slice from the list flags alone, and then the slice. The fill queues' room comes
  // late in the cycle, so it only takes part in the choice of slice.
  always_comb begin
    logic found;
    int index;
    for (int l = 0; l < LISTS; l++) begin
      eligible[l] = list_installed[l] && list_busy[l];
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      found = 1'b0;
      slice_mshr[s] = mshr_turn[s];
      for (int i = 1; i <= 8; i++) begin
        index = (int'(mshr_turn[s]) + i) % 8;
        if (!found && eligible[s * 8 + index]) begin
          slice_mshr[s] = 3'(index);
          found = 1'b1;
        end
      end
      slice_eligible[s] = replay_room[s] && (eligible[s * 8 +: 8] != 8'd0);
    end
  end

  // pick the first eligible slice after the turn
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_rank[s] = 2'(s) - slice_turn - 2'd1;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int j = 0; j < NUM_SLICES; j++) begin
        slice_ahead[s][j] = slice_rank[j] < slice_rank[s];
      end
      slice_pick[s] = slice_eligible[s] && ((slice_eligible & slice_ahead[s]) == '0);
    end
    pick_valid = slice_eligible != '0;
    pick_slice = 2'd0;
    pick_mshr = 3'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      pick_slice = pick_slice | (slice_pick[s] ? 2'(s) : 2'd0);
      pick_mshr = pick_mshr | (slice_pick[s] ? slice_mshr[s] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      slice_turn <= 2'd0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        mshr_turn[s] <= 3'd0;
      end
    end else begin
      select_valid <= pick_valid;
      if (pick_valid) begin
        slice_turn <= pick_slice;
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (slice_pick[s]) begin
          mshr_turn[s] <= slice_mshr[s];
        end
      end
    end
    select_list <= {pick_slice, pick_mshr};
  end

  assign replay_reserve = slice_pick;

  // pop list head, second replay stage
  // Drop the second of two back-to-back picks when its list has emptied meanwhile, and return the reserved slot.
  assign replay_pop = select_valid && list_busy[select_list];
  assign replay_entry = list_head[select_list];
  assign single = list_head[select_list] == list_tail[select_list];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      replay_cancel[s] = select_valid && !list_busy[select_list] && (select_list[4:3] == 2'(s));
    end
  end

  // update lists
  // A list that the replay empties in this cycle takes the new record as a fresh head.
  assign pop_busy = list_busy[pop_list] && !(replay_pop && single && (select_list == pop_list));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_busy <= '0;
      list_installed <= '0;
    end else begin
      if (replay_pop && single) begin
        list_busy[select_list] <= 1'b0;
      end
      if (pop) begin
        list_busy[pop_list] <= 1'b1;
        if (head_record.first) begin
          list_installed[pop_list] <= 1'b0;
        end
      end
      if (installed_valid) begin
        list_installed[installed_list] <= 1'b1;
      end
    end
  end

  for (genvar l = 0; l < LISTS; l++) begin : g_list
    logic head_clk;
    logic tail_clk;
    logic head_load;
    logic head_new;
    logic [6:0] head;
    logic [6:0] tail;

    assign head_new = pop && !pop_busy && (pop_list == 5'(l));
    assign head_load = head_new || (replay_pop && !single && (select_list == 5'(l)));

    rcc_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_en),
      .gclk(head_clk)
    );

    rcc_clock_gate u_tail_gate (
      .clk(clk),
      .enable(pop && (pop_list == 5'(l))),
      .test_enable(scan_en),
      .gclk(tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_new ? alloc_entry : link_read;
    end

    always_ff @(posedge tail_clk) begin
      tail <= alloc_entry;
    end

    assign list_head[l] = head;
    assign list_tail[l] = tail;
  end

  // link entries and keep the free stack
  // Read and write the pointer array through one port each, with an address chosen first.
  assign link_write = (pop && pop_busy) || (!pop && replay_pop);
  assign link_address = pop ? list_tail[pop_list] : replay_entry;
  assign link_data = pop ? alloc_entry : free_top;
  assign link_read_address = replay_pop ? replay_entry : free_top;

  // Write each pointer in the cycle after it is chosen, so that the 128 entry gates take their enables from flops.
  // A read of the entry still on its way takes the registered pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= link_write;
    end
    link_pending_address <= link_address;
    link_pending_data <= link_data;
  end

  assign link_stored = next_entry[link_read_address];
  assign link_read = (link_pending && (link_pending_address == link_read_address)) ? link_pending_data : link_stored;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_link
    logic gclk;
    logic [6:0] link;

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(link_pending && (link_pending_address == 7'(i))),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      link <= link_pending_data;
    end

    assign next_entry[i] = link;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 8'd0;
      free_count <= 8'd0;
    end else begin
      if (pop && !replay_pop && fresh_left) begin
        fresh <= fresh + 8'd1;
      end
      if (pop && !replay_pop && !fresh_left) begin
        free_count <= free_count - 8'd1;
      end else if (!pop && replay_pop) begin
        free_count <= free_count + 8'd1;
      end
    end
    if (pop && !replay_pop && !fresh_left) begin
      free_top <= link_read;
    end else if (!pop && replay_pop) begin
      free_top <= replay_entry;
    end
  end

  // report free space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 8'd0;
    end else begin
      free_entries <= 8'(ENTRIES) - fresh + free_count - 8'(inbox_total);
    end
  end

  // store parked events
  rcc_sram_rf_128x64 u_missq_ram (
    .clk(clk),
    .ren(replay_pop),
    .raddr(replay_entry),
    .rdata(ram_data),
    .wen(pop),
    .waddr(alloc_entry),
    .wdata({head_record.event_op, 5'd0, head_record.event_body}),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(mbist_fail)
  );

  // hand replay beat over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= replay_pop;
    end
    read_list <= select_list;
  end

  assign replay_valid = read_valid;
  assign replay_slice = read_list[4:3];
  assign replay_mshr = read_list[2:0];
  assign replay_event = ram_data;

  // register the slices' lock releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlock_seen <= '0;
    end else begin
      unlock_seen <= unlock_valid;
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      unlock_seen_mshr[s] <= unlock_mshr[s];
    end
  end

  // follow the replay locks
  // Count a list as locked from its install until its slice reports the MSHR free. The slice sets the lock later
  // and clears it earlier than this copy, so an install is never offered into a set whose four ways are locked.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LISTS; l++) begin
      if (!rst_n) begin
        list_lock[l] <= 1'b0;
      end else if (installed_valid && (installed_list == 5'(l))) begin
        list_lock[l] <= 1'b1;
      end else if (unlock_seen[l / 8] && (unlock_seen_mshr[l / 8] == 3'(l % 8))) begin
        list_lock[l] <= 1'b0;
      end
    end
  end

endmodule
