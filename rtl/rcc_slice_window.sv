// ACK coalescing window

module rcc_slice_window
  import rcc_pkg::*;
#(
  parameter int DEPTH = COALESCE_DEPTH,
  parameter int INDEX_W = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic rst_n,

  // insert from the ACK input
  input  logic insert_valid,
  input  logic [QPN_W-1:0] insert_qpn,
  input  logic [PSN_W-1:0] insert_psn,
  input  logic [3:0] insert_ahead,
  output logic insert_accept,

  // a transmit event leaves the TX FIFO in this cycle, and did so in the previous one
  input  logic tx_leaving,
  input  logic tx_issued,

  // lookups for a TX head and a NAK head
  input  logic [QPN_W-1:0] tx_qpn,
  output logic tx_found,
  output logic [INDEX_W-1:0] tx_index,
  output logic [PSN_W-1:0] tx_psn,
  input  logic [QPN_W-1:0] nak_qpn,
  output logic nak_found,
  output logic [INDEX_W-1:0] nak_index,
  output logic [PSN_W-1:0] nak_psn,
  output logic nak_held,
  input  logic [QPN_W-1:0] timer_qpn,
  output logic timer_waiting,

  // entry taken along by an issued TX
  input  logic take_valid,
  input  logic [INDEX_W-1:0] take_index,

  // own issue candidate
  output logic cand_valid,
  output logic [INDEX_W-1:0] cand_index,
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

  output logic [INDEX_W:0] count
);

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] newest;
  logic [QPN_W-1:0] qpn [DEPTH];
  logic [PSN_W-1:0] psn [DEPTH];
  logic [INDEX_W-1:0] rr_pointer;
  logic [3:0] ahead [DEPTH];
  logic [3:0] ahead_next [DEPTH];
  logic [3:0] ahead_write [DEPTH];
  logic [DEPTH-1:0] clear;

  logic [DEPTH-1:0] busy_now;
  logic [DEPTH-1:0] merge_hit;
  logic [DEPTH-1:0] same_wait;
  logic crowded;
  logic [DEPTH-1:0] issuable;
  logic [DEPTH-1:0] issuable_upper;
  logic merge_found;
  logic [INDEX_W-1:0] merge_index;
  logic free_found;
  logic [INDEX_W-1:0] free_index;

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

  // lookups
  always_comb begin
    tx_found = 1'b0;
    tx_index = '0;
    nak_found = 1'b0;
    nak_index = '0;
    nak_held = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (valid[i] && !held[i] && clear[i] && qpn[i] == tx_qpn) begin
        tx_found = 1'b1;
        tx_index = INDEX_W'(i);
      end
      if (valid[i] && !held[i] && qpn[i] == nak_qpn) begin
        nak_found = 1'b1;
        nak_index = INDEX_W'(i);
      end
      if (valid[i] && held[i] && qpn[i] == nak_qpn) begin
        nak_held = 1'b1;
      end
    end
    tx_psn = psn[tx_index];
    nak_psn = psn[nak_index];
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

  // round-robin issue candidate
  always_comb begin
    issuable = valid & ~held & clear;
    for (int i = 0; i < DEPTH; i++) begin
      issuable_upper[i] = issuable[i] && (INDEX_W'(i) >= rr_pointer);
    end
    cand_valid = (issuable != '0);
    cand_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (issuable[i]) begin
        cand_index = INDEX_W'(i);
      end
    end
    if (issuable_upper != '0) begin
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (issuable_upper[i]) begin
          cand_index = INDEX_W'(i);
        end
      end
    end
    cand_qpn = qpn[cand_index];
    cand_psn = psn[cand_index];
  end

  // Merge only into the newest entry of the QP, and only when S0 cannot take it in this cycle, so the insert
  // does not wait for the grant. Otherwise the ACK takes a free entry, which becomes the newest of its QP.
  // While entries are free, merge only when both wait for the same transmit events, and keep an older entry that
  // waits for fewer of them. The transmit event that it waits for then takes it along, which keeps a hot QP at
  // one operation per cycle. A merge into an entry that waits longer only applies the ACK later.
  always_comb begin
    crowded = (count >= (INDEX_W + 1)'(DEPTH - 1));
    for (int i = 0; i < DEPTH; i++) begin
      busy_now[i] = (tx_found && tx_index == INDEX_W'(i)) || (cand_valid && cand_index == INDEX_W'(i))
                 || (nak_found && nak_index == INDEX_W'(i));
      same_wait[i] = (ahead_next[i] == insert_ahead) || clear[i];
      merge_hit[i] = valid[i] && !held[i] && newest[i] && !busy_now[i] && (same_wait[i] || crowded)
                  && qpn[i] == insert_qpn;
    end
    merge_found = (merge_hit != '0);
    merge_index = '0;
    free_found = 1'b0;
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (merge_hit[i]) begin
        merge_index = INDEX_W'(i);
      end
      if (!valid[i]) begin
        free_found = 1'b1;
        free_index = INDEX_W'(i);
      end
    end
    insert_accept = insert_valid && (merge_found || free_found);
  end

  // entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      held <= '0;
      newest <= '0;
      rr_pointer <= '0;
    end else begin
      if (grant) begin
        valid[cand_index] <= 1'b0;
        rr_pointer <= cand_index + 1'b1;
      end
      if (remove_valid) begin
        valid[remove_index] <= 1'b0;
      end
      if (take_valid) begin
        held[take_index] <= 1'b1;
      end
      if (done_valid) begin
        held[done_index] <= 1'b0;
        if (done_consume) begin
          valid[done_index] <= 1'b0;
        end
      end
      if (insert_accept && !merge_found) begin
        // the new cumulative ACK supersedes older waiting ACKs of the QP that S0 cannot take now
        for (int i = 0; i < DEPTH; i++) begin
          if (qpn[i] == insert_qpn) begin
            newest[i] <= 1'b0;
            if (!held[i] && !busy_now[i] && same_wait[i] && !psn_before(insert_psn, psn[i])) begin
              valid[i] <= 1'b0;
            end
          end
        end
        valid[free_index] <= 1'b1;
        held[free_index] <= 1'b0;
        newest[free_index] <= 1'b1;
      end
    end
  end

  // entry contents, the cumulative PSN wins on a merge
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_write[i] = ahead_next[i];
      if (insert_accept && INDEX_W'(i) == (merge_found ? merge_index : free_index)) begin
        ahead_write[i] = insert_ahead;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead[i] <= ahead_write[i];
      clear[i] <= (ahead_write[i] == '0) || (ahead_write[i] == 4'd1 && tx_leaving);
    end
    if (insert_accept) begin
      if (merge_found) begin
        if (psn_before(psn[merge_index], insert_psn)) begin
          psn[merge_index] <= insert_psn;
        end
      end else begin
        qpn[free_index] <= insert_qpn;
        psn[free_index] <= insert_psn;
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
