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
  input  logic is_flush,
  input  logic [PSN_W-1:0] psn,
  input  logic [PSN_W-1:0] psn_next,
  input  logic [WQE_W-1:0] wqe,
  input  logic has_ack,
  input  logic [PSN_W-1:0] ack_point,
  input  logic [2:0] refill_count,
  input  logic [6:0] refill_used,
  input  logic refill_skipped,
  input  logic [PSN_W-1:0] refill_start,
  input  bnd_line_t fill_bnd,
  input  ctx_line_t fill_ctx,
  input  ctx_line_t ctx_in,
  input  bnd_line_t bnd_in,
  input  logic [TIME_W-1:0] time_now,
  input  logic [15:0] cfg_timeout,
  input  logic [RETRY_W-1:0] cfg_retry_max,
  input  logic [1:0] mem_reserved,
  input  logic mem_spare,
  input  logic refill_room,

  // boundary extension of the line, when it holds one
  input  logic x_mine,
  input  logic x_room,
  input  logic x_free,
  input  logic x_after,
  input  logic [PSN_W-1:0] x_base,
  input  logic [PSN_W-1:0] x_next,
  input  logic x_last_place,
  input  logic [4:0] x_count,
  input  logic x_skip_any,
  input  boundary_t x_window [4],
  input  logic [3:0] x_window_valid,
  input  logic [PSN_W-1:0] x_skip_end,
  input  logic [PSN_W-1:0] x_skip_start,
  input  boundary_t x_tail,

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
  output logic refill_blocked,
  output logic rewind_valid,
  output logic rewind_refill,
  output logic x_take,
  output logic [4:0] x_take_retired,
  output logic x_append,
  output logic x_append_after,
  output logic x_drop_head,
  output logic x_flush,
  output logic due
);

  localparam logic [RETRY_W-1:0] RETRY_TOP = '1;

  // PSN order as psn_before of the package, built as a comparison tree because a subtractor carry chain is too
  // deep for S3
  function automatic logic psn_older(input logic [PSN_W-1:0] a, input logic [PSN_W-1:0] b);
    logic [31:0] less;
    logic [31:0] same;
    less = '0;
    same = '1;
    for (int i = 0; i < PSN_W - 1; i++) begin
      less[i] = !a[i] && b[i];
      same[i] = (a[i] == b[i]);
    end
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        less[i] = less[i+width] || (same[i+width] && less[i]);
        same[i] = same[i+width] && same[i];
      end
    end
    return a[PSN_W-1] ^ b[PSN_W-1] ^ less[0];
  endfunction

  boundary_t slot_in [4];
  boundary_t returned [4];
  logic [TIME_W-1:0] new_deadline;

  // compares against the line, all side by side
  logic una_before_ack;
  logic nxt_before_ack;
  logic [3:0] end_before_ack;
  logic psn_before_una;
  logic psn_before_nxt;
  logic ack_at_nxt;
  logic una_at_nxt;
  logic [3:0] returned_before_una;
  logic [PSN_W-1:0] returned_after [4];
  logic timer_reached;
  logic [4:0] count_is;
  logic [3:0] in_count;
  logic spill_empty;
  logic spill_full;
  logic spill_cap;

  // boundary extension
  logic x_passed;
  logic x_in_line;
  logic x_pass;
  logic x_hold;
  logic x_follow;
  logic x_used;
  logic x_starts;
  logic x_add_after;
  logic x_rotate;
  logic [3:0] x_after_valid;
  logic [8:0] len_is;
  logic x_add;
  logic flush_valid;
  logic flush_front;
  logic flush_back;
  logic [PSN_W-1:0] x_start;
  logic [15:0] x_offset;

  // acknowledgement
  logic ack_enable;
  logic ack_valid;
  logic all_acked;
  logic ring_cleared;
  logic [3:0] retire;
  logic [4:0] retired_is;
  logic [3:0] kept;
  logic any_kept;
  logic slots_full;
  logic [3:0] free_at;
  boundary_t slot_acked [4];
  logic [PSN_W-1:0] start_after [4];
  logic [PSN_W-1:0] start_acked;
  logic [15:0] offset_after [4];
  logic [15:0] offset_kept;
  logic [15:0] offset_acked;
  logic [2:0] count_acked;
  logic [2:0] count_after_tx;

  // transmit, NAK and timer
  logic slot_free;
  logic tx_slot;
  logic tx_ring;
  logic ring_room;
  logic tx_spill;
  logic tx_shift;
  logic nak_active;
  logic nak_hit;
  logic nak_rewind;
  logic [RETRY_W-1:0] retry_kept;
  logic [RETRY_W-1:0] retry_next;
  logic retry_over;
  logic timer_due;
  logic timer_fired;
  logic error_now;

  // refill beat
  logic [2:0] returned_count;
  logic [3:0] returned_acked;
  logic [2:0] skipped;
  logic [2:0] installed;
  logic [4:0] skipped_is;
  logic [3:0] refill_placed;
  boundary_t refill_slot [4];
  logic [3:0] returned_in;
  logic refill_applied;
  logic refill_voided;
  logic refill_done;
  logic [3:0] bnd_sum;
  logic [3:0] bnd_choice [5];
  logic [PSN_W-1:0] start_refill;
  logic [7:0] spill_rest;
  logic spill_over;
  logic [7:0] spill_left;
  logic [7:0] head_step;
  logic want_refill;
  logic refill_credit;

  assign new_deadline = time_now + cfg_timeout;

  // unpack slots
  always_comb begin
    slot_in[0] = bnd_in.slot0;
    slot_in[1] = bnd_in.slot1;
    slot_in[2] = bnd_in.slot2;
    slot_in[3] = bnd_in.slot3;
    returned[0] = fill_bnd.slot0;
    returned[1] = fill_bnd.slot1;
    returned[2] = fill_bnd.slot2;
    returned[3] = fill_bnd.slot3;
  end

  // compare the line with the operation
  always_comb begin
    una_before_ack = psn_older(ctx_in.snd_una, ack_point);
    nxt_before_ack = psn_older(ctx_in.snd_nxt, ack_point);
    psn_before_una = psn_older(psn, ctx_in.snd_una);
    psn_before_nxt = psn_older(psn, ctx_in.snd_nxt);
    ack_at_nxt = (ack_point == ctx_in.snd_nxt);
    una_at_nxt = (ctx_in.snd_una == ctx_in.snd_nxt);
    timer_reached = time_reached(time_now, ctx_in.deadline);
    for (int i = 0; i < 4; i++) begin
      end_before_ack[i] = psn_older(slot_in[i].end_psn, ack_point);
      returned_before_una[i] = psn_older(returned[i].end_psn, ctx_in.snd_una);
      returned_after[i] = returned[i].end_psn + 1'b1;
      start_after[i] = slot_in[i].end_psn + 1'b1;
      offset_after[i] = psn[15:0] + ~slot_in[i].end_psn[15:0];
    end
    offset_kept = psn[15:0] - ctx_in.msg_start[15:0];
    for (int k = 0; k <= 4; k++) begin
      count_is[k] = (ctx_in.bnd_count == 3'(k));
    end
    for (int i = 0; i < 4; i++) begin
      in_count[i] = (3'(i) < ctx_in.bnd_count);
    end
    spill_empty = (ctx_in.spill_count == '0);
    // Keep ring room for every boundary of the extension, which a flush prepends to the ring.
    spill_full = ({1'b0, ctx_in.spill_count} + (x_mine ? {4'd0, x_count} : 9'd0)) >= 9'(SPILL_RING);
    // A line without a cached boundary counts its ring up to 127 entries, or up to 255 while a refill is pending,
    // so that a refill is asked for with at most 127 and its beat, which counts from that head, gives up at most
    // the entries beyond the newest 64.
    spill_cap = (ctx_in.refill_pending && !ctx_in.refill_stale) ? (ctx_in.spill_count == 8'd255)
                                                                 : (ctx_in.spill_count >= 8'd127);
  end

  // Continue the cached slots with the extension. Its window starts after the entries that the acknowledgement
  // passes, and it passes some only when it retires all four cached slots, because the extension follows them.
  // A line whose ring lies before the extension continues with it only once the acknowledgement passes the ring.
  // The line's snd_nxt then follows the newest boundary of the extension, and its snd_una is before the base, so
  // whether the acknowledgement is valid is known from the extension's registers as well.
  always_comb begin
    x_passed = !psn_older(ack_point, x_base);
    x_in_line = !psn_older(x_next, ack_point);
    x_pass = x_mine && x_after && x_passed && x_in_line && (is_ack || is_nak || has_ack);
    x_follow = x_mine && (!x_after || x_pass);
    x_used = x_follow && (is_ack || is_nak || has_ack || is_tx);
    x_starts = x_skip_any || x_after;
    for (int j = 0; j < 4; j++) begin
      x_after_valid[j] = x_used && x_window_valid[j];
    end
    x_start = x_starts ? x_skip_start : '0;
    x_offset = psn[15:0] + ~x_skip_end[15:0];
    // lengths of the whole sequence, cached slots first
    for (int m = 0; m <= 8; m++) begin
      if (m < 4) begin
        len_is[m] = count_is[m];
      end else if (m == 4) begin
        len_is[m] = count_is[4] && !x_used;
      end else begin
        len_is[m] = x_used && (x_count == 5'(m - 4));
      end
    end
  end

  // Retire cached boundaries below the acknowledged PSN. Slots hold increasing end PSNs, so the retired slots are
  // always the lowest ones and every count below is kept one-hot.
  always_comb begin
    ack_enable = is_ack | is_nak | has_ack;
    ack_valid = ack_enable && una_before_ack && !nxt_before_ack;
    all_acked = ack_valid && ack_at_nxt;
    ring_cleared = all_acked || (ack_valid && x_pass);
    // Retire as if the ACK were valid, and let ack_valid choose the result afterwards, to keep it off the shift.
    // An acknowledgement that passes the ring also passes every cached slot, empty ones included.
    for (int i = 0; i < 4; i++) begin
      retire[i] = ack_enable && (in_count[i] ? end_before_ack[i] : x_pass);
      kept[i] = in_count[i] && !(ack_valid && retire[i]);
    end
    retired_is[0] = !retire[0];
    retired_is[1] = retire[0] && !retire[1];
    retired_is[2] = retire[1] && !retire[2];
    retired_is[3] = retire[2] && !retire[3];
    retired_is[4] = retire[3];
    any_kept = (|kept) || x_after_valid[0];

    // shift the kept slots down and fill from the extension
    for (int j = 0; j < 4; j++) begin
      slot_acked[j] = '0;
      for (int k = 0; k < 4; k++) begin
        if (retired_is[k]) begin
          if (j + k < 4) begin
            slot_acked[j] = slot_acked[j] | slot_in[(j+k)%4];
          end else if (x_after_valid[(j+k)%4]) begin
            slot_acked[j] = slot_acked[j] | x_window[(j+k)%4];
          end
        end
      end
      if (retired_is[4] && x_after_valid[j]) begin
        slot_acked[j] = slot_acked[j] | x_window[j];
      end
    end

    // first free slot after the shift
    for (int j = 0; j < 4; j++) begin
      free_at[j] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (len_is[j+k] && retired_is[k]) begin
          free_at[j] = 1'b1;
        end
      end
      if (retired_is[4] && (j == 0 ? !x_after_valid[0] : (x_after_valid[(j+3)%4] && !x_after_valid[j]))) begin
        free_at[j] = 1'b1;
      end
    end
    count_acked = 3'd0;
    for (int j = 1; j < 4; j++) begin
      if (free_at[j]) begin
        count_acked = 3'(j);
      end
    end
    if (!free_at[0] && !free_at[1] && !free_at[2] && !free_at[3]) begin
      count_acked = 3'd4;
    end
    slots_full = ack_valid ? !(|free_at) : in_count[3];
    count_after_tx = 3'd4;
    for (int j = 0; j < 3; j++) begin
      if (ack_valid ? free_at[j] : count_is[j]) begin
        count_after_tx = 3'(j + 1);
      end
    end

    start_acked = retired_is[0] ? ctx_in.msg_start : '0;
    offset_acked = retired_is[0] ? offset_kept : '0;
    for (int k = 1; k < 4; k++) begin
      if (retired_is[k]) begin
        start_acked = start_acked | start_after[k-1];
        offset_acked = offset_acked | offset_after[k-1];
      end
    end
    if (retired_is[4]) begin
      start_acked = start_acked | ((x_used && x_starts) ? x_start : start_after[3]);
      offset_acked = offset_acked | ((x_used && x_starts) ? x_offset : offset_after[3]);
    end
  end

  // transmit, NAK and timer decisions
  // A line with spilled boundaries takes a free extension instead of spilling, and keeps its newest boundaries
  // there after the ring until an acknowledgement passes the ring. While it holds all but one entry, each new
  // boundary moves the oldest one of the extension to the ring.
  always_comb begin
    x_hold = x_mine && x_after && !x_pass;
    slot_free = !slots_full && (spill_empty || ring_cleared) && !x_hold;
    tx_slot = is_tx && slot_free;
    x_add = is_tx && !slot_free && (spill_empty || ring_cleared) && x_room && !x_hold;
    x_add_after = is_tx && !slot_free && (x_hold ? !x_last_place : (x_free && !spill_empty && !ring_cleared));
    x_rotate = is_tx && x_hold && x_last_place;
    tx_ring = is_tx && !slot_free && !x_add && !x_add_after;

    // The new boundary goes to ring index spill_head + spill_count. With a boundary cached every ring entry is
    // outstanding, so the ring has room unless the QP is past its limit. Without one, the count also holds entries
    // that ACKs passed, and at the cap the place of the oldest counted entry is taken again and the head moves on.
    // Under the limit that entry and the next one are acknowledged.
    ring_room = !any_kept || !spill_full;
    tx_spill = tx_ring && ring_room;
    tx_shift = tx_ring && !any_kept && spill_cap;
    spill_dropped = apply && tx_ring && !ring_room;
    retry_kept = (ctx_in.retry == RETRY_TOP) ? RETRY_TOP : ctx_in.retry + 1'b1;
    retry_next = ack_valid ? RETRY_W'(1) : retry_kept;
    retry_over = ack_valid ? (RETRY_W'(1) > cfg_retry_max) : (retry_kept > cfg_retry_max);
    nak_active = is_nak && psn_before_nxt;
    nak_hit = nak_active && !retry_over && !psn_before_una && any_kept;
    nak_rewind = nak_active && !retry_over && !psn_before_una && !any_kept && !spill_empty;

    // Hold the timeout of a line whose oldest boundary is still spilled until a refill brings it back, because the
    // request needs its WQE index. The refill rule below asks for it, and a later sweep fires.
    timer_due = ctx_in.armed && timer_reached && !(count_is[0] && !spill_empty);
    timer_fired = is_timeout && timer_due;
    due = timer_due;
    error_now = (nak_active || timer_fired) && retry_over;
  end

  // refill beat: skip the acknowledged boundaries, install the rest in order
  always_comb begin
    returned_count = (refill_count > 3'd4) ? 3'd4 : refill_count;
    for (int j = 0; j < 4; j++) begin
      returned_acked[j] = (3'(j) < returned_count) && returned_before_una[j];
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
    skipped_is[0] = !returned_acked[0];
    for (int k = 1; k < 4; k++) begin
      skipped_is[k] = returned_acked[k-1] && !returned_acked[k];
    end
    skipped_is[4] = returned_acked[3];
    for (int j = 0; j < 4; j++) begin
      returned_in[j] = (3'(j) < returned_count);
    end

    // Form the slot count for every possible skip and choose it afterwards, to keep the adders off the compare
    // path. The returned boundaries fit the free slots, because a refill returns at most the slots free when it was
    // asked for. The first message after the skipped ones starts after the last returned boundary skipped here,
    // or else at the start that the beat gives.
    bnd_sum = '0;
    start_refill = skipped_is[0] ? refill_start : '0;
    for (int k = 0; k <= 4; k++) begin
      bnd_choice[k] = {1'b0, ctx_in.bnd_count} + {1'b0, returned_count} - 4'(k);
      if (skipped_is[k]) begin
        bnd_sum = bnd_sum | bnd_choice[k];
      end
      if (k > 0 && skipped_is[k]) begin
        start_refill = start_refill | returned_after[(k+3)%4];
      end
    end

    // The beat used refill_used ring entries from the head that it was asked for. Entries given up since then are
    // counted above 64 with the head unmoved, so at most 64 stay and the head moves past all the others.
    spill_rest = ctx_in.spill_count - {1'b0, refill_used};
    spill_over = spill_rest > 8'(SPILL_RING);
    spill_left = spill_over ? 8'(SPILL_RING) : spill_rest;
    head_step = spill_over ? ctx_in.spill_count - 8'(SPILL_RING) : {1'b0, refill_used};
    refill_applied = is_refill && ctx_in.refill_pending && !ctx_in.refill_stale;
    refill_voided = is_refill && ctx_in.refill_pending && ctx_in.refill_stale;
    refill_done = refill_applied && una_at_nxt;
  end

  // Ask for a refill when slots are free and boundaries are spilled. Each case is decided from the compares
  // directly, not from the updated line, to keep the record decision short.
  always_comb begin
    // Ask only from an operation without a transmit event. While its QP still sends, a refill would take an
    // operation slot to bring back boundaries that the next ACKs pass, so the ACKs after the last transmit event
    // and the sweep ask instead. A line that keeps its newest boundaries after its ring asks only from a sweep,
    // because its ACKs empty the ring once they reach the extension.
    if (refill_applied) begin
      want_refill = apply && !refill_done && (bnd_sum < 4'd4) && (spill_left != '0) && !(x_mine && x_after);
    end else begin
      want_refill = apply && !is_install && !is_flush && !nak_rewind && !tx_slot && !slots_full && !spill_empty
                 && !ring_cleared && !ctx_in.refill_pending && !is_tx && !(x_mine && x_after && !is_timeout);
    end
    // No operation that asks for a refill spills, so a credit that it reserved is free for the record.
    refill_credit = mem_spare || (mem_reserved != 2'd0);
    refill_valid = want_refill && refill_credit && refill_room;
    refill_deferred = want_refill && !refill_credit && refill_room;
    refill_blocked = want_refill && !refill_room;
    // A flush puts the newest boundary of the extension in front of the ring, or the oldest one behind the ring
    // when the extension follows the ring. A line after its ring that spills gives the ring the oldest boundary of
    // the extension.
    flush_valid = apply && is_flush && x_mine;
    flush_front = flush_valid && !x_after;
    flush_back = flush_valid && x_after;
    spill_valid = (apply && tx_spill) || flush_valid;
    spill_index = flush_front ? ctx_in.spill_head - 1'b1 : ctx_in.spill_head + ctx_in.spill_count[SPILL_IDX_W-1:0];
    spill_boundary = is_flush ? (x_after ? x_window[0] : x_tail) : (x_rotate ? x_window[0] : '{wqe: wqe, end_psn: psn});
    rewind_valid = apply && nak_rewind;
    rewind_refill = !ctx_in.refill_pending && refill_room;
  end

  // requests
  always_comb begin
    req_valid = apply && (nak_hit || timer_fired || error_now);
    req_kind = error_now ? RQ_ERROR : (timer_fired ? RQ_TIMEOUT : RQ_NAK);
    req_retry = retry_next;
    req_psn = timer_fired ? ctx_in.snd_una : psn;
    req_wqe = '0;
    req_offset = '0;
    if (!error_now) begin
      if (timer_fired) begin
        req_wqe = slot_in[0].wqe;
        req_offset = 16'(ctx_in.snd_una - ctx_in.msg_start);
      end else begin
        req_wqe = slot_acked[0].wqe;
        req_offset = offset_acked;
      end
    end
  end

  // new context line
  // Start from the install or the unchanged line, whose choice is known early, and apply the late changes on top.
  always_comb begin
    logic live;
    live = apply && !is_install;
    ctx_out = (apply && is_install) ? fill_ctx : ctx_in;

    // acknowledgement part
    if (live && ack_valid) begin
      ctx_out.snd_una = ack_point;
      ctx_out.bnd_count = count_acked;
      ctx_out.msg_start = all_acked ? ack_point : start_acked;
    end
    // An ACK of everything empties the ring. A refill still pending then counts from a head that is gone, so its
    // beat only ends the wait, and the line asks for no other refill until then.
    if (live && ring_cleared) begin
      ctx_out.refill_stale = ctx_in.refill_pending;
      ctx_out.spill_head = ctx_in.spill_head + ctx_in.spill_count[SPILL_IDX_W-1:0];
      ctx_out.spill_count = '0;
    end

    // transmit
    if (live && is_tx) begin
      ctx_out.snd_nxt = psn_next;
      ctx_out.last_wqe = wqe;
      if (tx_slot) begin
        ctx_out.bnd_count = count_after_tx;
      end
      if (tx_spill && !tx_shift) begin
        ctx_out.spill_count = ctx_in.spill_count + 1'b1;
      end
      // The entry at the new head is acknowledged, so msg_start is not used until a refill sets it.
      if (tx_shift) begin
        ctx_out.spill_head = ctx_in.spill_head + 1'b1;
      end
    end

    // timer, retry and error
    if (live && ((ack_valid && !all_acked) || (is_tx && !(ctx_in.armed && !all_acked)) || nak_hit || nak_rewind
        || timer_fired)) begin
      ctx_out.deadline = new_deadline;
    end
    if (live && (all_acked || error_now)) begin
      ctx_out.armed = 1'b0;
    end
    if (live && (is_tx || nak_hit || nak_rewind)) begin
      ctx_out.armed = 1'b1;
    end
    if (live && error_now) begin
      ctx_out.armed = 1'b0;
      ctx_out.error = 1'b1;
    end
    if (live && (nak_active || timer_fired)) begin
      ctx_out.retry = retry_next;
    end else if (live && ack_valid) begin
      ctx_out.retry = '0;
    end

    // flush of the extension, in front of the ring or behind it as a transmit event spills
    if (flush_front) begin
      ctx_out.spill_head = ctx_in.spill_head - 1'b1;
      ctx_out.spill_count = ctx_in.spill_count + 1'b1;
    end
    if (flush_back) begin
      if (!any_kept && spill_cap) begin
        ctx_out.spill_head = ctx_in.spill_head + 1'b1;
      end else begin
        ctx_out.spill_count = ctx_in.spill_count + 1'b1;
      end
    end

    // pending refill
    if (live && ((nak_rewind && rewind_refill) || refill_valid)) begin
      ctx_out.refill_pending = 1'b1;
    end

    // the beat of a refill whose ring was emptied
    if (live && refill_voided) begin
      ctx_out.refill_pending = 1'b0;
      ctx_out.refill_stale = 1'b0;
    end

    // boundaries returned from the spill ring
    if (live && refill_applied) begin
      ctx_out.bnd_count = bnd_sum[2:0];
      if (count_is[0] && (!skipped_is[0] || refill_skipped)) begin
        ctx_out.msg_start = start_refill;
      end
      ctx_out.spill_head = ctx_in.spill_head + head_step[SPILL_IDX_W-1:0];
      ctx_out.spill_count = spill_left;
      ctx_out.refill_pending = refill_valid;
      if (refill_done) begin
        ctx_out.spill_head = ctx_in.spill_head + ctx_in.spill_count[SPILL_IDX_W-1:0];
        ctx_out.spill_count = '0;
        ctx_out.bnd_count = '0;
        ctx_out.msg_start = ctx_in.snd_nxt;
      end
    end
  end

  // place returned boundary d - count + skipped in free slot d, one-hot over both counts
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      refill_placed[d] = 1'b0;
      refill_slot[d] = '0;
      for (int b = 0; b <= d; b++) begin
        for (int k = 0; k <= 4; k++) begin
          if (d - b + k < 4) begin
            if (count_is[b] && skipped_is[k] && returned_in[d-b+k]) begin
              refill_slot[d] = refill_slot[d] | returned[(d-b+k)%4];
              refill_placed[d] = 1'b1;
            end
          end
        end
      end
    end
  end

  // new boundary line
  always_comb begin
    boundary_t slot_new [4];
    for (int j = 0; j < 4; j++) begin
      slot_new[j] = ack_valid ? slot_acked[j] : slot_in[j];
      if (tx_slot && (ack_valid ? free_at[j] : count_is[j])) begin
        slot_new[j] = '{wqe: wqe, end_psn: psn};
      end
    end
    if (refill_applied) begin
      for (int d = 0; d < 4; d++) begin
        slot_new[d] = refill_placed[d] ? refill_slot[d] : slot_in[d];
      end
    end
    if (!apply) begin
      for (int j = 0; j < 4; j++) begin
        slot_new[j] = slot_in[j];
      end
    end else if (is_install) begin
      slot_new[0] = fill_bnd.slot0;
      slot_new[1] = fill_bnd.slot1;
      slot_new[2] = fill_bnd.slot2;
      slot_new[3] = fill_bnd.slot3;
    end
    bnd_out.slot0 = slot_new[0];
    bnd_out.slot1 = slot_new[1];
    bnd_out.slot2 = slot_new[2];
    bnd_out.slot3 = slot_new[3];
  end

  // changed lines go to the write buffer
  always_comb begin
    ctx_changed = apply && (is_install || ack_valid || is_tx || nak_active || timer_fired || refill_applied
               || refill_voided || want_refill
               || flush_valid);
    bnd_changed = apply && (is_install || (ack_valid && !retired_is[0]) || tx_slot || (refill_applied && installed != 3'd0));
  end

  // steer the extension
  always_comb begin
    logic live;
    live = apply && !is_install;
    x_take = live && ack_valid && x_used;
    x_take_retired = retired_is;
    x_append = live && (x_add || x_add_after || x_rotate);
    x_append_after = live && x_add_after && !x_hold;
    x_drop_head = live && x_rotate;
    x_flush = flush_valid;
  end

endmodule
