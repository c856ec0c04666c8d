// Boundary refill from the spill ring

module rcc_refill import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [NUM_SLICES-1:0] take,
  input  logic [QPN_W-1:0] take_qpn [NUM_SLICES],
  input  logic [SPILL_IDX_W-1:0] take_head [NUM_SLICES],
  input  logic [7:0] take_spilled [NUM_SLICES],
  input  logic [2:0] take_free [NUM_SLICES],
  input  logic [NUM_SLICES-1:0] take_stale,
  input  logic [MEM_CREDITS-1:0] take_wait [NUM_SLICES],
  input  logic [MEM_CREDITS-1:0] main_taken [NUM_SLICES],
  output logic [NUM_SLICES-1:0] ready,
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
  input  logic [NUM_SLICES-1:0] evict_arrive,
  input  logic [QPN_W-1:0] evict_qpn [NUM_SLICES],
  output logic [NUM_SLICES-1:0] beat_valid,
  input  logic [NUM_SLICES-1:0] beat_grant,
  output logic [2:0] beat_count [NUM_SLICES],
  output logic [QPN_W-1:0] beat_qpn [NUM_SLICES],
  output logic [127:0] beat_data [NUM_SLICES]
);

  // Tags 16 to 23 carry {slice, word} of the refill reads.
  localparam logic [1:0] TAG_BASE = 2'b10;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    READ = 2'd1,
    WAIT = 2'd2,
    SEND = 2'd3
  } state_t;

  state_t state [NUM_SLICES];
  logic [SPILL_IDX_W-1:0] head [NUM_SLICES];
  logic [2:0] count [NUM_SLICES];
  logic [NUM_SLICES-1:0] two_words;
  logic [NUM_SLICES-1:0] second;
  logic [1:0] back [NUM_SLICES];
  logic [3:0] filled [NUM_SLICES];
  logic [NUM_SLICES-1:0] stale;
  logic [MEM_CREDITS-1:0] waiting [NUM_SLICES];
  logic [2:0] wanted [NUM_SLICES];
  logic [2:0] lane_end [NUM_SLICES];
  logic [NUM_SLICES-1:0] want_read;
  logic read_found;
  logic [1:0] read_slice;
  logic accept;
  logic [2:0] read_word;
  logic [1:0] rsp_slice;
  logic rsp_mine;
  logic [127:0] accept_lanes;
  logic [3:0] accept_mask;
  logic [127:0] rsp_lanes;
  logic [3:0] rsp_mask;

  // size each refill
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      wanted[s] = (take_free[s] > 3'd4) ? 3'd4 : take_free[s];
      if (take_spilled[s] < 8'(wanted[s])) begin
        wanted[s] = take_spilled[s][2:0];
      end
      lane_end[s] = 3'(take_head[s][1:0]) + wanted[s];
    end
  end

  // pick one word read at a time
  // Read only while no spill waits in the collector, because the snapshot taken with the read must hold every
  // earlier spill.
  always_comb begin
    read_found = 1'b0;
    read_slice = 2'd0;
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      want_read[s] = (state[s] == READ) && (waiting[s] == '0);
      if (want_read[s]) begin
        read_found = 1'b1;
        read_slice = 2'(s);
      end
    end
  end

  assign read_word = head[read_slice][4:2] + 3'(second[read_slice]);
  assign lookup_qpn = beat_qpn[read_slice];
  assign lookup_word = read_word;
  assign read_valid = read_found && !collector_busy;
  assign read_addr = cm_spill_addr(beat_qpn[read_slice], read_word);
  assign read_tag = {TAG_BASE, read_slice, second[read_slice]};
  assign accept = read_valid && read_ready;

  // rotate lanes into beat order once
  // Only one context takes a read or a response in a cycle, so the lane placement is shared. Lanes found in the
  // collector are taken when the read is accepted, and the response fills only the others.
  assign rsp_slice = rsp_tag[2:1];
  assign rsp_mine = rsp_valid && (rsp_tag[4:3] == TAG_BASE);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [2:0] position;
      position = 3'(head[read_slice][1:0]) + 3'(i);
      accept_lanes[i * 32 +: 32] = lookup_data[position[1:0] * 32 +: 32];
      accept_mask[i] = accept && (3'(i) < count[read_slice]) && (position[2] == second[read_slice]) && lookup_mask[position[1:0]];
      position = 3'(head[rsp_slice][1:0]) + 3'(i);
      rsp_lanes[i * 32 +: 32] = rsp_data[position[1:0] * 32 +: 32];
      rsp_mask[i] = rsp_mine && (3'(i) < count[rsp_slice]) && (position[2] == rsp_tag[0]) && !filled[rsp_slice][i];
    end
  end

  // run one context per slice
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_context
    logic mine;
    logic [3:0] from_accept;
    logic [3:0] from_rsp;

    assign mine = take[s];
    assign ready[s] = state[s] == IDLE;
    assign beat_valid[s] = state[s] == SEND;
    assign from_accept = (read_slice == 2'(s)) ? accept_mask : 4'd0;
    assign from_rsp = (rsp_slice == 2'(s)) ? rsp_mask : 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[s] <= IDLE;
      end else begin
        case (state[s])
          IDLE: begin
            if (mine) begin
              state[s] <= (take_stale[s] || (wanted[s] == 3'd0)) ? SEND : READ;
            end
          end
          READ: begin
            if (accept && (read_slice == 2'(s)) && (second[s] || !two_words[s])) begin
              state[s] <= WAIT;
            end
          end
          WAIT: begin
            if (back[s] == {two_words[s], 1'b1}) begin
              state[s] <= SEND;
            end
          end
          default: begin
            if (beat_grant[s]) begin
              state[s] <= IDLE;
            end
          end
        endcase
      end
    end

    // wait for records that arrived before the job
    always_ff @(posedge clk) begin
      if ((state[s] == IDLE) && mine) begin
        waiting[s] <= take_wait[s];
      end else begin
        waiting[s] <= waiting[s] & ~main_taken[s];
      end
    end

    // empty the beat once the QP's eviction has arrived
    // The beat still goes out with no boundaries, because the slice counts every refill it has open until a
    // beat comes back.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale[s] <= 1'b0;
      end else if ((state[s] == IDLE) && mine) begin
        stale[s] <= take_stale[s];
      end else if (evict_arrive[s] && (evict_qpn[s] == beat_qpn[s]) && (state[s] != IDLE)) begin
        stale[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if ((state[s] == IDLE) && mine) begin
        beat_qpn[s] <= take_qpn[s];
        head[s] <= take_head[s];
        count[s] <= wanted[s];
        two_words[s] <= lane_end[s] > 3'd4;
        second[s] <= 1'b0;
        back[s] <= 2'b00;
        filled[s] <= 4'd0;
      end
      if (accept && (read_slice == 2'(s))) begin
        second[s] <= 1'b1;
        filled[s] <= filled[s] | from_accept;
      end
      if (rsp_mine && (rsp_slice == 2'(s))) begin
        back[s][rsp_tag[0]] <= 1'b1;
      end
    end

    // place lanes behind clock gates
    // Clear every lane when the context starts, since lanes beyond the count are sent as zero.
    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic gclk;
      logic start;

      assign start = (state[s] == IDLE) && mine;

      rcc_clock_gate u_gate (
        .clk(clk),
        .enable(start || from_accept[i] || from_rsp[i]),
        .test_enable(scan_en),
        .gclk(gclk)
      );

      logic [31:0] lane_data;

      always_ff @(posedge gclk) begin
        if (start) begin
          lane_data <= 32'd0;
        end else if (from_accept[i]) begin
          lane_data <= accept_lanes[i * 32 +: 32];
        end else begin
          lane_data <= rsp_lanes[i * 32 +: 32];
        end
      end

      assign beat_data[s][i * 32 +: 32] = lane_data;
    end

    assign beat_count[s] = stale[s] ? EMPTY_BEAT : count[s];
  end

endmodule
