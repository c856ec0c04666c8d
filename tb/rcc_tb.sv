// RCC top-level testbench

module rcc_tb;

  import rcc_pkg::*;
  import rcc_tb_pkg::*;

  // design ports
  logic clk;
  logic rst_n;
  logic ack_valid;
  logic ack_ready;
  logic [63:0] ack_data;
  logic tx_valid;
  logic tx_ready;
  logic [63:0] tx_data;
  logic rtx_valid;
  logic rtx_ready;
  logic [95:0] rtx_data;
  logic rxbus_in_valid;
  logic rxbus_in_sop;
  logic rxbus_in_eop;
  logic [5:0] rxbus_in_mty;
  logic [511:0] rxbus_in_data;
  logic rxbus_out_valid;
  logic rxbus_out_sop;
  logic rxbus_out_eop;
  logic [5:0] rxbus_out_mty;
  logic [511:0] rxbus_out_data;
  logic cm_req_valid;
  logic cm_req_write;
  logic [31:0] cm_req_addr;
  logic [4:0] cm_req_tag;
  logic [3:0] cm_req_mask;
  logic [127:0] cm_req_data;
  logic cm_req_credit;
  logic cm_rsp_valid;
  logic [4:0] cm_rsp_tag;
  logic [127:0] cm_rsp_data;
  logic cm_rsp_credit;
  logic cm_restart_req;
  logic cm_restart_ack;
  logic pclk;
  logic presetn;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [19:0] scan_out;

  rcc dut (.*);

  rcc_tb_dma dma (
    .clk(clk),
    .rst_n(rst_n),
    .cm_req_valid(cm_req_valid),
    .cm_req_write(cm_req_write),
    .cm_req_addr(cm_req_addr),
    .cm_req_tag(cm_req_tag),
    .cm_req_mask(cm_req_mask),
    .cm_req_data(cm_req_data),
    .cm_req_credit(cm_req_credit),
    .cm_rsp_valid(cm_rsp_valid),
    .cm_rsp_tag(cm_rsp_tag),
    .cm_rsp_data(cm_rsp_data),
    .cm_rsp_credit(cm_rsp_credit),
    .cm_restart_req(cm_restart_req),
    .cm_restart_ack(cm_restart_ack)
  );

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_RETRY_MAX = 12'h00C;
  localparam logic [11:0] REG_TICK_DIV = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_STATUS_CLR = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5243_4301;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ACC_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SEGSEL = 4'b0010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef struct {
    qpn_t qpn;
    longint cycle;
  } candidate_t;

  // follow-up of a directed transmit event
  localparam int FOLLOW_NONE = 0;
  localparam int FOLLOW_ACK = 1;
  localparam int FOLLOW_NAK = 2;

  typedef struct {
    bit transmit;
    qpn_t qpn;
    int length;
    int follow;
    logic [63:0] data;
  } directed_t;

  reference_model model;
  qpn_t traced = '1;
  int lag_override = 0;
  string test_name;
  real period_ns;
  longint cycle = 0;
  int errors = 0;
  bit finished = 0;
  int tick_div = 0;
  int tick_phase = 0;

  // reset tracking
  bit judged = 0;
  int reset_low_cycles = 0;
  int reset_age = 0;
  longint quiet_until = 0;
  bit mbist_quiet = 0;
  bit bus_paused = 0;
  bit core_stopping = 0;
  bit stop_on_update = 0;
  bit release_on_update = 0;
  longint update_cycle = 0;

  // traffic profile
  int ack_offer_pct = 0;
  int tx_offer_pct = 0;
  bit filler_acks = 0;
  int nak_pct = 0;
  int partial_pct = 0;
  int lost_pct = 0;
  int max_outstanding = 4;
  int max_length = 4;
  int lag_cycles = 1;
  int guard_cycles = 320;
  int cold_pct = 0;
  qpn_t cold_base = '0;
  int cold_span = 1;
  qpn_t pool[$];
  candidate_t candidates[$];
  directed_t directed_ack[$];
  directed_t directed_tx[$];
  logic [WQE_W-1:0] next_wqe [qpn_t];
  int tx_follow = 0;
  logic [63:0] follow_data [$];
  longint follow_due [$];
  int follow_total = 0;
  int follow_on_time = 0;

  // sink and receive bus settings
  int rtx_ready_pct = 100;
  bit rtx_hold_low = 0;
  int rx_valid_pct = 90;
  int request_limit_cycles = 4000;

  // measurements
  longint ack_accepted = 0;
  longint tx_accepted = 0;
  longint ack_stall_cycles = 0;
  longint ack_taken_cycle = 0;
  longint tx_stall_cycles = 0;
  longint bad_events_sent = 0;
  int max_nak_latency = 0;
  int last_request_latency = -1;
  qpn_t watched_qpn = '1;
  longint watched_timeouts [$];
  int sweep_quiet = 0;

  // receive bus history
  logic [520:0] rx_history [3];
  bit rx_history_live [3];
  logic [519:0] rx_out_last;
  bit rx_out_last_live = 0;

  // rtx stability
  bit rtx_was_waiting = 0;
  logic [95:0] rtx_previous;

  function void fail(string text, bit own_rule = 0);
    if (finished) return;
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, model == null || own_rule ? text : model.with_rule(text));
    end
  endfunction

  // clocks
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 0;
    #3.1;
    forever #5 pclk = ~pclk;
  end

  // A test may hold tck low for longer, which IEEE 1149.1 allows, to move its edges against clk.
  realtime tck_hold_ns = 0.0;

  initial begin
    tck = 0;
    #7.3;
    forever begin
      #20 tck = ~tck;
      if (!tck && tck_hold_ns > 0.0) begin
        #(tck_hold_ns);
        tck_hold_ns = 0.0;
      end
    end
  end

  // time base and timers
  function void advance_time();
    model.cycle = cycle;
    if (tick_phase >= tick_div) begin
      tick_phase = 0;
      model.tick++;
    end else begin
      tick_phase++;
    end
    if (rtx_ready) model.open_cycles++;
    if (cycle % 128 == 0 && !core_stopping) model.scan_late(request_limit_cycles);
  endfunction

  // QP choice
  function qpn_t pick_qpn();
    if (cold_pct > 0 && $urandom_range(99) < cold_pct) return cold_base + qpn_t'($urandom_range(cold_span - 1));
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  function logic [WQE_W-1:0] take_wqe(qpn_t qpn);
    if (!next_wqe.exists(qpn)) next_wqe[qpn] = WQE_W'(qpn * 7);
    next_wqe[qpn] = next_wqe[qpn] + 1'b1;
    return next_wqe[qpn];
  endfunction

  function logic [63:0] tx_event(qpn_t qpn, int length);
    psn_t end_psn;
    end_psn = model.get(qpn).snd_nxt + psn_t'(length - 1);
    return {8'(qpn ^ end_psn ^ (end_psn >> 8)), take_wqe(qpn), qpn, end_psn};
  endfunction

  // Reserved input bits carry a pattern drawn from QPN and PSN, which the RCC must ignore. It takes nothing from
  // the random stream, so the random traffic of each run stays as it was.
  function logic [63:0] ack_event(bit negative, qpn_t qpn, psn_t psn);
    return {1'b0, negative, 14'((qpn * 24'h9E37) ^ psn ^ (psn >> 11)), qpn, psn};
  endfunction

  // With tx_in_turn set, transmit events go to the pool's QPs in turn.
  bit tx_in_turn = 0;
  int tx_turn = 0;

  // next transmit event of the random profile
  function bit make_tx(output logic [63:0] data);
    qpn_t qpn;
    for (int attempt = 0; attempt < 4; attempt++) begin
      if (tx_in_turn) begin
        tx_turn = (tx_turn + 1) % pool.size();
        qpn = pool[tx_turn];
      end else begin
        qpn = pick_qpn();
      end
      if (!model.eligible(qpn)) continue;
      if (model.outstanding(qpn) >= max_outstanding) continue;
      data = tx_event(qpn, 1 + $urandom_range(max_length - 1));
      return 1;
    end
    return 0;
  endfunction

  // With ack_lag_max set, every ACK also leaves 0 to ack_lag_max of its QP's newest messages unacknowledged,
  // drawn at random for each ACK.
  int ack_lag_max = 0;

  // With ack_at_random set, each ACK goes to a pool QP drawn at random, whatever QP sent last, so that an ACK
  // often follows a transmit event of another QP. A third of these ACKs acknowledge every message taken at least
  // lag_cycles before, and the rest acknowledge the messages up to one drawn among the newest 30 of those still
  // outstanding. A QP with none of them outstanding gets an ACK at snd_una, which acknowledges nothing.
  bit ack_at_random = 0;

  function bit make_random_ack(output logic [63:0] data);
    qp_state qp;
    psn_t visible;
    int span;
    for (int attempt = 0; attempt < 4; attempt++) begin
      qp = model.get(pick_qpn());
      if (qp.failed || !model.eligible(qp.qpn)) continue;
      visible = model.visible_next(qp.qpn, lag_cycles);
      span = int'(psn_t'(visible - qp.snd_una));
      if (span > 30) span = 30;
      if (span == 0 || $urandom_range(2) == 0) data = ack_event(0, qp.qpn, visible);
      else data = ack_event(0, qp.qpn, visible - psn_t'($urandom_range(span - 1)));
      return 1;
    end
    return 0;
  endfunction

  // next ACK or NAK of the random profile
  // An ACK or NAK names only messages whose transmit event was taken at least lag_cycles before it.
  function bit make_ack(output logic [63:0] data);
    candidate_t candidate;
    qp_state qp;
    psn_t visible;
    psn_t psn;
    int span;
    int lag;
    if (lag_override > 0) lag_cycles = lag_override;
    if (ack_at_random && make_random_ack(data)) return 1;
    for (int attempt = 0; attempt < 8 && candidates.size() > 0 && !ack_at_random; attempt++) begin
      if (candidates[0].cycle + lag_cycles > cycle + 1) break;
      candidate = candidates.pop_front();
      qp = model.get(candidate.qpn);
      if (qp.failed) continue;
      visible = model.visible_next(candidate.qpn, lag_cycles);
      if (ack_lag_max > 0) begin
        lag = $urandom_range(ack_lag_max);
        if (lag >= qp.messages.size()) continue;
        if (lag > 0 && psn_before(qp.messages[qp.messages.size() - lag].start_psn, visible)) begin
          visible = qp.messages[qp.messages.size() - lag].start_psn;
        end
      end
      if (visible == qp.snd_una) continue;
      if (!model.eligible(candidate.qpn)) begin
        candidate.cycle = cycle;
        candidates.push_back(candidate);
        continue;
      end
      span = int'(psn_t'(visible - qp.snd_una));
      if ($urandom_range(99) < nak_pct) begin
        psn = qp.snd_una + psn_t'($urandom_range(span - 1));
        data = ack_event(1, candidate.qpn, psn);
        candidates.push_back(candidate);
        return 1;
      end
      psn = visible;
      if (span > 1 && $urandom_range(99) < partial_pct) begin
        psn = qp.snd_una + psn_t'(1 + $urandom_range(span - 2));
        candidates.push_back(candidate);
      end
      data = ack_event(0, candidate.qpn, psn);
      return 1;
    end

    // Repeat an old ACK so the port stays busy. It may name a PSN up to three before snd_una, so that the window
    // holds ACKs of a QP out of PSN order.
    if (filler_acks && pool.size() > 0) begin
      qp = model.get(pick_qpn());
      if (model.eligible(qp.qpn)) begin
        data = ack_event(0, qp.qpn, qp.snd_una - psn_t'($urandom_range(3)));
        return 1;
      end
    end
    return 0;
  endfunction

  // present directed or random events
  function void drive_ack(bit accepted);
    logic [63:0] data;
    if (ack_valid && !accepted) return;
    if (directed_ack.size() > 0) begin
      ack_data <= directed_ack.pop_front().data;
      ack_valid <= 1;
    end else if (ack_offer_pct > 0 && $urandom_range(99) < ack_offer_pct && make_ack(data)) begin
      ack_data <= data;
      ack_valid <= 1;
    end else begin
      ack_valid <= 0;
    end
  endfunction

  function void drive_tx(bit accepted);
    logic [63:0] data;
    directed_t item;
    if (tx_valid && !accepted) return;
    tx_follow = FOLLOW_NONE;
    if (directed_tx.size() > 0) begin
      item = directed_tx.pop_front();
      tx_data <= tx_event(item.qpn, item.length);
      tx_valid <= 1;
      tx_follow = item.follow;
    end else if (tx_offer_pct > 0 && $urandom_range(99) < tx_offer_pct && make_tx(data)) begin
      tx_data <= data;
      tx_valid <= 1;
    end else begin
      tx_valid <= 0;
    end
  endfunction

  // spill ring of each QP by the rules under Boundaries and spills and Full ring
  int ring_head [qpn_t];
  int ring_count [qpn_t];
  int ring_cached [qpn_t];

  function void ring_forget(qpn_t qpn);
    ring_head[qpn] = 0;
    ring_count[qpn] = 0;
    ring_cached[qpn] = 0;
  endfunction

  function void ring_follow_tx(qpn_t qpn);
    if (!ring_head.exists(qpn)) ring_forget(qpn);
    if (ring_cached[qpn] < 4) begin
      ring_cached[qpn]++;
      return;
    end
    if (ring_count[qpn] == 64) ring_head[qpn] = (ring_head[qpn] + 4) % 64;
    else ring_count[qpn] += 4;
    ring_cached[qpn] = 1;
  endfunction

  // call ahead of the model's own update
  function void ring_follow_ack(qpn_t qpn, psn_t psn);
    qp_state qp;
    int left;
    if (!ring_head.exists(qpn)) ring_forget(qpn);
    qp = model.get(qpn);
    if (!psn_before(qp.snd_una, psn) || psn_before(qp.snd_nxt, psn)) return;
    if (ring_count[qpn] != 0 && ring_cached[qpn] != 0 && !psn_before(psn, qp.messages[qp.messages.size() - ring_cached[qpn]].start_psn)) begin
      ring_head[qpn] = (ring_head[qpn] + ring_count[qpn]) % 64;
      ring_count[qpn] = 0;
    end
    left = 0;
    foreach (qp.messages[index]) if (!psn_before(qp.messages[index].end_psn, psn)) left++;
    if (left < ring_cached[qpn]) ring_cached[qpn] = left;
  endfunction

  // accepted events go into the reference model
  function void take_ack(logic [63:0] data);
    qpn_t qpn;
    psn_t psn;
    qpn = data[47:24];
    psn = data[23:0];
    if (qpn == traced) $display("[%0d] trace: %s %0d", cycle, data[62] ? "NAK" : "ACK", psn);
    ack_accepted++;
    ack_taken_cycle = cycle;
    foreach (follow_data[index]) begin
      if (follow_data[index] != data) continue;
      if (cycle == follow_due[index]) follow_on_time++;
      follow_data.delete(index);
      follow_due.delete(index);
      break;
    end
    if (!data[63]) ring_follow_ack(qpn, psn);
    case (data[63:62])
      2'b00: model.ack(qpn, psn);
      2'b01: model.nak(qpn, psn);
      default: bad_events_sent++;
    endcase
  endfunction

  function void take_tx(logic [63:0] data);
    qpn_t qpn;
    candidate_t candidate;
    qpn = data[47:24];
    tx_accepted++;
    if (qpn == traced) $display("[%0d] trace: TX to %0d wqe %0d", cycle, data[23:0], data[55:48]);
    ring_follow_tx(qpn);
    model.transmit(qpn, data[23:0], data[55:48]);
    if (tx_follow != FOLLOW_NONE) follow_tx(qpn);
    if (lost_pct > 0 && $urandom_range(99) < lost_pct) return;
    candidate.qpn = qpn;
    candidate.cycle = cycle;
    candidates.push_back(candidate);
  endfunction

  // queue the ACK or NAK of a message just accepted, for the next cycle
  function void follow_tx(qpn_t qpn);
    qp_state qp;
    message_t message;
    directed_t item;
    qp = model.get(qpn);
    message = qp.messages[qp.messages.size() - 1];
    item.transmit = 0;
    item.qpn = qpn;
    item.follow = FOLLOW_NONE;
    if (tx_follow == FOLLOW_NAK) item.data = ack_event(1, qpn, message.end_psn);
    else item.data = ack_event(0, qpn, qp.snd_nxt);
    directed_ack.push_front(item);
    follow_data.push_back(item.data);
    follow_due.push_back(cycle + 1);
    follow_total++;
  endfunction

  function void take_request(logic [95:0] data);
    request_t request;
    candidate_t candidate;
    int timeouts_before;
    request = request_t'(data);
    timeouts_before = model.timeout_count;
    if (request.kind == 2'b11 || request.reserved0 != '0 || request.reserved1 != '0 || request.reserved2 != '0) begin
      fail($sformatf("request %h has a reserved kind or a reserved field not 0", data));
    end
    if (request.qpn == traced) $display("[%0d] trace: request %s", cycle, model.show(request));
    if (request.kind == RQ_NAK && model.qps.exists(request.qpn) && model.qps[request.qpn].expected.size() > 0) begin
      int latency;
      latency = int'(cycle - model.qps[request.qpn].expected_cycle[0]);
      if (latency > max_nak_latency) max_nak_latency = latency;
    end
    if (model.qps.exists(request.qpn) && model.qps[request.qpn].expected.size() > 0) begin
      last_request_latency = int'(cycle - model.qps[request.qpn].expected_cycle[0]);
    end
    if (sweep_quiet > 0 && request.kind != RQ_NAK && model.qps.exists(request.qpn) &&
        model.qps[request.qpn].expected.size() == 0) begin
      fail($sformatf("timeout request for QP %0d while the sweep is disabled", request.qpn));
    end
    model.check_request(request);
    if (request.qpn == watched_qpn && request.kind == RQ_TIMEOUT) watched_timeouts.push_back(cycle);

    // a timed-out QP gets its ACK later
    if (model.timeout_count != timeouts_before) begin
      candidate.qpn = request.qpn;
      candidate.cycle = cycle;
      candidates.push_back(candidate);
    end
  endfunction

  // receive bus source and checker
  function void receive_bus(bit live);
    logic [520:0] sample;
    logic [511:0] data;
    bit checked;
    sample = {rxbus_in_valid, rxbus_in_sop, rxbus_in_eop, rxbus_in_mty, rxbus_in_data};
    checked = live && rx_history_live[1] && rx_history_live[0];
    if (checked) begin
      if (rxbus_out_valid !== rx_history[1][520]) begin
        fail($sformatf("rxbus_out_valid %b, input two cycles earlier %b", rxbus_out_valid, rx_history[1][520]));
      end else if (rxbus_out_valid && {rxbus_out_valid, rxbus_out_sop, rxbus_out_eop, rxbus_out_mty, rxbus_out_data} !==
                   rx_history[1]) begin
        fail("receive bus output differs from its input two cycles earlier");
      end else if (!rxbus_out_valid && rx_out_last_live &&
                   {rxbus_out_sop, rxbus_out_eop, rxbus_out_mty, rxbus_out_data} !== rx_out_last) begin
        fail("receive bus output fields changed while rxbus_out_valid is 0");
      end
    end

    // remember the last beat out, whose fields must hold while valid is 0
    if (!checked) rx_out_last_live = 0;
    else if (rxbus_out_valid) rx_out_last_live = 1;
    if (checked && rxbus_out_valid) rx_out_last = {rxbus_out_sop, rxbus_out_eop, rxbus_out_mty, rxbus_out_data};
    rx_history[1] = rx_history[0];
    rx_history_live[1] = rx_history_live[0];
    rx_history[0] = sample;
    rx_history_live[0] = live;

    for (int word = 0; word < 16; word++) data[word*32 +: 32] = $urandom;
    rxbus_in_valid <= $urandom_range(99) < rx_valid_pct;
    rxbus_in_sop <= $urandom_range(7) == 0;
    rxbus_in_eop <= $urandom_range(7) == 0;
    rxbus_in_mty <= 6'($urandom_range(63));
    rxbus_in_data <= data;
  endfunction

  // one core clock cycle
  always @(posedge clk) begin
    bit live;
    bit ack_fire;
    bit tx_fire;
    bit rtx_fire;
    cycle++;
    advance_time();

    // reset bookkeeping
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 3) judged = 1;
      quiet_until = cycle + 130;
      reset_age = 0;
    end else begin
      reset_low_cycles = 0;
      reset_age++;
    end
    live = judged && rst_n;

    // no transfer during reset, initialization, MBIST or the restart handshake
    // Ready is gated by the reset itself and is judged from the first edge. The valid outputs are cleared
    // through the synchronized reset and are judged from the third.
    if (judged && (!rst_n || cycle < quiet_until || mbist_quiet)) begin
      if (ack_ready) fail("ack_ready high during reset, initialization or MBIST");
      if (tx_ready) fail("tx_ready high during reset, initialization or MBIST");
    end
    if (judged && (!rst_n ? reset_low_cycles >= 3 : (cycle < quiet_until || mbist_quiet))) begin
      if (rtx_valid) fail("rtx_valid high during reset, initialization or MBIST");
    end
    // After rst_n in mid-run the run restarts once its start level has passed the synchronizers again, and no
    // controller runs before that, so the bus is judged from the eighth cycle after the release.
    if (judged && (!rst_n ? reset_low_cycles >= 3 : (mbist_quiet && reset_age > 8)) && rxbus_out_valid) begin
      fail("rxbus_out_valid high during rst_n or MBIST");
    end
    if (judged && cm_restart_req && (ack_ready || tx_ready)) begin
      fail("ack_ready or tx_ready high while cm_restart_req is 1");
    end

    // handshakes of this edge
    ack_fire = live && ack_valid && ack_ready;
    tx_fire = live && tx_valid && tx_ready;
    rtx_fire = live && rtx_valid && rtx_ready;
    if (live && ack_valid && !ack_ready) ack_stall_cycles++;
    if (live && tx_valid && !tx_ready) tx_stall_cycles++;

    // requests hold until taken, unless MBIST has just stopped the core
    if (live && rtx_was_waiting && !mbist_quiet && !core_stopping) begin
      if (!rtx_valid) fail("rtx_valid dropped before rtx_ready");
      else if (rtx_data != rtx_previous) fail("rtx_data changed while waiting for rtx_ready");
    end
    rtx_was_waiting = live && rtx_valid && !rtx_ready;
    rtx_previous = rtx_data;

    if (rtx_fire && !mbist_quiet) take_request(rtx_data);
    if (ack_fire) take_ack(ack_data);
    if (tx_fire) take_tx(tx_data);

    // next stimulus, offered through reset as well
    drive_ack(ack_fire);
    drive_tx(tx_fire);
    rtx_ready <= !rtx_hold_low && $urandom_range(99) < rtx_ready_pct;
    receive_bus(live && reset_age > 4 && !bus_paused);
  end

  // APB master
  // The slave has no wait states once out of reset, so every access must end at its first access edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (!apb_pready && waits < 100);
    if (!apb_pready) fail($sformatf("APB access to %h got no pready", addr));
    else if (waits != 1) fail($sformatf("APB access to %h took %0d wait states", addr, waits - 1));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1, addr, wdata, rdata, error);
    if (error) fail($sformatf("APB write to %h answered pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] want, input logic want_error);
    logic [31:0] rdata;
    logic error;
    apb_access(0, addr, 32'h0, rdata, error);
    if (rdata !== want || error !== want_error) begin
      fail($sformatf("APB read %h gave %h pslverr %b, expected %h pslverr %b", addr, rdata, error, want, want_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    apb_access(0, addr, 32'h0, rdata, error);
    if (error) fail($sformatf("APB read of %h answered pslverr", addr));
  endtask

  // configuration, with the model told before and after
  task automatic set_timeout(int ticks);
    model.timeout_ticks_previous = ticks;
    model.timeout_changed_cycle = cycle;
    repeat (400) @(posedge clk);
    apb_write(REG_TIMEOUT, ticks);
    model.timeout_ticks_previous = model.timeout_ticks;
    model.timeout_ticks = ticks;
    model.timeout_changed_cycle = cycle;
    repeat (40) @(posedge clk);
  endtask

  task automatic set_tick_div(int divider);
    apb_write(REG_TICK_DIV, divider);
    repeat (12) @(posedge clk);
    tick_div = divider;
    model.guard_ticks = guard_cycles / (divider + 1) + 2;
    repeat (40) @(posedge clk);
  endtask

  task automatic set_retry_max(int limit);
    apb_write(REG_RETRY_MAX, limit);
    repeat (40) @(posedge clk);
    model.retry_max = limit;
  endtask

  // JTAG master, TDI and TMS change on the falling edge
  task automatic jtag_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // tdo changes only on a falling tck edge, or at a trst_n edge
  realtime tck_fall_time = -1.0;
  realtime trst_time = -1.0;

  always @(negedge tck) tck_fall_time = $realtime;

  always @(trst_n) trst_time = $realtime;

  always @(tdo) begin
    if (judged && trst_n && $realtime != tck_fall_time && $realtime != trst_time) begin
      fail($sformatf("tdo changed at %.3f ns, away from a falling tck edge", $realtime));
    end
  end

  task automatic jtag_reset();
    bit out;
    repeat (5) jtag_step(1, 0, out);
    jtag_step(0, 0, out);
  endtask

  task automatic jtag_scan(input bit instruction, input int length, input logic [63:0] value,
                           output logic [63:0] captured);
    bit out;
    captured = '0;
    jtag_step(1, 0, out);
    if (instruction) jtag_step(1, 0, out);
    jtag_step(0, 0, out);
    jtag_step(0, 0, out);
    for (int position = 0; position < length; position++) begin
      jtag_step(position == length - 1, value[position], out);
      captured[position] = out;
    end
    jtag_step(1, 0, out);

    // The register updates on the falling edge that follows, so the core may stop or restart from here on.
    update_cycle = cycle;
    if (stop_on_update) begin
      core_stopping = 1;
      bus_paused = 1;
    end
    if (release_on_update) begin
      mbist_quiet = 0;
      quiet_until = update_cycle + 128;
    end
    jtag_step(0, 0, out);
  endtask

  // Scan with a pass through Pause after pause_after bits, ending through Pause and Exit2 when end_in_pause is set.
  // A length of 0 goes from Capture straight to Exit1 and updates the captured value.
  task automatic jtag_scan_paused(input bit instruction, input int length, input logic [63:0] value,
                                  input int pause_after, input bit end_in_pause, output logic [63:0] captured);
    bit out;
    captured = '0;
    jtag_step(1, 0, out);
    if (instruction) jtag_step(1, 0, out);
    jtag_step(0, 0, out);
    jtag_step(length == 0, 0, out);
    for (int position = 0; position < length; position++) begin
      jtag_step(position == length - 1 || position == pause_after - 1, value[position], out);
      captured[position] = out;

      // pause for two cycles, then go back to shifting
      if (position == pause_after - 1 && position != length - 1) begin
        jtag_step(0, 0, out);
        jtag_step(0, 0, out);
        jtag_step(1, 0, out);
        jtag_step(0, 0, out);
      end
    end

    // leave through Pause and Exit2, or straight from Exit1
    if (end_in_pause && length > 0) begin
      jtag_step(0, 0, out);
      jtag_step(0, 0, out);
      jtag_step(1, 0, out);
    end
    jtag_step(1, 0, out);
    jtag_step(0, 0, out);
  endtask

  // segment chain from TDI: insertion bit, then its register with fail bits first and start last
  bit [4:0] sib_captured;
  bit [4:0] start_captured;

  task automatic segment_scan(input bit [4:0] open, input bit [4:0] insert, input bit [4:0] start,
                              output bit [4:0] done, output bit [22:0] fails);
    bit bits [$];
    int owner [$];
    int field [$];
    logic [63:0] value;
    logic [63:0] captured;
    int length;
    int width;
    for (int segment = 0; segment < 5; segment++) begin
      bits.push_back(insert[segment]);
      owner.push_back(-1);
      field.push_back(segment);
      if (open[segment]) begin
        width = segment == 0 ? 5 : 7;
        for (int index = width - 1; index >= 0; index--) begin
          bits.push_back(index == 0 ? start[segment] : 1'b0);
          owner.push_back(segment);
          field.push_back(index);
        end
      end
    end
    length = bits.size();
    value = '0;
    foreach (bits[position]) value[length - 1 - position] = bits[position];
    jtag_scan(0, length, value, captured);
    done = '0;
    fails = '0;
    sib_captured = '0;
    start_captured = '0;
    foreach (bits[position]) begin
      if (owner[position] < 0) sib_captured[field[position]] = captured[length - 1 - position];
      if (owner[position] >= 0 && field[position] == 0) begin
        start_captured[owner[position]] = captured[length - 1 - position];
      end
      if (owner[position] < 0 || field[position] == 0) continue;
      if (field[position] == 1) done[owner[position]] = captured[length - 1 - position];
      else if (owner[position] == 0) fails[field[position] - 2] = captured[length - 1 - position];
      else fails[3 + 5 * (owner[position] - 1) + field[position] - 2] = captured[length - 1 - position];
    end
  endtask

  // open the chosen segments and start the chosen controllers
  task automatic mbist_start(input bit [4:0] open, input bit [4:0] start, input psn_t start_psn);
    logic [63:0] captured;
    bit [4:0] done;
    bit [22:0] ignored;
    $display("[%0d] MBIST through the TAP, segments %b open, controllers %b started", cycle, open, start);

    // identify the device
    jtag_reset();
    jtag_scan(0, 32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %h", captured[31:0]));
    jtag_scan(1, 4, {60'h0, IR_SEGSEL}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b", captured[3:0]));

    // open the segments, then start the controllers
    segment_scan(5'b00000, open, 5'b00000, done, ignored);
    stop_on_update = 1;
    segment_scan(open, open, start, done, ignored);
    stop_on_update = 0;

    // Requests out before this point were judged against the old state. Events and contexts inside the
    // core are lost, so the QPs are set up again as software would.
    mbist_quiet = 1;
    software_restart(start_psn);
    core_stopping = 0;
    $display("[%0d] MBIST running, %0d QPs set up again", cycle, pool.size());
  endtask

  // clear the start bits, then wait out the 128-cycle tag clear
  task automatic mbist_release(input bit [4:0] open, output bit [4:0] done);
    bit [22:0] ignored;
    release_on_update = 1;
    segment_scan(open, open, 5'b00000, done, ignored);
    release_on_update = 0;
    wait_ready(3000);
    bus_paused = 0;
    $display("[%0d] ports open again %0d cycles after the start bits fell, %0d requests checked so far", cycle,
             cycle - update_cycle, model.request_count);
  endtask

  // run the chosen MBIST controllers through the TAP
  task automatic run_mbist(output bit [22:0] fails, output longint cycles, input bit check_status,
                           input psn_t start_psn, input bit [4:0] open = 5'b11111, input bit [4:0] start = 5'b11111);
    bit [4:0] done;
    bit [22:0] ignored;
    logic [31:0] status;
    longint start_cycle;
    int polls;
    start_cycle = cycle;
    mbist_start(open, start, start_psn);

    // the core must report MBIST through STATUS
    if (check_status) begin
      apb_read(REG_STATUS, status);
      if (status[1] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %h while MBIST runs", status));
    end

    // poll until every started controller is done
    polls = 0;
    do begin
      segment_scan(open, open, start, done, fails);
      polls++;
      if ((done & ~start) != '0) fail($sformatf("MBIST done bits %b with only %b started", done, start));
    end while ((done & start) != start && polls < 60);
    cycles = cycle - start_cycle;
    if ((done & start) != start) fail($sformatf("MBIST done bits %b after %0d polls", done, polls));
    $display("[%0d] MBIST done after %0d polls, fail bits %b", cycle, polls, fails);

    // done holds until the start bit falls
    mbist_release(open, done);
    if (done != start) fail($sformatf("MBIST done bits %b as the start bits fell, expected %b", done, start));

    // STATUS reads its levels through synchronizers, so give them a few pclk cycles
    if (check_status) begin
      run_cycles(40);
      apb_read(REG_STATUS, status);
      if (status[1:0] !== 2'b01) fail($sformatf("STATUS %h after MBIST", status));
    end

    // close the segments under traffic
    segment_scan(open, 5'b00000, 5'b00000, done, ignored);
  endtask

  // set every pool QP up again and form waiting offers anew
  function void software_restart(psn_t start_psn);
    qpn_t qpn;
    model.clear();
    ring_head.delete();
    ring_count.delete();
    ring_cached.delete();
    candidates.delete();
    directed_ack.delete();
    directed_tx.delete();
    dma.clear_memory();
    foreach (pool[index]) set_up_qp(pool[index], start_psn + psn_t'(index * 64));
    if (tx_valid) begin
      qpn = tx_data[47:24];
      tx_data <= tx_event(qpn, 1);
    end
    if (ack_valid) begin
      qpn = ack_data[47:24];
      ack_data <= ack_event(0, qpn, model.get(qpn).snd_una);
    end
  endfunction

  function void set_up_qp(qpn_t qpn, psn_t start_psn);
    ctx_line_t line;
    line = '0;
    line.snd_una = start_psn;
    line.snd_nxt = start_psn;
    line.msg_start = start_psn;
    dma.write_word(cm_ctx_addr(qpn), line, 4'hF);
    model.start(qpn, start_psn);
    ring_forget(qpn);
  endfunction

  // search the context memory log
  function longint first_access(logic [31:0] addr, int kind, longint since);
    foreach (dma.accesses[index]) begin
      if (dma.accesses[index].cycle >= since && dma.accesses[index].addr == addr &&
          dma.accesses[index].kind == kind) begin
        return dma.accesses[index].cycle;
      end
    end
    return -1;
  endfunction

  // check that a line cached at the mark is written back before it is read
  function void check_write_first(qpn_t qpn, longint since);
    longint read_cycle;
    longint write_cycle;
    read_cycle = first_access(cm_ctx_addr(qpn), ACCESS_READ, since);
    write_cycle = first_access(cm_ctx_addr(qpn), ACCESS_WRITE, since);
    if (read_cycle >= 0 && (write_cycle < 0 || read_cycle < write_cycle)) begin
      fail($sformatf("context of QP %0d read at cycle %0d ahead of its write-back (cycle %0d)", qpn, read_cycle,
                     write_cycle));
    end
  endfunction

  function ctx_line_t memory_context(qpn_t qpn);
    return ctx_line_t'(dma.read_word(cm_ctx_addr(qpn)));
  endfunction

  // check the written-back context of an idle QP
  function void check_idle_context(qpn_t qpn, longint since);
    ctx_line_t line;
    qp_state qp;
    qp = model.get(qpn);
    line = memory_context(qpn);
    if (first_access(cm_ctx_addr(qpn), ACCESS_WRITE, since) < 0) begin
      fail($sformatf("context of QP %0d was not written back", qpn));
    end else if (line.spill_count != 0 || line.bnd_count != 0 || line.ring_fresh || line.armed ||
                 line.snd_una != qp.snd_nxt || line.snd_nxt != qp.snd_nxt) begin
      fail($sformatf("context of QP %0d written back with spill_count %0d bnd_count %0d ring_fresh %b armed %b snd_una %0d snd_nxt %0d, expected idle at %0d",
                     qpn, line.spill_count, line.bnd_count, line.ring_fresh, line.armed, line.snd_una,
                     line.snd_nxt, qp.snd_nxt));
    end
  endfunction

  // waits
  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!(rst_n && ack_ready && tx_ready) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(ack_ready && tx_ready)) fail($sformatf("ack_ready and tx_ready still low after %0d cycles", limit));
  endtask

  task automatic wait_directed(int limit);
    int waited;
    waited = 0;
    while ((directed_ack.size() > 0 || directed_tx.size() > 0 || ack_valid || tx_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("directed events not accepted in %0d cycles (ack_valid %b ack_ready %b tx_valid %b tx_ready %b)",
                     limit, ack_valid, ack_ready, tx_valid, tx_ready));
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic stop_traffic();
    ack_offer_pct = 0;
    tx_offer_pct = 0;
    filler_acks = 0;
    cold_pct = 0;
  endtask

  task automatic push_tx(qpn_t qpn, int length, int follow = FOLLOW_NONE);
    directed_t item;
    item.transmit = 1;
    item.qpn = qpn;
    item.length = length;
    item.follow = follow;
    directed_tx.push_back(item);
  endtask

  task automatic push_ack(bit negative, qpn_t qpn, psn_t psn);
    directed_t item;
    item.transmit = 0;
    item.qpn = qpn;
    item.follow = FOLLOW_NONE;
    item.data = ack_event(negative, qpn, psn);
    directed_ack.push_back(item);
  endtask

  task automatic push_raw(logic [63:0] data);
    directed_t item;
    item.transmit = 0;
    item.qpn = data[47:24];
    item.follow = FOLLOW_NONE;
    item.data = data;
    directed_ack.push_back(item);
  endtask

  // acknowledge everything and wait for the last request
  task automatic drain(int limit);
    longint start_cycle;
    qp_state qp;
    qpn_t armed [$];
    stop_traffic();
    start_cycle = cycle;
    $display("[%0d] draining %0d armed QPs, %0d requests expected", cycle, model.armed_set.size(),
             model.expected_count);
    wait_directed(limit);
    while (model.busy_count() > 0 && cycle - start_cycle < limit) begin
      armed.delete();
      foreach (model.armed_set[qpn]) armed.push_back(qpn);
      foreach (armed[index]) begin
        qp = model.qps[armed[index]];
        if (!model.eligible(qp.qpn)) continue;
        if (model.visible_next(qp.qpn, lag_cycles) != qp.snd_nxt) continue;
        push_ack(0, qp.qpn, qp.snd_nxt);
      end
      wait_directed(limit);
      run_cycles(64);
    end
    if (model.busy_count() > 0) begin
      fail($sformatf("drain left %0d armed QPs and %0d expected requests", model.armed_set.size(),
                     model.expected_count));
    end
    run_cycles(300);
    $display("[%0d] drained: %0d requests checked (%0d NAK, %0d timeout, %0d error)", cycle, model.request_count,
             model.nak_request_count, model.timeout_count, model.error_request_count);
  endtask

  // start from reset on every domain
  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ack_valid = 0;
    tx_valid = 0;
    ack_data = '0;
    tx_data = '0;
    rtx_ready = 0;
    rxbus_in_valid = 0;
    rxbus_in_sop = 0;
    rxbus_in_eop = 0;
    rxbus_in_mty = '0;
    rxbus_in_data = '0;
    #60.2;
    trst_n = 1;
    #11.7;
    presetn = 1;
    #5.3;
    rst_n = 1;
    $display("[%0d] resets released", cycle);
    wait_ready(1000);
    apb_expect(REG_ID, ID_VALUE, 0);
    apb_expect(REG_STATUS, 32'h1, 0);
    $display("[%0d] core ready", cycle);
  endtask

  // QPNs that share one slice and set
  function qpn_t same_set(int slice, int set, int way);
    return qpn_join(2'(slice), 7'(set), 15'(way + 8));
  endfunction

  function qpn_t in_slice(int slice, int index);
    return qpn_join(2'(slice), 7'(index % 128), 15'(index / 128 + 40));
  endfunction

  // random traffic over a pool
  task automatic random_profile(int pool_size, qpn_t base);
    pool.delete();
    for (int index = 0; index < pool_size; index++) pool.push_back(base + qpn_t'(index));
  endtask

  // tests

  task automatic test_workload();
    longint start_cycle;
    longint ack_start;
    longint tx_start;
    longint reads_start;
    longint window;
    longint events;
    int hit_pct;
    dma.latency = 24;
    dma.jitter = 0;
    rx_valid_pct = 95;
    random_profile(1024, 24'h01_0000);
    cold_base = 24'h40_0000;
    cold_span = 1 << 20;
    cold_pct = 12;
    nak_pct = 2;
    partial_pct = 10;
    lost_pct = 1;
    max_outstanding = 6;
    filler_acks = 1;

    // start the pool QPs at PSNs spread over the whole space, and bring them into the cache
    foreach (pool[index]) begin
      set_up_qp(pool[index], psn_t'(index * 24'h02_9A5F));
      push_ack(0, pool[index], model.get(pool[index]).snd_una);
    end
    wait_directed(8000);
    ack_offer_pct = 100;
    tx_offer_pct = 100;
    run_cycles(800);

    // measured window
    start_cycle = cycle;
    ack_start = ack_accepted;
    tx_start = tx_accepted;
    reads_start = dma.context_reads;
    for (int block = 0; block < 9; block++) begin
      run_cycles(2000);
      $display("[%0d] workload: %0d ACK, %0d TX, %0d context reads, %0d requests", cycle, ack_accepted - ack_start,
               tx_accepted - tx_start, dma.context_reads - reads_start, model.request_count);
    end
    window = cycle - start_cycle;
    events = (ack_accepted - ack_start) + (tx_accepted - tx_start);
    hit_pct = int'(100 - (100 * (dma.context_reads - reads_start) + events / 2) / events);
    $display("FIGURE ack_per_kcycle %0d", (ack_accepted - ack_start) * 1000 / window);
    $display("FIGURE tx_per_kcycle %0d", (tx_accepted - tx_start) * 1000 / window);
    $display("FIGURE hit_pct %0d", hit_pct);
    drain(20000);
  endtask

  task automatic test_nak_latency();
    qpn_t qpn;
    qp_state qp;
    psn_t base;
    dma.latency = 24;
    rtx_ready_pct = 100;
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 3; index++) begin
        qpn = in_slice(slice, 10 + 17 * index);
        for (int message = 0; message < 4; message++) push_tx(qpn, 3);
        wait_directed(500);
        run_cycles(200);
        qp = model.get(qpn);
        base = qp.snd_una;

        // NAK into each cached message in turn
        for (int message = 0; message < 4; message++) begin
          push_ack(1, qpn, base + psn_t'(3 * message + index));
          wait_directed(200);
          run_cycles(40);
          if (model.expected_count != 0) fail($sformatf("NAK request for QP %0d missing", qpn));
        end
        push_ack(0, qpn, qp.snd_nxt);
        wait_directed(200);
        run_cycles(40);
      end
      $display("[%0d] slice %0d NAKs done, worst latency so far %0d cycles", cycle, slice, max_nak_latency);
    end
    $display("FIGURE nak_latency_cycles %0d", max_nak_latency);
    if (max_nak_latency > 11) fail($sformatf("NAK to a cached boundary took %0d cycles, more than 11", max_nak_latency));
    drain(5000);
    case_timeout_meets_nak();
  endtask

  // A sweep timeout must be skipped while a NAK of its QP, accepted before it fired, is in the ACK FIFO, S0 or S1.
  // The sweep of an otherwise idle slice comes back after a steady period, so three timeouts of one QP give the
  // cycle of the fourth, and a NAK is sent to sit in S0 while that timeout is in S2. An error of one cycle in the
  // aim puts the NAK in the ACK FIFO or S1 instead, which must skip the timeout as well.
  task automatic case_timeout_meets_nak();
    qpn_t qpn;
    longint period;
    longint sent;
    longint delay;
    longint latency;
    longint target;
    int timeouts;
    $display("[%0d] sweep timeout meeting a NAK of its QP", cycle);
    set_tick_div(0);
    set_timeout(100);
    qpn = in_slice(0, 90);
    watched_timeouts.delete();
    watched_qpn = qpn;
    push_tx(qpn, 3);
    wait_directed(200);
    for (int step = 0; step < 3000 && watched_timeouts.size() < 3; step++) run_cycles(1);
    if (watched_timeouts.size() < 3) begin
      fail($sformatf("QP %0d gave %0d timeouts in 3,000 cycles", qpn, watched_timeouts.size()));
      watched_qpn = '1;
      drain(3000);
      return;
    end
    period = watched_timeouts[2] - watched_timeouts[1];
    if (watched_timeouts[1] - watched_timeouts[0] != period) begin
      fail($sformatf("sweep timeouts of QP %0d at cycles %0d, %0d and %0d are not evenly spaced", qpn,
                     watched_timeouts[0], watched_timeouts[1], watched_timeouts[2]));
    end

    // measure the push-to-accept delay and the NAK latency with a first NAK
    run_cycles(40);
    sent = cycle;
    push_ack(1, qpn, model.get(qpn).snd_una);
    wait_directed(100);
    delay = ack_taken_cycle - sent;
    while (model.get(qpn).expected.size() > 0 && cycle - sent < 200) run_cycles(1);
    latency = cycle - ack_taken_cycle;

    // aim the second NAK: its S0 is at accept + latency - 6, the timeout's S2 four cycles before its request
    target = watched_timeouts[2] + period - latency + 2;
    $display("[%0d] sweep period %0d cycles, NAK latency %0d, next timeout due at %0d, NAK to be taken at %0d", cycle,
             period, latency, watched_timeouts[2] + period, target);
    if (target - delay <= cycle) fail("no time left to aim the NAK");
    while (cycle < target - delay) run_cycles(1);
    timeouts = watched_timeouts.size();
    push_ack(1, qpn, model.get(qpn).snd_una);
    wait_directed(100);
    if (ack_taken_cycle != target) fail($sformatf("aimed NAK taken at cycle %0d, not %0d", ack_taken_cycle, target));
    run_cycles(40);
    if (watched_timeouts.size() != timeouts) fail($sformatf("QP %0d timed out behind its NAK", qpn));
    push_ack(0, qpn, model.get(qpn).snd_nxt);
    wait_directed(100);
    watched_qpn = '1;
    drain(3000);
  endtask

  task automatic test_mbist(bit faulty);
    bit [22:0] fails;
    bit [22:0] want;
    longint cycles;
    string stuck;
    int slice;
    int index;

    // expected fail bits
    want = '0;
    if (faulty) begin
      if (!$value$plusargs("stuck_macro=%s", stuck)) fail("+stuck_macro missing");
      slice = stuck.substr(7, 7).atoi();
      index = -1;
      if (stuck.len() > 9) begin
        string macro;
        macro = stuck.substr(9, stuck.len() - 1);
        if (macro == "u_tag_ram") index = 0;
        if (macro == "u_ctx_bank0") index = 1;
        if (macro == "u_ctx_bank1") index = 2;
        if (macro == "u_bnd_bank0") index = 3;
        if (macro == "u_bnd_bank1") index = 4;
      end
      if (index < 0 || stuck.substr(0, 6) != "u_slice") fail($sformatf("unknown macro %s", stuck));
      else want[3 + 5 * slice + index] = 1;
    end

    // some traffic first, so MBIST starts from a used state
    random_profile(64, 24'h00_2000);
    ack_offer_pct = 50;
    tx_offer_pct = 50;
    max_outstanding = 4;
    run_cycles(600);
    drain(5000);

    run_mbist(fails, cycles, 1, 0);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (fails != want) fail($sformatf("MBIST fail bits %b, expected %b", fails, want));
    if (faulty) begin
      case_mbist_restart(want);
      return;
    end

    // traffic after MBIST
    random_profile(256, 24'h00_3000);
    ack_offer_pct = 80;
    tx_offer_pct = 80;
    nak_pct = 5;
    run_cycles(1000);
    drain(6000);

    // TAP states and instructions under traffic
    ack_offer_pct = 50;
    tx_offer_pct = 50;
    case_tap_states();
    drain(6000);

    ack_offer_pct = 80;
    tx_offer_pct = 80;
    run_cycles(500);
    case_mbist_abort();
    case_mbist_core_reset();
    run_cycles(500);
    drain(6000);
  endtask

  // The fail bits of the last run stay until a new start clears them, and after Test-Logic-Reset a scan that
  // opens the segments writes no start bit, although each register still holds the 1 shifted in before.
  task automatic case_mbist_restart(bit [22:0] sticky);
    bit [4:0] done;
    bit [22:0] fails;
    bit out;
    logic [63:0] captured;
    logic [31:0] status;
    $display("[%0d] MBIST started again over the fail bits of the last run", cycle);

    // open the segments and start the controllers again
    // The scan that starts them captures their fail bits first, so these must still be those of the last run.
    segment_scan(5'b00000, 5'b11111, 5'b00000, done, fails);
    stop_on_update = 1;
    segment_scan(5'b11111, 5'b11111, 5'b11111, done, fails);
    stop_on_update = 0;
    mbist_quiet = 1;
    software_restart(24'h00_6000);
    core_stopping = 0;
    if (fails != sticky) fail($sformatf("fail bits %b as the controllers start again, expected %b from the last run",
                                        fails, sticky));

    // About 110 cycles into the new run, its first reads are still 150 cycles away.
    jtag_step(0, 0, out);
    segment_scan(5'b11111, 5'b11111, 5'b11111, done, fails);
    if (fails != '0 || done != '0) begin
      fail($sformatf("fail bits %b and done bits %b early in a new run, expected all 0", fails, done));
    end

    // abort the run through Test-Logic-Reset
    $display("[%0d] Test-Logic-Reset in mid-run, then a scan that opens every segment", cycle);
    repeat (3) jtag_step(1, 0, out);
    update_cycle = cycle;
    mbist_quiet = 0;
    quiet_until = cycle + 128;
    jtag_step(1, 0, out);
    jtag_step(0, 0, out);
    jtag_scan(1, 4, {60'h0, IR_SEGSEL}, captured);
    segment_scan(5'b00000, 5'b11111, 5'b00000, done, fails);
    wait_ready(3000);
    bus_paused = 0;
    run_cycles(200);

    // check that no controller started
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("STATUS %h after the segments opened", status));
    segment_scan(5'b11111, 5'b11111, 5'b00000, done, fails);
    if (start_captured != '0 || done != '0) begin
      fail($sformatf("start bits %b and done bits %b after a scan that opened the segments", start_captured, done));
    end
  endtask

  // pauses, shifts of no bits and instruction codes that select BYPASS
  task automatic case_tap_states();
    logic [63:0] captured;
    bit [4:0] done;
    bit [22:0] fails;
    $display("[%0d] TAP pauses, empty scans and BYPASS codes", cycle);
    jtag_reset();

    // IDCODE with a pause in the middle
    jtag_scan_paused(0, 32, 64'h0, 13, 0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read through Pause-DR %h", captured[31:0]));

    // BYPASS code 0101 with a pause, updated from Exit2-IR
    jtag_scan_paused(1, 4, 64'h5, 2, 1, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b through Pause-IR", captured[3:0]));
    jtag_scan_paused(0, 9, 64'h0AB, 4, 1, captured);
    if (captured[8:0] !== 9'h156) fail($sformatf("BYPASS under code 0101 returned %h", captured[8:0]));

    // an instruction scan of no bits updates the captured 0001, which is IDCODE
    jtag_scan_paused(1, 0, 64'h0, -1, 0, captured);
    jtag_scan(0, 32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after an empty instruction scan read %h", captured[31:0]));

    // BYPASS code 0000
    jtag_scan(1, 4, 64'h0, captured);
    jtag_scan(0, 9, 64'h0AB, captured);
    if (captured[8:0] !== 9'h156) fail($sformatf("BYPASS under code 0000 returned %h", captured[8:0]));

    // open slice 1's segment, scan no bits, and find it still open
    jtag_scan(1, 4, {60'h0, IR_SEGSEL}, captured);
    segment_scan(5'b00000, 5'b00100, 5'b00000, done, fails);
    if (sib_captured != 5'b00000) fail($sformatf("segment-insertion bits captured %b, expected all closed", sib_captured));
    jtag_scan_paused(0, 0, 64'h0, -1, 0, captured);
    segment_scan(5'b00100, 5'b00000, 5'b00000, done, fails);
    if (sib_captured != 5'b00100 || done != '0 || fails != '0) begin
      fail($sformatf("after an empty data scan the segment bits read %b, done %b, fail %b", sib_captured, done, fails));
    end
    segment_scan(5'b00000, 5'b00000, 5'b00000, done, fails);
    if (sib_captured != 5'b00000) fail($sformatf("segment-insertion bits captured %b after closing", sib_captured));
    jtag_reset();
  endtask

  // clearing the start bits in mid-run aborts it
  task automatic case_mbist_abort();
    bit [4:0] done;
    logic [31:0] status;
    $display("[%0d] MBIST aborted by its start bits", cycle);
    mbist_start(5'b11111, 5'b11111, 24'h00_2000);

    // The clearing scan takes 43 TCK, so the start bits fall about 1,400 cycles into the 2,563-cycle run.
    mbist_release(5'b11111, done);
    if (cycle - update_cycle > 600) begin
      fail($sformatf("ports opened %0d cycles after the start bits fell in mid-run", cycle - update_cycle));
    end
    run_cycles(40);
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("STATUS %h after an aborted MBIST run", status));
    run_cycles(400);
  endtask

  // rst_n in mid-run restarts the run from its beginning
  // Only the top and slice 2 are started, with slice 0's segment open but idle, so the run also shows that a
  // controller starts only on its own start bit.
  task automatic case_mbist_core_reset();
    bit [4:0] open;
    bit [4:0] start;
    bit [4:0] done;
    bit [22:0] fails;
    logic [31:0] status;
    longint release_cycle;
    int polls;
    $display("[%0d] rst_n in mid-run of MBIST", cycle);
    open = 5'b01011;
    start = 5'b01001;
    mbist_start(open, start, 24'h00_3000);
    while (cycle < update_cycle + 800) @(posedge clk);
    @(negedge clk);
    #0.3;
    rst_n = 0;
    run_cycles(20);
    #0.4;
    rst_n = 1;
    release_cycle = cycle;
    run_cycles(100);
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b10) fail($sformatf("STATUS %h while MBIST runs again after rst_n", status));

    // A run that went on would be done about 1,750 cycles after the release, a restarted one after 2,570.
    // The poll below captures about 3 TCK after it begins.
    while (cycle < release_cycle + 2100) @(posedge clk);
    segment_scan(open, open, start, done, fails);
    if (done != '0) fail($sformatf("MBIST done bits %b %0d cycles after rst_n, run not restarted", done,
                                   cycle - release_cycle));
    polls = 0;
    do begin
      segment_scan(open, open, start, done, fails);
      polls++;
    end while (done != start && polls < 20);
    if (done != start || fails != '0) begin
      fail($sformatf("MBIST after rst_n: done %b, fail %b, expected done %b", done, fails, start));
    end
    $display("[%0d] MBIST restarted by rst_n is done %0d cycles after the release", cycle, cycle - release_cycle);
    mbist_release(open, done);
    if (done != start) fail($sformatf("MBIST done bits %b as the start bits fell, expected %b", done, start));
    run_cycles(40);
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("STATUS %h after MBIST", status));
    segment_scan(open, 5'b00000, 5'b00000, done, fails);
  endtask

  // events of the victim QP and of the installed QP right after a fill
  task automatic case_victim_race();
    qpn_t ways [5];
    qp_state qp;
    longint mark;
    int evicted;
    $display("[%0d] victim QP and installed QP right after a fill", cycle);
    dma.jitter = 0;
    dma.logging = 1;
    evicted = 0;
    for (int round = 0; round < 12; round++) begin

      // fill one set with four armed QPs
      for (int way = 0; way < 5; way++) ways[way] = same_set(round % 4, 64 + round, way);
      for (int way = 0; way < 4; way++) push_tx(ways[way], 2);
      wait_directed(500);
      run_cycles(150);
      mark = cycle;

      // The first round sends E and then A on the next cycle. Later rounds hold E's fill, release it and send
      // the events round - 1 cycles later, so that some round meets the install.
      if (round == 0) begin
        push_tx(ways[4], 3);
        push_tx(ways[0], 1);
      end else begin
        dma.hold(cm_ctx_addr(ways[4]));
        dma.hold(cm_bnd_addr(ways[4]));
        push_tx(ways[4], 3);
        wait_directed(500);
        run_cycles(80);
        dma.release_all();
        run_cycles(round - 1);
        push_tx(ways[0], 1);
        push_ack(1, ways[4], model.get(ways[4]).snd_una + 1);
      end
      wait_directed(500);
      run_cycles(100);

      // check both messages of A through NAKs
      qp = model.get(ways[0]);
      push_ack(1, ways[0], qp.messages[0].start_psn + 1);
      push_ack(1, ways[0], qp.messages[1].start_psn);
      wait_directed(500);
      run_cycles(60);
      for (int way = 0; way < 4; way++) check_write_first(ways[way], mark);
      if (first_access(cm_ctx_addr(ways[0]), ACCESS_WRITE, mark) >= 0) evicted++;

      // acknowledge the set
      foreach (ways[way]) push_ack(0, ways[way], model.get(ways[way]).snd_nxt);
      wait_directed(500);
      run_cycles(50);
    end
    $display("[%0d] victim race: QP A written back in %0d of 12 rounds", cycle, evicted);
    dma.logging = 0;
    dma.accesses.delete();
    drain(5000);
  endtask

  // five fills of one set pending, each QP with a parked event
  task automatic case_parked_fills();
    qpn_t qpns [5];
    qp_state qp;
    longint released;
    $display("[%0d] five pending fills of one set with parked events", cycle);
    for (int way = 0; way < 5; way++) qpns[way] = same_set(2, 96, way);
    dma.hold_all = 1;
    for (int round = 0; round < 2; round++) begin
      foreach (qpns[way]) push_tx(qpns[way], 1 + round);
    end
    run_cycles(400);
    dma.release_all();
    released = cycle;
    wait_directed(2000);
    wait_ready(1000);
    $display("[%0d] parked fills: all events taken %0d cycles after the release", cycle, cycle - released);
    run_cycles(200);

    // send a NAK into both messages of every QP
    foreach (qpns[way]) begin
      qp = model.get(qpns[way]);
      push_ack(1, qpns[way], qp.messages[0].start_psn);
      push_ack(1, qpns[way], qp.messages[1].start_psn + 1);
    end
    wait_directed(1000);
    run_cycles(200);
    drain(5000);
  endtask

  // a line left unchanged in flight, then updated a few cycles later
  task automatic case_unchanged_line();
    qpn_t target;
    qpn_t others [2];
    qp_state qp;
    $display("[%0d] unchanged line in flight, then an update of it", cycle);
    target = same_set(3, 70, 0);
    others[0] = same_set(3, 71, 0);
    others[1] = same_set(3, 72, 0);
    push_tx(target, 2);
    push_tx(others[0], 1);
    push_tx(others[1], 1);
    wait_directed(500);
    run_cycles(150);
    for (int gap = 1; gap <= 6; gap++) begin
      for (int kind = 0; kind < 2; kind++) begin

        // write two other lines of the bank half, then leave the target unchanged
        qp = model.get(target);
        push_tx(others[0], 1);
        push_tx(others[1], 1);
        if (kind == 0) push_ack(0, target, qp.snd_una);
        else push_ack(1, target, qp.snd_nxt + psn_t'(4096));
        run_cycles(gap);
        push_tx(target, 1);
        wait_directed(200);
        run_cycles(60);

        // check the target and retire what was sent
        qp = model.get(target);
        push_ack(1, target, qp.messages[qp.messages.size() - 1].start_psn);
        push_ack(0, others[0], model.get(others[0]).snd_nxt);
        push_ack(0, others[1], model.get(others[1]).snd_nxt);
        wait_directed(200);
        run_cycles(60);
      end
    end
    drain(5000);
  endtask

  // With at most one window entry free, an ACK merges into the newest waiting entry of its QP whatever the
  // counts. Held misses on every MSHR stop the slice, the window fills with entries that wait for transmit events,
  // and one QP gets a second entry before the last one is taken. A stream of ACKs of that QP, each behind one more
  // transmit event than its newest entry, must then merge and never stop the ACK port.
  task automatic case_crowded_window();
    qpn_t merging;
    qpn_t waiting [6];
    qpn_t sender;
    qpn_t cold [8];
    longint stalls;
    $display("[%0d] ACKs into a crowded window of a stopped slice", cycle);
    sender = in_slice(0, 1900);
    merging = in_slice(0, 1901);
    foreach (waiting[index]) waiting[index] = in_slice(0, 1902 + index);
    push_tx(sender, 1);
    push_tx(merging, 1);
    foreach (waiting[index]) push_tx(waiting[index], 1);
    wait_directed(500);
    run_cycles(150);
    push_ack(0, sender, model.get(sender).snd_nxt);
    push_ack(0, merging, model.get(merging).snd_nxt);
    foreach (waiting[index]) push_ack(0, waiting[index], model.get(waiting[index]).snd_nxt);
    wait_directed(500);
    run_cycles(60);

    // hold a miss on every MSHR of slice 0
    foreach (cold[index]) begin
      cold[index] = in_slice(0, 1910 + index);
      dma.hold(cm_ctx_addr(cold[index]));
      dma.hold(cm_bnd_addr(cold[index]));
      push_tx(cold[index], 1);
    end
    wait_directed(500);
    run_cycles(60);

    // eight entries, two of them for the merging QP with different counts
    push_tx(sender, 1);
    wait_directed(100);
    run_cycles(8);
    push_ack(0, merging, model.get(merging).snd_una);
    for (int index = 0; index < 5; index++) push_ack(0, waiting[index], model.get(waiting[index]).snd_una);
    wait_directed(200);
    run_cycles(8);
    push_tx(sender, 1);
    wait_directed(100);
    run_cycles(8);
    push_ack(0, merging, model.get(merging).snd_una);
    push_ack(0, waiting[5], model.get(waiting[5]).snd_una);
    wait_directed(100);
    run_cycles(8);

    // a stream of ACKs with yet another count
    push_tx(sender, 1);
    wait_directed(100);
    run_cycles(8);
    stalls = ack_stall_cycles;
    for (int index = 0; index < 16; index++) push_ack(0, merging, model.get(merging).snd_una);
    wait_directed(200);
    run_cycles(8);
    stalls = ack_stall_cycles - stalls;
    if (stalls != 0) fail($sformatf("a crowded window refused ACKs of a QP with a newest entry for %0d cycles", stalls));

    // let the slice go
    dma.release_all();
    run_cycles(300);
    push_ack(0, sender, model.get(sender).snd_nxt);
    foreach (cold[index]) push_ack(0, cold[index], model.get(cold[index]).snd_nxt);
    wait_directed(500);
    run_cycles(100);
  endtask

  // The window of a stopped slice is full, one entry per QP, so the merging QP's newest entry is also its only one.
  // ACKs of that QP wait for one more transmit event than the entry. With no entry free they must merge whatever
  // the counts, so ack_ready must stay high while the slice is stopped.
  task automatic test_crowded_merge();
    qpn_t sender;
    qpn_t merging;
    qpn_t waiting [7];
    qpn_t cold [8];
    longint stalls;
    $display("[%0d] ACKs into a full window whose entry of their QP is its only one", cycle);
    sender = in_slice(0, 1930);
    merging = in_slice(0, 1931);
    foreach (waiting[index]) waiting[index] = in_slice(0, 1932 + index);

    // cache every QP of the case
    push_tx(sender, 1);
    push_tx(merging, 1);
    foreach (waiting[index]) push_tx(waiting[index], 1);
    wait_directed(500);
    run_cycles(150);
    push_ack(0, sender, model.get(sender).snd_nxt);
    push_ack(0, merging, model.get(merging).snd_nxt);
    foreach (waiting[index]) push_ack(0, waiting[index], model.get(waiting[index]).snd_nxt);
    wait_directed(500);
    run_cycles(60);

    // hold a miss on every MSHR of slice 0
    foreach (cold[index]) begin
      cold[index] = in_slice(0, 1940 + index);
      dma.hold(cm_ctx_addr(cold[index]));
      dma.hold(cm_bnd_addr(cold[index]));
      push_tx(cold[index], 1);
    end
    wait_directed(500);
    run_cycles(60);

    // fill the window with eight QPs behind one transmit event
    push_tx(sender, 1);
    wait_directed(100);
    run_cycles(8);
    push_ack(0, merging, model.get(merging).snd_una);
    foreach (waiting[index]) push_ack(0, waiting[index], model.get(waiting[index]).snd_una);
    wait_directed(200);
    run_cycles(8);

    // stream ACKs of the merging QP behind a second transmit event
    push_tx(sender, 1);
    wait_directed(100);
    run_cycles(8);
    stalls = ack_stall_cycles;
    for (int index = 0; index < 16; index++) push_ack(0, merging, model.get(merging).snd_una);
    run_cycles(200);
    stalls = ack_stall_cycles - stalls;
    $display("[%0d] ack_ready low for %0d of 200 cycles with the slice stopped", cycle, stalls);
    if (stalls != 0) fail($sformatf("a full window refused ACKs of a QP with a newest entry for %0d cycles", stalls));

    // let the slice go
    dma.release_all();
    wait_directed(1000);
    run_cycles(300);
    push_ack(0, sender, model.get(sender).snd_nxt);
    foreach (cold[index]) push_ack(0, cold[index], model.get(cold[index]).snd_nxt);
    wait_directed(500);
    drain(5000);
  endtask

  // stale NAKs count retries until an error request
  task automatic case_stale_nak();
    qpn_t qpn;
    psn_t psn;
    $display("[%0d] stale NAKs up to an error request", cycle);
    for (int slice = 0; slice < 4; slice++) begin
      qpn = in_slice(slice, 1500 + slice);
      push_tx(qpn, 4);
      wait_directed(500);
      run_cycles(100);
      psn = model.get(qpn).snd_una + psn_t'(2);
      push_ack(1, qpn, psn);
      for (int step = 0; step < model.retry_max; step++) push_ack(1, qpn, psn - psn_t'(1 + step % 2));
      wait_directed(500);
      run_cycles(100);
      if (!model.get(qpn).failed) fail($sformatf("stale NAKs of QP %0d left it without an error", qpn));
      if (model.expected_count != 0) fail($sformatf("%0d requests missing after stale NAKs", model.expected_count));
    end
  endtask

  // ACK or NAK of a message in the cycle after its transmit event
  task automatic case_ack_behind_tx();
    qpn_t qpns [64];
    qp_state qp;
    int exact_before;
    int total_before;
    for (int phase = 0; phase < 2; phase++) begin

      // spread over every slice first, then crowd one slice so that its transmit FIFO backs up
      if (phase == 0) $display("[%0d] ACK or NAK one cycle behind its TX, 64 QPs over all slices", cycle);
      else $display("[%0d] ACK or NAK one cycle behind its TX, 64 QPs of slice 2", cycle);
      foreach (qpns[index]) qpns[index] = phase == 0 ? in_slice(index % 4, 1300 + index) : in_slice(2, 1400 + index);
      exact_before = follow_on_time;
      total_before = follow_total;
      for (int round = 0; round < 6; round++) begin
        foreach (qpns[index]) begin
          push_tx(qpns[index], 1 + (index + round) % 3, (index + round) % 4 == 3 ? FOLLOW_NAK : FOLLOW_ACK);
        end
        wait_directed(4000);
        run_cycles(50);
      end

      // retire what the NAKs left and collect their requests
      foreach (qpns[index]) begin
        qp = model.get(qpns[index]);
        if (qp.snd_una != qp.snd_nxt) push_ack(0, qpns[index], qp.snd_nxt);
      end
      wait_directed(2000);
      run_cycles(200);
      if (model.expected_count != 0) fail($sformatf("%0d NAK requests missing", model.expected_count));
      $display("[%0d] %0d of %0d ACK-port events taken in the cycle after their TX", cycle,
               follow_on_time - exact_before, follow_total - total_before);
      if (follow_on_time == exact_before) fail("no ACK-port event was taken in the cycle after its TX");
    end

    drain(5000);
  endtask

  // ACK-port events one cycle behind their transmit events on the two east slices, one of which holds a backlog of
  // transmit events in the top because every MSHR of it is busy. Each event must wait for the transmit events of its
  // own slice only, so the blocked slice applies its NAKs and ACKs after their transmit events and the other slice
  // answers at once.
  task automatic case_ack_behind_backlog();
    qpn_t busy_qp;
    qpn_t free_qp;
    qpn_t cold [8];
    int busy_slice;
    int free_slice;
    for (int phase = 0; phase < 2; phase++) begin
      busy_slice = phase == 0 ? 1 : 3;
      free_slice = phase == 0 ? 3 : 1;
      $display("[%0d] ACK-port events one cycle behind transmit events, slice %0d backed up, slice %0d not", cycle,
               busy_slice, free_slice);
      busy_qp = in_slice(busy_slice, 1800 + phase);
      free_qp = in_slice(free_slice, 1802 + phase);
      push_tx(busy_qp, 1);
      push_tx(free_qp, 1);
      wait_directed(500);
      run_cycles(100);

      // park a held miss on every MSHR of one slice
      for (int index = 0; index < 8; index++) begin
        cold[index] = in_slice(busy_slice, 1810 + 8 * phase + index);
        dma.hold(cm_ctx_addr(cold[index]));
        dma.hold(cm_bnd_addr(cold[index]));
        push_tx(cold[index], 1);
      end
      wait_directed(500);
      run_cycles(60);

      // fill the slice's transmit FIFO, then queue three more in the top with events right behind them
      for (int index = 0; index < 8; index++) push_tx(busy_qp, 1 + index % 2);
      push_tx(busy_qp, 2, FOLLOW_NAK);
      push_tx(free_qp, 3, FOLLOW_NAK);
      push_tx(busy_qp, 3, FOLLOW_NAK);
      push_tx(free_qp, 2, FOLLOW_ACK);
      push_tx(busy_qp, 2, FOLLOW_ACK);
      wait_directed(500);
      run_cycles(60);
      if (model.get(free_qp).expected.size() != 0) begin
        fail($sformatf("NAK of QP %0d in slice %0d waited for the transmit backlog of slice %0d", free_qp, free_slice,
                       busy_slice));
      end
      if (model.get(busy_qp).expected.size() != 2) begin
        fail($sformatf("QP %0d of the blocked slice %0d answered %0d of its two NAKs while its MSHRs were busy",
                       busy_qp, busy_slice, 2 - model.get(busy_qp).expected.size()));
      end

      // let the slice drain and collect both requests in order
      dma.release_all();
      run_cycles(300);
      if (model.get(busy_qp).expected.size() != 0) begin
        fail($sformatf("QP %0d of slice %0d gave %0d of its two NAK requests, so a NAK took effect ahead of its transmit event",
                       busy_qp, busy_slice, 2 - model.get(busy_qp).expected.size()));
      end

      // stale NAKs into the last messages, which the ACKs retired only if they came after their transmit events
      push_ack(1, busy_qp, model.get(busy_qp).snd_una - 1'b1);
      push_ack(1, free_qp, model.get(free_qp).snd_una - 1'b1);
      wait_directed(200);
      run_cycles(60);

      // retire the parked QPs
      foreach (cold[index]) push_ack(0, cold[index], model.get(cold[index]).snd_nxt);
      wait_directed(500);
      run_cycles(100);
    end
  endtask

  // With rtx_ready low, a NAK request of a QP waits in the arbiter's store of each slice, behind two requests that
  // fill the rtx register. A NAK of the same QP into a spilled message follows, which only the rewind engine can
  // answer. The slice emitted the stored request first, so it must leave rtx_data first.
  task automatic case_rewind_behind_store();
    qpn_t owner [4];
    qpn_t target [4];
    qpn_t filler [2];
    psn_t spilled [4];
    $display("[%0d] rewind request of a QP behind its stored request", cycle);
    foreach (owner[slice]) begin
      owner[slice] = in_slice(slice, 1700 + slice);
      target[slice] = in_slice(slice, 1710 + slice);
    end
    filler[0] = in_slice(2, 1720);
    filler[1] = in_slice(3, 1721);

    // let another QP take each slice's extension, so that the target spills its fifth to eighth boundaries
    for (int message = 0; message < 6; message++) begin
      foreach (owner[slice]) push_tx(owner[slice], 1);
    end
    wait_directed(500);
    run_cycles(150);
    for (int message = 0; message < 8; message++) begin
      foreach (target[slice]) push_tx(target[slice], 1 + message % 2);
    end
    foreach (filler[index]) push_tx(filler[index], 2);
    wait_directed(500);
    run_cycles(200);
    foreach (target[slice]) spilled[slice] = model.get(target[slice]).messages[5].start_psn + 1'b1;

    // fill the rtx register, then store a request of every target
    rtx_hold_low = 1;
    foreach (filler[index]) push_ack(1, filler[index], model.get(filler[index]).snd_una + 1'b1);
    wait_directed(200);
    run_cycles(30);
    foreach (target[slice]) push_ack(1, target[slice], model.get(target[slice]).messages[1].start_psn);
    wait_directed(200);
    run_cycles(30);

    // NAK into the sixth message, which retires the cached ones and leaves the rest in the ring
    foreach (target[slice]) push_ack(1, target[slice], spilled[slice]);
    wait_directed(200);
    run_cycles(400);
    rtx_hold_low = 0;
    run_cycles(200);
    if (model.expected_count != 0) fail($sformatf("%0d requests missing after the rewinds", model.expected_count));

    // retire everything
    foreach (owner[slice]) begin
      push_ack(0, owner[slice], model.get(owner[slice]).snd_nxt);
      push_ack(0, target[slice], model.get(target[slice]).snd_nxt);
    end
    foreach (filler[index]) push_ack(0, filler[index], model.get(filler[index]).snd_nxt);
    wait_directed(500);
    run_cycles(100);
  endtask

  // ACKs of one QP out of PSN order in the window. A transmit event of another QP of the slice is accepted in
  // every cycle, so each ACK waits for a different count. The first ACK, which acknowledges most, waits until its
  // count is zero while a later, lower ACK of the QP waits longer, and more lower ACKs follow. Each of them takes
  // an entry of its own, and none may drop the first one, so a NAK just below its PSN must then be stale.
  task automatic case_window_stale();
    qpn_t target;
    qpn_t others [4];
    qp_state qp;
    psn_t high;
    psn_t low;
    for (int slice = 0; slice < 4; slice += 3) begin
      $display("[%0d] ACKs below a waiting ACK of their QP in slice %0d", cycle, slice);
      target = in_slice(slice, 1740 + slice);
      foreach (others[index]) begin
        others[index] = in_slice(slice, 1750 + 4 * slice + index);
        push_tx(others[index], 1);
      end
      for (int message = 0; message < 4; message++) push_tx(target, 2);
      wait_directed(500);
      run_cycles(150);
      qp = model.get(target);
      high = qp.messages[3].start_psn;
      low = qp.messages[1].start_psn;

      // transmit events of the other QPs in every cycle, and the ACKs of the target beside them
      for (int step = 0; step < 16; step++) push_tx(others[step % 4], 1);
      run_cycles(2);
      push_ack(0, target, high);
      for (int step = 0; step < 6; step++) push_ack(0, target, low + psn_t'(step % 2));
      wait_directed(500);
      run_cycles(60);

      // a NAK below the highest ACK is stale and sends nothing
      push_ack(1, target, high - 1'b1);
      wait_directed(200);
      run_cycles(60);
      push_ack(0, target, model.get(target).snd_nxt);
      foreach (others[index]) push_ack(0, others[index], model.get(others[index]).snd_nxt);
      wait_directed(500);
      run_cycles(60);
    end
  endtask

  // A full ACK waits in the window behind two older ACKs of its QP while every MSHR of the slice is busy. The
  // later entries do not merge, because the window candidate is busy, and the full ACK must still be applied.
  task automatic case_window_order();
    qpn_t target [4];
    qpn_t prime [4];
    qpn_t cold [32];
    qp_state qp;
    $display("[%0d] full ACK in the window beside older ACKs of its QP", cycle);
    for (int slice = 0; slice < 4; slice++) begin
      target[slice] = in_slice(slice, 1600 + slice);
      prime[slice] = in_slice(slice, 1610 + slice);
      push_tx(target[slice], 2);
      push_tx(target[slice], 3);
      push_tx(prime[slice], 1);
    end
    wait_directed(500);
    run_cycles(200);

    // leave the round-robin pointer of every window just past its first entry
    for (int slice = 0; slice < 4; slice++) push_ack(0, prime[slice], model.get(prime[slice]).snd_nxt);
    wait_directed(500);
    run_cycles(50);

    // park one miss on every MSHR
    for (int index = 0; index < 8; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        cold[4 * index + slice] = in_slice(slice, 1620 + 4 * index + slice);
        dma.hold(cm_ctx_addr(cold[4 * index + slice]));
        dma.hold(cm_bnd_addr(cold[4 * index + slice]));
        push_tx(cold[4 * index + slice], 1);
      end
    end
    wait_directed(500);
    run_cycles(100);

    // full ACK, then the start of the second message, then the oldest PSN
    for (int slice = 0; slice < 4; slice++) begin
      qp = model.get(target[slice]);
      push_ack(0, target[slice], qp.snd_nxt);
      push_ack(0, target[slice], qp.messages[1].start_psn);
      push_ack(0, target[slice], qp.snd_una);
    end
    wait_directed(500);
    run_cycles(50);
    dma.release_all();
    run_cycles(300);

    // a NAK before snd_una only counts a retry
    for (int slice = 0; slice < 4; slice++) push_ack(1, target[slice], model.get(target[slice]).snd_nxt - 1'b1);
    foreach (cold[index]) push_ack(0, cold[index], model.get(cold[index]).snd_nxt);
    wait_directed(500);
    run_cycles(200);
    drain(5000);
  endtask

  task automatic test_order();
    qpn_t qpn;
    qpn_t victims [4];
    qpn_t newcomer;
    qp_state qp;

    // run the directed cases with timers far away
    set_timeout(400);
    case_window_order();
    case_window_stale();
    case_ack_behind_tx();
    case_ack_behind_backlog();
    case_rewind_behind_store();
    case_stale_nak();
    case_victim_race();
    case_parked_fills();
    case_unchanged_line();
    case_crowded_window();
    set_timeout(64);
    dma.jitter = 8;

    // ACK that arrives while its QP's fill is still pending
    $display("[%0d] ACK behind a slow fill", cycle);
    dma.latency = 200;
    qpn = in_slice(1, 250);
    push_tx(qpn, 4);
    wait_directed(200);
    run_cycles(70);
    push_ack(0, qpn, 4);
    wait_directed(500);
    run_cycles(600);
    dma.latency = 24;
    drain(3000);

    // back-to-back events to QPs that are not cached
    $display("[%0d] back-to-back events to uncached QPs", cycle);
    for (int round = 0; round < 4; round++) begin
      for (int message = 0; message < 6; message++) begin
        push_tx(in_slice(round, 300 + round), 1 + message % 3);
        push_tx(in_slice((round + 1) % 4, 400 + round), 2);
      end
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) push_ack(0, in_slice(round, 300 + round), 0);
    end
    wait_directed(2000);
    run_cycles(200);
    for (int round = 0; round < 4; round++) begin
      qpn = in_slice(round, 300 + round);
      qp = model.get(qpn);
      for (int message = 0; message < 6; message++) begin
        push_ack(1, qpn, qp.messages[message].start_psn + psn_t'(message % 2));
      end
    end
    wait_directed(2000);
    run_cycles(400);
    drain(5000);

    // victim QP right behind a fill
    $display("[%0d] victim QP behind a fill", cycle);
    for (int set = 0; set < 4; set++) begin
      for (int way = 0; way < 4; way++) begin
        victims[way] = same_set(set, 20 + set, way);
        push_tx(victims[way], 2);
      end
      wait_directed(500);
      run_cycles(100);
      for (int way = 0; way < 4; way++) push_ack(0, victims[way], model.get(victims[way]).snd_nxt);
      wait_directed(500);
      run_cycles(50);
      newcomer = same_set(set, 20 + set, 4);
      push_tx(newcomer, 3);
      for (int step = 0; step < 60; step++) begin
        if (step % 6 == 0) push_tx(victims[0], 1);
        push_ack(0, victims[0], 0);
      end
      wait_directed(1000);
      run_cycles(100);
      push_ack(1, victims[0], model.get(victims[0]).snd_una);
      push_ack(1, newcomer, model.get(newcomer).snd_una + 1);
      wait_directed(500);
      run_cycles(200);
    end
    drain(5000);

    // same line again after 2 to 5 cycles, with idle bank cycles between
    $display("[%0d] same-line operations 2 to 5 cycles apart", cycle);
    for (int gap = 2; gap <= 5; gap++) begin
      qpn = in_slice(gap % 4, 500 + gap);
      push_tx(qpn, 2);
      wait_directed(500);
      run_cycles(150);
      for (int step = 0; step < 24; step++) begin
        qp = model.get(qpn);
        case (step % 4)
          0: push_tx(qpn, 1 + step % 3);
          1: push_ack(0, qpn, qp.snd_una);
          2: push_ack(0, qpn, model.visible_next(qpn, 20));
          default: push_ack(model.visible_next(qpn, 20) != qp.snd_una, qpn, qp.snd_una);
        endcase
        wait_directed(200);
        run_cycles(gap - 1);
      end
      run_cycles(200);
      qp = model.get(qpn);
      if (qp.snd_una != qp.snd_nxt) push_ack(1, qpn, qp.snd_una);
      wait_directed(200);
      run_cycles(100);
    end
    drain(5000);

    // PSN wrap from a context written by software
    $display("[%0d] PSN wrap", cycle);
    for (int index = 0; index < 4; index++) begin
      ctx_line_t line;
      qpn = in_slice(index, 700);
      line = '0;
      line.snd_una = 24'hFF_FFF8;
      line.snd_nxt = 24'hFF_FFF8;
      line.msg_start = 24'hFF_FFF8;
      dma.write_word(cm_ctx_addr(qpn), line, 4'hF);
      qp = model.get(qpn);
      qp.snd_una = line.snd_una;
      qp.snd_nxt = line.snd_nxt;
      for (int message = 0; message < 5; message++) push_tx(qpn, 3);
    end
    wait_directed(1000);
    run_cycles(200);
    for (int index = 0; index < 4; index++) begin
      qpn = in_slice(index, 700);
      qp = model.get(qpn);
      push_ack(0, qpn, qp.messages[1].start_psn + 1);
      push_ack(1, qpn, qp.messages[2].end_psn);
    end
    wait_directed(1000);
    run_cycles(200);
    drain(5000);

    // random traffic over five QPs per set
    $display("[%0d] random traffic over full sets", cycle);
    pool.delete();
    for (int set = 0; set < 6; set++) begin
      for (int way = 0; way < 5; way++) pool.push_back(same_set(set % 4, 40 + set, way));
    end
    ack_offer_pct = 70;
    tx_offer_pct = 70;
    nak_pct = 15;
    partial_pct = 30;
    max_outstanding = 6;
    run_cycles(2500);
    drain(8000);
  endtask

  task automatic test_hot_qp();
    qpn_t hot;
    qpn_t others [8];
    qpn_t idle [4];
    longint stalls;
    longint tx_stalls;
    hot = in_slice(2, 33);
    set_up_qp(hot, 24'h7E_FF00);
    lag_cycles = 12;
    guard_cycles = 320;

    // one ACK and one transmit event every cycle
    $display("[%0d] hot QP %0d at one ACK and one TX per cycle", cycle, hot);
    push_tx(hot, 1);
    wait_directed(500);
    run_cycles(200);
    pool.delete();
    pool.push_back(hot);
    max_outstanding = 30;
    max_length = 1;
    tx_offer_pct = 100;
    ack_offer_pct = 100;
    filler_acks = 1;
    run_cycles(200);
    stalls = ack_stall_cycles;
    tx_stalls = tx_stall_cycles;
    run_cycles(2000);
    stalls = ack_stall_cycles - stalls;
    tx_stalls = tx_stall_cycles - tx_stalls;
    if (stalls + tx_stalls != 0) fail($sformatf("hot QP stalled ack for %0d and tx for %0d cycles", stalls, tx_stalls));
    $display("[%0d] hot QP: %0d outstanding", cycle, model.outstanding(hot));
    drain(5000);

    // transmit every cycle while other QPs of the slice need the window and the sweep
    $display("[%0d] window and sweep under one TX per cycle", cycle);
    for (int index = 0; index < 8; index++) others[index] = in_slice(2, 50 + index);
    for (int index = 0; index < 4; index++) begin
      idle[index] = in_slice(2, 90 + index);
      push_tx(idle[index], 2);
    end
    foreach (others[index]) push_tx(others[index], 4);
    wait_directed(500);
    run_cycles(100);
    pool.delete();
    pool.push_back(hot);
    for (int index = 0; index < 8; index++) pool.push_back(others[index]);
    max_outstanding = 12;
    max_length = 2;
    lag_cycles = 64;
    nak_pct = 5;
    filler_acks = 1;
    ack_offer_pct = 100;
    tx_offer_pct = 100;
    run_cycles(7000);
    drain(8000);
  endtask

  // QP of a slice, set and way, set up by software at a PSN with bit 23 set
  function qpn_t set_up_high(int slice, int set, int way);
    qpn_t qpn;
    qpn = same_set(slice, set, way);
    set_up_qp(qpn, 24'hC0_0000 + psn_t'(set * 4096 + way * 256));
    return qpn;
  endfunction

  // check the lines written back for a QP with nothing in flight
  function void check_written_back(qpn_t qpn, longint since);
    ctx_line_t line;
    bnd_line_t slots;
    boundary_t slot;
    message_t message;
    int first_cached;
    qp_state qp;
    qp = model.get(qpn);
    if (first_access(cm_ctx_addr(qpn), ACCESS_WRITE, since) < 0) begin
      fail($sformatf("context of QP %0d was not written back", qpn));
      return;
    end
    line = memory_context(qpn);
    slots = bnd_line_t'(dma.read_word(cm_bnd_addr(qpn)));
    if (line.snd_una != qp.snd_una || line.snd_nxt != qp.snd_nxt || line.armed != qp.armed ||
        line.bnd_count > 4 || int'(line.bnd_count) > qp.messages.size()) begin
      fail($sformatf("context of QP %0d written back with snd_una %h snd_nxt %h armed %b bnd_count %0d, expected %h %h %b",
                     qpn, line.snd_una, line.snd_nxt, line.armed, line.bnd_count, qp.snd_una, qp.snd_nxt, qp.armed));
      return;
    end
    // the slots hold the newest messages
    first_cached = qp.messages.size() - int'(line.bnd_count);
    for (int index = 0; index < int'(line.bnd_count); index++) begin
      message = qp.messages[first_cached + index];
      slot = slots[32 * index +: 32];
      if (slot.wqe != message.wqe || slot.end_psn != message.end_psn) begin
        fail($sformatf("boundary slot %0d of QP %0d written back as wqe %0d end %h, expected wqe %0d end %h", index,
                       qpn, slot.wqe, slot.end_psn, message.wqe, message.end_psn));
      end
    end
  endfunction

  // check that a fill evicted exactly the expected QP of its set
  function void check_victim(qpn_t ways [7], int victim, int installed, longint since);
    check_written_back(ways[victim], since);
    for (int way = 0; way < installed; way++) begin
      if (way != victim && first_access(cm_ctx_addr(ways[way]), ACCESS_WRITE, since) >= 0) begin
        fail($sformatf("QP %0d evicted, expected the least recently used QP %0d", ways[way], ways[victim]));
      end
    end
  endfunction

  // check the spilled boundaries written back for a QP against its outstanding messages
  // The ring lies before the cached slots and its newest entries are the outstanding messages older than slot 0.
  // A word holds lane 0 whole with its message's length, and the later lanes as steps from the lane before.
  function void check_written_ring(qpn_t qpn, longint since);
    ctx_line_t line;
    logic [SPILL_IDX_W-1:0] index;
    logic [127:0] word;
    boundary_t entry;
    psn_t start_psn;
    message_t message;
    qp_state qp;
    int in_ring;
    qp = model.get(qpn);
    line = memory_context(qpn);
    in_ring = qp.messages.size() - int'(line.bnd_count);
    if (in_ring < 0 || int'(line.spill_count) < in_ring || line.spill_count > 64 || line.spill_count[1:0] != 0
        || line.spill_head[1:0] != 0) begin
      fail($sformatf("QP %0d written back with %0d cached and %0d ring entries from %0d, expected %0d outstanding messages",
                     qpn, line.bnd_count, line.spill_count, line.spill_head, qp.messages.size()));
      return;
    end
    for (int position = 0; position < in_ring; position++) begin
      index = line.spill_head + SPILL_IDX_W'(int'(line.spill_count) - in_ring + position);
      message = qp.messages[position];
      // A word is written whole when it is spilled, which can be before the mark.
      if (first_access(cm_spill_addr(qpn, index[SPILL_IDX_W-1:2]), ACCESS_WRITE, 0) < 0) begin
        fail($sformatf("ring word %0d of QP %0d was not written, so ring entry %0d lost the boundary of message %0d (wqe %0d, psn %h to %h)",
                       index[SPILL_IDX_W-1:2], qpn, index, position, message.wqe, message.start_psn, message.end_psn));
        continue;
      end
      word = dma.read_word(cm_spill_addr(qpn, index[SPILL_IDX_W-1:2]));
      entry = boundary_t'(word[31:0]);
      start_psn = entry.end_psn - psn_t'(word[47:32]);
      for (int lane = 1; lane <= int'(index[1:0]); lane++) begin
        start_psn = entry.end_psn + 1'b1;
        entry.wqe = word[64 + 24 * (lane - 1) +: 8];
        entry.end_psn = entry.end_psn + psn_t'(word[48 + 24 * (lane - 1) +: 16]) + 1'b1;
      end
      if (entry.wqe != message.wqe || entry.end_psn != message.end_psn || start_psn != message.start_psn) begin
        fail($sformatf("ring entry %0d of QP %0d written back as wqe %0d psn %h to %h, so the boundary of message %0d (wqe %0d, psn %h to %h) was lost",
                       index, qpn, entry.wqe, start_psn, entry.end_psn, position, message.wqe, message.start_psn,
                       message.end_psn));
      end
    end
  endfunction

  // In every slice a QP with a ring is evicted while rewind records of other QPs of its slice wait in the inbox,
  // and later fills of its set take their victims in the order of use. NAKs into its ring after the eviction must
  // find the ring fields that its evict record kept.
  task automatic case_ring_evict();
    qpn_t ways [4][7];
    qpn_t rewinds [4][3];
    longint mark;
    $display("[%0d] eviction of a QP with a ring while rewinds wait in the inbox", cycle);
    dma.logging = 1;
    for (int slice = 0; slice < 4; slice++) begin
      for (int way = 0; way < 7; way++) ways[slice][way] = set_up_high(slice, 30, way);
      for (int index = 0; index < 3; index++) rewinds[slice][index] = set_up_high(slice, 36 + index, 0);
    end

    // A spills two ring words, every rewind QP one
    for (int message = 0; message < 10; message++) begin
      for (int slice = 0; slice < 4; slice++) push_tx(ways[slice][0], 1 + message % 3);
    end
    wait_directed(500);
    run_cycles(100);
    for (int message = 0; message < 6; message++) begin
      for (int slice = 0; slice < 4; slice++) begin
        foreach (rewinds[slice][index]) push_tx(rewinds[slice][index], 1 + message % 2);
      end
    end
    wait_directed(500);
    run_cycles(100);

    // ACK A's first message, then NAK into its third, both in the ring
    for (int slice = 0; slice < 4; slice++) push_ack(0, ways[slice][0], model.get(ways[slice][0]).messages[1].start_psn);
    wait_directed(500);
    run_cycles(40);
    for (int slice = 0; slice < 4; slice++) begin
      push_ack(1, ways[slice][0], model.get(ways[slice][0]).messages[1].start_psn + 1);
    end
    wait_directed(500);
    batch_within(ring_batch_bound(4, 2), "NAK into the ring of A");

    // six more messages of A, then B, C and D of its set, so that A is the least recently used
    for (int message = 0; message < 6; message++) begin
      for (int slice = 0; slice < 4; slice++) push_tx(ways[slice][0], 1);
    end
    wait_directed(500);
    run_cycles(100);
    for (int way = 1; way < 4; way++) begin
      for (int slice = 0; slice < 4; slice++) push_tx(ways[slice][way], 1);
      wait_directed(500);
      run_cycles(150);
    end

    // NAK into the oldest message of every rewind QP and bring in E right behind them
    mark = cycle;
    for (int index = 0; index < 3; index++) begin
      for (int slice = 0; slice < 4; slice++) push_ack(1, rewinds[slice][index], model.get(rewinds[slice][index]).snd_una);
    end
    for (int slice = 0; slice < 4; slice++) push_tx(ways[slice][4], 1);
    wait_directed(500);
    batch_within(ring_batch_bound(12, 1), "NAKs into twelve rings beside the eviction of A");
    run_cycles(100);
    for (int slice = 0; slice < 4; slice++) begin
      check_victim(ways[slice], 0, 5, mark);
      check_written_ring(ways[slice][0], mark);
    end

    // F and G evict B and C
    for (int way = 5; way < 7; way++) begin
      mark = cycle;
      for (int slice = 0; slice < 4; slice++) push_tx(ways[slice][way], 1);
      wait_directed(500);
      run_cycles(200);
      for (int slice = 0; slice < 4; slice++) check_victim(ways[slice], way - 4, way + 1, mark);
    end

    // NAK into A's ring, which fetches A again in place of D, then into its newest ring entry
    mark = cycle;
    for (int slice = 0; slice < 4; slice++) push_ack(1, ways[slice][0], model.get(ways[slice][0]).messages[3].start_psn);
    wait_directed(500);
    batch_within(miss_bound() + ring_batch_bound(4, 3), "NAK into the ring of A after its eviction");
    run_cycles(100);
    for (int slice = 0; slice < 4; slice++) check_victim(ways[slice], 3, 7, mark);
    for (int slice = 0; slice < 4; slice++) push_ack(1, ways[slice][0], model.get(ways[slice][0]).messages[6].end_psn);
    wait_directed(500);
    batch_within(ring_batch_bound(4, 3), "NAK into the newest ring entry of A");
    dma.logging = 0;
    dma.accesses.delete();
    drain(5000);
  endtask

  // In every slice an owner QP moves its ring head near the last index by ACKs that empty the ring, then spills
  // five words past the last index and is evicted. The two rounds leave the head at 52 and 60. The lines and ring
  // words written back are compared with the model, and a NAK into every message afterwards, oldest first, must find
  // each boundary.
  task automatic case_ring_wrap_evict();
    int first_rounds [2][4] = '{'{20, 20, 20, 8}, '{20, 20, 20, 16}};
    qpn_t owner [4];
    qpn_t others [4][4];
    message_t targets [4][$];
    message_t message;
    longint mark;
    $display("[%0d] eviction of a QP whose ring runs past its last index", cycle);
    dma.logging = 1;
    foreach (first_rounds[round]) begin
      for (int slice = 0; slice < 4; slice++) begin
        owner[slice] = set_up_high(slice, 40 + round, 0);
        for (int way = 1; way < 5; way++) others[slice][way - 1] = set_up_high(slice, 40 + round, way);
      end

      // move the head on, every ACK of everything emptying the ring
      foreach (first_rounds[round][step]) begin
        for (int index = 0; index < first_rounds[round][step]; index++) begin
          for (int slice = 0; slice < 4; slice++) push_tx(owner[slice], 1 + (index + slice) % 3);
        end
        wait_directed(1000);
        run_cycles(60);
        for (int slice = 0; slice < 4; slice++) push_ack(0, owner[slice], model.get(owner[slice]).snd_nxt);
        wait_directed(500);
        run_cycles(30);
      end

      // spill five words past the last index, then ACK into the ring
      for (int index = 0; index < 24; index++) begin
        for (int slice = 0; slice < 4; slice++) push_tx(owner[slice], 1 + (index + slice) % 3);
      end
      wait_directed(1000);
      run_cycles(150);
      for (int slice = 0; slice < 4; slice++) begin
        push_ack(0, owner[slice], model.get(owner[slice]).messages[3].start_psn);
      end
      wait_directed(500);
      run_cycles(40);
      $display("[%0d] ring wrap, round %0d: ring of %0d entries from index %0d, %0d messages outstanding", cycle,
               round, ring_count[owner[0]], ring_head[owner[0]], model.outstanding(owner[0]));

      // make the owner the least recently used of four armed ways, with the third other QP touched last
      for (int way = 0; way < 3; way++) begin
        for (int slice = 0; slice < 4; slice++) push_tx(others[slice][way], 1);
        if (way == 0) continue;
        wait_directed(500);
        run_cycles(100);
      end

      // evict the owners two slices at a time
      mark = cycle;
      for (int pair = 0; pair < 2; pair++) begin
        push_tx(others[2 * pair][3], 1);
        push_tx(others[2 * pair + 1][3], 1);
        wait_directed(200);
        run_cycles(150);
      end
      for (int slice = 0; slice < 4; slice++) begin
        check_written_back(owner[slice], mark);
        check_written_ring(owner[slice], mark);
        targets[slice] = model.get(owner[slice]).messages;
      end

      // NAK into every message of each owner, oldest first
      foreach (targets[0][index]) begin
        for (int slice = 0; slice < 4; slice++) begin
          message = targets[slice][index];
          push_ack(1, owner[slice], message.start_psn + psn_t'(index % int'(message.end_psn - message.start_psn + 1)));
        end
        wait_directed(200);
        batch_within((index == 0 ? miss_bound() : 0) + ring_batch_bound(4, 5),
                     $sformatf("ring wrap, round %0d, NAK into message %0d", round, index));
      end

      // retire everything of the round
      for (int slice = 0; slice < 4; slice++) begin
        push_ack(0, owner[slice], model.get(owner[slice]).snd_nxt);
        foreach (others[slice][way]) push_ack(0, others[slice][way], model.get(others[slice][way]).snd_nxt);
      end
      wait_directed(500);
      run_cycles(100);
    end
    dma.logging = 0;
    dma.accesses.delete();
  endtask

  // Rewinds of many QPs run while the replays of a parked QP stream into every slice, and the parked QP's own
  // transmit events spill two ring words as they are replayed.
  task automatic case_rewind_under_replay();
    qpn_t spilled [4][4];
    qpn_t parked [4];
    qp_state qp;
    $display("[%0d] rewinds beside a stream of replays", cycle);
    for (int message = 0; message < 10; message++) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int index = 0; index < 4; index++) begin
          spilled[slice][index] = in_slice(slice, 1710 + 4 * index + slice);
          push_tx(spilled[slice][index], 1);
        end
      end
    end
    wait_directed(1000);
    run_cycles(200);

    // park twelve events of a new QP, then ACK into the ring of every spilling QP around its release
    for (int round = 0; round < 3; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        parked[slice] = in_slice(slice, 1730 + 4 * round + slice);
        dma.hold(cm_ctx_addr(parked[slice]));
        dma.hold(cm_bnd_addr(parked[slice]));
      end
      for (int message = 0; message < 12; message++) begin
        for (int slice = 0; slice < 4; slice++) push_tx(parked[slice], 1);
      end
      wait_directed(1000);
      run_cycles(60);
      for (int index = 0; index < 4; index++) begin
        for (int slice = 0; slice < 4; slice++) begin
          qp = model.get(spilled[slice][index]);
          push_ack(0, spilled[slice][index], qp.messages[1].start_psn);
        end
        run_cycles(4 + 6 * round);
        if (index == 1) dma.release_all();
      end
      wait_directed(500);
      run_cycles(300);

      // NAK into the oldest message of every QP involved, each in its ring
      for (int slice = 0; slice < 4; slice++) begin
        push_ack(1, parked[slice], model.get(parked[slice]).snd_una);
        foreach (spilled[slice][index]) push_ack(1, spilled[slice][index], model.get(spilled[slice][index]).snd_una);
      end
      wait_directed(500);
      batch_within(ring_batch_bound(20, 2), $sformatf("rewinds beside replays, round %0d", round));
      for (int slice = 0; slice < 4; slice++) push_ack(0, parked[slice], model.get(parked[slice]).snd_nxt);
    end
    drain(5000);
  endtask

  // Ten QPs of slice 0 each have a ring word and two cached messages, and an ACK of each reaches msg_start while
  // the ring words are held at the port. The ACK empties the ring without a read, so a NAK at snd_una hits slot 0
  // within 11 cycles.
  task automatic case_emptied_rings();
    qpn_t owner;
    qpn_t waiting [10];
    int order [10] = '{6, 7, 8, 9, 0, 1, 2, 3, 4, 5};
    int worst;
    $display("[%0d] ten rings of a slice emptied by ACKs with the ring words held", cycle);
    owner = in_slice(0, 1750);
    for (int message = 0; message < 6; message++) push_tx(owner, 1);
    wait_directed(500);
    run_cycles(150);
    for (int message = 0; message < 6; message++) begin
      for (int index = 0; index < 10; index++) begin
        waiting[index] = in_slice(0, 1760 + index);
        push_tx(waiting[index], 1);
      end
    end
    wait_directed(1000);
    run_cycles(200);

    // ACK the four cached messages of each QP with its two spilled ones still outstanding
    foreach (waiting[index]) begin
      dma.hold(cm_spill_addr(waiting[index], 3'd0));
      dma.hold(cm_spill_addr(waiting[index], 3'd1));
    end
    foreach (waiting[index]) begin
      push_ack(0, waiting[index], model.get(waiting[index]).messages[4].start_psn);
      wait_directed(200);
      run_cycles(12);
    end
    run_cycles(100);
    dma.release_all();
    run_cycles(120);

    // NAK into the oldest message of each QP, the listed ones first
    worst = 0;
    foreach (order[index]) begin
      max_nak_latency = 0;
      push_ack(1, waiting[order[index]], model.get(waiting[order[index]]).snd_una);
      wait_directed(200);
      run_cycles(16);
      if (model.expected_count != 0 || max_nak_latency > 11) begin
        fail($sformatf("NAK at snd_una of QP %0d after its ring was emptied: %0d requests missing, latency %0d cycles",
                       waiting[order[index]], model.expected_count, max_nak_latency));
      end
      if (max_nak_latency > worst) worst = max_nak_latency;
    end
    $display("[%0d] emptied rings: worst NAK latency %0d cycles", cycle, worst);
    drain(5000);
  endtask

  // ACK of the first message and NAK of the fifth while the fifth sits in the spill collector
  task automatic case_collector_nak();
    qpn_t qpn;
    qp_state qp;
    $display("[%0d] ACK the first and NAK the fifth of five messages", cycle);
    for (int slice = 0; slice < 4; slice++) begin
      qpn = same_set(slice, 80, 0);
      for (int message = 0; message < 5; message++) push_tx(qpn, 2);
      wait_directed(500);
      run_cycles(100);
      qp = model.get(qpn);
      push_ack(0, qpn, qp.messages[1].start_psn);
      run_cycles(2 * slice);
      push_ack(1, qpn, qp.messages[4].start_psn + 1);
      wait_directed(500);
      run_cycles(300);
      push_ack(0, qpn, model.get(qpn).snd_nxt);
      wait_directed(500);
    end
    run_cycles(200);
  endtask

  // ACK into the ring, then an ACK of everything, and new messages that must not find an old boundary
  task automatic case_ack_past_cached();
    qpn_t qpn;
    qp_state qp;
    longint mark;
    $display("[%0d] cumulative ACK past the cached four", cycle);
    dma.logging = 1;
    for (int slice = 0; slice < 4; slice++) begin
      qpn = same_set(slice, 84, 0);
      for (int message = 0; message < 5; message++) push_tx(qpn, 2);
      wait_directed(500);
      run_cycles(100);
      qp = model.get(qpn);
      push_ack(0, qpn, qp.messages[1].start_psn);
      run_cycles(2 + 4 * slice);
      push_ack(0, qpn, qp.snd_nxt);
      wait_directed(500);
      run_cycles(300);

      // send new messages, which must not find an old boundary
      push_tx(qpn, 2);
      push_tx(qpn, 3);
      wait_directed(500);
      run_cycles(100);
      qp = model.get(qpn);
      push_ack(1, qpn, qp.messages[1].start_psn + 1);
      wait_directed(500);
      run_cycles(100);
      push_ack(0, qpn, model.get(qpn).snd_nxt);
      wait_directed(500);
      run_cycles(200);

      // evict the QP and read back its context
      mark = cycle;
      for (int way = 1; way <= 4; way++) push_tx(same_set(slice, 84, way), 1);
      wait_directed(500);
      run_cycles(300);
      check_idle_context(qpn, mark);
    end
    dma.logging = 0;
    dma.accesses.delete();
  endtask

  // A QP with two ring words is evicted while its ring words are held at the port, then NAKed into each
  // outstanding message in turn and evicted again idle.
  task automatic case_held_ring_evict();
    qpn_t qpn;
    qp_state qp;
    longint mark;
    int remaining;
    $display("[%0d] evictions of a QP whose ring words are held", cycle);
    dma.logging = 1;
    qpn = same_set(1, 88, 0);
    for (int message = 0; message < 9; message++) push_tx(qpn, 1);
    wait_directed(500);
    run_cycles(150);

    // hold the ring words while an ACK into the ring and four QPs of the set arrive
    dma.hold(cm_spill_addr(qpn, 0));
    dma.hold(cm_spill_addr(qpn, 1));
    qp = model.get(qpn);
    push_ack(0, qpn, qp.messages[1].start_psn);
    wait_directed(500);
    run_cycles(50);
    for (int way = 1; way <= 4; way++) push_tx(same_set(1, 88, way), 1);
    wait_directed(500);
    run_cycles(300);
    dma.release_all();
    run_cycles(300);

    // walk the outstanding messages with a NAK and an ACK each
    qp = model.get(qpn);
    push_ack(0, qpn, qp.messages[2].start_psn);
    wait_directed(500);
    run_cycles(200);
    remaining = model.outstanding(qpn);
    for (int message = 0; message < remaining; message++) begin
      push_ack(1, qpn, model.get(qpn).messages[0].start_psn);
      wait_directed(200);
      run_cycles(150);
      push_ack(0, qpn, model.get(qpn).messages[0].end_psn + 1'b1);
      wait_directed(200);
      run_cycles(150);
    end
    wait_directed(500);
    run_cycles(200);

    // evict it and read back the context
    mark = cycle;
    for (int way = 5; way <= 8; way++) push_tx(same_set(1, 88, way), 1);
    wait_directed(500);
    run_cycles(300);
    check_idle_context(qpn, mark);
    dma.logging = 0;
    dma.accesses.delete();
  endtask

  // many QPs spilling at one transmit event per cycle
  task automatic case_spill_traffic(bit cold);
    qpn_t qpns [100];
    qp_state qp;
    int next;
    longint limit;
    longint seen;
    longint start_cycle;
    longint start_count;
    longint start_acks;
    longint start_stalls;
    longint start_ack_stalls;
    longint start_writes;
    longint start_reads;
    longint end_cycle;
    longint end_count;
    longint end_acks;
    longint window;
    longint rate;
    longint ack_rate;
    $display("[%0d] 100 QPs with 16 messages each at one TX and one ACK per cycle, %s", cycle,
             cold ? "measured from the end of the first round" : "measured once every QP is cached");
    foreach (qpns[index]) qpns[index] = in_slice(index % 4, 1100 + index);

    // Cache every QP with its first message before the measured rounds, unless the fills are to fall inside them.
    if (!cold) begin
      foreach (qpns[index]) push_tx(qpns[index], 1);
      wait_directed(2000);
      run_cycles(300);
    end
    for (int message = cold ? 0 : 1; message < 16; message++) begin
      foreach (qpns[index]) push_tx(qpns[index], 1);
    end

    // Offer an ACK of each QP in turn in every cycle. Each repeats the QP's snd_una and changes nothing, so the
    // messages stay outstanding and spill. The rates are measured to the last transmit event, from the end of the
    // first round, whose QPs miss, or from the first transmit event once every QP is cached.
    next = 0;
    limit = cycle + 12000;
    seen = tx_accepted;
    start_count = tx_accepted + (cold ? 100 : 1);
    start_cycle = -1;
    end_cycle = -1;
    while ((directed_tx.size() > 0 || tx_valid) && cycle < limit) begin
      if (directed_ack.size() < 2) begin
        push_ack(0, qpns[next], model.get(qpns[next]).snd_una);
        next = (next + 1) % 100;
      end
      @(posedge clk);
      if (start_cycle < 0 && tx_accepted >= start_count) begin
        start_cycle = cycle;
        start_count = tx_accepted;
        start_acks = ack_accepted;
        start_stalls = tx_stall_cycles;
        start_ack_stalls = ack_stall_cycles;
        start_writes = dma.writes;
        start_reads = dma.reads;
      end
      if (tx_accepted != seen) begin
        seen = tx_accepted;
        end_cycle = cycle;
        end_count = tx_accepted;
        end_acks = ack_accepted;
      end
    end
    wait_directed(500);
    if (start_cycle < 0 || end_cycle <= start_cycle) begin
      fail("spill traffic: the transmit events after the first round were not taken");
      drain(10000);
      return;
    end
    window = end_cycle - start_cycle;
    rate = (end_count - start_count) * 1000 / window;
    ack_rate = (end_acks - start_acks) * 1000 / window;
    $display("[%0d] spill traffic: %0d TX and %0d ACK in %0d cycles, %0d TX and %0d ACK per 1000 cycles", cycle,
             end_count - start_count, end_acks - start_acks, window, rate, ack_rate);
    $display("[%0d] spill traffic: tx_ready low for %0d and ack_ready for %0d cycles, %0d context memory writes and %0d reads",
             cycle, tx_stall_cycles - start_stalls, ack_stall_cycles - start_ack_stalls, dma.writes - start_writes,
             dma.reads - start_reads);
    if (rate < 1000) fail($sformatf("spill traffic ran at %0d TX per 1000 cycles", rate));
    if (ack_rate < 1000) fail($sformatf("spill traffic ran at %0d ACK per 1000 cycles", ack_rate));
    run_cycles(300);

    // send NAKs into cached and spilled messages
    for (int index = 0; index < 8; index++) begin
      qp = model.get(qpns[index]);
      push_ack(1, qpns[index], qp.messages[index % 2 == 0 ? 2 : 11].start_psn);
    end
    wait_directed(500);
    run_cycles(500);
    drain(10000);
  endtask

  task automatic test_spill();
    qpn_t qpn;
    qp_state qp;
    psn_t starts [$];
    psn_t ends [$];

    // run the directed cases with timers far away
    set_timeout(400);
    case_ring_evict();
    case_ring_wrap_evict();
    case_rewind_under_replay();
    case_emptied_rings();
    case_collector_nak();
    case_ack_past_cached();
    case_held_ring_evict();
    drain(5000);
    case_spill_traffic(0);
    set_timeout(64);

    // one QP with many messages outstanding
    $display("[%0d] twenty outstanding messages", cycle);
    for (int index = 0; index < 4; index++) begin
      qpn = in_slice(index, 900 + index);
      for (int message = 0; message < 20; message++) push_tx(qpn, 1 + message % 4);
    end
    wait_directed(1000);
    run_cycles(300);
    for (int index = 0; index < 4; index++) begin
      qpn = in_slice(index, 900 + index);
      qp = model.get(qpn);
      starts.delete();
      ends.delete();
      foreach (qp.messages[message]) begin
        starts.push_back(qp.messages[message].start_psn);
        ends.push_back(qp.messages[message].end_psn);
      end

      // partial ACK, NAKs into cached messages, an ACK past the cached four, NAKs into spilled ones
      push_ack(0, qpn, starts[1] + 1);
      push_ack(1, qpn, starts[3]);
      push_ack(1, qpn, ends[3]);
      push_ack(0, qpn, ends[7] + 1);
      push_ack(1, qpn, starts[9]);
      push_ack(1, qpn, ends[15]);
      wait_directed(500);
      run_cycles(300);
      for (int message = 0; message < 6; message++) push_tx(qpn, 2);
      wait_directed(500);
      run_cycles(100);
      push_ack(1, qpn, starts[18] + 1);
      push_ack(0, qpn, ends[19]);
      push_ack(1, qpn, model.get(qpn).snd_nxt - 3);
      wait_directed(500);
      run_cycles(300);
    end
    drain(5000);

    // spill traffic over many QPs
    $display("[%0d] random spill traffic", cycle);
    random_profile(48, 24'h00_5000);
    max_outstanding = 24;
    max_length = 6;
    ack_offer_pct = 60;
    tx_offer_pct = 70;
    nak_pct = 20;
    partial_pct = 30;

    // Hold ACKs back so that each QP builds up enough messages to spill.
    lag_cycles = 300;
    run_cycles(2500);
    drain(10000);
    apb_expect(REG_STATUS, 32'h1, 0);
  endtask

  // The spill run's traffic with the first round's fills inside the measured rounds
  task automatic test_spill_cold();
    set_timeout(400);
    case_spill_traffic(1);
    drain(10000);
  endtask

  task automatic test_backpressure();
    qpn_t qpn;
    qpn_t missing;
    qp_state qp;
    longint stalls;
    set_tick_div(3);
    set_timeout(16);
    set_retry_max(3);

    // timers expire in every slice while rtx_ready is low
    $display("[%0d] rtx_ready low while timers expire", cycle);
    rtx_hold_low = 1;
    for (int index = 0; index < 64; index++) push_tx(in_slice(index % 4, 200 + index), 2);
    wait_directed(1000);
    run_cycles(1500);
    rtx_hold_low = 0;
    rtx_ready_pct = 60;
    run_cycles(1000);
    rtx_ready_pct = 100;
    drain(6000);

    // a missing QP floods the miss queue while memory is slow
    $display("[%0d] missing hot QP against slow memory", cycle);
    set_tick_div(15);
    set_timeout(200);
    missing = in_slice(1, 444);
    for (int index = 0; index < 12; index++) push_tx(in_slice(index % 4, 600 + index), 2);
    wait_directed(1000);
    run_cycles(300);
    for (int index = 0; index < 12; index++) begin
      qpn = in_slice(index % 4, 600 + index);
      push_ack(0, qpn, model.get(qpn).snd_nxt);
    end
    wait_directed(1000);
    run_cycles(100);
    dma.latency = 400;
    run_cycles(30);
    for (int message = 0; message < 4; message++) push_tx(missing, 2);
    wait_directed(200);
    run_cycles(lag_cycles);
    stalls = ack_stall_cycles;
    qp = model.get(missing);
    for (int step = 0; step < 600; step++) push_ack(1, missing, qp.snd_nxt);
    wait_directed(5000);
    stalls = ack_stall_cycles - stalls;
    $display("[%0d] ack_ready was low for %0d cycles", cycle, stalls);
    dma.latency = 24;

    // send a transmit event right behind the NAKs, which must take effect first
    push_tx(missing, 3);
    wait_directed(1000);
    run_cycles(200);
    push_ack(1, missing, model.get(missing).snd_una + 1);
    wait_directed(500);
    run_cycles(500);

    case_mshr_depth();
    case_victims_without_credits();

    // random traffic with a random sink
    random_profile(128, 24'h00_7000);
    rtx_ready_pct = 30;
    ack_offer_pct = 80;
    tx_offer_pct = 80;
    nak_pct = 30;
    run_cycles(2000);
    rtx_ready_pct = 100;
    drain(8000);
  endtask

  // A slice has eight MSHRs. Eight misses of one slice are all read while their responses are held, and once the
  // sixth one's fill is answered and replayed, its MSHR takes a ninth miss while the other seven still wait.
  task automatic case_mshr_depth();
    qpn_t cold [8];
    qpn_t late;
    longint mark;
    $display("[%0d] eight misses of one slice held, then a ninth", cycle);
    dma.logging = 1;
    mark = cycle;
    foreach (cold[index]) begin
      cold[index] = in_slice(2, 700 + 5 * index);
      dma.hold(cm_ctx_addr(cold[index]));
      dma.hold(cm_bnd_addr(cold[index]));
      push_tx(cold[index], 1);
    end
    wait_directed(200);
    run_cycles(100);
    foreach (cold[index]) begin
      if (first_access(cm_ctx_addr(cold[index]), ACCESS_READ, mark) < 0) begin
        fail($sformatf("miss %0d of slice 2 (QP %0d) not read while seven others wait", index, cold[index]));
      end
    end

    // answer the sixth, then miss again
    dma.held.delete(cm_ctx_addr(cold[5]));
    dma.held.delete(cm_bnd_addr(cold[5]));
    run_cycles(150);
    late = in_slice(2, 742);
    push_tx(late, 1);
    wait_directed(200);
    run_cycles(100);
    if (first_access(cm_ctx_addr(late), ACCESS_READ, mark) < 0) begin
      fail($sformatf("ninth miss of slice 2 (QP %0d) not read with one MSHR free", late));
    end
    dma.release_all();
    dma.logging = 0;
    dma.accesses.delete();
    run_cycles(200);
    foreach (cold[index]) push_ack(0, cold[index], model.get(cold[index]).snd_nxt);
    push_ack(0, late, model.get(late).snd_nxt);
    wait_directed(500);
    run_cycles(100);
  endtask

  // A fill evicts an armed QP while every request credit is out, so both evict records wait in the victim queue.
  // The QP is then fetched back, and NAKs into its messages check the boundary line that was written.
  task automatic case_victims_without_credits();
    qpn_t ways [4];
    qpn_t newcomer;
    qpn_t cold [3];
    qp_state qp;
    $display("[%0d] eviction of an armed QP with no request credit", cycle);
    foreach (ways[index]) begin
      ways[index] = same_set(1, 20, index);
      push_tx(ways[index], 2);
      push_tx(ways[index], 3);
    end
    wait_directed(500);
    run_cycles(200);

    // eight line reads take every credit for 300 cycles
    dma.credit_delay = 300;
    newcomer = same_set(1, 20, 4);
    push_tx(newcomer, 1);
    foreach (cold[index]) begin
      cold[index] = in_slice(index == 1 ? 3 : index, 730 + index);
      push_tx(cold[index], 1);
    end
    wait_directed(500);
    run_cycles(100);
    dma.credit_delay = 1;
    run_cycles(400);

    // every message of the evicted QP
    foreach (ways[index]) begin
      qp = model.get(ways[index]);
      foreach (qp.messages[message]) push_ack(1, ways[index], qp.messages[message].end_psn);
    end
    wait_directed(500);
    run_cycles(300);
    foreach (ways[index]) push_ack(0, ways[index], model.get(ways[index]).snd_nxt);
    push_ack(0, newcomer, model.get(newcomer).snd_nxt);
    foreach (cold[index]) push_ack(0, cold[index], model.get(cold[index]).snd_nxt);
    wait_directed(500);
    run_cycles(100);
  endtask

  task automatic test_evict_armed();
    qpn_t newcomer;
    longint mark;
    longint response_cycle;
    longint write_cycle;
    longint worst_gap;
    int overflow_writes;
    set_retry_max(1);
    dma.logging = 1;

    // an armed QP is evicted and its last packet is lost
    $display("[%0d] evicted armed QPs", cycle);
    for (int way = 0; way < 4; way++) push_tx(same_set(1, 9, way), 2);
    wait_directed(200);
    run_cycles(100);
    newcomer = same_set(1, 9, 4);
    push_tx(newcomer, 1);
    wait_directed(200);
    run_cycles(2000);

    // more evicted armed QPs than the table holds
    $display("[%0d] table overflow", cycle);
    mark = cycle;
    for (int set = 0; set < 40; set++) begin
      for (int way = 0; way < 6; way++) push_tx(same_set(set % 4, 60 + set, way), 1);
    end
    wait_directed(3000);

    // An evicted QP's timeout passes the table sweep, the overflow ring, ingress and a fill, for which no pass
    // time is specified, so it gets more than a slice's sweep pass.
    model.late_window_cycles = 8000;

    // keep evicting armed QPs while the first entries expire
    $display("[%0d] evictions while table entries expire", cycle);
    for (int set = 0; set < 24; set++) begin
      for (int way = 0; way < 6; way++) push_tx(same_set(set % 4, 100 + set, way), 1);
      run_cycles(60);
    end
    wait_directed(3000);
    run_cycles(3000);

    // check that fills never waited for the table
    worst_gap = 0;
    for (int set = 0; set < 24; set++) begin
      response_cycle = first_access(cm_ctx_addr(same_set(set % 4, 100 + set, 4)), ACCESS_RESPONSE, mark);
      write_cycle = first_access(cm_ctx_addr(same_set(set % 4, 100 + set, 0)), ACCESS_WRITE, mark);
      if (response_cycle < 0 || write_cycle < 0) begin
        fail($sformatf("set %0d of slice %0d: fill response at %0d, victim write-back at %0d", 100 + set, set % 4,
                       response_cycle, write_cycle));
      end else if (write_cycle - response_cycle > worst_gap) begin
        worst_gap = write_cycle - response_cycle;
      end
    end
    overflow_writes = 0;
    foreach (dma.accesses[index]) begin
      if (dma.accesses[index].kind == ACCESS_WRITE && dma.accesses[index].addr[31:28] == 4'b0001) overflow_writes++;
    end
    $display("[%0d] overflow ring: %0d entries written, victim written back at most %0d cycles after its fill response",
             cycle, overflow_writes, worst_gap);
    if (overflow_writes == 0) fail("no evicted armed QP reached the overflow ring");
    if (worst_gap > 200) fail($sformatf("a fill waited %0d cycles to evict its armed victim", worst_gap));
    dma.logging = 0;
    dma.accesses.delete();
    drain(20000);
  endtask

  // STATUS.spill_overflow must stay clear while no QP has more than 36 messages outstanding
  task automatic expect_no_drop(string where);
    logic [31:0] status;
    apb_read(REG_STATUS, status);
    if (status[3]) begin
      fail($sformatf("%s: STATUS.spill_overflow set, so a boundary was dropped with at most 36 messages outstanding",
                     where));
      apb_write(REG_STATUS_CLR, 32'h8);
    end
  endtask

  // A NAK into a spilled message of QP X while a refill of X is open emits a rewind record, which waits in the
  // top behind a rewind of QP Y whose ring read is held. Meanwhile the refill comes back and X spills 25 new
  // boundaries, the last of them to the ring index that was spill_head when the NAK was applied. The request
  // must still name the NAK's own message.
  task automatic test_nak_spill_wrap();
    qpn_t owner [2];
    qpn_t blocker;
    qpn_t qpn;
    message_t sent [$];
    qp_state qp;
    set_timeout(2000);
    run_cycles(400);
    $display("[%0d] NAK into a spilled message while the ring wraps", cycle);
    owner[0] = in_slice(0, 1940);
    owner[1] = in_slice(1, 1941);
    blocker = in_slice(0, 1942);
    qpn = in_slice(1, 1943);

    // let another QP take each slice's extension, so that Y and X spill
    for (int message = 0; message < 6; message++) begin
      foreach (owner[index]) push_tx(owner[index], 1);
    end
    wait_directed(500);
    run_cycles(150);
    for (int message = 0; message < 8; message++) push_tx(blocker, 1);
    for (int message = 0; message < 12; message++) push_tx(qpn, 1);
    wait_directed(500);
    run_cycles(300);
    qp = model.get(qpn);
    foreach (qp.messages[index]) sent.push_back(qp.messages[index]);

    // hold the rewind engine on a ring read of Y
    dma.hold(cm_spill_addr(blocker, 3'd0));
    push_ack(1, blocker, model.get(blocker).messages[5].start_psn);
    wait_directed(200);
    run_cycles(100);

    // open a refill of X with its ring reads held, then NAK the ninth message, which is spilled
    dma.hold(cm_spill_addr(qpn, 3'd0));
    dma.hold(cm_spill_addr(qpn, 3'd1));
    push_ack(0, qpn, sent[6].start_psn);
    wait_directed(200);
    run_cycles(60);
    push_ack(1, qpn, sent[8].start_psn);
    wait_directed(200);
    run_cycles(60);

    // let the refill return, then spill past the end of the ring
    dma.held.delete(cm_spill_addr(qpn, 3'd0));
    dma.held.delete(cm_spill_addr(qpn, 3'd1));
    run_cycles(400);
    for (int message = 0; message < 25; message++) push_tx(qpn, 1 + message % 3);
    wait_directed(500);
    run_cycles(300);
    if (model.get(qpn).expected.size() == 0) $display("[%0d] the NAK request of X came before Y's rewind", cycle);

    // free the rewind engine
    dma.release_all();
    run_cycles(800);
    if (model.expected_count != 0) fail($sformatf("%0d requests missing after the rewinds", model.expected_count));
    expect_no_drop("NAK into a spilled message while the ring wraps");
    drain(3000);
  endtask

  // A QP with 4 cached and 32 spilled boundaries gets an ACK of its oldest message and, one cycle later, a new
  // message, which makes 36 outstanding again.
  task automatic case_full_ring_ack();
    qpn_t owner;
    qpn_t qpn;
    $display("[%0d] ACK of the oldest of 36 messages, then a new message", cycle);
    owner = in_slice(2, 1900);
    qpn = in_slice(2, 1901);
    for (int message = 0; message < 6; message++) push_tx(owner, 1);
    wait_directed(500);
    run_cycles(150);
    for (int message = 0; message < 36; message++) push_tx(qpn, 1);
    wait_directed(1000);
    run_cycles(200);
    expect_no_drop("36 messages outstanding");
    push_ack(0, qpn, model.get(qpn).messages[1].start_psn);
    @(posedge clk);
    push_tx(qpn, 1);
    wait_directed(500);
    run_cycles(400);
    expect_no_drop("ACK of the oldest of 36 messages, then a new one");
    push_ack(1, qpn, model.get(qpn).messages[35].start_psn);
    wait_directed(500);
    run_cycles(600);
    if (model.expected_count != 0) fail($sformatf("%0d requests missing after a NAK into the newest message",
                                                  model.expected_count));
    push_ack(0, qpn, model.get(qpn).snd_nxt);
    push_ack(0, owner, model.get(owner).snd_nxt);
    wait_directed(500);
    run_cycles(200);
  endtask

  // One QP against slow context memory, in rounds of six messages, an ACK of all but the newest and a full ACK.
  // The next round starts as soon as the ACKs are offered, so at most twelve messages are outstanding.
  task automatic case_slow_rounds();
    qpn_t qpn;
    int latency;
    int jitter;
    $display("[%0d] rounds of six messages against context memory latency 300 to 600", cycle);
    latency = dma.latency;
    jitter = dma.jitter;
    dma.latency = 300;
    dma.jitter = 300;
    qpn = in_slice(1, 1910);
    for (int round = 0; round < 40; round++) begin
      for (int message = 0; message < 6; message++) push_tx(qpn, 1);
      wait_directed(2000);
      push_ack(0, qpn, model.get(qpn).messages[5].start_psn);
      push_ack(0, qpn, model.get(qpn).snd_nxt);
    end
    wait_directed(500);
    run_cycles(1500);
    expect_no_drop("40 rounds of six messages");
    dma.latency = latency;
    dma.jitter = jitter;
  endtask

  // Twenty QPs over the four slices with 16 messages outstanding each, then in every cycle a new message and an
  // ACK of the oldest one of a QP, the QPs in turn, so that each QP keeps 16 or 17 outstanding.
  task automatic case_steady_acks();
    qpn_t qpns [20];
    int latency;
    int jitter;
    qp_state qp;
    $display("[%0d] 20 QPs with 16 messages each, then one message and one ACK per cycle", cycle);
    latency = dma.latency;
    jitter = dma.jitter;
    dma.latency = 20;
    dma.jitter = 20;
    foreach (qpns[index]) qpns[index] = in_slice(index % 4, 1920 + index);
    for (int message = 0; message < 16; message++) begin
      foreach (qpns[index]) push_tx(qpns[index], 1);
    end
    wait_directed(8000);
    run_cycles(300);

    // offer one pair per cycle, each computed from the model when it is queued
    for (int turn = 0; turn < 1500; turn++) begin
      qp = model.get(qpns[turn % 20]);
      push_ack(0, qp.qpn, qp.messages[0].end_psn + 1'b1);
      push_tx(qp.qpn, 1);
      @(posedge clk);
      while (directed_ack.size() > 1 || directed_tx.size() > 1) @(posedge clk);
    end
    wait_directed(500);
    run_cycles(500);
    expect_no_drop("20 QPs with 16 or 17 messages outstanding");
    dma.latency = latency;
    dma.jitter = jitter;
  endtask

  task automatic test_spill_acked();
    string variant;
    set_timeout(2000);
    run_cycles(400);
    if (!$value$plusargs("variant=%s", variant)) variant = "all";
    if (variant == "all" || variant == "a") begin
      case_steady_acks();
      drain(5000);
    end
    if (variant == "all" || variant == "b") begin
      case_slow_rounds();
      drain(5000);
    end
    if (variant == "all" || variant == "c") begin
      case_full_ring_ack();
      drain(5000);
    end
  endtask

  // overflow ring traffic seen at the context memory port
  longint overflow_writes = 0;
  longint overflow_reads = 0;

  always @(posedge clk) begin
    if (rst_n && cm_req_valid && cm_req_addr[31:28] == 4'b0001) begin
      if (cm_req_write) overflow_writes++;
      else overflow_reads++;
    end
  end

  // More evicted armed QPs than the table and its 4,096-entry overflow ring hold. Each QP is armed by one transmit
  // event and gets exactly one request, an error at RETRY_MAX 0. The QPs use 16 sets of each slice, so that almost
  // every fill evicts an armed QP. Installs stall while the ring is full, and the ring must drain again.
  task automatic test_armed_ring_full();
    longint last_progress;
    longint last_requests;
    longint last_tx;
    bit overdue;
    bit stuck;
    int latency;
    set_retry_max(0);
    set_timeout(800);
    run_cycles(400);

    // Ring entries come back one read at a time, so a short memory latency keeps the drain short.
    latency = dma.latency;
    dma.latency = 4;

    // An entry of the overflow ring may wait long for its turn, so only the progress check below bounds it.
    model.late_window_cycles = 1000000;
    $display("[%0d] 4,480 QPs armed by one message each, in 16 sets per slice, TIMEOUT 800 ticks", cycle);
    for (int way = 0; way < 70; way++) begin
      for (int set = 0; set < 16; set++) begin
        for (int slice = 0; slice < 4; slice++) push_tx(same_set(slice, 8 * set, way), 1);
      end
    end

    // Every QP must get its request. No bound is given for an entry of the overflow ring, but once every armed
    // QP's deadline and a sweep pass are over, the table can hold only expired entries, so requests or accepted
    // events must keep coming from then on.
    last_progress = cycle;
    last_requests = model.request_count;
    last_tx = tx_accepted;
    stuck = 0;
    while ((directed_tx.size() > 0 || tx_valid || model.armed_set.size() > 0) && !stuck) begin
      longint latest;
      run_cycles(500);
      latest = 0;
      foreach (model.armed_set[qpn]) begin
        if (model.qps[qpn].arm_tick + model.qps[qpn].timeout_max > latest) begin
          latest = model.qps[qpn].arm_tick + model.qps[qpn].timeout_max;
        end
      end
      overdue = model.tick > latest + (SWEEP_PASS_CYCLES + 64) / (tick_div + 1);
      if (model.request_count != last_requests || tx_accepted != last_tx || !overdue) last_progress = cycle;
      last_requests = model.request_count;
      last_tx = tx_accepted;
      if (cycle % 2000 < 500) begin
        $display("[%0d] %0d events sent, %0d waiting, %0d requests, %0d QPs armed, overflow ring %0d written %0d read",
                 cycle, tx_accepted, directed_tx.size(), model.request_count, model.armed_set.size(),
                 overflow_writes, overflow_reads);
      end
      if (cycle - last_progress > 2000) begin
        fail($sformatf("no request and no accepted event for %0d cycles after every deadline, with %0d QPs armed and %0d events waiting (ack_ready %b tx_ready %b, overflow ring %0d written %0d read)",
                       cycle - last_progress, model.armed_set.size(), directed_tx.size(), ack_ready, tx_ready,
                       overflow_writes, overflow_reads));
        stuck = 1;
      end
    end
    if (!stuck) $display("[%0d] every QP got its request: %0d errors, overflow ring %0d written %0d read", cycle,
                         model.error_request_count, overflow_writes, overflow_reads);
    if (overflow_writes < 4000) fail($sformatf("only %0d evicted armed QPs reached the overflow ring", overflow_writes));
    dma.latency = latency;
  endtask

  // QP Q of slice 0 is evicted while armed, so that its table entry expires into an EV_TIMEOUT at a known tick.
  // Before that, eight held fills take every MSHR of the slice and eight more transmit events fill its transmit
  // FIFO. A transmit event of Q then waits in the top, and a NAK of QP P follows it, so the NAK waits for that
  // transmit event. The EV_TIMEOUT of Q comes behind the NAK. Once the fills are answered, all three must be
  // applied and the ports must take events again.
  task automatic test_timeout_tx_order();
    qpn_t target;
    qpn_t ways [3];
    qpn_t newcomers [4];
    qpn_t nak_qpn;
    qpn_t probe;
    qpn_t cold [8];
    longint expiry_tick;
    longint mark;
    int waited;
    bit stuck;
    set_timeout(200);
    run_cycles(400);
    dma.logging = 1;
    mark = cycle;
    target = same_set(0, 40, 0);
    foreach (ways[index]) ways[index] = same_set(0, 40, index + 1);
    foreach (newcomers[index]) newcomers[index] = same_set(0, 40, index + 4);
    nak_qpn = same_set(0, 41, 0);
    probe = same_set(0, 50, 0);
    foreach (cold[index]) cold[index] = same_set(0, 42 + index, 0);
    $display("[%0d] EV_TIMEOUT of a QP behind a NAK that waits for the QP's transmit event", cycle);

    // arm the four ways of a set at different ticks, then evict all of them
    push_tx(target, 2);
    wait_directed(200);
    run_cycles(100);
    foreach (ways[index]) begin
      push_tx(ways[index], 1);
      wait_directed(200);
      run_cycles(100);
    end
    foreach (newcomers[index]) push_tx(newcomers[index], 1);
    wait_directed(200);
    run_cycles(200);
    if (first_access(cm_ctx_addr(target), ACCESS_WRITE, mark) < 0) fail($sformatf("QP Q (%0d) was not evicted", target));
    foreach (newcomers[index]) push_ack(0, newcomers[index], model.get(newcomers[index]).snd_nxt);
    wait_directed(200);
    dma.logging = 0;
    dma.accesses.delete();

    // keep every other timer away
    set_timeout(2000);
    run_cycles(400);
    push_tx(nak_qpn, 3);
    wait_directed(200);
    run_cycles(100);

    // take every MSHR of the slice with held fills, then fill its transmit FIFO
    foreach (cold[index]) begin
      dma.hold(cm_ctx_addr(cold[index]));
      dma.hold(cm_bnd_addr(cold[index]));
      push_tx(cold[index], 1);
    end
    wait_directed(200);
    run_cycles(100);
    foreach (cold[index]) push_tx(cold[index], 1);
    wait_directed(200);
    run_cycles(30);

    // a transmit event of Q, then a NAK of P that waits for it
    push_tx(target, 1);
    wait_directed(200);
    run_cycles(30);
    push_ack(1, nak_qpn, model.get(nak_qpn).snd_una + 1'b1);
    wait_directed(200);

    // wait for Q's table entry to expire, then answer the fills
    expiry_tick = model.get(target).arm_tick + 200 + 8;
    while (model.tick < expiry_tick) run_cycles(16);
    run_cycles(100);
    $display("[%0d] releasing the held fills", cycle);
    dma.release_all();

    // every event taken must be applied, and the ports must take events again
    waited = 0;
    while ((model.expected_count != 0 || model.get(target).timeouts == 0) && waited < 1500) begin
      run_cycles(50);
      waited += 50;
    end
    stuck = model.expected_count != 0 || model.get(target).timeouts == 0;
    if (stuck) begin
      fail($sformatf("%0d cycles after the fills were answered, P's NAK request %s and Q's timeout request %s",
                     waited, model.expected_count != 0 ? "is missing" : "came",
                     model.get(target).timeouts == 0 ? "is missing" : "came"));
    end
    push_tx(probe, 2);
    wait_directed(200);
    run_cycles(lag_cycles + 2);
    push_ack(1, probe, model.get(probe).snd_una + 1'b1);
    wait_directed(200);
    run_cycles(400);
    if (model.get(probe).expected.size() != 0) fail("a NAK taken after the fills were answered got no request");

    // A stopped slice would only run the drain into its limit.
    if (!stuck) drain(3000);
  endtask

  // Slice 0 is stopped by held fills on every MSHR, one of them of QP B with sixteen parked transmit events, and a
  // transmit event waits in its FIFO. Four ACKs of other QPs take window entries behind it. QP A, whose QPN differs
  // from B's only in bit 11, has one message of three PSNs outstanding. While B's fill is answered and its events
  // are replayed, A gets ACKs of its first, second and third PSN and then one after its snd_nxt in consecutive
  // cycles. B's snd_nxt lies after all of them. The last ACK must not act, so a timeout of A is a request while
  // its timer is off.
  task automatic test_window_bound();
    qpn_t early;
    qpn_t late;
    qpn_t sender;
    qpn_t filler [4];
    qpn_t cold [7];
    psn_t acked;
    early = in_slice(0, 60);
    late = early | qpn_t'(24'h800);
    sender = in_slice(0, 61);
    foreach (filler[index]) filler[index] = in_slice(0, 62 + index);
    foreach (cold[index]) cold[index] = in_slice(0, 70 + index);
    $display("[%0d] ACKs of QP %h into the window while QP %h is replayed", cycle, late, early);
    set_up_qp(late, 24'h00_0100);
    set_up_qp(early, 24'h00_2000);

    // cache the QPs of the case
    push_tx(sender, 1);
    push_tx(late, 1);
    foreach (filler[index]) push_tx(filler[index], 1);
    wait_directed(500);
    run_cycles(150);
    push_ack(0, sender, model.get(sender).snd_nxt);
    push_ack(0, late, model.get(late).snd_nxt);
    foreach (filler[index]) push_ack(0, filler[index], model.get(filler[index]).snd_nxt);
    wait_directed(500);
    run_cycles(60);

    // Park sixteen transmit events of B behind its held fill. Each one follows a transmit event of a filler QP,
    // because a transmit event right behind one of its own QP waits at the FIFO head once four are parked.
    dma.hold(cm_ctx_addr(early));
    dma.hold(cm_bnd_addr(early));
    for (int message = 0; message < 16; message++) begin
      push_tx(early, 1);
      push_tx(filler[message % 4], 1);
    end
    wait_directed(500);
    run_cycles(40);

    // acknowledge the fillers' messages
    foreach (filler[index]) push_ack(0, filler[index], model.get(filler[index]).snd_nxt);
    wait_directed(100);
    run_cycles(20);

    // arm A, then take the other seven MSHRs
    push_tx(late, 3);
    wait_directed(100);
    run_cycles(20);
    foreach (cold[index]) begin
      dma.hold(cm_ctx_addr(cold[index]));
      dma.hold(cm_bnd_addr(cold[index]));
      push_tx(cold[index], 1);
    end
    wait_directed(500);
    run_cycles(40);

    // one transmit event waits, and four ACKs take entries behind it
    push_tx(sender, 1);
    wait_directed(100);
    run_cycles(8);
    foreach (filler[index]) push_ack(0, filler[index], model.get(filler[index]).snd_una);
    wait_directed(100);
    run_cycles(8);

    // Answer B's fill and offer A's ACKs while B's events are replayed. The ACKs reach the window during the
    // replays when they are offered 11 to 41 cycles after the hold is lifted, so they are offered after 26.
    dma.held.delete(cm_ctx_addr(early));
    dma.held.delete(cm_bnd_addr(early));
    run_cycles(26);
    acked = model.get(late).snd_nxt;
    for (int step = -2; step <= 1; step++) push_ack(0, late, acked + psn_t'(step));
    wait_directed(100);
    run_cycles(100);

    // let the slice go and acknowledge the rest
    dma.release_all();
    run_cycles(300);
    push_ack(0, early, model.get(early).snd_nxt);
    push_ack(0, sender, model.get(sender).snd_nxt);
    foreach (cold[index]) push_ack(0, cold[index], model.get(cold[index]).snd_nxt);
    wait_directed(500);
    if (model.get(late).snd_una != acked || model.get(late).armed) fail("reference model did not take A's ACK of its snd_nxt");

    // wait past A's deadline
    run_cycles(2500);
    drain(3000);
  endtask

  // QP Q of slice 0 has 4 cached and 32 spilled boundaries while another QP holds the slice's boundary extension.
  // An ACK of everything waits in the window while transmit events of that other QP issue, and a transmit event of
  // Q follows it. The ACK empties the ring, so that spill_head advances by 32 to index 32, and the new message
  // takes slot 0. Seven more messages fill the slots and spill to ring indices 32 to 35, which is word 8 of the ring.
  task automatic test_full_ring_clear();
    qpn_t owner;
    qpn_t qpn;
    qp_state qp;
    logic [127:0] word;
    logic [31:0] want;
    logic [31:0] got;
    psn_t acked;
    set_timeout(2000);
    run_cycles(400);
    owner = in_slice(0, 80);
    qpn = in_slice(0, 81);
    $display("[%0d] ACK of 36 messages taken by a transmit event of QP %0d", cycle, qpn);
    for (int message = 0; message < 6; message++) push_tx(owner, 1);
    wait_directed(500);
    run_cycles(150);
    for (int message = 0; message < 36; message++) push_tx(qpn, 1);
    wait_directed(1000);
    run_cycles(200);
    expect_no_drop("36 messages outstanding");

    // acknowledge everything behind one transmit event of the owner and ahead of Q's next message
    acked = model.get(qpn).snd_nxt;
    for (int message = 0; message < 3; message++) push_tx(owner, 1);
    push_tx(qpn, 1);
    @(posedge clk);
    push_ack(0, qpn, acked);
    wait_directed(200);
    run_cycles(100);
    qp = model.get(qpn);
    if (qp.snd_una != acked || qp.messages.size() != 1) fail("reference model did not take the ACK before the message");

    // fill the slots and spill one ring word
    for (int message = 0; message < 7; message++) push_tx(qpn, 1);
    wait_directed(200);
    run_cycles(200);
    expect_no_drop("ACK of 36 messages, then eight new ones");
    // The slots hold the newest messages, so the word holds the four oldest, lane 0 whole and the rest as steps.
    word = dma.read_word(cm_spill_addr(qpn, 4'd8));
    got = word[31:0];
    for (int lane = 0; lane < 4; lane++) begin
      if (lane > 0) begin
        got[31:24] = word[64 + 24 * (lane - 1) +: 8];
        got[23:0] = got[23:0] + 24'(word[48 + 24 * (lane - 1) +: 16]) + 1'b1;
      end
      want = {qp.messages[lane].wqe, qp.messages[lane].end_psn};
      if (got != want) begin
        fail($sformatf("ring index %0d of QP %0d holds %h, expected the boundary %h of the message spilled there",
                       32 + lane, qpn, got, want));
      end
    end
    push_ack(0, qpn, model.get(qpn).snd_nxt);
    push_ack(0, owner, model.get(owner).snd_nxt);
    wait_directed(500);
    drain(3000);
  endtask

  // Timers and the retry limit after rst_n follow the configuration written before it. The lost messages of one QP
  // per slice must time out no earlier than the configured window, and the QP of the directed NAKs must give its
  // error request at the configured limit.
  task automatic case_config_after_reset();
    qpn_t lost [4];
    int timeouts_before [4];
    qpn_t qpn;
    int tx_pct;
    int lost_before;
    int limit;
    int waited;
    bit pending;
    $display("[%0d] configuration after rst_n: TICK_DIV %0d, TIMEOUT %0d, RETRY_MAX %0d", cycle, tick_div,
             model.timeout_ticks, model.retry_max);

    // send messages that are never acknowledged
    tx_pct = tx_offer_pct;
    lost_before = lost_pct;
    tx_offer_pct = 0;
    lost_pct = 100;
    qpn = 24'h00_B200;
    foreach (lost[slice]) begin
      lost[slice] = in_slice(slice, 1600 + slice);
      timeouts_before[slice] = model.get(lost[slice]).timeouts;
      push_tx(lost[slice], 2);
    end
    push_tx(qpn, 3);
    wait_directed(500);
    lost_pct = lost_before;
    tx_offer_pct = tx_pct;
    run_cycles(60);

    // NAK the first message one time more than the retry limit allows
    for (int step = 0; step <= model.retry_max; step++) push_ack(1, qpn, model.get(qpn).snd_una);
    wait_directed(500);
    waited = 0;
    while (model.get(qpn).expected.size() != 0 && waited < 400) begin
      run_cycles(20);
      waited += 20;
    end
    if (!model.get(qpn).failed) fail($sformatf("QP %0d gave no error after %0d NAKs", qpn, model.retry_max + 1));
    if (model.get(qpn).expected.size() != 0) begin
      fail($sformatf("%0d requests of QP %0d missing after the NAKs", model.get(qpn).expected.size(), qpn));
    end

    // wait for the timeouts of the lost messages
    // Each QP is counted by its timeout requests, because random ACKs answer a timed-out QP and re-arm it by an event.
    limit = (model.timeout_ticks + 2) * (tick_div + 1) + SWEEP_PASS_CYCLES + 200;
    waited = 0;
    do begin
      run_cycles(64);
      waited += 64;
      pending = 0;
      foreach (lost[slice]) pending |= model.get(lost[slice]).timeouts == timeouts_before[slice];
    end while (pending && waited < limit);
    if (pending) fail($sformatf("lost messages gave no timeout in %0d cycles", limit));
    $display("[%0d] lost messages timed out within %0d cycles", cycle, waited);
    foreach (lost[slice]) push_ack(0, lost[slice], model.get(lost[slice]).snd_nxt);
    wait_directed(500);
  endtask

  // core reset alone, with both ports offering when it ends
  task automatic core_reset(psn_t start_psn);
    ack_offer_pct = 100;
    tx_offer_pct = 100;
    rst_n = 0;
    software_restart(start_psn);

    // The restart leaves nothing to acknowledge, so offer repeated ACKs to keep both ports busy.
    filler_acks = 1;
    run_cycles(20);
    if (!(ack_valid && tx_valid)) fail("no event offered when rst_n is released");
    #0.4;
    rst_n = 1;
    @(posedge clk);
    filler_acks = 0;
    ack_offer_pct = 80;
    tx_offer_pct = 80;
  endtask

  // One message past the 4 cached boundaries and the 64 in ring and extension is dropped and sets STATUS.spill_overflow.
  task automatic case_spill_overflow(qpn_t qpn, logic [31:0] status_before);
    int ack_pct;
    $display("[%0d] QP %0d with 69 messages outstanding", cycle, qpn);

    // keep random ACKs away, because they would name this QP's messages too
    ack_pct = ack_offer_pct;
    ack_offer_pct = 0;
    wait_directed(500);
    for (int message = 0; message < 68; message++) push_tx(qpn, 1);
    wait_directed(1000);
    run_cycles(100);
    apb_expect(REG_STATUS, status_before, 0);
    push_tx(qpn, 1);
    wait_directed(500);
    run_cycles(100);
    apb_expect(REG_STATUS, status_before | 32'h8, 0);
    push_ack(0, qpn, model.get(qpn).snd_nxt);
    wait_directed(500);
    run_cycles(100);
    ack_offer_pct = ack_pct;
  endtask

  // trst_n in mid-run aborts MBIST and clears every segment-insertion bit
  task automatic case_mbist_trst();
    logic [63:0] captured;
    logic [31:0] status;
    bit [4:0] done;
    bit [22:0] fails;
    bit out;
    $display("[%0d] trst_n in mid-run of MBIST", cycle);
    mbist_start(5'b11111, 5'b11111, 24'h00_5000);
    while (cycle < update_cycle + 400) @(posedge clk);
    @(negedge tck);
    #3;
    trst_n = 0;
    update_cycle = cycle;
    mbist_quiet = 0;
    quiet_until = cycle + 128;
    repeat (2) @(posedge tck);
    #5;
    trst_n = 1;
    wait_ready(3000);
    bus_paused = 0;
    if (cycle - update_cycle > 600) fail($sformatf("ports opened %0d cycles after trst_n in mid-run", cycle - update_cycle));
    run_cycles(40);
    apb_read(REG_STATUS, status);
    if (status[1:0] !== 2'b01) fail($sformatf("STATUS %h after trst_n aborted MBIST", status));

    // the TAP holds IDCODE and every segment is closed
    jtag_step(0, 0, out);
    jtag_scan(0, 32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n in mid-run read %h", captured[31:0]));
    jtag_scan(1, 4, {60'h0, IR_SEGSEL}, captured);
    segment_scan(5'b00000, 5'b00000, 5'b00000, done, fails);
    if (sib_captured != '0) fail($sformatf("segment-insertion bits %b after trst_n", sib_captured));
    jtag_reset();
  endtask

  task automatic test_resets();
    bit out;
    int completed;
    bit [22:0] fails;
    longint cycles;
    logic [63:0] captured;
    qpn_t qpn;
    qp_state qp;

    // Set a configuration that the timer windows and the retry limit tell apart from the reset values, whichever
    // of them a reset would bring back.
    set_tick_div(23);
    set_timeout(80);
    set_retry_max(3);
    random_profile(256, 24'h00_8000);
    ack_offer_pct = 80;
    tx_offer_pct = 80;
    nak_pct = 5;
    partial_pct = 10;
    run_cycles(800);

    // set both sticky bits, which rst_n keeps and presetn clears
    push_raw({2'b10, 14'h0000, 24'h00_0100, 24'h00_0000});
    wait_directed(500);
    run_cycles(40);
    apb_expect(REG_STATUS, 32'h5, 0);
    case_spill_overflow(24'h00_B000, 32'h5);

    // reset with reads outstanding and credit pulses in flight
    $display("[%0d] rst_n alone with reads outstanding and credits in flight", cycle);
    dma.wire_delay = 4;
    dma.credit_delay = 6;
    dma.restart_delay = 0;
    dma.stale_cycles = 8;
    dma.latency = 120;
    cold_base = 24'h30_0000;
    cold_span = 4096;
    cold_pct = 30;
    run_cycles(200);
    for (int waited = 0; waited < 200 && dma.credit_wire.size() == 0; waited++) @(posedge clk);
    $display("[%0d] %0d reads outstanding, %0d credits in the wire", cycle, dma.pending.size(),
             dma.credit_wire.size());
    if (dma.pending.size() == 0) fail("no read outstanding when rst_n is asserted");
    dma.latency = 24;
    dma.credit_delay = 300;
    @(negedge clk);
    #0.3;
    core_reset(24'h00_1000);
    wait_ready(1000);
    $display("[%0d] core ready again, %0d stale responses sent, %0d credits ignored", cycle, dma.stale_sent,
             dma.ignored_credits);
    run_cycles(400);
    apb_expect(REG_STATUS, 32'hD, 0);

    // check that STATUS_CLR keeps spill_overflow clear until the next drop
    apb_write(REG_STATUS_CLR, 32'h8);
    run_cycles(100);
    apb_expect(REG_STATUS, 32'h5, 0);
    dma.credit_delay = 6;
    run_cycles(500);
    case_config_after_reset();

    // reset again in the cycle the handshake ends, with no stale responses
    $display("[%0d] rst_n again as the restart handshake ends", cycle);
    dma.stale_cycles = 0;
    for (int waited = 0; waited < 200 && dma.credit_wire.size() == 0; waited++) @(posedge clk);
    cold_pct = 0;
    @(negedge clk);
    #0.3;
    core_reset(24'h00_2000);
    @(negedge cm_restart_req);
    #0.1;
    core_reset(24'h00_3000);
    wait_ready(1000);
    $display("[%0d] core ready again", cycle);
    run_cycles(800);

    // DMA acknowledges the restart long after rst_n ends
    $display("[%0d] rst_n with the restart acknowledged late", cycle);
    dma.restart_delay = 200;
    @(negedge clk);
    #0.3;
    core_reset(24'h00_5000);
    wait_ready(1000);
    dma.restart_delay = 0;
    run_cycles(500);

    // rst_n while DMA still holds the acknowledge of the restart that just ended
    $display("[%0d] rst_n while the last acknowledge is still high", cycle);
    dma.ack_drop_delay = 60;
    @(negedge clk);
    #0.3;
    core_reset(24'h00_6000);
    @(negedge cm_restart_req);
    #0.1;
    core_reset(24'h00_7000);
    wait_ready(1000);
    dma.ack_drop_delay = 0;
    $display("[%0d] core ready again", cycle);
    run_cycles(500);

    // go back to the reset values but for TIMEOUT, so that the APB reset changes only TIMEOUT
    model.early_slack_ticks = 4;
    set_tick_div(15);
    set_retry_max(7);
    set_timeout(48);
    run_cycles(500);

    // APB reset alone, TIMEOUT falls back to 64
    $display("[%0d] presetn alone in mid-traffic", cycle);
    model.timeout_ticks_previous = 64;
    model.timeout_changed_cycle = cycle;
    run_cycles(400);
    @(negedge pclk);
    presetn = 0;
    repeat (3) @(posedge pclk);
    if (apb_pready !== 1'b0) fail("apb_pready high while presetn is low");
    @(negedge pclk);
    presetn = 1;

    // offer a read of ID from the release on, and check that apb_pready rises at the third pclk edge
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = REG_ID;
    completed = 0;
    for (int edge_index = 1; edge_index <= 4; edge_index++) begin
      @(posedge pclk);
      if (apb_penable && apb_pready && completed == 0) begin
        completed = edge_index;
        if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0) begin
          fail($sformatf("APB read offered during the presetn release gave %h pslverr %b", apb_prdata, apb_pslverr));
        end
      end
      #0.1;
      if (edge_index <= 3 && apb_pready !== (edge_index == 3)) begin
        fail($sformatf("apb_pready %b after pclk edge %0d of the presetn release", apb_pready, edge_index));
      end
      if (edge_index == 1) begin
        @(negedge pclk);
        apb_penable = 1;
      end
    end
    if (completed != 4) fail($sformatf("APB read offered during the presetn release ended at pclk edge %0d, not 4",
                                       completed));
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    model.timeout_ticks_previous = 48;
    model.timeout_ticks = 64;
    model.timeout_changed_cycle = cycle;
    apb_expect(REG_ID, ID_VALUE, 0);
    apb_expect(REG_TIMEOUT, 32'd64, 0);
    apb_expect(REG_STATUS, 32'h1, 0);
    run_cycles(700);

    // Test mode bypasses the reset synchronizers, so apb_pready rises at the first pclk edge after presetn.
    model.early_slack_ticks = 2;
    $display("[%0d] presetn and rst_n with test_mode at 1", cycle);
    ack_offer_pct = 0;
    tx_offer_pct = 0;
    wait_directed(500);
    test_mode = 1;
    @(negedge pclk);
    presetn = 0;
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    @(posedge pclk);
    #0.1;
    if (apb_pready !== 1'b1) fail("apb_pready low after the first pclk edge of a presetn release in test mode");
    @(negedge clk);
    #0.3;
    core_reset(24'h00_7800);
    run_cycles(10);
    test_mode = 0;
    wait_ready(1000);
    apb_expect(REG_TIMEOUT, 32'd64, 0);
    run_cycles(500);

    // TAP reset alone
    $display("[%0d] trst_n alone in mid-traffic", cycle);
    @(negedge tck);
    #3;
    trst_n = 0;
    repeat (2) @(posedge tck);
    #5;
    trst_n = 1;
    jtag_step(0, 0, out);
    jtag_scan(0, 32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after trst_n read %h", captured[31:0]));
    jtag_scan(1, 4, {60'h0, IR_BYPASS}, captured);
    jtag_scan(0, 9, 64'h0AB, captured);
    if (captured[8:0] !== 9'h156) fail($sformatf("BYPASS returned %h, expected 0 and then the bits shifted in", captured[8:0]));
    run_cycles(500);

    // start MBIST while fills are pending and events parked
    $display("[%0d] MBIST in mid-traffic with fills pending", cycle);
    dma.latency = 300;
    cold_pct = 30;
    run_cycles(300);
    $display("[%0d] %0d reads outstanding as the MBIST sequence begins", cycle, dma.pending.size());
    dma.latency = 24;
    run_mbist(fails, cycles, 0, 24'h00_4000);
    if (fails != '0) fail($sformatf("MBIST fail bits %b", fails));
    cold_pct = 0;

    // check that every QP starts from the context software set up
    $display("[%0d] QPs set up again after MBIST, %0d requests checked so far", cycle, model.request_count);
    ack_offer_pct = 0;
    tx_offer_pct = 0;
    wait_directed(500);
    run_cycles(lag_cycles);
    for (int index = 0; index < 16; index++) push_tx(pool[index * 16], 3);
    wait_directed(500);
    run_cycles(200);
    for (int index = 0; index < 16; index++) begin
      qpn = pool[index * 16];
      qp = model.get(qpn);
      push_ack(1, qpn, qp.messages[qp.messages.size() - 1].start_psn + 1);
    end
    wait_directed(500);
    run_cycles(200);
    if (model.expected_count != 0) fail($sformatf("%0d NAK requests missing after MBIST", model.expected_count));
    ack_offer_pct = 80;
    tx_offer_pct = 80;
    run_cycles(700);
    case_mbist_trst();
    run_cycles(700);
    drain(8000);
  endtask

  // Two ACKs of one QP wait in the window behind transmit events of its slice. The first acknowledges everything
  // and the second names a PSN after snd_nxt, so only the first may act. A timeout of the QP in the next 5,000
  // cycles is a request while its timer is off.
  task automatic test_ack_merge_late();
    qpn_t qpn;
    qpn_t cold [12];
    longint accepted;
    longint first_taken;
    set_timeout(200);

    // arm only once the model no longer allows the old TIMEOUT
    run_cycles(400);
    qpn = in_slice(2, 40);
    set_up_qp(qpn, 24'h24_5FE5);
    push_tx(qpn, 4);
    wait_directed(500);
    run_cycles(200);
    $display("[%0d] QP %0d at snd_una %h snd_nxt %h, armed", cycle, qpn, model.get(qpn).snd_una,
             model.get(qpn).snd_nxt);

    // hold the slice's MSHRs for a long memory round trip
    dma.latency = 400;
    foreach (cold[index]) begin
      cold[index] = in_slice(2, 500 + index);
      push_tx(cold[index], 1);
    end
    wait_directed(500);
    run_cycles(10);

    // acknowledge everything, then a PSN of the next message in the next cycle
    accepted = ack_accepted;
    push_ack(0, qpn, 24'h24_5FE9);
    push_ack(0, qpn, 24'h24_5FEA);
    while (ack_accepted == accepted) @(posedge clk);
    first_taken = ack_taken_cycle;
    wait_directed(100);
    if (ack_taken_cycle != first_taken + 1) begin
      fail($sformatf("ACKs of QP %0d taken at cycles %0d and %0d, not in consecutive cycles", qpn, first_taken,
                     ack_taken_cycle));
    end
    $display("[%0d] ACKs 245fe9 and 245fea of QP %0d taken at cycles %0d and %0d", cycle, qpn, first_taken,
             ack_taken_cycle);
    dma.latency = 24;

    // answer the slice's other QPs once their fills are back
    run_cycles(1000);
    foreach (cold[index]) push_ack(0, cold[index], model.get(cold[index]).snd_nxt);
    wait_directed(500);

    // wait past the deadline of the first message
    run_cycles(4000);
    $display("[%0d] QP %0d idle for 5,000 cycles after its ACKs", cycle, qpn);
    push_tx(qpn, 3);
    wait_directed(500);
    run_cycles(300);
    if (model.get(qpn).snd_una != 24'h24_5FE9) fail("reference model lost the first ACK");
    drain(6000);
  endtask

  // one QP that misses once, then takes an ACK and a transmit event in every cycle
  task automatic test_hot_qp_miss();
    qpn_t hot;
    longint start_cycle;
    longint ack_start;
    longint tx_start;
    longint ack_rate;
    longint tx_rate;
    logic [31:0] status;
    set_timeout(3000);

    // arm only once the model no longer allows the old TIMEOUT
    run_cycles(400);
    hot = in_slice(1, 77);
    set_up_qp(hot, 24'h9D_3D00);
    $display("[%0d] QP %0d, not cached, at one ACK and one TX per cycle", cycle, hot);
    pool.delete();
    pool.push_back(hot);
    lag_cycles = 12;
    max_outstanding = 30;
    max_length = 1;
    filler_acks = 1;
    ack_offer_pct = 100;
    tx_offer_pct = 100;
    run_cycles(1000);

    // measure after the warm-up
    start_cycle = cycle;
    ack_start = ack_accepted;
    tx_start = tx_accepted;
    run_cycles(2000);
    ack_rate = (ack_accepted - ack_start) * 1000 / (cycle - start_cycle);
    tx_rate = (tx_accepted - tx_start) * 1000 / (cycle - start_cycle);
    $display("[%0d] hot QP after a miss: %0d ACK and %0d TX in %0d cycles, %0d and %0d per 1000 cycles, %0d outstanding",
             cycle, ack_accepted - ack_start, tx_accepted - tx_start, cycle - start_cycle, ack_rate, tx_rate,
             model.outstanding(hot));
    if (ack_rate < 1000) fail($sformatf("hot QP after a miss took %0d ACK per 1000 cycles", ack_rate));
    if (tx_rate < 1000) fail($sformatf("hot QP after a miss took %0d TX per 1000 cycles", tx_rate));

    // check that no boundary was dropped with at most 30 messages outstanding
    stop_traffic();
    wait_directed(500);
    run_cycles(200);
    apb_read(REG_STATUS, status);
    if (status[3]) fail($sformatf("STATUS %h: spill_overflow set by a QP with at most 30 messages outstanding", status));
    drain(5000);
  endtask

  // NAK latency of a cached boundary while the sweep visits many armed lines
  // The armed lines fill 16 adjacent sets of every slice, so that the sweep meets them back to back.
  task automatic test_nak_latency_sweep();
    qpn_t targets [4];
    qp_state qp;
    psn_t psn;
    int worst [4];
    int limit;
    int waited;
    set_timeout(30000);

    // arm only once the model no longer allows the old TIMEOUT
    run_cycles(400);
    dma.latency = 24;
    rtx_ready_pct = 100;

    // The fills of one set follow each other, so go round the slices and sets.
    for (int way = 0; way < 4; way++) begin
      for (int set = 0; set < 16; set++) begin
        for (int slice = 0; slice < 4; slice++) push_tx(same_set(slice, 20 + set, way), 1);
      end
    end
    foreach (targets[slice]) begin
      targets[slice] = in_slice(slice, 90);
      push_tx(targets[slice], 5);
    end
    wait_directed(3000);
    run_cycles(300);
    foreach (targets[slice]) push_ack(0, targets[slice], model.get(targets[slice]).snd_nxt);
    wait_directed(200);
    run_cycles(100);
    $display("[%0d] %0d armed lines per slice, NAKs into a second message of 5 PSNs", cycle,
             model.armed_set.size() / 4);

    // send two messages per target, then a NAK into the second one 60 to 100 cycles later
    worst = '{0, 0, 0, 0};
    for (int round = 0; round < 40; round++) begin
      foreach (targets[slice]) begin
        push_tx(targets[slice], 5);
        push_tx(targets[slice], 5);
      end
      wait_directed(200);
      run_cycles(60 + $urandom_range(40));
      foreach (targets[slice]) begin
        qp = model.get(targets[slice]);
        psn = qp.messages[1].start_psn + psn_t'($urandom_range(4));
        max_nak_latency = 0;
        push_ack(1, targets[slice], psn);
        wait_directed(100);
        waited = 0;
        while (model.get(targets[slice]).expected.size() > 0 && waited < 60) begin
          run_cycles(1);
          waited++;
        end
        if (model.get(targets[slice]).expected.size() > 0) begin
          fail($sformatf("NAK request for QP %0d missing", targets[slice]));
        end
        if (max_nak_latency > worst[slice]) worst[slice] = max_nak_latency;
        run_cycles($urandom_range(7));
      end
      foreach (targets[slice]) push_ack(0, targets[slice], model.get(targets[slice]).snd_nxt);
      wait_directed(200);
      run_cycles(20);
    end

    // check 9 cycles west and 10 east
    foreach (targets[slice]) begin
      limit = slice % 2 == 0 ? 9 : 10;
      $display("[%0d] slice %0d: worst NAK latency %0d cycles over 40 NAKs, limit %0d", cycle, slice, worst[slice],
               limit);
      if (worst[slice] > limit) begin
        fail($sformatf("NAK to a cached boundary of slice %0d took %0d cycles with only the sweep running, more than %0d",
                       slice, worst[slice], limit));
      end
    end
    drain(5000);
  endtask

  // one MBIST run of one slice, read by a single capture a chosen number of clk cycles after the start
  // The scan that starts the run updates on a falling tck edge and ends on the next rising one, and the capture is
  // the third rising edge of the next scan, so the delay is 112 cycles plus whole tck periods in Run-Test/Idle plus
  // a tck low phase stretched by whole clk periods. Every tck edge then keeps its offset within the clk period.
  task automatic mbist_probe(int slice, int delay, output bit done, output bit [4:0] fails);
    bit [4:0] open;
    bit [4:0] done_bits;
    bit [22:0] fail_bits;
    bit out;
    open = 5'b00001 << (slice + 1);

    // start the controller
    stop_on_update = 1;
    segment_scan(open, open, open, done_bits, fail_bits);
    stop_on_update = 0;
    mbist_quiet = 1;
    software_restart(24'h00_1000);
    core_stopping = 0;

    // wait, then capture and clear the start bit in one scan
    repeat ((delay - 112) / 32) jtag_step(0, 0, out);
    tck_hold_ns = ((delay - 112) % 32) * period_ns;
    release_on_update = 1;
    segment_scan(open, open, 5'b00000, done_bits, fail_bits);
    release_on_update = 0;
    done = done_bits[slice + 1];
    fails = fail_bits[3 + 5 * slice +: 5];
    wait_ready(3000);
    bus_paused = 0;
  endtask

  // The coupling fault of +coupled_macro is found only by the last read of March C-, whose check updates the slice's
  // fail bit as done rises. A capture at any clk cycle after the start that reads done 1 must read that fail bit 1.
  task automatic test_mbist_done_order();
    string target;
    string macro;
    int slice;
    int index;
    int low;
    int high;
    int middle;
    int probes;
    bit low_probed;
    bit high_probed;
    bit done;
    bit [4:0] fails;
    bit [4:0] done_bits;
    bit [22:0] fail_bits;
    logic [63:0] captured;
    if (!$value$plusargs("coupled_macro=%s", target) || target.len() < 10 || target.substr(0, 6) != "u_slice") begin
      fail("+coupled_macro=u_sliceK.MACRO missing");
      return;
    end
    slice = target.substr(7, 7).atoi();
    macro = target.substr(9, target.len() - 1);
    index = macro == "u_ctx_bank0" ? 1 : macro == "u_ctx_bank1" ? 2 : macro == "u_bnd_bank0" ? 3 :
            macro == "u_bnd_bank1" ? 4 : -1;
    if (index < 0) begin
      fail($sformatf("%s is not a 256-word macro of a slice", target));
      return;
    end
    if (period_ns != 1.25) begin
      fail($sformatf("the probe delays need 32 clk periods per tck period, not %.3f ns clk", period_ns));
      return;
    end

    // open the slice's segment alone, which makes each scan 12 bits
    $display("[%0d] MBIST of slice %0d, %s read by one capture per run", cycle, slice, target);
    jtag_reset();
    jtag_scan(1, 4, {60'h0, IR_SEGSEL}, captured);
    segment_scan(5'b00000, 5'b00001 << (slice + 1), 5'b00000, done_bits, fail_bits);

    // search the first capture that reads done 1, taking 2,592 to read 0 and 2,720 to read 1 until probed
    low = 2592;
    high = 2720;
    low_probed = 0;
    high_probed = 0;
    probes = 0;
    while (errors == 0 && (high - low > 1 || !low_probed || !high_probed)) begin
      if (high - low > 1) middle = (low + high) / 2;
      else if (!high_probed) middle = high;
      else middle = low;
      mbist_probe(slice, middle, done, fails);
      probes++;
      $display("[%0d] capture %0d cycles after the start: done %b fail %b", cycle, middle, done, fails);
      if (done && !fails[index]) begin
        fail($sformatf("MBIST done read 1 at the TAP %0d cycles after the start with the fail bit of %s still 0",
                       middle, target));
      end
      if (done && middle <= 2592) fail($sformatf("MBIST done read %0d cycles after the start", middle));
      if (!done && middle >= 2720) fail($sformatf("MBIST done still 0 at the TAP %0d cycles after the start", middle));
      if (done) begin
        high = middle;
        high_probed = 1;
      end else begin
        low = middle;
        low_probed = 1;
      end
    end
    $display("[%0d] done first read %0d cycles after the start, %0d runs", cycle, high, probes);
    jtag_reset();
  endtask

  // Reserved-kind events taken 0 to 6 cycles before presetn falls must not set STATUS.bad_event after it.
  task automatic test_presetn_bad_event();
    longint sent;
    longint taken;
    int lead;
    int hold;
    int set_count;
    logic [31:0] status;
    set_count = 0;
    for (int trial = 0; trial < 21; trial++) begin
      lead = trial % 7;
      hold = 20 + $urandom_range(100);

      // take the event at a random point of the handshake loop, then assert presetn
      run_cycles($urandom_range(63));
      sent = bad_events_sent;
      push_raw({2'b10, 14'h0000, in_slice(trial % 4, 300 + trial), 24'h00_0000});
      while (bad_events_sent == sent) @(posedge clk);
      taken = ack_taken_cycle;
      while (cycle < taken + lead) @(posedge clk);
      @(negedge clk);
      #($urandom_range(500) / 1000.0);
      presetn = 0;
      repeat (hold) @(posedge pclk);
      @(negedge pclk);
      presetn = 1;

      // read STATUS well after the release
      run_cycles(400);
      apb_read(REG_STATUS, status);
      if (status !== 32'h1) begin
        set_count++;
        fail($sformatf("STATUS %h after presetn of %0d pclk cycles, the reserved event taken %0d cycles before it",
                       status, hold, lead));
      end
    end
    $display("[%0d] %0d of 21 presetn cases left a sticky bit set", cycle, set_count);
  endtask

  // count pclk edges for the phase of the configuration handshake
  longint pclk_edges = 0;

  always @(posedge pclk) pclk_edges++;

  // While presetn is held, the clk copy of the configuration is either the set taken last or the reset values,
  // depending on the phase of the handshake. TICK_DIV 3 with TIMEOUT 256 and the reset values 15 and 64 both
  // give a timeout 1,024 cycles after the timer is armed, so only a set mixed from the two (4,096 or 256 cycles)
  // is out of the window. The hold starts at each of the six pclk edges of one handshake round.
  task automatic test_presetn_config_hold();
    qpn_t qpn;
    longint released;
    longint since;
    longint sent_cycle;
    longint elapsed;
    int late_limit;
    model.rule = "RCC interface, APB registers: the configuration reaches the clk domain as one set and each operation uses one consistent set, and by Resets a presetn alone leaves traffic with either the set taken last or the reset configuration";
    stop_traffic();
    set_tick_div(3);
    set_timeout(256);
    model.early_slack_ticks = 8;
    late_limit = 65 * 16 + 512 + 40;

    // end a short presetn, so that the handshake starts again from its release
    @(negedge pclk);
    presetn = 0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    released = pclk_edges;

    for (int phase = 0; phase < 6; phase++) begin
      qpn = in_slice(phase % 4, 1700 + phase);

      // program the set again once apb_pready is up, and hold presetn from the chosen edge of the round
      repeat (4) @(posedge pclk);
      apb_write(REG_TICK_DIV, 3);
      apb_write(REG_TIMEOUT, 256);
      while (pclk_edges - released < 24 || (pclk_edges - released) % 6 != phase) @(posedge pclk);
      since = pclk_edges - released;
      @(negedge pclk);
      presetn = 0;
      run_cycles(100);

      // arm a timer while presetn is low and time its request
      watched_qpn = qpn;
      watched_timeouts.delete();
      push_tx(qpn, 2);
      wait_directed(200);
      sent_cycle = model.get(qpn).messages[0].tx_cycle;
      while (watched_timeouts.size() == 0 && cycle - sent_cycle < late_limit) @(posedge clk);
      if (watched_timeouts.size() == 0) begin
        fail($sformatf("no timeout of QP %0d within %0d cycles of its transmit event, presetn held from pclk edge %0d after the last release",
                       qpn, late_limit, since));
      end else begin
        elapsed = watched_timeouts[0] - sent_cycle;
        $display("[%0d] presetn from pclk edge %0d: timeout %0d cycles after the transmit event", cycle, since, elapsed);
        if (elapsed < 62 * 16) begin
          fail($sformatf("timeout of QP %0d only %0d cycles after its transmit event, presetn held from pclk edge %0d after the last release",
                         qpn, elapsed, since));
        end
      end
      watched_qpn = '1;

      // retire the message and end the hold
      push_ack(0, qpn, model.get(qpn).snd_nxt);
      wait_directed(200);
      run_cycles(40);
      @(negedge pclk);
      presetn = 1;
      released = pclk_edges;
    end

    // keep the model on the reset values that the registers now hold
    run_cycles(40);
    apb_expect(REG_TICK_DIV, 32'd15, 0);
    apb_expect(REG_TIMEOUT, 32'd64, 0);
    set_tick_div(15);
    set_timeout(64);
    model.early_slack_ticks = 2;
    drain(4000);
    model.rule = "";
  endtask

  // Requirement 2 near 95% hits: 1,000 hot QPs, 12,000 cold ones, both ports offered in every cycle. The traffic
  // comes from +traffic_seed (1 unless given). Besides the rate over the 8,000 measured cycles, the run prints the
  // fewest events that each port took in any 1,000 consecutive cycles of them.
  task automatic test_workload_95();
    longint ack_marks [$];
    longint tx_marks [$];
    longint ack_worst;
    longint tx_worst;
    longint ack_worst_cycle;
    longint tx_worst_cycle;
    longint start_cycle;
    longint ack_start;
    longint tx_start;
    longint reads_start;
    longint window;
    longint events;
    longint ack_rate;
    longint tx_rate;
    longint hit_permille;
    void'(reseed(1));
    dma.latency = 24;
    dma.jitter = 0;
    rx_valid_pct = 95;
    random_profile(1000, 24'h01_0000);
    cold_base = 24'h40_0000;
    cold_span = 12000;
    max_outstanding = 3;
    max_length = 4;
    filler_acks = 1;

    // bring the hot QPs into the cache
    foreach (pool[index]) begin
      set_up_qp(pool[index], psn_t'(index * 24'h03_1F45));
      push_ack(0, pool[index], model.get(pool[index]).snd_una);
    end
    wait_directed(8000);
    dma.latency = 30;
    dma.jitter = 50;
    cold_pct = 12;
    ack_offer_pct = 100;
    tx_offer_pct = 100;
    run_cycles(3000);

    // measured window
    start_cycle = cycle;
    ack_start = ack_accepted;
    tx_start = tx_accepted;
    reads_start = dma.context_reads;
    for (int block = 0; block < 4; block++) begin
      repeat (2000) begin
        ack_marks.push_back(ack_accepted);
        tx_marks.push_back(tx_accepted);
        @(posedge clk);
      end
      $display("[%0d] workload_95: %0d ACK, %0d TX, %0d context reads", cycle, ack_accepted - ack_start,
               tx_accepted - tx_start, dma.context_reads - reads_start);
    end
    ack_marks.push_back(ack_accepted);
    tx_marks.push_back(tx_accepted);

    // find the worst 1,000 cycles of each port
    ack_worst = 1000;
    tx_worst = 1000;
    ack_worst_cycle = start_cycle;
    tx_worst_cycle = start_cycle;
    for (int first = 0; first + 1000 < ack_marks.size(); first++) begin
      if (ack_marks[first + 1000] - ack_marks[first] < ack_worst) begin
        ack_worst = ack_marks[first + 1000] - ack_marks[first];
        ack_worst_cycle = start_cycle + first;
      end
      if (tx_marks[first + 1000] - tx_marks[first] < tx_worst) begin
        tx_worst = tx_marks[first + 1000] - tx_marks[first];
        tx_worst_cycle = start_cycle + first;
      end
    end
    window = cycle - start_cycle;
    events = (ack_accepted - ack_start) + (tx_accepted - tx_start);
    ack_rate = (ack_accepted - ack_start) * 1000 / window;
    tx_rate = (tx_accepted - tx_start) * 1000 / window;
    hit_permille = 1000 - ((dma.context_reads - reads_start) * 1000 + events / 2) / events;
    $display("[%0d] workload_95: %0d ACK and %0d TX per 1000 cycles at %0d.%0d%% hits over %0d cycles", cycle, ack_rate,
             tx_rate, hit_permille / 10, hit_permille % 10, window);
    $display("[%0d] workload_95: worst 1000 cycles took %0d ACK from cycle %0d and %0d TX from cycle %0d", cycle,
             ack_worst, ack_worst_cycle, tx_worst, tx_worst_cycle);
    if (hit_permille > 950) begin
      fail($sformatf("workload_95 ran at %0d.%0d%% hits, above the 95%% of requirement 2", hit_permille / 10,
                     hit_permille % 10));
    end
    if (ack_rate < 1000) fail($sformatf("workload_95 took %0d ACK per 1000 cycles", ack_rate));
    if (tx_rate < 1000) fail($sformatf("workload_95 took %0d TX per 1000 cycles", tx_rate));
    drain(20000);
  endtask

  task automatic test_apb_credits();
    logic [31:0] rdata;
    logic error;
    qpn_t qpn;
    psn_t psn;
    qp_state qp;
    longint sent_cycle;

    // registers and their reset values
    $display("[%0d] APB registers", cycle);
    apb_expect(REG_ID, ID_VALUE, 0);
    apb_expect(REG_CTRL, 32'h1, 0);
    apb_expect(REG_TIMEOUT, 32'd64, 0);
    apb_expect(REG_RETRY_MAX, 32'd7, 0);
    apb_expect(REG_TICK_DIV, 32'd15, 0);
    apb_expect(REG_STATUS, 32'h1, 0);
    apb_expect(12'h01C, 32'h0, 1);
    apb_expect(12'h020, 32'h0, 1);
    apb_expect(12'h7FC, 32'h0, 1);
    apb_expect(12'hFFC, 32'h0, 1);
    apb_expect(12'h006, 32'h0, 1);
    apb_access(1, 12'h040, 32'hFFFF_FFFF, rdata, error);
    if (error !== 1'b1) fail("write to an unmapped address gave no pslverr");
    apb_write(REG_TIMEOUT, 32'hABCD_0050);
    apb_expect(REG_TIMEOUT, 32'h0000_0050, 0);
    apb_write(REG_RETRY_MAX, 32'hFFFF_FFF5);
    apb_expect(REG_RETRY_MAX, 32'h5, 0);
    apb_write(REG_TICK_DIV, 32'h0001_000F);
    apb_expect(REG_TICK_DIV, 32'hF, 0);
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    apb_expect(REG_CTRL, 32'h1, 0);
    apb_write(REG_TIMEOUT, 64);
    apb_write(REG_RETRY_MAX, 7);
    repeat (40) @(posedge clk);

    // read-only registers ignore writes, STATUS_CLR reads 0, misaligned writes fail and change nothing
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, 0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h1, 0);
    apb_expect(REG_STATUS_CLR, 32'h0, 0);
    apb_access(1, REG_TIMEOUT + 12'h1, 32'h0000_0011, rdata, error);
    if (error !== 1'b1) fail("misaligned write to 009 gave no pslverr");
    apb_access(1, REG_CTRL + 12'h1, 32'h0, rdata, error);
    if (error !== 1'b1) fail("misaligned write to 005 gave no pslverr");
    apb_expect(REG_TIMEOUT, 32'd64, 0);
    apb_expect(REG_CTRL, 32'h1, 0);

    // sticky bad event
    push_raw({2'b10, 14'h0000, 24'h00_0100, 24'h00_0000});
    wait_directed(500);
    run_cycles(40);
    apb_expect(REG_STATUS, 32'h5, 0);
    apb_write(REG_STATUS_CLR, 32'h0);
    apb_expect(REG_STATUS, 32'h5, 0);
    apb_write(REG_STATUS_CLR, 32'h4);
    run_cycles(20);
    apb_expect(REG_STATUS, 32'h1, 0);

    // events of both reserved kinds are dropped, so the NAK that follows still finds its message
    $display("[%0d] reserved event kinds on a QP with messages outstanding", cycle);
    qpn = 24'h00_9300;
    push_tx(qpn, 3);
    push_tx(qpn, 3);
    wait_directed(500);
    run_cycles(100);
    qp = model.get(qpn);
    push_raw({2'b11, 14'h3FFF, qpn, qp.messages[1].start_psn});
    push_raw({2'b10, 14'h0000, qpn, qp.messages[1].start_psn});
    push_ack(1, qpn, qp.messages[0].start_psn + 1);
    wait_directed(500);
    run_cycles(100);
    if (model.expected_count != 0) fail("NAK request missing after events of reserved kinds");
    apb_expect(REG_STATUS, 32'h5, 0);
    apb_write(REG_STATUS_CLR, 32'h4);
    push_ack(0, qpn, model.get(qpn).snd_nxt);
    wait_directed(500);
    run_cycles(40);
    apb_expect(REG_STATUS, 32'h1, 0);

    // check that STATUS_CLR keeps spill_overflow clear until the next drop
    case_spill_overflow(24'h00_9400, 32'h1);
    apb_write(REG_STATUS_CLR, 32'h8);
    run_cycles(100);
    apb_expect(REG_STATUS, 32'h1, 0);

    // retry count held at 15 with RETRY_MAX at 15, so no error request
    $display("[%0d] retry count saturates under RETRY_MAX 15", cycle);
    set_retry_max(15);
    qpn = 24'h00_9200;
    push_tx(qpn, 4);
    wait_directed(500);
    run_cycles(100);
    psn = model.get(qpn).snd_una + psn_t'(1);
    push_ack(1, qpn, psn);
    for (int step = 0; step < 20; step++) push_ack(1, qpn, psn - psn_t'(1));
    push_ack(1, qpn, psn);
    wait_directed(500);
    run_cycles(100);
    if (model.expected_count != 0) fail($sformatf("%0d requests missing with the retry count saturated",
                                                  model.expected_count));
    push_ack(0, qpn, model.get(qpn).snd_nxt);
    wait_directed(500);
    set_retry_max(7);

    // configuration changed under traffic
    $display("[%0d] configuration changes under traffic", cycle);
    random_profile(96, 24'h00_9000);
    ack_offer_pct = 60;
    tx_offer_pct = 60;
    nak_pct = 5;
    lost_pct = 10;
    run_cycles(600);
    set_timeout(40);
    run_cycles(1000);
    model.early_slack_ticks = 4;
    set_tick_div(7);
    run_cycles(1000);
    set_tick_div(15);
    model.early_slack_ticks = 2;
    set_timeout(64);
    drain(8000);

    // sweep switched off holds every timer
    $display("[%0d] sweep disabled", cycle);
    for (int index = 0; index < 8; index++) push_tx(24'h00_9100 + qpn_t'(index), 2);
    wait_directed(200);
    apb_write(REG_CTRL, 32'h0);
    run_cycles(20);
    sweep_quiet = 1;
    foreach (model.armed_set[qpn]) begin
      model.qps[qpn].arm_tick = model.tick + 60;
      model.qps[qpn].floor_tick = model.tick + 60;
    end
    run_cycles(1800);
    sweep_quiet = 0;
    apb_write(REG_CTRL, 32'h1);
    foreach (model.armed_set[qpn]) begin
      model.qps[qpn].arm_tick = model.tick - 70;
      model.qps[qpn].floor_tick = model.tick - 70;
    end
    drain(8000);

    // An idle slice sweeps its lines in at most 512 cycles, so a timeout comes that soon after its deadline.
    $display("[%0d] timeouts of a QP in an idle slice", cycle);
    watched_qpn = 24'h00_9500;
    watched_timeouts.delete();
    push_tx(watched_qpn, 2);
    wait_directed(200);
    sent_cycle = model.get(watched_qpn).messages[0].tx_cycle;
    while (watched_timeouts.size() < 2 && cycle - sent_cycle < 5000) @(posedge clk);
    if (watched_timeouts.size() < 2) begin
      fail($sformatf("%0d timeouts of QP %0d in 5000 cycles", watched_timeouts.size(), watched_qpn));
    end else begin
      $display("[%0d] timeouts %0d and %0d cycles after the transmit event", cycle, watched_timeouts[0] - sent_cycle,
               watched_timeouts[1] - sent_cycle);
      if (watched_timeouts[0] - sent_cycle > 65 * 16 + 512 + 40) fail("first timeout of an idle slice late");
      if (watched_timeouts[1] - watched_timeouts[0] > 65 * 16 + 512 + 40) fail("second timeout of an idle slice late");
      if (watched_timeouts[1] - watched_timeouts[0] < 62 * 16) fail("second timeout of an idle slice early");
    end
    watched_qpn = '1;
    drain(4000);

    // slow request credits and reordered responses
    $display("[%0d] slow credits", cycle);
    dma.credit_delay = 40;
    dma.credit_spread = 60;
    dma.jitter = 30;
    lost_pct = 0;
    random_profile(64, 24'h00_A000);
    cold_base = 24'h20_0000;
    cold_span = 1 << 16;
    cold_pct = 30;
    ack_offer_pct = 70;
    tx_offer_pct = 70;
    run_cycles(2000);
    drain(10000);
    dma.credit_delay = 1;
    dma.credit_spread = 0;
  endtask

  // stopped ports
  // With stall_limit set, the run fails once offered events have not been taken for that many cycles while no
  // request leaves and the context memory port is idle.
  int stall_limit = 0;
  bit stalled = 0;
  longint moved_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n || !(ack_valid || tx_valid) || (ack_valid && ack_ready) || (tx_valid && tx_ready) ||
        (rtx_valid && rtx_ready) || cm_req_valid || cm_rsp_valid) begin
      moved_cycle = cycle;
    end else if (stall_limit > 0 && !stalled && cycle - moved_cycle >= stall_limit) begin
      stalled = 1;
      fail($sformatf("ports stopped: no offered event taken for %0d cycles (ack_ready %b, tx_ready %b), no request out and the context memory port idle since cycle %0d, against RCC interface, Collisions: an install into a set whose four ways are all locked waits until a lock is released while the replays of the set continue, and every accepted event is applied",
                     cycle - moved_cycle, ack_ready, tx_ready, moved_cycle), 1);
    end
  end

  // Reseed the random stream from +traffic_seed or the case's pinned seed, so that a case keeps its traffic
  // whatever the simulator's seed.
  function int reseed(int pinned);
    int seed;
    seed = pinned;
    void'($value$plusargs("traffic_seed=%d", seed));
    void'($urandom(seed));
    $display("[%0d] traffic seed %0d", cycle, seed);
    return seed;
  endfunction

  // random traffic of every event kind on the QPs of one set
  task automatic set_traffic(int slice, int set, int count);
    pool.delete();
    for (int way = 0; way < count; way++) begin
      pool.push_back(same_set(slice, set, way));
      set_up_qp(pool[way], psn_t'($urandom));
    end
    max_outstanding = 32;
    max_length = 4;
    tx_offer_pct = 70;

    // Nearly every QP is evicted in turn, and the timeout of an evicted armed QP passes the table, a fill and an
    // install, for which no time is specified, so only the stall check bounds progress.
    model.late_window_cycles = 1000000;

    // An event offered while its QP is eligible can wait at the port for hundreds of cycles here, so keep events
    // away from a QP for half of TIMEOUT before its deadline, to avoid a race with its timer.
    set_timeout(256);
    model.guard_ticks = 128;
    lag_cycles = 150;
    nak_pct = 10;
    partial_pct = 30;
    lost_pct = 5;
    filler_acks = 0;
    ack_offer_pct = 70;
  endtask

  // print progress of a random run, and stop it at the first failure to keep it short
  task automatic run_blocks(string name, int cycles);
    longint start_cycle;
    start_cycle = cycle;
    while (cycle - start_cycle < cycles && !stalled && errors + model.errors + dma.errors == 0) begin
      run_cycles(1000);
      $display("[%0d] %s: %0d ACK, %0d TX, %0d requests (%0d timeouts, %0d NAK), %0d context memory reads, %0d writes",
               cycle, name, ack_accepted, tx_accepted, model.request_count, model.timeout_count,
               model.nak_request_count, dma.reads, dma.writes);
    end
  endtask

  // Random traffic of every event kind on 6 to 15 QPs of one set of slice 2, at most 32 messages outstanding per
  // QP, so that boundaries spill, refills run, armed QPs are evicted and installs meet ways locked for replay.
  task automatic test_locked_set();
    int count;
    int cycles;
    void'(reseed(16));
    count = 6 + $urandom_range(9);
    cycles = 20000;
    void'($value$plusargs("traffic_cycles=%d", cycles));
    $display("[%0d] random traffic on %0d QPs of one set of slice 2 for %0d cycles", cycle, count, cycles);
    set_traffic(2, 45, count);
    stall_limit = 3000;
    run_blocks("locked_set", cycles);
    if (errors + model.errors == 0) drain(10000);
    stall_limit = 0;
  endtask

  // One to four QPs of one slice, one in each listed set, none cached at the start, take an ACK and a transmit
  // event in every cycle, the transmit events of the QPs in turn, or each to any QP at random with in_turn clear.
  // Messages are one PSN long, every ACK names a PSN sent stream_lag cycles before or earlier, and at most 30
  // messages are outstanding per QP. Both ports are counted over 2,000 cycles after 1,000 of warm-up. With
  // spill_lag set, the first 500 cycles of the warm-up run at that ACK lag, so that the line spills and refills
  // run, and transmit events then pause until every message is acknowledged. With lag_max set, every ACK also
  // leaves 0 to lag_max of its QP's newest messages unacknowledged, and up to the specification's 36 messages may
  // be outstanding. With random_acks set, each ACK goes to a QP drawn at random (see make_random_ack).
  task automatic hot_stream(string name, int sets [$], int stream_lag, int spill_lag, int slice = 1, int lag_max = 0,
                            bit in_turn = 1, bit random_acks = 0);
    psn_t start_psns [4] = '{24'h9D_3D00, 24'h5A_0F00, 24'h31_C700, 24'hE4_6A00};
    qpn_t hot [$];
    int count;
    int outstanding;
    longint start_cycle;
    longint ack_start;
    longint tx_start;
    longint reads_start;
    longint writes_start;
    longint ack_stall_start;
    longint tx_stall_start;
    longint acks;
    longint transmits;
    longint warm_start;
    logic [31:0] status;
    set_timeout(3000);

    // arm only once the model no longer allows the old TIMEOUT
    run_cycles(400);
    count = sets.size();
    pool.delete();
    foreach (sets[index]) begin
      hot.push_back(in_slice(slice, sets[index]));
      set_up_qp(hot[index], start_psns[index]);
      pool.push_back(hot[index]);
    end
    $display("[%0d] %s: %0d QP of slice %0d, not cached, at one ACK and one TX per cycle", cycle, name, count, slice);
    tx_in_turn = in_turn;
    ack_at_random = random_acks;
    max_outstanding = lag_max > 0 ? 36 : 30;
    max_length = 1;
    filler_acks = 1;
    ack_offer_pct = 100;
    tx_offer_pct = 100;
    warm_start = cycle;
    lag_cycles = stream_lag;
    ack_lag_max = lag_max;

    // spill, then acknowledge everything
    if (spill_lag > 0) begin
      lag_cycles = spill_lag;
      run_cycles(500);
      $display("[%0d] %s warm-up: %0d ACK, %0d TX, %0d messages outstanding", cycle, name, ack_accepted, tx_accepted,
               model.outstanding(hot[0]));
      tx_offer_pct = 0;
      while (model.outstanding(hot[0]) != 0 && cycle - warm_start < 800) @(posedge clk);
      tx_offer_pct = 100;
      lag_cycles = stream_lag;
      $display("[%0d] %s warm-up: transmit events paused until %0d messages outstanding", cycle, name,
               model.outstanding(hot[0]));
    end
    run_cycles(int'(warm_start + 1000 - cycle));
    $display("[%0d] %s warm-up: %0d ACK, %0d TX", cycle, name, ack_accepted, tx_accepted);

    // count both ports after the warm-up
    start_cycle = cycle;
    ack_start = ack_accepted;
    tx_start = tx_accepted;
    reads_start = dma.reads;
    writes_start = dma.writes;
    ack_stall_start = ack_stall_cycles;
    tx_stall_start = tx_stall_cycles;
    for (int block = 0; block < 4; block++) begin
      run_cycles(500);
      outstanding = 0;
      foreach (hot[index]) outstanding += model.outstanding(hot[index]);
      $display("[%0d] %s: %0d ACK and %0d TX in %0d cycles, %0d messages outstanding, %0d context memory reads and %0d writes",
               cycle, name, ack_accepted - ack_start, tx_accepted - tx_start, cycle - start_cycle, outstanding,
               dma.reads, dma.writes);
    end
    acks = ack_accepted - ack_start;
    transmits = tx_accepted - tx_start;
    $display("[%0d] %s: %0d ACK and %0d TX in 2000 cycles, ACK port stalled %0d and transmit port %0d cycles in all", cycle,
             name, acks, transmits, ack_stall_cycles, tx_stall_cycles);
    $display("[%0d] %s: in the 2000 cycles %0d context memory reads and %0d writes, ACK port stalled %0d and transmit port %0d cycles",
             cycle, name, dma.reads - reads_start, dma.writes - writes_start, ack_stall_cycles - ack_stall_start,
             tx_stall_cycles - tx_stall_start);

    // Requirement 2 asks for one of each per cycle, so 2,000 of each. The bound lets ten cycles in 2,000 go for
    // one-off stalls, such as a refill or a flush of the hot line, while a stall that recurs every few cycles
    // falls far below it.
    if (acks < 1990 || transmits < 1990) begin
      fail($sformatf("%s took %0d ACK and %0d TX in 2000 cycles, expected at least 1990 each, against requirement 2 and specification, Inputs: a QP that sends an ACK and a transmit event in every cycle keeps to one operation per cycle",
                     name, acks, transmits));
    end

    // check that no boundary was dropped with at most max_outstanding messages outstanding
    stop_traffic();
    tx_in_turn = 0;
    ack_lag_max = 0;
    ack_at_random = 0;
    candidates.delete();
    wait_directed(500);
    run_cycles(200);
    apb_read(REG_STATUS, status);
    if (status[3]) begin
      fail($sformatf("STATUS %h: spill_overflow set by a QP with at most %0d messages outstanding", status,
                     max_outstanding));
    end
    drain(5000);
  endtask

  // a QP alone in its slice
  task automatic test_hot_qp_alone();
    void'(reseed(5));
    hot_stream("hot_qp_alone", '{77}, 12, 20);
  endtask

  // two QPs of one slice
  task automatic test_hot_qp_pair();
    void'(reseed(1));
    hot_stream("hot_qp_pair", '{77, 13}, 4, 0);
  endtask

  // one QP alone in its slice, with ACKs up to 30 messages behind, in each slice in turn
  task automatic test_hot_qp_lag();
    void'(reseed(1));
    for (int slice = 0; slice < 4; slice++) begin
      $display("[%0d] hot_qp_lag: round %0d of 4", cycle, slice + 1);
      hot_stream("hot_qp_lag", '{77}, 1, 0, slice, 30);
    end
  endtask

  // two QPs of one slice, in each slice in turn, with ACKs up to 30 messages of their QP behind
  task automatic test_hot_qp_pair_lag();
    void'(reseed(1));
    for (int slice = 0; slice < 4; slice++) begin
      $display("[%0d] hot_qp_pair_lag: round %0d of 4", cycle, slice + 1);
      hot_stream("hot_qp_pair_lag", '{77, 13}, 1, 0, slice, 30);
    end
  endtask

  // Two QPs of slice 1 whose sets lie in the same bank half, so that both lines share one pair of context and
  // boundary banks, for each listed pair of sets in turn. +hot_sets=A,B runs the pair of sets A and B alone, which
  // may also lie in different halves. The stream and its bound are those of hot_qp_pair, except that each transmit
  // event goes to either QP at random, so that each QP also sends back to back.
  task automatic test_hot_qp_pair_half();
    int first_sets [$] = '{14, 55, 123, 88, 71, 26};
    int second_sets [$] = '{8, 58, 114, 110, 101, 49};
    string text;
    int first_set;
    int second_set;
    void'(reseed(1));
    if ($value$plusargs("hot_sets=%s", text)) begin
      if ($sscanf(text, "%d,%d", first_set, second_set) != 2 || first_set == second_set ||
          first_set < 0 || first_set > 127 || second_set < 0 || second_set > 127) begin
        fail($sformatf("+hot_sets=%s does not name two different sets from 0 to 127", text), 1);
        return;
      end
      first_sets = '{first_set};
      second_sets = '{second_set};
    end
    foreach (first_sets[round]) begin
      $display("[%0d] hot_qp_pair_half: round %0d of %0d, sets %0d and %0d, bank halves %0d and %0d", cycle, round + 1,
               first_sets.size(), first_sets[round], second_sets[round], first_sets[round] / 64,
               second_sets[round] / 64);
      hot_stream("hot_qp_pair_half", '{first_sets[round], second_sets[round]}, 4, 0, 1, 0, 0);
    end
  endtask

  // Hot QPs of slice 1 whose sets all lie in one bank half, three in each listed group, with an ACK and a transmit
  // event in every cycle, each to a QP drawn at random. Three hot lines hold write buffer entries of the half, and
  // the next operation of any of them must still find room, because its write merges into its line's entry.
  task automatic test_hot_qp_three_half();
    int groups [4][3] = '{'{78, 88, 107}, '{23, 16, 36}, '{109, 113, 124}, '{19, 29, 43}};
    int sets [$];
    void'(reseed(1));
    foreach (groups[round]) begin
      sets = '{groups[round][0], groups[round][1], groups[round][2]};
      $display("[%0d] hot_qp_three_half: round %0d of %0d, sets %0d, %0d and %0d, bank half %0d", cycle, round + 1,
               $size(groups, 1), sets[0], sets[1], sets[2], sets[0] / 64);
      hot_stream("hot_qp_three_half", sets, 1, 0, 1, 0, 0, 1);
    end
  endtask

  // the same with four hot QPs in one bank half
  task automatic test_hot_qp_four_half();
    int groups [3][4] = '{'{49, 8, 47, 25}, '{8, 1, 61, 50}, '{113, 74, 118, 86}};
    int sets [$];
    void'(reseed(1));
    foreach (groups[round]) begin
      sets = '{groups[round][0], groups[round][1], groups[round][2], groups[round][3]};
      $display("[%0d] hot_qp_four_half: round %0d of %0d, sets %0d, %0d, %0d and %0d, bank half %0d", cycle,
               round + 1, $size(groups, 1), sets[0], sets[1], sets[2], sets[3], sets[0] / 64);
      hot_stream("hot_qp_four_half", sets, 1, 0, 1, 0, 0, 1);
    end
  endtask

  // Two, three and four hot QPs of one slice with their lines in both bank halves, an ACK and a transmit event in
  // every cycle, each to a QP drawn at random. An ACK often names messages whose transmit events still wait in the
  // slice's transmit FIFO while the last transmit event taken belongs to another QP, and the window must still
  // keep the ACK port at one event per cycle.
  task automatic test_hot_ack_multi();
    int groups [3][4] = '{'{77, 13, -1, -1}, '{77, 13, 100, -1}, '{77, 13, 100, 40}};
    int slices [3] = '{0, 2, 3};
    int sets [$];
    void'(reseed(1));
    foreach (groups[round]) begin
      sets.delete();
      foreach (groups[round][index]) if (groups[round][index] >= 0) sets.push_back(groups[round][index]);
      $display("[%0d] hot_ack_multi: round %0d of %0d, %0d QPs of slice %0d", cycle, round + 1, $size(groups, 1),
               sets.size(), slices[round]);
      hot_stream("hot_ack_multi", sets, 1, 0, slices[round], 0, 0, 1);
    end
  endtask

  // One QP from PSN 0 sends 36 messages of one or two PSNs, WQE 0 to 35 and PSNs 000000 to 000037, while another
  // QP holds the slice's boundary extension, so that the slots hold WQE 0 to 3 and ring indices 0 to 31 hold WQE 4
  // to 35. In one cycle an ACK retires the oldest messages and the first of as many new one-PSN messages is offered,
  // one per cycle, so 36 stay outstanding. The sweep is off until then and context memory answers in 20 to 120
  // cycles. No boundary may be dropped, the timeout must name the oldest message left, and a walk of NAKs must then
  // find every boundary.
  task automatic full_ring_turnover(int retired);
    qpn_t owner;
    qpn_t qpn;
    qp_state qp;
    int waited;
    model.rule = "RCC specification, Boundaries, spills and refill: a QP may have 36 messages outstanding and keeps every boundary, and by Context updates a timeout or NAK request names the WQE index of the message holding its PSN and the offset from that message's first PSN";
    owner = in_slice(3, 60);
    qpn = in_slice(3, 61);
    set_up_qp(qpn, 24'h00_0000);
    next_wqe[qpn] = 8'hFF;
    dma.latency = 20;
    dma.jitter = 100;
    apb_write(REG_CTRL, 32'h0);
    run_cycles(20);

    // take the extension, then spill 32 boundaries
    $display("[%0d] QP %0d with 36 messages, sweep off, context memory at 20 to 120 cycles", cycle, qpn);
    for (int message = 0; message < 6; message++) push_tx(owner, 1);
    wait_directed(500);
    run_cycles(150);
    for (int message = 0; message < 36; message++) begin
      if (message < 7) push_tx(qpn, message % 3 == 2 ? 1 : 2);
      else push_tx(qpn, message % 2 == 1 ? 2 : 1);
    end
    wait_directed(2000);
    run_cycles(400);
    qp = model.get(qpn);
    if (qp.messages[35].wqe != 35 || qp.messages[35].end_psn != 24'h00_0037 || qp.messages[7].start_psn != 24'h00_000C) begin
      fail("the 36 messages do not end at WQE 35 and PSN 000037");
    end
    expect_no_drop("36 messages outstanding");

    // retire the oldest messages while as many new ones arrive
    $display("[%0d] ACK of %h, the %0d oldest messages, and %0d new messages from the same cycle on", cycle,
             qp.messages[retired].start_psn, retired, retired);
    push_ack(0, qpn, qp.messages[retired].start_psn);
    for (int message = 0; message < retired; message++) push_tx(qpn, 1);
    wait_directed(500);
    run_cycles(1200);
    expect_no_drop($sformatf("ACK of the %0d oldest of 36 messages and %0d new ones", retired, retired));

    // turn the sweep on and wait for the timeout
    $display("[%0d] sweep on, expecting TIMEOUT psn %h wqe %0d offset 0", cycle, qp.snd_una, qp.messages[0].wqe);
    apb_write(REG_CTRL, 32'h1);
    waited = 0;
    while (qp.timeouts == 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (qp.timeouts == 0) fail($sformatf("QP %0d gave no timeout in 3000 cycles after the sweep was turned on", qpn));

    // NAK the last PSN of each next message in turn
    set_timeout(2000);
    dma.latency = 24;
    dma.jitter = 0;
    $display("[%0d] NAKs into each of the %0d outstanding messages in turn", cycle, qp.messages.size());
    while (qp.messages.size() > 1) begin
      push_ack(1, qpn, qp.messages[1].end_psn);
      wait_directed(500);
      waited = 0;
      while (qp.expected.size() > 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (qp.expected.size() > 0) break;
      if (qp.messages.size() % 8 == 0) $display("[%0d] %0d messages left, %0d requests checked", cycle,
                                                qp.messages.size(), model.request_count);
    end
    run_cycles(200);
    expect_no_drop("NAKs into each message");
    model.rule = "";

    // Give the drain the TIMEOUT of 2,000 ticks set above, because the QP that holds the extension can be armed
    // with either value and gets no ACK before its later deadline.
    drain(40000);
  endtask

  // One QP sends 41 one-PSN messages with no ACK, five past the limit of 36. A NAK of its first message, older
  // than the newest 36 ring entries, must give an error request with WQE index and offset 0 and set
  // STATUS.spill_overflow. A NAK of its seventh message then lies within the searched entries and gets its own
  // request. The sweep is off, so no timeout joins in.
  task automatic test_ring_past_limit();
    qpn_t qpn;
    qp_state qp;
    logic [31:0] status;
    int waited;
    qpn = in_slice(1, 70);
    set_up_qp(qpn, 24'h00_0000);
    next_wqe[qpn] = 8'hFF;
    apb_write(REG_CTRL, 32'h0);
    run_cycles(400);
    $display("[%0d] QP %0d with 41 messages outstanding, sweep off", cycle, qpn);
    for (int message = 0; message < 41; message++) push_tx(qpn, 1);
    wait_directed(1000);
    run_cycles(200);
    apb_read(REG_STATUS, status);
    if (status[3]) fail($sformatf("STATUS %h: spill_overflow set before any NAK", status));

    // NAK the first message, which the ring can no longer name
    qp = model.get(qpn);
    $display("[%0d] NAK of PSN %h, expecting an error request", cycle, qp.messages[0].start_psn);
    model.rule = "RCC interface, Transmit events: past the limit a NAK whose message the ring can no longer name gets an error request with WQE index and offset 0 and sets STATUS.spill_overflow";
    push_ack(1, qpn, qp.messages[0].start_psn);
    wait_directed(500);
    if (qp.expected.size() != 1) begin
      fail($sformatf("QP %0d: %0d requests expected after the NAK, not 1", qpn, qp.expected.size()));
    end else begin
      qp.expected[0] = model.make_request(RQ_ERROR, qp, qp.messages[0].start_psn);
    end
    waited = 0;
    while (qp.expected.size() > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (qp.expected.size() > 0) fail($sformatf("QP %0d: no request within 2000 cycles of the NAK", qpn));
    run_cycles(100);
    apb_read(REG_STATUS, status);
    if (!status[3]) fail($sformatf("STATUS %h: spill_overflow clear after the error request", status));
    $display("[%0d] error request checked, STATUS %h", cycle, status);

    // NAK the seventh message, within the newest 36 entries
    model.rule = "RCC specification, Rewind: a NAK into spilled boundaries is answered with the WQE index and offset of the message that holds its PSN";
    push_ack(1, qpn, qp.messages[6].start_psn);
    wait_directed(500);
    waited = 0;
    while (qp.expected.size() > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (qp.expected.size() > 0) fail($sformatf("QP %0d: no request within 2000 cycles of the second NAK", qpn));
    $display("[%0d] NAK request of the seventh message checked", cycle);
    model.rule = "";
    apb_write(REG_STATUS_CLR, 32'h8);
    apb_write(REG_CTRL, 32'h1);
    drain(20000);
  endtask

  task automatic test_full_ring_seven();
    set_timeout(64);
    run_cycles(400);
    full_ring_turnover(7);
  endtask

  task automatic test_full_ring_ten();
    set_timeout(64);
    run_cycles(400);
    full_ring_turnover(10);
  endtask

  // NAK latency from ack_data to rtx_data, by QP, for the NAK runs of the spill rate cases
  longint ring_nak_taken [qpn_t];
  longint ring_nak_worst = 0;
  longint ring_nak_total = 0;
  longint ring_nak_count = 0;
  bit ring_nak_print = 0;

  always @(posedge clk) begin
    qpn_t qpn;
    if (rst_n && ack_valid && ack_ready && ack_data[63:62] == 2'b01) begin
      ring_nak_taken[ack_data[47:24]] = cycle;
    end
    if (rst_n && rtx_valid && rtx_ready && rtx_data[95:94] == 2'b00) begin
      qpn = rtx_data[87:64];
      if (ring_nak_taken.exists(qpn)) begin
        ring_nak_count++;
        ring_nak_total += cycle - ring_nak_taken[qpn];
        if (cycle - ring_nak_taken[qpn] > ring_nak_worst) ring_nak_worst = cycle - ring_nak_taken[qpn];
        if (ring_nak_print) begin
          $display("[%0d] NAK of QP %0d (slice %0d) taken at cycle %0d, request after %0d cycles", cycle, qpn,
                   qpn_slice(qpn), ring_nak_taken[qpn], cycle - ring_nak_taken[qpn]);
        end
        ring_nak_taken.delete(qpn);
      end
    end
  end

  // Some QPs over the four slices (100 unless given), each with the same number of one-PSN messages outstanding,
  // then in every cycle a new message and an ACK of the oldest message of a QP, the QPs in turn, so that each QP
  // gets one of each once per round of all QPs. Every ACK retires a cached boundary, so the next one must come back
  // from the ring. Both ports are measured over 5,000 cycles after 2,000 of warm-up. With nak_phase set, NAKs into
  // spilled messages of some of the QPs follow before the drain.
  task automatic acked_spill_rate(string name, int depth, int latency, int jitter, int count = 100,
                                  bit nak_phase = 0, int nak_every = 0);
    qpn_t qpns [];
    longint start_reads [4];
    longint start_writes [4];
    longint end_reads [4];
    longint end_writes [4];
    qp_state qp;
    int next;
    longint warm_end;
    longint start_cycle;
    longint start_count;
    longint start_acks;
    longint start_requests;
    longint end_cycle;
    longint end_count;
    longint end_acks;
    longint end_requests;
    longint seen;
    longint window;
    longint rate;
    longint ack_rate;
    longint request_rate;
    longint next_print;
    longint pairs;
    longint next_nak;
    longint naks_sent;
    longint start_naks;
    longint start_tx_stalls;
    longint start_ack_stalls;
    longint end_tx_stalls;
    longint end_ack_stalls;
    set_timeout(2000);
    run_cycles(400);
    dma.latency = latency;
    dma.jitter = jitter;
    $display("[%0d] %s: %0d QPs with %0d messages each, context memory at %0d to %0d cycles", cycle, name, count,
             depth, latency, latency + jitter);
    qpns = new[count];
    foreach (qpns[index]) qpns[index] = in_slice(index % 4, 1300 + index);
    for (int message = 0; message < depth; message++) begin
      foreach (qpns[index]) push_tx(qpns[index], 1);
    end
    wait_directed(10000);
    run_cycles(500);
    expect_no_drop($sformatf("%0d QPs with %0d messages outstanding", count, depth));

    // offer one pair per cycle, each computed from the model when it is queued
    next = 0;
    warm_end = cycle + 2000;
    next_print = cycle + 1000;
    start_cycle = -1;
    end_cycle = -1;
    seen = tx_accepted;
    pairs = 0;
    next_nak = nak_every;
    naks_sent = 0;
    start_naks = model.nak_request_count;
    ring_nak_worst = 0;
    ring_nak_total = 0;
    ring_nak_count = 0;
    ring_nak_print = nak_every != 0;
    while (cycle < warm_end + 5000) begin
      qp = model.get(qpns[next]);
      // About every nak_every-th pair carries a NAK of the second message in place of the ACK of the first. It
      // moves snd_una as far, and its message lies in the spill ring. The NAKs come nak_every + 1 pairs apart, so
      // that each one goes to the QP after the last one's and the slices take them in turn.
      pairs++;
      if (nak_every != 0 && pairs == next_nak) begin
        next_nak += nak_every + 1;
        push_ack(1, qp.qpn, qp.messages[0].end_psn + 1'b1);
        naks_sent++;
      end else begin
        push_ack(0, qp.qpn, qp.messages[0].end_psn + 1'b1);
      end
      push_tx(qp.qpn, 1);
      next = (next + 1) % count;
      @(posedge clk);
      while ((directed_ack.size() > 1 || directed_tx.size() > 1) && cycle < warm_end + 5000) @(posedge clk);

      // measure from the first transmit event after the warm-up to the last one in the window
      if (tx_accepted != seen && cycle >= warm_end) begin
        if (start_cycle < 0) begin
          start_cycle = cycle;
          start_count = tx_accepted;
          start_acks = ack_accepted;
          start_requests = dma.reads + dma.writes;
          start_reads = dma.kind_reads;
          start_writes = dma.kind_writes;
          start_tx_stalls = tx_stall_cycles;
          start_ack_stalls = ack_stall_cycles;
        end
        end_tx_stalls = tx_stall_cycles;
        end_ack_stalls = ack_stall_cycles;
        end_cycle = cycle;
        end_count = tx_accepted;
        end_acks = ack_accepted;
        end_requests = dma.reads + dma.writes;
        end_reads = dma.kind_reads;
        end_writes = dma.kind_writes;
      end
      seen = tx_accepted;
      if (cycle >= next_print) begin
        $display("[%0d] %s: %0d ACK, %0d TX, %0d context memory reads, %0d writes", cycle, name, ack_accepted,
                 tx_accepted, dma.reads, dma.writes);
        next_print += 1000;
      end
    end
    wait_directed(5000);
    if (end_cycle <= start_cycle) begin
      fail($sformatf("%s: no transmit event taken in the measured window", name));
      drain(10000);
      return;
    end
    window = end_cycle - start_cycle;
    rate = (end_count - start_count) * 1000 / window;
    ack_rate = (end_acks - start_acks) * 1000 / window;
    request_rate = (end_requests - start_requests) * 1000 / window;
    $display("[%0d] %s: %0d TX and %0d ACK per 1000 cycles over %0d cycles", cycle, name, rate, ack_rate, window);
    $display("[%0d] %s: context memory port %0d requests per 1000 cycles, %0d per 100 transmit events, against at most 1000 per 1000 cycles",
             cycle, name, request_rate, (end_requests - start_requests) * 100 / (end_count - start_count));
    for (int kind = 0; kind < 4; kind++) begin
      $display("[%0d] %s: %0d %s reads and %0d writes, %0d and %0d per 1000 cycles", cycle, name,
               end_reads[kind] - start_reads[kind], dma.kind_name(kind), end_writes[kind] - start_writes[kind],
               (end_reads[kind] - start_reads[kind]) * 1000 / window,
               (end_writes[kind] - start_writes[kind]) * 1000 / window);
    end
    if (rate < 1000 || ack_rate < 1000) begin
      fail($sformatf("%s ran at %0d TX and %0d ACK per 1000 cycles, with %0d context memory requests per 1000 cycles, against requirement 2: one ACK and one transmit event per cycle",
                     name, rate, ack_rate, request_rate));
    end
    run_cycles(300);
    if (nak_every != 0) begin
      $display("[%0d] %s: tx_ready low for %0d and ack_ready for %0d cycles of the measured window", cycle, name,
               end_tx_stalls - start_tx_stalls, end_ack_stalls - start_ack_stalls);
      $display("[%0d] %s: %0d NAKs into spilled messages, %0d NAK requests, NAK to request %0d cycles at worst and %0d on average",
               cycle, name, naks_sent, model.nak_request_count - start_naks, ring_nak_worst,
               (ring_nak_count == 0) ? 0 : ring_nak_total / ring_nak_count);
      if (model.nak_request_count - start_naks != naks_sent) begin
        fail($sformatf("%s: %0d NAK requests for %0d NAKs", name, model.nak_request_count - start_naks, naks_sent));
      end
    end
    ring_nak_print = 0;
    expect_no_drop($sformatf("%0d QPs with %0d or %0d messages outstanding", count, depth, depth + 1));
    if (nak_phase) spilled_naks(name, qpns, depth);
    drain(10000);
  endtask

  task automatic test_acked_spill_rate();
    acked_spill_rate("acked_spill_rate", 5, 24, 0);
  endtask

  task automatic test_acked_spill_rate_16();
    acked_spill_rate("acked_spill_rate_16", 16, 20, 20);
  endtask

  // 200 QPs with five messages each, so that each QP gets one ACK and one transmit event every 200 cycles, with
  // context memory answering in request order
  task automatic test_spill_rate_200();
    dma.in_order = 1;
    acked_spill_rate("spill_rate_200", 5, 24, 0, 200, 1);
    dma.in_order = 0;
  endtask

  // The same stream with about one NAK into the spill ring per 1,000 ACK-port events, each NAK going through the
  // rewind engine while both ports stay at one event per cycle
  task automatic test_spill_rate_200_nak();
    dma.in_order = 1;
    acked_spill_rate("spill_rate_200_nak", 5, 24, 0, 200, 0, 1000);
    dma.in_order = 0;
  endtask

  // NAKs into spilled messages of every fifth QP of a spill rate run, after four messages of three PSNs have been
  // added to each of them. The line holds four boundaries, so each NAK names a message after the fourth, at an
  // offset of 0 to 2 in the messages of three PSNs, and the reference model checks every request.
  task automatic spilled_naks(string name, qpn_t qpns [], int depth);
    qpn_t chosen [$];
    qp_state qp;
    message_t message;
    longint start_requests;
    longint start_reads [4];
    int target;
    for (int index = 0; index < qpns.size(); index += 5) chosen.push_back(qpns[index]);
    $display("[%0d] %s: four more messages of three PSNs for each of %0d QPs", cycle, name, chosen.size());
    for (int added = 0; added < 4; added++) begin
      foreach (chosen[index]) push_tx(chosen[index], 3);
    end
    wait_directed(2000);
    run_cycles(300);
    expect_no_drop($sformatf("%s: %0d messages outstanding", name, depth + 4));

    // NAK one spilled message of each chosen QP
    model.rule = "RCC specification, Rewind: a NAK into spilled boundaries is answered with the WQE index and offset of the message that holds its PSN, found in the ring as it stood when the NAK was applied";
    start_requests = model.nak_request_count;
    start_reads = dma.kind_reads;
    foreach (chosen[index]) begin
      qp = model.get(chosen[index]);
      target = 4 + index % (qp.messages.size() - 4);
      message = qp.messages[target];
      push_ack(1, qp.qpn, message.start_psn + psn_t'(index % (int'(psn_t'(message.end_psn - message.start_psn)) + 1)));
    end
    wait_directed(2000);
    wait_requests($sformatf("%s: NAKs into spilled messages", name), 4000);
    $display("[%0d] %s: %0d NAK requests checked after %0d NAKs into spilled messages", cycle, name,
             model.nak_request_count - start_requests, chosen.size());
    for (int kind = 0; kind < 4; kind++) begin
      $display("[%0d] %s: %0d %s reads since the first NAK", cycle, name, dma.kind_reads[kind] - start_reads[kind],
               dma.kind_name(kind));
    end
    if (model.nak_request_count - start_requests != chosen.size()) begin
      fail($sformatf("%s: %0d NAK requests for %0d NAKs into spilled messages", name,
                     model.nak_request_count - start_requests, chosen.size()));
    end
    model.rule = "";
  endtask

  // msg_start of every context line written to context memory
  // With a boundary cached and no ring, msg_start must be the first PSN of the message holding snd_una. With a
  // ring, it is the first PSN of slot 0, the oldest of the line's newest bnd_count messages. Messages are looked up
  // among the QP's recent ones, acknowledged ones included, because the written line may lag the model.
  bit check_msg_start = 0;
  longint written_contexts = 0;

  always @(posedge clk) begin
    ctx_line_t line;
    qpn_t qpn;
    qp_state qp;
    int holder;
    int cached_first;
    bit starts;
    if (rst_n && check_msg_start && cm_req_valid && cm_req_write && cm_req_addr[31:28] == 4'b0000 &&
        cm_req_addr[3:0] == 4'b0000) begin
      line = ctx_line_t'(cm_req_data);
      qpn = cm_req_addr[27:4];
      written_contexts++;
      holder = -1;
      if (model.qps.exists(qpn) && line.snd_una != line.snd_nxt) begin
        qp = model.qps[qpn];
        foreach (qp.sent[index]) begin
          if (!psn_before(line.snd_una, qp.sent[index].start_psn) && !psn_before(qp.sent[index].end_psn, line.snd_una)) begin
            holder = index;
          end
        end
      end
      if (holder >= 0) begin
        starts = line.msg_start == qp.sent[holder].start_psn;
        if (line.bnd_count == 0) begin
          for (int index = 0; index < holder; index++) begin
            if (line.msg_start == qp.sent[index].start_psn) starts = 1;
          end
        end
        // With a ring, slot 0 holds the oldest of the line's newest bnd_count messages.
        if (line.spill_count != 0) begin
          starts = 0;
          cached_first = -1;
          foreach (qp.sent[index]) begin
            if (qp.sent[index].end_psn + 1'b1 == line.snd_nxt && index + 1 >= int'(line.bnd_count)
                && line.bnd_count != 0) begin
              cached_first = index + 1 - int'(line.bnd_count);
            end
          end
          if (cached_first >= 0) begin
            starts = line.msg_start == qp.sent[cached_first].start_psn;
          end
        end
        if (!starts) begin
          fail($sformatf("context of QP %0d written with snd_una %h and msg_start %h (bnd_count %0d, spill_count %0d), expected %h, the first PSN of WQE %0d (PSNs %h to %h)%s",
                         qpn, line.snd_una, line.msg_start, line.bnd_count, line.spill_count,
                         qp.sent[holder].start_psn, qp.sent[holder].wqe, qp.sent[holder].start_psn,
                         qp.sent[holder].end_psn, line.bnd_count == 0 ? " or of an earlier message" : ""));
        end
      end
    end
  end

  // Random traffic of every event kind on 6 to 15 QPs of one set of slice 2, at most 32 messages outstanding per
  // QP. Every written context must hold an exact msg_start, and every request an exact WQE index and offset.
  task automatic test_set_msg_start();
    int count;
    int cycles;
    void'(reseed(6));
    count = 6 + $urandom_range(9);
    cycles = 12000;
    void'($value$plusargs("traffic_cycles=%d", cycles));
    $display("[%0d] random traffic on %0d QPs of one set of slice 2 for %0d cycles", cycle, count, cycles);
    model.rule = "RCC interface, Context line: msg_start is the first PSN of the oldest outstanding message, and by Context updates a timeout or NAK request names the WQE index of the message holding its PSN and the offset from that message's first PSN";
    set_traffic(2, 45, count);
    check_msg_start = 1;
    stall_limit = 3000;
    run_blocks("set_msg_start", cycles);
    if (errors + model.errors == 0) drain(10000);
    stall_limit = 0;
    $display("[%0d] %0d written contexts checked", cycle, written_contexts);
    check_msg_start = 0;
    model.rule = "";
  endtask

  // ring words at the context memory port
  // A ring read counts as ahead of its word's write when a spill write of that word follows within 64 cycles.
  bit ring_watch = 0;
  longint ring_reads = 0;
  longint ring_writes = 0;
  longint partial_writes = 0;
  longint reads_ahead = 0;
  longint ring_open_read [logic [31:0]];
  longint ring_last_read [logic [31:0]];
  longint ring_last_write [logic [31:0]];
  int collector_order [qpn_t];
  int collector_last = -1;

  always @(posedge clk) begin
    logic [31:0] addr;
    qpn_t qpn;
    if (rst_n && ring_watch && cm_req_valid && cm_req_addr[31:28] == 4'b0010) begin
      addr = cm_req_addr;
      qpn = addr[27:4];
      if (cm_req_write) begin
        ring_writes++;
        if (cm_req_mask != 4'b1111) partial_writes++;
        if (ring_open_read.exists(addr) && cycle - ring_open_read[addr] <= 64) reads_ahead++;
        ring_open_read.delete(addr);
        ring_last_write[addr] = cycle;
        if (collector_order.exists(qpn) && collector_order[qpn] > collector_last) collector_last = collector_order[qpn];
      end else begin
        ring_reads++;
        ring_open_read[addr] = cycle;
        ring_last_read[addr] = cycle;
      end
    end
  end

  function void clear_ring_watch();
    ring_reads = 0;
    ring_writes = 0;
    partial_writes = 0;
    reads_ahead = 0;
    ring_open_read.delete();
    ring_last_read.delete();
    ring_last_write.delete();
    collector_order.delete();
    collector_last = -1;
  endfunction

  // Latency of a NAK into the ring, ack_data pin to rtx_data pin without contention, from NAK latency: L + 26
  // cycles west and L + 27 east for a one-word search, and 6 more for each further word decoded (Rewind), where L
  // runs from cm_req_valid to cm_rsp_valid. The context memory model drives its answer in the cycle after its
  // latency, so L is that latency plus one.
  function int ring_read_latency();
    return dma.latency + dma.jitter + 1;
  endfunction

  function int ring_nak_bound(int words, bit east = 1);
    return ring_read_latency() + (east ? 27 : 26) + 6 * (words - 1);
  endfunction

  // The engine takes one record at a time, so every rewind queued ahead adds the engine's busy time per record,
  // L + 15 cycles for one word and 6 more for each further word (Rewind).
  function int ring_batch_bound(int count, int words);
    return ring_nak_bound(words) + (count - 1) * (ring_read_latency() + 15 + 6 * (words - 1));
  endfunction

  // A NAK of an evicted QP first misses: the miss record, the start queue, the fill's two reads in one round trip,
  // the two install beats and the install's two S0 slots, then the replay takes the NAK's own path again.
  function int miss_bound();
    return 18 + ring_read_latency();
  endfunction

  // ring reads and responses of a QP since a cycle, as word and cycles after it
  function string ring_port_trace(qpn_t qpn, longint since);
    string text;
    text = "";
    foreach (dma.accesses[index]) begin
      if (dma.accesses[index].cycle < since || dma.accesses[index].addr[31:28] != 4'b0010 ||
          dma.accesses[index].addr[27:4] != qpn || dma.accesses[index].kind == ACCESS_WRITE) continue;
      text = {text, $sformatf(" %s%0d@+%0d", dma.accesses[index].kind == ACCESS_READ ? "read" : "answer",
                              dma.accesses[index].addr[3:0], dma.accesses[index].cycle - since)};
    end
    return text;
  endfunction

  // ring words that a rewind searches for a PSN, by the rule under Rewind: min(spill_count, 4 x ceil(min(36,
  // msg_start - p) / 4)) entries, the newest of the ring, acknowledged words included. The PSN is not before
  // snd_una, and ring_words counts every word of the ring.
  function int searched_words(qpn_t qpn, psn_t psn, int cached, int ring_words);
    qp_state qp;
    int distance;
    int words;
    qp = model.get(qpn);
    distance = int'(psn_t'(qp.messages[qp.messages.size() - cached].start_psn - psn));
    if (distance > 36) distance = 36;
    words = (distance + 3) / 4;
    if (words > ring_words) words = ring_words;
    return words;
  endfunction

  // place of the message of a PSN among the searched words, 1 for the oldest, counted back from the newest word,
  // whose lane 3 is the newest ring entry
  function int message_word(qpn_t qpn, psn_t psn, int cached, int words);
    qp_state qp;
    int in_ring;
    int target;
    qp = model.get(qpn);
    in_ring = qp.messages.size() - cached;
    target = 0;
    foreach (qp.messages[index]) begin
      if (!psn_before(qp.messages[index].end_psn, psn)) begin
        target = index;
        break;
      end
    end
    return words - (in_ring - 1 - target) / 4;
  endfunction

  // NAK one PSN and wait for its request within a bound
  task automatic nak_within(qpn_t qpn, psn_t psn, int bound, string where, output int latency);
    longint start_cycle;
    push_ack(1, qpn, psn);
    wait_directed(200);
    start_cycle = cycle;
    last_request_latency = -1;
    while (model.get(qpn).expected.size() > 0 && cycle - start_cycle < bound + 400) @(posedge clk);
    latency = last_request_latency;
    if (model.get(qpn).expected.size() > 0) begin
      fail($sformatf("%s: NAK of QP %0d at PSN %h gave no request in %0d cycles, bound %0d", where, qpn, psn,
                     cycle - start_cycle, bound));
    end else if (latency > bound) begin
      fail($sformatf("%s: NAK of QP %0d at PSN %h answered in %0d cycles, bound %0d", where, qpn, psn, latency,
                     bound));
    end
  endtask

  // wait for a batch of expected requests, each within the bound from its NAK
  task automatic batch_within(int bound, string where);
    longint start_cycle;
    int worst;
    start_cycle = cycle;
    worst = 0;
    while (model.expected_count > 0 && cycle - start_cycle < bound + 400) begin
      @(posedge clk);
      foreach (model.qps[qpn]) begin
        if (model.qps[qpn].expected.size() > 0 && cycle - model.qps[qpn].expected_cycle[0] > worst) begin
          worst = int'(cycle - model.qps[qpn].expected_cycle[0]);
        end
      end
    end
    if (model.expected_count > 0 || worst > bound) begin
      fail($sformatf("%s: %0d requests missing, oldest waited %0d cycles, bound %0d", where, model.expected_count,
                     worst, bound));
    end
    $display("[%0d] %s: every request within %0d cycles of its NAK, bound %0d", cycle, where, worst, bound);
  endtask

  // wait for every expected request
  task automatic wait_requests(string where, int limit);
    longint start_cycle;
    start_cycle = cycle;
    while (model.expected_count > 0 && cycle - start_cycle < limit) @(posedge clk);
    if (model.expected_count > 0) begin
      fail($sformatf("%s: %0d requests missing after %0d cycles", where, model.expected_count, limit));
    end
  endtask

  // give each slice's boundary extension to a QP of its own, so that the other QPs spill
  task automatic take_extensions(int base);
    for (int message = 0; message < 6; message++) begin
      for (int slice = 0; slice < 4; slice++) push_tx(in_slice(slice, base + slice), 2);
    end
    wait_directed(1000);
    run_cycles(150);
  endtask

  // 160 QPs over the four slices each spill into a ring word of their own while the context memory port takes
  // one request in five cycles, so the spill collector runs full and spills wait for free entries. ACKs that ask
  // for refills and NAKs into spilled messages, which rewind, go to the QPs whose words are next to be written, and
  // a NAK into the newest message of every QP then reads its whole ring.
  task automatic test_collector_full();
    qpn_t qpns [160];
    qp_state qp;
    longint start_cycle;
    longint stalls;
    longint ack_stalls;
    int aimed;
    int aimed_last;
    int target;
    int refills;
    int rewinds;
    set_timeout(2000);
    run_cycles(400);
    model.rule = "RCC interface, Collisions: lanes still in the spill collector when a ring read is accepted override the memory data, and by Context updates a NAK request names the WQE index of the message holding its PSN and the offset from that message's first PSN";
    clear_ring_watch();
    foreach (qpns[index]) begin
      qpns[index] = in_slice(index % 4, 2010 + index);
      collector_order[qpns[index]] = index;
    end
    take_extensions(2000);

    // cache every QP with four messages
    $display("[%0d] collector full: 160 QPs with four cached messages each", cycle);
    for (int message = 0; message < 4; message++) begin
      foreach (qpns[index]) push_tx(qpns[index], 2);
    end
    wait_directed(5000);
    run_cycles(300);

    // spill the fifth message of every QP against a slow port
    dma.credit_delay = 40;
    ring_watch = 1;
    start_cycle = cycle;
    stalls = tx_stall_cycles;
    $display("[%0d] collector full: port at 8 credits per 40 cycles, one spill per QP into a word of its own", cycle);
    foreach (qpns[index]) push_tx(qpns[index], 2);
    wait_directed(5000);
    $display("[%0d] collector full: 160 spills taken in %0d cycles, tx_ready low for %0d, %0d ring words written (%0d partly), QP %0d written last",
             cycle, cycle - start_cycle, tx_stall_cycles - stalls, ring_writes, partial_writes, collector_last);

    // Send the sixth message of every QP, while ACKs and NAKs aim at the words next in line. Every fourth QP gets a
    // NAK into its sixth message right behind it instead, which rewinds while that spill waits in the top.
    start_cycle = cycle;
    stalls = tx_stall_cycles;
    ack_stalls = ack_stall_cycles;
    foreach (qpns[index]) push_tx(qpns[index], 2, index % 4 == 3 ? FOLLOW_NAK : FOLLOW_NONE);
    aimed = 0;
    aimed_last = -1;
    target = -1;
    refills = 0;
    rewinds = 0;
    while (aimed < 80 && target < 159 && cycle - start_cycle < 8000) begin
      if (collector_last + 3 > target && collector_last + 3 < 160) begin
        target = collector_last + 3;
        if (target % 4 == 3) target++;
      end
      if (target > aimed_last && target < 160) begin
        aimed_last = target;
        qp = model.get(qpns[target]);
        if (aimed % 2 == 0) begin
          push_ack(0, qp.qpn, qp.messages[1].start_psn);
          refills++;
        end else begin
          push_ack(1, qp.qpn, qp.messages[4].end_psn);
          rewinds++;
        end
        aimed++;
      end
      @(posedge clk);
      if (directed_tx.size() == 0 && !tx_valid && collector_last + 3 >= 160) break;
    end
    wait_directed(5000);
    $display("[%0d] collector full: sixth messages taken in %0d cycles with %0d ACKs for refills and %0d NAKs into spilled messages aimed at words next in line, and %0d NAKs right behind a spill",
             cycle, cycle - start_cycle, refills, rewinds, follow_total);
    $display("[%0d] collector full: tx_ready low for %0d and ack_ready for %0d cycles, %0d ring reads, %0d of them ahead of their word's write",
             cycle, tx_stall_cycles - stalls, ack_stall_cycles - ack_stalls, ring_reads, reads_ahead);
    wait_requests("collector full, NAKs into spilled messages", 6000);
    dma.credit_delay = 1;
    run_cycles(600);
    $display("[%0d] collector full: %0d ring words written, %0d of them partly", cycle, ring_writes, partial_writes);
    expect_no_drop("160 QPs with six messages each");

    // NAK into the newest message of every QP
    $display("[%0d] collector full: NAK into the newest message of every QP", cycle);
    start_cycle = cycle;
    foreach (qpns[index]) begin
      qp = model.get(qpns[index]);
      push_ack(1, qp.qpn, qp.messages[qp.messages.size() - 1].end_psn);
    end
    wait_directed(5000);
    wait_requests("collector full, NAKs into the newest messages", 20000);
    $display("[%0d] collector full: %0d requests checked, the last 160 in %0d cycles", cycle, model.request_count,
             cycle - start_cycle);
    expect_no_drop("NAKs into the newest messages");
    ring_watch = 0;
    model.rule = "";
    drain(10000);
  endtask

  // In each slice in turn, eight QPs complete a ring word each while the context memory port gets no credit back
  // for 400 cycles, so their writes take every credit. QP X then completes its own word, which must wait for the
  // port, and an ACK of X's oldest message (a refill) or a NAK into a spilled message of X (a rewind) reads that
  // word. The read has waited more than eight cycles when the credits come back, so it goes ahead of the write and
  // its lanes must come from the collector. A NAK into each of X's messages in turn then checks every boundary.
  task automatic test_collector_held_word();
    qpn_t helpers [8];
    qpn_t qpn;
    qp_state qp;
    logic [31:0] word;
    longint writes_before;
    longint mark;
    int waited;
    int ahead;
    set_timeout(2000);
    run_cycles(400);
    model.rule = "RCC interface, Collisions: lanes still in the spill collector when a ring read is accepted override the memory data, and by Context updates a NAK request names the WQE index of the message holding its PSN and the offset from that message's first PSN";
    clear_ring_watch();
    ring_watch = 1;
    take_extensions(2290);
    ahead = 0;
    for (int round = 0; round < 4; round++) begin
      qpn = in_slice(round, 2300 + round);
      set_up_qp(qpn, psn_t'(24'h71_3000 * (round + 1)));
      foreach (helpers[index]) helpers[index] = in_slice(index % 4, 2310 + 8 * round + index);

      // four cached messages each, and three of X spilled into an open word
      for (int message = 0; message < 4; message++) begin
        foreach (helpers[index]) push_tx(helpers[index], 2);
        push_tx(qpn, 2);
      end
      for (int message = 0; message < 3; message++) push_tx(qpn, 2);
      wait_directed(2000);
      run_cycles(300);

      // spend every credit on the helpers' words
      dma.credit_delay = 400;
      writes_before = dma.writes;
      for (int message = 0; message < 4; message++) begin
        foreach (helpers[index]) push_tx(helpers[index], 2);
      end
      wait_directed(1000);
      waited = 0;
      while (dma.writes - writes_before < 8 && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      $display("[%0d] held word, slice %0d: %0d helper words written, credits back in about 400 cycles", cycle, round,
               dma.writes - writes_before);

      // complete X's word, then read it
      word = cm_spill_addr(qpn, 4'd0);
      push_tx(qpn, 2);
      wait_directed(200);
      run_cycles(4);
      mark = cycle;
      qp = model.get(qpn);
      if (round % 2 == 0) begin
        $display("[%0d] held word, slice %0d: ACK of the oldest of QP %0d's eight messages, which asks for a refill",
                 cycle, round, qpn);
        push_ack(0, qpn, qp.messages[1].start_psn);
      end else begin
        $display("[%0d] held word, slice %0d: NAK into the sixth of QP %0d's eight messages, which rewinds", cycle, round,
                 qpn);
        push_ack(1, qpn, qp.messages[5].end_psn);
      end
      wait_directed(200);
      dma.credit_delay = 1;
      waited = 0;
      while (!(ring_last_write.exists(word) && ring_last_write[word] > mark) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      run_cycles(200);
      if (ring_last_read.exists(word) && ring_last_read[word] > mark && ring_last_write.exists(word) &&
          ring_last_write[word] > mark) begin
        $display("[%0d] held word, slice %0d: word 0 of QP %0d read at cycle %0d and written at cycle %0d", cycle,
                 round, qpn, ring_last_read[word], ring_last_write[word]);
        if (ring_last_read[word] < ring_last_write[word]) ahead++;
      end else begin
        $display("[%0d] held word, slice %0d: word 0 of QP %0d was not both read and written after cycle %0d", cycle,
                 round, qpn, mark);
      end

      // NAK into each next message in turn
      wait_requests("held word, first request", 1000);
      while (qp.messages.size() > 1) begin
        push_ack(1, qpn, qp.messages[1].end_psn);
        wait_directed(500);
        wait_requests($sformatf("held word, NAK walk of QP %0d", qpn), 1000);
        if (model.expected_count > 0) break;
      end
      $display("[%0d] held word, slice %0d: NAK walk done, %0d requests checked", cycle, round, model.request_count);

      // acknowledge everything
      push_ack(0, qpn, qp.snd_nxt);
      foreach (helpers[index]) push_ack(0, helpers[index], model.get(helpers[index]).snd_nxt);
      wait_directed(1000);
      run_cycles(200);
    end
    $display("[%0d] held word: %0d of 4 reads went ahead of their word's write, %0d ring reads and %0d ring writes",
             cycle, ahead, ring_reads, ring_writes);
    expect_no_drop("held word");
    ring_watch = 0;
    model.rule = "";
    drain(5000);
  endtask

  // In each slice in turn, QP X has 14 single-PSN messages, three ring words and two cached slots, and an ACK
  // retires its messages up to lane 0, 1, 2 or 3 of ring word 1. That ACK lies before msg_start, so it only moves
  // snd_una, and nothing is read from the ring. A stale NAK into the acknowledged entries sends nothing. A NAK at
  // snd_una, just past them, is answered by the rewind engine, whose search reads no word that the ACK passed
  // whole. The timer then expires with snd_una still in the ring, and a NAK into a cached message, which empties
  // the ring, hits within 11 cycles.
  task automatic test_refill_acked_spills();
    qpn_t qpn;
    qp_state qp;
    longint mark;
    int latency;
    int timeouts;
    int waited;
    set_timeout(2000);
    run_cycles(400);
    model.rule = "RCC specification, Boundaries and spills: an ACK before msg_start only moves snd_una and nothing is brought back from the ring; Rewind: a NAK or timeout into the ring is answered from the newest min(36, msg_start - snd_una) entries; NAK latency: a NAK into a cached message reaches rtx_data within 11 cycles";
    dma.logging = 1;
    for (int lane = 0; lane < 4; lane++) begin
      qpn = in_slice(lane, 2410 + lane);
      for (int message = 0; message < 14; message++) push_tx(qpn, 1);
      wait_directed(500);
      run_cycles(300);
      qp = model.get(qpn);
      if (ring_count[qpn] != 12 || ring_cached[qpn] != 2) begin
        fail($sformatf("QP %0d: the ring rules give %0d ring entries and %0d slots, expected 12 and 2", qpn,
                       ring_count[qpn], ring_cached[qpn]));
      end
      for (int word = 0; word < 3; word++) begin
        if (first_access(cm_spill_addr(qpn, 4'(word)), ACCESS_WRITE, 0) < 0) begin
          fail($sformatf("ring word %0d of QP %0d not written after the slots spilled", word, qpn));
        end
      end

      // acknowledge up to ring index 4 + lane
      mark = cycle;
      $display("[%0d] acknowledged ring entries: QP %0d, last acknowledged entry in lane %0d of ring word 1", cycle,
               qpn, lane);
      push_ack(0, qpn, qp.messages[5 + lane].start_psn);
      wait_directed(200);
      run_cycles(200);
      if (first_access(cm_spill_addr(qpn, 4'd0), ACCESS_READ, mark) >= 0 ||
          first_access(cm_spill_addr(qpn, 4'd1), ACCESS_READ, mark) >= 0 ||
          first_access(cm_spill_addr(qpn, 4'd2), ACCESS_READ, mark) >= 0) begin
        fail($sformatf("QP %0d: its ring was read after an ACK before msg_start", qpn));
      end

      // a stale NAK into the acknowledged entries
      push_ack(1, qpn, qp.snd_una - psn_t'(1 + lane % 2));
      wait_directed(200);
      run_cycles(100);
      if (model.expected_count != 0) fail("a stale NAK was expected to send nothing");

      // NAK at snd_una, just past the acknowledged entries, with a short timeout
      set_timeout(40);
      mark = cycle;
      nak_within(qpn, qp.snd_una, ring_nak_bound(searched_words(qpn, qp.snd_una, 2, 3), lane % 2 == 1),
                 $sformatf("NAK just past the acknowledged entries, lane %0d", lane), latency);
      $display("[%0d] acknowledged ring entries, lane %0d: NAK at snd_una answered in %0d cycles, bound %0d", cycle,
               lane, latency, ring_nak_bound(searched_words(qpn, qp.snd_una, 2, 3), lane % 2 == 1));

      // the timer expires with snd_una in the ring
      timeouts = qp.timeouts;
      waited = 0;
      while (qp.timeouts == timeouts && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      if (qp.timeouts == timeouts) fail($sformatf("QP %0d: no timeout request with snd_una in the ring", qpn));
      if (first_access(cm_spill_addr(qpn, 4'd0), ACCESS_READ, mark) >= 0) begin
        fail($sformatf("QP %0d: a rewind read ring word 0, all of whose entries were acknowledged", qpn));
      end

      // NAK into a cached message, which empties the ring
      nak_within(qpn, qp.messages[qp.messages.size() - 1].start_psn, 11, "NAK into a cached message", latency);
      $display("[%0d] acknowledged ring entries, lane %0d: NAK into a cached message answered in %0d cycles", cycle,
               lane, latency);
      push_ack(0, qpn, qp.snd_nxt);
      wait_directed(200);
      set_timeout(2000);
    end
    expect_no_drop("acknowledged ring entries");
    dma.logging = 0;
    dma.accesses.delete();
    model.rule = "";
    drain(5000);
  endtask

  // In every slice a line with four cached boundaries and four more in the extension gets an ACK after its
  // snd_nxt, which must change nothing. A NAK into a message that the extension holds then retires the cached four,
  // the extension moves that message and the ones after it into the slots, and the request must come within the
  // NAK bound.
  task automatic test_ack_after_snd_nxt();
    qpn_t qpn;
    qp_state qp;
    psn_t beyond;
    psn_t target;
    int message_index;
    set_timeout(2000);
    run_cycles(400);
    model.rule = "RCC specification, Context updates: an ACK after snd_nxt changes nothing, and a NAK into a cached boundary is answered with slot 0's WQE index and the offset in its message, by NAK latency within 11 cycles";
    for (int slice = 0; slice < 4; slice++) begin
      qpn = in_slice(slice, 2520 + slice);

      // fill the cached four and four places of the extension
      for (int message = 0; message < 8; message++) push_tx(qpn, 2);
      wait_directed(500);
      run_cycles(100);

      // acknowledge past snd_nxt
      qp = model.get(qpn);
      beyond = qp.snd_nxt + psn_t'(1 + 2 * slice);
      $display("[%0d] ACK after snd_nxt: QP %0d in slice %0d, snd_una %0d, snd_nxt %0d, ACK %0d", cycle, qpn, slice,
               qp.snd_una, qp.snd_nxt, beyond);
      push_ack(0, qpn, beyond);
      wait_directed(200);
      run_cycles(40);

      // NAK into a message held by the extension
      message_index = 4 + slice;
      target = qp.messages[message_index].start_psn + psn_t'(slice % 2);
      max_nak_latency = 0;
      push_ack(1, qpn, target);
      wait_directed(200);
      wait_requests("NAK after an ACK after snd_nxt", 200);
      if (max_nak_latency > 11) begin
        fail($sformatf("NAK into message %0d of QP %0d after an ACK after snd_nxt took %0d cycles", message_index,
                       qpn, max_nak_latency));
      end
      $display("[%0d] ACK after snd_nxt, slice %0d: NAK at PSN %0d answered in %0d cycles", cycle, slice, target,
               max_nak_latency);

      // acknowledge the rest
      push_ack(0, qpn, qp.snd_nxt);
      wait_directed(200);
      run_cycles(100);
    end
    model.rule = "";
    drain(5000);
  endtask

  // In every slice, QPs with 5, 8 and 20 messages outstanding get NAKs into their ring one at a time: at snd_una,
  // then deeper into older ring words as each NAK moves snd_una on, and last into a cached message, which empties
  // the ring. Each request is timed from ack_data to rtx_data against the bound of its path.
  task automatic test_nak_ring_latency();
    int counts [3] = '{5, 8, 20};
    int ring_targets [3][$] = '{'{0, 2, 3}, '{0, 1, 3}, '{0, 2, 5, 9, 14, 15}};
    int cached_target [3] = '{4, 5, 17};
    qpn_t qpn;
    qp_state qp;
    message_t message;
    psn_t psn;
    int words;
    int place;
    int bound;
    int latency;
    int ring_worst;
    int ring_worst_bound;
    int cached_worst;
    int sent;
    longint mark;
    set_timeout(2000);
    run_cycles(400);
    dma.latency = 24;
    dma.jitter = 0;
    rtx_ready_pct = 100;
    model.rule = "RCC specification, NAK latency: a NAK into a cached message reaches rtx_data within 11 cycles, and one into the ring within L + 26 cycles west and L + 27 east for a one-word search and 6 more per further word, with the WQE index and offset of the message holding the PSN (Rewind)";
    ring_worst = 0;
    ring_worst_bound = 0;
    cached_worst = 0;
    dma.logging = 1;
    for (int slice = 0; slice < 4; slice++) begin
      foreach (counts[row]) begin
        qpn = in_slice(slice, 2600 + 4 * row + slice);
        for (int index = 0; index < counts[row]; index++) push_tx(qpn, 1 + index % 3);
        wait_directed(500);
        run_cycles(100);
        qp = model.get(qpn);
        sent = qp.messages.size();

        // NAKs into the ring, each at a message counted from the first one sent
        foreach (ring_targets[row][step]) begin
          message = qp.sent[qp.sent.size() - sent + ring_targets[row][step]];
          psn = message.start_psn + psn_t'(step == 0 ? 0 : step % int'(message.end_psn - message.start_psn + 1));
          if (psn_before(psn, qp.snd_una)) psn = qp.snd_una;
          words = searched_words(qpn, psn, ring_cached[qpn], ring_count[qpn] / 4);
          place = message_word(qpn, psn, ring_cached[qpn], words);
          bound = ring_nak_bound(words, slice % 2 == 1);
          mark = cycle;
          nak_within(qpn, psn, bound, $sformatf("NAK into the ring, slice %0d, %0d outstanding", slice,
                     counts[row]), latency);
          $display("[%0d] NAK into the ring: QP %0d slice %0d, %0d outstanding, message %0d (wqe %0d) at PSN %h in word %0d of %0d searched, %0d cycles, bound %0d, ring port%s",
                   cycle, qpn, slice, counts[row], ring_targets[row][step], message.wqe, psn,
                   place, words, latency, bound,
                   ring_port_trace(qpn, mark));
          if (latency > ring_worst) begin
            ring_worst = latency;
            ring_worst_bound = bound;
          end
          run_cycles(20);
        end

        // NAK into a cached message
        message = qp.sent[qp.sent.size() - sent + cached_target[row]];
        nak_within(qpn, message.start_psn + 1'b1, 11, $sformatf("NAK into a cached message, slice %0d, %0d outstanding",
                   slice, counts[row]), latency);
        $display("[%0d] NAK into a cached message: QP %0d slice %0d, %0d outstanding, message %0d, %0d cycles", cycle,
                 qpn, slice, counts[row], cached_target[row], latency);
        if (latency > cached_worst) cached_worst = latency;
        push_ack(0, qpn, qp.snd_nxt);
        wait_directed(200);
        run_cycles(40);
      end
    end
    dma.logging = 0;
    dma.accesses.delete();
    $display("FIGURE nak_ring_latency_cycles %0d (bound %0d)", ring_worst, ring_worst_bound);
    $display("FIGURE nak_cached_latency_cycles %0d", cached_worst);
    model.rule = "";
    drain(5000);
  endtask

  // Timeouts of QPs whose oldest outstanding message is in the ring. In every slice the sweep finds such a line
  // and the rewind engine issues its request. At the next expiry, as soon as the rewind reads the ring, a NAK of
  // the QP is sent, into a cached message in slices 0 and 2 and at snd_una in slices 1 and 3: its request must
  // leave behind the timeout's. Last, a QP of slice 1 with a ring is evicted while armed, and its EV_TIMEOUT from
  // the evicted-armed table must give the same request.
  task automatic test_timeout_ring();
    qpn_t qpn;
    qpn_t ways [5];
    qp_state qp;
    longint mark;
    longint expired;
    int timeouts;
    int waited;
    set_timeout(48);
    run_cycles(400);
    model.rule = "RCC specification, Context updates: a timeout whose oldest outstanding message is in the ring emits a rewind record, and the rewind engine issues RQ_TIMEOUT for snd_una with that message's WQE index and offset; RCC interface, Collisions: the requests of a QP leave in the order of its events";
    ring_watch = 1;
    for (int slice = 0; slice < 4; slice++) begin
      qpn = in_slice(slice, 2700 + slice);
      qp = model.get(qpn);
      for (int message = 0; message < 10; message++) push_tx(qpn, 3);
      wait_directed(500);
      run_cycles(60);
      push_ack(0, qpn, qp.messages[3].start_psn + 1'b1);
      wait_directed(200);

      // the sweep finds the line with snd_una in ring word 0
      timeouts = qp.timeouts;
      waited = 0;
      while (qp.timeouts == timeouts && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (qp.timeouts == timeouts) fail($sformatf("QP %0d: no timeout request with snd_una in the ring", qpn));
      $display("[%0d] timeout into the ring: QP %0d slice %0d, request %0d cycles after the ACK re-armed the timer",
               cycle, qpn, slice, waited);

      // at the next expiry, NAK as soon as the rewind reads the ring
      clear_ring_watch();
      waited = 0;
      while (ring_reads == 0 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
      if (ring_reads == 0) fail($sformatf("QP %0d: the second timeout read no ring word", qpn));
      if (slice % 2 == 0) push_ack(1, qpn, qp.messages[qp.messages.size() - 1].start_psn + 1'b1);
      else push_ack(1, qpn, qp.snd_una);
      wait_directed(200);
      wait_requests($sformatf("timeout and NAK of QP %0d", qpn), 1000);
      run_cycles(100);
      $display("[%0d] timeout into the ring: QP %0d, NAK %s behind the timeout, %0d timeouts and %0d requests so far",
               cycle, qpn, slice % 2 == 0 ? "into a cached message" : "at snd_una", qp.timeouts, model.request_count);
      push_ack(0, qpn, qp.snd_nxt);
      wait_directed(200);
      run_cycles(100);
    end
    ring_watch = 0;

    // a QP with a ring, evicted while armed, times out through the evicted-armed table
    dma.logging = 1;
    foreach (ways[way]) ways[way] = same_set(1, 60, way);
    qp = model.get(ways[0]);
    for (int message = 0; message < 10; message++) push_tx(ways[0], 2);
    wait_directed(500);
    run_cycles(60);
    push_ack(0, ways[0], qp.messages[2].start_psn + 1'b1);
    wait_directed(200);
    for (int way = 1; way < 5; way++) begin
      push_tx(ways[way], 1);
      wait_directed(200);
      run_cycles(20);
    end
    mark = cycle;
    run_cycles(100);
    if (first_access(cm_ctx_addr(ways[0]), ACCESS_WRITE, mark - 200) < 0) begin
      fail($sformatf("QP %0d was not evicted", ways[0]));
    end else begin
      check_written_ring(ways[0], mark - 200);
    end
    timeouts = qp.timeouts;
    waited = 0;
    while (qp.timeouts == timeouts && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (qp.timeouts == timeouts) fail($sformatf("QP %0d: no timeout request after its eviction", ways[0]));
    expired = first_access(cm_ctx_addr(ways[0]), ACCESS_READ, mark);
    $display("[%0d] evicted QP %0d timed out with snd_una in ring word 0, context read again at cycle %0d", cycle,
             ways[0], expired);
    foreach (ways[way]) push_ack(0, ways[way], model.get(ways[way]).snd_nxt);
    wait_directed(500);
    dma.logging = 0;
    dma.accesses.delete();
    model.rule = "";
    set_timeout(2000);
    drain(8000);
  endtask

  // In every slice one cached QP, with the sweep off and nothing else in flight, sends 5 to 20 messages of 1 to 3
  // PSNs, one per cycle, and after 200 quiet cycles gets the go-back-N NAK at snd_una, which acknowledges nothing.
  // Context memory answers in 8 to 40 cycles. An ACK of everything follows, and four such rounds run per slice.
  task automatic test_nak_una_latency();
    qpn_t qpn;
    qp_state qp;
    int count;
    int latency;
    int worst;
    int worst_count;
    int best;
    int late;
    void'(reseed(1));
    set_timeout(2000);
    run_cycles(400);
    dma.latency = 8;
    dma.jitter = 32;
    rtx_ready_pct = 100;
    apb_write(REG_CTRL, 32'h0);
    run_cycles(20);
    model.rule = "requirement 4: a NAK that hits reaches request-out within 11 cycles without contention, counted from the cycle in which ack_data is taken to the cycle in which rtx_data is presented (specification, NAK latency)";
    worst = 0;
    worst_count = 0;
    best = 1000000;
    late = 0;
    for (int slice = 0; slice < 4; slice++) begin
      qpn = in_slice(slice, 2900 + slice);

      // bring the context into the cache
      push_tx(qpn, 1);
      wait_directed(200);
      run_cycles(150);
      push_ack(0, qpn, model.get(qpn).snd_nxt);
      wait_directed(200);
      run_cycles(40);

      for (int round = 0; round < 4; round++) begin
        count = 5 + $urandom_range(15);
        for (int message = 0; message < count; message++) push_tx(qpn, 1 + $urandom_range(2));
        wait_directed(500);
        run_cycles(200);
        qp = model.get(qpn);
        nak_within(qpn, qp.snd_una, 11, $sformatf("go-back-N NAK of a cached QP, slice %0d, %0d messages outstanding",
                   slice, count), latency);
        $display("[%0d] nak_una_latency: QP %0d slice %0d, %0d messages outstanding, %0d of them cached, NAK at snd_una %h, %0d cycles",
                 cycle, qpn, slice, count, ring_cached[qpn], qp.snd_una, latency);
        if (latency > 11) late++;
        if (latency < best) best = latency;
        if (latency > worst) begin
          worst = latency;
          worst_count = count;
        end
        push_ack(0, qpn, qp.snd_nxt);
        wait_directed(200);
        run_cycles(40);
      end
    end
    $display("FIGURE nak_una_latency_cycles %0d (%0d messages outstanding, bound 11)", worst, worst_count);
    $display("[%0d] nak_una_latency: %0d of 16 NAKs over 11 cycles, %0d to %0d cycles, %0d requests checked", cycle,
             late, best, worst, model.request_count);
    model.rule = "";
    apb_write(REG_CTRL, 32'h1);
    drain(5000);
  endtask

  // A QP of slice 2, cached and armed, with one message outstanding, an empty ring and no event pending, reaches
  // its deadline while the rewind engine has a long backlog. Shortly before, 30 other QPs of the slice, each with
  // six messages and so one ring word, get a NAK at snd_una at once, with context memory answering in 400 to 420
  // cycles, so that the rewind records of the slice hold its free credits of the top while the engine serves one
  // record at a time, each with a ring read. Each QP's ACK of everything follows its NAK request.
  //
  // By Timers, a due line is found within one pass, at most 4,096 cycles under full load, and its timeout needs
  // no rewind. The deadline is counted from the cycle in which the transmit event is taken. One tick of
  // TICK_DIV + 1 cycles covers the step of the time base, and 64 cycles its broadcast and the request path, as
  // the reference model allows for every timer.
  task automatic test_timeout_rewind_backlog();
    localparam int SLICE = 2;
    localparam int COUNT = 30;
    localparam int TIMEOUT_TICKS = 800;
    qpn_t waiting;
    qpn_t others [COUNT];
    bit acknowledged [COUNT];
    qp_state qp;
    longint armed_cycle;
    longint deadline_cycle;
    longint burst_cycle;
    longint request_cycle;
    longint limit;
    int bound;
    int left;
    string state;
    void'(reseed(1));
    set_timeout(TIMEOUT_TICKS);
    run_cycles(400);
    dma.latency = 24;
    dma.jitter = 0;
    rtx_ready_pct = 100;
    model.rule = "RCC specification, Timers: a line found due is visited by a second sweep operation with a request credit, an entry of the record queue and write buffer room, and a pass takes at most 4,096 cycles under full load";
    waiting = in_slice(SLICE, 3000);
    foreach (others[index]) others[index] = in_slice(SLICE, 3001 + index);

    // bring every context into the cache
    push_tx(waiting, 1);
    foreach (others[index]) push_tx(others[index], 1);
    wait_directed(2000);
    run_cycles(300);
    push_ack(0, waiting, model.get(waiting).snd_nxt);
    foreach (others[index]) push_ack(0, others[index], model.get(others[index]).snd_nxt);
    wait_directed(2000);
    run_cycles(100);

    // arm the waiting QP with one message of two PSNs
    watched_timeouts.delete();
    watched_qpn = waiting;
    push_tx(waiting, 2);
    wait_directed(200);
    qp = model.get(waiting);
    armed_cycle = qp.messages[0].tx_cycle;
    deadline_cycle = armed_cycle + longint'(TIMEOUT_TICKS) * (tick_div + 1);
    bound = SWEEP_PASS_CYCLES + (tick_div + 1) + 64;
    $display("[%0d] timeout_rewind_backlog: QP %0d of slice %0d armed at cycle %0d for %0d ticks of %0d cycles, deadline at cycle %0d, timeout due by cycle %0d",
             cycle, waiting, SLICE, armed_cycle, TIMEOUT_TICKS, tick_div + 1, deadline_cycle, deadline_cycle + bound);

    // Judge the waiting QP's timer below, with its figure, rather than in the reference model.
    model.late_window_cycles = 1000000;

    // Arm the other QPs about 1,000 cycles before that deadline, so that their NAKs and ACKs are applied well
    // within TIMEOUT and none of them times out.
    while (cycle < deadline_cycle - 1000) run_cycles(1);
    for (int message = 0; message < 6; message++) begin
      foreach (others[index]) push_tx(others[index], 1);
    end
    wait_directed(1000);
    run_cycles(100);
    expect_no_drop($sformatf("%0d QPs of slice %0d with six messages outstanding", COUNT, SLICE));

    // NAK every other QP at snd_una, in its ring word, with slow context memory
    dma.latency = 400;
    dma.jitter = 20;
    limit = ring_batch_bound(COUNT, 1);
    request_limit_cycles = int'(limit) + 1000;
    while (cycle < deadline_cycle - 600) run_cycles(1);
    burst_cycle = cycle;
    foreach (others[index]) push_ack(1, others[index], model.get(others[index]).snd_una);
    $display("[%0d] timeout_rewind_backlog: %0d NAKs into one ring word each, context memory at 400 to 420 cycles, last NAK request due by cycle %0d",
             cycle, COUNT, burst_cycle + limit);

    // acknowledge each QP once its NAK request is out, and wait for the waiting QP's timeout
    acknowledged = '{default: 0};
    left = COUNT;
    while ((left > 0 || watched_timeouts.size() == 0) && cycle < burst_cycle + limit + 2000) begin
      run_cycles(1);
      foreach (others[index]) begin
        qp = model.get(others[index]);
        if (acknowledged[index] || qp.retry == 0 || qp.expected.size() > 0) continue;
        push_ack(0, others[index], model.get(others[index]).snd_nxt);
        acknowledged[index] = 1;
        left--;
      end
      if (cycle % 1000 == 0) begin
        state = watched_timeouts.size() > 0 ? "timed out" : "not timed out yet";
        $display("[%0d] timeout_rewind_backlog: %0d of %0d NAK requests out, %0d ring reads, QP %0d %s", cycle,
                 COUNT - left, COUNT, dma.kind_reads[2], waiting, state);
      end
    end
    wait_directed(2000);
    if (left > 0) fail($sformatf("timeout_rewind_backlog: %0d of %0d NAK requests missing", left, COUNT));

    // judge the waiting QP's timeout
    if (watched_timeouts.size() == 0) begin
      fail($sformatf("QP %0d armed at cycle %0d, deadline at cycle %0d, gave no timeout by cycle %0d, bound %0d cycles after the deadline",
                     waiting, armed_cycle, deadline_cycle, cycle, bound));
      $display("FIGURE timeout_backlog_late_cycles none by %0d (bound %0d)", cycle - deadline_cycle, bound);
    end else begin
      request_cycle = watched_timeouts[0];
      $display("[%0d] timeout_rewind_backlog: QP %0d timed out at cycle %0d, %0d cycles after its deadline, %0d after the NAK burst, bound %0d",
               cycle, waiting, request_cycle, request_cycle - deadline_cycle, request_cycle - burst_cycle, bound);
      $display("FIGURE timeout_backlog_late_cycles %0d (bound %0d)", request_cycle - deadline_cycle, bound);
      if (request_cycle - deadline_cycle > bound) begin
        fail($sformatf("QP %0d, cached, armed, with an empty ring and no event pending, timed out %0d cycles after its deadline, more than %0d",
                       waiting, request_cycle - deadline_cycle, bound));
      end
    end
    watched_qpn = '1;
    push_ack(0, waiting, model.get(waiting).snd_nxt);
    wait_directed(500);
    run_cycles(200);
    model.late_window_cycles = SWEEP_PASS_CYCLES + 64;
    request_limit_cycles = 4000;
    dma.latency = 24;
    dma.jitter = 0;
    model.rule = "";
    set_timeout(2000);
    drain(8000);
  endtask

  // QP P of slice 1 sends a message and takes an ACK in every cycle, so that its ACKs leave the window with its
  // transmit events. QP E of the same slice has three messages out, takes one ACK that leaves two of them
  // outstanding, and then gets no event. Its timeout is skipped for as long as that ACK waits in the window, so
  // E must time out within TIMEOUT and one sweep pass of the ACK while P still streams.
  task automatic test_window_take_starve();
    localparam int SLICE = 1;
    localparam int TIMEOUT_TICKS = 64;
    qpn_t sender;
    qpn_t idle;
    psn_t acked;
    longint ack_cycle;
    longint request_cycle;
    longint waited;
    longint tx_start;
    longint ack_start;
    int bound;
    void'(reseed(1));
    set_timeout(TIMEOUT_TICKS);
    run_cycles(400);
    sender = in_slice(SLICE, 77);
    idle = in_slice(SLICE, 13);
    set_up_qp(sender, 24'h9D_3D00);
    set_up_qp(idle, 24'h5A_0F00);
    $display("[%0d] window_take_starve: QP P %0d streams and QP E %0d waits in slice %0d, TIMEOUT %0d ticks of %0d cycles",
             cycle, sender, idle, SLICE, TIMEOUT_TICKS, tick_div + 1);

    // send E's messages, which the random profile must not acknowledge
    push_tx(idle, 1);
    push_tx(idle, 2);
    push_tx(idle, 1);
    wait_directed(500);
    candidates.delete();

    // stream P at one ACK and one transmit event per cycle
    pool.delete();
    pool.push_back(sender);
    max_outstanding = 30;
    max_length = 1;
    lag_cycles = 1;
    filler_acks = 1;
    ack_offer_pct = 100;
    tx_offer_pct = 100;
    run_cycles(300);
    $display("[%0d] window_take_starve: P warmed up, %0d ACK and %0d TX taken", cycle, ack_accepted, tx_accepted);

    // Acknowledge E's first message only. E's timer is judged below, with its figure, rather than in the
    // reference model.
    model.late_window_cycles = 1000000;
    watched_timeouts.delete();
    watched_qpn = idle;
    acked = model.get(idle).messages[0].end_psn + 1'b1;
    push_ack(0, idle, acked);
    waited = 0;
    while (model.get(idle).snd_una != acked && waited < 200) begin
      run_cycles(1);
      waited++;
    end
    if (model.get(idle).snd_una != acked) fail("window_take_starve: E's ACK was not taken in 200 cycles", 1);
    ack_cycle = cycle;

    // The ACK waits for the transmit events ahead of it and at most ten cycles of the window, which 32 cycles
    // cover. The last 64 cycles cover the time base broadcast and the request path.
    bound = TIMEOUT_TICKS * (tick_div + 1) + 32 + SWEEP_PASS_CYCLES + (tick_div + 1) + 64;
    $display("[%0d] window_take_starve: E's ACK of PSN %0d taken, %0d messages left, timeout due within %0d cycles",
             cycle, acked, model.outstanding(idle), bound);

    // wait for E's timeout while P streams
    tx_start = tx_accepted;
    ack_start = ack_accepted;
    while (watched_timeouts.size() == 0 && cycle - ack_cycle < bound + 1000) begin
      run_cycles(1);
      if ((cycle - ack_cycle) % 1000 == 0) begin
        $display("[%0d] window_take_starve: %0d cycles after E's ACK, P took %0d ACK and %0d TX, E not timed out yet",
                 cycle, cycle - ack_cycle, ack_accepted - ack_start, tx_accepted - tx_start);
      end
    end
    $display("[%0d] window_take_starve: P took %0d ACK and %0d TX in the %0d cycles after E's ACK", cycle,
             ack_accepted - ack_start, tx_accepted - tx_start, cycle - ack_cycle);

    // judge E's timeout
    if (watched_timeouts.size() == 0) begin
      $display("FIGURE window_take_starve_timeout_cycles none by %0d (bound %0d)", cycle - ack_cycle, bound);
      fail($sformatf("QP E %0d gave no timeout in %0d cycles after its ACK was taken, bound %0d, while QP P %0d streamed",
                     idle, cycle - ack_cycle, bound, sender), 1);
    end else begin
      request_cycle = watched_timeouts[0];
      $display("[%0d] window_take_starve: E timed out at cycle %0d, %0d cycles after its ACK, bound %0d", cycle,
               request_cycle, request_cycle - ack_cycle, bound);
      $display("FIGURE window_take_starve_timeout_cycles %0d (bound %0d)", request_cycle - ack_cycle, bound);
      if (request_cycle - ack_cycle > bound) begin
        fail($sformatf("QP E %0d timed out %0d cycles after its ACK was taken, more than %0d", idle,
                       request_cycle - ack_cycle, bound), 1);
      end
    end
    if (tx_accepted - tx_start < (cycle - ack_cycle) * 9 / 10) begin
      fail($sformatf("window_take_starve: P took only %0d TX in %0d cycles, so its stream did not run", tx_accepted - tx_start,
                     cycle - ack_cycle), 1);
    end

    // stop and acknowledge everything
    stop_traffic();
    watched_qpn = '1;
    model.late_window_cycles = SWEEP_PASS_CYCLES + 64;
    drain(8000);
  endtask

  // NAK into the ring at the places a wrap could break
  task automatic nak_wrap(qpn_t qpn, psn_t psn, string where);
    int words;
    int place;
    int head;
    int count;
    int latency;
    words = searched_words(qpn, psn, ring_cached[qpn], ring_count[qpn] / 4);
    place = message_word(qpn, psn, ring_cached[qpn], words);
    head = ring_head[qpn];
    count = ring_count[qpn];
    nak_within(qpn, psn, ring_nak_bound(words, qpn_slice(qpn) % 2 == 1), where, latency);
    $display("[%0d] %s: QP %0d NAK at PSN %h, ring of %0d entries from index %0d, message in word %0d of %0d searched, %0d cycles, bound %0d",
             cycle, where, qpn, psn, count, head, place, words, latency, ring_nak_bound(words, qpn_slice(qpn) % 2 == 1));
  endtask

  // Two QPs keep sending past several wraps of their 64-entry ring with at most 32 messages outstanding. QP A's ACKs
  // stay before msg_start, so its ring runs full and each new word takes the places of its oldest, and its PSNs
  // pass 2^24. QP B empties its ring now and then. Whenever a word is spilled to index 0, NAKs go to the message
  // at the old end of the ring and to the newest ring entry, and A gets one into a ring message that spans the PSN
  // wrap. Last, QP C sends 69 messages without an ACK, past the limit of 36, and gets NAKs and a timeout into
  // words that its ring can no longer name.
  task automatic test_ring_wrap_nak();
    qpn_t qpns [2];
    qpn_t qpn;
    qp_state qp;
    message_t message;
    int words;
    int wraps [2];
    int last_head [2];
    int index;
    bit straddle_done;
    logic [31:0] status;
    set_timeout(2000);
    run_cycles(400);
    model.rule = "RCC specification, Full ring: under the limit a word spilled into a full ring takes only acknowledged places, and Rewind: the request names the message holding the PSN";
    qpns[0] = in_slice(0, 2800);
    qpns[1] = in_slice(3, 2801);
    set_up_qp(qpns[0], 24'hFF_FE80);
    set_up_qp(qpns[1], 24'h12_3456);
    straddle_done = 0;
    foreach (qpns[row]) begin
      qpn = qpns[row];
      qp = model.get(qpn);
      wraps[row] = 0;
      words = 0;
      while (wraps[row] < 3 && words < 80) begin
        // four messages, one ring word once the slots are full
        for (int message = 0; message < 4; message++) push_tx(qpn, 1 + (words + message) % 4);
        wait_directed(200);
        run_cycles(30);
        words++;

        // NAKs when the newest word went to index 0
        if (ring_count[qpn] > 4 && (ring_head[qpn] + ring_count[qpn]) % 64 == 4) begin
          wraps[row]++;
          index = qp.messages.size() - ring_cached[qpn] - 5;
          if (index >= 0) nak_wrap(qpn, qp.messages[index].end_psn, $sformatf("wrap %0d, index 60", wraps[row]));
          index = qp.messages.size() - ring_cached[qpn] - 1;
          nak_wrap(qpn, qp.messages[index].start_psn, $sformatf("wrap %0d, index 3", wraps[row]));
        end

        // NAK into a ring message across the PSN wrap
        if (row == 0 && !straddle_done) begin
          for (int position = 0; position < qp.messages.size() - ring_cached[qpn]; position++) begin
            if (qp.messages[position].end_psn < qp.messages[position].start_psn) begin
              nak_wrap(qpn, qp.messages[position].end_psn, "PSN wrap");
              straddle_done = 1;
              break;
            end
          end
        end

        // keep at most 32 outstanding, and empty B's ring every tenth word
        if (row == 1 && words % 10 == 0) begin
          push_ack(0, qpn, qp.messages[qp.messages.size() - ring_cached[qpn]].start_psn);
        end else if (qp.messages.size() > 28) begin
          push_ack(0, qpn, qp.messages[8].start_psn);
        end
        wait_directed(200);
        run_cycles(20);
      end
      $display("[%0d] ring wrap: QP %0d, %0d words spilled, %0d wraps, ring of %0d entries from index %0d", cycle,
               qpn, words, wraps[row], ring_count[qpn], ring_head[qpn]);
      if (wraps[row] < 3) fail($sformatf("QP %0d: its ring wrapped only %0d times", qpn, wraps[row]));
      push_ack(0, qpn, qp.snd_nxt);
      wait_directed(200);
      run_cycles(100);
    end
    if (!straddle_done) fail("no ring message of QP A spanned the PSN wrap");
    expect_no_drop("ring wraps under the limit");

    // past the limit: the 17th word goes into a full ring that no ACK has passed
    model.rule = "RCC interface, Transmit events and STATUS: past the limit a NAK or timeout whose message the ring can no longer name gets an error request for its PSN with WQE index and offset 0, and spill_overflow is set by it and by a ring word spilled into a full ring that no ACK has passed since it began";
    qpn = in_slice(1, 2802);
    qp = model.get(qpn);
    for (int message = 0; message < 68; message++) push_tx(qpn, 1);
    wait_directed(1000);
    run_cycles(100);
    apb_read(REG_STATUS, status);
    if (status[3]) fail("STATUS.spill_overflow set with 68 messages outstanding, before the ring was full");
    push_tx(qpn, 1);
    wait_directed(200);
    run_cycles(100);
    apb_read(REG_STATUS, status);
    if (!status[3]) fail("STATUS.spill_overflow clear after the 17th word went into a full ring");
    $display("[%0d] past the limit: QP %0d, 69 messages outstanding, ring of %0d entries from index %0d, STATUS %h",
             cycle, qpn, ring_count[qpn], ring_head[qpn], status);

    // NAKs into the lost word and into a word the search does not reach, each setting spill_overflow again
    apb_write(REG_STATUS_CLR, 32'h8);
    run_cycles(40);
    expect_error_at(qpn, qp.messages[0].start_psn, "NAK into the word that the 17th took");
    run_cycles(100);
    apb_read(REG_STATUS, status);
    if (!status[3]) fail("STATUS.spill_overflow clear after the error request for a lost word");
    apb_write(REG_STATUS_CLR, 32'h8);
    run_cycles(40);
    set_timeout(40);
    expect_error_at(qpn, qp.messages[10].start_psn, "NAK into a word older than the newest nine");
    run_cycles(100);
    apb_read(REG_STATUS, status);
    if (!status[3]) fail("STATUS.spill_overflow clear after the error request for a word older than the newest nine");

    // the timer expires with snd_una in that word
    model.count_retry(qp);
    model.expect_request(qp, model.make_request(RQ_ERROR, qp, qp.snd_una));
    wait_requests("timeout with snd_una older than the newest nine words", 3000);
    $display("[%0d] past the limit: timeout of QP %0d at snd_una %h answered, %0d requests checked", cycle, qpn,
             qp.snd_una, model.request_count);
    push_ack(0, qpn, qp.sent[qp.sent.size() - 69 + 40].start_psn);
    wait_directed(200);
    set_timeout(2000);

    // a NAK into the newest nine words names its message
    nak_wrap(qpn, qp.sent[qp.sent.size() - 69 + 41].start_psn, "past the limit, NAK into the newest nine words");
    push_ack(0, qpn, qp.snd_nxt);
    wait_directed(200);
    run_cycles(100);
    apb_write(REG_STATUS_CLR, 32'h8);
    run_cycles(40);
    apb_read(REG_STATUS, status);
    if (status[3]) fail("STATUS.spill_overflow still set after STATUS_CLR");
    model.rule = "";
    drain(5000);
  endtask

  // A NAK whose message a QP past its limit has lost is answered by an error request for its PSN.
  task automatic expect_error_at(qpn_t qpn, psn_t psn, string where);
    qp_state qp;
    int last;
    int latency;
    qp = model.get(qpn);
    push_ack(1, qpn, psn);
    wait_directed(200);
    last = qp.expected.size() - 1;
    if (last < 0) begin
      fail($sformatf("%s: the model expects no request", where));
      return;
    end
    qp.expected[last].kind = RQ_ERROR;
    qp.expected[last].wqe = '0;
    qp.expected[last].offset = '0;
    wait_requests(where, ring_nak_bound(9) + 200);
    $display("[%0d] %s: QP %0d NAK at PSN %h, %0d requests checked", cycle, where, qpn, psn, model.request_count);
  endtask

  // Every slice gets QPs whose snd_nxt lies across the PSN space and its wrap. Each QP takes NAKs after
  // snd_nxt, which change nothing, a NAK just before it, stale NAKs further back, and NAKs at snd_nxt, and the
  // model checks every request and its retry count.
  task automatic test_nak_past_nxt();
    psn_t starts [16] = '{24'h00_0000, 24'hFF_FFFC, 24'hFF_FFFE, 24'h7F_FFFC, 24'h7F_FFFE, 24'h80_0000, 24'h3F_FFFF,
                          24'h55_5555, 24'hAA_AAAA, 24'h0F_0F0F, 24'hF0_F0F0, 24'h12_3456, 24'hFE_DCBA, 24'h00_FFFE,
                          24'hC0_0001, 24'h1F_FFF0};
    qpn_t qpns [64];
    psn_t next;
    longint sent;
    set_timeout(2000);
    run_cycles(400);
    model.rule = "Context updates: a NAK with p at snd_nxt or after it changes nothing more, and one before snd_nxt increments retry";
    $display("[%0d] NAKs around snd_nxt: 16 QPs per slice, snd_nxt across the PSN space", cycle);

    // set up and send two messages each
    foreach (qpns[index]) begin
      qpns[index] = in_slice(index / 16, 2500 + index);
      set_up_qp(qpns[index], starts[index % 16]);
    end
    for (int message = 0; message < 2; message++) begin
      foreach (qpns[index]) push_tx(qpns[index], 2);
    end
    wait_directed(2000);
    run_cycles(200);

    foreach (qpns[index]) begin
      next = model.get(qpns[index]).snd_nxt;
      sent = model.request_count;

      // after snd_nxt
      for (int bit_index = 0; bit_index < 23; bit_index++) push_ack(1, qpns[index], next + (psn_t'(1) << bit_index));
      push_ack(1, qpns[index], next + 24'h7F_FFFF);

      // just before snd_nxt, then stale
      push_ack(1, qpns[index], next - 24'd1);
      for (int bit_index = 1; bit_index < 24; bit_index++) push_ack(1, qpns[index], next - (psn_t'(1) << bit_index));

      // at snd_nxt, twice, and after it once more
      push_ack(1, qpns[index], next);
      push_ack(1, qpns[index], next);
      push_ack(1, qpns[index], next + 24'd1);
      wait_directed(1000);
      wait_requests($sformatf("NAKs around snd_nxt %h of QP %0d", next, qpns[index]), 1000);
      run_cycles(20);
      if (index % 16 == 15) begin
        $display("[%0d] NAKs around snd_nxt: slice %0d done, %0d requests checked", cycle, index / 16,
                 model.request_count);
      end
    end
    model.rule = "";
    drain(5000);
  endtask

  // In each slice in turn, eight helper QPs spill a word each while the context memory port gets no credit back
  // for 400 cycles, so their writes take every credit. QP X then spills its first word, which waits in the spill
  // collector, and a NAK into X's second message rewinds into that word. The ring read waits more than eight
  // cycles, so it goes ahead of the write when the credits come back, and its lanes must come from the collector.
  task automatic test_rewind_collector_word();
    qpn_t helpers [8];
    qpn_t qpn;
    qp_state qp;
    logic [31:0] word;
    longint writes_before;
    longint mark;
    int waited;
    int ahead;
    set_timeout(2000);
    run_cycles(400);
    model.rule = "Spill collector: a ring read accepted while its word waits in the collector takes the collector's lanes, and by Context updates the NAK request names the WQE index of the message of p and the offset from its first PSN";
    clear_ring_watch();
    ring_watch = 1;
    ahead = 0;
    for (int round = 0; round < 4; round++) begin
      qpn = in_slice(round, 2600 + round);
      set_up_qp(qpn, psn_t'(24'h5C_3A10 + 24'h41_0F07 * round));
      foreach (helpers[index]) helpers[index] = in_slice(index % 4, 2610 + 8 * round + index);

      // fill the four slots of every QP
      for (int message = 0; message < 4; message++) begin
        foreach (helpers[index]) push_tx(helpers[index], 2);
        push_tx(qpn, 1 + message);
      end
      wait_directed(2000);
      run_cycles(300);

      // spend every credit on the helpers' words
      dma.credit_delay = 400;
      writes_before = dma.writes;
      foreach (helpers[index]) push_tx(helpers[index], 2);
      wait_directed(1000);
      waited = 0;
      while (dma.writes - writes_before < 8 && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      $display("[%0d] collector word, slice %0d: %0d helper words written, credits back in about 400 cycles", cycle,
               round, dma.writes - writes_before);

      // spill X's first word, then rewind into it
      word = cm_spill_addr(qpn, 4'd0);
      push_tx(qpn, 3);
      wait_directed(200);
      run_cycles(2);
      mark = cycle;
      qp = model.get(qpn);
      $display("[%0d] collector word, slice %0d: NAK into the second of QP %0d's five messages", cycle, round, qpn);
      push_ack(1, qpn, qp.messages[1].start_psn + 24'd1);
      wait_directed(200);
      dma.credit_delay = 1;

      // see the read go ahead of the write
      waited = 0;
      while (!(ring_last_write.exists(word) && ring_last_write[word] > mark) && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      wait_requests($sformatf("collector word, slice %0d", round), 1000);
      if (ring_last_read.exists(word) && ring_last_read[word] > mark && ring_last_write.exists(word) &&
          ring_last_write[word] > mark && ring_last_read[word] < ring_last_write[word]) begin
        $display("[%0d] collector word, slice %0d: word 0 of QP %0d read at cycle %0d, written at cycle %0d", cycle,
                 round, qpn, ring_last_read[word], ring_last_write[word]);
        ahead++;
      end else begin
        fail($sformatf("collector word, slice %0d: the ring read of QP %0d's word 0 did not go ahead of its write",
                       round, qpn), 1);
      end

      // acknowledge everything
      push_ack(0, qpn, model.get(qpn).snd_nxt);
      foreach (helpers[index]) push_ack(0, helpers[index], model.get(helpers[index]).snd_nxt);
      wait_directed(1000);
      run_cycles(200);
    end
    $display("[%0d] collector word: %0d of 4 ring reads went ahead of their word's write, %0d requests checked",
             cycle, ahead, model.request_count);
    ring_watch = 0;
    model.rule = "";
    drain(5000);
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 200;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog after %0d us", limit_us);
    $finish;
  end

  // main sequence
  initial begin
    model = new();
    tick_div = 15;
    model.guard_ticks = guard_cycles / 16 + 2;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("trace_qpn=%d", traced));
    $display("[0] test %s", test_name);
    start_up();
    void'($value$plusargs("lag_cycles=%d", lag_override));
    case (test_name)
      "workload": test_workload();
      "nak_latency": test_nak_latency();
      "mbist": test_mbist(0);
      "mbist_fault": test_mbist(1);
      "order": test_order();
      "hot_qp": test_hot_qp();
      "spill": test_spill();
      "spill_cold": test_spill_cold();
      "backpressure": test_backpressure();
      "evict_armed": test_evict_armed();
      "resets": test_resets();
      "apb_credits": test_apb_credits();
      "crowded_merge": test_crowded_merge();
      "ack_merge_late": test_ack_merge_late();
      "hot_qp_miss": test_hot_qp_miss();
      "nak_latency_sweep": test_nak_latency_sweep();
      "mbist_done_order": test_mbist_done_order();
      "presetn_bad_event": test_presetn_bad_event();
      "presetn_config_hold": test_presetn_config_hold();
      "workload_95": test_workload_95();
      "nak_spill_wrap": test_nak_spill_wrap();
      "spill_acked": test_spill_acked();
      "armed_ring_full": test_armed_ring_full();
      "timeout_tx_order": test_timeout_tx_order();
      "window_bound": test_window_bound();
      "full_ring_clear": test_full_ring_clear();
      "locked_set": test_locked_set();
      "hot_qp_alone": test_hot_qp_alone();
      "hot_qp_pair": test_hot_qp_pair();
      "hot_qp_lag": test_hot_qp_lag();
      "hot_qp_pair_lag": test_hot_qp_pair_lag();
      "hot_qp_pair_half": test_hot_qp_pair_half();
      "hot_qp_three_half": test_hot_qp_three_half();
      "hot_qp_four_half": test_hot_qp_four_half();
      "hot_ack_multi": test_hot_ack_multi();
      "nak_una_latency": test_nak_una_latency();
      "timeout_rewind_backlog": test_timeout_rewind_backlog();
      "window_take_starve": test_window_take_starve();
      "full_ring_seven": test_full_ring_seven();
      "full_ring_ten": test_full_ring_ten();
      "acked_spill_rate": test_acked_spill_rate();
      "acked_spill_rate_16": test_acked_spill_rate_16();
      "spill_rate_200": test_spill_rate_200();
      "spill_rate_200_nak": test_spill_rate_200_nak();
      "ring_past_limit": test_ring_past_limit();
      "set_msg_start": test_set_msg_start();
      "collector_full": test_collector_full();
      "collector_held_word": test_collector_held_word();
      "refill_acked_spills": test_refill_acked_spills();
      "ack_after_snd_nxt": test_ack_after_snd_nxt();
      "nak_ring_latency": test_nak_ring_latency();
      "timeout_ring": test_timeout_ring();
      "ring_wrap_nak": test_ring_wrap_nak();
      "nak_past_nxt": test_nak_past_nxt();
      "rewind_collector_word": test_rewind_collector_word();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    errors += model.errors + dma.errors;
    finished = 1;
    model.errors = -1000000;
    dma.errors = -1000000;
    $display("[%0d] %s finished: %0d ACK, %0d TX, %0d requests, %0d errors", cycle, test_name, ack_accepted,
             tx_accepted, model.request_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
