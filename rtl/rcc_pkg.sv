// RCC shared definitions

package rcc_pkg;

  // sizing
  localparam int COALESCE_DEPTH = 8;
  localparam int TX_FIFO_DEPTH = 8;
  localparam int MSHR_DEPTH = 8;
  localparam int NUM_SLICES = 4;

  // QP numbering
  localparam int QPN_W = 24;
  localparam int PSN_W = 24;
  localparam int WQE_W = 8;
  localparam int TAG_W = 15;
  localparam int SET_W = 7;
  localparam int TIME_W = 16;
  localparam int RETRY_W = 4;

  // spill ring of one QP: 16 words of 4 boundaries, written whole
  // At most 31 ring entries are outstanding when a word is spilled, so a word spilled into a full ring may take the
  // oldest word's places.
  localparam int SPILL_RING = 64;
  localparam int SPILL_IDX_W = 6;
  localparam int SPILL_WORD_W = SPILL_IDX_W - 2;

  // messages a QP may have outstanding; the outstanding ring entries are among the newest 36 of the ring, so a
  // rewind searches nine words
  localparam int MAX_OUTSTANDING = 36;

  // record credits, slice to top
  localparam int REQ_CREDITS = 2;
  localparam int MISS_CREDITS = 4;
  // The top's six memory record credits per slice are spent as records leave the slice's record queue. An
  // operation reserves an entry of the queue at the choice, which is free again in the cycle in which its record
  // leaves, so a record in every cycle holds an entry for six cycles rather than a credit for the nine of the
  // top's round trip. The seventh entry covers a fill's second evict record.
  localparam int MEM_CREDITS = 6;
  localparam int MEM_QUEUE_DEPTH = 7;

  // context memory port
  localparam int CM_ADDR_W = 32;
  localparam int CM_TAG_W = 5;
  localparam int CM_REQ_CREDITS = 8;
  localparam int CM_RSP_CREDITS = 8;

  // internal event (ingress, slice inputs, miss queue, replay)
  typedef enum logic [2:0] {
    EV_ACK = 3'd0,
    EV_NAK = 3'd1,
    EV_TX = 3'd2,
    EV_TIMEOUT = 3'd3
  } ev_op_t;

  typedef struct packed {
    ev_op_t op;
    logic [4:0] reserved;
    logic [WQE_W-1:0] wqe;
    logic [QPN_W-1:0] qpn;
    logic [PSN_W-1:0] psn;
  } event_t;

  // one cached boundary: the last PSN of a message and its WQE index
  typedef struct packed {
    logic [WQE_W-1:0] wqe;
    logic [PSN_W-1:0] end_psn;
  } boundary_t;

  // boundary line, slot 0 is the oldest outstanding message
  typedef struct packed {
    boundary_t slot3;
    boundary_t slot2;
    boundary_t slot1;
    boundary_t slot0;
  } bnd_line_t;

  // context line
  typedef struct packed {
    logic armed;
    logic ring_fresh;
    logic error;
    logic reserved3;
    logic [RETRY_W-1:0] retry;
    logic [PSN_W-1:0] snd_una;
    logic [PSN_W-1:0] snd_nxt;
    logic [PSN_W-1:0] msg_start;
    logic [TIME_W-1:0] deadline;
    logic [1:0] reserved1;
    logic [SPILL_IDX_W-1:0] spill_head;
    logic [7:0] spill_count;
    logic [2:0] bnd_count;
    logic [4:0] reserved2;
    logic [WQE_W-1:0] last_wqe;
  } ctx_line_t;

  // retransmit request, also the rtx_data port
  typedef enum logic [1:0] {
    RQ_NAK = 2'd0,
    RQ_TIMEOUT = 2'd1,
    RQ_ERROR = 2'd2,
    RQ_RESERVED = 2'd3
  } rq_kind_t;

  typedef struct packed {
    rq_kind_t kind;
    logic [RETRY_W-1:0] retry;
    logic [1:0] reserved0;
    logic [QPN_W-1:0] qpn;
    logic [PSN_W-1:0] psn;
    logic [WQE_W-1:0] wqe;
    logic [7:0] reserved1;
    logic [15:0] offset;
    logic [7:0] reserved2;
  } request_t;

  // record from a slice to the top memory engines
  typedef enum logic [2:0] {
    MR_EVICT_CTX = 3'd0,
    MR_EVICT_BND = 3'd1,
    MR_SPILL = 3'd2,
    MR_REWIND = 3'd4
  } mem_kind_t;

  // beat from the top into a slice
  typedef enum logic [1:0] {
    FB_INSTALL_CTX = 2'd0,
    FB_INSTALL_BND = 2'd1,
    FB_REFILL = 2'd2,
    FB_REPLAY = 2'd3
  } fill_kind_t;

  // context memory word addresses
  function automatic logic [CM_ADDR_W-1:0] cm_ctx_addr(input logic [QPN_W-1:0] qpn);
    return {4'b0000, qpn, 4'b0000};
  endfunction

  function automatic logic [CM_ADDR_W-1:0] cm_bnd_addr(input logic [QPN_W-1:0] qpn);
    return {4'b0000, qpn, 4'b0001};
  endfunction

  function automatic logic [CM_ADDR_W-1:0] cm_spill_addr(input logic [QPN_W-1:0] qpn,
                                                         input logic [SPILL_WORD_W-1:0] word);
    return {4'b0010, qpn, word};
  endfunction

  // slice, set and tag from a QPN, and back
  function automatic logic [1:0] qpn_slice(input logic [QPN_W-1:0] qpn);
    return qpn[1:0] ^ qpn[10:9];
  endfunction

  function automatic logic [SET_W-1:0] qpn_set(input logic [QPN_W-1:0] qpn);
    return qpn[8:2] ^ qpn[17:11];
  endfunction

  function automatic logic [TAG_W-1:0] qpn_tag(input logic [QPN_W-1:0] qpn);
    return qpn[23:9];
  endfunction

  function automatic logic [QPN_W-1:0] qpn_join(input logic [1:0] slice, input logic [SET_W-1:0] set, input logic [TAG_W-1:0] tag);
    return {tag, set ^ tag[8:2], slice ^ tag[1:0]};
  endfunction

  // PSN order modulo 2^24
  function automatic logic psn_before(input logic [PSN_W-1:0] a, input logic [PSN_W-1:0] b);
    logic [PSN_W-1:0] diff;
    diff = a - b;
    return diff[PSN_W-1];
  endfunction

  // rewind numbers of a slice, modulo 16, with fewer than eight open at a time
  function automatic logic order_before(input logic [3:0] rewind, input logic [3:0] request);
    logic [3:0] distance;
    distance = request - rewind;
    return (distance != 4'd0) && !distance[3];
  endfunction

  // deadline reached, modulo 2^16
  function automatic logic time_reached(input logic [TIME_W-1:0] now, input logic [TIME_W-1:0] deadline);
    logic [TIME_W-1:0] diff;
    diff = now - deadline;
    return !diff[TIME_W-1];
  endfunction

endpackage
