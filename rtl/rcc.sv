// RCC top level

module rcc import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic ack_valid,
  output logic ack_ready,
  input  logic [63:0] ack_data,
  input  logic tx_valid,
  output logic tx_ready,
  input  logic [63:0] tx_data,
  output logic rtx_valid,
  input  logic rtx_ready,
  output logic [95:0] rtx_data,
  input  logic rxbus_in_valid,
  input  logic rxbus_in_sop,
  input  logic rxbus_in_eop,
  input  logic [5:0] rxbus_in_mty,
  input  logic [511:0] rxbus_in_data,
  output logic rxbus_out_valid,
  output logic rxbus_out_sop,
  output logic rxbus_out_eop,
  output logic [5:0] rxbus_out_mty,
  output logic [511:0] rxbus_out_data,
  output logic cm_req_valid,
  output logic cm_req_write,
  output logic [CM_ADDR_W-1:0] cm_req_addr,
  output logic [CM_TAG_W-1:0] cm_req_tag,
  output logic [3:0] cm_req_mask,
  output logic [127:0] cm_req_data,
  input  logic cm_req_credit,
  input  logic cm_rsp_valid,
  input  logic [CM_TAG_W-1:0] cm_rsp_tag,
  input  logic [127:0] cm_rsp_data,
  output logic cm_rsp_credit,
  output logic cm_restart_req,
  input  logic cm_restart_ack,
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  output logic tdo,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [19:0] scan_out
);

  // order cm port clients by priority
  localparam int CM_EVICT = 0;
  localparam int CM_FILL = 1;
  localparam int CM_SPILL = 2;
  localparam int CM_RING_WRITE = 3;
  localparam int CM_RING_READ = 4;
  localparam int CM_REWIND = 5;
  localparam int CM_CLIENTS = 6;
  localparam logic [CM_TAG_W-1:0] RING_TAG = 5'd29;

  logic rst_sync_n;
  logic func_rst_n;
  logic [4:0] mbist_start;
  logic [4:0] mbist_done;
  logic [4:0] start_sync;
  logic top_mbist_running;
  logic top_mbist_done;
  logic [2:0] top_mbist_fail;
  logic mbist_active;
  logic init_done;
  logic port_allow;
  logic [NUM_SLICES-1:0] slice_init_done;
  logic [NUM_SLICES-1:0] slice_hold_n;
  logic [NUM_SLICES-1:0] slice_rst_n;
  logic [4:0] slice_mbist_fail [NUM_SLICES];
  logic [4:0] slice_fail_held [NUM_SLICES];

  logic mbist_en;
  logic mbist_ce;
  logic mbist_we;
  logic [7:0] mbist_addr;
  logic mbist_wbit;
  logic mbist_cmp;
  logic mbist_ebit;
  logic [2:0] macro_fail;

  logic presetn_sync;
  logic reg_sweep_enable;
  logic [15:0] reg_timeout;
  logic [3:0] reg_retry_max;
  logic [15:0] reg_tick_div;
  logic [1:0] status_clear;
  logic [3:0] status;
  logic [15:0] cfg_timeout;
  logic [3:0] cfg_retry_max;
  logic [15:0] cfg_tick_div;
  logic cfg_sweep_enable;
  logic cfg_valid;
  logic bad_event;
  logic spill_overflow;
  logic [NUM_SLICES-1:0] slice_spill_overflow;
  logic rewind_overflow;
  logic [TIME_W-1:0] time_now;
  logic [TIME_W-1:0] time_slices;

  logic ingress_ack_ready;
  logic ingress_tx_ready;
  logic [NUM_SLICES-1:0] slice_ack_valid;
  logic [NUM_SLICES-1:0] slice_ack_ready;
  logic [63:0] slice_ack_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] slice_tx_valid;
  logic [NUM_SLICES-1:0] slice_tx_ready;
  logic [63:0] slice_tx_data [NUM_SLICES];
  logic [5:0] held_events [NUM_SLICES];
  logic [7:0] missq_free;
  logic timeout_valid;
  logic timeout_ready;
  logic [QPN_W-1:0] timeout_qpn;

  logic [NUM_SLICES-1:0] req_valid;
  logic [95:0] req_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] req_credit;
  logic rewind_request_valid;
  logic rewind_request_ready;
  logic [95:0] rewind_request_data;

  logic [NUM_SLICES-1:0] miss_valid;
  logic [NUM_SLICES-1:0] miss_first;
  logic [2:0] miss_mshr [NUM_SLICES];
  logic [63:0] miss_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] miss_credit;
  logic start_valid;
  logic [4:0] start_list;
  logic [QPN_W-1:0] start_qpn;
  logic start_room;
  logic installed_valid;
  logic [4:0] installed_list;
  logic [NUM_SLICES-1:0] replay_room;
  logic [NUM_SLICES-1:0] replay_reserve;
  logic [NUM_SLICES-1:0] replay_cancel;
  logic replay_valid;
  logic [1:0] replay_slice;
  logic [2:0] replay_mshr;
  logic [63:0] replay_event;
  logic [NUM_SLICES-1:0] miss_unlock;
  logic [2:0] miss_unlock_mshr [NUM_SLICES];
  logic [NUM_SLICES*MSHR_DEPTH-1:0] list_lock;

  logic [NUM_SLICES-1:0] fill_valid;
  logic [NUM_SLICES-1:0] fill_ready;
  logic [1:0] fill_kind [NUM_SLICES];
  logic [2:0] fill_mshr [NUM_SLICES];
  logic [QPN_W-1:0] fill_qpn [NUM_SLICES];
  logic [127:0] fill_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] install_valid;
  logic [NUM_SLICES-1:0] install_grant;
  logic [2:0] install_mshr;
  logic [QPN_W-1:0] install_qpn;
  logic [127:0] install_ctx;
  logic [127:0] install_bnd;

  logic [NUM_SLICES-1:0] mem_valid;
  logic [2:0] mem_kind [NUM_SLICES];
  logic [QPN_W-1:0] mem_qpn [NUM_SLICES];
  logic [7:0] mem_index [NUM_SLICES];
  logic [127:0] mem_data [NUM_SLICES];
  logic [NUM_SLICES-1:0] mem_credit;
  logic take;
  logic [1:0] take_slice;
  mem_kind_t take_kind;
  logic [SPILL_IDX_W-1:0] search_head;
  logic [7:0] search_count;
  logic [QPN_W-1:0] head_qpn [NUM_SLICES];
  logic [3:0] head_order [NUM_SLICES];
  logic [NUM_SLICES-1:0] head_fenced;
  logic [NUM_SLICES-1:0] inbox_fence;
  logic [3:0] arriving_order [NUM_SLICES];
  logic [NUM_SLICES-1:0] arriving_fenced;
  logic [NUM_SLICES-1:0] arriving_inbox_fence;
  logic [1:0] rewind_pending_slice;
  logic [NUM_SLICES-1:0] rewind_pending_slices;
  logic [QPN_W-1:0] rewind_pending_qpn;
  logic [3:0] rewind_pending_order;
  logic [QPN_W-1:0] take_qpn;
  logic [7:0] take_index;
  logic [127:0] take_data;
  logic [1:0] victim_space;
  logic [1:0] spill_space;
  logic rewind_idle;
  logic [1:0] check_slice;
  logic [QPN_W-1:0] check_qpn;
  logic check_hazard;
  logic armed_valid;
  logic [1:0] armed_space;
  logic [QPN_W-1:0] armed_qpn;
  logic [TIME_W-1:0] armed_deadline;
  logic ring_crowded;
  logic [QPN_W-1:0] lookup_qpn;
  logic [SPILL_WORD_W-1:0] lookup_word;
  logic lookup_hit;
  logic [127:0] lookup_data;

  logic [CM_CLIENTS-1:0] client_valid;
  logic [CM_CLIENTS-1:0] client_write;
  logic [CM_ADDR_W-1:0] client_addr [CM_CLIENTS];
  logic [CM_TAG_W-1:0] client_tag [CM_CLIENTS];
  logic [3:0] client_mask [CM_CLIENTS];
  logic [127:0] client_data [CM_CLIENTS];
  logic [CM_CLIENTS-1:0] client_ready;
  logic can_issue_next;
  logic rsp_valid;
  logic [CM_TAG_W-1:0] rsp_tag;
  logic [127:0] rsp_data;
  logic cm_restarting;

  // synchronize core reset
  rcc_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_sync_n)
  );

  // connect test access port
  assign mbist_done[0] = top_mbist_done;

  rcc_test_access u_test_access (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail_top(top_mbist_fail),
    .mbist_fail_slice0(slice_fail_held[0]),
    .mbist_fail_slice1(slice_fail_held[1]),
    .mbist_fail_slice2(slice_fail_held[2]),
    .mbist_fail_slice3(slice_fail_held[3])
  );

  // bring start levels into clk
  for (genvar segment = 0; segment < 5; segment++) begin : g_start_sync
    rcc_sync_2ff u_sync (
      .clk(clk),
      .rst_n(rst_sync_n),
      .d(mbist_start[segment]),
      .q(start_sync[segment])
    );
  end

  // run top MBIST
  rcc_mbist_ctrl #(.MACROS(3)) u_mbist (
    .clk(clk),
    .rst_n(rst_sync_n),
    .start(start_sync[0]),
    .running(top_mbist_running),
    .done(top_mbist_done),
    .fail(top_mbist_fail),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .macro_fail(macro_fail)
  );

  // hold functional logic in reset during MBIST
  // Count a start level held by the TAP as a running test until it drops. The cm port then restarts once, after the
  // last controller.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mbist_active <= 1'b0;
      func_rst_n <= 1'b0;
    end else begin
      mbist_active <= (|start_sync) || top_mbist_running;
      func_rst_n <= !mbist_active;
    end
  end

  // reset slices during other MBIST runs
  // Hold a slice in reset while any other controller runs, because its replay locks and MSHRs refer to top state that
  // is being cleared. A slice running its own test clears its functional state itself and is left alone. The pin
  // drives the reset directly in test mode.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slice_hold_n <= '1;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        slice_hold_n[k] <= !(mbist_active && !start_sync[k + 1]);
      end
    end
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_slice_reset
    assign slice_rst_n[k] = rst_n && (test_mode || slice_hold_n[k]);
  end

  // keep slice fail bits until the next start
  // A slice's controller loses its fail bits to the hold above once its start level falls, so the TAP reads a copy
  // that follows the slice while its start level is high and keeps the last value after.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        slice_fail_held[k] <= '0;
      end
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (start_sync[k + 1]) begin
          slice_fail_held[k] <= slice_mbist_fail[k];
        end
      end
    end
  end

  // gate event ports until ready
  // Close them too while the overflow ring is crowded, so that an install always finds room for its armed victim.
  always_ff @(posedge clk) begin
    if (!func_rst_n) begin
      init_done <= 1'b0;
      port_allow <= 1'b0;
    end else begin
      init_done <= (&slice_init_done) && !cm_restarting && cfg_valid;
      port_allow <= (&slice_init_done) && !cm_restarting && cfg_valid && !mbist_active && !ring_crowded;
    end
  end

  // connect APB registers and crossing
  rcc_apb_cfg u_apb_cfg (
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .presetn_sync(presetn_sync),
    .reg_sweep_enable(reg_sweep_enable),
    .reg_timeout(reg_timeout),
    .reg_retry_max(reg_retry_max),
    .reg_tick_div(reg_tick_div),
    .status_clear(status_clear),
    .status(status)
  );

  assign spill_overflow = (|slice_spill_overflow) || rewind_overflow;

  rcc_cfg_sync u_cfg_sync (
    .pclk(pclk),
    .presetn_sync(presetn_sync),
    .reg_sweep_enable(reg_sweep_enable),
    .reg_timeout(reg_timeout),
    .reg_retry_max(reg_retry_max),
    .reg_tick_div(reg_tick_div),
    .status_clear(status_clear),
    .status(status),
    .clk(clk),
    .rst_n(rst_sync_n),
    .cfg_timeout(cfg_timeout),
    .cfg_retry_max(cfg_retry_max),
    .cfg_tick_div(cfg_tick_div),
    .cfg_sweep_enable(cfg_sweep_enable),
    .cfg_valid(cfg_valid),
    .init_done(init_done),
    .mbist_active(mbist_active),
    .bad_event(bad_event),
    .spill_overflow(spill_overflow)
  );

  // count time base
  rcc_timebase u_timebase (
    .clk(clk),
    .rst_n(func_rst_n),
    .tick_div(cfg_tick_div),
    .time_now(time_now),
    .time_slices(time_slices)
  );

  // pass receive bus
  logic rxbus_mid_valid;
  logic rxbus_mid_sop;
  logic rxbus_mid_eop;
  logic [5:0] rxbus_mid_mty;
  logic [511:0] rxbus_mid_data;

  rcc_rxbus_stage u_rxbus_west (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .in_valid(rxbus_in_valid),
    .in_sop(rxbus_in_sop),
    .in_eop(rxbus_in_eop),
    .in_mty(rxbus_in_mty),
    .in_data(rxbus_in_data),
    .out_valid(rxbus_mid_valid),
    .out_sop(rxbus_mid_sop),
    .out_eop(rxbus_mid_eop),
    .out_mty(rxbus_mid_mty),
    .out_data(rxbus_mid_data)
  );

  rcc_rxbus_stage u_rxbus_east (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .in_valid(rxbus_mid_valid),
    .in_sop(rxbus_mid_sop),
    .in_eop(rxbus_mid_eop),
    .in_mty(rxbus_mid_mty),
    .in_data(rxbus_mid_data),
    .out_valid(rxbus_out_valid),
    .out_sop(rxbus_out_sop),
    .out_eop(rxbus_out_eop),
    .out_mty(rxbus_out_mty),
    .out_data(rxbus_out_data)
  );

  // steer incoming events
  // Close the event ports as soon as the reset synchronizer asserts, because the ready flops clear only at the
  // next edge and a beat taken in that cycle would be lost.
  assign ack_ready = ingress_ack_ready && rst_sync_n && func_rst_n;
  assign tx_ready = ingress_tx_ready && rst_sync_n && func_rst_n;

  rcc_ingress u_ingress (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .allow(port_allow),
    .ack_valid(ack_valid),
    .ack_ready(ingress_ack_ready),
    .ack_data(ack_data),
    .tx_valid(tx_valid),
    .tx_ready(ingress_tx_ready),
    .tx_data(tx_data),
    .timeout_valid(timeout_valid),
    .timeout_ready(timeout_ready),
    .timeout_qpn(timeout_qpn),
    .held_events(held_events),
    .missq_free(missq_free),
    .slice_ack_valid(slice_ack_valid),
    .slice_ack_ready(slice_ack_ready),
    .slice_ack_data(slice_ack_data),
    .slice_tx_valid(slice_tx_valid),
    .slice_tx_ready(slice_tx_ready),
    .slice_tx_data(slice_tx_data),
    .bad_event(bad_event)
  );

  // place slices
  assign scan_out[19:16] = 4'd0;

  rcc_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .slice_index(2'd0),
    .cfg_timeout(cfg_timeout),
    .cfg_retry_max(cfg_retry_max),
    .cfg_sweep_enable(cfg_sweep_enable),
    .time_now(time_slices),
    .ack_in_valid(slice_ack_valid[0]),
    .ack_in_ready(slice_ack_ready[0]),
    .ack_in_data(slice_ack_data[0]),
    .tx_in_valid(slice_tx_valid[0]),
    .tx_in_ready(slice_tx_ready[0]),
    .tx_in_data(slice_tx_data[0]),
    .fill_valid(fill_valid[0]),
    .fill_ready(fill_ready[0]),
    .fill_kind(fill_kind[0]),
    .fill_mshr(fill_mshr[0]),
    .fill_qpn(fill_qpn[0]),
    .fill_data(fill_data[0]),
    .req_valid(req_valid[0]),
    .req_data(req_data[0]),
    .req_credit(req_credit[0]),
    .miss_valid(miss_valid[0]),
    .miss_first(miss_first[0]),
    .miss_mshr(miss_mshr[0]),
    .miss_data(miss_data[0]),
    .miss_credit(miss_credit[0]),
    .miss_unlock(miss_unlock[0]),
    .miss_unlock_mshr(miss_unlock_mshr[0]),
    .mem_valid(mem_valid[0]),
    .mem_kind(mem_kind[0]),
    .mem_qpn(mem_qpn[0]),
    .mem_index(mem_index[0]),
    .mem_data(mem_data[0]),
    .mem_credit(mem_credit[0]),
    .held_events(held_events[0]),
    .init_done(slice_init_done[0]),
    .spill_overflow(slice_spill_overflow[0]),
    .mbist_start(mbist_start[1]),
    .mbist_done(mbist_done[1]),
    .mbist_fail(slice_mbist_fail[0])
  );

  rcc_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[7:4]),
    .slice_index(2'd1),
    .cfg_timeout(cfg_timeout),
    .cfg_retry_max(cfg_retry_max),
    .cfg_sweep_enable(cfg_sweep_enable),
    .time_now(time_slices),
    .ack_in_valid(slice_ack_valid[1]),
    .ack_in_ready(slice_ack_ready[1]),
    .ack_in_data(slice_ack_data[1]),
    .tx_in_valid(slice_tx_valid[1]),
    .tx_in_ready(slice_tx_ready[1]),
    .tx_in_data(slice_tx_data[1]),
    .fill_valid(fill_valid[1]),
    .fill_ready(fill_ready[1]),
    .fill_kind(fill_kind[1]),
    .fill_mshr(fill_mshr[1]),
    .fill_qpn(fill_qpn[1]),
    .fill_data(fill_data[1]),
    .req_valid(req_valid[1]),
    .req_data(req_data[1]),
    .req_credit(req_credit[1]),
    .miss_valid(miss_valid[1]),
    .miss_first(miss_first[1]),
    .miss_mshr(miss_mshr[1]),
    .miss_data(miss_data[1]),
    .miss_credit(miss_credit[1]),
    .miss_unlock(miss_unlock[1]),
    .miss_unlock_mshr(miss_unlock_mshr[1]),
    .mem_valid(mem_valid[1]),
    .mem_kind(mem_kind[1]),
    .mem_qpn(mem_qpn[1]),
    .mem_index(mem_index[1]),
    .mem_data(mem_data[1]),
    .mem_credit(mem_credit[1]),
    .held_events(held_events[1]),
    .init_done(slice_init_done[1]),
    .spill_overflow(slice_spill_overflow[1]),
    .mbist_start(mbist_start[2]),
    .mbist_done(mbist_done[2]),
    .mbist_fail(slice_mbist_fail[1])
  );

  rcc_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[11:8]),
    .slice_index(2'd2),
    .cfg_timeout(cfg_timeout),
    .cfg_retry_max(cfg_retry_max),
    .cfg_sweep_enable(cfg_sweep_enable),
    .time_now(time_slices),
    .ack_in_valid(slice_ack_valid[2]),
    .ack_in_ready(slice_ack_ready[2]),
    .ack_in_data(slice_ack_data[2]),
    .tx_in_valid(slice_tx_valid[2]),
    .tx_in_ready(slice_tx_ready[2]),
    .tx_in_data(slice_tx_data[2]),
    .fill_valid(fill_valid[2]),
    .fill_ready(fill_ready[2]),
    .fill_kind(fill_kind[2]),
    .fill_mshr(fill_mshr[2]),
    .fill_qpn(fill_qpn[2]),
    .fill_data(fill_data[2]),
    .req_valid(req_valid[2]),
    .req_data(req_data[2]),
    .req_credit(req_credit[2]),
    .miss_valid(miss_valid[2]),
    .miss_first(miss_first[2]),
    .miss_mshr(miss_mshr[2]),
    .miss_data(miss_data[2]),
    .miss_credit(miss_credit[2]),
    .miss_unlock(miss_unlock[2]),
    .miss_unlock_mshr(miss_unlock_mshr[2]),
    .mem_valid(mem_valid[2]),
    .mem_kind(mem_kind[2]),
    .mem_qpn(mem_qpn[2]),
    .mem_index(mem_index[2]),
    .mem_data(mem_data[2]),
    .mem_credit(mem_credit[2]),
    .held_events(held_events[2]),
    .init_done(slice_init_done[2]),
    .spill_overflow(slice_spill_overflow[2]),
    .mbist_start(mbist_start[3]),
    .mbist_done(mbist_done[3]),
    .mbist_fail(slice_mbist_fail[2])
  );

  rcc_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[15:12]),
    .slice_index(2'd3),
    .cfg_timeout(cfg_timeout),
    .cfg_retry_max(cfg_retry_max),
    .cfg_sweep_enable(cfg_sweep_enable),
    .time_now(time_slices),
    .ack_in_valid(slice_ack_valid[3]),
    .ack_in_ready(slice_ack_ready[3]),
    .ack_in_data(slice_ack_data[3]),
    .tx_in_valid(slice_tx_valid[3]),
    .tx_in_ready(slice_tx_ready[3]),
    .tx_in_data(slice_tx_data[3]),
    .fill_valid(fill_valid[3]),
    .fill_ready(fill_ready[3]),
    .fill_kind(fill_kind[3]),
    .fill_mshr(fill_mshr[3]),
    .fill_qpn(fill_qpn[3]),
    .fill_data(fill_data[3]),
    .req_valid(req_valid[3]),
    .req_data(req_data[3]),
    .req_credit(req_credit[3]),
    .miss_valid(miss_valid[3]),
    .miss_first(miss_first[3]),
    .miss_mshr(miss_mshr[3]),
    .miss_data(miss_data[3]),
    .miss_credit(miss_credit[3]),
    .miss_unlock(miss_unlock[3]),
    .miss_unlock_mshr(miss_unlock_mshr[3]),
    .mem_valid(mem_valid[3]),
    .mem_kind(mem_kind[3]),
    .mem_qpn(mem_qpn[3]),
    .mem_index(mem_index[3]),
    .mem_data(mem_data[3]),
    .mem_credit(mem_credit[3]),
    .held_events(held_events[3]),
    .init_done(slice_init_done[3]),
    .spill_overflow(slice_spill_overflow[3]),
    .mbist_start(mbist_start[4]),
    .mbist_done(mbist_done[4]),
    .mbist_fail(slice_mbist_fail[3])
  );

  // arbitrate requests
  rcc_rtx_arb u_rtx_arb (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .head_qpn(head_qpn),
    .head_order(head_order),
    .head_fenced(head_fenced),
    .arriving_order(arriving_order),
    .arriving_fenced(arriving_fenced),
    .rewind_valid(rewind_request_valid),
    .rewind_ready(rewind_request_ready),
    .rewind_data(rewind_request_data),
    .rewind_slice(rewind_pending_slice),
    .rewind_order(rewind_pending_order),
    .rtx_valid(rtx_valid),
    .rtx_ready(rtx_ready),
    .rtx_data(rtx_data)
  );

  // park missed events
  rcc_missq u_missq (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .miss_valid(miss_valid),
    .miss_first(miss_first),
    .miss_mshr(miss_mshr),
    .miss_data(miss_data),
    .miss_credit(miss_credit),
    .start_valid(start_valid),
    .start_list(start_list),
    .start_qpn(start_qpn),
    .start_room(start_room),
    .installed_valid(installed_valid),
    .installed_list(installed_list),
    .replay_room(replay_room),
    .replay_reserve(replay_reserve),
    .replay_cancel(replay_cancel),
    .replay_valid(replay_valid),
    .replay_slice(replay_slice),
    .replay_mshr(replay_mshr),
    .replay_event(replay_event),
    .free_entries(missq_free),
    .unlock_valid(miss_unlock),
    .unlock_mshr(miss_unlock_mshr),
    .list_lock(list_lock),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(macro_fail[0])
  );

  // queue fill beats
  // No refill or rewind beat is sent any more, so the queue's inputs for them are tied off.
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_fill
    rcc_fill_queue u_queue (
      .clk(clk),
      .rst_n(func_rst_n),
      .scan_en(scan_en),
      .replay_reserve(replay_reserve[k]),
      .replay_cancel(replay_cancel[k]),
      .replay_room(replay_room[k]),
      .replay_valid(replay_valid && (replay_slice == 2'(k))),
      .replay_mshr(replay_mshr),
      .replay_event(replay_event),
      .install_valid(install_valid[k]),
      .install_grant(install_grant[k]),
      .install_mshr(install_mshr),
      .install_qpn(install_qpn),
      .install_ctx(install_ctx),
      .install_bnd(install_bnd),
      .refill_valid(1'b0),
      .refill_grant(),
      .refill_count(3'd0),
      .refill_qpn('0),
      .refill_data('0),
      .rewind_valid(1'b0),
      .rewind_grant(),
      .rewind_count(3'd0),
      .rewind_qpn('0),
      .rewind_data('0),
      .fill_valid(fill_valid[k]),
      .fill_ready(fill_ready[k]),
      .fill_kind(fill_kind[k]),
      .fill_mshr(fill_mshr[k]),
      .fill_qpn(fill_qpn[k]),
      .fill_data(fill_data[k])
    );
  end

  // collect memory records
  rcc_mem_inbox u_mem_inbox (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .mem_valid(mem_valid),
    .mem_kind(mem_kind),
    .mem_qpn(mem_qpn),
    .mem_index(mem_index),
    .mem_data(mem_data),
    .mem_credit(mem_credit),
    .victim_space(victim_space),
    .armed_space(armed_space),
    .spill_space(spill_space),
    .search_slice(rewind_pending_slice),
    .search_qpn(rewind_pending_qpn),
    .search_head(search_head),
    .search_count(search_count),
    .rewind_idle(rewind_idle),
    .take(take),
    .take_slice(take_slice),
    .take_kind(take_kind),
    .take_qpn(take_qpn),
    .take_index(take_index),
    .take_data(take_data),
    .check_slice(check_slice),
    .check_qpn(check_qpn),
    .check_hazard(check_hazard),
    .fence_qpn(head_qpn),
    .fence_order(head_order),
    .fence(inbox_fence),
    .arriving_order(arriving_order),
    .arriving_fence(arriving_inbox_fence)
  );

  // fence requests behind rewinds of their QP
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_fence
    assign head_fenced[k] = inbox_fence[k] || (rewind_pending_slices[k]
                         && (rewind_pending_qpn == head_qpn[k]) && order_before(rewind_pending_order, head_order[k]));
    assign arriving_fenced[k] = arriving_inbox_fence[k] || rewind_pending_slices[k];
  end

  // fetch fills and write victims
  rcc_fill_evict u_fill_evict (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_list(start_list),
    .start_qpn(start_qpn),
    .start_room(start_room),
    .check_slice(check_slice),
    .check_qpn(check_qpn),
    .check_hazard(check_hazard),
    .read_valid(client_valid[CM_FILL]),
    .read_addr(client_addr[CM_FILL]),
    .read_tag(client_tag[CM_FILL]),
    .read_ready(client_ready[CM_FILL]),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .install_valid(install_valid),
    .install_grant(install_grant),
    .install_mshr(install_mshr),
    .install_qpn(install_qpn),
    .install_ctx(install_ctx),
    .install_bnd(install_bnd),
    .installed_valid(installed_valid),
    .installed_list(installed_list),
    .list_lock(list_lock),
    .evict_take(take && ((take_kind == MR_EVICT_CTX) || (take_kind == MR_EVICT_BND))),
    .evict_kind(take_kind),
    .evict_qpn(take_qpn),
    .evict_data(take_data),
    .victim_space(victim_space),
    .write_valid(client_valid[CM_EVICT]),
    .write_addr(client_addr[CM_EVICT]),
    .write_data(client_data[CM_EVICT]),
    .write_ready(client_ready[CM_EVICT]),
    .write_ready_next(can_issue_next),
    .armed_valid(armed_valid),
    .armed_qpn(armed_qpn),
    .armed_deadline(armed_deadline)
  );

  // track evicted armed QPs
  rcc_armed_table u_armed_table (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .time_now(time_now),
    .sweep_enable(cfg_sweep_enable && init_done),
    .insert_valid(armed_valid),
    .insert_space(armed_space),
    .insert_qpn(armed_qpn),
    .insert_deadline(armed_deadline),
    .timeout_valid(timeout_valid),
    .timeout_ready(timeout_ready),
    .timeout_qpn(timeout_qpn),
    .write_valid(client_valid[CM_RING_WRITE]),
    .write_addr(client_addr[CM_RING_WRITE]),
    .write_data(client_data[CM_RING_WRITE]),
    .write_ready(client_ready[CM_RING_WRITE]),
    .read_valid(client_valid[CM_RING_READ]),
    .read_addr(client_addr[CM_RING_READ]),
    .read_ready(client_ready[CM_RING_READ]),
    .rsp_valid(rsp_valid && (rsp_tag == RING_TAG)),
    .rsp_data(rsp_data),
    .ring_crowded(ring_crowded)
  );

  // collect spills
  rcc_spill_collect u_spill_collect (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .spill_valid(take && (take_kind == MR_SPILL)),
    .spill_space(spill_space),
    .spill_qpn(take_qpn),
    .spill_index(take_index[SPILL_IDX_W-1:0]),
    .spill_data(take_data),
    .write_valid(client_valid[CM_SPILL]),
    .write_addr(client_addr[CM_SPILL]),
    .write_data(client_data[CM_SPILL]),
    .write_ready(client_ready[CM_SPILL]),
    .lookup_qpn(lookup_qpn),
    .lookup_word(lookup_word),
    .lookup_accept(client_valid[CM_REWIND] && client_ready[CM_REWIND]),
    .lookup_hit(lookup_hit),
    .lookup_data(lookup_data)
  );

  // rewind to spilled messages
  rcc_rewind u_rewind (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .take(take && (take_kind == MR_REWIND)),
    .take_slice(take_slice),
    .take_qpn(take_qpn),
    .take_index(take_index),
    .take_data(take_data),
    .ready(rewind_idle),
    .pending_slice(rewind_pending_slice),
    .pending_slices(rewind_pending_slices),
    .pending_qpn(rewind_pending_qpn),
    .pending_order(rewind_pending_order),
    .search_head(search_head),
    .search_count(search_count),
    .lookup_qpn(lookup_qpn),
    .lookup_word(lookup_word),
    .lookup_hit(lookup_hit),
    .lookup_data(lookup_data),
    .read_valid(client_valid[CM_REWIND]),
    .read_addr(client_addr[CM_REWIND]),
    .read_tag(client_tag[CM_REWIND]),
    .read_ready(client_ready[CM_REWIND]),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .request_valid(rewind_request_valid),
    .request_ready(rewind_request_ready),
    .request_data(rewind_request_data),
    .overflow(rewind_overflow),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(macro_fail[2:1])
  );

  // tie fixed client fields
  assign client_write = CM_CLIENTS'(6'b001101);
  assign client_tag[CM_EVICT] = '0;
  assign client_tag[CM_SPILL] = '0;
  assign client_tag[CM_RING_WRITE] = '0;
  assign client_tag[CM_RING_READ] = RING_TAG;
  assign client_mask[CM_EVICT] = 4'b1111;
  assign client_mask[CM_FILL] = 4'b0000;
  assign client_mask[CM_SPILL] = 4'b1111;
  assign client_mask[CM_RING_WRITE] = 4'b1111;
  assign client_mask[CM_RING_READ] = 4'b0000;
  assign client_mask[CM_REWIND] = 4'b0000;
  assign client_data[CM_FILL] = '0;
  assign client_data[CM_RING_READ] = '0;
  assign client_data[CM_REWIND] = '0;

  // drive context memory port
  rcc_cm_port #(.CLIENTS(CM_CLIENTS), .YIELDING(CM_SPILL)) u_cm_port (
    .clk(clk),
    .rst_n(func_rst_n),
    .scan_en(scan_en),
    .client_valid(client_valid),
    .client_write(client_write),
    .client_addr(client_addr),
    .client_tag(client_tag),
    .client_mask(client_mask),
    .client_data(client_data),
    .client_ready(client_ready),
    .can_issue_next(can_issue_next),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .restarting(cm_restarting),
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

endmodule
