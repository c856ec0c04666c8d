// MBIST through the TAP on the netlist

module rcc_mbist_tb;

  localparam longint CYCLE_LIMIT = 50000;
  localparam int POLL_LIMIT = 60;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ACC_0001;
  localparam logic [3:0] IR_SEGSEL = 4'b0010;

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

  longint cycle = 0;
  int errors = 0;

  // clocks: core 800 MHz, APB 100 MHz, TCK 25 MHz, unrelated in phase
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #5 pclk = ~pclk;
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever #20 tck = ~tck;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // answer the context memory restart as DMA does
  always @(posedge clk) cm_restart_ack <= cm_restart_req;

  function automatic void fail(string text);
    errors++;
    $display("FAIL  %s", text);
  endfunction

  // JTAG master, TMS and TDI change on the falling edge
  task automatic jtag_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_reset();
    bit out;
    repeat (5) jtag_step(1, 0, out);
    jtag_step(0, 0, out);
  endtask

  // Scan an instruction or data register from Run-Test/Idle back to Run-Test/Idle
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
    jtag_step(0, 0, out);
  endtask

  // Scan the segment chain with every SIB open. From TDI it holds SIB 0, the top's register (fail[2:0], done,
  // start), then SIB k and slice k-1's register (fail[4:0], done, start) for k = 1 to 4.
  task automatic segment_scan(input bit start, output bit [4:0] done, output bit [22:0] fails);
    bit bits [$];
    int owner [$];
    int field [$];
    int length;
    int width;
    logic [63:0] value;
    logic [63:0] captured;
    for (int segment = 0; segment < 5; segment++) begin
      bits.push_back(1'b1);
      owner.push_back(-1);
      field.push_back(0);
      width = segment == 0 ? 5 : 7;
      for (int index = width - 1; index >= 0; index--) begin
        bits.push_back(index == 0 ? start : 1'b0);
        owner.push_back(segment);
        field.push_back(index);
      end
    end
    length = bits.size();
    value = '0;
    foreach (bits[position]) value[length - 1 - position] = bits[position];
    jtag_scan(0, length, value, captured);
    done = '0;
    fails = '0;
    foreach (bits[position]) begin
      if (owner[position] < 0 || field[position] == 0) continue;
      if (field[position] == 1) done[owner[position]] = captured[length - 1 - position];
      else if (owner[position] == 0) fails[field[position] - 2] = captured[length - 1 - position];
      else fails[3 + 5 * (owner[position] - 1) + field[position] - 2] = captured[length - 1 - position];
    end
  endtask

  // name of each fail bit
  function automatic string macro_name(int index);
    string top_macros [3] = '{"miss queue", "segment buffer 0", "segment buffer 1"};
    string slice_macros [5] = '{"tag", "context bank 0", "context bank 1", "boundary bank 0", "boundary bank 1"};
    if (index < 3) return $sformatf("top %s", top_macros[index]);
    return $sformatf("u_slice%0d %s", (index - 3) / 5, slice_macros[(index - 3) % 5]);
  endfunction

  initial begin
    logic [63:0] captured;
    bit [4:0] done;
    bit [22:0] fails;
    bit [22:0] ignored;
    longint start_cycle;
    longint cycles;
    int polls;

    // hold every functional input idle
    {ack_valid, ack_data, tx_valid, tx_data, rxbus_in_valid, rxbus_in_sop, rxbus_in_eop, rxbus_in_mty} = '0;
    rxbus_in_data = '0;
    rtx_ready = 1'b1;
    {cm_req_credit, cm_rsp_valid, cm_rsp_tag, cm_rsp_data} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    {test_mode, scan_en, scan_in} = '0;
    tms = 1'b1;
    tdi = 1'b0;

    // reset every domain, then let the slices clear their tags
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (400) @(posedge clk);
    $display("[%0d] resets released", cycle);

    // identify the device
    start_cycle = cycle;
    jtag_reset();
    jtag_scan(0, 32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %h, expected %h", captured[31:0], IDCODE_VALUE));
    else $display("[%0d] IDCODE %h", cycle, captured[31:0]);

    // select the segment chain and open every SIB
    jtag_scan(1, 4, {60'h0, IR_SEGSEL}, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("instruction register captured %b", captured[3:0]));
    jtag_scan(0, 5, 64'h1f, captured);
    $display("[%0d] SEGSEL loaded, five SIBs open", cycle);

    // start every controller, then poll done
    segment_scan(1'b1, done, ignored);
    $display("[%0d] start bits set", cycle);
    polls = 0;
    do begin
      segment_scan(1'b1, done, fails);
      polls++;
      $display("[%0d] poll %0d: done %b, fail %b", cycle, polls, done, fails);
    end while (done != 5'b11111 && polls < POLL_LIMIT && cycle - start_cycle < CYCLE_LIMIT);
    cycles = cycle - start_cycle;

    // judge every macro
    if (done != 5'b11111) fail($sformatf("controllers not done after %0d polls: done %b", polls, done));
    for (int index = 0; index < 23; index++) begin
      if (fails[index]) fail($sformatf("%s reads fail", macro_name(index)));
    end
    if (cycles > CYCLE_LIMIT) fail($sformatf("%0d core cycles, limit %0d", cycles, CYCLE_LIMIT));

    // release the controllers, and see done fall
    segment_scan(1'b0, done, ignored);
    segment_scan(1'b0, done, ignored);
    if (done != 5'b00000) fail($sformatf("done bits %b after the start bits fell", done));

    if (errors != 0) $fatal(1, "MBIST FAIL: %0d error(s), %0d core cycles", errors, cycles);
    $display("MBIST PASS: all 23 macros read pass, %0d core cycles from TAP reset to the passing read (limit %0d)",
             cycles, CYCLE_LIMIT);
    $finish;
  end

endmodule
