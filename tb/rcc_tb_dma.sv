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

  localparam int CM_REQ_CREDITS_TB = rcc_pkg::CM_REQ_CREDITS;
  localparam int CM_RSP_CREDITS_TB = rcc_pkg::CM_RSP_CREDITS;

  typedef struct {
    logic [4:0] tag;
    logic [31:0] addr;
    logic [127:0] data;
    longint due;
  } read_t;

  // settings the test may change
  int latency = 24;
  int jitter = 0;
  int credit_delay = 1;
  int credit_spread = 0;
  int restart_delay = 3;

  // contents and counters
  logic [127:0] memory [logic [31:0]];
  longint cycle;
  longint context_reads;
  longint reads;
  longint writes;
  int errors;
  int rcc_credits;
  int rsp_credits;
  int restarts;
  int reset_cycles;
  bit restarting;
  int restart_wait;
  read_t pending[$];
  longint credit_due[$];
  bit tag_busy [32];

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

  // context and boundary lines of region 0
  function bit is_line(logic [31:0] addr);
    return addr[31:28] == 4'b0000 && addr[3:1] == 3'b000;
  endfunction

  function void discard();
    pending.delete();
    credit_due.delete();
    foreach (tag_busy[i]) tag_busy[i] = 0;
  endfunction

  initial begin
    cm_req_credit = 0;
    cm_rsp_valid = 0;
    cm_rsp_tag = '0;
    cm_rsp_data = '0;
    cm_restart_ack = 0;
    restarting = 1;
  end

  always @(posedge clk) begin
    cycle++;
    cm_req_credit <= 0;
    cm_rsp_valid <= 0;

    // outputs are not judged until reset has acted
    if (!rst_n) reset_cycles++;
    else reset_cycles = 0;

    if (!rst_n && reset_cycles < 3) begin
      discard();
      restarting = 1;
      restart_wait = restart_delay;
    end else if (cm_restart_req) begin

      // restart handshake
      if (cm_req_valid && rst_n) fail("request while cm_restart_req is high");
      if (cm_rsp_credit && rst_n) fail("response credit while cm_restart_req is high");
      discard();
      if (!restarting) begin
        restarting = 1;
        restart_wait = restart_delay;
      end
      if (restart_wait > 0) restart_wait--;
      else cm_restart_ack <= 1;
    end else begin
      if (!rst_n) fail("cm_restart_req low while rst_n is asserted");

      // finish the handshake, credits are full from here on
      if (restarting && cm_restart_ack) begin
        cm_restart_ack <= 0;
        rcc_credits = CM_REQ_CREDITS_TB;
        rsp_credits = CM_RSP_CREDITS_TB;
        restarting = 0;
        restarts++;
      end
      if (restarting) begin
        if (cm_req_valid) fail("request before the restart handshake finished");
      end else begin

        // take one request
        if (cm_req_valid) begin
          if (rcc_credits == 0) fail($sformatf("request to %h without a credit", cm_req_addr));
          else rcc_credits--;
          credit_due.push_back(cycle + credit_delay + (credit_spread > 0 ? $urandom_range(credit_spread) : 0));
          if (cm_req_write) begin
            writes++;
            foreach (pending[i]) begin
              if (pending[i].addr == cm_req_addr && is_line(cm_req_addr)) begin
                fail($sformatf("write to line %h while a read of it is outstanding", cm_req_addr));
              end
            end
            write_word(cm_req_addr, cm_req_data, cm_req_mask);
          end else begin
            read_t read;
            reads++;
            if (cm_req_addr[31:28] == 4'b0000 && cm_req_addr[3:0] == 4'b0000) context_reads++;
            if (tag_busy[cm_req_tag]) fail($sformatf("read tag %0d reused while outstanding", cm_req_tag));
            tag_busy[cm_req_tag] = 1;
            read.tag = cm_req_tag;
            read.addr = cm_req_addr;
            read.data = read_word(cm_req_addr);
            read.due = cycle + latency + (jitter > 0 ? $urandom_range(jitter) : 0);
            pending.push_back(read);
          end
        end

        // return request credits in order
        if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          cm_req_credit <= 1;
          rcc_credits++;
        end

        // take response credits back
        if (cm_rsp_credit) begin
          rsp_credits++;
          if (rsp_credits > CM_RSP_CREDITS_TB) fail("more response credits returned than responses sent");
        end

        // send one due response, any tag first
        if (rsp_credits > 0) begin
          int chosen;
          chosen = -1;
          foreach (pending[i]) begin
            if (pending[i].due <= cycle && (chosen < 0 || $urandom_range(1) == 1)) chosen = i;
          end
          if (chosen >= 0) begin
            cm_rsp_valid <= 1;
            cm_rsp_tag <= pending[chosen].tag;
            cm_rsp_data <= pending[chosen].data;
            tag_busy[pending[chosen].tag] = 0;
            pending.delete(chosen);
            rsp_credits--;
          end
        end
      end
    end
  end

endmodule
