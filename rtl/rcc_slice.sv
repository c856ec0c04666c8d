// RCC slice partition

module rcc_slice
  import rcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic [1:0] slice_index,

  input  logic [15:0] cfg_timeout,
  input  logic [3:0] cfg_retry_max,
  input  logic cfg_sweep_enable,
  input  logic [15:0] time_now,

  input  logic ack_in_valid,
  output logic ack_in_ready,
  input  logic [63:0] ack_in_data,
  input  logic tx_in_valid,
  output logic tx_in_ready,
  input  logic [63:0] tx_in_data,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [1:0] fill_kind,
  input  logic [2:0] fill_mshr,
  input  logic [23:0] fill_qpn,
  input  logic [127:0] fill_data,

  output logic req_valid,
  output logic [95:0] req_data,
  input  logic req_credit,

  output logic miss_valid,
  output logic miss_first,
  output logic [2:0] miss_mshr,
  output logic [63:0] miss_data,
  input  logic miss_credit,
  output logic miss_unlock,
  output logic [2:0] miss_unlock_mshr,

  output logic mem_valid,
  output logic [2:0] mem_kind,
  output logic [23:0] mem_qpn,
  output logic [7:0] mem_index,
  output logic [127:0] mem_data,
  input  logic mem_credit,

  output logic [5:0] held_events,
  output logic init_done,
  output logic spill_overflow,

  input  logic mbist_start,
  output logic mbist_done,
  output logic [4:0] mbist_fail
);

  localparam int WIN_W = $clog2(COALESCE_DEPTH);
  localparam int MSHR_W = $clog2(MSHR_DEPTH);
  localparam int FILL_W = 2 + 3 + QPN_W + 128;
  localparam int MEM_W = 3 + QPN_W + 8 + 128;

  typedef enum logic [2:0] {
    OP_EVENT = 3'd0,
    OP_REPLAY = 3'd1,
    OP_FILL_READ = 3'd2,
    OP_FILL_WRITE = 3'd3,
    OP_SWEEP = 3'd4
  } op_kind_t;

  typedef struct packed {
    logic valid;
    op_kind_t kind;
    ev_op_t event_op;
    logic [QPN_W-1:0] qpn;
    logic [PSN_W-1:0] psn;
    logic [WQE_W-1:0] wqe;
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic keyed;
    logic [1:0] way;
    logic has_ack;
    logic [PSN_W-1:0] ack_psn;
    logic [WIN_W-1:0] ack_index;
    logic req_reserved;
    logic miss_reserved;
    logic [1:0] mem_reserved;
    logic [4:1] same_key;
    logic line_valid;
    logic mshr_found;
    logic mshr_alloc;
    logic [2:0] mshr_index;
    logic parked;
  } op_t;

  typedef struct packed {
    logic result4;
    logic result5;
    logic result6;
    logic [3:0] buffer0;
    logic [3:0] buffer1;
    logic [1:0] drained0;
    logic [1:0] drained1;
    logic bank;
  } forward_t;

  typedef enum logic [2:0] {
    FS_IDLE = 3'd0,
    FS_CONTEXT = 3'd1,
    FS_READ = 3'd2,
    FS_READ_WAIT = 3'd3,
    FS_WRITE = 3'd4,
    FS_BUSY = 3'd5
  } fill_state_t;

  // reset, MBIST and tag clear
  logic reset_n;
  logic run_n;
  logic mbist_start_sync;
  logic mbist_running;
  logic mbist_en;
  logic mbist_ce;
  logic mbist_we;
  logic [7:0] mbist_addr;
  logic mbist_wbit;
  logic mbist_cmp;
  logic mbist_ebit;
  logic [4:0] macro_fail;
  logic clearing;
  logic [SET_W-1:0] clear_count;
  logic ready;

  // macro pins
  logic tag_ce;
  logic tag_we;
  logic [SET_W-1:0] tag_addr;
  logic [63:0] tag_wdata;
  logic [63:0] tag_rdata;
  logic [1:0] bank_ce_ctx;
  logic [1:0] bank_ce_bnd;
  logic [1:0] bank_we_ctx;
  logic [1:0] bank_we_bnd;
  logic [7:0] bank_addr [2];
  logic [127:0] ctx_rdata [2];
  logic [127:0] bnd_rdata [2];

  // inputs
  logic ack_head_valid;
  logic [63:0] ack_head_data;
  event_t ack_head;
  logic ack_pop;
  logic [1:0] ack_count;
  logic [63:0] ack_held [2];
  logic [3:0] ack_held_ahead [2];
  logic tx_behind_ack;
  logic tx_head_missing;
  logic tx_head_locked;
  logic tx_head_hot;
  logic tx_head_backlog;
  logic [QPN_W-1:0] tx_last_qpn;
  logic tx_streaming;
  logic window_timer_waiting;
  logic timer_hold2;
  logic timer_hold3;
  logic [3:0] ack_head_ahead;
  logic tx_issued;
  logic tx_head_valid;
  logic [63:0] tx_head_data;
  event_t tx_head;
  logic tx_pop;
  logic [3:0] tx_count;
  logic fill_head_valid;
  logic [FILL_W-1:0] fill_head_data;
  logic [1:0] head_kind;
  logic [2:0] head_mshr;
  logic [QPN_W-1:0] head_qpn;
  logic [127:0] head_data;
  event_t head_event;
  logic fill_pop;

  // window
  logic window_insert;
  logic window_sent;
  logic window_accept;
  logic window_tx_found;
  logic [WIN_W-1:0] window_tx_index;
  logic window_cand_waiting;
  logic [PSN_W-1:0] window_tx_psn;
  logic window_nak_found;
  logic [WIN_W-1:0] window_nak_index;
  logic [PSN_W-1:0] window_nak_psn;
  logic window_nak_held;
  logic window_remove;
  logic ack_ahead;
  logic window_take;
  logic [WIN_W-1:0] window_take_index;
  logic window_cand;
  logic [QPN_W-1:0] window_cand_qpn;
  logic [PSN_W-1:0] window_cand_psn;
  logic window_grant;
  logic window_done;
  logic window_consume;
  logic [WIN_W:0] window_count;

  // fill holder
  fill_state_t fill_state;
  logic fill_blocked;
  logic [QPN_W-1:0] hold_qpn;
  logic [2:0] hold_mshr;
  ctx_line_t hold_ctx;
  bnd_line_t hold_bnd;
  logic [1:0] victim_way;
  logic victim_valid;
  logic [QPN_W-1:0] victim_qpn;
  logic evict_hold;
  logic evict_hold_next;
  logic [2:0] top_credits;
  logic [2:0] rewinds_queued;
  logic [2:0] naks_ahead;
  logic rewind_room;
  logic [QPN_W-1:0] evict_qpn;
  logic [63:0] hold_tag_word;
  logic hold_ctx_load;
  logic hold_bnd_load;
  logic gclk_hold_ctx;
  logic gclk_hold_bnd;
  logic take_context;
  logic take_boundary;
  logic drop_beat;
  logic replay_ready;

  // sweep and starvation
  logic [8:0] sweep_pointer;
  logic [8:0] sweep_line;
  logic [8:0] kick_line [4];
  logic [3:0] kick_rewind;
  logic [2:0] kick_count;
  logic kick_free;
  logic [1:0] kick_free_index;
  logic [8:0] kick_free_line;
  logic kick_ready;
  logic [1:0] kick_index;
  logic kick_take;
  logic kick_push;
  logic sweep_armed;
  logic sweep_step;
  logic sweep_visit2;
  logic sweep_visit3;
  logic sweep_enable;
  logic [3:0] window_wait;
  logic window_taken;
  logic [7:0] window_age;
  logic [2:0] sweep_wait;
  logic force_window;
  logic window_pressed;
  logic force_sweep;

  // credits and MSHRs
  logic [3:0] req_count;
  logic [3:0] miss_count;
  logic [3:0] mem_count;
  logic [MSHR_W:0] mshr_free;
  logic lookup_found;
  logic [MSHR_W-1:0] lookup_index;
  logic [MSHR_DEPTH-1:0] mshr_busy;
  logic [MSHR_DEPTH-1:0] mshr_single;
  logic mshr_released;
  logic [3:0] locked_ways;
  logic [1:0] req_back;
  logic [1:0] req_late_back;
  logic [1:0] miss_back;
  logic [1:0] miss_late_back;
  logic miss_ready;
  logic [1:0] mem_late_back;
  logic mem_late_extra;
  logic [1:0] mem_unused;
  logic [1:0] mem_unused_late;
  logic may_use3;
  logic [3:0] mem_ready;
  logic [3:0] mem_free;

  // pipeline
  op_t op0;
  op_t op1;
  op_t op2;
  op_t op3;
  op_t op4;
  op_t grant_op;
  forward_t forward3;
  forward_t forward2;
  logic [127:0] bank_ctx3;
  logic [127:0] bank_bnd3;
  logic result_armed3;

  // results of S3 and the two post stages
  ctx_line_t result_ctx4;
  bnd_line_t result_bnd4;
  logic result_line4;
  logic [SET_W-1:0] result_set4;
  logic [1:0] result_way4;
  logic result_ctx_changed4;
  logic result_bnd_changed4;
  logic [127:0] result_ctx5;
  logic [127:0] result_bnd5;
  logic result_line5;
  logic [SET_W-1:0] result_set5;
  logic [1:0] result_way5;
  logic [127:0] result_ctx6;
  logic [127:0] result_bnd6;

  // record decisions of S4
  logic evict3;
  logic evict4;
  logic spill4;
  logic probe_kick4;
  logic rewind_due4;
  logic rewind4;
  logic rewind_timeout4;
  logic [3:0] rewind_order;
  logic [SPILL_IDX_W-1:0] spill_index4;
  logic [127:0] spill_word4;
  logic [1:0] mem_used4;
  logic spare_used4;
  logic mem_counted4;
  logic [127:0] victim_ctx4;
  logic [127:0] victim_bnd4;

  // write buffers
  logic [1:0] buffer_write;
  logic [1:0] drain_allowed;
  logic [1:0] drain_valid;
  logic [1:0] drain_index [2];
  logic [7:0] drain_line [2];
  logic [127:0] drain_ctx [2];
  logic [127:0] drain_bnd [2];
  logic [1:0] drain_ctx_we;
  logic [1:0] drain_bnd_we;
  logic [3:0] entry_valid [2];
  logic [7:0] entry_line [2][4];
  logic [127:0] entry_ctx [2][4];
  logic [127:0] entry_bnd [2][4];
  logic [1:0] drained_valid [2];
  logic [7:0] drained_line [2][2];
  logic [127:0] drained_ctx [2][2];
  logic [127:0] drained_bnd [2][2];
  logic [2:0] buffer_count [2];
  logic [TAG_W-1:0] entry_key [2][4];
  logic [1:0] write_index [2];
  logic [3:0] pending [2];
  logic [1:0] drainable;
  logic [3:0] entry_ways;
  logic [1:0] entry_of_way [4];
  logic [1:0] way_entry;
  logic [4:0] writer;
  logic [4:0] line_buffered;
  logic [4:0] line_buffered_next;
  logic [1:0] line_entry [5];
  logic [1:0] line_entry_next [5];

  assign scan_out = '0;

  // reset and MBIST control
  rcc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  rcc_sync_2ff u_mbist_start_sync (
    .clk(clk),
    .rst_n(reset_n),
    .d(mbist_start),
    .q(mbist_start_sync)
  );

  rcc_mbist_ctrl #(
    .MACROS(5)
  ) u_mbist (
    .clk(clk),
    .rst_n(reset_n),
    .start(mbist_start_sync),
    .running(mbist_running),
    .done(mbist_done),
    .fail(mbist_fail),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .macro_fail(macro_fail)
  );

  // hold functional state in reset while MBIST runs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_n <= 1'b0;
    end else begin
      run_n <= !mbist_running;
    end
  end

  // clear every tag word after reset and after MBIST
  always_ff @(posedge clk) begin
    if (!run_n) begin
      clearing <= 1'b1;
      clear_count <= '0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      if (clear_count == '1) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  assign init_done = ready;

  // input FIFOs
  // Tag every ACK-class event with the number of transmit events still in the TX FIFO, and those that the top
  // still holds for this slice, so that it never overtakes a transmit event accepted in an earlier cycle.
  rcc_slice_ack_fifo #(
    .DEPTH(2)
  ) u_ack_fifo (
    .clk(clk),
    .rst_n(run_n),
    .enable(ready),
    .in_valid(ack_in_valid),
    .in_ready(ack_in_ready),
    .in_data({ack_in_data[63:59], ack_in_data[58] || window_sent, ack_in_data[57:0]}),
    .in_ahead(tx_count + 4'(ack_in_data[57:56])),
    .tx_issued(tx_issued),
    .out_valid(ack_head_valid),
    .out_data(ack_head_data),
    .out_ahead(ack_head_ahead),
    .held(ack_held),
    .held_ahead(ack_held_ahead),
    .out_pop(ack_pop),
    .count(ack_count)
  );

  rcc_slice_fifo #(
    .WIDTH(64),
    .DEPTH(TX_FIFO_DEPTH)
  ) u_tx_fifo (
    .clk(clk),
    .rst_n(run_n),
    .enable(ready),
    .in_valid(tx_in_valid),
    .in_ready(tx_in_ready),
    .in_data(tx_in_data),
    .out_valid(tx_head_valid),
    .out_data(tx_head_data),
    .out_pop(tx_pop),
    .count(tx_count)
  );

  rcc_slice_fifo #(
    .WIDTH(FILL_W),
    .DEPTH(2)
  ) u_fill_fifo (
    .clk(clk),
    .rst_n(run_n),
    .enable(ready),
    .in_valid(fill_valid),
    .in_ready(fill_ready),
    .in_data({fill_kind, fill_mshr, fill_qpn, fill_data}),
    .out_valid(fill_head_valid),
    .out_data(fill_head_data),
    .out_pop(fill_pop),
    .count()
  );

  assign ack_head = ack_head_data;
  assign tx_head = tx_head_data;
  assign {head_kind, head_mshr, head_qpn, head_data} = fill_head_data;
  assign head_event = head_data[63:0];

  // coalesce ACKs
  assign window_insert = ack_head_valid && (ack_head.op == EV_ACK);

  rcc_slice_window u_window (
    .clk(clk),
    .rst_n(run_n),
    .tx_in_taken(tx_in_valid && tx_in_ready),
    .tx_in_qpn(tx_in_data[47:24]),
    .tx_in_psn(tx_in_data[23:0]),
    .ack_in_qpn(ack_in_data[47:24]),
    .ack_in_psn(ack_in_data[23:0]),
    .ack_in_sent(window_sent),
    .insert_valid(window_insert),
    .insert_qpn(ack_head.qpn),
    .insert_psn(ack_head.psn),
    .insert_ahead(ack_head_ahead),
    .insert_sent(ack_head_data[58]),
    .insert_accept(window_accept),
    .tx_leaving(tx_pop),
    .tx_issued(tx_issued),
    .tx_qpn(tx_head.qpn),
    .tx_found(window_tx_found),
    .tx_index(window_tx_index),
    .tx_psn(window_tx_psn),
    .nak_qpn(ack_head.qpn),
    .nak_lookup(ack_head_valid && ack_head.op == EV_NAK),
    .nak_found(window_nak_found),
    .nak_index(window_nak_index),
    .nak_psn(window_nak_psn),
    .nak_held(window_nak_held),
    .timer_qpn(op2.qpn),
    .timer_waiting(window_timer_waiting),
    .victim_qpn(evict_hold ? evict_qpn : victim_qpn),
    .victim_hold_next(evict_hold_next),
    .take_valid(window_take),
    .take_index(window_take_index),
    .cand_valid(window_cand),
    .cand_index(),
    .cand_waiting(window_cand_waiting),
    .cand_qpn(window_cand_qpn),
    .cand_psn(window_cand_psn),
    .grant(window_grant),
    .remove_valid(window_remove),
    .remove_index(window_nak_index),
    .done_valid(window_done),
    .done_index(op3.ack_index),
    .done_consume(window_consume),
    .known_valid(result_line4),
    .known_qpn(op4.qpn),
    .known_next(result_ctx4.snd_nxt),
    .count(window_count)
  );

  // S0 choice

  logic nak_valid;
  logic replay_valid;
  logic fill_op_valid;
  logic sweep_valid;
  logic [2:0] group_total [2];
  logic [1:0] room;
  logic [1:0] room_held;
  logic tx_held;
  logic [1:0] tx_entry;
  logic tx_joined;
  logic tx_behind4;
  logic [5:0] cand_ready;
  logic [1:0] room_wanted;
  logic [2:0] room_wait [2];
  logic [1:0] room_starved;
  logic grant_held;
  logic [1:0] grant_entry;
  logic grant_behind4;
  logic [2:0] events_in_flight;
  logic [2:0] allocs_in_flight;
  logic mshr_room;
  logic fill_starved;
  logic [5:0] eligible;
  logic [5:0] grant;
  op_t cand [6];

  localparam int C_REPLAY = 0;
  localparam int C_FILL = 1;
  localparam int C_NAK = 2;
  localparam int C_TX = 3;
  localparam int C_WINDOW = 4;
  localparam int C_SWEEP = 5;

  // Let a NAK or timeout, which may emit a rewind record, go only while the rewind records of the slice that are
  // not yet in the top stay within its free top credits. Records that the top holds return their credits only as
  // it takes them, so the rewinds open from the record to the granted request stay as few as with one credit
  // reserved per record at the choice, and their numbers modulo 16 never wrap into each other. A sweep counts
  // only when it visits a listed line whose timeout needs a rewind.
  always_comb begin
    naks_ahead = 3'(rewind4);
    for (int k = 0; k < 4; k++) begin
      op_t ahead;
      case (k)
        0: ahead = op0;
        1: ahead = op1;
        2: ahead = op2;
        default: ahead = op3;
      endcase
      naks_ahead = naks_ahead + 3'(ahead.valid && (((ahead.kind == OP_EVENT || ahead.kind == OP_REPLAY)
                                  && (ahead.event_op == EV_NAK || ahead.event_op == EV_TIMEOUT))
                                  || (ahead.kind == OP_SWEEP && ahead.mem_reserved != 2'd0)));
    end
    rewind_room = ({1'b0, naks_ahead} + {1'b0, rewinds_queued}) < {1'b0, top_credits};
  end

  // count new lines still heading for each write buffer
  // An operation whose line holds an entry is not counted, because its write merges into that entry, which
  // does not drain before it. An operation is left to an older one of its line only when that one writes; a fill
  // read or a pass sweep ahead of it writes nothing and would leave the line uncounted.
  always_comb begin
    op_t stage [5];
    logic joined;
    stage[0] = op0;
    stage[1] = op1;
    stage[2] = op2;
    stage[3] = op3;
    stage[4] = op4;
    for (int k = 0; k < 5; k++) begin
      writer[k] = stage[k].valid && stage[k].kind != OP_FILL_READ && !(stage[k].kind == OP_SWEEP && !stage[k].req_reserved);
    end
    group_total[0] = '0;
    group_total[1] = '0;
    for (int k = 0; k < 5; k++) begin
      joined = 1'b0;
      for (int d = 1; d <= 4; d++) begin
        if (k + d <= 4) begin
          if (stage[k].same_key[d] && writer[(k+d)%5]) begin
            joined = 1'b1;
          end
        end
      end
      if (writer[k] && !joined && !line_buffered[k]) begin
        group_total[stage[k].set[SET_W-1]] = group_total[stage[k].set[SET_W-1]] + 1'b1;
      end
    end
    for (int h = 0; h < 2; h++) begin
      room[h] = ({1'b0, buffer_count[h]} + {1'b0, group_total[h]}) <= 4'd3;
      room_held[h] = ({1'b0, buffer_count[h]} + {1'b0, group_total[h]}) <= 4'd4;
    end
    events_in_flight = 3'(op0.valid && op0.kind == OP_EVENT) + 3'(op1.valid && op1.kind == OP_EVENT) + 3'(op2.valid && op2.kind == OP_EVENT) + 3'(op3.valid && op3.kind == OP_EVENT);
    // Count only the events that can still take an MSHR. A hit found in S1 and an event in S3 that does not
    // allocate cannot, and leaving them out keeps the MSHRs busy with fills rather than held back for hits.
    allocs_in_flight = 3'(op0.valid && op0.kind == OP_EVENT) + 3'(op1.valid && op1.kind == OP_EVENT)
                     + 3'(op2.valid && op2.kind == OP_EVENT && !op2.line_valid) + 3'(op3.valid && op3.kind == OP_EVENT && op3.mshr_alloc);
    mshr_room = ({1'b0, mshr_free} > {2'b00, allocs_in_flight});
  end

  // Find out whether the line of the transmit event at the head holds an entry or has a write in flight, so that
  // it adds no line to its half. The window's candidate is picked too late in the cycle for these compares, and
  // counts as a new line. The QPN bits above the two that select the slice name a line within the slice.
  always_comb begin
    logic [SET_W-1:0] set;
    set = qpn_set(tx_head.qpn);
    tx_held = 1'b0;
    tx_entry = '0;
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < 4; e++) begin
        if (set[SET_W-1] == 1'(h) && entry_valid[h][e] && entry_line[h][e][7:2] == set[SET_W-2:0]
            && entry_key[h][e] == qpn_tag(tx_head.qpn)) begin
          tx_held = 1'b1;
          tx_entry = 2'(e);
        end
      end
    end
    tx_joined = 1'b0;
    tx_behind4 = 1'b0;
    for (int k = 0; k < 5; k++) begin
      op_t ahead;
      case (k)
        0: ahead = op0;
        1: ahead = op1;
        2: ahead = op2;
        3: ahead = op3;
        default: ahead = op4;
      endcase
      if (writer[k] && ahead.keyed && ahead.qpn[QPN_W-1:2] == tx_head.qpn[QPN_W-1:2]) begin
        tx_joined = 1'b1;
        tx_behind4 = (k == 4);
      end
    end
  end

  // Count returned credits as free before their counters add them, and so the entry of a record that leaves the
  // record queue in this cycle. A hot QP needs them to issue every cycle.
  always_comb begin
    miss_ready = (miss_count != '0) || (miss_late_back != '0);
    mem_free = mem_count + {2'b00, mem_unused_late} - {3'b000, mem_late_extra} + {3'b000, mem_valid};
    mem_ready[0] = 1'b1;
    mem_ready[1] = (mem_free != '0) || (mem_unused != 2'd0);
    mem_ready[2] = (mem_free >= 4'd2) || (mem_free == 4'd1 && mem_unused != 2'd0) || (mem_unused == 2'd2);
    mem_ready[3] = 1'b0;
  end

  // form the candidates
  always_comb begin
    nak_valid = ack_head_valid && (ack_head.op == EV_NAK || ack_head.op == EV_TIMEOUT) && (ack_head_ahead == '0)
             && !(ack_head.op == EV_NAK && window_nak_held);
    ack_ahead = (ack_head.op == EV_NAK) && window_nak_found;
    replay_ready = (fill_state == FS_IDLE) || (fill_state == FS_BUSY);
    replay_valid = fill_head_valid && (head_kind == FB_REPLAY) && replay_ready;
    fill_op_valid = ((fill_state == FS_READ) && !fill_blocked) || (fill_state == FS_WRITE);
    // The first listed line goes when a rewind may be emitted, else the first that needs no rewind.
    kick_ready = sweep_enable && (kick_count != '0) && (rewind_room || kick_free);
    kick_index = rewind_room ? 2'd0 : kick_free_index;
    if (sweep_enable && (kick_count != '0) && rewind_room) begin
      sweep_line = kick_line[0];
    end else if (sweep_enable && (kick_count != '0) && kick_free) begin
      sweep_line = kick_free_line;
    end else begin
      sweep_line = sweep_pointer;
    end
    sweep_valid = kick_ready || (sweep_enable && sweep_armed);

    for (int c = 0; c < 6; c++) begin
      cand[c] = '0;
    end

    cand[C_REPLAY].valid = replay_valid && !((head_event.op == EV_NAK || head_event.op == EV_TIMEOUT) && !rewind_room);
    cand[C_REPLAY].kind = OP_REPLAY;
    cand[C_REPLAY].event_op = head_event.op;
    cand[C_REPLAY].qpn = head_event.qpn;
    cand[C_REPLAY].psn = head_event.psn;
    cand[C_REPLAY].wqe = head_event.wqe;
    cand[C_REPLAY].keyed = 1'b1;
    cand[C_REPLAY].req_reserved = (head_event.op == EV_NAK) || (head_event.op == EV_TIMEOUT);
    cand[C_REPLAY].mem_reserved = (head_event.op == EV_ACK) ? 2'd0 : 2'd1;

    cand[C_FILL].valid = fill_op_valid;
    cand[C_FILL].qpn = hold_qpn;
    cand[C_FILL].way = victim_way;
    if (fill_state == FS_READ) begin
      cand[C_FILL].kind = OP_FILL_READ;
    end else begin
      cand[C_FILL].valid = fill_op_valid && !(victim_valid && evict_hold);
      cand[C_FILL].kind = OP_FILL_WRITE;
      cand[C_FILL].keyed = 1'b1;
      cand[C_FILL].mem_reserved = victim_valid ? 2'd2 : 2'd0;
    end

    // a waiting ACK of the NAK's QP issues on its own just ahead of the NAK
    cand[C_NAK].valid = nak_valid && !(evict_hold && ack_head.qpn == evict_qpn) && (ack_ahead || rewind_room);
    cand[C_NAK].kind = OP_EVENT;
    cand[C_NAK].event_op = ack_ahead ? EV_ACK : ack_head.op;
    cand[C_NAK].qpn = ack_head.qpn;
    cand[C_NAK].psn = ack_ahead ? window_nak_psn : ack_head.psn;
    cand[C_NAK].keyed = 1'b1;
    cand[C_NAK].req_reserved = !ack_ahead;
    cand[C_NAK].miss_reserved = 1'b1;
    cand[C_NAK].mem_reserved = ack_ahead ? 2'd0 : 2'd1;

    // A transmit event of a hot QP waits while the QP's replays run. Parked instead, it would be replayed too, so
    // the QP would keep its list from emptying and spend two operations on every event. A QP is hot when it sends
    // back to back or when one of its events has parked since the install, which also covers hot QPs whose events
    // alternate. Any other transmit event parks, so that a single late event does not stop the FIFO for other QPs.
    // Before the install it parks as well, and leaves its QP's waiting ACK in the window, until a QP that sends
    // back to back has a backlog of parked events. It then waits too, so that the replays of one QP do not take
    // every slot of the slice for long.
    tx_streaming = (tx_head.qpn == tx_last_qpn);
    cand[C_TX].valid = tx_head_valid && !tx_behind_ack && !(((tx_head_locked || tx_head_backlog) && tx_streaming)
                    || (tx_head_locked && tx_head_hot)) && !(evict_hold && tx_head.qpn == evict_qpn);
    cand[C_TX].kind = OP_EVENT;
    cand[C_TX].event_op = EV_TX;
    cand[C_TX].qpn = tx_head.qpn;
    cand[C_TX].psn = tx_head.psn;
    cand[C_TX].wqe = tx_head.wqe;
    cand[C_TX].keyed = 1'b1;
    cand[C_TX].has_ack = window_tx_found && !tx_head_missing;
    cand[C_TX].ack_psn = window_tx_psn;
    cand[C_TX].ack_index = window_tx_index;
    cand[C_TX].miss_reserved = 1'b1;
    cand[C_TX].mem_reserved = 2'd1;

    cand[C_WINDOW].valid = window_cand;
    cand[C_WINDOW].kind = OP_EVENT;
    cand[C_WINDOW].event_op = EV_ACK;
    cand[C_WINDOW].qpn = window_cand_qpn;
    cand[C_WINDOW].psn = window_cand_psn;
    cand[C_WINDOW].keyed = 1'b1;
    cand[C_WINDOW].miss_reserved = 1'b1;

    cand[C_SWEEP].valid = sweep_valid;
    cand[C_SWEEP].kind = OP_SWEEP;
    cand[C_SWEEP].event_op = EV_TIMEOUT;
    cand[C_SWEEP].way = sweep_line[1:0];
    // A sweep of the regular pass only looks at its line, because most lines that it visits are not due. It
    // reserves no credit and no write buffer room, so a NAK never waits for it. A line that is due is listed and
    // visited again by a sweep that reserves them, and a queue entry too when its timeout needs a rewind.
    cand[C_SWEEP].req_reserved = kick_ready;
    cand[C_SWEEP].mem_reserved = (kick_ready && rewind_room && kick_rewind[0]) ? 2'd1 : 2'd0;

    // keep returned credits for a fill that waits for its eviction records
    fill_starved = cand[C_FILL].valid && cand[C_FILL].mem_reserved != 2'd0 && !mem_ready[cand[C_FILL].mem_reserved];

    for (int c = 0; c < 6; c++) begin
      if (c == C_SWEEP) begin
        cand[c].set = sweep_line[8:2];
      end else begin
        cand[c].set = qpn_set(cand[c].qpn);
        cand[c].tag = qpn_tag(cand[c].qpn);
      end
      cand[c].valid = cand[c].valid && ready;

      cand_ready[c] = cand[c].valid
                   && ({3'b000, cand[c].req_reserved} <= req_count)
                   && (!cand[c].miss_reserved || miss_ready)
                   && mem_ready[cand[c].mem_reserved]
                   && !(fill_starved && c > C_FILL && cand[c].mem_reserved != 2'd0)
                   && (cand[c].kind != OP_EVENT || mshr_room);

      // A pass sweep needs no room, but its read claims S1, and a full buffer drains only in a cycle that S1
      // leaves to its half, so the sweep waits while its half is full and has an entry to drain. A transmit event
      // whose line holds an entry or has a write in flight needs room only for the lines counted, unless a
      // candidate with a new line has waited too long for room.
      eligible[c] = cand_ready[c]
                 && (cand[c].kind == OP_FILL_READ
                     || (c == C_SWEEP && !kick_ready && (buffer_count[cand[c].set[SET_W-1]] != 3'd4 || !drainable[cand[c].set[SET_W-1]]))
                     || room[cand[c].set[SET_W-1]]
                     || (c == C_TX && (tx_held || tx_joined) && room_held[cand[c].set[SET_W-1]] && !room_starved[cand[c].set[SET_W-1]]));
    end

    // note a candidate with a new line that waits only for room
    room_wanted = '0;
    for (int c = 0; c < 6; c++) begin
      if (cand_ready[c] && !room[cand[c].set[SET_W-1]] && !(c == C_TX && (tx_held || tx_joined))
          && cand[c].kind != OP_FILL_READ && !(c == C_SWEEP && !kick_ready)) begin
        room_wanted[cand[c].set[SET_W-1]] = 1'b1;
      end
    end
  end

  // Hold back transmit events whose line is in flight or buffered once a candidate with a new line has waited six
  // cycles for room in their half. Four lines of the half that always have a write in flight would otherwise keep
  // their entries, and the new line would never get one.
  always_ff @(posedge clk) begin
    if (!run_n) begin
      room_wait[0] <= '0;
      room_wait[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (room_wanted[h]) begin
          room_wait[h] <= (room_wait[h] == 3'd7) ? 3'd7 : room_wait[h] + 1'b1;
        end else begin
          room_wait[h] <= '0;
        end
      end
    end
  end

  assign room_starved[0] = (room_wait[0] >= 3'd6);
  assign room_starved[1] = (room_wait[1] >= 3'd6);

  // grant by fixed priority, a starved or crowded window or a starved sweep first
  always_comb begin
    grant = '0;
    if ((force_window || window_pressed) && eligible[C_WINDOW]) begin
      grant[C_WINDOW] = 1'b1;
    end else if (force_sweep && eligible[C_SWEEP]) begin
      grant[C_SWEEP] = 1'b1;
    end else begin
      for (int c = 5; c >= 0; c--) begin
        if (eligible[c]) begin
          grant = '0;
          grant[c] = 1'b1;
        end
      end
    end
    grant_op = '0;
    for (int c = 0; c < 6; c++) begin
      if (grant[c]) begin
        grant_op = cand[c];
      end
    end
    grant_held = grant[C_TX] && tx_held;
    grant_entry = tx_entry;
    grant_behind4 = grant[C_TX] && tx_behind4;
    for (int d = 1; d <= 4; d++) begin
      op_t ahead;
      case (d)
        1: ahead = op0;
        2: ahead = op1;
        3: ahead = op2;
        default: ahead = op3;
      endcase
      grant_op.same_key[d] = grant_op.keyed && grant_op.kind != OP_FILL_WRITE && ahead.valid && ahead.keyed
                          && ahead.set == grant_op.set && ahead.tag == grant_op.tag;
    end
  end

  assign window_grant = grant[C_WINDOW];
  assign window_take = grant[C_TX] && window_tx_found && !tx_head_missing;
  assign window_take_index = window_tx_index;
  assign window_remove = grant[C_NAK] && ack_ahead;
  assign tx_pop = grant[C_TX];

  // note a transmit event leaving the FIFO for the ACK order counts
  always_ff @(posedge clk) begin
    if (!run_n) begin
      tx_issued <= 1'b0;
    end else begin
      tx_issued <= grant[C_TX];
    end
  end

  always_ff @(posedge clk) begin
    if (grant[C_TX]) begin
      tx_last_qpn <= tx_head.qpn;
    end
  end
  assign ack_pop = ack_head_valid && ((grant[C_NAK] && !ack_ahead) || (window_insert && window_accept)
                || (ack_head.op != EV_ACK && ack_head.op != EV_NAK && ack_head.op != EV_TIMEOUT));

  // count the cycles that the window and the sweep wait
  always_ff @(posedge clk) begin
    if (!run_n) begin
      window_wait <= '0;
      window_taken <= 1'b0;
      window_age <= '0;
      sweep_wait <= '0;
    end else begin
      if (window_take) begin
        window_taken <= 1'b1;
      end else if (grant[C_WINDOW]) begin
        window_taken <= 1'b0;
      end
      if (window_cand && !grant[C_WINDOW] && !window_take) begin
        window_wait <= (window_wait == 4'd15) ? 4'd15 : window_wait + 1'b1;
      end else begin
        window_wait <= '0;
      end
      // Age the window also across cycles in which other entries leave with transmit events, or a QP whose
      // entries are taken along in every cycle would keep an ACK of a QP that does not send waiting for ever.
      if (window_cand_waiting && !grant[C_WINDOW]) begin
        window_age <= (window_age == 8'd255) ? 8'd255 : window_age + 1'b1;
      end else begin
        window_age <= '0;
      end
      if (cand[C_SWEEP].valid && !grant[C_SWEEP]) begin
        sweep_wait <= (sweep_wait == 3'd7) ? 3'd7 : sweep_wait + 1'b1;
      end else begin
        sweep_wait <= '0;
      end
    end
  end

  assign force_window = (window_wait >= (window_taken ? 4'd10 : 4'd6)) || (window_age == 8'd255);

  // Let a crowded window go ahead of transmit events while the TX FIFO is at most half full. Both ports then
  // share the slack of both queues when a burst of events reaches one slice. The flag is a flop, one cycle late.
  always_ff @(posedge clk) begin
    if (!run_n) begin
      window_pressed <= 1'b0;
    end else begin
      window_pressed <= (window_count >= 4'(COALESCE_DEPTH - 1)) && (tx_count < 4'(TX_FIFO_DEPTH / 2));
    end
  end
  assign force_sweep = (sweep_wait >= 3'd6);

  // Register the sweep enable at the port, to keep the top's wires off the choice.
  always_ff @(posedge clk) begin
    if (!run_n) begin
      sweep_enable <= 1'b0;
    end else begin
      sweep_enable <= cfg_sweep_enable;
    end
  end

  // Let an event in S2 on the line at the sweep pointer stand for the pass's visit. The pointer steps on, and the
  // event lists the line at S3 when its deadline is reached. A QP with an operation in every cycle would otherwise
  // lose a slot to the sweep in every pass, which its full transmit FIFO cannot make up.
  assign sweep_visit2 = sweep_enable && op2.valid && op2.line_valid && (op2.kind == OP_EVENT || op2.kind == OP_REPLAY)
                     && ({op2.set, op2.way} == sweep_pointer);

  // step the sweep, skipping lines without an armed timer
  assign sweep_step = ready && sweep_enable && (!sweep_armed || (grant[C_SWEEP] && !kick_ready) || sweep_visit2);

  always_ff @(posedge clk) begin
    if (!run_n) begin
      sweep_pointer <= '0;
    end else if (sweep_step) begin
      sweep_pointer <= sweep_pointer + 1'b1;
    end
  end

  // Remember lines that a sweep of the regular pass found due, and send a sweep operation to each of them. A full
  // list drops the line, and the sweep finds it later. A line whose timeout needs a rewind is listed only while
  // another entry stays free, so that lines that need none still find one while the rewind engine is busy.
  always_comb begin
    kick_push = probe_kick4 && (kick_count != 3'd4) && !(rewind_due4 && kick_count == 3'd3);
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < kick_count && kick_line[k] == {op4.set, op4.way}) begin
        kick_push = 1'b0;
      end
    end
  end

  // find the first listed line that needs no rewind
  always_comb begin
    kick_free = 1'b0;
    kick_free_index = '0;
    for (int k = 3; k >= 0; k--) begin
      if (3'(k) < kick_count && !kick_rewind[k]) begin
        kick_free = 1'b1;
        kick_free_index = 2'(k);
      end
    end
    kick_free_line = kick_line[kick_free_index];
  end

  assign kick_take = grant[C_SWEEP] && kick_ready;

  always_ff @(posedge clk) begin
    if (!run_n) begin
      kick_count <= '0;
    end else begin
      kick_count <= kick_count + 3'(kick_push) - 3'(kick_take);
    end
  end

  // close the gap of the line taken and append the new one
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (kick_take && k < 3 && 2'(k) >= kick_index) begin
        kick_line[k] <= kick_line[(k+1)%4];
        kick_rewind[k] <= kick_rewind[(k+1)%4];
      end
      if (kick_push && 3'(k) == kick_count - 3'(kick_take)) begin
        kick_line[k] <= {op4.set, op4.way};
        kick_rewind[k] <= rewind_due4;
      end
    end
  end

  // track record credits
  rcc_slice_credit #(
    .INIT(REQ_CREDITS)
  ) u_req_credit (
    .clk(clk),
    .rst_n(run_n),
    .take({1'b0, grant_op.req_reserved}),
    .give_back(2'd0),
    .late_give_back(req_late_back),
    .late_take(1'b0),
    .credit_in(req_credit),
    .count(req_count)
  );

  rcc_slice_credit #(
    .INIT(MISS_CREDITS)
  ) u_miss_credit (
    .clk(clk),
    .rst_n(run_n),
    .take({1'b0, grant_op.miss_reserved}),
    .give_back(2'd0),
    .late_give_back(miss_late_back),
    .late_take(1'b0),
    .credit_in(miss_credit),
    .count(miss_count)
  );

  // count free entries of the memory record queue
  rcc_slice_credit #(
    .INIT(MEM_QUEUE_DEPTH)
  ) u_mem_credit (
    .clk(clk),
    .rst_n(run_n),
    .take(grant_op.mem_reserved),
    .give_back(mem_unused_late),
    .late_give_back(mem_late_back),
    .late_take(mem_late_extra),
    .credit_in(mem_valid),
    .count(mem_count)
  );

  // hold a transmit event behind older ACK-port events of its QP
  // An ACK-port event that no longer waits for any transmit event arrived before the transmit event at the
  // head, so the head waits while it is still in the ACK FIFO. An ACK holds it too, because applied after the
  // transmit event it would leave the line one boundary too many for a while.
  always_comb begin
    tx_behind_ack = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if ((2'(i) < ack_count) && (ack_held_ahead[i] == '0) && (ack_held[i][47:24] == tx_head.qpn)) begin
        tx_behind_ack = 1'b1;
      end
    end
  end

  // take fill beats into the holder

  always_comb begin
    take_context = fill_head_valid && head_kind == FB_INSTALL_CTX && fill_state == FS_IDLE;
    take_boundary = fill_head_valid && head_kind == FB_INSTALL_BND && fill_state == FS_CONTEXT;
    drop_beat = fill_head_valid && head_kind == FB_INSTALL_BND && fill_state == FS_IDLE;
    fill_pop = take_context || take_boundary || drop_beat || grant[C_REPLAY];
    hold_ctx_load = take_context;
    hold_bnd_load = take_boundary;
  end

  // follow the fill through its two S0 slots
  logic [3:0] tag_valid;
  logic [TAG_W-1:0] tag_value [4];
  logic victim_found;
  logic [1:0] victim_choice;

  always_ff @(posedge clk) begin
    if (!run_n) begin
      fill_state <= FS_IDLE;
      fill_blocked <= 1'b0;
    end else begin
      if (mshr_released) begin
        fill_blocked <= 1'b0;
      end
      case (fill_state)
        FS_IDLE: begin
          if (take_context) begin
            fill_state <= FS_CONTEXT;
          end
        end
        FS_CONTEXT: begin
          if (take_boundary) begin
            fill_state <= FS_READ;
          end
        end
        FS_READ: begin
          if (grant[C_FILL]) begin
            fill_state <= FS_READ_WAIT;
          end
        end
        FS_READ_WAIT: begin
          if (op1.valid && op1.kind == OP_FILL_READ) begin
            if (victim_found) begin
              fill_state <= FS_WRITE;
            end else begin
              fill_state <= FS_READ;
              fill_blocked <= 1'b1;
            end
          end
        end
        FS_WRITE: begin
          if (grant[C_FILL]) begin
            fill_state <= FS_BUSY;
          end
        end
        FS_BUSY: begin
          if (op3.valid && op3.kind == OP_FILL_WRITE) begin
            fill_state <= FS_IDLE;
          end
        end
        default: begin
          fill_state <= FS_IDLE;
        end
      endcase
    end
  end

  // Hold the events of an evicted QP from the fill's choice until both evict records have left the record queue,
  // which may keep records while the top has no credit for them. A miss of such an event starts a fill, whose
  // read of the context must find the evict record in the top's inbox. The next eviction waits for the hold.
  assign evict_hold_next = (grant[C_FILL] && cand[C_FILL].kind == OP_FILL_WRITE && victim_valid)
                        || (evict_hold && !(mem_valid && mem_kind == MR_EVICT_BND));

  always_ff @(posedge clk) begin
    if (!run_n) begin
      evict_hold <= 1'b0;
    end else begin
      evict_hold <= evict_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grant[C_FILL] && cand[C_FILL].kind == OP_FILL_WRITE) begin
      evict_qpn <= victim_qpn;
    end
  end

  // choose the victim when the tag read reaches S1
  always_ff @(posedge clk) begin
    if (take_context) begin
      hold_qpn <= head_qpn;
      hold_mshr <= head_mshr;
    end
    if (op1.valid && op1.kind == OP_FILL_READ && fill_state == FS_READ_WAIT) begin
      victim_way <= victim_choice;
      victim_valid <= tag_valid[victim_choice];
      victim_qpn <= qpn_join(slice_index, op1.set, tag_value[victim_choice]);
      // Select each way's field by a constant base. A part-select write with a variable base is read by Yosys
      // as a shift with a negative index, which Verilator's model of that netlist gets wrong.
      for (int w = 0; w < 4; w++) begin
        hold_tag_word[16*w +: 16] <= (victim_choice == w) ? {1'b1, op1.tag} : tag_rdata[16*w +: 16];
      end
    end
  end

  rcc_clock_gate u_hold_ctx_gate (
    .clk(clk),
    .enable(hold_ctx_load),
    .test_enable(scan_en),
    .gclk(gclk_hold_ctx)
  );

  rcc_clock_gate u_hold_bnd_gate (
    .clk(clk),
    .enable(hold_bnd_load),
    .test_enable(scan_en),
    .gclk(gclk_hold_bnd)
  );

  always_ff @(posedge gclk_hold_ctx) begin
    hold_ctx <= head_data;
  end

  always_ff @(posedge gclk_hold_bnd) begin
    hold_bnd <= head_data;
  end

  // S0 register and tag macro

  always_ff @(posedge clk) begin
    if (!run_n) begin
      op0 <= '0;
      op1 <= '0;
    end else begin
      op0 <= grant_op;
      op1 <= op0;
    end
  end

  always_comb begin
    tag_we = clearing || (op0.valid && op0.kind == OP_FILL_WRITE);
    tag_ce = clearing || op0.valid;
    tag_addr = clearing ? clear_count : op0.set;
    tag_wdata = clearing ? '0 : hold_tag_word;
  end

  rcc_sram_128x64 u_tag_ram (
    .clk(clk),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(macro_fail[0])
  );

  // S1 compare and bank read

  logic [3:0] hit;
  logic [3:0] way_select;
  logic [1:0] way1;
  logic line1;
  logic [3:0] in_flight;
  logic early_skip;
  logic late_skip;
  logic reads_lines;
  logic [1:0] may_read;
  logic read1;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_valid[w] = tag_rdata[16*w+15];
      tag_value[w] = tag_rdata[16*w +: TAG_W];
      hit[w] = tag_valid[w] && (tag_value[w] == op1.tag);
    end

    case (op1.kind)
      OP_EVENT, OP_REPLAY: way_select = hit;
      OP_FILL_WRITE: way_select = 4'b0001 << op1.way;
      OP_SWEEP: way_select = (4'b0001 << op1.way) & tag_valid;
      default: way_select = 4'b0000;
    endcase
    line1 = op1.valid && (way_select != 4'b0000);
    way1 = {way_select[3] | way_select[2], way_select[3] | way_select[1]};

    // lines of S2 to S4 and of the buffer, per way, from registers only
    for (int w = 0; w < 4; w++) begin
      entry_ways[w] = 1'b0;
      entry_of_way[w] = '0;
      for (int e = 0; e < 4; e++) begin
        if (entry_valid[op1.set[SET_W-1]][e] && entry_line[op1.set[SET_W-1]][e] == {op1.set[SET_W-2:0], 2'(w)}) begin
          entry_ways[w] = 1'b1;
          entry_of_way[w] = 2'(e);
        end
      end
      in_flight[w] = (op2.line_valid && op2.set == op1.set && op2.way == 2'(w))
                  || (op3.line_valid && op3.set == op1.set && op3.way == 2'(w))
                  || (op4.line_valid && op4.set == op1.set && op4.way == 2'(w))
                  || entry_ways[w];
    end
    // An operation flagged since the choice finds its line in a pending entry, so it leaves the bank to the drain.
    early_skip = (op1.same_key[1] && op2.line_valid) || (op1.same_key[2] && op3.line_valid) || (op1.same_key[3] && op4.line_valid)
              || line_buffered[1];
    late_skip = ((way_select & in_flight) != 4'b0000);
    reads_lines = op1.valid && op1.kind != OP_FILL_READ;
    for (int h = 0; h < 2; h++) begin
      may_read[h] = reads_lines && (op1.set[SET_W-1] == 1'(h)) && !early_skip;
    end
    read1 = line1 && !late_skip;
    way_entry = '0;
    for (int w = 0; w < 4; w++) begin
      way_entry = way_entry | (way_select[w] ? entry_of_way[w] : 2'b00);
    end
  end

  // replacement state and victim choice
  rcc_slice_replace u_replace (
    .clk(clk),
    .rst_n(run_n),
    .touch_valid(op2.valid && op2.line_valid && op2.kind != OP_SWEEP),
    .touch_set(op2.set),
    .touch_way(op2.way),
    .armed_write(op3.valid && op3.line_valid),
    .armed_set(op3.set),
    .armed_way(op3.way),
    .armed_value(result_armed3),
    .sweep_line(sweep_pointer),
    .sweep_step(sweep_step),
    .sweep_armed(sweep_armed),
    .victim_set(op1.set),
    .valid_ways(tag_valid),
    .locked_ways(locked_ways),
    .victim_found(victim_found),
    .victim_way(victim_choice)
  );

  // drive the bank pins, a read wins over a drain
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      drain_allowed[h] = !may_read[h];
      if (may_read[h]) begin
        bank_addr[h] = {op1.set[SET_W-2:0], way1};
        bank_ce_ctx[h] = read1;
        bank_ce_bnd[h] = read1;
        bank_we_ctx[h] = 1'b0;
        bank_we_bnd[h] = 1'b0;
      end else begin
        bank_addr[h] = drain_line[h];
        bank_ce_ctx[h] = drain_ctx_we[h];
        bank_ce_bnd[h] = drain_bnd_we[h];
        bank_we_ctx[h] = drain_ctx_we[h];
        bank_we_bnd[h] = drain_bnd_we[h];
      end
    end
  end

  rcc_sram_256x128 u_ctx_bank0 (
    .clk(clk),
    .ce(bank_ce_ctx[0]),
    .we(bank_we_ctx[0]),
    .addr(bank_addr[0]),
    .wdata(drain_ctx[0]),
    .rdata(ctx_rdata[0]),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(macro_fail[1])
  );

  rcc_sram_256x128 u_ctx_bank1 (
    .clk(clk),
    .ce(bank_ce_ctx[1]),
    .we(bank_we_ctx[1]),
    .addr(bank_addr[1]),
    .wdata(drain_ctx[1]),
    .rdata(ctx_rdata[1]),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(macro_fail[2])
  );

  rcc_sram_256x128 u_bnd_bank0 (
    .clk(clk),
    .ce(bank_ce_bnd[0]),
    .we(bank_we_bnd[0]),
    .addr(bank_addr[0]),
    .wdata(drain_bnd[0]),
    .rdata(bnd_rdata[0]),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(macro_fail[3])
  );

  rcc_sram_256x128 u_bnd_bank1 (
    .clk(clk),
    .ce(bank_ce_bnd[1]),
    .we(bank_we_bnd[1]),
    .addr(bank_addr[1]),
    .wdata(drain_bnd[1]),
    .rdata(bnd_rdata[1]),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(macro_fail[4])
  );

  // S1 to S2
  always_ff @(posedge clk) begin
    if (!run_n) begin
      op2 <= '0;
    end else begin
      op2 <= op1;
      op2.line_valid <= line1;
      if (op1.kind == OP_EVENT || op1.kind == OP_REPLAY) begin
        op2.way <= way1;
      end
      if (op1.kind == OP_SWEEP) begin
        op2.qpn <= qpn_join(slice_index, op1.set, tag_value[op1.way]);
      end
    end
  end

  // S2 bank data and forwarding choice

  logic [SET_W+1:0] line2;
  logic [1:0] half_drain_line_hit;
  logic [1:0] half_drained0_hit;
  logic [1:0] half_drained1_hit;

  always_comb begin
    logic taken;
    logic h;
    line2 = {op2.set, op2.way};
    h = op2.set[SET_W-1];
    forward2 = '0;
    taken = 1'b0;
    if (op3.line_valid && {op3.set, op3.way} == line2) begin
      forward2.result4 = 1'b1;
      taken = 1'b1;
    end
    if (!taken && result_line4 && {result_set4, result_way4} == line2) begin
      forward2.result5 = 1'b1;
      taken = 1'b1;
    end
    if (!taken && result_line5 && {result_set5, result_way5} == line2) begin
      forward2.result6 = 1'b1;
      taken = 1'b1;
    end
    for (int e = 0; e < 4; e++) begin
      if (!taken && entry_valid[h][e] && !(drain_valid[h] && drain_index[h] == 2'(e))
          && entry_line[h][e] == line2[SET_W:0]) begin
        if (h) begin
          forward2.buffer1[e] = 1'b1;
        end else begin
          forward2.buffer0[e] = 1'b1;
        end
      end
    end
    if (forward2.buffer0 != '0 || forward2.buffer1 != '0) begin
      taken = 1'b1;
    end
    for (int k = 0; k < 2; k++) begin
      half_drain_line_hit[k] = drain_valid[k] && drain_line[k] == line2[SET_W:0];
      half_drained0_hit[k] = drained_valid[k][0] && drained_line[k][0] == line2[SET_W:0];
      half_drained1_hit[k] = drained_valid[k][1] && drained_line[k][1] == line2[SET_W:0];
    end
    // a write draining now is the first drained entry next cycle
    if (!taken) begin
      if (drain_valid[h] ? half_drain_line_hit[h] : half_drained0_hit[h]) begin
        if (h) begin
          forward2.drained1[0] = 1'b1;
        end else begin
          forward2.drained0[0] = 1'b1;
        end
        taken = 1'b1;
      end else if (drain_valid[h] ? half_drained0_hit[h] : half_drained1_hit[h]) begin
        if (h) begin
          forward2.drained1[1] = 1'b1;
        end else begin
          forward2.drained0[1] = 1'b1;
        end
        taken = 1'b1;
      end
    end
    forward2.bank = !taken;
  end

  always_ff @(posedge clk) begin
    bank_ctx3 <= ctx_rdata[op2.set[SET_W-1]];
    bank_bnd3 <= bnd_rdata[op2.set[SET_W-1]];
    forward3 <= forward2;
  end

  // MSHR decision of S2, corrected for the action of the operation in S3
  logic op3_allocates;
  logic op3_frees;
  logic found2;
  logic [MSHR_W-1:0] index2;
  logic [MSHR_W-1:0] alloc2;
  logic parked2;

  always_comb begin
    op3_allocates = op3.valid && op3.kind == OP_EVENT && op3.mshr_alloc;
    op3_frees = op3.valid && op3.kind == OP_REPLAY && op3.mshr_found && mshr_single[op3.mshr_index];
    found2 = lookup_found;
    index2 = lookup_index;
    if (op3_allocates && op3.qpn == op2.qpn) begin
      found2 = 1'b1;
      index2 = op3.mshr_index;
    end else if (op3_frees && lookup_index == op3.mshr_index) begin
      found2 = 1'b0;
    end
    alloc2 = '0;
    for (int i = MSHR_DEPTH - 1; i >= 0; i--) begin
      if (!mshr_busy[i] && !(op3_allocates && op3.mshr_index == MSHR_W'(i))) begin
        alloc2 = MSHR_W'(i);
      end
    end
    parked2 = op2.valid && op2.kind == OP_EVENT && (!op2.line_valid || found2);
  end

  // hold a timeout while an ACK-port event of its QP waits
  // A timeout that fires while an accepted ACK or NAK of its QP is still in the ACK FIFO, the window or the first
  // stages would be issued after that event was accepted. Skip it, because the event either re-arms the timer or
  // leaves the line for a later sweep.
  always_comb begin
    timer_hold2 = window_timer_waiting;
    for (int i = 0; i < 2; i++) begin
      if ((2'(i) < ack_count) && ack_held[i][47:24] == op2.qpn) begin
        timer_hold2 = 1'b1;
      end
    end
    if (op1.valid && (op1.kind == OP_EVENT || op1.kind == OP_REPLAY) && (op1.event_op == EV_ACK || op1.event_op == EV_NAK || op1.has_ack) && op1.qpn == op2.qpn) begin
      timer_hold2 = 1'b1;
    end
    if (op0.valid && (op0.kind == OP_EVENT || op0.kind == OP_REPLAY) && (op0.event_op == EV_ACK || op0.event_op == EV_NAK || op0.has_ack) && op0.qpn == op2.qpn) begin
      timer_hold2 = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!run_n) begin
      timer_hold3 <= 1'b0;
      sweep_visit3 <= 1'b0;
    end else begin
      timer_hold3 <= timer_hold2;
      sweep_visit3 <= sweep_visit2 && ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!run_n) begin
      op3 <= '0;
    end else begin
      op3 <= op2;
      op3.ack_psn <= op2.has_ack ? op2.ack_psn : op2.psn;
      op3.mshr_found <= found2;
      op3.mshr_alloc <= op2.kind == OP_EVENT && !op2.line_valid && !found2;
      op3.mshr_index <= found2 ? index2 : alloc2;
      op3.parked <= parked2;
    end
  end

  // S3 forwarding, update and records

  logic [127:0] line_ctx3;
  logic [127:0] line_bnd3;
  ctx_line_t forward_ctx3;
  bnd_line_t forward_bnd3;
  ctx_line_t victim_ctx3;
  logic event3;
  logic parked3;
  logic probe3;
  logic apply3;
  logic is_ack3;
  logic is_nak3;
  logic is_tx3;
  logic is_timeout3;
  logic kick_short3;

  ctx_line_t update_ctx;
  bnd_line_t update_bnd;
  logic update_ctx_changed;
  logic update_bnd_changed;
  logic update_req;
  rq_kind_t update_req_kind;
  logic [RETRY_W-1:0] update_req_retry;
  logic [PSN_W-1:0] update_req_psn;
  logic [WQE_W-1:0] update_req_wqe;
  logic [15:0] update_req_offset;
  logic update_spill;
  logic [SPILL_IDX_W-1:0] update_spill_index;
  logic [127:0] update_spill_word;
  logic update_rewind;
  logic update_rewind_timeout;
  logic update_overflow;
  logic update_due;
  logic update_rewind_due;

  // select the newest copy, one-hot over registered sources
  always_comb begin
    line_ctx3 = {128{forward3.bank}} & bank_ctx3;
    line_bnd3 = {128{forward3.bank}} & bank_bnd3;
    line_ctx3 = line_ctx3 | ({128{forward3.result4}} & result_ctx4);
    line_bnd3 = line_bnd3 | ({128{forward3.result4}} & result_bnd4);
    line_ctx3 = line_ctx3 | ({128{forward3.result5}} & result_ctx5);
    line_bnd3 = line_bnd3 | ({128{forward3.result5}} & result_bnd5);
    line_ctx3 = line_ctx3 | ({128{forward3.result6}} & result_ctx6);
    line_bnd3 = line_bnd3 | ({128{forward3.result6}} & result_bnd6);
    for (int e = 0; e < 4; e++) begin
      line_ctx3 = line_ctx3 | ({128{forward3.buffer0[e]}} & entry_ctx[0][e]) | ({128{forward3.buffer1[e]}} & entry_ctx[1][e]);
      line_bnd3 = line_bnd3 | ({128{forward3.buffer0[e]}} & entry_bnd[0][e]) | ({128{forward3.buffer1[e]}} & entry_bnd[1][e]);
    end
    for (int k = 0; k < 2; k++) begin
      line_ctx3 = line_ctx3 | ({128{forward3.drained0[k]}} & drained_ctx[0][k]) | ({128{forward3.drained1[k]}} & drained_ctx[1][k]);
      line_bnd3 = line_bnd3 | ({128{forward3.drained0[k]}} & drained_bnd[0][k]) | ({128{forward3.drained1[k]}} & drained_bnd[1][k]);
    end
    forward_ctx3 = line_ctx3;
    forward_bnd3 = line_bnd3;
    // A transmit event spills only into four full slots, and a NAK or timeout rewinds only with a ring.
    may_use3 = (op3.event_op == EV_TX) ? (forward_ctx3.bnd_count == 3'd4) : (forward_ctx3.spill_count != '0);
  end

  rcc_slice_mshr u_mshr (
    .clk(clk),
    .rst_n(run_n),
    .lookup_qpn(op2.qpn),
    .lookup_found(lookup_found),
    .lookup_index(lookup_index),
    .busy(mshr_busy),
    .single(mshr_single),
    .head_qpn(tx_head.qpn),
    .head_busy(tx_head_missing),
    .head_locked(tx_head_locked),
    .head_hot(tx_head_hot),
    .head_backlog(tx_head_backlog),
    .park(op3.valid && event3 && op3.mshr_found),
    .allocate(op3.valid && event3 && op3.mshr_alloc),
    .replay(op3.valid && op3.kind == OP_REPLAY && op3.mshr_found),
    .action_index(op3.mshr_index),
    .action_qpn(op3.qpn),
    .lock_valid(op0.valid && op0.kind == OP_FILL_WRITE),
    .lock_index(hold_mshr),
    .lock_set(op0.set),
    .lock_way(op0.way),
    .query_set(op1.set),
    .locked_ways(locked_ways),
    .free_count(mshr_free),
    .released(mshr_released),
    .released_index(miss_unlock_mshr)
  );

  assign miss_unlock = mshr_released;

  // park an event whose QP misses or still has parked events
  always_comb begin
    event3 = (op3.kind == OP_EVENT);
    parked3 = op3.valid && op3.parked;
    probe3 = op3.kind == OP_SWEEP && !op3.req_reserved;
    apply3 = op3.valid && op3.line_valid && (op3.kind == OP_REPLAY || op3.kind == OP_FILL_WRITE
          || (op3.kind == OP_EVENT && !op3.mshr_found) || (op3.kind == OP_SWEEP && !probe3 && !op3.mshr_found));
    is_ack3 = (op3.kind == OP_EVENT || op3.kind == OP_REPLAY) && op3.event_op == EV_ACK;
    is_nak3 = (op3.kind == OP_EVENT || op3.kind == OP_REPLAY) && op3.event_op == EV_NAK;
    is_tx3 = (op3.kind == OP_EVENT || op3.kind == OP_REPLAY) && op3.event_op == EV_TX;
    is_timeout3 = (((op3.kind == OP_EVENT || op3.kind == OP_REPLAY) && op3.event_op == EV_TIMEOUT) || op3.kind == OP_SWEEP)
               && !timer_hold3;
    kick_short3 = op3.kind == OP_SWEEP && op3.req_reserved && op3.mem_reserved == 2'd0;
  end

  rcc_slice_update u_update (
    .apply(apply3),
    .is_ack(is_ack3),
    .is_nak(is_nak3),
    .is_tx(is_tx3),
    .is_timeout(is_timeout3),
    .is_install(op3.kind == OP_FILL_WRITE),
    .psn(op3.psn),
    .psn_next(op3.psn + 1'b1),
    .wqe(op3.wqe),
    .has_ack(op3.has_ack),
    .ack_point(op3.ack_psn),
    .fill_bnd(hold_bnd),
    .fill_ctx(hold_ctx),
    .ctx_in(forward_ctx3),
    .bnd_in(forward_bnd3),
    .time_now(time_now),
    .cfg_timeout(cfg_timeout),
    .cfg_retry_max(cfg_retry_max),
    .rewind_open(!kick_short3),
    .ctx_out(update_ctx),
    .bnd_out(update_bnd),
    .ctx_changed(update_ctx_changed),
    .bnd_changed(update_bnd_changed),
    .req_valid(update_req),
    .req_kind(update_req_kind),
    .req_retry(update_req_retry),
    .req_psn(update_req_psn),
    .req_wqe(update_req_wqe),
    .req_offset(update_req_offset),
    .spill_valid(update_spill),
    .spill_index(update_spill_index),
    .spill_word(update_spill_word),
    .rewind_valid(update_rewind),
    .rewind_timeout(update_rewind_timeout),
    .overflow(update_overflow),
    .due(update_due),
    .rewind_due(update_rewind_due)
  );

  assign result_armed3 = update_ctx.armed;

  // hold the record decisions of S3 for S4

  always_comb begin
    evict3 = op3.valid && op3.kind == OP_FILL_WRITE && op3.mem_reserved == 2'd2;
    victim_ctx3 = forward_ctx3;
  end

  always_ff @(posedge clk) begin
    if (!run_n) begin
      evict4 <= 1'b0;
      spill4 <= 1'b0;
      probe_kick4 <= 1'b0;
      rewind4 <= 1'b0;
      mem_counted4 <= 1'b0;
    end else begin
      evict4 <= evict3;
      spill4 <= update_spill;
      // A visit that reserved no rewind and finds that the timeout now needs one lists the line again.
      probe_kick4 <= op3.valid && op3.line_valid && !op3.mshr_found && !timer_hold3
                  && (probe3 || sweep_visit3 || (kick_short3 && update_rewind_due)) && update_due;
      rewind4 <= update_rewind;
      mem_counted4 <= op3.valid && op3.kind != OP_FILL_WRITE && mem_unused == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    rewind_timeout4 <= update_rewind_timeout;
    rewind_due4 <= update_rewind_due;
    spill_index4 <= update_spill_index;
    spill_word4 <= update_spill_word;
    if (evict3) begin
      victim_ctx4 <= victim_ctx3;
      victim_bnd4 <= forward_bnd3;
    end
  end

  // form the memory records at S4
  logic push_first;
  logic push_second;
  logic [MEM_W-1:0] first_record;
  logic [MEM_W-1:0] second_record;
  logic [MEM_W-1:0] spill_record;
  logic [MEM_W-1:0] rewind_record;
  logic [127:0] rewind_data;
  logic [PSN_W-1:0] ring_psns4;
  logic [7:0] ring_most4;
  logic [7:0] ring_search4;
  logic [7:0] ring_skip4;
  logic [SPILL_IDX_W-1:0] ring_head4;

  // Search the newest words of the ring that can hold outstanding entries. Each outstanding ring entry holds at
  // least one PSN from snd_una to msg_start, and a QP has at most 36 messages outstanding, so the entries before the
  // newest min(36, msg_start - snd_una), taken to whole words, are acknowledged.
  always_comb begin
    ring_psns4 = result_ctx4.msg_start - result_ctx4.snd_una;
    ring_most4 = (ring_psns4 < PSN_W'(MAX_OUTSTANDING)) ? 8'(ring_psns4) : 8'(MAX_OUTSTANDING);
    ring_most4 = (ring_most4 + 8'd3) & 8'hFC;
    ring_search4 = (result_ctx4.spill_count > ring_most4) ? ring_most4 : result_ctx4.spill_count;
    ring_skip4 = result_ctx4.spill_count - ring_search4;
  end
  assign ring_head4 = result_ctx4.spill_head + ring_skip4[SPILL_IDX_W-1:0];

  always_comb begin
    spill_record = {MR_SPILL, op4.qpn, 2'b00, spill_index4, spill_word4};
    rewind_data = '0;
    rewind_data[23:0] = rewind_timeout4 ? result_ctx4.snd_una : op4.psn;
    rewind_data[27:24] = result_ctx4.retry;
    rewind_data[28] = rewind_timeout4;
    rewind_data[39:32] = ring_search4;
    rewind_data[91:88] = rewind_order;
    rewind_record = {MR_REWIND, op4.qpn, 2'b00, ring_head4, rewind_data};
    push_first = 1'b0;
    push_second = 1'b0;
    first_record = spill_record;
    second_record = {MR_EVICT_BND, victim_qpn, 8'd0, victim_bnd4};
    if (evict4) begin
      push_first = 1'b1;
      push_second = 1'b1;
      first_record = {MR_EVICT_CTX, victim_qpn, 8'd0, victim_ctx4};
    end else if (spill4) begin
      push_first = 1'b1;
    end else if (rewind4) begin
      push_first = 1'b1;
      first_record = rewind_record;
    end
  end

  rcc_slice_memq u_memq (
    .clk(clk),
    .rst_n(run_n),
    .scan_en(scan_en),
    .push_first(push_first),
    .first_record(first_record),
    .push_second(push_second),
    .second_record(second_record),
    .credit_in(mem_credit),
    .out_valid(mem_valid),
    .out_record({mem_kind, mem_qpn, mem_index, mem_data}),
    .free_credits(top_credits),
    .rewinds(rewinds_queued)
  );

  // return unused reservations
  always_comb begin
    req_back = 2'(op3.valid && op3.req_reserved && !update_req);
    miss_back = 2'(op2.valid && op2.miss_reserved && !parked2);
    mem_unused = (op3.valid && op3.kind != OP_FILL_WRITE && (!apply3 || !may_use3)) ? op3.mem_reserved : 2'd0;
  end

  // Return the rest of the credits at S4, from registered decisions, to keep the update logic off the counter path.
  always_comb begin
    mem_used4 = 2'(spill4) + 2'(rewind4);
    spare_used4 = mem_used4 > op4.mem_reserved;
    mem_late_back = (mem_counted4 && !spare_used4) ? op4.mem_reserved - mem_used4 : 2'd0;
    mem_late_extra = mem_counted4 && spare_used4;
  end

  // Add the unused credits of S2 and S3 to the counters a cycle later, to keep the MSHR lookup and the forwarded
  // line off the counters' adders. The choice counts the miss and memory credits among them as free at once.
  always_ff @(posedge clk) begin
    if (!run_n) begin
      req_late_back <= '0;
      miss_late_back <= '0;
      mem_unused_late <= '0;
    end else begin
      req_late_back <= req_back;
      miss_late_back <= miss_back;
      mem_unused_late <= mem_unused;
    end
  end

  // number the rewind records
  // A request carries the number of rewind records emitted before it, and a rewind record its own number, so that
  // the top holds a request only behind the rewinds of its QP that came before it.
  always_ff @(posedge clk) begin
    if (!run_n) begin
      rewind_order <= '0;
    end else if (rewind4) begin
      rewind_order <= rewind_order + 1'b1;
    end
  end

  assign window_done = op3.valid && op3.has_ack;
  assign window_consume = apply3;

  // S3 to S4
  always_ff @(posedge clk) begin
    if (!run_n) begin
      op4 <= '0;
      result_line4 <= 1'b0;
      result_ctx_changed4 <= 1'b0;
      result_bnd_changed4 <= 1'b0;
      req_valid <= 1'b0;
      miss_valid <= 1'b0;
      spill_overflow <= 1'b0;
    end else begin
      op4 <= op3;
      result_line4 <= op3.valid && op3.line_valid;
      result_ctx_changed4 <= update_ctx_changed;
      result_bnd_changed4 <= update_bnd_changed;
      req_valid <= update_req;
      miss_valid <= parked3;
      spill_overflow <= update_overflow;
    end
  end

  always_ff @(posedge clk) begin
    result_ctx4 <= update_ctx;
    result_bnd4 <= update_bnd;
    result_set4 <= op3.set;
    result_way4 <= op3.way;
    req_data <= {update_req_kind, update_req_retry, 2'b00, op3.qpn, update_req_psn, update_req_wqe, 4'd0,
                 rewind_order + 4'(rewind4), update_req_offset, 8'd0};
    miss_first <= op3.mshr_alloc;
    miss_mshr <= op3.mshr_index;
    miss_data <= {op3.event_op, 5'd0, op3.wqe, op3.qpn, op3.psn};
  end

  // S4 write back and post stages

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      buffer_write[h] = result_line4 && (result_ctx_changed4 || result_bnd_changed4) && (result_set4[SET_W-1] == 1'(h));
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    rcc_slice_wbuf #(
      .KEY_W(TAG_W)
    ) u_wbuf (
      .clk(clk),
      .rst_n(run_n),
      .scan_en(scan_en),
      .write_valid(buffer_write[h]),
      .write_line({result_set4[SET_W-2:0], result_way4}),
      .write_key(qpn_tag(op4.qpn)),
      .write_ctx(result_ctx4),
      .write_bnd(result_bnd4),
      .write_ctx_dirty(result_ctx_changed4),
      .write_bnd_dirty(result_bnd_changed4),
      .write_index(write_index[h]),
      .drain_allowed(drain_allowed[h]),
      .pending(pending[h]),
      .drain_valid(drain_valid[h]),
      .drain_index(drain_index[h]),
      .drain_line(drain_line[h]),
      .drain_ctx(drain_ctx[h]),
      .drain_bnd(drain_bnd[h]),
      .drain_ctx_we(drain_ctx_we[h]),
      .drain_bnd_we(drain_bnd_we[h]),
      .entry_valid(entry_valid[h]),
      .entry_line(entry_line[h]),
      .entry_key(entry_key[h]),
      .entry_ctx(entry_ctx[h]),
      .entry_bnd(entry_bnd[h]),
      .drained_valid(drained_valid[h]),
      .drained_line(drained_line[h]),
      .drained_ctx(drained_ctx[h]),
      .drained_bnd(drained_bnd[h]),
      .count(buffer_count[h])
    );
  end

  // flag the writes in flight whose line holds a buffer entry
  // A flag marks its entry as pending, and a pending entry does not drain, so a flag stays set until its write.
  // The chosen candidate and an operation at S1 take the flag only when their entry does not drain in that cycle.
  // A write in S4 flags the later operations of its line, because it makes or keeps their entry, also one that
  // drains in the same cycle.
  always_comb begin
    logic half;
    logic made;
    logic held;

    // choice, by the transmit event's QPN
    half = grant_op.set[SET_W-1];
    made = grant_behind4 && buffer_write[half];
    line_buffered_next[0] = (grant_held && !(drain_valid[half] && drain_index[half] == grant_entry)) || made;
    line_entry_next[0] = made ? write_index[half] : grant_entry;

    // S0, by the QPN of the operation in S4
    half = op0.set[SET_W-1];
    made = op0.same_key[4] && buffer_write[half];
    line_buffered_next[1] = writer[0] && (line_buffered[0] || made);
    line_entry_next[1] = made ? write_index[half] : line_entry[0];

    // S1, by the way found
    half = op1.set[SET_W-1];
    held = ((way_select & entry_ways) != 4'b0000) && !(drain_valid[half] && drain_index[half] == way_entry);
    made = buffer_write[half] && {result_set4, result_way4} == {op1.set, way1};
    line_buffered_next[2] = writer[1] && line1 && (held || made);
    line_entry_next[2] = made ? write_index[half] : way_entry;

    // S2 and S3
    for (int k = 2; k <= 3; k++) begin
      op_t stage;
      stage = (k == 2) ? op2 : op3;
      half = stage.set[SET_W-1];
      made = buffer_write[half] && {result_set4, result_way4} == {stage.set, stage.way};
      line_buffered_next[k+1] = writer[k] && stage.line_valid && (line_buffered[k] || made);
      line_entry_next[k+1] = made ? write_index[half] : line_entry[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!run_n) begin
      line_buffered <= '0;
    end else begin
      line_buffered <= line_buffered_next;
    end
  end

  always_ff @(posedge clk) begin
    line_entry <= line_entry_next;
  end

  // mark the entries that flagged writes will merge into
  always_comb begin
    op_t stage [5];
    stage[0] = op0;
    stage[1] = op1;
    stage[2] = op2;
    stage[3] = op3;
    stage[4] = op4;
    for (int h = 0; h < 2; h++) begin
      pending[h] = '0;
      for (int e = 0; e < 4; e++) begin
        for (int k = 0; k < 5; k++) begin
          if (line_buffered[k] && stage[k].set[SET_W-1] == 1'(h) && line_entry[k] == 2'(e)) begin
            pending[h][e] = 1'b1;
          end
        end
      end
      drainable[h] = (entry_valid[h] & ~pending[h]) != '0;
    end
  end

  // keep every result as a forwarding source for two more cycles
  always_ff @(posedge clk) begin
    if (!run_n) begin
      result_line5 <= 1'b0;
    end else begin
      result_line5 <= result_line4;
    end
  end

  always_ff @(posedge clk) begin
    result_ctx5 <= result_ctx4;
    result_bnd5 <= result_bnd4;
    result_set5 <= result_set4;
    result_way5 <= result_way4;
    result_ctx6 <= result_ctx5;
    result_bnd6 <= result_bnd5;
  end

  // count events that can still become miss records
  always_ff @(posedge clk) begin
    if (!run_n) begin
      held_events <= '0;
    end else begin
      held_events <= 6'(ack_count) + 6'(tx_count) + 6'(window_count) + 6'(events_in_flight)
                   + 6'(ack_in_valid && ack_in_ready) + 6'(tx_in_valid && tx_in_ready);
    end
  end

endmodule
