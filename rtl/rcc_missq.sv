// Miss queue with per-fill replay lists

module rcc_missq import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_SLICES-1:0] miss_valid,
  input  logic [NUM_SLICES-1:0] miss_first,
  input  logic [2:0] miss_mshr [NUM_SLICES],
  input  logic [63:0] miss_data [NUM_SLICES],
  output logic [NUM_SLICES-1:0] miss_credit,
  output logic start_valid,
  output logic [4:0] start_list,
  output logic [QPN_W-1:0] start_qpn,
  input  logic start_room,
  input  logic installed_valid,
  input  logic [4:0] installed_list,
  input  logic [NUM_SLICES-1:0] replay_room,
  output logic [NUM_SLICES-1:0] replay_reserve,
  output logic [NUM_SLICES-1:0] replay_cancel,
  output logic replay_valid,
  output logic [1:0] replay_slice,
  output logic [2:0] replay_mshr,
  output logic [63:0] replay_event,
  output logic [7:0] free_entries,
  input  logic mbist_en,
  input  logic mbist_ce,
  input  logic mbist_we,
  input  logic [7:0] mbist_addr,
  input  logic mbist_wbit,
  input  logic mbist_cmp,
  input  logic mbist_ebit,
  output logic mbist_fail
);

  localparam int ENTRIES = 128;
  localparam int LISTS = 32;

  typedef struct packed {
    logic [1:0] slice;
    logic first;
    logic [2:0] mshr;
    logic [63:0] event_data;
  } record_t;

  record_t inbox [NUM_SLICES][MISS_CREDITS];
  logic [1:0] inbox_read [NUM_SLICES];
  logic [1:0] inbox_write [NUM_SLICES];
  logic [2:0] inbox_held [NUM_SLICES];
  logic [4:0] inbox_total;
  logic [1:0] inbox_turn;
  logic [1:0] pop_slice;
  logic pop_found;
  logic pop;
  record_t head_record;

  logic [6:0] next_entry [ENTRIES];
  logic [7:0] fresh;
  logic [6:0] free_head;
  logic [6:0] free_tail;
  logic [7:0] free_linked;
  logic [6:0] alloc_entry;
  logic alloc_fresh;

  logic append_valid;
  record_t append_record;
  logic [6:0] append_entry;
  logic [4:0] append_list;

  logic [6:0] list_head [LISTS];
  logic [6:0] list_tail [LISTS];
  logic [LISTS-1:0] list_busy;
  logic [LISTS-1:0] list_installed;
  logic [LISTS-1:0] eligible;

  logic [1:0] slice_turn;
  logic [2:0] mshr_turn [NUM_SLICES];
  logic [NUM_SLICES-1:0] slice_eligible;
  logic pick_valid;
  logic [1:0] pick_slice;
  logic [2:0] pick_mshr;
  logic select_valid;
  logic [4:0] select_list;
  logic replay_pop;
  logic [6:0] replay_entry;
  logic single;
  logic read_valid;
  logic [4:0] read_list;
  logic [63:0] ram_data;

  // pick a slice to drain
  always_comb begin
    int index;
    pop_found = 1'b0;
    pop_slice = inbox_turn;
    for (int i = 1; i <= NUM_SLICES; i++) begin
      index = (int'(inbox_turn) + i) % NUM_SLICES;
      if (!pop_found && (inbox_held[index] != 3'd0)) begin
        pop_slice = 2'(index);
        pop_found = 1'b1;
      end
    end
  end

  assign head_record = inbox[pop_slice][inbox_read[pop_slice]];
  assign alloc_fresh = !fresh[7];
  assign alloc_entry = alloc_fresh ? fresh[6:0] : free_head;
  assign pop = pop_found && start_room && (alloc_fresh || (free_linked != 8'd0));

  // queue records per slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        inbox_read[s] <= 2'd0;
        inbox_write[s] <= 2'd0;
        inbox_held[s] <= 3'd0;
        miss_credit[s] <= 1'b0;
      end else begin
        if (miss_valid[s]) begin
          inbox_write[s] <= inbox_write[s] + 2'd1;
        end
        if (pop && (pop_slice == 2'(s))) begin
          inbox_read[s] <= inbox_read[s] + 2'd1;
        end
        inbox_held[s] <= inbox_held[s] + 3'(miss_valid[s]) - 3'(pop && (pop_slice == 2'(s)));
        miss_credit[s] <= pop && (pop_slice == 2'(s));
      end
      if (miss_valid[s]) begin
        inbox[s][inbox_write[s]] <= '{slice: 2'(s), first: miss_first[s], mshr: miss_mshr[s], event_data: miss_data[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbox_turn <= 2'd0;
    end else if (pop) begin
      inbox_turn <= pop_slice;
    end
  end

  always_comb begin
    inbox_total = 5'd0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      inbox_total = inbox_total + 5'(inbox_held[s]);
    end
  end

  // allocate entry, first list stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= pop;
    end
    if (pop) begin
      append_record <= head_record;
      append_entry <= alloc_entry;
      append_list <= {head_record.slice, head_record.mshr};
    end
  end

  // start fills on first records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= append_valid && append_record.first;
    end
    start_list <= append_list;
    start_qpn <= append_record.event_data[47:24];
  end

  // choose list to replay
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      eligible[l] = list_installed[l] && list_busy[l];
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_eligible[s] = replay_room[s] && (eligible[s * 8 +: 8] != 8'd0);
    end
  end

  always_comb begin
    logic found;
    int index;
    found = 1'b0;
    pick_slice = slice_turn;
    for (int i = 1; i <= NUM_SLICES; i++) begin
      index = (int'(slice_turn) + i) % NUM_SLICES;
      if (!found && slice_eligible[index]) begin
        pick_slice = 2'(index);
        found = 1'b1;
      end
    end
    pick_valid = found;
    found = 1'b0;
    pick_mshr = mshr_turn[pick_slice];
    for (int i = 1; i <= 8; i++) begin
      index = (int'(mshr_turn[pick_slice]) + i) % 8;
      if (!found && eligible[{pick_slice, 3'(index)}]) begin
        pick_mshr = 3'(index);
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      slice_turn <= 2'd0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        mshr_turn[s] <= 3'd0;
      end
    end else begin
      select_valid <= pick_valid;
      if (pick_valid) begin
        slice_turn <= pick_slice;
        mshr_turn[pick_slice] <= pick_mshr;
      end
    end
    select_list <= {pick_slice, pick_mshr};
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      replay_reserve[s] = pick_valid && (pick_slice == 2'(s));
    end
  end

  // pop list head, second replay stage
  // Drop the second of two back-to-back picks when its list has emptied meanwhile, and return the reserved slot.
  assign replay_pop = select_valid && list_busy[select_list];
  assign replay_entry = list_head[select_list];
  assign single = list_head[select_list] == list_tail[select_list];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      replay_cancel[s] = select_valid && !list_busy[select_list] && (select_list[4:3] == 2'(s));
    end
  end

  // update lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_busy <= '0;
      list_installed <= '0;
    end else begin
      if (replay_pop) begin
        if (single && !(append_valid && (append_list == select_list))) begin
          list_busy[select_list] <= 1'b0;
        end
      end
      if (append_valid) begin
        list_busy[append_list] <= 1'b1;
        if (append_record.first) begin
          list_installed[append_list] <= 1'b0;
        end
      end
      if (installed_valid) begin
        list_installed[installed_list] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_pop) begin
      if (single && append_valid && (append_list == select_list)) begin
        list_head[select_list] <= append_entry;
      end else begin
        list_head[select_list] <= next_entry[replay_entry];
      end
    end
    if (append_valid) begin
      list_tail[append_list] <= append_entry;
      if (!list_busy[append_list] || (replay_pop && single && (append_list == select_list))) begin
        list_head[append_list] <= append_entry;
      end else begin
        next_entry[list_tail[append_list]] <= append_entry;
      end
    end
    if (replay_pop && (free_linked != 8'd0)) begin
      next_entry[free_tail] <= replay_entry;
    end
  end

  // recycle entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 8'd0;
      free_linked <= 8'd0;
    end else begin
      if (pop && alloc_fresh) begin
        fresh <= fresh + 8'd1;
      end
      free_linked <= free_linked + 8'(replay_pop) - 8'(pop && !alloc_fresh);
      if (replay_pop && ((free_linked == 8'd0) || ((free_linked == 8'd1) && pop && !alloc_fresh))) begin
        free_head <= replay_entry;
      end else if (pop && !alloc_fresh) begin
        free_head <= next_entry[free_head];
      end
      if (replay_pop) begin
        free_tail <= replay_entry;
      end
    end
  end

  // report free space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= 8'd0;
    end else begin
      free_entries <= 8'(ENTRIES) - fresh + free_linked - 8'(inbox_total) - 8'(append_valid);
    end
  end

  // store parked events
  rcc_sram_rf_128x64 u_missq_ram (
    .clk(clk),
    .ren(replay_pop),
    .raddr(replay_entry),
    .rdata(ram_data),
    .wen(append_valid),
    .waddr(append_entry),
    .wdata(append_record.event_data),
    .mbist_en(mbist_en),
    .mbist_ce(mbist_ce),
    .mbist_we(mbist_we),
    .mbist_addr(mbist_addr),
    .mbist_wbit(mbist_wbit),
    .mbist_cmp(mbist_cmp),
    .mbist_ebit(mbist_ebit),
    .mbist_fail(mbist_fail)
  );

  // hand replay beat over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= replay_pop;
    end
    read_list <= select_list;
  end

  assign replay_valid = read_valid;
  assign replay_slice = read_list[4:3];
  assign replay_mshr = read_list[2:0];
  assign replay_event = ram_data;

endmodule
