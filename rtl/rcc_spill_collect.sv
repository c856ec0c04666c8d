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
  output logic [3:0] lookup_mask,
  output logic [127:0] lookup_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_flush;
  logic [QPN_W-1:0] entry_qpn [ENTRIES];
  logic [SPILL_WORD_W-1:0] entry_word [ENTRIES];
  logic [3:0] entry_mask [ENTRIES];
  logic [127:0] entry_data [ENTRIES];
  logic [1:0] entry_age [ENTRIES];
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
  logic match_found;
  logic [1:0] match_index;
  logic free_found;
  logic [1:0] free_index;
  logic [1:0] oldest;
  logic [1:0] second_oldest;
  logic blocked_match;
  logic new_word;
  logic write_found;
  logic [1:0] write_index;
  logic written;
  logic merge;
  logic allocate;
  logic used;
  logic [1:0] used_index;
  logic [3:0] lane;

  // Hold one spill and keep two skid entries behind it. The inbox counts a spill on its way against the free skid
  // entries reported here, so every delivered spill finds a place.
  assign accept = spill_valid;
  assign advance = !pending || used;
  assign skid_pop = advance && (skid_count != 2'd0);
  assign skid_base = skid_count - 2'(skid_pop);
  assign skid_next = skid_base + 2'(accept && !(advance && (skid_count == 2'd0)));

  // look up pending spill
  assign written = write_valid && write_ready;

  always_comb begin
    match_found = 1'b0;
    match_index = 2'd0;
    free_found = 1'b0;
    free_index = 2'd0;
    oldest = 2'd0;
    second_oldest = 2'd0;
    write_found = 1'b0;
    write_index = 2'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      match[i] = entry_valid[i] && (entry_qpn[i] == pending_qpn) && (entry_word[i] == pending_index[SPILL_IDX_W-1:2]);
      if (match[i]) begin
        match_found = 1'b1;
        match_index = 2'(i);
      end
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = 2'(i);
      end
      if (entry_age[i] == 2'(ENTRIES - 1)) begin
        oldest = 2'(i);
      end
      if (entry_age[i] == 2'(ENTRIES - 2)) begin
        second_oldest = 2'(i);
      end
      if (entry_valid[i] && entry_flush[i]) begin
        write_found = 1'b1;
        write_index = 2'(i);
      end
    end
  end

  // Leave an entry alone once it is queued for writing, because its write can be accepted in the same cycle. A new
  // word may take the entry whose write is accepted in this cycle, since the port register samples its old data.
  assign merge = pending && match_found && !entry_flush[match_index];
  assign blocked_match = match_found && !(written && (match_index == write_index));
  assign new_word = pending && !merge && !blocked_match;
  assign allocate = new_word && (free_found || written);
  assign used = merge || allocate;
  assign used_index = merge ? match_index : (free_found ? free_index : write_index);
  assign lane = 4'b0001 << pending_index[1:0];

  // update entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      skid_count <= 2'd0;
      spill_space <= 2'd2;
      entry_valid <= '0;
      entry_flush <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_age[i] <= 2'(i);
      end
    end else begin
      if (advance) begin
        pending <= (skid_count != 2'd0) || accept;
      end
      skid_count <= skid_next;
      // Report the free skid entries from a flop of their own, taken from the next count, because the inbox's
      // choice of record waits on them.
      spill_space <= 2'd2 - skid_next;
      if (written) begin
        entry_valid[write_index] <= 1'b0;
        entry_flush[write_index] <= 1'b0;
      end
      // Flush the least recently used entry as soon as every entry holds a word, so that a spill of a new word
      // finds a free entry and spills of many QPs can arrive one per cycle.
      if ((&entry_valid) && !(|entry_flush)) begin
        entry_flush[oldest] <= 1'b1;
      end else if ((&entry_valid) && written && allocate && (entry_flush == (4'b0001 << write_index))) begin
        entry_flush[second_oldest] <= 1'b1;
      end else if (pending && !match_found && !free_found) begin
        entry_flush[oldest] <= 1'b1;
      end
      if (used) begin
        entry_valid[used_index] <= 1'b1;
        entry_flush[used_index] <= ((merge ? entry_mask[used_index] : 4'd0) | lane) == 4'b1111;
        for (int i = 0; i < ENTRIES; i++) begin
          if (entry_age[i] < entry_age[used_index]) begin
            entry_age[i] <= entry_age[i] + 2'd1;
          end
        end
        entry_age[used_index] <= 2'd0;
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
      if (used && (used_index == 2'(i))) begin
        entry_qpn[i] <= pending_qpn;
        entry_word[i] <= pending_index[SPILL_IDX_W-1:2];
        entry_mask[i] <= (merge ? entry_mask[i] : 4'd0) | lane;
      end
    end
  end

  // write lanes behind clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic gclk;
      logic [31:0] value;

      rcc_clock_gate u_gate (
        .clk(clk),
        .enable(used && (used_index == 2'(i)) && lane[l]),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        value <= pending_data;
      end

      assign entry_data[i][l * 32 +: 32] = value;
    end
  end

  // write one flushed word
  assign write_valid = write_found;
  assign write_addr = cm_spill_addr(entry_qpn[write_index], entry_word[write_index]);
  assign write_mask = entry_mask[write_index];
  assign write_data = entry_data[write_index];

  // serve lookup
  // A ring read takes a snapshot of every spill that the collector holds, the pending one and those in the skid
  // entries included, so that a read never waits for the collector. A ring place is taken again only after more
  // spills of its QP than the collector holds, so the lanes found never overlap.
  always_comb begin
    lookup_mask = 4'd0;
    lookup_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && (entry_qpn[i] == lookup_qpn) && (entry_word[i] == lookup_word)) begin
        lookup_mask = lookup_mask | entry_mask[i];
        lookup_data = lookup_data | entry_data[i];
      end
    end
    if (pending && (pending_qpn == lookup_qpn) && (pending_index[SPILL_IDX_W-1:2] == lookup_word)) begin
      lookup_mask[pending_index[1:0]] = 1'b1;
      lookup_data[32 * pending_index[1:0] +: 32] = pending_data;
    end
    for (int k = 0; k < 2; k++) begin
      if ((2'(k) < skid_count) && (skid_qpn[k] == lookup_qpn) && (skid_index[k][SPILL_IDX_W-1:2] == lookup_word)) begin
        lookup_mask[skid_index[k][1:0]] = 1'b1;
        lookup_data[32 * skid_index[k][1:0] +: 32] = skid_data[k];
      end
    end
  end

endmodule
