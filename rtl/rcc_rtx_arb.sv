// Retransmit request arbiter

module rcc_rtx_arb import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_SLICES-1:0] req_valid,
  input  logic [95:0] req_data [NUM_SLICES],
  output logic [NUM_SLICES-1:0] req_credit,
  output logic [QPN_W-1:0] head_qpn [NUM_SLICES],
  output logic [3:0] head_order [NUM_SLICES],
  input  logic [NUM_SLICES-1:0] head_fenced,
  output logic [3:0] arriving_order [NUM_SLICES],
  input  logic [NUM_SLICES-1:0] arriving_fenced,
  input  logic rewind_valid,
  output logic rewind_ready,
  input  logic [95:0] rewind_data,
  input  logic [1:0] rewind_slice,
  input  logic [3:0] rewind_order,
  output logic rtx_valid,
  input  logic rtx_ready,
  output logic [95:0] rtx_data
);

  localparam int SOURCES = NUM_SLICES + 1;

  // Keep only the defined fields of a request, since the reserved ones are always driven as 0.
  typedef struct packed {
    rq_kind_t kind;
    logic [RETRY_W-1:0] retry;
    logic [QPN_W-1:0] qpn;
    logic [PSN_W-1:0] psn;
    logic [WQE_W-1:0] wqe;
    logic [15:0] offset;
    logic [3:0] order;
  } short_t;

  short_t arriving [NUM_SLICES];
  logic [NUM_SLICES-1:0] arriving_valid;
  short_t store [NUM_SLICES][REQ_CREDITS];
  logic [1:0] held [NUM_SLICES];
  logic [NUM_SLICES-1:0] read_pointer;
  logic [NUM_SLICES-1:0] head_clear;
  logic rewind_behind;
  logic rewind_held;
  logic [1:0] rewind_held_slice;
  short_t rewind_request;
  logic [NUM_SLICES-1:0] rewind_fence;
  request_t rewind_incoming;
  logic [1:0] upcoming_slice;
  logic [QPN_W-1:0] upcoming_qpn;
  logic [3:0] upcoming_order;
  logic arriving_after;
  logic [REQ_CREDITS-1:0] after_next;
  logic [REQ_CREDITS-1:0] after_rewind;
  logic [REQ_CREDITS-1:0] write_entry [NUM_SLICES];
  logic [NUM_SLICES-1:0] write_pointer;
  logic [SOURCES-1:0] candidate_valid;
  short_t candidate [SOURCES];
  int rank [SOURCES];
  logic [SOURCES-1:0] ahead [SOURCES];
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] grant;
  logic [2:0] last_grant;
  logic out_ready;
  short_t granted;
  short_t out_data;
  request_t out_request;

  function automatic short_t shorten(input logic [95:0] data);
    request_t request;
    request = request_t'(data);
    return '{kind: request.kind, retry: request.retry, qpn: request.qpn, psn: request.psn, wqe: request.wqe,
             offset: request.offset, order: data[27:24]};
  endfunction

  // register requests from the slices
  // Requests enter a register before any logic here, because the wires from the slices, about 280 um for the east
  // ones, leave no time for it.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_input
    logic gclk;
    short_t value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arriving_valid[s] <= 1'b0;
      end else begin
        arriving_valid[s] <= req_valid[s];
      end
    end

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(req_valid[s]),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value <= shorten(req_data[s]);
    end

    assign arriving[s] = value;
  end

  // offer buffer head or bypass
  // Hold a slice's request while a rewind of its QP that the slice emitted before it is still ahead of it, to keep
  // the QP's requests in the order of its events. The slice carries the rewind number in the reserved bits, which
  // leave the RCC as 0. Only a stored request is looked up by QPN. An arriving request bypasses only when no
  // earlier rewind of its slice is open at all, and is otherwise stored and looked up in the next cycle, which
  // keeps the QPN compare off the path from the slice's pins.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      arriving_order[s] = arriving[s].order;
      candidate[s] = (held[s] != 2'd0) ? store[s][read_pointer[s]] : arriving[s];
      head_qpn[s] = store[s][read_pointer[s]].qpn;
      head_order[s] = store[s][read_pointer[s]].order;
      if (held[s] != 2'd0) begin
        candidate_valid[s] = head_clear[s];
      end else begin
        candidate_valid[s] = arriving_valid[s] && !arriving_fenced[s] && !(rewind_held && (rewind_held_slice == 2'(s)));
      end
    end
    candidate[NUM_SLICES] = rewind_request;
    candidate_valid[NUM_SLICES] = rewind_held && !rewind_behind;
  end

  // register the rewind engine's request
  // The request enters a register here before it is arbitrated, because the rewind engine sits at the far end of the
  // spine and its grant would otherwise cross the spine twice in one cycle. The register fences the requests of its
  // slice as the engine did until its grant.
  assign rewind_ready = !rewind_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewind_held <= 1'b0;
    end else if (rewind_valid && !rewind_held) begin
      rewind_held <= 1'b1;
    end else if (grant[NUM_SLICES]) begin
      rewind_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rewind_valid && !rewind_held) begin
      rewind_request <= shorten(rewind_data);
      rewind_request.order <= rewind_order;
      rewind_held_slice <= rewind_slice;
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      rewind_fence[s] = rewind_held && (rewind_held_slice == 2'(s)) && (rewind_request.qpn == head_qpn[s])
                     && order_before(rewind_request.order, head_order[s]);
    end
  end

  // keep rewind requests behind older ones
  // A request that its slice emitted before a rewind of the same QP counts no more rewinds than that rewind's
  // number. It can still wait in the store when the rewind's request is ready, while rtx_ready is low or its fence
  // is being looked up, so the rewind's request is held until it has left. Each store entry of the rewind's slice
  // is compared a cycle ahead, against the entry and the request as they will be, to keep the QPN compare off the
  // grant. Only the entry's write enable arrives late, and it selects between two finished compares.
  assign rewind_incoming = request_t'(rewind_data);

  always_comb begin
    if (rewind_held) begin
      upcoming_slice = rewind_held_slice;
      upcoming_qpn = rewind_request.qpn;
      upcoming_order = rewind_request.order;
    end else begin
      upcoming_slice = rewind_slice;
      upcoming_qpn = rewind_incoming.qpn;
      upcoming_order = rewind_order;
    end
    arriving_after = (arriving[upcoming_slice].qpn == upcoming_qpn)
                  && !order_before(upcoming_order, arriving[upcoming_slice].order);
    for (int e = 0; e < REQ_CREDITS; e++) begin
      if (write_entry[upcoming_slice][e]) begin
        after_next[e] = arriving_after;
      end else begin
        after_next[e] = (store[upcoming_slice][e].qpn == upcoming_qpn)
                     && !order_before(upcoming_order, store[upcoming_slice][e].order);
      end
    end
  end

  always_ff @(posedge clk) begin
    after_rewind <= after_next;
  end

  always_comb begin
    rewind_behind = 1'b0;
    for (int e = 0; e < REQ_CREDITS; e++) begin
      if ((held[rewind_held_slice] == 2'd2 || (held[rewind_held_slice] == 2'd1 && read_pointer[rewind_held_slice] == 1'(e)))
          && after_rewind[e]) begin
        rewind_behind = 1'b1;
      end
    end
  end

  // rank the sources after the last grant
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      rank[i] = (i + 2 * SOURCES - 1 - int'(last_grant)) % SOURCES;
    end
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        ahead[i][j] = rank[j] < rank[i];
      end
    end
  end

  // pick round robin into the output buffer
  // The ranking comes from flops only, so a source's late valid passes one compare and the data select.
  always_comb begin
    granted = '0;
    for (int i = 0; i < SOURCES; i++) begin
      pick[i] = candidate_valid[i] && ((candidate_valid & ahead[i]) == '0);
      grant[i] = out_ready && pick[i];
      granted = short_t'(granted | (pick[i] ? candidate[i] : '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'd0;
    end else begin
      for (int i = 0; i < SOURCES; i++) begin
        if (grant[i]) begin
          last_grant <= 3'(i);
        end
      end
    end
  end

  // keep per-slice requests that lost arbitration
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic bypass;
    logic keep;

    assign bypass = grant[s] && (held[s] == 2'd0);
    assign keep = arriving_valid[s] && !bypass;

    // offer a stored head once its fence has been looked up
    // The fence of a stored head is registered, so a head is offered from its second cycle as head. A head that
    // is clear stays clear, because the rewinds ahead of it only move from missing to the inbox, then to the
    // rewind engine and out, so the registered value is never too permissive.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_clear[s] <= 1'b0;
      end else begin
        head_clear[s] <= (held[s] != 2'd0) && !(grant[s] && !bypass) && !head_fenced[s] && !rewind_fence[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[s] <= 2'd0;
        read_pointer[s] <= 1'b0;
        write_pointer[s] <= 1'b0;
        req_credit[s] <= 1'b0;
      end else begin
        req_credit[s] <= grant[s];
        held[s] <= held[s] + 2'(keep) - 2'(grant[s] && !bypass);
        if (keep) begin
          write_pointer[s] <= !write_pointer[s];
        end
        if (grant[s] && !bypass) begin
          read_pointer[s] <= !read_pointer[s];
        end
      end
    end

    for (genvar e = 0; e < REQ_CREDITS; e++) begin : g_entry
      logic gclk;
      short_t entry;

      assign write_entry[s][e] = keep && (write_pointer[s] == 1'(e));

      rcc_clock_gate u_gate (
        .clk(clk),
        .enable(write_entry[s][e]),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        entry <= arriving[s];
      end

      assign store[s][e] = entry;
    end
  end

  // register rtx output
  rcc_skid #(.WIDTH($bits(short_t))) u_rtx_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_offer(out_ready && (candidate_valid != '0)),
    .in_valid(out_ready && (candidate_valid != '0)),
    .in_ready(out_ready),
    .in_data(granted),
    .out_valid(rtx_valid),
    .out_ready(rtx_ready),
    .out_data(out_data),
    .held(),
    .count()
  );

  always_comb begin
    out_request = '0;
    out_request.kind = out_data.kind;
    out_request.retry = out_data.retry;
    out_request.qpn = out_data.qpn;
    out_request.psn = out_data.psn;
    out_request.wqe = out_data.wqe;
    out_request.offset = out_data.offset;
  end

  assign rtx_data = out_request;

endmodule
