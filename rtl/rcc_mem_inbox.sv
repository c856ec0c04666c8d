// Memory record inbox

module rcc_mem_inbox import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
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
  output logic [QPN_W-1:0] take_qpn,
  output logic [7:0] take_index,
  output logic [127:0] take_data,
  input  logic [1:0] check_slice,
  input  logic [QPN_W-1:0] check_qpn,
  output logic check_hazard
);

  typedef struct packed {
    mem_kind_t kind;
    logic [QPN_W-1:0] qpn;
    logic [7:0] index;
    logic [127:0] data;
  } record_t;

  record_t store [NUM_SLICES][MEM_CREDITS];
  logic [2:0] held [NUM_SLICES];
  logic [NUM_SLICES-1:0] found;
  logic pick [NUM_SLICES];
  logic [1:0] entry_ready;
  logic [1:0] passing;
  record_t chosen;
  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] grant;
  logic [1:0] last_grant;
  logic pair_open;
  logic [1:0] pair_slice;
  logic [NUM_SLICES-1:0] pop;

  // find the record each slice offers
  // Let a spill or eviction pass a refill or rewind record that waits for its engine, because that engine waits for
  // the slice, and the slice can wait for the credits that the passed records hold. Passing one record is enough,
  // since the records behind it move up one by one.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      found[s] = 1'b0;
      pick[s] = 1'b0;
      for (int i = 0; i < 2; i++) begin
        case (store[s][i].kind)
          MR_EVICT_CTX: entry_ready[i] = evict_ready;
          MR_EVICT_BND: entry_ready[i] = evict_ready;
          MR_SPILL: entry_ready[i] = spill_ready;
          MR_REFILL: entry_ready[i] = refill_ready[s];
          MR_REWIND: entry_ready[i] = rewind_ready;
          default: entry_ready[i] = 1'b1;
        endcase
        passing[i] = (store[s][i].kind != MR_REFILL) && (store[s][i].kind != MR_REWIND);
        if (!found[s] && (3'(i) < held[s]) && entry_ready[i] && ((i == 0) || (passing[i] && !passing[0]))) begin
          found[s] = 1'b1;
          pick[s] = 1'(i);
        end
      end
      // Keep the two records of an eviction together, because the slice reserved their credits as one.
      eligible[s] = found[s] && (!pair_open || (pair_slice == 2'(s)));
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
    chosen = store[take_slice][2'(pick[take_slice])];
    take_kind = chosen.kind;
    take_qpn = chosen.qpn;
    take_index = chosen.index;
    take_data = chosen.data;
  end

  assign pop = grant;

  // queue records per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        held[s] <= 3'd0;
        mem_credit[s] <= 1'b0;
      end else begin
        held[s] <= held[s] + 3'(mem_valid[s]) - 3'(pop[s]);
        mem_credit[s] <= pop[s];
      end
      for (int i = 0; i < MEM_CREDITS; i++) begin
        if (pop[s] && (i >= int'(pick[s])) && (i + 1 < MEM_CREDITS)) begin
          store[s][i] <= store[s][i + 1 < MEM_CREDITS ? i + 1 : i];
        end
        if (mem_valid[s] && (3'(i) == held[s] - 3'(pop[s]))) begin
          store[s][i] <= '{kind: mem_kind_t'(mem_kind[s]), qpn: mem_qpn[s], index: mem_index[s], data: mem_data[s]};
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
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < MEM_CREDITS; i++) begin
        if ((check_slice == 2'(s)) && (3'(i) < held[s]) && (store[s][i].qpn == check_qpn)) begin
          if ((store[s][i].kind == MR_EVICT_CTX) || (store[s][i].kind == MR_EVICT_BND)) begin
            check_hazard = 1'b1;
          end
        end
      end
    end
  end

endmodule
