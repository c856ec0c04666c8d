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
  input  logic evict_ready,
  input  logic spill_ready,
  input  logic [NUM_SLICES-1:0] refill_ready,
  input  logic rewind_ready,
  output logic take,
  output logic [1:0] take_slice,
  output mem_kind_t take_kind,
  output logic take_stale,
  output logic [QPN_W-1:0] take_qpn,
  output logic [7:0] take_index,
  output logic [127:0] take_data,
  input  logic [1:0] check_slice,
  input  logic [QPN_W-1:0] check_qpn,
  output logic check_hazard,
  input  logic [QPN_W-1:0] fence_qpn [NUM_SLICES],
  output logic [NUM_SLICES-1:0] fence
);

  localparam int ENTRIES = MEM_CREDITS;

  typedef struct packed {
    mem_kind_t kind;
    logic [QPN_W-1:0] qpn;
    logic [SPILL_IDX_W-1:0] index;
    logic [127:0] data;
  } record_t;

  record_t store [NUM_SLICES][ENTRIES];
  logic [ENTRIES-1:0] valid [NUM_SLICES];
  logic [ENTRIES-1:0] stale [NUM_SLICES];
  logic [ENTRIES-1:0] older [NUM_SLICES][ENTRIES];
  logic [ENTRIES-1:0] refill_class [NUM_SLICES];
  logic [ENTRIES-1:0] evict_class [NUM_SLICES];
  logic [ENTRIES-1:0] entry_ready [NUM_SLICES];
  logic [ENTRIES-1:0] write_entry [NUM_SLICES];
  logic [NUM_SLICES-1:0] found;
  logic [1:0] pick [NUM_SLICES];
  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] grant;
  logic [1:0] last_grant;
  logic pair_open;
  logic [1:0] pair_slice;
  record_t offered [NUM_SLICES];
  record_t chosen;

  // classify entries
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        refill_class[s][e] = (store[s][e].kind == MR_REFILL) || (store[s][e].kind == MR_REWIND);
        evict_class[s][e] = (store[s][e].kind == MR_EVICT_CTX) || (store[s][e].kind == MR_EVICT_BND);
        case (store[s][e].kind)
          MR_EVICT_CTX: entry_ready[s][e] = evict_ready;
          MR_EVICT_BND: entry_ready[s][e] = evict_ready;
          MR_SPILL: entry_ready[s][e] = spill_ready;
          MR_REFILL: entry_ready[s][e] = refill_ready[s] || stale[s][e];
          MR_REWIND: entry_ready[s][e] = rewind_ready;
          default: entry_ready[s][e] = 1'b1;
        endcase
      end
    end
  end

  // find the record each slice offers
  // Evictions and spills pass any number of waiting refill and rewind records, which keep their own order. The
  // refill and rewind engines wait for the slice's fill channel, and the slice can wait for credits that those
  // records hold, so the records that free credits without the slice's help must never queue behind them. A
  // refill or rewind record never passes an eviction, because the eviction marks older ones of its QP stale.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      found[s] = 1'b0;
      pick[s] = 2'd0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        logic oldest;
        logic clear;
        oldest = 1'b1;
        clear = 1'b1;
        for (int f = 0; f < ENTRIES; f++) begin
          if (valid[s][f] && older[s][e][f] && (refill_class[s][f] == refill_class[s][e])) begin
            oldest = 1'b0;
          end
          if (valid[s][f] && older[s][e][f] && evict_class[s][f]) begin
            clear = 1'b0;
          end
        end
        if (valid[s][e] && oldest && entry_ready[s][e] && (!refill_class[s][e] || clear)) begin
          found[s] = 1'b1;
          pick[s] = 2'(e);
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
    take = |grant;
    take_slice = 2'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (grant[s]) begin
        take_slice = 2'(s);
      end
    end
    chosen = offered[take_slice];
    take_kind = chosen.kind;
    take_stale = stale[take_slice][pick[take_slice]];
    take_qpn = chosen.qpn;
    take_index = 8'(chosen.index);
    take_data = chosen.data;
  end

  // track entries per slice
  // Older is kept as a matrix: older[s][e][f] says that entry f arrived before entry e. An eviction that passes a
  // refill or rewind record of its own QP marks that record stale, because the slice cleared the QP's
  // refill_pending in the evicted context and must not get its boundaries.
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        valid[s] <= '0;
        stale[s] <= '0;
        mem_credit[s] <= 1'b0;
      end else begin
        mem_credit[s] <= grant[s];
        for (int e = 0; e < ENTRIES; e++) begin
          if (grant[s] && (pick[s] == 2'(e))) begin
            valid[s][e] <= 1'b0;
          end
          if (grant[s] && (take_kind == MR_EVICT_CTX) && valid[s][e] && older[s][pick[s]][e] && (store[s][e].qpn == take_qpn)) begin
            stale[s][e] <= 1'b1;
          end
          if (write_entry[s][e]) begin
            valid[s][e] <= 1'b1;
            stale[s][e] <= 1'b0;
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

  // track rotation and pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd0;
      pair_open <= 1'b0;
      pair_slice <= 2'd0;
    end else if (take) begin
      last_grant <= take_slice;
      if (take_kind == MR_EVICT_CTX) begin
        pair_open <= 1'b1;
        pair_slice <= take_slice;
      end else if (take_kind == MR_EVICT_BND) begin
        pair_open <= 1'b0;
      end
    end
  end

  // find queued victim writes of a QP
  always_comb begin
    check_hazard = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[check_slice][e] && evict_class[check_slice][e] && (store[check_slice][e].qpn == check_qpn)) begin
        check_hazard = 1'b1;
      end
    end
  end

  // find waiting rewinds of a request's QP
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      fence[s] = mem_valid[s] && (mem_kind[s] == MR_REWIND) && (mem_qpn[s] == fence_qpn[s]);
      for (int e = 0; e < ENTRIES; e++) begin
        if (valid[s][e] && (store[s][e].kind == MR_REWIND) && (store[s][e].qpn == fence_qpn[s])) begin
          fence[s] = 1'b1;
        end
      end
    end
  end

endmodule
