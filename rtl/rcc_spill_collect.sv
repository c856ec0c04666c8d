// Spill collector

module rcc_spill_collect import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic spill_valid,
  output logic [1:0] spill_space,
  input  logic [QPN_W-1:0] spill_qpn,
  input  logic [SPILL_IDX_W-1:0] spill_index,
  input  logic [31:0] spill_data,
  output logic write_valid,
  output logic [CM_ADDR_W-1:0] write_addr,
  output logic [3:0] write_mask,
  output logic [127:0] write_data,
  input  logic write_ready,
  input  logic [QPN_W-1:0] lookup_qpn,
  input  logic [SPILL_WORD_W-1:0] lookup_word,
  input  logic lookup_accept,
  output logic [3:0] lookup_mask,
  output logic [127:0] lookup_data
);

  // Entries are taken in ring order, so the entry at the allocation pointer is always the oldest. Whenever the
  // pointer moves, the entry AHEAD places past it is marked for writing, so that its write can reach the port
  // before the pointer gets there.
  localparam int ENTRIES = 128;
  localparam int AHEAD = 8;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_flush;
  logic [QPN_W-1:0] entry_qpn [ENTRIES];
  logic [SPILL_WORD_W-1:0] entry_word [ENTRIES];
  logic [3:0] entry_mask [ENTRIES];
  logic [127:0] entry_data [ENTRIES];
  logic pending;
  logic [QPN_W-1:0] pending_qpn;
  logic [SPILL_IDX_W-1:0] pending_index;
  logic [31:0] pending_data;
  logic [1:0] skid_count;
  logic [1:0] skid_base;
  logic [1:0] skid_next;
  logic [QPN_W-1:0] skid_qpn [2];
  logic [SPILL_IDX_W-1:0] skid_index [2];
  logic [31:0] skid_data [2];
  logic accept;
  logic advance;
  logic skid_pop;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] match_next;
  logic [ENTRIES-1:0] match_stay;
  logic [ENTRIES-1:0] match_arrive;
  logic [ENTRIES-1:0] take;
  logic [ENTRIES-1:0] kept;
  logic match_found;
  logic match_found_next;
  logic merge;
  logic allocate;
  logic allocate_next;
  logic used;
  logic arrive;
  logic [QPN_W-1:0] arrive_qpn;
  logic [SPILL_WORD_W-1:0] arrive_word;
  logic arrive_same;
  logic pending_next;
  logic complete;
  logic [3:0] lane;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] ahead_select;
  logic [ENTRIES-1:0] after_select;
  logic alloc_free;
  logic alloc_free_next;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] reached;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] chosen;
  logic chosen_valid;
  logic load;
  logic written;
  logic lookup_turn;
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] lookup_match_next;
  logic held_match;
  logic held_match_next;
  logic [3:0] recent_mask;
  logic [3:0] recent_mask_next;
  logic [127:0] recent_data;
  logic [127:0] recent_data_next;
  logic [ENTRIES-1:0] select;
  logic [QPN_W-1:0] select_qpn;
  logic [SPILL_WORD_W-1:0] select_word;
  logic [3:0] select_mask;
  logic [127:0] select_data;
  logic [QPN_W-1:0] write_qpn;
  logic [SPILL_WORD_W-1:0] write_word;

  // Hold one spill and keep two skid entries behind it. The inbox counts a spill on its way against the free skid
  // entries reported here, so every delivered spill finds a place.
  assign accept = spill_valid;
  assign advance = !pending || used;
  assign skid_pop = advance && (skid_count != 2'd0);
  assign skid_base = skid_count - 2'(skid_pop);
  assign skid_next = skid_base + 2'(accept && !(advance && (skid_count == 2'd0)));

  // rotate allocation pointer
  // The pointer is kept one-hot, so that the key and lane gate enables need no decoder.
  assign after_select = {alloc_select[ENTRIES-2:0], alloc_select[ENTRIES-1]};
  assign ahead_select = {alloc_select[ENTRIES-AHEAD-1:0], alloc_select[ENTRIES-1:ENTRIES-AHEAD]};

  // merge or allocate the pending spill
  // The compare with every entry is registered a cycle ahead, because merge and allocate drive 640 clock gate
  // enables. Leave the entry chosen for the next write alone, because it can be copied to the write register in this
  // cycle. A spill into its word waits until the copy has freed it, so that a word never has two entries.
  assign merge = |(match & ~chosen);
  assign used = merge || allocate;
  assign lane = 4'b0001 << pending_index[1:0];
  assign take = (match & ~chosen) | (allocate ? alloc_select : '0);

  // pick the spill pending next
  assign arrive = (skid_count != 2'd0) || accept;
  assign arrive_qpn = (skid_count != 2'd0) ? skid_qpn[0] : spill_qpn;
  assign arrive_word = (skid_count != 2'd0) ? skid_index[0][SPILL_IDX_W-1:2] : spill_index[SPILL_IDX_W-1:2];
  assign arrive_same = (arrive_qpn == pending_qpn) && (arrive_word == pending_index[SPILL_IDX_W-1:2]);
  assign pending_next = advance ? arrive : pending;

  // compare the next spill with the entries after this edge
  // An entry taken at this edge holds the pending key, and an entry copied to the write register drops out. A spill
  // that stays pending keeps its vector less the entry copied.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      kept[i] = entry_valid[i] && !(load && chosen[i]);
      match_stay[i] = match[i] && !(load && chosen[i]);
      match_arrive[i] = arrive && ((kept[i] && (entry_qpn[i] == arrive_qpn) && (entry_word[i] == arrive_word))
                                   || (allocate && alloc_select[i] && arrive_same));
    end
  end

  assign match_next = advance ? match_arrive : match_stay;
  assign match_found_next = advance ? |match_arrive : |match_stay;
  assign alloc_free_next = allocate ? !(|(kept & after_select)) : !(|(kept & alloc_select));
  assign allocate_next = pending_next && !match_found_next && alloc_free_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match <= '0;
      match_found <= 1'b0;
      alloc_free <= 1'b1;
      allocate <= 1'b0;
    end else begin
      match <= match_next;
      match_found <= match_found_next;
      alloc_free <= alloc_free_next;
      allocate <= allocate_next;
    end
  end

  // A spill that reaches lane 3 of a word from below, or lane 0 from above as the flush of the boundary extension
  // does, is the last that the word gets for a while.
  assign complete = merge && (lane[3] || lane[0]);

  // update entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      skid_count <= 2'd0;
      spill_space <= 2'd2;
      entry_valid <= '0;
      entry_flush <= '0;
      alloc_select <= ENTRIES'(1);
    end else begin
      pending <= pending_next;
      skid_count <= skid_next;
      // Report the free skid entries from a flop of their own, taken from the next count, because the inbox's
      // choice of record waits on them.
      spill_space <= 2'd2 - skid_next;
      if (allocate) begin
        alloc_select <= after_select;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && alloc_select[i]) begin
          entry_valid[i] <= 1'b1;
          entry_flush[i] <= 1'b0;
        end else begin
          entry_valid[i] <= kept[i];
          if ((take[i] && complete) || (allocate && ahead_select[i])) begin
            entry_flush[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      pending_qpn <= skid_qpn[0];
      pending_index <= skid_index[0];
      pending_data <= skid_data[0];
    end else if (advance && accept) begin
      pending_qpn <= spill_qpn;
      pending_index <= spill_index;
      pending_data <= spill_data;
    end
    for (int i = 0; i < 2; i++) begin
      if (accept && !(advance && (skid_count == 2'd0)) && (skid_base == 2'(i))) begin
        skid_qpn[i] <= spill_qpn;
        skid_index[i] <= spill_index;
        skid_data[i] <= spill_data;
      end else if (skid_pop && (i == 0)) begin
        skid_qpn[i] <= skid_qpn[1];
        skid_index[i] <= skid_index[1];
        skid_data[i] <= skid_data[1];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (take[i]) begin
        entry_mask[i] <= (allocate ? 4'd0 : entry_mask[i]) | lane;
      end
    end
  end

  // write keys and lanes behind clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic key_clk;
    logic [QPN_W-1:0] key_qpn;
    logic [SPILL_WORD_W-1:0] key_word;

    rcc_clock_gate u_key_gate (
      .clk(clk),
      .enable(allocate && alloc_select[i]),
      .test_enable(scan_en),
      .gclk(key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_qpn <= pending_qpn;
      key_word <= pending_index[SPILL_IDX_W-1:2];
    end

    assign entry_qpn[i] = key_qpn;
    assign entry_word[i] = key_word;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic gclk;
      logic [31:0] value;

      rcc_clock_gate u_gate (
        .clk(clk),
        .enable(take[i] && lane[l]),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        value <= pending_data;
      end

      assign entry_data[i][l * 32 +: 32] = value;
    end
  end

  // choose the next word to write a cycle ahead
  // The prefix OR finds the lowest marked entry in log steps. The choice stays until the write register takes it.
  always_comb begin
    candidates = entry_valid & entry_flush & ~chosen;
    reached = candidates;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      reached = reached | (reached << s);
    end
    pick = candidates & ~(reached << 1);
  end

  assign written = write_valid && write_ready;
  assign load = !lookup_turn && chosen_valid && (!write_valid || written);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else if (load || !chosen_valid) begin
      chosen_valid <= reached[ENTRIES-1];
    end
  end

  // An empty choice loads in every cycle, which also clears it during reset. The choice and the write register load
  // by enable rather than behind a clock gate: their enables follow the port's ready late in the cycle, so a gate
  // could not be clocked later to meet them, and clocked early its registers would lose the skew on the select.
  always_ff @(posedge clk) begin
    if (load || !chosen_valid) begin
      chosen <= pick;
    end
  end

  // select one entry for a lookup or the write register
  // A lookup owns the select in the cycle after its read is accepted, and the write register waits for a cycle.
  assign select = lookup_turn ? lookup_match : chosen;

  always_comb begin
    select_qpn = '0;
    select_word = '0;
    select_mask = '0;
    select_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (select[i]) begin
        select_qpn = select_qpn | entry_qpn[i];
        select_word = select_word | entry_word[i];
        select_mask = select_mask | entry_mask[i];
        select_data = select_data | entry_data[i];
      end
    end
  end

  // hold the word being written
  // The entry is freed when the register takes it, and the register's word stays visible to lookups until the
  // port accepts it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (load) begin
      write_valid <= 1'b1;
    end else if (written) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_qpn <= select_qpn;
      write_word <= select_word;
      write_mask <= select_mask;
      write_data <= select_data;
    end
  end

  assign write_addr = cm_spill_addr(write_qpn, write_word);

  // compare the lookup key in the cycle of the read
  // The spills not yet in an entry are newer than every entry, the skid entries newest, and the write register is
  // older than every entry, so each layer overrides the ones below it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_match_next[i] = entry_valid[i] && (entry_qpn[i] == lookup_qpn) && (entry_word[i] == lookup_word);
    end
    held_match_next = write_valid && (write_qpn == lookup_qpn) && (write_word == lookup_word);
    recent_mask_next = 4'd0;
    recent_data_next = '0;
    // Each lane is compared with a constant, because Yosys writes a lane placed at a variable offset as a part select
    // whose base can be negative, which Verilator reads as zero.
    for (int l = 0; l < 4; l++) begin
      if (pending && (pending_qpn == lookup_qpn) && (pending_index[SPILL_IDX_W-1:2] == lookup_word)
          && (pending_index[1:0] == 2'(l))) begin
        recent_mask_next[l] = 1'b1;
        recent_data_next[32 * l +: 32] = pending_data;
      end
      for (int k = 0; k < 2; k++) begin
        if ((2'(k) < skid_count) && (skid_qpn[k] == lookup_qpn) && (skid_index[k][SPILL_IDX_W-1:2] == lookup_word)
            && (skid_index[k][1:0] == 2'(l))) begin
          recent_mask_next[l] = 1'b1;
          recent_data_next[32 * l +: 32] = skid_data[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_turn <= 1'b0;
      lookup_match <= '0;
      held_match <= 1'b0;
      recent_mask <= '0;
    end else begin
      lookup_turn <= lookup_accept;
      lookup_match <= lookup_match_next;
      held_match <= held_match_next;
      recent_mask <= lookup_accept ? recent_mask_next : 4'd0;
    end
  end

  // Load the spill lanes at every accepted read rather than at a lane match, to keep the compare with the lookup
  // key off the gate's enable. The mask is cleared in the other cycles, so it never points at older lanes.
  logic recent_clk;

  rcc_clock_gate u_recent_gate (
    .clk(clk),
    .enable(lookup_accept),
    .test_enable(scan_en),
    .gclk(recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_data <= recent_data_next;
  end

  // serve lookup in the next cycle
  // Entries matched at the read keep their lanes into this cycle: one taken by the write register is not given out
  // again before the next edge, and a lane merged at that edge is also among the recent spills.
  always_comb begin
    lookup_mask = recent_mask | select_mask | (held_match ? write_mask : 4'd0);
    for (int l = 0; l < 4; l++) begin
      if (recent_mask[l]) begin
        lookup_data[l * 32 +: 32] = recent_data[l * 32 +: 32];
      end else if (select_mask[l]) begin
        lookup_data[l * 32 +: 32] = select_data[l * 32 +: 32];
      end else begin
        lookup_data[l * 32 +: 32] = write_data[l * 32 +: 32];
      end
    end
  end

endmodule
