// Fill beat queue toward one slice

module rcc_fill_queue import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic replay_reserve,
  input  logic replay_cancel,
  output logic replay_room,
  input  logic replay_valid,
  input  logic [2:0] replay_mshr,
  input  logic [63:0] replay_event,
  input  logic install_valid,
  output logic install_grant,
  input  logic [2:0] install_mshr,
  input  logic [QPN_W-1:0] install_qpn,
  input  logic [127:0] install_ctx,
  input  logic [127:0] install_bnd,
  input  logic refill_valid,
  output logic refill_grant,
  input  logic [2:0] refill_count,
  input  logic [QPN_W-1:0] refill_qpn,
  input  logic [127:0] refill_data,
  input  logic rewind_valid,
  output logic rewind_grant,
  input  logic [2:0] rewind_count,
  input  logic [QPN_W-1:0] rewind_qpn,
  input  logic [127:0] rewind_data,
  output logic fill_valid,
  input  logic fill_ready,
  output logic [1:0] fill_kind,
  output logic [2:0] fill_mshr,
  output logic [QPN_W-1:0] fill_qpn,
  output logic [127:0] fill_data
);

  localparam int DEPTH = 2;

  typedef struct packed {
    fill_kind_t kind;
    logic [2:0] mshr;
    logic [QPN_W-1:0] qpn;
    logic [127:0] data;
  } beat_t;

  beat_t entry [DEPTH];
  beat_t replay_beat;
  beat_t first_beat;
  beat_t second_beat;
  logic [2:0] count;
  logic [2:0] reserved;
  logic [2:0] reserved_kept;
  logic [2:0] space;
  logic room_one;
  logic room_two;
  logic main_waiting;
  logic pop;
  logic [2:0] base;
  logic [2:0] main_base;
  logic [2:0] main_beats;

  // Keep replay slots out of the space offered to the other sources, since replay data arrives two cycles later.
  // Replays yield to every waiting install, refill and rewind beat, so a reservation in this cycle never takes the
  // slot that one of them is granted, and their grants need no view of the replay choice.
  // The room tests come from the count registers alone, and the waiting beats only choose between them.
  assign main_waiting = install_valid || refill_valid || rewind_valid;
  assign space = 3'(DEPTH) - count - reserved;
  assign room_one = (count + reserved) < 3'(DEPTH);
  assign room_two = (count + reserved) < 3'(DEPTH - 1);
  assign replay_room = !install_valid && (main_waiting ? room_two : room_one);

  // grant one other source
  assign install_grant = install_valid && (space >= 3'd2);
  assign refill_grant = refill_valid && !install_valid && (space >= 3'd1);
  assign rewind_grant = rewind_valid && !install_valid && !refill_valid && (space >= 3'd1);

  // form beats
  // The first beat is chosen by the valids alone, in the grant order, so the space test stays off the data.
  always_comb begin
    replay_beat = '{kind: FB_REPLAY, mshr: replay_mshr, qpn: replay_event[47:24], data: {64'd0, replay_event}};
    first_beat = '{kind: FB_INSTALL_CTX, mshr: install_mshr, qpn: install_qpn, data: install_ctx};
    second_beat = '{kind: FB_INSTALL_BND, mshr: install_mshr, qpn: install_qpn, data: install_bnd};
    if (!install_valid && refill_valid) begin
      first_beat = '{kind: FB_REFILL, mshr: refill_count, qpn: refill_qpn, data: refill_data};
    end else if (!install_valid && rewind_valid) begin
      first_beat = '{kind: FB_REFILL, mshr: rewind_count, qpn: rewind_qpn, data: rewind_data};
    end
  end

  always_comb begin
    main_beats = 3'd0;
    if (install_grant) begin
      main_beats = 3'd2;
    end else if (refill_grant || rewind_grant) begin
      main_beats = 3'd1;
    end
  end

  // count reservations
  // The reservation comes late from the miss queue's choice, so it only selects between two sums made ahead.
  assign reserved_kept = reserved - 3'(replay_valid) - 3'(replay_cancel);

  assign pop = fill_valid && fill_ready;
  assign base = count - 3'(pop);
  assign main_base = base + 3'(replay_valid);

  // shift and append behind clock gates
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic shift;
    logic take_replay;
    logic take_first;
    logic take_second;
    logic gclk;
    beat_t beat;

    assign shift = pop && (3'(i) < base);
    assign take_replay = replay_valid && (3'(i) == base);
    assign take_first = (main_beats != 3'd0) && (3'(i) == main_base);
    assign take_second = (main_beats == 3'd2) && (3'(i) == main_base + 3'd1);

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(shift || take_replay || take_first || take_second),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    // Select the data by position alone and leave the grants to the gate, so install_valid drives only the room,
    // the grant and the gate enables. A position that the gate does not open for is never loaded.
    always_ff @(posedge gclk) begin
      if (3'(i) == main_base + 3'd1) begin
        beat <= second_beat;
      end else if (3'(i) == main_base) begin
        beat <= first_beat;
      end else if (3'(i) == base) begin
        beat <= replay_beat;
      end else begin
        beat <= entry[i + 1 < DEPTH ? i + 1 : i];
      end
    end

    assign entry[i] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      reserved <= 3'd0;
    end else begin
      count <= base + 3'(replay_valid) + main_beats;
      reserved <= replay_reserve ? reserved_kept + 3'd1 : reserved_kept;
    end
  end

  assign fill_valid = count != 3'd0;
  assign fill_kind = entry[0].kind;
  assign fill_mshr = entry[0].mshr;
  assign fill_qpn = entry[0].qpn;
  assign fill_data = entry[0].data;

endmodule
