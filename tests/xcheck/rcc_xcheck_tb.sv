// Four-state reset check of the RCC top

`timescale 1ns / 1ps

module rcc_xcheck_tb;

  localparam real CLK_HALF = 0.625;
  localparam real PCLK_HALF = 5.0;
  localparam real TCK_HALF = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int TAG_CLEAR_CYCLES = 128;
  localparam int READY_LIMIT = 1000;
  localparam int QUIET_CYCLES = 400;
  localparam logic [31:0] IDCODE = 32'h1ACC_0001;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic presetn;
  logic trst_n;

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  // quiet inputs
  logic ack_valid = 1'b0;
  logic [63:0] ack_data = '0;
  logic tx_valid = 1'b0;
  logic [63:0] tx_data = '0;
  logic rtx_ready = 1'b1;
  logic rxbus_in_valid = 1'b0;
  logic rxbus_in_sop = 1'b0;
  logic rxbus_in_eop = 1'b0;
  logic [5:0] rxbus_in_mty = '0;
  logic [511:0] rxbus_in_data = '0;
  logic cm_req_credit = 1'b0;
  logic cm_rsp_valid = 1'b0;
  logic [4:0] cm_rsp_tag = '0;
  logic [127:0] cm_rsp_data = '0;
  logic cm_restart_ack = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // outputs
  logic ack_ready;
  logic tx_ready;
  logic rtx_valid;
  logic [95:0] rtx_data;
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
  logic cm_rsp_credit;
  logic cm_restart_req;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tdo;
  logic [19:0] scan_out;

  rcc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ack_valid(ack_valid),
    .ack_ready(ack_ready),
    .ack_data(ack_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .rtx_valid(rtx_valid),
    .rtx_ready(rtx_ready),
    .rtx_data(rtx_data),
    .rxbus_in_valid(rxbus_in_valid),
    .rxbus_in_sop(rxbus_in_sop),
    .rxbus_in_eop(rxbus_in_eop),
    .rxbus_in_mty(rxbus_in_mty),
    .rxbus_in_data(rxbus_in_data),
    .rxbus_out_valid(rxbus_out_valid),
    .rxbus_out_sop(rxbus_out_sop),
    .rxbus_out_eop(rxbus_out_eop),
    .rxbus_out_mty(rxbus_out_mty),
    .rxbus_out_data(rxbus_out_data),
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
    .cm_restart_ack(cm_restart_ack),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // answer the restart handshake as DMA does
  always @(posedge clk) begin
    if (!cm_restart_ack && cm_restart_req === 1'b1) begin
      cm_restart_ack <= 1'b1;
    end else if (cm_restart_ack && cm_restart_req === 1'b0) begin
      cm_restart_ack <= 1'b0;
    end
  end

  // control outputs under check
  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{"ack_ready", "tx_ready", "rtx_valid", "cm_req_valid", "cm_rsp_credit", "cm_restart_req",
                              "rxbus_out_valid", "scan_out", "tdo", "apb_pready", "apb_pslverr"};
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int init_count [OUTPUTS];
  logic [OUTPUTS-1:0] unknown_now;
  bit strict = 1'b0;
  bit watching = 1'b0;
  int cycle = 0;
  int errors = 0;

  task automatic note(input int index, input logic unknown);
    if (unknown) begin
      if (strict) begin
        if (unknown_count[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("xcheck: ERROR %s unknown at %0.3f ns (clk cycle %0d after reset release)", names[index], $realtime,
                   cycle);
        end
        unknown_count[index]++;
      end else begin
        if (init_count[index] == 0) begin
          $display("xcheck: note %s unknown during initialization at %0.3f ns (cycle %0d)", names[index], $realtime,
                   cycle);
        end
        init_count[index]++;
      end
    end
  endtask

  // sample clk outputs between edges
  always @(negedge clk) begin
    if (watching) begin
      cycle++;
      unknown_now[0] = $isunknown(ack_ready);
      unknown_now[1] = $isunknown(tx_ready);
      unknown_now[2] = $isunknown(rtx_valid);
      unknown_now[3] = $isunknown(cm_req_valid);
      unknown_now[4] = $isunknown(cm_rsp_credit);
      unknown_now[5] = $isunknown(cm_restart_req);
      unknown_now[6] = $isunknown(rxbus_out_valid);
      unknown_now[7] = $isunknown(scan_out);
      unknown_now[8] = $isunknown(tdo);
      for (int i = 0; i <= 8; i++) begin
        note(i, unknown_now[i]);
      end
    end
  end

  // sample APB outputs between edges
  always @(negedge pclk) begin
    if (watching) begin
      note(9, $isunknown(apb_pready));
      note(10, $isunknown(apb_pslverr));
    end
  end

  // step TAP one cycle, sampling TDO before the rising edge
  task automatic tck_cycle(input logic tms_value, output logic tdo_value);
    tms = tms_value;
    #(TCK_HALF);
    tdo_value = tdo;
    note(8, $isunknown(tdo));
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  logic sampled;
  logic [31:0] idcode_read;
  int ready_cycle = -1;

  initial begin
    $display("xcheck: power-up with tck parked at 0, trst_n, rst_n and presetn asserted");

    // Start every reset unknown and assert it 1 ps later, because the behavioral asynchronous resets act only on
    // an edge.
    rst_n = 1'bx;
    presetn = 1'bx;
    trst_n = 1'bx;
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;

    // hold resets for a few cycles of each clock
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;
    $display("xcheck: rst_n and presetn released at %0.3f ns, trst_n held low", $realtime);

    // wait for tag clear and restart handshake
    repeat (TAG_CLEAR_CYCLES) @(posedge clk);
    while (ready_cycle < 0 && cycle < READY_LIMIT) begin
      @(posedge clk);
      if (ack_ready === 1'b1 && tx_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    if (ready_cycle < 0) begin
      $display("xcheck: ERROR ack_ready and tx_ready not both 1 within %0d cycles of reset release", READY_LIMIT);
      errors++;
    end else begin
      $display("xcheck: ack_ready and tx_ready at 1 from cycle %0d, cm_restart_req %b", ready_cycle, cm_restart_req);
    end

    // check every cycle with no traffic offered
    strict = 1'b1;
    $display("xcheck: checking control outputs for %0d idle cycles from cycle %0d", QUIET_CYCLES, cycle);
    repeat (QUIET_CYCLES) @(posedge clk);

    // release TAP reset and read IDCODE
    $display("xcheck: releasing trst_n at %0.3f ns and reading IDCODE", $realtime);
    #(TCK_HALF);
    trst_n = 1'b1;

    // walk from Test-Logic-Reset to Shift-DR
    repeat (5) tck_cycle(1'b1, sampled);
    tck_cycle(1'b0, sampled);
    tck_cycle(1'b1, sampled);
    tck_cycle(1'b0, sampled);
    tck_cycle(1'b0, sampled);

    // shift IDCODE, leaving on the last bit
    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, sampled);
      idcode_read[i] = sampled;
    end

    // update and idle
    tck_cycle(1'b1, sampled);
    tck_cycle(1'b0, sampled);
    repeat (4) tck_cycle(1'b0, sampled);
    if (idcode_read !== IDCODE) begin
      $display("xcheck: ERROR IDCODE read %h, expected %h", idcode_read, IDCODE);
      errors++;
    end else begin
      $display("xcheck: IDCODE read %h", idcode_read);
    end
    repeat (16) @(posedge clk);

    // report
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        $display("xcheck: %s unknown in %0d samples, first at %0.3f ns", names[i], unknown_count[i], first_unknown[i]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("xcheck: PASS, %0d control outputs known in every sample for %0d clk cycles after initialization",
               OUTPUTS, cycle - ready_cycle);
      $finish;
    end
    $display("xcheck: FAIL, %0d errors", errors);
    $fatal(1, "control outputs unknown or not ready after reset");
  end

endmodule
