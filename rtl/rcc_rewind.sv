// Go-back-N rewind engine

module rcc_rewind import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic [1:0] take_slice,
  input  logic [QPN_W-1:0] take_qpn,
  input  logic [7:0] take_index,
  input  logic [127:0] take_data,
  output logic ready,
  input  logic collector_busy,
  output logic [QPN_W-1:0] lookup_qpn,
  output logic [2:0] lookup_word,
  input  logic [3:0] lookup_mask,
  input  logic [127:0] lookup_data,
  output logic read_valid,
  output logic [CM_ADDR_W-1:0] read_addr,
  output logic [CM_TAG_W-1:0] read_tag,
  input  logic read_ready,
  input  logic rsp_valid,
  input  logic [CM_TAG_W-1:0] rsp_tag,
  input  logic [127:0] rsp_data,
  output logic request_valid,
  input  logic request_ready,
  output logic [95:0] request_data,
  output logic [NUM_SLICES-1:0] beat_valid,
  input  logic [NUM_SLICES-1:0] beat_grant,
  output logic [2:0] beat_count,
  output logic [QPN_W-1:0] beat_qpn,
  output logic [127:0] beat_data,
  input  logic mbist_en,
  input  logic mbist_ce,
  input  logic mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic mbist_wbit,
  input  logic mbist_cmp,
  input  logic mbist_ebit,
  output logic [1:0] mbist_fail
);

  localparam logic [CM_TAG_W-1:0] TAG = 5'd24;

  typedef enum logic [3:0] {
    IDLE = 4'd0,
    LOAD_READ = 4'd1,
    LOAD_WAIT = 4'd2,
    LOAD_WRITE = 4'd3,
    SCAN_READ = 4'd4,
    SCAN_CHECK = 4'd5,
    REQUEST = 4'd6,
    FILL_READ = 4'd7,
    FILL_CHECK = 4'd8,
    SEND = 4'd9
  } state_t;

  state_t state;
  logic bank;
  logic [1:0] slice;
  logic [QPN_W-1:0] qpn;
  logic [SPILL_IDX_W-1:0] head;
  logic [5:0] count;
  logic [PSN_W-1:0] psn;
  logic [RETRY_W-1:0] retry;
  logic refill_wanted;
  logic [PSN_W-1:0] previous_end;
  logic [3:0] words;
  logic [3:0] word_step;
  logic [1:0] lane;
  logic [5:0] step;
  logic [3:0] snap_mask;
  logic [127:0] snap_data;
  logic [127:0] loaded;
  logic found;
  logic [WQE_W-1:0] found_wqe;
  logic [15:0] found_offset;
  logic [2:0] fill_count;
  logic [127:0] fill_line;
  logic buffer_ce;
  logic buffer_we;
  logic [7:0] buffer_addr;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata [2];
  logic [63:0] scan_word;
  boundary_t scanned;
  logic [5:0] take_count;
  logic [6:0] take_span;
  logic [2:0] take_fill;
  logic [PSN_W-1:0] message_start;
  logic [PSN_W-1:0] offset_full;
  request_t request;

  assign ready = state == IDLE;

  // size the work from the record
  always_comb begin
    take_count = (take_data[39:32] > 8'(SPILL_RING)) ? 6'(SPILL_RING) : take_data[37:32];
    take_span = 7'(take_index[1:0]) + 7'(take_count) + 7'd3;
    take_fill = (take_data[31:29] > 3'd4) ? 3'd4 : take_data[31:29];
    if (6'(take_fill) > take_count) begin
      take_fill = take_count[2:0];
    end
  end

  // read ring words with collector snapshot
  assign lookup_qpn = qpn;
  assign lookup_word = head[4:2] + word_step[2:0];
  assign read_valid = (state == LOAD_READ) && !collector_busy;
  assign read_addr = cm_spill_addr(qpn, head[4:2] + word_step[2:0]);
  assign read_tag = TAG;

  // drive segment buffer
  // Store one boundary per word at its ring position, which keeps a wrapped ring in order.
  assign scan_word = buffer_rdata[bank];
  assign scanned = boundary_t'(scan_word[31:0]);

  always_comb begin
    buffer_ce = 1'b0;
    buffer_we = 1'b0;
    buffer_addr = 8'd0;
    buffer_wdata = {32'd0, loaded[lane * 32 +: 32]};
    case (state)
      LOAD_WRITE: begin
        buffer_ce = 1'b1;
        buffer_we = 1'b1;
        buffer_addr = {3'd0, head[4:2] + word_step[2:0], lane};
      end
      SCAN_READ, FILL_READ: begin
        buffer_ce = 1'b1;
        buffer_addr = {3'd0, head + step[4:0]};
      end
      default: begin
        buffer_ce = 1'b0;
      end
    endcase
  end

  rcc_sram_256x64 u_seg_buf0 (
    .clk(clk),
    .ce(buffer_ce && !bank),
    .we(buffer_we),
    .addr(buffer_addr),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata[0]),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(mbist_fail[0])
  );

  rcc_sram_256x64 u_seg_buf1 (
    .clk(clk),
    .ce(buffer_ce && bank),
    .we(buffer_we),
    .addr(buffer_addr),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata[1]),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(mbist_fail[1])
  );

  // find message holding the PSN
  // Start the scan from the end before the first spilled message, because the record carries that message's start.
  assign message_start = previous_end + 1'b1;
  assign offset_full = psn - message_start;

  // step through load, scan and refill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bank <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= (take_count == 6'd0) ? REQUEST : LOAD_READ;
          end
        end
        LOAD_READ: begin
          if (read_valid && read_ready) begin
            state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (rsp_valid && (rsp_tag == TAG)) begin
            state <= LOAD_WRITE;
          end
        end
        LOAD_WRITE: begin
          if (lane == 2'd3) begin
            state <= (word_step + 4'd1 == words) ? SCAN_READ : LOAD_READ;
          end
        end
        SCAN_READ: begin
          state <= SCAN_CHECK;
        end
        SCAN_CHECK: begin
          if (!psn_before(scanned.end_psn, psn) || (step + 6'd1 == count)) begin
            state <= REQUEST;
          end else begin
            state <= SCAN_READ;
          end
        end
        REQUEST: begin
          if (request_ready && !refill_wanted) begin
            state <= IDLE;
            bank <= !bank;
          end else if (request_ready) begin
            state <= (fill_count == 3'd0) ? SEND : FILL_READ;
          end
        end
        FILL_READ: begin
          state <= FILL_CHECK;
        end
        FILL_CHECK: begin
          state <= (step + 6'd1 == 6'(fill_count)) ? SEND : FILL_READ;
        end
        default: begin
          if (|(beat_valid & beat_grant)) begin
            state <= IDLE;
            bank <= !bank;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (take) begin
          slice <= take_slice;
          qpn <= take_qpn;
          head <= take_index[SPILL_IDX_W-1:0];
          count <= take_count;
          words <= (take_span[6:2] > 5'd8) ? 4'd8 : take_span[5:2];
          psn <= take_data[23:0];
          retry <= take_data[27:24];
          refill_wanted <= take_data[28];
          fill_count <= take_fill;
          previous_end <= take_data[63:40] - 1'b1;
          word_step <= 4'd0;
          lane <= 2'd0;
          step <= 6'd0;
          found <= 1'b0;
          found_wqe <= '0;
          found_offset <= 16'd0;
          fill_line <= '0;
        end
      end
      LOAD_READ: begin
        if (read_valid && read_ready) begin
          snap_mask <= lookup_mask;
          snap_data <= lookup_data;
        end
      end
      LOAD_WAIT: begin
        if (rsp_valid && (rsp_tag == TAG)) begin
          for (int i = 0; i < 4; i++) begin
            loaded[i * 32 +: 32] <= snap_mask[i] ? snap_data[i * 32 +: 32] : rsp_data[i * 32 +: 32];
          end
          lane <= 2'd0;
        end
      end
      LOAD_WRITE: begin
        lane <= lane + 2'd1;
        if (lane == 2'd3) begin
          word_step <= word_step + 4'd1;
        end
      end
      SCAN_CHECK: begin
        if (!psn_before(scanned.end_psn, psn)) begin
          found <= 1'b1;
          found_wqe <= scanned.wqe;
          found_offset <= offset_full[15:0];
        end else if (step + 6'd1 == count) begin
          step <= 6'd0;
        end else begin
          previous_end <= scanned.end_psn;
          step <= step + 6'd1;
        end
        if (!psn_before(scanned.end_psn, psn)) begin
          step <= 6'd0;
        end
      end
      FILL_CHECK: begin
        fill_line[step[1:0] * 32 +: 32] <= scan_word[31:0];
        step <= step + 6'd1;
      end
      default: begin
      end
    endcase
  end

  // send the request
  always_comb begin
    request = '0;
    request.kind = found ? RQ_NAK : RQ_ERROR;
    request.retry = retry;
    request.qpn = qpn;
    request.psn = psn;
    request.wqe = found_wqe;
    request.offset = found_offset;
  end

  assign request_valid = state == REQUEST;
  assign request_data = request;

  // return freed slots
  always_comb begin
    beat_valid = '0;
    beat_valid[slice] = state == SEND;
  end

  assign beat_count = fill_count;
  assign beat_qpn = qpn;
  assign beat_data = fill_line;

endmodule
