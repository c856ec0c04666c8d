// Context line update

module rcc_slice_update
  import rcc_pkg::*;
(
  input  logic apply,
  input  logic is_ack,
  input  logic is_nak,
  input  logic is_tx,
  input  logic is_timeout,
  input  logic is_refill,
  input  logic is_install,
  input  logic [PSN_W-1:0] psn,
  input  logic [WQE_W-1:0] wqe,
  input  logic has_ack,
  input  logic [PSN_W-1:0] ack_psn,
  input  logic [2:0] refill_count,
  input  bnd_line_t fill_bnd,
  input  ctx_line_t fill_ctx,
  input  ctx_line_t ctx_in,
  input  bnd_line_t bnd_in,
  input  logic [TIME_W-1:0] time_now,
  input  logic [15:0] cfg_timeout,
  input  logic [RETRY_W-1:0] cfg_retry_max,
  input  logic [1:0] mem_reserved,
  input  logic mem_spare,

  output ctx_line_t ctx_out,
  output bnd_line_t bnd_out,
  output logic ctx_changed,
  output logic bnd_changed,
  output logic req_valid,
  output rq_kind_t req_kind,
  output logic [RETRY_W-1:0] req_retry,
  output logic [PSN_W-1:0] req_psn,
  output logic [WQE_W-1:0] req_wqe,
  output logic [15:0] req_offset,
  output logic spill_valid,
  output logic [SPILL_IDX_W-1:0] spill_index,
  output boundary_t spill_boundary,
  output logic spill_dropped,
  output logic refill_valid,
  output logic refill_deferred,
  output logic rewind_valid,
  output logic rewind_refill,
  output logic [1:0] mem_used,
  output logic spare_used
);

  localparam logic [RETRY_W-1:0] RETRY_TOP = '1;

  ctx_line_t ctx_mid;
  boundary_t slot_in [4];
  boundary_t slot_acked [4];
  boundary_t slot_new [4];
  boundary_t returned [4];
  logic [PSN_W-1:0] returned_after [4];
  logic [TIME_W-1:0] new_deadline;

  logic ack_enable;
  logic ack_valid;
  logic [PSN_W-1:0] ack_point;
  logic [3:0] retire;
  logic [2:0] retired;
  logic [2:0] count_acked;
  logic [PSN_W-1:0] start_acked;
  logic [PSN_W-1:0] start_after [4];
  logic [15:0] offset_after [4];
  logic [15:0] offset_kept;
  logic [15:0] offset_acked;
  logic all_acked;

  logic slot_free;
  logic stale;
  logic outstanding;
  logic [RETRY_W-1:0] retry_base;
  logic [RETRY_W-1:0] retry_next;
  logic retry_over;
  logic timer_due;
  logic timer_fired;

  logic [2:0] returned_count;
  logic [3:0] returned_acked;
  logic [2:0] skipped;
  logic [2:0] installed;
  logic [2:0] source;
  logic refill_applied;
  logic want_refill;
  logic refill_credit;

  assign new_deadline = time_now + cfg_timeout;

  always_comb begin
    slot_in[0] = bnd_in.slot0;
    slot_in[1] = bnd_in.slot1;
    slot_in[2] = bnd_in.slot2;
    slot_in[3] = bnd_in.slot3;
    returned[0] = fill_bnd.slot0;
    returned[1] = fill_bnd.slot1;
    returned[2] = fill_bnd.slot2;
    returned[3] = fill_bnd.slot3;
    // offsets against every possible message start, chosen after the retire count
    for (int i = 0; i < 4; i++) begin
      returned_after[i] = returned[i].end_psn + 1'b1;
      start_after[i] = slot_in[i].end_psn + 1'b1;
      offset_after[i] = psn[15:0] + ~slot_in[i].end_psn[15:0];
    end
    offset_kept = psn[15:0] - ctx_in.msg_start[15:0];
  end

  // acknowledgement part: an ACK, the implicit ACK of a NAK, or the ACK that a TX took along
  always_comb begin
    ack_enable = is_ack | is_nak | has_ack;
    ack_point = has_ack ? ack_psn : psn;
    ack_valid = ack_enable && psn_before(ctx_in.snd_una, ack_point) && !psn_before(ctx_in.snd_nxt, ack_point);
    for (int i = 0; i < 4; i++) begin
      retire[i] = ack_valid && (3'(i) < ctx_in.bnd_count) && psn_before(slot_in[i].end_psn, ack_point);
    end
    if (retire[3]) begin
      retired = 3'd4;
    end else if (retire[2]) begin
      retired = 3'd3;
    end else if (retire[1]) begin
      retired = 3'd2;
    end else if (retire[0]) begin
      retired = 3'd1;
    end else begin
      retired = 3'd0;
    end
    count_acked = ctx_in.bnd_count - retired;
    start_acked = (retired == 3'd0) ? ctx_in.msg_start : start_after[retired-1];
    offset_acked = (retired == 3'd0) ? offset_kept : offset_after[retired-1];
    for (int j = 0; j < 4; j++) begin
      slot_acked[j] = (j + int'(retired) < 4) ? slot_in[(j+int'(retired))%4] : '0;
    end
    all_acked = ack_valid && (ack_point == ctx_in.snd_nxt);
  end

  // retry count and timer state
  always_comb begin
    retry_base = ack_valid ? '0 : ctx_in.retry;
    retry_next = (retry_base == RETRY_TOP) ? RETRY_TOP : retry_base + 1'b1;
    retry_over = (retry_next > cfg_retry_max);
    timer_due = ctx_in.armed && time_reached(time_now, ctx_in.deadline);
    stale = psn_before(psn, ctx_in.snd_una);
    outstanding = psn_before(psn, ctx_in.snd_nxt);
    slot_free = !(ctx_in.bnd_count == 3'd4 && retired == 3'd0) && (ctx_in.spill_count == '0);
  end

  // refill beat: skip the acknowledged boundaries, install the rest in order
  always_comb begin
    returned_count = (refill_count > 3'd4) ? 3'd4 : refill_count;
    for (int j = 0; j < 4; j++) begin
      returned_acked[j] = (3'(j) < returned_count) && psn_before(returned[j].end_psn, ctx_in.snd_una);
    end
    if (returned_acked[3]) begin
      skipped = 3'd4;
    end else if (returned_acked[2]) begin
      skipped = 3'd3;
    end else if (returned_acked[1]) begin
      skipped = 3'd2;
    end else if (returned_acked[0]) begin
      skipped = 3'd1;
    end else begin
      skipped = 3'd0;
    end
    installed = returned_count - skipped;
    refill_applied = is_refill && ctx_in.refill_pending;
  end

  // event and beat
  always_comb begin
    ctx_mid = ctx_in;
    slot_new = slot_in;
    req_valid = 1'b0;
    req_kind = RQ_NAK;
    req_retry = '0;
    req_psn = '0;
    req_wqe = '0;
    req_offset = '0;
    spill_valid = 1'b0;
    spill_index = ctx_in.spill_head + ctx_in.spill_count[SPILL_IDX_W-1:0];
    spill_boundary = '{wqe: wqe, end_psn: psn};
    spill_dropped = 1'b0;
    rewind_valid = 1'b0;
    rewind_refill = 1'b0;
    timer_fired = 1'b0;
    source = '0;

    if (ack_valid) begin
      slot_new = slot_acked;
      ctx_mid.bnd_count = count_acked;
      ctx_mid.msg_start = start_acked;
      ctx_mid.snd_una = ack_point;
      ctx_mid.retry = '0;
      if (all_acked) begin
        ctx_mid.armed = 1'b0;
      end else begin
        ctx_mid.deadline = new_deadline;
      end
    end

    // transmit
    if (is_tx) begin
      if (slot_free) begin
        slot_new[count_acked[1:0]] = '{wqe: wqe, end_psn: psn};
        ctx_mid.bnd_count = count_acked + 1'b1;
      end else if (ctx_in.spill_count < 8'(SPILL_RING)) begin
        spill_valid = 1'b1;
        ctx_mid.spill_count = ctx_in.spill_count + 1'b1;
      end else begin
        spill_dropped = 1'b1;
      end
      ctx_mid.snd_nxt = psn + 1'b1;
      ctx_mid.last_wqe = wqe;
      if (!ctx_mid.armed) begin
        ctx_mid.armed = 1'b1;
        ctx_mid.deadline = new_deadline;
      end
    end

    // go-back-N NAK after its implicit acknowledgement
    if (is_nak && outstanding) begin
      ctx_mid.retry = retry_next;
      req_retry = retry_next;
      req_psn = psn;
      if (retry_over) begin
        req_valid = 1'b1;
        req_kind = RQ_ERROR;
        ctx_mid.armed = 1'b0;
        ctx_mid.error = 1'b1;
      end else if (!stale && count_acked != 3'd0) begin
        req_valid = 1'b1;
        req_kind = RQ_NAK;
        req_wqe = slot_acked[0].wqe;
        req_offset = offset_acked;
        ctx_mid.armed = 1'b1;
        ctx_mid.deadline = new_deadline;
      end else if (!stale && ctx_in.spill_count != '0) begin
        rewind_valid = 1'b1;
        rewind_refill = !ctx_in.refill_pending;
        ctx_mid.refill_pending = 1'b1;
        ctx_mid.armed = 1'b1;
        ctx_mid.deadline = new_deadline;
      end
    end

    // timer expiry from the sweep or an injected event
    if (is_timeout && timer_due) begin
      timer_fired = 1'b1;
      ctx_mid.retry = retry_next;
      ctx_mid.deadline = new_deadline;
      req_valid = 1'b1;
      req_retry = retry_next;
      req_psn = ctx_in.snd_una;
      if (retry_over) begin
        req_kind = RQ_ERROR;
        ctx_mid.armed = 1'b0;
        ctx_mid.error = 1'b1;
      end else begin
        req_kind = RQ_TIMEOUT;
        req_wqe = slot_in[0].wqe;
        req_offset = 16'(ctx_in.snd_una - ctx_in.msg_start);
      end
    end

    // boundaries returned from the spill ring
    if (refill_applied) begin
      for (int d = 0; d < 4; d++) begin
        source = 3'(d) - ctx_in.bnd_count + skipped;
        if (3'(d) >= ctx_in.bnd_count && source < returned_count) begin
          slot_new[d] = returned[source[1:0]];
        end
      end
      ctx_mid.bnd_count = ((ctx_in.bnd_count + installed) > 3'd4) ? 3'd4 : ctx_in.bnd_count + installed;
      if (skipped != 3'd0 && ctx_in.bnd_count == 3'd0) begin
        ctx_mid.msg_start = returned_after[skipped-1];
      end
      ctx_mid.spill_head = ctx_in.spill_head + SPILL_IDX_W'(returned_count);
      ctx_mid.spill_count = (ctx_in.spill_count > 8'(returned_count)) ? ctx_in.spill_count - 8'(returned_count) : 8'd0;
      ctx_mid.refill_pending = 1'b0;
    end

    // install from context memory
    if (is_install) begin
      ctx_mid = fill_ctx;
      slot_new[0] = fill_bnd.slot0;
      slot_new[1] = fill_bnd.slot1;
      slot_new[2] = fill_bnd.slot2;
      slot_new[3] = fill_bnd.slot3;
    end

    if (!apply) begin
      ctx_mid = ctx_in;
      slot_new = slot_in;
      req_valid = 1'b0;
      spill_valid = 1'b0;
      spill_dropped = 1'b0;
      rewind_valid = 1'b0;
      timer_fired = 1'b0;
    end
  end

  // refill rule after every operation
  always_comb begin
    want_refill = apply && !is_install && !rewind_valid && (ctx_mid.bnd_count < 3'd4) && (ctx_mid.spill_count != '0) && !ctx_mid.refill_pending;
    refill_credit = (mem_reserved > {1'b0, spill_valid}) || mem_spare;
    refill_valid = want_refill && refill_credit;
    refill_deferred = want_refill && !refill_credit;
    mem_used = 2'(spill_valid) + 2'(refill_valid) + 2'(rewind_valid);
    spare_used = (mem_used > mem_reserved);
    ctx_out = ctx_mid;
    if (refill_valid) begin
      ctx_out.refill_pending = 1'b1;
    end
  end

  always_comb begin
    bnd_out.slot0 = slot_new[0];
    bnd_out.slot1 = slot_new[1];
    bnd_out.slot2 = slot_new[2];
    bnd_out.slot3 = slot_new[3];
  end

  // changed lines go to the write buffer
  always_comb begin
    ctx_changed = apply && (is_install || ack_valid || is_tx || (is_nak && outstanding) || timer_fired || refill_applied || refill_valid);
    bnd_changed = apply && (is_install || retired != 3'd0 || (is_tx && slot_free) || (refill_applied && installed != 3'd0));
  end

endmodule
