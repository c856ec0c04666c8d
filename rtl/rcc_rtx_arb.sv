// Retransmit request arbiter

module rcc_rtx_arb import rcc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_SLICES-1:0] req_valid,
  input  logic [95:0] req_data [NUM_SLICES],
  output logic [NUM_SLICES-1:0] req_credit,
  input  logic rewind_valid,
  output logic rewind_ready,
  input  logic [95:0] rewind_data,
  output logic rtx_valid,
  input  logic rtx_ready,
  output logic [95:0] rtx_data
);

  localparam int SOURCES = NUM_SLICES + 1;

  logic [1:0] held [NUM_SLICES];
  logic [95:0] store [NUM_SLICES][REQ_CREDITS];
  logic [SOURCES-1:0] candidate_valid;
  logic [95:0] candidate_data [SOURCES];
  logic [SOURCES-1:0] grant;
  logic [2:0] last_grant;
  logic arb_valid;
  logic [95:0] arb_data;
  logic arb_open;
  logic out_ready;

  // offer buffer head or bypass
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      candidate_valid[s] = (held[s] != 2'd0) || req_valid[s];
      candidate_data[s] = (held[s] != 2'd0) ? store[s][0] : req_data[s];
    end
    candidate_valid[NUM_SLICES] = rewind_valid;
    candidate_data[NUM_SLICES] = rewind_data;
  end

  assign arb_open = !arb_valid || out_ready;

  // pick round robin
  always_comb begin
    logic found;
    int index;
    grant = '0;
    found = 1'b0;
    for (int i = 1; i <= SOURCES; i++) begin
      index = (int'(last_grant) + i) % SOURCES;
      if (!found && arb_open && candidate_valid[index]) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign rewind_ready = grant[NUM_SLICES];

  // keep per-slice records
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        held[s] <= 2'd0;
        req_credit[s] <= 1'b0;
      end else begin
        req_credit[s] <= grant[s];
        if (grant[s] && (held[s] != 2'd0)) begin
          held[s] <= held[s] - 2'd1 + 2'(req_valid[s]);
        end else if (req_valid[s] && !grant[s]) begin
          held[s] <= held[s] + 2'd1;
        end
      end
      if (grant[s] && (held[s] != 2'd0)) begin
        store[s][0] <= store[s][1];
        if (req_valid[s]) begin
          store[s][held[s][1]] <= req_data[s];
        end
      end else if (req_valid[s] && !grant[s]) begin
        store[s][held[s][0]] <= req_data[s];
      end
    end
  end

  // register arbiter output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_valid <= 1'b0;
      last_grant <= 3'd0;
    end else if (arb_open) begin
      arb_valid <= |grant;
      for (int i = 0; i < SOURCES; i++) begin
        if (grant[i]) begin
          last_grant <= 3'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        arb_data <= candidate_data[i];
      end
    end
  end

  // register rtx output
  rcc_skid #(.WIDTH(96)) u_rtx_skid (
    .clk(clk),
    .rst_n(rst_n),
    .allow(1'b1),
    .in_valid(arb_valid),
    .in_ready(out_ready),
    .in_data(arb_data),
    .out_valid(rtx_valid),
    .out_ready(rtx_ready),
    .out_data(rtx_data),
    .count()
  );

endmodule
