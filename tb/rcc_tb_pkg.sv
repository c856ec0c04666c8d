// RCC reference model

package rcc_tb_pkg;

  import rcc_pkg::*;

  // kinds of context memory access in the testbench log
  localparam int ACCESS_READ = 0;
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_RESPONSE = 2;

  localparam int RETRY_LIMIT = (1 << RETRY_W) - 1;
  localparam int SWEEP_PASS_CYCLES = 4096;

  typedef logic [PSN_W-1:0] psn_t;
  typedef logic [QPN_W-1:0] qpn_t;

  typedef struct {
    psn_t start_psn;
    psn_t end_psn;
    logic [WQE_W-1:0] wqe;
    longint tx_cycle;
  } message_t;

  // request that a timeout due at an ACK-port event would have made, had it been applied just before that event
  typedef struct {
    request_t request;
    int ahead;
    int moves;
    int arms;
  } late_t;

  // visible state of one queue pair
  class qp_state;
    qpn_t qpn;

    // A QP that software never set up has the all-zero context, which is an idle QP at PSN 0.
    psn_t snd_una = '0;
    psn_t snd_nxt = '0;
    message_t messages[$];
    message_t sent[$];
    int retry;
    bit armed;
    bit armed_by_timeout;
    longint arm_tick;
    longint floor_tick;
    int timeout_min;
    int timeout_max;
    bit late_started;
    longint late_open_cycles;
    bit failed;
    int timeouts;
    request_t expected[$];
    longint expected_cycle[$];
    int expected_moves[$];
    late_t late[$];
    int una_moves;
    int arm_count;

    function new(qpn_t number);
      qpn = number;
    endfunction
  endclass

  class reference_model;
    qp_state qps[qpn_t];
    bit armed_set[qpn_t];
    int expected_count;
    int errors;
    int timeout_count;
    int nak_request_count;
    int error_request_count;
    longint request_count;

    // configuration as the core sees it
    int timeout_ticks = 64;
    int timeout_ticks_previous = 64;
    longint timeout_changed_cycle = -1000000;
    int retry_max = 7;

    // rule that the running case checks, named in every failure
    string rule = "";

    // time base kept by the testbench
    longint tick;
    longint cycle;
    longint open_cycles;

    // Timeout requests are accepted from two ticks before the deadline until late_window_cycles after it,
    // counted only while rtx_ready is high. A sweep pass takes at most 4,096 cycles under full load, and 64 more
    // cover the time base broadcast and the request path. Events stay away from a QP from guard_ticks before its
    // deadline until its timeout is seen, so the order of timer and event inside the core never matters.
    int guard_ticks = 32;
    int late_window_cycles = SWEEP_PASS_CYCLES + 64;
    int early_slack_ticks = 2;

    function qp_state get(qpn_t qpn);
      if (!qps.exists(qpn)) begin
        qps[qpn] = new(qpn);
      end
      return qps[qpn];
    endfunction

    // QP set up by software at a start PSN
    function void start(qpn_t qpn, psn_t psn);
      qp_state qp;
      if (qps.exists(qpn)) begin
        disarm(qps[qpn]);
        expected_count -= qps[qpn].expected.size();
        qps.delete(qpn);
      end
      qp = get(qpn);
      qp.snd_una = psn;
      qp.snd_nxt = psn;
    endfunction

    function void clear();
      qps.delete();
      armed_set.delete();
      expected_count = 0;
    endfunction

    function void fail(string text);
      if (errors < 0) return;
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, with_rule(text));
    endfunction

    function string with_rule(string text);
      if (rule == "") return text;
      return {text, " [rule: ", rule, "]"};
    endfunction

    // arm and disarm
    // A timeout re-arms the timer when the sweep applies it, which is at the earliest at the deadline before, so
    // that deadline is the floor for the next one. The tick at which the request is taken bounds it from above.
    function void arm(qp_state qp, bit by_timeout);
      if (by_timeout) qp.floor_tick = early_base(qp) + qp.timeout_min;
      else qp.floor_tick = tick;
      qp.armed = 1;
      qp.armed_by_timeout = by_timeout;
      qp.arm_tick = tick;
      qp.timeout_min = timeout_ticks;
      qp.timeout_max = timeout_ticks;
      if (cycle - timeout_changed_cycle < 400) begin
        if (timeout_ticks_previous < qp.timeout_min) qp.timeout_min = timeout_ticks_previous;
        if (timeout_ticks_previous > qp.timeout_max) qp.timeout_max = timeout_ticks_previous;
      end
      qp.late_started = 0;
      qp.arm_count++;
      armed_set[qp.qpn] = 1;
    endfunction

    function void disarm(qp_state qp);
      qp.armed = 0;
      qp.late_started = 0;
      if (armed_set.exists(qp.qpn)) armed_set.delete(qp.qpn);
    endfunction

    function longint early_base(qp_state qp);
      return qp.armed_by_timeout ? qp.floor_tick : qp.arm_tick;
    endfunction

    function longint early_tick(qp_state qp);
      return early_base(qp) + qp.timeout_min - early_slack_ticks;
    endfunction

    // Events may go to a QP only well before its timer can fire. A timer re-armed by a timeout is judged from the
    // tick at which its request was taken, less one more guard, because a timeout whose oldest message is in the
    // ring reaches rtx_data a ring read after the re-arm, which the guard bounds.
    function bit eligible(qpn_t qpn);
      qp_state qp;
      longint base;
      if (!qps.exists(qpn)) return 1;
      qp = qps[qpn];
      if (qp.failed) return 0;
      if (!qp.armed) return 1;
      base = qp.arm_tick;
      if (qp.armed_by_timeout) begin
        base = qp.arm_tick - guard_ticks;
        if (base < qp.floor_tick) base = qp.floor_tick;
      end
      return tick + guard_ticks < base + qp.timeout_min - early_slack_ticks;
    endfunction

    function int outstanding(qpn_t qpn);
      if (!qps.exists(qpn)) return 0;
      return qps[qpn].messages.size();
    endfunction

    // first PSN after the messages taken at least lag cycles before an event offered now
    function psn_t visible_next(qpn_t qpn, longint lag);
      qp_state qp;
      psn_t result;
      qp = get(qpn);
      result = qp.snd_una;
      foreach (qp.messages[i]) begin
        if (qp.messages[i].tx_cycle + lag > cycle + 1) break;
        result = qp.messages[i].end_psn + 1'b1;
      end
      return result;
    endfunction

    function void expect_request(qp_state qp, request_t request);
      qp.expected.push_back(request);
      qp.expected_cycle.push_back(cycle);
      qp.expected_moves.push_back(qp.una_moves);
      expected_count++;
    endfunction

    function request_t make_request(rq_kind_t kind, qp_state qp, psn_t psn);
      request_t request;
      request = '0;
      request.kind = kind;
      request.retry = qp.retry[RETRY_W-1:0];
      request.qpn = qp.qpn;
      request.psn = psn;
      if (kind != RQ_ERROR) begin
        foreach (qp.messages[i]) begin
          if (!psn_before(qp.messages[i].end_psn, psn)) begin
            request.wqe = qp.messages[i].wqe;
            request.offset = 16'(psn - qp.messages[i].start_psn);
            break;
          end
        end
      end
      return request;
    endfunction

    // transmit event
    function void transmit(qpn_t qpn, psn_t end_psn, logic [WQE_W-1:0] wqe);
      qp_state qp;
      message_t message;
      qp = get(qpn);
      message.start_psn = qp.snd_nxt;
      message.end_psn = end_psn;
      message.wqe = wqe;
      message.tx_cycle = cycle;
      qp.messages.push_back(message);

      // keep the recent messages, acknowledged ones too, to judge written contexts
      qp.sent.push_back(message);
      if (qp.sent.size() > 320) void'(qp.sent.pop_front());
      qp.snd_nxt = end_psn + 1'b1;
      if (!qp.armed) arm(qp, 0);
    endfunction

    // cumulative acknowledge, returns whether it moved snd_una
    function bit acknowledge(qp_state qp, psn_t psn);
      if (!psn_before(qp.snd_una, psn)) return 0;
      if (psn_before(qp.snd_nxt, psn)) return 0;
      while (qp.messages.size() > 0 && psn_before(qp.messages[0].end_psn, psn)) begin
        void'(qp.messages.pop_front());
      end
      qp.snd_una = psn;
      qp.una_moves++;
      qp.retry = 0;
      if (qp.messages.size() == 0) disarm(qp);
      else arm(qp, 0);
      return 1;
    endfunction

    function void ack(qpn_t qpn, psn_t psn);
      note_late_timeout(get(qpn));
      void'(acknowledge(get(qpn), psn));
    endfunction

    // A timeout is skipped only while an ACK-port event of its QP is in the slice's ACK FIFO, window, S0 or S1, so
    // it can be applied ahead of an event that the pins took earlier but that still waits in the top. Its request
    // then leaves ahead of the requests of that event and the later ones, and behind those of the events before.
    // Note the request that a timeout due at this event would make, with the requests that must leave ahead of it.
    function void note_late_timeout(qp_state qp);
      late_t note;
      int saved;
      if (!qp.armed || tick < early_tick(qp)) return;
      saved = qp.retry;
      count_retry(qp);
      note.request = make_request((qp.retry > retry_max) ? RQ_ERROR : RQ_TIMEOUT, qp, qp.snd_una);
      qp.retry = saved;
      note.ahead = qp.expected.size();
      note.moves = qp.una_moves;
      note.arms = qp.arm_count;
      qp.late.push_back(note);
      if (qp.late.size() > 8) void'(qp.late.pop_front());
    endfunction

    // A request that leaves belongs to an event after every note that has none ahead, so those notes lapse.
    function void pass_late(qp_state qp);
      late_t kept[$];
      foreach (qp.late[index]) begin
        if (qp.late[index].ahead == 0) continue;
        kept.push_back(qp.late[index]);
        kept[kept.size() - 1].ahead--;
      end
      qp.late = kept;
    endfunction

    // Take a request that matches a noted timeout with no request ahead of it, and apply the timeout as the core
    // did, before the events that followed the note. Its retry count stays in the requests of those events that
    // no ACK has passed since, and its re-arm stands when no event re-armed the timer since.
    function bit take_late(qp_state qp, request_t got);
      late_t note;
      foreach (qp.late[index]) begin
        if (qp.late[index].ahead != 0 || !same_request(got, qp.late[index].request)) continue;
        note = qp.late[index];
        for (int drop = 0; drop <= index; drop++) void'(qp.late.pop_front());
        timeout_count++;
        qp.timeouts++;
        if (got.kind == RQ_ERROR) begin
          error_request_count++;
          disarm(qp);
          qp.failed = 1;
          return 1;
        end
        if (qp.una_moves == note.moves) count_retry(qp);
        foreach (qp.expected[position]) begin
          if (qp.expected_moves[position] != note.moves) continue;
          if (qp.expected[position].retry < RETRY_LIMIT) qp.expected[position].retry++;
          if (qp.expected[position].kind == RQ_NAK && int'(qp.expected[position].retry) > retry_max) begin
            qp.expected[position].kind = RQ_ERROR;
            qp.expected[position].wqe = '0;
            qp.expected[position].offset = '0;
          end
        end
        if (qp.armed && qp.arm_count == note.arms) arm(qp, 1);
        return 1;
      end
      return 0;
    endfunction

    // A stale NAK, before snd_una, still counts a retry and can end in an error request.
    function void nak(qpn_t qpn, psn_t psn);
      qp_state qp;
      qp = get(qpn);
      note_late_timeout(qp);
      void'(acknowledge(qp, psn));
      if (!psn_before(psn, qp.snd_nxt)) return;
      count_retry(qp);
      if (qp.retry > retry_max) begin
        expect_request(qp, make_request(RQ_ERROR, qp, psn));
        disarm(qp);
        qp.failed = 1;
      end else if (!psn_before(psn, qp.snd_una)) begin
        expect_request(qp, make_request(RQ_NAK, qp, psn));
        arm(qp, 0);
      end
    endfunction

    function void count_retry(qp_state qp);
      if (qp.retry < RETRY_LIMIT) qp.retry++;
    endfunction

    // compare one request from rtx_data
    function void check_request(request_t got);
      qp_state qp;
      request_t want;
      int want_moves;
      int saved;
      bit timely;
      request_count++;
      if (!qps.exists(got.qpn)) begin
        fail($sformatf("request for unknown QP %0d: %s", got.qpn, show(got)));
        explain(got);
        return;
      end
      qp = qps[got.qpn];

      // a late timeout goes ahead of the requests of the events taken after it
      if (got.kind == RQ_TIMEOUT || got.kind == RQ_ERROR) begin
        if (qp.expected.size() > 0) begin
          timely = same_request(got, qp.expected[0]);
        end else begin
          saved = qp.retry;
          count_retry(qp);
          want = make_request((qp.retry > retry_max) ? RQ_ERROR : RQ_TIMEOUT, qp, qp.snd_una);
          qp.retry = saved;
          timely = qp.armed && tick >= early_tick(qp) && same_request(got, want);
        end
        if (!timely && take_late(qp, got)) return;
      end

      // requests caused by a NAK come out in order
      if (qp.expected.size() > 0) begin
        pass_late(qp);
        want = qp.expected.pop_front();
        void'(qp.expected_cycle.pop_front());
        want_moves = qp.expected_moves.pop_front();
        expected_count--;
        if (got.kind == RQ_NAK) nak_request_count++;
        if (got.kind == RQ_ERROR) error_request_count++;
        if (!same_request(got, want)) begin
          for (int index = 0; index < qp.expected.size(); index++) begin
            if (same_request(got, qp.expected[index])) begin
              fail($sformatf("QP %0d request %s came ahead of %s", got.qpn, show(got), show(want)));
              qp.expected.delete(index);
              qp.expected_cycle.delete(index);
              qp.expected_moves.delete(index);
              qp.expected.push_front(want);
              qp.expected_cycle.push_front(cycle);
              qp.expected_moves.push_front(want_moves);
              return;
            end
          end
          fail($sformatf("QP %0d request %s, expected %s", got.qpn, show(got), show(want)));
        end
        return;
      end

      // otherwise it must be the timer of an armed QP
      if (!qp.armed) begin
        fail($sformatf("QP %0d request %s while its timer is off", got.qpn, show(got)));
        explain(got);
        return;
      end
      if (tick < early_tick(qp)) begin
        fail($sformatf("QP %0d timeout at tick %0d, armed %s at tick %0d for %0d ticks", got.qpn, tick,
                       qp.armed_by_timeout ? "by a timeout at the earliest" : "by an event", early_base(qp),
                       qp.timeout_min));
      end
      timeout_count++;
      qp.timeouts++;
      qp.late.delete();
      count_retry(qp);
      if (qp.retry > retry_max) begin
        want = make_request(RQ_ERROR, qp, qp.snd_una);
        disarm(qp);
        qp.failed = 1;
        error_request_count++;
      end else begin
        want = make_request(RQ_TIMEOUT, qp, qp.snd_una);
        arm(qp, 1);
      end
      if (!same_request(got, want)) begin
        fail($sformatf("QP %0d request %s, expected %s", got.qpn, show(got), show(want)));
      end
    endfunction

    // name armed QPs whose oldest message fits a stray request
    function void explain(request_t got);
      foreach (armed_set[qpn]) begin
        qp_state qp;
        qp = qps[qpn];
        if (qp.snd_una == got.psn && qp.messages.size() > 0 && qp.messages[0].wqe == got.wqe) begin
          $display("  fits QP %0d (%h, slice %0d set %0d tag %h), got %h (slice %0d set %0d tag %h)", qpn, qpn,
                   qpn_slice(qpn), qpn_set(qpn), qpn_tag(qpn), got.qpn, qpn_slice(got.qpn), qpn_set(got.qpn),
                   qpn_tag(got.qpn));
        end
      end
    endfunction

    function bit same_request(request_t got, request_t want);
      if (got.kind != want.kind) return 0;
      if (got.qpn != want.qpn) return 0;
      if (got.psn != want.psn) return 0;
      if (got.retry != want.retry) return 0;
      return got.wqe == want.wqe && got.offset == want.offset;
    endfunction

    function string show(request_t request);
      string kinds[4] = '{"NAK", "TIMEOUT", "ERROR", "RESERVED"};
      return $sformatf("%s{retry %0d qpn %0d psn %0d wqe %0d offset %0d}", kinds[request.kind],
                       request.retry, request.qpn, request.psn, request.wqe, request.offset);
    endfunction

    // find timers that fired too late, or NAK requests that never came
    function void scan_late(int request_limit_cycles);
      qp_state qp;
      foreach (armed_set[qpn]) begin
        qp = qps[qpn];
        if (tick < qp.arm_tick + qp.timeout_max + 1) continue;
        if (!qp.late_started) begin
          qp.late_started = 1;
          qp.late_open_cycles = open_cycles;
        end else if (open_cycles - qp.late_open_cycles > late_window_cycles) begin
          fail($sformatf("QP %0d armed at tick %0d for %0d ticks gave no timeout by tick %0d",
                         qpn, qp.arm_tick, qp.timeout_max, tick));
          disarm(qp);
          qp.failed = 1;
        end
      end
      if (expected_count == 0) return;
      foreach (qps[qpn]) begin
        qp = qps[qpn];
        if (qp.expected.size() > 0 && cycle - qp.expected_cycle[0] > request_limit_cycles) begin
          fail($sformatf("QP %0d request %s missing after %0d cycles", qpn, show(qp.expected[0]),
                         cycle - qp.expected_cycle[0]));
          void'(qp.expected.pop_front());
          void'(qp.expected_cycle.pop_front());
          void'(qp.expected_moves.pop_front());
          expected_count--;
        end
      end
    endfunction

    // queue pairs still waiting on the core
    function int busy_count();
      return expected_count + armed_set.size();
    endfunction
  endclass

endpackage
