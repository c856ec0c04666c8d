// Go-back-N rewind engine

module rcc_rewind import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic take,
  input  logic [1:0] take_slice,
  input  logic [QPN_W-1:0] take_qpn,
  input  logic [7:0] take_index,
  input  logic [127:0] take_data,
  output logic ready,
  output logic [1:0] pending_slice,
  output logic [NUM_SLICES-1:0] pending_slices,
  output logic [QPN_W-1:0] pending_qpn,
  output logic [3:0] pending_order,
  output logic [SPILL_IDX_W-1:0] search_head,
  output logic [7:0] search_count,
  output logic [QPN_W-1:0] lookup_qpn,
  output logic [SPILL_WORD_W-1:0] lookup_word,
  input  logic lookup_hit,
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
  output logic overflow,
  input  logic mbist_en,
  input  logic mbist_ce,
  input  logic mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic mbist_wbit,
  input  logic mbist_cmp,
  input  logic mbist_ebit,
  output logic [1:0] mbist_fail
);

  // Seven reads can be in flight, each on a tag of its own: 24 to 27, 28, 30 and 31.
  localparam int SLOTS = 7;

  function automatic logic [CM_TAG_W-1:0] slot_tag(input logic [2:0] slot);
    case (slot)
      3'd0: return 5'd24;
      3'd1: return 5'd25;
      3'd2: return 5'd26;
      3'd3: return 5'd27;
      3'd4: return 5'd28;
      3'd5: return 5'd30;
      default: return 5'd31;
    endcase
  endfunction

  function automatic logic [2:0] slot_after(input logic [2:0] slot);
    return (slot == 3'(SLOTS - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    SIZE = 3'd1,
    LOAD = 3'd2,
    DECODE = 3'd3,
    FETCH = 3'd4,
    ANSWER = 3'd5,
    REQUEST = 3'd6
  } state_t;

  state_t state;
  logic idle;
  logic bank;
  logic [1:0] slice;
  logic [QPN_W-1:0] qpn;
  logic [SPILL_IDX_W-1:0] head;
  logic [7:0] count;
  logic [SPILL_IDX_W-1:0] unread_head;
  logic [7:0] unread_count;
  logic [PSN_W-1:0] psn;
  logic [3:0] order;
  logic [RETRY_W-1:0] retry;
  logic timeout;
  logic [4:0] words;
  logic words_open;
  logic [4:0] issued;
  logic [SPILL_WORD_W-1:0] read_word;
  logic [4:0] word_step;
  logic [2:0] ahead;
  logic [2:0] issue_slot;
  logic [2:0] decode_slot;
  logic word_start;
  logic word_done;
  logic word_dropped;
  logic [1:0] lane;
  logic [127:0] loaded [SLOTS];
  logic [SLOTS-1:0] loaded_valid;
  logic [SLOTS-1:0] snapped;
  logic [127:0] current;
  logic may_issue;
  logic issue;
  logic snap_take;
  logic [2:0] snap_slot;
  logic missed;
  logic refused;

  // lane decode and compare
  logic [PSN_W-1:0] previous_end;
  logic [PSN_W-1:0] lane_end;
  logic [PSN_W-1:0] lane_start;
  logic [WQE_W-1:0] lane_wqe;
  logic [SPILL_IDX_W-1:0] lane_place;
  logic decoded_valid;
  logic [PSN_W-1:0] decoded_end;
  logic [PSN_W-1:0] decoded_start;
  logic [WQE_W-1:0] decoded_wqe;
  logic [SPILL_IDX_W-1:0] decoded_place;
  logic found;
  logic [SPILL_IDX_W-1:0] found_place;
  logic [WQE_W-1:0] found_wqe;
  logic [15:0] found_offset;

  // segment buffer
  logic buffer_ce;
  logic buffer_we;
  logic [7:0] buffer_addr;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata [2];
  logic [63:0] entry_read;

  request_t request;
  logic pending_valid;
  logic pending_next;

  assign ready = idle;

  // report the rewind until its request is out
  // Keep the report in a flop of its own, because it fences the arbiter's requests at the other end of the spine.
  always_comb begin
    pending_next = pending_valid;
    if ((state == IDLE) && take) begin
      pending_next = 1'b1;
    end else if ((state == REQUEST) && request_ready) begin
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_next;
    end
  end

  // decode the pending rewind's slice a cycle ahead
  // The one-hot copy equals pending_valid with the slice compared, so the arbiter's fence takes no compare after
  // the flops. The slice register loads take_slice in every IDLE cycle, hence the same select here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_slices <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        pending_slices[s] <= pending_next && ((state == IDLE) ? (take_slice == 2'(s)) : (slice == 2'(s)));
      end
    end
  end

  assign pending_slice = slice;
  assign pending_qpn = qpn;
  assign pending_order = order;
  assign search_head = unread_head;
  assign search_count = unread_count;

  // read the named words in ring order, at most seven ahead of the word being decoded
  // The terms come from flops updated with each issue, because the read's valid reaches the port's issue
  // permission in the same cycle.
  assign may_issue = words_open && (ahead != 3'(SLOTS)) && !found;
  assign lookup_qpn = qpn;
  assign lookup_word = read_word;
  assign read_valid = ((state == LOAD) || (state == DECODE)) && may_issue;
  assign read_addr = cm_spill_addr(qpn, read_word);
  assign read_tag = slot_tag(issue_slot);
  assign issue = read_valid && read_ready;

  // take the collector's word of an accepted read in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_take <= 1'b0;
    end else begin
      snap_take <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      snap_slot <= issue_slot;
    end
  end

  // Start decoding a word as it is copied from its slot, and end it at its last lane or at once when the message
  // is already found.
  assign word_start = (state == LOAD) && !decoded_valid && !found && (word_step != words) && loaded_valid[decode_slot];
  assign word_done = (state == DECODE) && (lane == 2'd3);
  assign word_dropped = (state == LOAD) && !decoded_valid && found && (ahead != 3'd0) && loaded_valid[decode_slot];

  // keep each word on arrival, unless the collector gave it at the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_valid <= '0;
      snapped <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (rsp_valid && (rsp_tag == slot_tag(3'(k)))) begin
          loaded_valid[k] <= 1'b1;
        end
        if ((word_done || word_dropped) && (decode_slot == 3'(k))) begin
          loaded_valid[k] <= 1'b0;
        end
        if (snap_take && (snap_slot == 3'(k))) begin
          snapped[k] <= lookup_hit;
        end
      end
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic slot_clk;
    logic snap_here;
    logic answer_here;
    logic [127:0] slot_value;

    assign snap_here = snap_take && (snap_slot == 3'(k)) && lookup_hit;
    assign answer_here = rsp_valid && (rsp_tag == slot_tag(3'(k))) && !snapped[k];

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(snap_here || answer_here),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= snap_here ? lookup_data : rsp_data;
    end

    assign loaded[k] = slot_value;
  end

  // copy the word to decode out of its slot
  logic current_clk;

  rcc_clock_gate u_current_gate (
    .clk(clk),
    .enable(word_start),
    .test_enable(scan_en),
    .gclk(current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= loaded[decode_slot];
  end

  // decode one lane per cycle
  // Lane 0 is whole and gives its message's length, every later lane a step from the lane before.
  always_comb begin
    lane_wqe = '0;
    lane_end = '0;
    lane_start = '0;
    if (lane == 2'd0) begin
      lane_wqe = current[31:24];
      lane_end = current[23:0];
      lane_start = current[23:0] - PSN_W'(current[47:32]);
    end else begin
      for (int l = 1; l < 4; l++) begin
        if (lane == 2'(l)) begin
          lane_wqe = current[64 + 24 * (l - 1) +: 8];
          lane_end = previous_end + PSN_W'(current[48 + 24 * (l - 1) +: 16]) + 1'b1;
        end
      end
      lane_start = previous_end + 1'b1;
    end
    lane_place = head + {word_step[SPILL_WORD_W-1:0], lane};
  end

  // register each decoded lane, then store it and compare it with the PSN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= state == DECODE;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      previous_end <= lane_end;
      decoded_end <= lane_end;
      decoded_start <= lane_start;
      decoded_wqe <= lane_wqe;
      decoded_place <= lane_place;
    end
  end

  // keep each message's WQE index, first and last PSN at its ring place, and read the found one back
  assign entry_read = buffer_rdata[bank];

  always_comb begin
    buffer_ce = 1'b0;
    buffer_we = 1'b0;
    buffer_addr = {2'd0, found_place};
    buffer_wdata = {8'd0, decoded_wqe, decoded_start, decoded_end};
    if (decoded_valid) begin
      buffer_ce = 1'b1;
      buffer_we = 1'b1;
      buffer_addr = {2'd0, decoded_place};
    end else if (state == FETCH) begin
      buffer_ce = 1'b1;
    end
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

  // keep the idle state in a flop of its own
  // Every rewind record in the inbox looks at the ready, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else if (state == IDLE) begin
      idle <= !take;
    end else begin
      idle <= (state == REQUEST) && request_ready;
    end
  end

  // step through load, decode and request
  // LOAD waits a cycle after each word for the compare of its last lane, and after the message is found it takes
  // the words still in flight without decoding them, so that no response is left for the next rewind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bank <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= SIZE;
          end
        end
        SIZE: begin
          state <= LOAD;
        end
        LOAD: begin
          if (decoded_valid) begin
            state <= LOAD;
          end else if (found && (ahead == 3'd0)) begin
            state <= FETCH;
          end else if (!found && (word_step == words)) begin
            state <= REQUEST;
          end else if (word_start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (lane == 2'd3) begin
            state <= LOAD;
          end
        end
        FETCH: begin
          state <= ANSWER;
        end
        ANSWER: begin
          state <= REQUEST;
        end
        default: begin
          if (request_ready) begin
            state <= IDLE;
            bank <= !bank;
          end
        end
      endcase
    end
  end

  // follow the inbox's offer while idle
  // The record's fields are loaded in every idle cycle, so that only the state waits for the take. The engine
  // leaves IDLE only through a take, which keeps the fields of the record taken.
  always_ff @(posedge clk) begin
    if (issue) begin
      issued <= issued + 5'd1;
      read_word <= read_word + 1'b1;
      words_open <= (issued + 5'd1) != words;
      issue_slot <= slot_after(issue_slot);
      unread_head <= unread_head + SPILL_IDX_W'(4);
      unread_count <= unread_count - 8'd4;
    end
    ahead <= ahead + 3'(issue) - 3'(word_done || word_dropped);
    if (word_done || word_dropped) begin
      word_step <= word_step + 5'd1;
      decode_slot <= slot_after(decode_slot);
    end
    if (decoded_valid && !found && !psn_before(decoded_end, psn)) begin
      found <= 1'b1;
      found_place <= decoded_place;
      unread_count <= 8'd0;
    end
    case (state)
      IDLE: begin
        slice <= take_slice;
        qpn <= take_qpn;
        head <= take_index[SPILL_IDX_W-1:0];
        read_word <= take_index[SPILL_IDX_W-1:2];
        count <= take_data[39:32];
        unread_head <= take_index[SPILL_IDX_W-1:0];
        unread_count <= take_data[39:32];
        psn <= take_data[23:0];
        retry <= take_data[27:24];
        timeout <= take_data[28];
        order <= take_data[91:88];
        issued <= 5'd0;
        words_open <= 1'b0;
        word_step <= 5'd0;
        ahead <= 3'd0;
        issue_slot <= 3'd0;
        decode_slot <= 3'd0;
        lane <= 2'd0;
        found <= 1'b0;
        found_wqe <= '0;
        found_offset <= 16'd0;
        missed <= 1'b0;
      end
      SIZE: begin
        words <= 5'(count[7:2]);
        words_open <= count[7:2] != 6'd0;
      end
      DECODE: begin
        lane <= lane + 2'd1;
      end
      ANSWER: begin
        found_wqe <= entry_read[55:48];
        found_offset <= 16'(psn - entry_read[47:24]);
        missed <= psn_before(psn, entry_read[47:24]);
      end
      default: begin
      end
    endcase
  end

  // send the request
  // Under the limit the searched PSN's message is among the searched words. Past it the message may be older than
  // every searched lane, and the first lane ending at or after the PSN then starts after it. That request becomes an
  // error request with a pulse on overflow, since the ring can no longer name the message.
  assign refused = !found || missed;

  always_comb begin
    request = '0;
    request.kind = refused ? RQ_ERROR : (timeout ? RQ_TIMEOUT : RQ_NAK);
    request.retry = retry;
    request.qpn = qpn;
    request.psn = psn;
    request.wqe = refused ? '0 : found_wqe;
    request.offset = refused ? 16'd0 : found_offset;
  end

  assign request_valid = state == REQUEST;
  assign request_data = request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (state == REQUEST) && request_ready && refused;
    end
  end

endmodule
