// Scan shift testbench

module rcc_scan_tb;

  localparam int PATTERN_BITS = 256;
`ifdef RCC_SCAN_TOP
  localparam int IN_BITS = 8;
  localparam int OUT_BITS = 20;
`else
  localparam int IN_BITS = 4;
  localparam int OUT_BITS = 4;
`endif

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [IN_BITS-1:0] scan_in;
  logic [OUT_BITS-1:0] scan_out;

  // Leave the functional inputs open: with scan_en high every scan flop takes SI, and the clock gates are held open.
`ifdef RCC_SCAN_TOP
  logic trst_n;

  rcc dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(clk),
    .presetn(rst_n),
    .tck(clk),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rcc_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // chain table
  int chain_out [$];
  int chain_in [$];
  int chain_length [$];
  int chain_inverting [$];
  int longest;

  // shifted and observed bits, one word per cycle
  logic [IN_BITS-1:0] stream [$];
  logic [OUT_BITS-1:0] observed [$];

  // shift clock at 100 MHz, every clock from its pin in phase
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // read the chain table
  task automatic read_chains();
    string table_file;
    int handle;
    int out_index;
    int in_index;
    int length;
    int inverting;
    bit seen [OUT_BITS];
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "SCAN FAIL: +chains=FILE not given");
    handle = $fopen(table_file, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL: cannot read %s", table_file);
    while ($fscanf(handle, "%d %d %d %d", out_index, in_index, length, inverting) == 4) begin
      if (out_index < 0 || out_index >= OUT_BITS || in_index < 0 || in_index >= IN_BITS || length < 1) begin
        $fatal(1, "SCAN FAIL: chain table line %0d %0d %0d %0d is out of range", out_index, in_index, length,
               inverting);
      end
      if (seen[out_index]) $fatal(1, "SCAN FAIL: scan_out[%0d] listed twice", out_index);
      seen[out_index] = 1'b1;
      chain_out.push_back(out_index);
      chain_in.push_back(in_index);
      chain_length.push_back(length);
      chain_inverting.push_back(inverting);
    end
    $fclose(handle);
    foreach (seen[index]) begin
      if (!seen[index]) $fatal(1, "SCAN FAIL: scan_out[%0d] has no chain in %s", index, table_file);
    end
    longest = 0;
    foreach (chain_length[index]) begin
      if (chain_length[index] > longest) longest = chain_length[index];
    end
    $display("Chain table %s: %0d chains, longest %0d flops", table_file, chain_out.size(), longest);
  endtask

  // Look for the delay and polarity at which a failing output does follow its input, to tell a wrong length from a
  // broken chain.
  task automatic report_match(int out_index, int in_index, int length);
    int wrong;
    for (int delay = 1; delay < longest + 64 && delay < observed.size(); delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        wrong = 0;
        for (int cycle = delay; cycle < observed.size() && cycle < delay + 64; cycle++) begin
          if (observed[cycle][out_index] !== (stream[cycle - delay][in_index] ^ 1'(polarity))) wrong++;
        end
        if (wrong == 0 && observed.size() >= delay + 64) begin
          $display("      scan_out[%0d] follows scan_in[%0d] after %0d cycles with inverting %0d, the table says %0d",
                   out_index, in_index, delay, polarity, length);
          return;
        end
      end
    end
    $display("      scan_out[%0d] follows scan_in[%0d] at no delay up to %0d cycles", out_index, in_index, longest + 63);
  endtask

  initial begin
    int seed;
    int cycles;
    int errors;
    int total_errors;
    int first_error;
    int out_index;
    int in_index;
    int length;

    read_chains();
    seed = 1;
    void'($value$plusargs("pattern_seed=%d", seed));
    void'($urandom(seed));

    // draw a random stream for every scan input
    cycles = longest + PATTERN_BITS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stream.push_back(IN_BITS'({$urandom, $urandom}));
    end

    // enter shift mode
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
`ifdef RCC_SCAN_TOP
    trst_n = 1'b0;
`endif
    $display("Shifting %0d cycles through %0d chains, test_mode and scan_en high", cycles, chain_out.size());

    // Drive each bit in the low phase and sample scan_out 1 ns before the rising edge, where a tester strobes.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      scan_in = stream[cycle];
      #3;
      observed.push_back(scan_out);
      #6;
      if (cycle % 1000 == 999) $display("  %0d cycles shifted", cycle + 1);
    end

    // compare each chain's output with its input, delayed by the chain length
    total_errors = 0;
    foreach (chain_out[chain]) begin
      out_index = chain_out[chain];
      in_index = chain_in[chain];
      length = chain_length[chain];
      errors = 0;
      first_error = -1;
      for (int cycle = length; cycle < length + PATTERN_BITS; cycle++) begin
        if (observed[cycle][out_index] !== (stream[cycle - length][in_index] ^ 1'(chain_inverting[chain]))) begin
          errors++;
          if (first_error < 0) first_error = cycle;
        end
      end
      total_errors += errors;
      if (errors == 0) begin
        $display("PASS  scan_in[%0d] -> scan_out[%0d]  %0d flops, %0d bits checked, inverting %0d", in_index, out_index,
                 length, PATTERN_BITS, chain_inverting[chain]);
      end else begin
        $display("FAIL  scan_in[%0d] -> scan_out[%0d]  %0d flops, %0d of %0d bits wrong, first at cycle %0d", in_index,
                 out_index, length, errors, PATTERN_BITS, first_error);
        report_match(out_index, in_index, length);
      end
    end

    if (total_errors != 0) $fatal(1, "SCAN FAIL: %0d wrong bits", total_errors);
    $display("SCAN PASS: %0d chains shift through", chain_out.size());
    $finish;
  end

endmodule
