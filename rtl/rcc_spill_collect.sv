// Spill collector

module rcc_spill_collect import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic spill_valid,
  output logic [1:0] spill_space,
  input  logic [QPN_W-1:0] spill_qpn,
  input  logic [SPILL_IDX_W-1:0] spill_index,
  input  logic [127:0] spill_data,
  output logic write_valid,
  output logic [CM_ADDR_W-1:0] write_addr,
  output logic [127:0] write_data,
  input  logic write_ready,
  input  logic [QPN_W-1:0] lookup_qpn,
  input  logic [SPILL_WORD_W-1:0] lookup_word,
  input  logic lookup_accept,
  output logic lookup_hit,
  output logic [127:0] lookup_data
);

  // Three entries keep one spill per cycle flowing: one arrives from the inbox's output register while one is
  // written, and the inbox counts the word in its output register against the space reported from a flop.
  localparam int DEPTH = 3;

  logic [1:0] count;
  logic [1:0] count_next;
  logic [1:0] base;
  logic pop;
  logic [DEPTH-1:0] load;
  logic [QPN_W-1:0] entry_qpn [DEPTH];
  logic [SPILL_WORD_W-1:0] entry_word [DEPTH];
  logic [127:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_match;
  logic arrive_match;
  logic hit_next;
  logic [127:0] data_next;

  // queue whole words in arrival order, the head in entry 0
  assign pop = write_valid && write_ready;
  assign base = count - 2'(pop);
  assign count_next = base + 2'(spill_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      spill_space <= 2'(DEPTH);
    end else begin
      count <= count_next;
      spill_space <= 2'(DEPTH) - count_next;
    end
  end

  // shift the entries down as the head leaves, and load the arriving word into the first place left free
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gclk;
    logic shift;
    logic arrive;
    logic [QPN_W-1:0] qpn_value;
    logic [SPILL_WORD_W-1:0] word_value;
    logic [127:0] data_value;

    assign shift = pop && (2'(i) < base);
    assign arrive = spill_valid && (2'(i) == base);
    assign load[i] = shift || arrive;

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (arrive) begin
        qpn_value <= spill_qpn;
        word_value <= spill_index[SPILL_IDX_W-1:2];
        data_value <= spill_data;
      end else begin
        qpn_value <= entry_qpn[(i + 1 < DEPTH) ? i + 1 : i];
        word_value <= entry_word[(i + 1 < DEPTH) ? i + 1 : i];
        data_value <= entry_data[(i + 1 < DEPTH) ? i + 1 : i];
      end
    end

    assign entry_qpn[i] = qpn_value;
    assign entry_word[i] = word_value;
    assign entry_data[i] = data_value;
  end

  assign write_valid = count != '0;
  assign write_addr = cm_spill_addr(entry_qpn[0], entry_word[0]);
  assign write_data = entry_data[0];

  // take the newest copy of a word that a ring read names in the cycle in which the read is accepted
  // The arriving word is newer than every entry, and a higher entry newer than a lower one.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_match[i] = (2'(i) < count) && (entry_qpn[i] == lookup_qpn) && (entry_word[i] == lookup_word);
    end
    arrive_match = spill_valid && (spill_qpn == lookup_qpn) && (spill_index[SPILL_IDX_W-1:2] == lookup_word);
    hit_next = arrive_match || (entry_match != '0);
    data_next = entry_data[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (entry_match[i]) begin
        data_next = entry_data[i];
      end
    end
    if (arrive_match) begin
      data_next = spill_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
    end else begin
      lookup_hit <= lookup_accept && hit_next;
    end
    if (lookup_accept) begin
      lookup_data <= data_next;
    end
  end

endmodule
