// ACK coalescing window

module rcc_slice_window
  import rcc_pkg::*;
#(
  parameter int DEPTH = COALESCE_DEPTH,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic rst_n,

  // events taken on the slice's inputs, and the sent flag of the ACK-port event
  input  logic tx_in_taken,
  input  logic [QPN_W-1:0] tx_in_qpn,
  input  logic [PSN_W-1:0] tx_in_psn,
  input  logic [QPN_W-1:0] ack_in_qpn,
  input  logic [PSN_W-1:0] ack_in_psn,
  output logic ack_in_sent,

  // insert from the ACK input
  input  logic insert_valid,
  input  logic [QPN_W-1:0] insert_qpn,
  input  logic [PSN_W-1:0] insert_psn,
  input  logic [3:0] insert_ahead,
  input  logic insert_sent,
  output logic insert_accept,

  // a transmit event leaves the TX FIFO in this cycle, and did so in the previous one
  input  logic tx_leaving,
  input  logic tx_issued,

  // lookups for a TX head and a NAK head; nak_lookup says that the ACK FIFO head is a NAK, which may take
  // its QP's first entry along, so that only then the entry counts as taken for a merge
  input  logic [QPN_W-1:0] tx_qpn,
  output logic tx_found,
  output logic [INDEX_W-1:0] tx_index,
  output logic [PSN_W-1:0] tx_psn,
  input  logic [QPN_W-1:0] nak_qpn,
  input  logic nak_lookup,
  output logic nak_found,
  output logic [INDEX_W-1:0] nak_index,
  output logic [PSN_W-1:0] nak_psn,
  output logic nak_held,
  input  logic [QPN_W-1:0] timer_qpn,
  output logic timer_waiting,

  // entry taken along by an issued TX
  input  logic take_valid,
  input  logic [INDEX_W-1:0] take_index,

  // QP whose evict records may still wait in the slice's record queue, and whether they do from the next cycle on
  input  logic [QPN_W-1:0] victim_qpn,
  input  logic victim_hold_next,

  // own issue candidate
  output logic cand_valid,
  output logic [INDEX_W-1:0] cand_index,
  output logic cand_waiting,
  output logic [QPN_W-1:0] cand_qpn,
  output logic [PSN_W-1:0] cand_psn,
  input  logic grant,

  // entry issued ahead of a NAK of its QP
  input  logic remove_valid,
  input  logic [INDEX_W-1:0] remove_index,

  // outcome of a taken entry at S3
  input  logic done_valid,
  input  logic [INDEX_W-1:0] done_index,
  input  logic done_consume,

  // snd_nxt of a line as it leaves S3
  input  logic known_valid,
  input  logic [QPN_W-1:0] known_qpn,
  input  logic [PSN_W-1:0] known_next,

  output logic [INDEX_W:0] count
);

  // Four hot QPs of the slice can each send and be acknowledged in turn.
  localparam int SENT_QPS = 4;

  logic sent_new;
  logic [QPN_W-1:0] sent_new_qpn;
  logic [PSN_W-1:0] sent_new_psn;
  logic [SENT_QPS-1:0] sent_valid;
  logic [QPN_W-1:2] sent_qpn [SENT_QPS];
  logic [PSN_W-1:0] sent_next [SENT_QPS];
  logic [SENT_QPS-1:0] sent_hit;
  logic [SENT_QPS-1:0] sent_load;
  logic [SENT_QPS-1:0] sent_match;
  logic [$clog2(SENT_QPS)-1:0] sent_turn;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] newest;
  logic [QPN_W-1:0] qpn [DEPTH];
  logic [PSN_W-1:0] psn [DEPTH];
  logic [DEPTH-1:0] rr_upper;
  logic [3:0] ahead [DEPTH];
  logic [3:0] ahead_next [DEPTH];
  logic [3:0] ahead_write [DEPTH];
  logic [DEPTH-1:0] clear;
  logic [PSN_W-1:0] bound [DEPTH];
  logic [DEPTH-1:0] known;
  logic [DEPTH-1:0] fit;
  logic [DEPTH-1:0] victim_held;

  logic [DEPTH-1:0] tx_match;
  logic [DEPTH-1:0] tx_first;
  logic [DEPTH-1:0] nak_match;
  logic [DEPTH-1:0] nak_first;
  logic [DEPTH-1:0] issuable;
  logic [DEPTH-1:0] issuable_upper;
  logic [DEPTH-1:0] cand_first;
  logic [DEPTH-1:0] cand_after;
  logic [DEPTH-1:0] busy_now;
  logic [DEPTH-1:0] merge_open;
  logic [DEPTH-1:0] merge_hit;
  logic [DEPTH-1:0] same_wait;
  logic [DEPTH-1:0] free_first;
  logic [PSN_W-1:0] insert_distance [DEPTH];
  logic [DEPTH-1:0] insert_later;
  logic [DEPTH-1:0] insert_covers;
  logic [DEPTH-1:0] insert_same;
  logic [PSN_W-1:0] insert_margin [DEPTH];
  logic [DEPTH-1:0] insert_fits;
  logic [DEPTH-1:0] merge_safe;
  logic [DEPTH-1:0] own_entry;
  logic [DEPTH-1:0] own_newest;
  logic [DEPTH-1:0] own_covers;
  logic [DEPTH-1:0] learn;
  logic learn_insert;
  logic [PSN_W-1:0] learn_margin;
  logic learn_fits;
  logic [PSN_W-1:0] inherit_bound;
  logic inherit_known;
  logic inherit_fit;
  logic crowded;
  logic merge_found;
  logic free_found;
  logic covered;
  logic insert_create;

  // bits after the lowest set bit of a vector, and that bit alone
  function automatic logic [DEPTH-1:0] after_of(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] after;
    after[0] = 1'b0;
    for (int i = 1; i < DEPTH; i++) begin
      after[i] = after[i-1] | bits[i-1];
    end
    return after;
  endfunction

  function automatic logic [DEPTH-1:0] first_of(input logic [DEPTH-1:0] bits);
    return bits & ~after_of(bits);
  endfunction

  function automatic logic [INDEX_W-1:0] index_of(input logic [DEPTH-1:0] one_hot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (one_hot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [PSN_W-1:0] psn_of(input logic [DEPTH-1:0] one_hot, input logic [PSN_W-1:0] values [DEPTH]);
    logic [PSN_W-1:0] value;
    value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      value = value | ({PSN_W{one_hot[i]}} & values[i]);
    end
    return value;
  endfunction

  // Keep the next PSN of the newest transmit event of each of four QPs that sent, from the slice's TX input.
  // Every transmit event that entered the TX FIFO before an ACK-port event enters the ACK FIFO is applied before
  // it, so an ACK whose PSN is not after its QP's next PSN here is flagged as sent. The record is written from a
  // register, to keep its compares off the TX input, so a transmit event counts for the ACK-port events that
  // enter two cycles or more after it. The two low QPN bits follow from bits 10:9 in a slice and are not kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_new <= 1'b0;
    end else begin
      sent_new <= tx_in_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_in_taken) begin
      sent_new_qpn <= tx_in_qpn;
      sent_new_psn <= tx_in_psn;
    end
  end

  // update the QP's entry, or replace the entries in turn
  always_comb begin
    for (int i = 0; i < SENT_QPS; i++) begin
      sent_hit[i] = sent_valid[i] && (sent_qpn[i] == sent_new_qpn[QPN_W-1:2]);
    end
    for (int i = 0; i < SENT_QPS; i++) begin
      sent_load[i] = sent_new && ((sent_hit != '0) ? sent_hit[i] : (sent_turn == i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= '0;
      sent_turn <= '0;
    end else begin
      sent_valid <= sent_valid | sent_load;
      if (sent_new && (sent_hit == '0)) begin
        sent_turn <= sent_turn + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SENT_QPS; i++) begin
      if (sent_load[i]) begin
        sent_qpn[i] <= sent_new_qpn[QPN_W-1:2];
        sent_next[i] <= sent_new_psn + 1'b1;
      end
    end
  end

  // flag the ACK-port event at the input
  always_comb begin
    for (int i = 0; i < SENT_QPS; i++) begin
      sent_match[i] = sent_valid[i] && (sent_qpn[i] == ack_in_qpn[QPN_W-1:2]) && !psn_before(sent_next[i], ack_in_psn);
    end
    ack_in_sent = (sent_match != '0);
  end

  // An entry holds an ACK that must wait while a transmit event accepted before it is still in the TX FIFO.
  // Count those events down as they issue, and let the entry go only at zero. The zero flag is kept in a flop, to
  // keep the count off the issue path, and looks ahead at the transmit event that leaves in this cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_next[i] = ahead[i];
      if (tx_issued && ahead[i] != '0) begin
        ahead_next[i] = ahead[i] - 1'b1;
      end
    end
  end

  // lookups, the lowest matching entry as one-hot
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tx_match[i] = valid[i] && !held[i] && clear[i] && qpn[i] == tx_qpn;
      nak_match[i] = valid[i] && !held[i] && qpn[i] == nak_qpn;
    end
    tx_first = first_of(tx_match);
    nak_first = first_of(nak_match);
    tx_found = (tx_match != '0);
    tx_index = index_of(tx_first);
    tx_psn = psn_of(tx_first, psn);
    nak_found = (nak_match != '0);
    nak_index = index_of(nak_first);
    nak_psn = psn_of(nak_first, psn);
    nak_held = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && held[i] && qpn[i] == nak_qpn) begin
        nak_held = 1'b1;
      end
    end
  end

  // find waiting ACKs of a timeout's QP
  always_comb begin
    timer_waiting = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && qpn[i] == timer_qpn) begin
        timer_waiting = 1'b1;
      end
    end
  end

  // Pick the round-robin candidate as one-hot. The entries at or after the pointer are kept as a mask in flops,
  // so the choice needs no compare with a pointer.
  always_comb begin
    issuable = valid & ~held & clear & ~victim_held;
    issuable_upper = issuable & rr_upper;
    cand_valid = (issuable != '0);
    cand_waiting = ((issuable & ~({DEPTH{take_valid}} & (DEPTH'(1) << take_index))) != '0);
    cand_first = (issuable_upper != '0) ? first_of(issuable_upper) : first_of(issuable);
    cand_index = index_of(cand_first);
    cand_qpn = '0;
    for (int i = 0; i < DEPTH; i++) begin
      cand_qpn = cand_qpn | ({QPN_W{cand_first[i]}} & qpn[i]);
    end
    cand_psn = psn_of(cand_first, psn);
    cand_after = after_of(cand_first);
  end

  // Order the insert's PSN against every entry in both directions from one difference, to avoid a second
  // subtractor per entry. This gives the same result as psn_before, including at zero and at half the PSN space.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      insert_distance[i] = psn[i] - insert_psn;
      insert_same[i] = (insert_distance[i] == '0);
      insert_later[i] = insert_distance[i][PSN_W-1];
      insert_covers[i] = insert_same[i] || (insert_distance[i][PSN_W-1] && insert_distance[i][PSN_W-2:0] != '0);
    end
  end

  // An ACK after snd_nxt changes nothing, so of two waiting ACKs the later one wins only when the line will take
  // it. Each entry keeps a lower bound of its line's snd_nxt, learnt from the operations of its QP that leave S3,
  // and an insert merges into it, or replaces it, only when the PSN that is kept is not after that bound. The
  // fit flag says that the entry's own PSN is not after the bound. A bound learnt in this cycle counts at once,
  // because a hot QP makes a new entry in almost every cycle. An insert flagged as sent names a PSN not after the
  // end of a transmit event that is applied before it, so it fits whatever the bound. This keeps ACKs merging
  // while the transmit events that they acknowledge still wait in the TX FIFO. An insert whose PSN is not after
  // that of a fitting entry of its QP, waiting or taken, is accepted and dropped, because that entry is applied
  // and leaves nothing for it to do.
  always_comb begin
    learn_margin = known_next - insert_psn;
    learn_fits = !learn_margin[PSN_W-1];
    learn_insert = known_valid && (known_qpn == insert_qpn);
    for (int i = 0; i < DEPTH; i++) begin
      insert_margin[i] = bound[i] - insert_psn;
      learn[i] = known_valid && valid[i] && qpn[i] == known_qpn;
      insert_fits[i] = insert_sent || (known[i] && !insert_margin[i][PSN_W-1]) || (learn[i] && learn_fits);
      merge_safe[i] = insert_same[i] || (insert_later[i] ? insert_fits[i] : fit[i]);
      own_entry[i] = valid[i] && qpn[i] == insert_qpn;
      own_newest[i] = own_entry[i] && newest[i];
      own_covers[i] = own_entry[i] && fit[i] && !insert_later[i];
    end
  end

  // A new entry takes the bound of the QP's newest entry, or else the one learnt in this cycle.
  always_comb begin
    inherit_bound = known_next;
    inherit_known = learn_insert;
    inherit_fit = insert_sent || (learn_insert && learn_fits);
    if (own_newest != '0 && !learn_insert) begin
      inherit_bound = psn_of(own_newest, bound);
      inherit_known = |(own_newest & known);
      inherit_fit = |(own_newest & insert_fits);
    end
  end

  // Merge only into the newest entry of the QP, and only when S0 cannot take it in this cycle, so the insert
  // does not wait for the grant. Otherwise the ACK takes a free entry, which becomes the newest of its QP.
  // While more than two entries are free, merge only when both wait for the same transmit events, and keep an
  // older entry that waits for fewer of them. The transmit event that it waits for then takes it along, which
  // keeps a hot QP at one operation per cycle. A merge into an entry that waits longer only applies the ACK
  // later. Merging from two free entries on, rather than one, leaves an entry for an ACK whose QP has none to
  // merge into, such as one whose newest entry is taken.
  // A QP has one newest valid entry at most, so merge_hit is one-hot and selects the entry directly.
  always_comb begin
    crowded = (count >= (INDEX_W + 1)'(DEPTH - 2));
    for (int i = 0; i < DEPTH; i++) begin
      busy_now[i] = tx_first[i] || cand_first[i] || (nak_lookup && nak_first[i]);
      same_wait[i] = (ahead_next[i] == insert_ahead) || clear[i];
      merge_open[i] = own_newest[i] && !held[i] && (same_wait[i] || crowded) && merge_safe[i];
    end
    merge_hit = merge_open & ~busy_now;
    merge_found = (merge_hit != '0);
    free_first = first_of(~valid);
    free_found = (valid != '1);
    covered = (own_covers != '0);
    insert_accept = insert_valid && (merge_found || covered || free_found);
    insert_create = insert_valid && !merge_found && !covered && free_found;
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      held <= '0;
      newest <= '0;
      rr_upper <= '1;
    end else begin
      if (grant) begin
        rr_upper <= cand_after;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (grant && cand_first[i]) begin
          valid[i] <= 1'b0;
        end
        if (remove_valid && remove_index == INDEX_W'(i)) begin
          valid[i] <= 1'b0;
        end
        if (take_valid && take_index == INDEX_W'(i)) begin
          held[i] <= 1'b1;
        end
        if (done_valid && done_index == INDEX_W'(i)) begin
          held[i] <= 1'b0;
          if (done_consume) begin
            valid[i] <= 1'b0;
          end
        end
        // the new cumulative ACK supersedes older waiting ACKs of the QP that S0 cannot take now
        if (insert_create) begin
          if (qpn[i] == insert_qpn) begin
            newest[i] <= 1'b0;
            if (!held[i] && !busy_now[i] && same_wait[i] && insert_covers[i] && (insert_same[i] || insert_fits[i])) begin
              valid[i] <= 1'b0;
            end
          end
          if (free_first[i]) begin
            valid[i] <= 1'b1;
            held[i] <= 1'b0;
            newest[i] <= 1'b1;
          end
        end
      end
    end
  end

  // entry contents, the cumulative PSN wins on a merge
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_write[i] = ahead_next[i];
      if (insert_valid && (merge_found ? merge_hit[i] : free_first[i])) begin
        ahead_write[i] = insert_ahead;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead[i] <= ahead_write[i];
      clear[i] <= (ahead_write[i] == '0) || (ahead_write[i] == 4'd1 && tx_leaving);
      if (insert_valid && merge_hit[i] && insert_later[i]) begin
        psn[i] <= insert_psn;
        fit[i] <= 1'b1;
      end
      if (learn[i]) begin
        bound[i] <= known_next;
        known[i] <= 1'b1;
      end
      // Keep the compare with the victim's QPN in a flop, to keep it off the issue path.
      victim_held[i] <= victim_hold_next && ((insert_valid && !merge_found && free_first[i]) ? (insert_qpn == victim_qpn)
                                                                                            : (qpn[i] == victim_qpn));
      if (insert_valid && !merge_found && free_first[i]) begin
        qpn[i] <= insert_qpn;
        psn[i] <= insert_psn;
        bound[i] <= inherit_bound;
        known[i] <= inherit_known;
        fit[i] <= inherit_fit;
      end
    end
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + (INDEX_W + 1)'(valid[i]);
    end
  end

endmodule
