// Event ingress and steering

module rcc_ingress import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic allow,
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [63:0] ack_data,
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [63:0] tx_data,
  input  logic timeout_valid,
  output logic timeout_ready,
  input  logic [QPN_W-1:0] timeout_qpn,
  input  logic [5:0] held_events [NUM_SLICES],
  input  logic [7:0] missq_free,
  output logic [NUM_SLICES-1:0] slice_ack_valid,
  input  logic [NUM_SLICES-1:0] slice_ack_ready,
  output logic [63:0] slice_ack_data [NUM_SLICES],
  output logic [NUM_SLICES-1:0] slice_tx_valid,
  input  logic [NUM_SLICES-1:0] slice_tx_ready,
  output logic [63:0] slice_tx_data [NUM_SLICES],
  output logic bad_event
);

  // Cover the events admitted while the space check catches up, which is two per cycle over four flop stages and
  // one timeout.
  localparam int LAG_MARGIN = 12;
  localparam int SKID_DEPTH = 2;
  // The ACK port is ready only while every slice's ACK skid has room, so a burst of ACK-port events into one slice
  // would stop the port for all. Ten entries per slice absorb such a burst at one event per cycle, with the cycle
  // that the inbox output register adds to the record path.
  localparam int ACK_SKID_DEPTH = 10;
  localparam int ACK_CNT_W = $clog2(ACK_SKID_DEPTH + 1);
  localparam int ACK_PATH_W = $clog2(ACK_SKID_DEPTH + 2);

  // Carry only the defined event fields between the pins and the slices: the op's low two bits, QPN and PSN of
  // ACK-port events, and WQE index, QPN and PSN of transmit events. The sent flag travels beside the ACK skids.
  localparam int ACK_W = 50;
  localparam int TX_W = 56;

  logic space_ok;
  logic port_allow;
  event_t ack_event;
  event_t tx_event;
  event_t timeout_event;
  logic [ACK_W-1:0] ack_short;
  logic sent_qp;
  logic sent_psn;
  logic sent_now;
  logic [NUM_SLICES-1:0] sent_pending;
  logic [ACK_CNT_W-1:0] sent_index [NUM_SLICES];
  logic sent_flag [NUM_SLICES][ACK_SKID_DEPTH];
  logic sent_value [NUM_SLICES][ACK_SKID_DEPTH];
  logic [NUM_SLICES-1:0] ack_out_sent;
  logic [NUM_SLICES-1:0] east_ack_sent;
  logic timeout_head_valid;
  logic timeout_leave;
  logic [QPN_W-1:0] timeout_head_qpn;
  logic [1:0] timeout_count;
  logic tx_last_valid;
  logic [QPN_W-1:0] tx_last_qpn;
  logic [PSN_W-1:0] tx_last_next;
  logic [ACK_W-1:0] timeout_short;
  logic [TX_W-1:0] tx_short;
  logic [1:0] ack_slice;
  logic [1:0] tx_slice;
  logic [1:0] timeout_slice;
  logic [NUM_SLICES-1:0] ack_skid_ready;
  logic [NUM_SLICES-1:0] tx_skid_ready;
  logic [NUM_SLICES-1:0] ack_head_valid;
  logic [NUM_SLICES-1:0] ack_head_ready;
  logic [ACK_W-1:0] ack_head [NUM_SLICES];
  logic [ACK_CNT_W-1:0] ack_count [NUM_SLICES];
  logic [NUM_SLICES-1:0] tx_head_valid;
  logic [NUM_SLICES-1:0] tx_head_ready;
  logic [TX_W-1:0] tx_head [NUM_SLICES];
  logic [1:0] tx_count [NUM_SLICES];
  logic [NUM_SLICES-1:0] contention;
  logic [NUM_SLICES-1:0] timeout_wins;
  logic timeout_first;
  logic [NUM_SLICES-1:0] ack_out_valid;
  logic [ACK_W-1:0] ack_out_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] east_ack_valid;
  logic [NUM_SLICES-1:0] east_tx_valid;
  logic [ACK_W-1:0] east_ack_data [NUM_SLICES];
  logic [TX_W-1:0] east_tx_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] ack_drain;
  logic [NUM_SLICES-1:0] tx_drain;
  logic [7:0] held_sum;
  logic [5:0] in_flight;
  logic [5:0] in_flight_next;
  logic [9:0] space_need;
  logic [NUM_SLICES-1:0] tx_leave;
  logic [TX_W-1:0] tx_held [NUM_SLICES][SKID_DEPTH];
  logic [1:0] tx_path [NUM_SLICES];
  logic [ACK_W-1:0] ack_held [NUM_SLICES][ACK_SKID_DEPTH];
  logic [NUM_SLICES-1:0] ack_leave;
  logic [NUM_SLICES-1:0] ack_in_east;
  logic [ACK_PATH_W-1:0] ack_path [NUM_SLICES];
  logic [NUM_SLICES-1:0] same_qp_behind;
  logic [NUM_SLICES-1:0] tx_order_ok;
  logic [NUM_SLICES-1:0] tx_head_go;
  logic [NUM_SLICES-1:0] tx_give;
  logic [ACK_PATH_W-1:0] tx_kept [NUM_SLICES][SKID_DEPTH];
  logic [ACK_PATH_W-1:0] tx_ahead [NUM_SLICES][SKID_DEPTH];
  logic [ACK_PATH_W-1:0] tx_ahead_next [NUM_SLICES][SKID_DEPTH];
  logic tx_same [NUM_SLICES][SKID_DEPTH];
  logic tx_same_kept [NUM_SLICES][SKID_DEPTH];
  logic tx_same_next [NUM_SLICES][SKID_DEPTH];
  logic [NUM_SLICES-1:0] ack_give;
  logic [NUM_SLICES-1:0] ack_take;
  logic [1:0] ack_ahead [NUM_SLICES][ACK_SKID_DEPTH];
  logic [1:0] ack_kept [NUM_SLICES][ACK_SKID_DEPTH];
  logic [1:0] ack_ahead_next [NUM_SLICES][ACK_SKID_DEPTH];
  logic [1:0] east_ack_ahead [NUM_SLICES];
  logic [1:0] east_ahead_next [NUM_SLICES];

  assign port_allow = allow && space_ok;

  // convert port formats
  always_comb begin
    ack_event = '0;
    ack_event.op = ack_data[62] ? EV_NAK : EV_ACK;
    ack_event.qpn = ack_data[47:24];
    ack_event.psn = ack_data[23:0];
    tx_event = '0;
    tx_event.op = EV_TX;
    tx_event.wqe = tx_data[55:48];
    tx_event.qpn = tx_data[47:24];
    tx_event.psn = tx_data[23:0];
    timeout_event = '0;
    timeout_event.op = EV_TIMEOUT;
    timeout_event.qpn = timeout_head_qpn;
    ack_short = {ack_event.op[1:0], ack_event.qpn, ack_event.psn};
    timeout_short = {timeout_event.op[1:0], timeout_event.qpn, timeout_event.psn};
    tx_short = {tx_event.wqe, tx_event.qpn, tx_event.psn};
  end

  // Keep the QP and the next PSN of the last transmit event taken. An ACK taken in a later cycle is applied after
  // it, so an ACK of that QP whose PSN is not after the next PSN is flagged as sent, and the slice's window may
  // keep it whatever it has learnt of the line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_last_valid <= 1'b0;
    end else if (tx_valid && tx_ready) begin
      tx_last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      tx_last_qpn <= tx_event.qpn;
      tx_last_next <= tx_event.psn + 1'b1;
    end
  end

  // Compare the ACK into two flops of its own and apply the flag to the skid entry in the next cycle. The compares
  // would otherwise reach every ACK skid entry from the pins.
  always_ff @(posedge clk) begin
    sent_qp <= tx_last_valid && (tx_last_qpn == ack_event.qpn);
    sent_psn <= !psn_before(tx_last_next, ack_event.psn);
  end

  assign sent_now = sent_qp && sent_psn;

  assign ack_slice = qpn_slice(ack_event.qpn);
  assign tx_slice = qpn_slice(tx_event.qpn);
  assign timeout_slice = qpn_slice(timeout_head_qpn);

  // A port is ready only when every slice skid has room, because the slice of the next beat is not known yet.
  assign ack_ready = &ack_skid_ready;
  assign tx_ready = &tx_skid_ready;

  // flag reserved kinds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_event <= 1'b0;
    end else begin
      bad_event <= ack_valid && ack_ready && ack_data[63];
    end
  end

  // steer into slice skids at the pins
  // The transmit skids' tail gates open on tx_ready alone, to keep tx_valid off the gate enables.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_skid
    rcc_skid #(.WIDTH(ACK_W), .DEPTH(ACK_SKID_DEPTH)) u_ack_skid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .allow(port_allow),
      .in_offer(ack_valid && ack_ready),
      .in_valid(ack_valid && ack_ready && !ack_data[63] && (ack_slice == 2'(s))),
      .in_ready(ack_skid_ready[s]),
      .in_data(ack_short),
      .out_valid(ack_head_valid[s]),
      .out_ready(ack_head_ready[s]),
      .out_data(ack_head[s]),
      .held(ack_held[s]),
      .count(ack_count[s])
    );

    rcc_skid #(.WIDTH(TX_W), .DEPTH(SKID_DEPTH)) u_tx_skid (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .allow(port_allow),
      .in_offer(tx_ready),
      .in_valid(tx_valid && tx_ready && (tx_slice == 2'(s))),
      .in_ready(tx_skid_ready[s]),
      .in_data(tx_short),
      .out_valid(tx_head_valid[s]),
      .out_ready(tx_head_ready[s]),
      .out_data(tx_head[s]),
      .held(tx_held[s]),
      .count(tx_count[s])
    );
  end

  // keep sent flags beside the ACK skids
  // A flag is written one cycle after its beat, at the position that the beat took, and follows the skid's shifts.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < ACK_SKID_DEPTH; i++) begin
        sent_value[s][i] = sent_flag[s][i];
        if (sent_pending[s] && (sent_index[s] == ACK_CNT_W'(i))) begin
          sent_value[s][i] = sent_now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        sent_pending[s] <= 1'b0;
      end else begin
        sent_pending[s] <= ack_take[s];
      end
      sent_index[s] <= ack_count[s] - ACK_CNT_W'(ack_give[s]);
      for (int i = 0; i < ACK_SKID_DEPTH; i++) begin
        sent_flag[s][i] <= (ack_give[s] && (i + 1 < ACK_SKID_DEPTH)) ? sent_value[s][i + 1 < ACK_SKID_DEPTH ? i + 1 : i]
                                                                     : sent_value[s][i];
      end
    end
  end

  // find where each slice path drains
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s % 2 == 1) begin
        ack_drain[s] = !east_ack_valid[s] || slice_ack_ready[s];
        tx_drain[s] = !east_tx_valid[s] || slice_tx_ready[s];
      end else begin
        ack_drain[s] = slice_ack_ready[s];
        tx_drain[s] = slice_tx_ready[s];
      end
    end
  end

  // count the older transmit events of each ACK-port beat
  // A beat records how many transmit events of its slice are still between the pins and the slice when it is
  // accepted, and counts them down as they are handed over. It carries the rest into the slice, which adds them to
  // the transmit events already in its FIFO, so the beat takes effect after every transmit event accepted before
  // it without waiting in the top. Younger transmit events are never counted, because one that waits behind an
  // older NAK would otherwise wait for that NAK's own count.
  // The head count of an empty skid follows the path, as for a beat accepted in the cycle before. A timeout goes
  // ahead of the skid's head and carries that count, so the slice holds a transmit event behind a timeout only
  // when the transmit event came later, and never while an event ahead of the timeout waits for that transmit event.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      tx_leave[s] = slice_tx_valid[s] && slice_tx_ready[s];
      tx_path[s] = 2'(tx_count[s]) + 2'(east_tx_valid[s]) - 2'(tx_leave[s]);
      ack_give[s] = ack_head_valid[s] && ack_head_ready[s];
      ack_take[s] = ack_valid && ack_ready && !ack_data[63] && (ack_slice == 2'(s)) && ack_skid_ready[s];
      for (int i = 0; i < ACK_SKID_DEPTH; i++) begin
        ack_kept[s][i] = ack_ahead[s][i];
        if (ack_give[s] && (i + 1 < ACK_SKID_DEPTH)) begin
          ack_kept[s][i] = ack_ahead[s][i + 1 < ACK_SKID_DEPTH ? i + 1 : i];
        end
        ack_ahead_next[s][i] = ack_kept[s][i] - 2'((ack_kept[s][i] != 2'd0) && tx_leave[s]);
        if ((ack_take[s] || (i == 0)) && (ACK_CNT_W'(ack_count[s]) - ACK_CNT_W'(ack_give[s]) == ACK_CNT_W'(i))) begin
          ack_ahead_next[s][i] = tx_path[s];
        end
      end
      east_ahead_next[s] = east_ack_ahead[s] - 2'((east_ack_ahead[s] != 2'd0) && tx_leave[s]);
      if (ack_out_valid[s] && ack_drain[s]) begin
        east_ahead_next[s] = ack_ahead[s][0] - 2'((ack_ahead[s][0] != 2'd0) && tx_leave[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        east_ack_ahead[s] <= 2'd0;
      end else begin
        east_ack_ahead[s] <= east_ahead_next[s];
      end
      for (int i = 0; i < ACK_SKID_DEPTH; i++) begin
        if (!rst_n) begin
          ack_ahead[s][i] <= 2'd0;
        end else begin
          ack_ahead[s][i] <= ack_ahead_next[s][i];
        end
      end
    end
  end

  // hold transmit events behind older NAKs of their QP
  // The same rule in the other direction, so that a NAK that reached the pins before a transmit event of its QP
  // is not applied after it. An ACK gives the same snd_una in either order, so a transmit event never waits for
  // one, which lets one QP send an ACK and a transmit event in every cycle.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      ack_in_east[s] = east_ack_valid[s] && (east_ack_data[s][49:48] != EV_TIMEOUT[1:0]);
      ack_leave[s] = (s % 2 == 1) ? (ack_in_east[s] && slice_ack_ready[s]) : ack_give[s];
      ack_path[s] = ACK_PATH_W'(ack_count[s]) + ACK_PATH_W'(ack_in_east[s]) - ACK_PATH_W'(ack_leave[s]);
      same_qp_behind[s] = ack_in_east[s] && (east_ack_data[s][49:48] == EV_NAK[1:0])
                       && (east_ack_data[s][33:26] == tx_event.qpn[9:2]);
      for (int i = 0; i < ACK_SKID_DEPTH; i++) begin
        if ((ACK_CNT_W'(i) < ack_count[s]) && (ack_held[s][i][49:48] == EV_NAK[1:0])
            && (ack_held[s][i][33:26] == tx_event.qpn[9:2])) begin
          same_qp_behind[s] = 1'b1;
        end
      end
      tx_order_ok[s] = !tx_same[s][0] || (tx_ahead[s][0] == '0);
      tx_head_go[s] = tx_head_valid[s] && tx_order_ok[s];
      tx_give[s] = tx_head_valid[s] && tx_head_ready[s];
      // Write the tail position whether or not a beat is taken, so tx_valid and the steering stay off these flops.
      // The path count is kept whatever the compare finds, and the same-QP flag alone decides whether it holds.
      for (int i = 0; i < SKID_DEPTH; i++) begin
        tx_kept[s][i] = tx_ahead[s][i];
        tx_same_kept[s][i] = tx_same[s][i];
        if (tx_give[s] && (i + 1 < SKID_DEPTH)) begin
          tx_kept[s][i] = tx_ahead[s][i + 1 < SKID_DEPTH ? i + 1 : i];
          tx_same_kept[s][i] = tx_same[s][i + 1 < SKID_DEPTH ? i + 1 : i];
        end
        tx_ahead_next[s][i] = tx_kept[s][i] - ACK_PATH_W'((tx_kept[s][i] != '0) && ack_leave[s]);
        tx_same_next[s][i] = tx_same_kept[s][i];
        if (2'(tx_count[s]) - 2'(tx_give[s]) == 2'(i)) begin
          tx_ahead_next[s][i] = ack_path[s];
          tx_same_next[s][i] = same_qp_behind[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (!rst_n) begin
          tx_ahead[s][i] <= '0;
          tx_same[s][i] <= 1'b0;
        end else begin
          tx_ahead[s][i] <= tx_ahead_next[s][i];
          tx_same[s][i] <= tx_same_next[s][i];
        end
      end
    end
  end

  // take timeouts into a skid
  // The skid's registered ready keeps the steering of a timeout off the armed table's registers.
  rcc_skid #(.WIDTH(QPN_W), .DEPTH(SKID_DEPTH)) u_timeout_skid (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .allow(1'b1),
    .in_offer(timeout_valid),
    .in_valid(timeout_valid),
    .in_ready(timeout_ready),
    .in_data(timeout_qpn),
    .out_valid(timeout_head_valid),
    .out_ready(timeout_leave),
    .out_data(timeout_head_qpn),
    .held(),
    .count(timeout_count)
  );

  // share ack path with timeouts
  // Alternate the two sources when both want one slice, to avoid starving timeouts under a steady ACK stream.
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      contention[s] = timeout_head_valid && (timeout_slice == 2'(s)) && ack_head_valid[s];
      timeout_wins[s] = timeout_head_valid && (timeout_slice == 2'(s)) && ack_drain[s];
      timeout_wins[s] = timeout_wins[s] && (!ack_head_valid[s] || timeout_first);
      ack_head_ready[s] = ack_drain[s] && !timeout_wins[s];
      ack_out_valid[s] = ack_head_valid[s] || timeout_wins[s];
      ack_out_data[s] = timeout_wins[s] ? timeout_short : ack_head[s];
      ack_out_sent[s] = !timeout_wins[s] && sent_value[s][0];
      tx_head_ready[s] = tx_drain[s] && tx_order_ok[s];
    end
  end

  assign timeout_leave = |timeout_wins;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_first <= 1'b0;
    end else if (|(contention & ack_drain)) begin
      timeout_first <= !timeout_first;
    end
  end

  // add east stage
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if ((s % 2 == 0) || !rst_n) begin
        east_ack_valid[s] <= 1'b0;
        east_tx_valid[s] <= 1'b0;
      end else begin
        if (ack_out_valid[s] && ack_drain[s]) begin
          east_ack_valid[s] <= 1'b1;
        end else if (slice_ack_ready[s]) begin
          east_ack_valid[s] <= 1'b0;
        end
        if (tx_head_go[s] && tx_drain[s]) begin
          east_tx_valid[s] <= 1'b1;
        end else if (slice_tx_ready[s]) begin
          east_tx_valid[s] <= 1'b0;
        end
      end
      if (ack_out_valid[s] && ack_drain[s]) begin
        east_ack_data[s] <= ack_out_data[s];
        east_ack_sent[s] <= ack_out_sent[s];
      end
      if (tx_head_go[s] && tx_drain[s]) begin
        east_tx_data[s] <= tx_head[s];
      end
    end
  end

  // drive slice inputs
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (s % 2 == 1) begin
        slice_ack_valid[s] = east_ack_valid[s];
        slice_ack_data[s] = {1'b0, east_ack_data[s][49:48], 2'd0, east_ack_sent[s], east_ack_ahead[s], 8'd0,
                             east_ack_data[s][47:0]};
        slice_tx_valid[s] = east_tx_valid[s];
        slice_tx_data[s] = {EV_TX, 5'd0, east_tx_data[s]};
      end else begin
        slice_ack_valid[s] = ack_out_valid[s];
        slice_ack_data[s] = {1'b0, ack_out_data[s][49:48], 2'd0, ack_out_sent[s], ack_ahead[s][0], 8'd0,
                             ack_out_data[s][47:0]};
        slice_tx_valid[s] = tx_head_go[s];
        slice_tx_data[s] = {EV_TX, 5'd0, tx_head[s]};
      end
    end
  end

  // count events on their way in
  always_comb begin
    in_flight_next = 6'(timeout_valid) + 6'(timeout_count);
    for (int s = 0; s < NUM_SLICES; s++) begin
      in_flight_next = in_flight_next + 6'(ack_count[s]) + 6'(tx_count[s]);
      in_flight_next = in_flight_next + 6'(east_ack_valid[s]) + 6'(east_tx_valid[s]);
    end
  end

  // compare parked space with demand
  // Sum and compare in separate cycles to keep the adder tree off the ready flops, and let the margin cover the lag.
  assign space_need = 10'(held_sum) + 10'(in_flight) + 10'(LAG_MARGIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_sum <= 8'd0;
      in_flight <= 6'd0;
      space_ok <= 1'b0;
    end else begin
      held_sum <= 8'(held_events[0]) + 8'(held_events[1]) + 8'(held_events[2]) + 8'(held_events[3]);
      in_flight <= in_flight_next;
      space_ok <= 10'(missq_free) >= space_need;
    end
  end

endmodule
