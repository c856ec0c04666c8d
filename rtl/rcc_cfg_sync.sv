// Configuration and status crossing

module rcc_cfg_sync (
  input  logic pclk,
  input  logic presetn_sync,
  input  logic reg_sweep_enable,
  input  logic [15:0] reg_timeout,
  input  logic [3:0] reg_retry_max,
  input  logic [15:0] reg_tick_div,
  input  logic [1:0] status_clear,
  output logic [3:0] status,
  input  logic clk,
  input  logic rst_n,
  output logic [15:0] cfg_timeout,
  output logic [3:0] cfg_retry_max,
  output logic [15:0] cfg_tick_div,
  output logic cfg_sweep_enable,
  output logic cfg_valid,
  input  logic init_done,
  input  logic mbist_active,
  input  logic bad_event,
  input  logic spill_overflow
);

  localparam int SET_BITS = 37;

  logic [SET_BITS-1:0] snapshot;
  logic request;
  logic acknowledge;
  logic request_clk;
  logic acknowledge_pclk;
  logic transfer_done;
  logic load;
  logic presetn_clk;
  logic [1:0] events;
  logic [1:0] events_pending;
  logic [1:0] events_sent;
  logic [1:0] sticky;
  logic [1:0] level_status;

  // start next transfer once the last is acknowledged
  // Hold the snapshot from one request toggle to the next, because the clk side samples it without a synchronizer.
  assign transfer_done = acknowledge_pclk == request;

  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      request <= 1'b0;
      snapshot <= {1'b1, 16'd15, 4'd7, 16'd64};
    end else if (transfer_done) begin
      request <= !request;
      snapshot <= {reg_sweep_enable, reg_tick_div, reg_retry_max, reg_timeout};
    end
  end

  // Leave the acknowledge synchronizer without reset. After a pclk reset alone it shows the clk side's real state
  // and the transfer loop restarts from there.
  rcc_sync_2ff u_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_pclk)
  );

  rcc_sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_clk)
  );

  // load the set in clk
  assign load = request_clk != acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_sweep_enable <= 1'b1;
      cfg_tick_div <= 16'd15;
      cfg_retry_max <= 4'd7;
      cfg_timeout <= 16'd64;
    end else if (load) begin
      acknowledge <= request_clk;
      cfg_valid <= 1'b1;
      cfg_sweep_enable <= snapshot[36];
      cfg_tick_div <= snapshot[35:20];
      cfg_retry_max <= snapshot[19:16];
      cfg_timeout <= snapshot[15:0];
    end
  end

  // Return events on the acknowledge of each transfer. A two-flop synchronizer would lose a single-cycle pulse.
  assign events = {spill_overflow, bad_event};

  // Clear the events held in clk while the pclk side is in reset, so that no event from before the reset reaches
  // the sticky bits after it. That reset lasts at least one pclk period, which the clk side always sees.
  rcc_sync_2ff u_presetn_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(presetn_sync),
    .q(presetn_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !presetn_clk) begin
      events_pending <= 2'b00;
      events_sent <= 2'b00;
    end else if (load) begin
      events_pending <= 2'b00;
      events_sent <= events_pending | events;
    end else begin
      events_pending <= events_pending | events;
    end
  end

  // keep sticky bits in pclk
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      sticky <= 2'b00;
    end else if (transfer_done) begin
      sticky <= (sticky & ~status_clear) | events_sent;
    end else begin
      sticky <= sticky & ~status_clear;
    end
  end

  // synchronize status levels into pclk
  rcc_sync_2ff u_init_done_sync (
    .clk(pclk),
    .rst_n(presetn_sync),
    .d(init_done),
    .q(level_status[0])
  );

  rcc_sync_2ff u_mbist_active_sync (
    .clk(pclk),
    .rst_n(presetn_sync),
    .d(mbist_active),
    .q(level_status[1])
  );

  assign status = {sticky, level_status};

endmodule
