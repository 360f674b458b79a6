// Scan shift of a routed netlist from X, each chain against its own length and inversion
module dbm_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_ERRORS = 5;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks run at the shift period and in phase, because no chain crosses between them.
  always #(PERIOD_NS / 2) clk = ~clk;

  // Only the clocks, resets and test pins are driven. The scan flops take their scan input
  // whatever their data input holds, so the other inputs may float.
`ifdef SCAN_TOP
  dbm_top u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .hclk      (clk),
    .hresetn   (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  dbm_bank u_dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // chains as the netlist has them, from +lengthN and +invertN
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int count;

  // pattern and checks
  // Bit i of a chain's pattern goes in before rising edge i+1, so after edge i the chain's last
  // flop holds bit i-length. Until then scan_out must still be unknown, which a shorter chain
  // would not give.
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int early [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int errors;
  int seed;
  bit expected;

  initial begin
    if (!$value$plusargs("chains=%d", count) || count != CHAINS) begin
      $fatal(1, "scan: the netlist's chain count (+chains) must be %0d", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: no usable +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan: no +invert%0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + EXTRA_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      early[chain] = 0;
      checked[chain] = 0;
      wrong[chain] = 0;
      scan_in[chain] = pattern[chain][0];
    end

    for (int cycle = 1; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else begin
          checked[chain]++;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (errors < MAX_ERRORS) begin
              $display("scan: chain %0d after edge %0d shows %b, expected %b (bit %0d)", chain, cycle,
                       scan_out[chain], expected, cycle - length[chain]);
            end
            errors++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d of %0d flops%s: %0d bits checked, %0d wrong, known %0d cycles early",
               chain, length[chain], invert[chain] ? ", inverted" : "", checked[chain], wrong[chain],
               early[chain]);
      if (wrong[chain] > 0 || early[chain] > 0 || checked[chain] < EXTRA_BITS) begin
        $error("scan: chain %0d failed", chain);
      end
    end
    $display("scan: %0d chains shifted for %0d cycles", CHAINS, longest + EXTRA_BITS);
    $finish;
  end

endmodule
