// Skid buffer with registered ready

module rcc_skid #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic allow,
  input  logic in_offer,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [WIDTH-1:0] held [DEPTH],
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic take;
  logic give;
  logic [COUNT_W-1:0] base;
  logic [COUNT_W-1:0] count_next;

  assign take = in_valid && in_ready;
  assign give = out_valid && out_ready;
  assign out_valid = count != '0;
  assign out_data = entry[0];
  assign base = count - COUNT_W'(give);
  assign count_next = base + COUNT_W'(take);

  // track occupancy and ready
  // Keep ready registered and offer a beat only when a slot is already free in the cycle that it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= allow && (count_next < COUNT_W'(DEPTH));
    end
  end

  // shift toward head and append behind clock gates
  // The gate of the entry at the tail opens on an offer, a superset of in_valid that comes before the steering
  // of a beat, and the tail takes in_data by its position alone, so the steering stays off the gate's enable and
  // the data select. An entry loaded without a take lies past the count, so the value it loads is never read.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic append;
    logic shift;
    logic load;
    logic gclk;
    logic [WIDTH-1:0] value;

    assign append = COUNT_W'(i) == base;
    assign shift = give && (i + 1 < DEPTH);
    assign load = (in_offer && (COUNT_W'(i) == base)) || shift;

    rcc_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      value <= append ? in_data : entry[i + 1 < DEPTH ? i + 1 : i];
    end

    assign entry[i] = value;
    assign held[i] = value;
  end

endmodule
