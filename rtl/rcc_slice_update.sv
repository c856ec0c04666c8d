// Context line update

module rcc_slice_update
  import rcc_pkg::*;
(
  input  logic apply,
  input  logic is_ack,
  input  logic is_nak,
  input  logic is_tx,
  input  logic is_timeout,
  input  logic is_install,
  input  logic [PSN_W-1:0] psn,
  input  logic [PSN_W-1:0] psn_next,
  input  logic [WQE_W-1:0] wqe,
  input  logic has_ack,
  input  logic [PSN_W-1:0] ack_point,
  input  bnd_line_t fill_bnd,
  input  ctx_line_t fill_ctx,
  input  ctx_line_t ctx_in,
  input  bnd_line_t bnd_in,
  input  logic [TIME_W-1:0] time_now,
  input  logic [15:0] cfg_timeout,
  input  logic [RETRY_W-1:0] cfg_retry_max,
  input  logic rewind_open,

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
  output logic [127:0] spill_word,
  output logic rewind_valid,
  output logic rewind_timeout,
  output logic overflow,
  output logic due,
  output logic rewind_due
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
  logic [TIME_W-1:0] new_deadline;

  // compares against the line, all side by side
  logic una_before_ack;
  logic nxt_before_ack;
  logic ack_before_start;
  logic [3:0] end_before_ack;
  logic psn_before_una;
  logic psn_before_nxt;
  logic ack_at_nxt;
  logic timer_reached;
  logic [4:0] count_is;
  logic [3:0] in_count;
  logic ring_empty;
  logic ring_full;

  // acknowledgement
  logic ack_enable;
  logic ack_valid;
  logic all_acked;
  logic ring_cleared;
  logic ring_kept;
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
  logic tx_slot;
  logic tx_spill;
  logic nak_active;
  logic nak_hit;
  logic nak_rewind;
  logic [RETRY_W-1:0] retry_kept;
  logic [RETRY_W-1:0] retry_next;
  logic timer_over;
  logic retry_over;
  logic timer_due;
  logic timer_fired;
  logic timer_hit;
  logic timer_rewind;
  logic error_now;

  assign new_deadline = time_now + cfg_timeout;

  // unpack slots
  always_comb begin
    slot_in[0] = bnd_in.slot0;
    slot_in[1] = bnd_in.slot1;
    slot_in[2] = bnd_in.slot2;
    slot_in[3] = bnd_in.slot3;
  end

  // compare the line with the operation
  always_comb begin
    una_before_ack = psn_older(ctx_in.snd_una, ack_point);
    nxt_before_ack = psn_older(ctx_in.snd_nxt, ack_point);
    ack_before_start = psn_older(ack_point, ctx_in.msg_start);
    psn_before_una = psn_older(psn, ctx_in.snd_una);
    psn_before_nxt = psn_older(psn, ctx_in.snd_nxt);
    ack_at_nxt = (ack_point == ctx_in.snd_nxt);
    timer_reached = time_reached(time_now, ctx_in.deadline);
    for (int i = 0; i < 4; i++) begin
      end_before_ack[i] = psn_older(slot_in[i].end_psn, ack_point);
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
    ring_empty = (ctx_in.spill_count == '0);
    ring_full = (ctx_in.spill_count == 8'(SPILL_RING));
  end

  // Retire cached boundaries below the acknowledged PSN. Slots hold increasing end PSNs, so the retired slots are
  // always the lowest ones and every count below is kept one-hot. The ring lies before slot 0, so an
  // acknowledgement from msg_start on has passed all of it, and any earlier one retires no slot.
  always_comb begin
    ack_enable = is_ack | is_nak | has_ack;
    ack_valid = ack_enable && una_before_ack && !nxt_before_ack;
    all_acked = ack_valid && ack_at_nxt;
    ring_cleared = ack_valid && !ack_before_start;
    ring_kept = !ring_empty && !ring_cleared;
    // Retire as if the ACK were valid, and let ack_valid choose the result afterwards, to keep it off the shift.
    for (int i = 0; i < 4; i++) begin
      retire[i] = ack_enable && in_count[i] && end_before_ack[i];
      kept[i] = in_count[i] && !(ack_valid && retire[i]);
    end
    retired_is[0] = !retire[0];
    retired_is[1] = retire[0] && !retire[1];
    retired_is[2] = retire[1] && !retire[2];
    retired_is[3] = retire[2] && !retire[3];
    retired_is[4] = retire[3];
    any_kept = |kept;

    // shift the kept slots down
    for (int j = 0; j < 4; j++) begin
      slot_acked[j] = '0;
      for (int k = 0; k < 4; k++) begin
        if (retired_is[k] && (j + k < 4)) begin
          slot_acked[j] = slot_acked[j] | slot_in[(j+k)%4];
        end
      end
    end

    // first free slot after the shift
    for (int j = 0; j < 4; j++) begin
      free_at[j] = 1'b0;
      for (int k = 0; k <= 4; k++) begin
        if (j + k <= 4) begin
          if (count_is[j+k] && retired_is[k]) begin
            free_at[j] = 1'b1;
          end
        end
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
    for (int k = 1; k <= 4; k++) begin
      if (retired_is[k]) begin
        start_acked = start_acked | start_after[k-1];
        offset_acked = offset_acked | offset_after[k-1];
      end
    end
  end

  // transmit, NAK and timer decisions
  // A transmit event into four full slots spills them as one ring word and takes slot 0. An acknowledgement that
  // retires a slot frees it, so a spill never retires one and the spilled slots are those of the line as it came.
  always_comb begin
    tx_slot = is_tx && !slots_full;
    tx_spill = is_tx && slots_full;
    retry_kept = (ctx_in.retry == RETRY_TOP) ? RETRY_TOP : ctx_in.retry + 1'b1;
    retry_next = ack_valid ? RETRY_W'(1) : retry_kept;
    timer_over = retry_kept > cfg_retry_max;
    retry_over = ack_valid ? (RETRY_W'(1) > cfg_retry_max) : timer_over;
    nak_active = is_nak && psn_before_nxt;
    nak_hit = nak_active && !retry_over && !psn_before_una && !ring_kept && any_kept;
    nak_rewind = nak_active && !retry_over && !psn_before_una && ring_kept;
    timer_due = ctx_in.armed && timer_reached;
    // A timeout that would emit a rewind record fires only when the operation reserved room for one. Otherwise
    // it leaves the line as it is, still due.
    rewind_due = !ring_empty && !timer_over;
    timer_fired = is_timeout && timer_due && (rewind_open || !rewind_due);
    timer_hit = timer_fired && !retry_over && ring_empty;
    timer_rewind = timer_fired && !retry_over && !ring_empty;
    due = timer_due;
    error_now = (nak_active || timer_fired) && retry_over;
  end

  // Form the spilled word: lane 0 whole with its message's length before its end, the later lanes as steps. A
  // message spans at most 65,536 PSNs, so each fits 16 bits.
  always_comb begin
    spill_valid = apply && tx_spill;
    spill_index = ctx_in.spill_head + ctx_in.spill_count[SPILL_IDX_W-1:0];
    spill_word = '0;
    spill_word[31:0] = slot_in[0];
    spill_word[47:32] = slot_in[0].end_psn[15:0] - ctx_in.msg_start[15:0];
    for (int i = 1; i < 4; i++) begin
      spill_word[48 + 24 * (i - 1) +: 24] = {slot_in[i].wqe, slot_in[i].end_psn[15:0] + ~slot_in[i-1].end_psn[15:0]};
    end
    rewind_valid = apply && (nak_rewind || timer_rewind);
    rewind_timeout = timer_rewind;
    // A full ring that no ACK has passed since it began holds 64 outstanding entries, so its QP is past the limit.
    overflow = spill_valid && ring_full && !ring_cleared && ctx_in.ring_fresh && !ack_valid;
  end

  // requests
  always_comb begin
    req_valid = apply && (nak_hit || timer_hit || error_now);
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
    if (live && ack_valid) begin
      ctx_out.ring_fresh = 1'b0;
    end
    if (live && ring_cleared) begin
      ctx_out.spill_head = ctx_in.spill_head + ctx_in.spill_count[SPILL_IDX_W-1:0];
      ctx_out.spill_count = '0;
    end

    // transmit
    // A word spilled into a full ring takes the places of the oldest word, which is acknowledged under the limit.
    if (live && is_tx) begin
      ctx_out.snd_nxt = psn_next;
      ctx_out.last_wqe = wqe;
      if (tx_slot) begin
        ctx_out.bnd_count = count_after_tx;
      end
      if (tx_spill) begin
        ctx_out.bnd_count = 3'd1;
        ctx_out.msg_start = ctx_in.snd_nxt;
        if (ring_cleared || ring_empty) begin
          ctx_out.ring_fresh = 1'b1;
        end
        if (ring_cleared) begin
          ctx_out.spill_count = 8'd4;
        end else if (ring_full) begin
          ctx_out.spill_head = ctx_in.spill_head + SPILL_IDX_W'(4);
        end else begin
          ctx_out.spill_count = ctx_in.spill_count + 8'd4;
        end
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
    if (tx_spill) begin
      slot_new[0] = '{wqe: wqe, end_psn: psn};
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
    ctx_changed = apply && (is_install || ack_valid || is_tx || nak_active || timer_fired);
    bnd_changed = apply && (is_install || (ack_valid && !retired_is[0]) || is_tx);
  end

endmodule
