// Memory record queue

module rcc_slice_memq
  import rcc_pkg::*;
#(
  parameter int DEPTH = MEM_QUEUE_DEPTH,
  parameter int CREDITS = MEM_CREDITS,
  parameter int WIDTH = 3 + QPN_W + 8 + 128,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push_first,
  input  logic [WIDTH-1:0] first_record,
  input  logic push_second,
  input  logic [WIDTH-1:0] second_record,
  input  logic credit_in,
  output logic out_valid,
  output logic [WIDTH-1:0] out_record,
  output logic [$clog2(CREDITS+1)-1:0] free_credits,
  output logic [COUNT_W-1:0] rewinds
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] valid;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] base;
  logic [COUNT_W:0] second_slot;
  logic [COUNT_W-1:0] count_next;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic [2:0] next_kind;
  logic send_next;

  assign out_record = entry[0];
  assign free_credits = credits;

  // The head leaves when it was given a top credit in the cycle before, so that the port is driven from flops.
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_W'(valid[i]);
    end
    base = count - COUNT_W'(out_valid);
    // one bit wider than the count, so that a full queue does not wrap onto its head
    second_slot = {1'b0, base} + 1'b1;
    count_next = base + COUNT_W'(push_first) + COUNT_W'(push_second);
    credits_next = credits - CREDIT_W'(out_valid) + CREDIT_W'(credit_in);
  end

  // grant the next head a credit, two for the first record of an eviction so that its pair leaves back to back
  always_comb begin
    if (base == '0) begin
      next_kind = first_record[WIDTH-1 -: 3];
    end else if (out_valid) begin
      next_kind = entry[1][WIDTH-1 -: 3];
    end else begin
      next_kind = entry[0][WIDTH-1 -: 3];
    end
    if (next_kind == MR_EVICT_CTX) begin
      send_next = (count_next != '0) && (credits_next >= CREDIT_W'(2));
    end else begin
      send_next = (count_next != '0) && (credits_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      credits <= CREDIT_W'(CREDITS);
      out_valid <= 1'b0;
      rewinds <= '0;
    end else begin
      rewinds <= rewinds + COUNT_W'(push_first && first_record[WIDTH-1 -: 3] == MR_REWIND)
               - COUNT_W'(out_valid && out_record[WIDTH-1 -: 3] == MR_REWIND);
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= (COUNT_W'(i) < base) || (push_first && COUNT_W'(i) == base)
                 || (push_second && (COUNT_W+1)'(i) == second_slot);
      end
      credits <= credits_next;
      out_valid <= send_next;
    end
  end

  // Write both record slots every cycle, and shift the others while the head leaves, each entry behind its clock
  // gate. Only the valid bits wait for the late push decision.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gclk;
    logic first_here;
    logic second_here;
    logic [WIDTH-1:0] value;

    assign first_here = (COUNT_W'(i) == base);
    assign second_here = ((COUNT_W+1)'(i) == second_slot);

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(out_valid || first_here || second_here),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      if (second_here) begin
        value <= second_record;
      end else if (first_here) begin
        value <= first_record;
      end else if (i < DEPTH - 1) begin
        value <= entry[(i+1)%DEPTH];
      end
    end

    assign entry[i] = value;
  end

endmodule
