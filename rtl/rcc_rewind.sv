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
  input  logic take_stale,
  output logic ready,
  input  logic [NUM_SLICES-1:0] evict_arrive,
  input  logic [QPN_W-1:0] evict_qpn [NUM_SLICES],
  output logic [1:0] pending_slice,
  output logic [NUM_SLICES-1:0] pending_slices,
  output logic [QPN_W-1:0] pending_qpn,
  output logic [3:0] pending_order,
  output logic [QPN_W-1:0] lookup_qpn,
  output logic [SPILL_WORD_W-1:0] lookup_word,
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
  output logic handoff_valid,
  input  logic handoff_ready,
  output logic [1:0] handoff_slice,
  output logic [QPN_W-1:0] handoff_qpn,
  output logic [SPILL_IDX_W-1:0] handoff_head,
  output logic [7:0] handoff_spilled,
  output logic [2:0] handoff_free,
  output logic [PSN_W-1:0] handoff_una,
  output logic [PSN_W-1:0] handoff_nxt,
  output logic [6:0] handoff_skip,
  output logic handoff_stale,
  output logic [NUM_SLICES-1:0] beat_valid,
  input  logic [NUM_SLICES-1:0] beat_grant,
  output logic [2:0] beat_count,
  output logic [4:0] beat_skip,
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

  // Reads alternate between tag 28 and tag 30, the first read of a rewind taking 28, so two can be in flight.
  localparam logic [CM_TAG_W-1:0] TAG_EVEN = 5'd28;
  localparam logic [CM_TAG_W-1:0] TAG_ODD = 5'd30;

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    LOAD = 3'd1,
    LOAD_WRITE = 3'd2,
    REQUEST = 3'd3,
    FILL_READ = 3'd4,
    FILL_CHECK = 3'd5,
    SEND = 3'd6,
    HANDOFF = 3'd7
  } state_t;

  state_t state;
  logic idle;
  logic bank;
  logic [1:0] slice;
  logic [QPN_W-1:0] qpn;
  logic [SPILL_IDX_W-1:0] head;
  logic [6:0] count;
  logic [PSN_W-1:0] psn;
  logic [PSN_W-1:0] nxt;
  logic [6:0] skipped;
  logic [3:0] order;
  logic [RETRY_W-1:0] retry;
  logic refill_wanted;
  logic stale;
  logic [PSN_W-1:0] previous_end;
  logic start_taken;
  logic [4:0] words;
  logic [4:0] fill_words;
  logic [4:0] words_sized;
  logic [4:0] fill_words_sized;
  logic words_open;
  logic fill_open;
  logic [4:0] issued;
  logic [SPILL_WORD_W-1:0] read_word;
  logic [4:0] word_step;
  logic [1:0] ahead;
  logic word_written;
  logic [1:0] lane;
  logic [5:0] step;
  logic [127:0] loaded [2];
  logic [1:0] loaded_valid;
  logic [127:0] current;
  logic found;
  logic [WQE_W-1:0] found_wqe;
  logic [15:0] found_offset;
  logic word_found;
  logic [3:0] lane_inside;
  logic [3:0] lane_reached;
  logic scanned;
  logic [3:0] scan_hit;
  logic [3:0] scan_passed;
  logic [WQE_W-1:0] word_wqe;
  logic [15:0] word_offset;
  logic [PSN_W-1:0] word_end;
  logic may_issue;
  logic issue;
  logic snap_take;
  logic snap_slot;
  logic done;
  logic [2:0] fill_count;
  logic [127:0] fill_line;
  logic [15:0] fill_prev;
  logic parked_valid;
  logic parked_free;
  logic [1:0] parked_slice;
  logic [QPN_W-1:0] parked_qpn;
  logic [2:0] parked_count;
  logic [127:0] parked_line;
  logic [4:0] parked_skip;
  logic park;
  logic buffer_ce;
  logic buffer_we;
  logic [7:0] buffer_addr;
  logic [63:0] buffer_wdata;
  logic [63:0] buffer_rdata [2];
  logic [63:0] scan_word;
  logic [7:0] spilled_raw;
  logic [2:0] free_raw;
  logic [6:0] span;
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

  // empty the refill beat once the QP's eviction has arrived
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (state == IDLE) begin
      stale <= take_stale;
    end else if (evict_arrive[slice] && (evict_qpn[slice] == qpn) && (state != IDLE)) begin
      stale <= 1'b1;
    end
  end

  // size the work from the record
  always_comb begin
    count = (spilled_raw > 8'(SPILL_RING)) ? 7'(SPILL_RING) : spilled_raw[6:0];
    fill_count = (free_raw > 3'd4) ? 3'd4 : free_raw;
    if (7'(fill_count) > count) begin
      fill_count = count[2:0];
    end
  end

  // read ring words with collector snapshot
  // Stop issuing once the PSN is found and the words of the refill are read, and never run more than one word
  // ahead of the word being scanned. The terms come from flops updated with each issue, because the read's valid
  // reaches the port's issue permission in the same cycle.
  assign word_written = (state == LOAD_WRITE) && (lane == 2'd3);
  assign may_issue = words_open && !ahead[1] && (!found || fill_open);
  assign lookup_qpn = qpn;
  assign lookup_word = read_word;
  assign read_valid = ((state == LOAD) || (state == LOAD_WRITE)) && !start_taken && may_issue;
  assign read_addr = cm_spill_addr(qpn, read_word);
  assign read_tag = issued[0] ? TAG_ODD : TAG_EVEN;
  assign issue = read_valid && read_ready;

  // take the collector's lanes of an accepted read in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_take <= 1'b0;
    end else begin
      snap_take <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      snap_slot <= issued[0];
    end
  end

  // merge each word with its snapshot on arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_valid <= 2'b00;
    end else begin
      if (rsp_valid && (rsp_tag == TAG_EVEN)) begin
        loaded_valid[0] <= 1'b1;
      end
      if (rsp_valid && (rsp_tag == TAG_ODD)) begin
        loaded_valid[1] <= 1'b1;
      end
      if ((state == LOAD_WRITE) && (lane == 2'd3)) begin
        loaded_valid[word_step[0]] <= 1'b0;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_word
    logic snap_clk;
    logic load_clk;
    logic [3:0] mask_value;
    logic [127:0] snap_value;
    logic [127:0] load_value;

    rcc_clock_gate u_snap_gate (
      .clk(clk),
      .enable(snap_take && (snap_slot == 1'(p))),
      .test_enable(scan_en),
      .gclk(snap_clk)
    );

    rcc_clock_gate u_load_gate (
      .clk(clk),
      .enable(rsp_valid && (rsp_tag == ((p == 1) ? TAG_ODD : TAG_EVEN))),
      .test_enable(scan_en),
      .gclk(load_clk)
    );

    always_ff @(posedge snap_clk) begin
      mask_value <= lookup_mask;
      snap_value <= lookup_data;
    end

    always_ff @(posedge load_clk) begin
      for (int i = 0; i < 4; i++) begin
        load_value[i * 32 +: 32] <= mask_value[i] ? snap_value[i * 32 +: 32] : rsp_data[i * 32 +: 32];
      end
    end

    assign loaded[p] = load_value;
  end

  // scan the boundaries of the next word in ring order
  assign current = loaded[word_step[0]];

  // compare each lane with the PSN
  always_comb begin
    logic [7:0] entry;
    boundary_t candidate;
    for (int i = 0; i < 4; i++) begin
      entry = {1'b0, word_step, 2'(i)} - 8'(head[1:0]);
      candidate = boundary_t'(current[i * 32 +: 32]);
      lane_inside[i] = !entry[7] && (entry[6:0] < count);
      lane_reached[i] = !psn_before(candidate.end_psn, psn);
    end
  end

  assign word_found = |(lane_inside & lane_reached);

  // pick the message from the registered compare
  // The WQE index, offset and previous end are taken in the first LOAD_WRITE cycle after the scan, which keeps the
  // lane priority and the offset subtraction off the compare. The word stays in its load register until its last
  // lane is written, and these fields are next read by the following scan or by the request.
  always_comb begin
    boundary_t candidate;
    logic hit_seen;
    hit_seen = 1'b0;
    word_wqe = '0;
    word_end = previous_end;
    for (int i = 0; i < 4; i++) begin
      candidate = boundary_t'(current[i * 32 +: 32]);
      if (!hit_seen && scan_hit[i]) begin
        hit_seen = 1'b1;
        word_wqe = candidate.wqe;
      end else if (!hit_seen && scan_passed[i]) begin
        word_end = candidate.end_psn;
      end
    end
    word_offset = 16'(psn - word_end - 1'b1);
  end

  // drive segment buffer
  // Store one boundary per word at its ring position, which keeps a wrapped ring in order.
  assign scan_word = buffer_rdata[bank];

  always_comb begin
    buffer_ce = 1'b0;
    buffer_we = 1'b0;
    buffer_addr = 8'd0;
    buffer_wdata = {32'd0, current[lane * 32 +: 32]};
    case (state)
      LOAD_WRITE: begin
        buffer_ce = 1'b1;
        buffer_we = 1'b1;
        buffer_addr = {2'd0, head[SPILL_IDX_W-1:2] + word_step[SPILL_WORD_W-1:0], lane};
      end
      FILL_READ: begin
        buffer_ce = 1'b1;
        buffer_addr = {2'd0, head + step[SPILL_IDX_W-1:0]};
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

  // finish once every issued word is scanned
  assign done = (ahead == 2'd0) && (found ? (word_step >= fill_words) : (word_step == words));

  // finish the record's fields in the first cycle of LOAD
  // The start PSN is turned into the previous end and the word counts are sized one cycle after the take, which
  // keeps that arithmetic off the path from the inbox's take. No read is issued and no word is scanned in that
  // cycle.
  // A full ring that starts inside a word spans 17 reads, the last one of the first word again.
  assign span = 7'(head[1:0]) + count + 7'd3;
  assign words_sized = 5'(span[6:2]);
  assign fill_words_sized = (fill_count == 3'd0) ? 5'd0 : 5'((5'(head[1:0]) + 5'(fill_count) + 5'd3) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_taken <= 1'b0;
      scanned <= 1'b0;
    end else begin
      start_taken <= (state == IDLE) && take;
      scanned <= (state == LOAD) && !start_taken && !done && loaded_valid[word_step[0]] && (ahead != 2'd0) && !found;
    end
  end

  // keep the idle state in a flop of its own
  // Every rewind record in the inbox looks at the ready, so it comes straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          idle <= !take;
        end
        REQUEST: begin
          idle <= request_ready && !refill_wanted;
        end
        HANDOFF: begin
          idle <= handoff_ready;
        end
        SEND: begin
          idle <= park;
        end
        default: begin
          idle <= 1'b0;
        end
      endcase
    end
  end

  // step through load, scan and refill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bank <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= (take_data[39:32] == 8'd0) ? REQUEST : LOAD;
          end
        end
        LOAD: begin
          if (done && !start_taken) begin
            state <= REQUEST;
          end else if (loaded_valid[word_step[0]] && (ahead != 2'd0)) begin
            state <= LOAD_WRITE;
          end
        end
        LOAD_WRITE: begin
          if (lane == 2'd3) begin
            state <= LOAD;
          end
        end
        REQUEST: begin
          if (request_ready && !refill_wanted) begin
            state <= IDLE;
            bank <= !bank;
          end else if (request_ready && !parked_free) begin
            state <= HANDOFF;
          end else if (request_ready) begin
            state <= (stale || (fill_count == 3'd0)) ? SEND : FILL_READ;
          end
        end
        HANDOFF: begin
          if (handoff_ready) begin
            state <= IDLE;
            bank <= !bank;
          end
        end
        FILL_READ: begin
          state <= FILL_CHECK;
        end
        FILL_CHECK: begin
          state <= (step + 6'd1 == 6'(fill_count)) ? SEND : FILL_READ;
        end
        default: begin
          if (park) begin
            state <= IDLE;
            bank <= !bank;
          end
        end
      endcase
    end
  end

  // follow the inbox's offer while idle
  // The record's fields are loaded in every idle cycle, so that only the state and the first-cycle flag wait for
  // the take. The engine leaves IDLE only through a take, which keeps the fields of the record taken.
  always_ff @(posedge clk) begin
    if (issue) begin
      issued <= issued + 5'd1;
      read_word <= read_word + 1'b1;
      words_open <= (issued + 5'd1) != words;
      fill_open <= (issued + 5'd1) < fill_words;
    end
    ahead <= ahead + 2'(issue) - 2'(word_written);
    case (state)
      IDLE: begin
        slice <= take_slice;
        qpn <= take_qpn;
        head <= take_index[SPILL_IDX_W-1:0];
        read_word <= take_index[SPILL_IDX_W-1:2];
        spilled_raw <= take_data[39:32];
        psn <= take_data[23:0];
        nxt <= take_data[87:64];
        skipped <= take_data[98:92];
        order <= take_data[91:88];
        retry <= take_data[27:24];
        refill_wanted <= take_data[28];
        free_raw <= take_data[31:29];
        previous_end <= take_data[63:40];
        issued <= 5'd0;
        words_open <= 1'b0;
        fill_open <= 1'b0;
        word_step <= 5'd0;
        ahead <= 2'd0;
        lane <= 2'd0;
        step <= 6'd0;
        found <= 1'b0;
        found_wqe <= '0;
        found_offset <= 16'd0;
        fill_line <= '0;
      end
      LOAD: begin
        if (start_taken) begin
          previous_end <= previous_end - 1'b1;
          words <= words_sized;
          fill_words <= fill_words_sized;
          words_open <= words_sized != 5'd0;
          fill_open <= fill_words_sized != 5'd0;
        end else if (!done && loaded_valid[word_step[0]] && (ahead != 2'd0) && !found) begin
          found <= word_found;
          scan_hit <= lane_inside & lane_reached;
          scan_passed <= lane_inside & ~lane_reached;
        end
        lane <= 2'd0;
      end
      LOAD_WRITE: begin
        if (scanned && (scan_hit != 4'd0)) begin
          found_wqe <= word_wqe;
          found_offset <= word_offset;
        end
        if (scanned) begin
          previous_end <= word_end;
        end
        lane <= lane + 2'd1;
        if (lane == 2'd3) begin
          word_step <= word_step + 5'd1;
        end
      end
      // Keep slot 0 whole and every later slot as {wqe, step from the slot before}, the refill beat's layout.
      // The beat skips nothing, so the step of slot 0 is not used.
      FILL_CHECK: begin
        if (step[1:0] == 2'd0) begin
          fill_line[31:0] <= scan_word[31:0];
        end
        for (int l = 1; l < 4; l++) begin
          if (step[1:0] == 2'(l)) begin
            fill_line[48 + 24 * (l - 1) +: 24] <= {scan_word[31:24], scan_word[15:0] - fill_prev - 16'd1};
          end
        end
        fill_prev <= scan_word[15:0];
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

  // park the refill beat for its slice
  // Hand the beat to a holding register so that the engine can take the next rewind while the slice is busy. A
  // rewind that finds the register taken hands its refill to the slice's refill queue instead, so the engine never
  // waits for a fill channel. The next rewind's request may be what lets the slice drain its fill channel, since
  // requests of its QP wait for it.
  assign parked_free = !parked_valid || (|(beat_valid & beat_grant));

  // The register is always empty in SEND, because REQUEST moves on toward SEND only when it is free or being
  // emptied. The beat is therefore parked without waiting on the fill queues' grants.
  assign park = state == SEND;

  // Keep the beat's valid one-hot by slice in flops, because each fill queue's grants follow from it.
  assign parked_valid = |beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else if (park) begin
      beat_valid <= NUM_SLICES'(1) << slice;
    end else begin
      beat_valid <= beat_valid & ~beat_grant;
    end
    if (park) begin
      parked_slice <= slice;
      parked_qpn <= qpn;
      parked_line <= {fill_line[127:122], skipped[6:5], fill_line[119:0]};
      parked_skip <= skipped[4:0];
    end
    if (park) begin
      parked_count <= (stale || (evict_arrive[slice] && (evict_qpn[slice] == qpn))) ? EMPTY_BEAT : fill_count;
    end else if (parked_valid && evict_arrive[parked_slice] && (evict_qpn[parked_slice] == parked_qpn)) begin
      parked_count <= EMPTY_BEAT;
    end
  end

  // hand the refill over
  assign handoff_valid = state == HANDOFF;
  assign handoff_slice = slice;
  assign handoff_qpn = qpn;
  assign handoff_head = head;
  assign handoff_spilled = 8'(count);
  assign handoff_free = fill_count;
  assign handoff_una = psn;
  assign handoff_nxt = nxt;
  assign handoff_skip = skipped;
  assign handoff_stale = stale;

  assign beat_count = parked_count;
  assign beat_qpn = parked_qpn;
  assign beat_data = parked_line;
  assign beat_skip = parked_skip;

endmodule
