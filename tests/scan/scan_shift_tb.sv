// ============================================================================
//  scan_shift_tb.sv    Shift patterns through every scan chain of vrd
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 16;
  localparam int MAX_FLOPS = 4096;
  localparam int MARGIN    = 256;
  localparam int ALTERNATE = 64;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  wire         bitmap_ready;
  wire         desc_valid;
  wire  [47:0] desc_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire  [47:0] ring_out_data;

  vrd u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bitmap_valid   (1'b0),
    .bitmap_ready   (bitmap_ready),
    .bitmap_data    (64'd0),
    .bitmap_last    (1'b0),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b0),
    .desc_data      (desc_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b0),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clock, 10 ns
  initial clk = 1'b0;
  always #5 clk = ~clk;

  int    length [CHAINS];
  bit    pattern [CHAINS][];
  int    errors;
  int    checked;
  string chains_file;

  // --------------------------------------------------------------------------
  //  Chain lengths
  // --------------------------------------------------------------------------

  // One line a flop: chain, position, instance, domain
  task automatic read_chains();
    int    fd;
    int    chain;
    int    position;
    string flop;
    string domain;
    string header;
    if (!$value$plusargs("chains=%s", chains_file)) $fatal(1, "no +chains=FILE");
    fd = $fopen(chains_file, "r");
    if (fd == 0) $fatal(1, "cannot read %s", chains_file);
    void'($fgets(header, fd));
    while ($fscanf(fd, "%d %d %s %s", chain, position, flop, domain) == 4) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d out of range", chain);
      if (position != length[chain]) $fatal(1, "chain %0d: position %0d out of order", chain, position);
      length[chain]++;
    end
    $fclose(fd);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0 || length[c] > MAX_FLOPS) $fatal(1, "chain %0d has %0d flops", c, length[c]);
    end
  endtask

  // --------------------------------------------------------------------------
  //  Shift
  // --------------------------------------------------------------------------

  initial begin : sequencer
    int longest;
    int cycles;
    int seed;
    bit expected;
    bit inverted;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_chains();
    longest = 0;
    foreach (length[c]) longest = (length[c] > longest) ? length[c] : longest;
    cycles = longest + MARGIN;

    // Alternating bits first, then random ones, each chain its own
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      for (int t = 0; t < cycles; t++) begin
        pattern[c][t] = (t < ALTERNATE) ? bit'(t % 2) : bit'($urandom);
      end
    end

    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    ring_clk   = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;

    // Inputs change and outputs are sampled on the falling edge. A bit
    // driven in cycle t leaves a chain of n flops in cycle t + n.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          inverted = length[c] % 2;
          expected = pattern[c][t - length[c]] ^ inverted;
          checked++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $error("chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = pattern[c][t];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  %4d flops  %s  %4d bits checked", c, length[c],
               (length[c] % 2) ? "inverting    " : "non-inverting", cycles - length[c]);
    end
    $display("%0d bits checked over %0d cycles of 10 ns, %0d mismatches", checked, cycles, errors);
    if (errors == 0 && checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
