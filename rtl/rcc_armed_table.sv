// Table of evicted armed QPs

module rcc_armed_table import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [TIME_W-1:0] time_now,
  input  logic sweep_enable,
  input  logic insert_valid,
  output logic [1:0] insert_space,
  input  logic [QPN_W-1:0] insert_qpn,
  input  logic [TIME_W-1:0] insert_deadline,
  output logic timeout_valid,
  input  logic timeout_ready,
  output logic [QPN_W-1:0] timeout_qpn,
  output logic write_valid,
  output logic [CM_ADDR_W-1:0] write_addr,
  output logic [127:0] write_data,
  input  logic write_ready,
  output logic read_valid,
  output logic [CM_ADDR_W-1:0] read_addr,
  input  logic read_ready,
  input  logic rsp_valid,
  input  logic [127:0] rsp_data,
  output logic ring_crowded
);

  localparam int ENTRIES = 16;
  localparam int RING = 4096;
  // Close the event ports this far below a full ring. The events already admitted and the evict records on their
  // way can add at most about 350 entries after that, so an insert always finds room and no install waits.
  localparam int RESERVE = 512;
  localparam logic [3:0] RING_REGION = 4'b0001;

  typedef struct packed {
    logic [QPN_W-1:0] qpn;
    logic [TIME_W-1:0] deadline;
  } armed_t;

  logic [ENTRIES-1:0] entry_valid;
  armed_t entry [ENTRIES];
  armed_t queue [2];
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic back_valid;
  armed_t back;
  armed_t candidate;
  logic candidate_valid;
  logic candidate_done;
  logic from_back;
  logic free_found;
  logic [3:0] free_index;
  logic place_free;
  logic latest_valid;
  logic [3:0] latest_index;
  logic [TIME_W-1:0] latest_deadline;
  logic run_valid;
  logic [3:0] run_index;
  logic [TIME_W-1:0] run_deadline;
  logic [3:0] sweep;
  logic sweep_hold;
  logic expire;
  logic [1:0] timeout_count;
  logic timeout_taken;
  logic timeout_write;
  logic timeout_read;
  logic [QPN_W-1:0] timeout_slot [2];
  logic displace;
  logic spill;
  logic ring_busy;
  logic ring_open;
  armed_t ring_entry;
  logic [11:0] ring_head;
  logic [11:0] ring_tail;
  logic [12:0] ring_count;
  logic [12:0] ring_count_next;
  logic read_open;
  logic read_pending;
  logic [1:0] queue_slot;
  logic [TIME_W-1:0] run_gap;
  logic [TIME_W-1:0] latest_gap;

  // accept inserts into a short queue
  // The inbox counts an insert on its way against the free places reported here, so every insert finds a place.
  // The places leave from a flop, loaded with the next count, because the inbox's choice of record waits on them.
  assign queue_count_next = queue_count + 2'(insert_valid) - 2'(candidate_done && !from_back);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_space <= 2'd2;
    end else begin
      insert_space <= 2'd2 - queue_count_next;
    end
  end

  // prefer entries read back from the ring
  assign from_back = back_valid;
  assign candidate_valid = back_valid || (queue_count != 2'd0);
  assign candidate = back_valid ? back : queue[0];

  // find a free entry
  always_comb begin
    free_found = 1'b0;
    free_index = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = 4'(i);
      end
    end
  end

  // place candidate
  // Keep free entries for the ring while it holds entries or a read-back is on its way, so that an expiry makes room
  // for the oldest ring entry and not for a newer insert, and the entry read back always finds a place.
  // Displace only when the sweep is elsewhere, to avoid expiring and overwriting one entry in the same cycle.
  assign place_free = free_found && (from_back || ((ring_count == 13'd0) && !read_pending));
  assign latest_gap = candidate.deadline - latest_deadline;
  assign sweep_hold = timeout_count[1];
  assign expire = !sweep_hold && sweep_enable && entry_valid[sweep] && time_reached(time_now, entry[sweep].deadline);
  assign ring_open = !ring_busy;
  assign displace = candidate_valid && !place_free && latest_valid && latest_gap[TIME_W-1] && ring_open && (sweep != latest_index);
  assign spill = candidate_valid && !place_free && !displace && ring_open;
  assign candidate_done = candidate_valid && (place_free || displace || spill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      queue_count <= 2'd0;
      back_valid <= 1'b0;
      ring_busy <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (candidate_done && from_back) begin
        back_valid <= 1'b0;
      end else if (rsp_valid) begin
        back_valid <= 1'b1;
      end
      if (expire) begin
        entry_valid[sweep] <= 1'b0;
      end
      if (candidate_done && place_free) begin
        entry_valid[free_index] <= 1'b1;
      end
      if (displace || spill) begin
        ring_busy <= 1'b1;
      end else if (write_valid && write_ready) begin
        ring_busy <= 1'b0;
      end
    end
  end

  assign queue_slot = queue_count - 2'(candidate_done && !from_back);

  always_ff @(posedge clk) begin
    if (candidate_done && !from_back) begin
      queue[0] <= queue[1];
    end
    if (insert_valid) begin
      queue[queue_slot[0]] <= '{qpn: insert_qpn, deadline: insert_deadline};
    end
    if (rsp_valid) begin
      back <= '{qpn: rsp_data[QPN_W-1:0], deadline: rsp_data[QPN_W +: TIME_W]};
    end
    if (displace) begin
      ring_entry <= entry[latest_index];
    end
    if (spill) begin
      ring_entry <= candidate;
    end
  end

  // hold entries behind clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic gclk;
    armed_t value;

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable((candidate_done && place_free && (free_index == 4'(i))) || (displace && (latest_index == 4'(i)))),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value <= candidate;
    end

    assign entry[i] = value;
  end

  // sweep and track latest deadline
  assign run_gap = entry[sweep].deadline - run_deadline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 4'd0;
      run_valid <= 1'b0;
      latest_valid <= 1'b0;
    end else begin
      if (!sweep_hold) begin
        sweep <= sweep + 4'd1;
        if (entry_valid[sweep] && !expire && (!run_valid || !run_gap[TIME_W-1])) begin
          run_valid <= 1'b1;
        end
        if (sweep == 4'(ENTRIES - 1)) begin
          run_valid <= 1'b0;
          latest_valid <= run_valid || (entry_valid[sweep] && !expire);
        end
      end
      if (displace || (expire && (sweep == latest_index))) begin
        latest_valid <= 1'b0;
        run_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sweep_hold && entry_valid[sweep] && !expire && (!run_valid || !run_gap[TIME_W-1])) begin
      run_index <= sweep;
      run_deadline <= entry[sweep].deadline;
    end
    if (!sweep_hold && (sweep == 4'(ENTRIES - 1))) begin
      if (entry_valid[sweep] && !expire && (!run_valid || !run_gap[TIME_W-1])) begin
        latest_index <= sweep;
        latest_deadline <= entry[sweep].deadline;
      end else begin
        latest_index <= run_index;
        latest_deadline <= run_deadline;
      end
    end
  end

  // hand expired QPs to ingress
  // Queue expiries in two registers read in turn, and hold the sweep only while both are full. The ingress's late
  // timeout_ready then moves only the read pointer and the count, and never a QPN register or the sweep.
  assign timeout_taken = timeout_valid && timeout_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_count <= 2'd0;
      timeout_write <= 1'b0;
      timeout_read <= 1'b0;
    end else begin
      timeout_count <= timeout_count + 2'(expire) - 2'(timeout_taken);
      if (expire) begin
        timeout_write <= !timeout_write;
      end
      if (timeout_taken) begin
        timeout_read <= !timeout_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (expire && (timeout_write == 1'(k))) begin
        timeout_slot[k] <= entry[sweep].qpn;
      end
    end
  end

  assign timeout_valid = timeout_count != 2'd0;
  assign timeout_qpn = timeout_slot[timeout_read];

  // write overflow ring
  assign write_valid = ring_busy;
  assign write_addr = {RING_REGION, 16'd0, ring_tail};
  assign write_data = {{(128 - QPN_W - TIME_W){1'b0}}, ring_entry.deadline, ring_entry.qpn};

  // read ring back as entries free
  assign read_open = !back_valid;
  assign read_valid = (ring_count != 13'd0) && free_found && read_open && !read_pending;
  assign read_addr = {RING_REGION, 16'd0, ring_head};

  // count ring entries
  assign ring_count_next = ring_count + 13'(write_valid && write_ready) - 13'(read_valid && read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_head <= 12'd0;
      ring_tail <= 12'd0;
      ring_count <= 13'd0;
      ring_crowded <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (write_valid && write_ready) begin
        ring_tail <= ring_tail + 12'd1;
      end
      if (read_valid && read_ready) begin
        ring_head <= ring_head + 12'd1;
        read_pending <= 1'b1;
      end else if (rsp_valid) begin
        read_pending <= 1'b0;
      end
      ring_count <= ring_count_next;
      ring_crowded <= ring_count >= 13'(RING - RESERVE);
    end
  end

endmodule
