// Memory record inbox

module rcc_mem_inbox import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_SLICES-1:0] mem_valid,
  input  logic [2:0] mem_kind [NUM_SLICES],
  input  logic [QPN_W-1:0] mem_qpn [NUM_SLICES],
  input  logic [7:0] mem_index [NUM_SLICES],
  input  logic [127:0] mem_data [NUM_SLICES],
  output logic [NUM_SLICES-1:0] mem_credit,
  input  logic [1:0] victim_space,
  input  logic [1:0] armed_space,
  input  logic [1:0] spill_space,
  input  logic [1:0] search_slice,
  input  logic [QPN_W-1:0] search_qpn,
  input  logic [SPILL_IDX_W-1:0] search_head,
  input  logic [7:0] search_count,
  input  logic rewind_idle,
  output logic take,
  output logic [1:0] take_slice,
  output mem_kind_t take_kind,
  output logic [QPN_W-1:0] take_qpn,
  output logic [7:0] take_index,
  output logic [127:0] take_data,
  input  logic [1:0] check_slice,
  input  logic [QPN_W-1:0] check_qpn,
  output logic check_hazard,
  input  logic [QPN_W-1:0] fence_qpn [NUM_SLICES],
  input  logic [3:0] fence_order [NUM_SLICES],
  output logic [NUM_SLICES-1:0] fence,
  input  logic [3:0] arriving_order [NUM_SLICES],
  output logic [NUM_SLICES-1:0] arriving_fence
);

  localparam int ENTRIES = MEM_CREDITS;
  localparam int PICK_W = $clog2(ENTRIES);

  typedef struct packed {
    mem_kind_t kind;
    logic [QPN_W-1:0] qpn;
    logic [SPILL_IDX_W-1:0] index;
    logic [127:0] data;
  } record_t;

  record_t store [NUM_SLICES][ENTRIES];
  logic [ENTRIES-1:0] valid [NUM_SLICES];
  logic [ENTRIES-1:0] older [NUM_SLICES][ENTRIES];
  logic [ENTRIES-1:0] rewind_class [NUM_SLICES];
  logic [ENTRIES-1:0] evict_class [NUM_SLICES];
  logic [2:0] credit_due [NUM_SLICES];
  logic [2:0] credit_sum [NUM_SLICES];
  logic [ENTRIES-1:0] entry_ready [NUM_SLICES];
  logic [ENTRIES-1:0] write_entry [NUM_SLICES];
  logic [NUM_SLICES-1:0] found;
  logic [PICK_W-1:0] pick [NUM_SLICES];
  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] grant;
  logic [1:0] last_grant;
  logic pair_open;
  logic [1:0] pair_slice;
  record_t offered [NUM_SLICES];
  logic [3:0] arrived [NUM_SLICES];
  logic grant_any;
  logic [1:0] grant_slice;
  record_t chosen;
  logic out_valid;
  logic [1:0] out_slice;
  record_t out_record;
  logic out_evict;
  logic out_armed;
  logic out_spill;
  logic out_rewind;
  logic evict_room;
  logic armed_room;
  logic spill_room;
  logic rewind_room;
  logic [NUM_SLICES-1:0] rewind_open;

  // rewinds that a spill waits for
  logic [ENTRIES-1:0] arrival_conflict [NUM_SLICES];
  logic [ENTRIES-1:0] conflict [NUM_SLICES][ENTRIES];
  logic [ENTRIES-1:0] out_conflict [NUM_SLICES];
  logic [ENTRIES-1:0] engine_conflict [NUM_SLICES];
  logic [ENTRIES-1:0] held [NUM_SLICES];
  logic [ENTRIES-1:0] held_now [NUM_SLICES];

  // find room behind the output register
  // A record taken now reaches its unit in the next cycle, which must then accept it. Each unit reports its free
  // places from flops, and the record in the output register is counted against them here.
  assign out_evict = out_valid && ((out_record.kind == MR_EVICT_CTX) || (out_record.kind == MR_EVICT_BND));
  assign out_armed = out_valid && (out_record.kind == MR_EVICT_CTX) && out_record.data[127];
  assign out_spill = out_valid && (out_record.kind == MR_SPILL);
  assign out_rewind = out_valid && (out_record.kind == MR_REWIND);
  assign evict_room = victim_space > 2'(out_evict);
  assign armed_room = armed_space > 2'(out_armed);
  assign spill_room = spill_space > 2'(out_spill);
  assign rewind_room = rewind_idle && !out_rewind;

  // classify entries
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        rewind_class[s][e] = store[s][e].kind == MR_REWIND;
        evict_class[s][e] = (store[s][e].kind == MR_EVICT_CTX) || (store[s][e].kind == MR_EVICT_BND);
        case (store[s][e].kind)
          MR_EVICT_CTX: entry_ready[s][e] = evict_room && armed_room;
          MR_EVICT_BND: entry_ready[s][e] = evict_room;
          MR_SPILL: entry_ready[s][e] = spill_room && !held[s][e] && !(pair_open && (pair_slice == 2'(s)));
          MR_REWIND: entry_ready[s][e] = rewind_room;
          default: entry_ready[s][e] = 1'b1;
        endcase
      end
    end
  end

  // find the record each slice offers
  // Evictions and spills pass any number of waiting rewind records, which keep their own order. A rewind never
  // passes an older eviction or spill, so that its ring read sees every boundary spilled before it. Evictions and
  // spills also pass a spill that waits for a rewind of its QP. A later spill of the QP into the same place waits
  // for that rewind too, so the writes of one place stay in order.
  // The second record of an eviction passes every spill while its pair is open. A spill that the first record
  // passed can stop waiting in between, and it may not be taken inside the pair, so ordering the second record
  // behind it would stop the slice's records for good.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic pair_here;
      pair_here = pair_open && (pair_slice == 2'(s));
      found[s] = 1'b0;
      pick[s] = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        logic oldest;
        logic clear;
        logic second;
        oldest = 1'b1;
        clear = 1'b1;
        second = pair_here && (store[s][e].kind == MR_EVICT_BND);
        for (int f = 0; f < ENTRIES; f++) begin
          if (valid[s][f] && older[s][e][f] && (rewind_class[s][f] == rewind_class[s][e]) && !held[s][f]
              && !(second && !evict_class[s][f])) begin
            oldest = 1'b0;
          end
          if (valid[s][f] && older[s][e][f] && !rewind_class[s][f]) begin
            clear = 1'b0;
          end
        end
        if (valid[s][e] && oldest && entry_ready[s][e] && (!rewind_class[s][e] || clear)) begin
          found[s] = 1'b1;
          pick[s] = PICK_W'(e);
        end
      end
      // Keep the two records of an eviction together, because the slice reserved their credits as one.
      eligible[s] = found[s] && (!pair_open || (pair_slice == 2'(s)));
      offered[s] = store[s][pick[s]];
    end
  end

  // pick round robin
  always_comb begin
    logic taken;
    int index;
    grant = '0;
    taken = 1'b0;
    for (int i = 1; i <= NUM_SLICES; i++) begin
      index = (int'(last_grant) + i) % NUM_SLICES;
      if (!taken && eligible[index]) begin
        grant[index] = 1'b1;
        taken = 1'b1;
      end
    end
  end

  always_comb begin
    grant_any = |grant;
    grant_slice = 2'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (grant[s]) begin
        grant_slice = 2'(s);
      end
    end
    chosen = offered[grant_slice];
  end

  // pass the taken record on from a register
  // The units that take records sit toward the east end of the spine, so the record leaves from flops. It keeps
  // counting as waiting in the inbox for the victim check and the request fences until it has been delivered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= grant_any;
    end
    if (grant_any) begin
      out_slice <= grant_slice;
      out_record <= chosen;
    end
  end

  assign take = out_valid;
  assign take_slice = out_slice;
  assign take_kind = out_record.kind;
  assign take_qpn = out_record.qpn;
  assign take_index = 8'(out_record.index);
  assign take_data = out_record.data;

  // return a credit for each record taken
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      credit_sum[s] = credit_due[s] + 3'(grant[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        credit_due[s] <= 3'd0;
        mem_credit[s] <= 1'b0;
      end else begin
        credit_due[s] <= credit_sum[s] - 3'(credit_sum[s] != 3'd0);
        mem_credit[s] <= credit_sum[s] != 3'd0;
      end
    end
  end

  // track entries per slice
  // Older is kept as a matrix: older[s][e][f] says that entry f arrived before entry e.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        valid[s] <= '0;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (grant[s] && (pick[s] == PICK_W'(e))) begin
            valid[s][e] <= 1'b0;
          end
          if (write_entry[s][e]) begin
            valid[s][e] <= 1'b1;
          end
        end
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (write_entry[s][e]) begin
          older[s][e] <= valid[s];
          for (int f = 0; f < ENTRIES; f++) begin
            if (f != e) begin
              older[s][f][e] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // store each record in a free entry
  // The slice never sends a record without a credit, so a free entry always exists.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    always_comb begin
      logic placed;
      placed = 1'b0;
      write_entry[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (mem_valid[s] && !valid[s][e] && !placed) begin
          write_entry[s][e] = 1'b1;
          placed = 1'b1;
        end
      end
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic gclk;
      record_t entry;

      rcc_clock_gate u_gate (
        .clk(clk),
        .enable(write_entry[s][e]),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        entry <= '{kind: mem_kind_t'(mem_kind[s]), qpn: mem_qpn[s], index: mem_index[s][SPILL_IDX_W-1:0], data: mem_data[s]};
      end

      assign store[s][e] = entry;
    end
  end

  // hold spills behind the rewinds of their QP
  // A rewind reads the ring as it stood when the slice sent its record, while the slice may already reuse ring
  // places that the search still needs. A spill into the places that an older rewind record of its QP and slice
  // searches therefore waits while that record waits here or sits in the output register. In the engine it waits
  // only until the engine's read of its word has been accepted, or the engine has found the message, because
  // context memory serves one address in order and the read takes the collector's copy when it is accepted.
  // The engine reports the words that it has still to read, from flops.
  // The record compares are made on arrival and kept in flops, and the hold itself is a flop, so the choice of record
  // takes one flag per entry. A hold therefore ends a cycle after the read or the rewind that released it.
  function automatic logic ring_inside(input logic [SPILL_IDX_W-1:0] index, input logic [SPILL_IDX_W-1:0] head,
                                       input logic [7:0] count);
    logic [SPILL_IDX_W-1:0] offset;
    offset = index - head;
    return {2'd0, offset} < count;
  endfunction

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        arrival_conflict[s][f] = (store[s][f].qpn == mem_qpn[s])
                              && ring_inside(mem_index[s][SPILL_IDX_W-1:0], store[s][f].index, store[s][f].data[39:32]);
      end
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_hold
    logic out_conflict_now;
    logic engine_conflict_now;

    assign out_conflict_now = out_rewind && (out_slice == 2'(s)) && (out_record.qpn == mem_qpn[s])
                           && ring_inside(mem_index[s][SPILL_IDX_W-1:0], out_record.index, out_record.data[39:32]);
    assign engine_conflict_now = !rewind_idle && (search_slice == 2'(s)) && (search_qpn == mem_qpn[s])
                              && ring_inside(mem_index[s][SPILL_IDX_W-1:0], search_head, search_count);

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic spill;
      logic rewind_ahead;
      logic engine_unread;

      assign spill = store[s][e].kind == MR_SPILL;
      assign engine_unread = !rewind_idle && ring_inside(store[s][e].index, search_head, search_count);
      assign rewind_ahead = (valid[s] & rewind_class[s] & older[s][e] & conflict[s][e]) != '0;
      assign held_now[s][e] = spill && (rewind_ahead || out_conflict[s][e] || (engine_conflict[s][e] && engine_unread));

      // hold an arriving spill from the arrival compares
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held[s][e] <= 1'b0;
        end else if (write_entry[s][e]) begin
          held[s][e] <= (mem_kind[s] == MR_SPILL)
                     && (((valid[s] & rewind_class[s] & arrival_conflict[s]) != '0) || out_conflict_now
                         || engine_conflict_now);
        end else begin
          held[s][e] <= held_now[s][e];
        end
      end

      // note the older rewinds whose search an arriving spill writes into
      always_ff @(posedge clk) begin
        if (write_entry[s][e]) begin
          conflict[s][e] <= arrival_conflict[s];
        end
      end

      // follow those rewinds into the output register and the engine
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          out_conflict[s][e] <= 1'b0;
          engine_conflict[s][e] <= 1'b0;
        end else begin
          out_conflict[s][e] <= grant[s] && (chosen.kind == MR_REWIND)
                             && (write_entry[s][e] ? arrival_conflict[s][pick[s]] : conflict[s][e][pick[s]]);
          if (out_rewind) begin
            engine_conflict[s][e] <= (out_slice == 2'(s)) && (write_entry[s][e] ? out_conflict_now : out_conflict[s][e]);
          end else if (write_entry[s][e]) begin
            engine_conflict[s][e] <= engine_conflict_now;
          end
        end
      end
    end
  end

  // track rotation and pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
      pair_open <= 1'b0;
      pair_slice <= 2'd0;
    end else if (grant_any) begin
      last_grant <= grant_slice;
      if (chosen.kind == MR_EVICT_CTX) begin
        pair_open <= 1'b1;
        pair_slice <= grant_slice;
      end else if (chosen.kind == MR_EVICT_BND) begin
        pair_open <= 1'b0;
      end
    end
  end

  // find queued victim writes of a QP
  always_comb begin
    check_hazard = out_evict && (out_slice == check_slice) && (out_record.qpn == check_qpn);
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[check_slice][e] && evict_class[check_slice][e] && (store[check_slice][e].qpn == check_qpn)) begin
        check_hazard = 1'b1;
      end
    end
  end

  // find waiting rewinds of a request's QP that came before it
  // A rewind that the slice emitted before the request but that has not arrived yet also holds it, whatever its
  // QP, because it cannot be looked up. Records arrive in the order of their numbers, so one that arrives in this
  // cycle is still counted as missing.

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        arrived[s] <= '0;
      end else if (mem_valid[s] && (mem_kind[s] == MR_REWIND)) begin
        arrived[s] <= arrived[s] + 1'b1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      fence[s] = order_before(arrived[s], fence_order[s])
              || (out_rewind && (out_slice == 2'(s)) && (out_record.qpn == fence_qpn[s])
                  && order_before(out_record.data[91:88], fence_order[s]));
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid[s][e] && (store[s][e].kind == MR_REWIND) && (store[s][e].qpn == fence_qpn[s])
            && order_before(store[s][e].data[91:88], fence_order[s])) begin
          fence[s] = 1'b1;
        end
      end
    end
  end

  // note rewind records waiting or in the output register
  // The flag is set from this cycle's entries and arrivals, so it equals the waiting entries and the output
  // register of the next cycle exactly, because a granted rewind only moves into the output register. It keeps the
  // entry compare off the arbiter's grant.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        rewind_open[s] <= 1'b0;
      end else begin
        rewind_open[s] <= ((valid[s] & rewind_class[s]) != '0) || (mem_valid[s] && (mem_kind[s] == MR_REWIND));
      end
    end
  end

  // hold an arriving request while any earlier rewind of its slice is missing or waiting
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      arriving_fence[s] = order_before(arrived[s], arriving_order[s]) || rewind_open[s];
    end
  end

endmodule
