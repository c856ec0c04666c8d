// Context memory model for the RCC testbench

module rcc_tb_dma (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cm_req_valid,
  input  logic         cm_req_write,
  input  logic [31:0]  cm_req_addr,
  input  logic [4:0]   cm_req_tag,
  input  logic [3:0]   cm_req_mask,
  input  logic [127:0] cm_req_data,
  output logic         cm_req_credit,
  output logic         cm_rsp_valid,
  output logic [4:0]   cm_rsp_tag,
  output logic [127:0] cm_rsp_data,
  input  logic         cm_rsp_credit,
  input  logic         cm_restart_req,
  output logic         cm_restart_ack
);

  import rcc_tb_pkg::*;

  localparam int CM_REQ_CREDITS_TB = rcc_pkg::CM_REQ_CREDITS;
  localparam int CM_RSP_CREDITS_TB = rcc_pkg::CM_RSP_CREDITS;

  // handshake states
  localparam int SESSION = 0;
  localparam int RESTART = 1;
  localparam int ACKED = 2;

  typedef struct {
    logic [4:0] tag;
    logic [31:0] addr;
    logic [127:0] data;
    longint due;
  } read_t;

  typedef struct {
    longint cycle;
    int kind;
    logic [31:0] addr;
    logic [127:0] data;
  } access_t;

  // settings the test may change
  int latency = 24;
  int jitter = 0;
  int credit_delay = 1;
  int credit_spread = 0;
  int wire_delay = 0;
  int restart_delay = 3;
  int ack_drop_delay = 0;
  int stale_cycles = 0;
  bit hold_all = 0;
  bit held [logic [31:0]];
  bit logging = 0;
  bit in_order = 0;

  // contents and counters
  logic [127:0] memory [logic [31:0]];
  longint cycle = 0;
  longint context_reads = 0;
  longint reads = 0;
  longint writes = 0;
  longint kind_reads [4];
  longint kind_writes [4];
  int errors = 0;
  int rcc_credits = 0;
  int rsp_credits = 0;
  int restarts = 0;
  int state = RESTART;
  bit judged = 0;
  int reset_cycles = 0;
  int restart_wait = 0;
  int stale_left = 0;
  longint restart_cycle = 0;
  int ack_drop_left = -1;
  bit req_previous = 0;
  bit ack_low_seen = 0;
  bit ack_high_seen = 0;
  longint ack_cycle = 0;
  int ignored_credits = 0;
  int stale_sent = 0;
  read_t pending[$];
  longint credit_due[$];
  longint credit_wire[$];
  bit tag_busy [32];
  access_t accesses[$];
  longint credit_owed[$];

  function void fail(string text);
    if (errors < 0) return;
    errors++;
    $display("BENCH FAIL cycle %0d: context memory: %s", cycle, text);
  endfunction

  function void clear_memory();
    memory.delete();
  endfunction

  function logic [127:0] read_word(logic [31:0] addr);
    if (memory.exists(addr)) return memory[addr];
    return '0;
  endfunction

  function void write_word(logic [31:0] addr, logic [127:0] data, logic [3:0] mask);
    logic [127:0] word;
    word = read_word(addr);
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) word[lane*32 +: 32] = data[lane*32 +: 32];
    end
    memory[addr] = word;
  endfunction

  // context and boundary lines of region 0, spill rings of region 2
  function bit is_line(logic [31:0] addr);
    return addr[31:28] == 4'b0000 && addr[3:1] == 3'b000;
  endfunction

  function bit is_ring_word(logic [31:0] addr);
    return addr[31:28] == 4'b0010;
  endfunction

  function bit is_overflow_entry(logic [31:0] addr);
    return addr[31:28] == 4'b0001 && addr[27:12] == 16'h0000;
  endfunction

  // request kinds in address map order
  localparam int KIND_CONTEXT = 0;
  localparam int KIND_BOUNDARY = 1;
  localparam int KIND_RING = 2;
  localparam int KIND_OVERFLOW = 3;

  function int request_kind(logic [31:0] addr);
    if (is_ring_word(addr)) return KIND_RING;
    if (is_overflow_entry(addr)) return KIND_OVERFLOW;
    if (addr[0]) return KIND_BOUNDARY;
    return KIND_CONTEXT;
  endfunction

  function string kind_name(int kind);
    string names[4] = '{"context line", "boundary line", "spill ring word", "overflow ring entry"};
    return names[kind];
  endfunction

  // check a request against the address map, the mask rules and the fixed read tags
  function void check_format(logic write, logic [31:0] addr, logic [4:0] tag, logic [3:0] mask);
    if (!is_line(addr) && !is_ring_word(addr) && !is_overflow_entry(addr)) begin
      fail($sformatf("request to unused address %h", addr));
    end else if (write) begin
      if (tag != 5'd0) fail($sformatf("write to %h with tag %0d", addr, tag));
      if (!is_ring_word(addr) && mask != 4'b1111) fail($sformatf("write to %h with mask %b", addr, mask));
      if (is_ring_word(addr) && mask == 4'b0000) fail($sformatf("spill ring write to %h with no lane", addr));
    end else if (is_line(addr)) begin
      if (tag > 5'd23 || tag[0] != addr[0]) fail($sformatf("line read of %h with tag %0d", addr, tag));
    end else if (is_ring_word(addr)) begin
      if (tag < 5'd24 || tag == 5'd29) fail($sformatf("ring read of %h with tag %0d", addr, tag));
    end else if (tag != 5'd29) begin
      fail($sformatf("overflow ring read of %h with tag %0d", addr, tag));
    end
  endfunction

  function void note(int kind, logic [31:0] addr, logic [127:0] data);
    access_t access;
    if (!logging) return;
    access.cycle = cycle;
    access.kind = kind;
    access.addr = addr;
    access.data = data;
    accesses.push_back(access);
  endfunction

  // hold reads until release
  function void hold(logic [31:0] addr);
    held[addr] = 1;
  endfunction

  function void release_all();
    hold_all = 0;
    held.delete();
  endfunction

  function bit is_held(logic [31:0] addr);
    return hold_all || held.exists(addr);
  endfunction

  function void discard_reads();
    pending.delete();
    foreach (tag_busy[i]) tag_busy[i] = 0;
  endfunction

  // A response of the old session carries a context that no QP has, so installing it shows up as a request.
  function logic [127:0] stale_data();
    rcc_pkg::ctx_line_t line;
    line = '0;
    line.armed = 1;
    line.snd_una = 24'h5A_5A00;
    line.snd_nxt = 24'h5A_5A40;
    line.msg_start = 24'h5A_5A00;
    line.bnd_count = 3'd1;
    return line;
  endfunction

  initial begin
    cm_req_credit = 0;
    cm_rsp_valid = 0;
    cm_rsp_tag = '0;
    cm_rsp_data = '0;
    cm_restart_ack = 0;
  end

  always @(posedge clk) begin
    cycle++;
    cm_req_credit <= 0;
    cm_rsp_valid <= 0;

    // judge outputs once the first reset has acted
    if (!rst_n) reset_cycles++;
    else reset_cycles = 0;
    if (reset_cycles >= 3) judged = 1;
    if (reset_cycles >= 3 && !cm_restart_req) fail("cm_restart_req low while rst_n is asserted");

    // The RCC may drop cm_restart_req only after the acknowledge has been low and then high in this restart.
    if (judged) begin
      if (cm_restart_req && !req_previous) begin
        ack_low_seen = 0;
        ack_high_seen = 0;
      end
      if (cm_restart_req && !cm_restart_ack) ack_low_seen = 1;
      if (cm_restart_req && cm_restart_ack && ack_low_seen) ack_high_seen = 1;
      if (!cm_restart_req && req_previous && !ack_high_seen) begin
        fail("cm_restart_req fell before cm_restart_ack went low and then high in this restart");
      end
      req_previous = cm_restart_req;
    end

    // send due credits into the wire
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      void'(credit_due.pop_front());
      credit_wire.push_back(cycle + wire_delay);
    end

    // deliver credits from the wire whatever the handshake does
    if (credit_wire.size() > 0 && credit_wire[0] <= cycle) begin
      void'(credit_wire.pop_front());
      cm_req_credit <= 1;
      if (state == SESSION) rcc_credits++;
    end

    if (judged && (state != SESSION || cm_restart_req)) begin

      // enter the restart
      if (state == SESSION) begin
        state = RESTART;
        restart_cycle = cycle;
        restart_wait = restart_delay;
        stale_left = stale_cycles;
        credit_due.delete();
        credit_owed.delete();
        $display("[%0d] context memory: restart requested, %0d reads and %0d credits in flight", cycle,
                 pending.size(), credit_wire.size());
        if (stale_left == 0) discard_reads();
      end
      if (cm_req_valid && rst_n && cm_restart_req) fail("request while cm_restart_req is high");
      if (cm_rsp_credit && cm_restart_req) begin
        ignored_credits++;
        if (rst_n) fail("response credit while cm_restart_req is high");
      end

      // send old responses, which the RCC must ignore
      if (state == RESTART && stale_left > 0) begin
        stale_left--;
        if (pending.size() > 0) begin
          cm_rsp_valid <= 1;
          cm_rsp_tag <= pending[0].tag;
          cm_rsp_data <= stale_data();
          void'(pending.pop_front());
          stale_sent++;
        end
        if (stale_left == 0) discard_reads();
      end

      // acknowledge at the earliest cycle the rule allows
      if (state == RESTART) begin
        if (restart_wait > 0) restart_wait--;
        if (restart_wait == 0 && stale_left == 0 && credit_wire.size() == 0 && !cm_restart_ack) begin
          cm_restart_ack <= 1;
          ack_cycle = cycle;
          state = ACKED;
        end
      end else if (state == ACKED && !cm_restart_req) begin
        rcc_credits = CM_REQ_CREDITS_TB;
        rsp_credits = CM_RSP_CREDITS_TB;
        state = SESSION;
        restarts++;
        ack_drop_left = ack_drop_delay;
        $display("[%0d] context memory: restart done, acknowledged %0d cycles after the request", cycle,
                 ack_cycle - restart_cycle);
      end
    end

    // drop the acknowledge after the chosen delay, even if a new restart has begun meanwhile
    if (ack_drop_left == 0) begin
      cm_restart_ack <= 0;
      ack_drop_left = -1;
    end else if (ack_drop_left > 0) begin
      ack_drop_left--;
    end

    if (judged && state == SESSION) begin

      // take one request
      if (cm_req_valid) begin
        if (rcc_credits == 0) fail($sformatf("request to %h without a credit", cm_req_addr));
        else rcc_credits--;
        credit_due.push_back(cycle + credit_delay + (credit_spread > 0 ? $urandom_range(credit_spread) : 0));
        check_format(cm_req_write, cm_req_addr, cm_req_tag, cm_req_mask);
        if (cm_req_write) begin
          writes++;
          kind_writes[request_kind(cm_req_addr)]++;
          foreach (pending[i]) begin
            if (pending[i].addr == cm_req_addr && is_line(cm_req_addr)) begin
              fail($sformatf("write to line %h while a read of it is outstanding", cm_req_addr));
            end
          end
          write_word(cm_req_addr, cm_req_data, cm_req_mask);
          note(ACCESS_WRITE, cm_req_addr, cm_req_data);
        end else begin
          read_t read;
          reads++;
          kind_reads[request_kind(cm_req_addr)]++;
          if (cm_req_addr[31:28] == 4'b0000 && cm_req_addr[3:0] == 4'b0000) context_reads++;
          if (tag_busy[cm_req_tag]) fail($sformatf("read tag %0d reused while outstanding", cm_req_tag));
          tag_busy[cm_req_tag] = 1;
          read.tag = cm_req_tag;
          read.addr = cm_req_addr;
          read.data = read_word(cm_req_addr);
          read.due = cycle + latency + (jitter > 0 ? $urandom_range(jitter) : 0);
          pending.push_back(read);
          note(ACCESS_READ, cm_req_addr, '0);
        end
      end

      // A response driven at this edge is on the pins in the next cycle, and its credit pulse two cycles
      // later is seen here three edges after it was driven.
      if (credit_owed.size() > 0 && credit_owed[0] < cycle) begin
        fail("no response credit two cycles after a response");
        void'(credit_owed.pop_front());
      end
      if (cm_rsp_credit) begin
        if (credit_owed.size() > 0 && credit_owed[0] == cycle) void'(credit_owed.pop_front());
        else fail("response credit without a response two cycles earlier");
      end

      // take response credits back
      if (cm_rsp_credit) begin
        rsp_credits++;
        if (rsp_credits > CM_RSP_CREDITS_TB) begin
          fail($sformatf("response credits at %0d, above %0d", rsp_credits, CM_RSP_CREDITS_TB));
        end
      end

      // send one due response, any tag first, or the oldest read first with in_order set
      if (rsp_credits > 0) begin
        int chosen;
        chosen = -1;
        if (in_order) begin
          if (pending.size() > 0 && pending[0].due <= cycle && !is_held(pending[0].addr)) chosen = 0;
        end else begin
          foreach (pending[i]) begin
            if (pending[i].due <= cycle && !is_held(pending[i].addr) && (chosen < 0 || $urandom_range(1) == 1)) begin
              chosen = i;
            end
          end
        end
        if (chosen >= 0) begin
          cm_rsp_valid <= 1;
          cm_rsp_tag <= pending[chosen].tag;
          cm_rsp_data <= pending[chosen].data;
          credit_owed.push_back(cycle + 3);
          note(ACCESS_RESPONSE, pending[chosen].addr, pending[chosen].data);
          tag_busy[pending[chosen].tag] = 0;
          pending.delete(chosen);
          rsp_credits--;
        end
      end
    end
  end

endmodule
