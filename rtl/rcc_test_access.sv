// TAP and segment-select network

module rcc_test_access (
  input  logic tck,
  input  logic tms,
  input  logic tdi,
  input  logic trst_n,
  output logic tdo,
  output logic [4:0] mbist_start,
  input  logic [4:0] mbist_done,
  input  logic [2:0] mbist_fail_top,
  input  logic [4:0] mbist_fail_slice0,
  input  logic [4:0] mbist_fail_slice1,
  input  logic [4:0] mbist_fail_slice2,
  input  logic [4:0] mbist_fail_slice3
);

  localparam int SEGMENTS = 5;
  localparam int STATUS_BITS = 28;

  logic test_logic_reset;
  logic segsel;
  logic capture_dr;
  logic shift_dr;
  logic update_dr;
  logic segment_tdo;
  logic [STATUS_BITS-1:0] status_clk;
  logic [STATUS_BITS-1:0] status_tck;
  logic [SEGMENTS-1:0] sib_shift;
  logic [SEGMENTS-1:0] sib_open;
  logic [SEGMENTS:0] chain;

  // connect TAP controller
  rcc_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_logic_reset(test_logic_reset),
    .segsel(segsel),
    .capture_dr(capture_dr),
    .shift_dr(shift_dr),
    .update_dr(update_dr),
    .segment_tdo(segment_tdo)
  );

  // synchronize controller status into tck
  assign status_clk = {mbist_fail_slice3, mbist_fail_slice2, mbist_fail_slice1, mbist_fail_slice0, mbist_fail_top,
                       mbist_done};

  for (genvar bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin : g_status_sync
    rcc_sync_2ff u_sync (
      .clk(tck),
      .rst_n(1'b1),
      .d(status_clk[bit_index]),
      .q(status_tck[bit_index])
    );
  end

  // chain segments from TDI, each SIB ahead of its register
  assign chain[0] = tdi;

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int FAILS = (segment == 0) ? 3 : 5;
    localparam int WIDTH = FAILS + 2;
    localparam int FAIL_BASE = (segment == 0) ? 5 : 8 + 5 * (segment - 1);

    logic [WIDTH-1:0] data_shift;

    // capture and shift the insertion bit
    always_ff @(posedge tck or negedge trst_n) begin
      if (!trst_n) begin
        sib_shift[segment] <= 1'b0;
      end else if (segsel && capture_dr) begin
        sib_shift[segment] <= sib_open[segment];
      end else if (segsel && shift_dr) begin
        sib_shift[segment] <= chain[segment];
      end
    end

    // capture and shift the test data register
    always_ff @(posedge tck) begin
      if (segsel && sib_open[segment] && capture_dr) begin
        data_shift <= {status_tck[FAIL_BASE +: FAILS], status_tck[segment], mbist_start[segment]};
      end else if (segsel && sib_open[segment] && shift_dr) begin
        data_shift <= {sib_shift[segment], data_shift[WIDTH-1:1]};
      end
    end

    // Update on the falling edge as IEEE 1149.1 requires. Write start only if the segment was in the chain
    // during this scan, which the insertion bit shows until this edge.
    always_ff @(negedge tck or negedge trst_n) begin
      if (!trst_n) begin
        sib_open[segment] <= 1'b0;
        mbist_start[segment] <= 1'b0;
      end else if (test_logic_reset) begin
        sib_open[segment] <= 1'b0;
        mbist_start[segment] <= 1'b0;
      end else if (segsel && update_dr) begin
        sib_open[segment] <= sib_shift[segment];
        if (sib_open[segment]) begin
          mbist_start[segment] <= data_shift[0];
        end
      end
    end

    assign chain[segment + 1] = sib_open[segment] ? data_shift[0] : sib_shift[segment];
  end

  assign segment_tdo = chain[SEGMENTS];

endmodule
