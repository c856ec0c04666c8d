// APB configuration registers

module rcc_apb_cfg (
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic presetn_sync,
  output logic reg_sweep_enable,
  output logic [15:0] reg_timeout,
  output logic [3:0] reg_retry_max,
  output logic [15:0] reg_tick_div,
  output logic [1:0] status_clear,
  input  logic [3:0] status
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_RETRY_MAX = 12'h00C;
  localparam logic [11:0] ADDR_TICK_DIV = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_STATUS_CLR = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5243_4301;

  logic ready;
  logic write_access;
  logic mapped;
  logic [31:0] read_data;

  // synchronize reset release
  rcc_reset_sync u_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(presetn_sync)
  );

  // Drop pready with the asynchronous reset assertion as well, because the ready flop clears only at the next edge.
  assign apb_pready = ready && presetn_sync;

  // decode address
  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;

  always_comb begin
    mapped = 1'b1;
    read_data = 32'd0;
    case (apb_paddr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {31'd0, reg_sweep_enable};
      ADDR_TIMEOUT: read_data = {16'd0, reg_timeout};
      ADDR_RETRY_MAX: read_data = {28'd0, reg_retry_max};
      ADDR_TICK_DIV: read_data = {16'd0, reg_tick_div};
      ADDR_STATUS: read_data = {28'd0, status};
      ADDR_STATUS_CLR: read_data = 32'd0;
      default: mapped = 1'b0;
    endcase
  end

  // Register read data and error in every cycle of a transfer, and raise ready one edge after the reset
  // synchronizer releases. A transfer whose setup phase fell in reset then still returns registered data.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      ready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= 1'b1;
      apb_prdata <= (apb_psel && !apb_pwrite) ? read_data : 32'd0;
      apb_pslverr <= apb_psel && !mapped;
    end
  end

  // write registers
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      reg_sweep_enable <= 1'b1;
      reg_timeout <= 16'd64;
      reg_retry_max <= 4'd7;
      reg_tick_div <= 16'd15;
      status_clear <= 2'b00;
    end else begin
      status_clear <= 2'b00;
      if (write_access) begin
        case (apb_paddr)
          ADDR_CTRL: reg_sweep_enable <= apb_pwdata[0];
          ADDR_TIMEOUT: reg_timeout <= apb_pwdata[15:0];
          ADDR_RETRY_MAX: reg_retry_max <= apb_pwdata[3:0];
          ADDR_TICK_DIV: reg_tick_div <= apb_pwdata[15:0];
          ADDR_STATUS_CLR: status_clear <= apb_pwdata[3:2];
          default: begin
          end
        endcase
      end
    end
  end

endmodule
