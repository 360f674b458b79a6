// Four-state start of the top: both resets from X with idle inputs, and no control output unknown
module dbm_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS  = 0.833;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam int  RESET_CYCLES   = 40;
  localparam int  CHECK_CYCLES   = 600;
  localparam int  MAX_ERRORS     = 10;

  // A reset acts from the third rising edge after its pin falls, the banks one edge later, and
  // the outputs a register after that. Checks start well behind it.
  localparam int CLK_SETTLE  = 12;
  localparam int HCLK_SETTLE = 6;

  // Both resets start low with the clocks running. hclk starts off the clk grid, because the two
  // clocks are asynchronous.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #0.31;
    forever begin
      #(HCLK_PERIOD_NS / 2) hclk = ~hclk;
    end
  end

  // design ports, every input idle
  logic         eg0_valid;
  logic [511:0] eg0_data;
  logic [63:0]  eg0_meta;
  logic         eg1_valid;
  logic [511:0] eg1_data;
  logic [63:0]  eg1_meta;
  logic         ig0_credit;
  logic         ig1_credit;
  logic         sch0_deq_ready;
  logic         sch0_deq_empty;
  logic         sch1_deq_ready;
  logic         sch1_deq_empty;
  logic [15:0]  sch_qstat_nonempty;
  logic [7:0]   pfc_xoff0;
  logic [7:0]   pfc_xoff1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [8:0]   scan_out;

  dbm_top u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ig0_valid          (1'b0),
    .ig0_data           (512'b0),
    .ig0_meta           (64'b0),
    .ig0_credit         (ig0_credit),
    .ig1_valid          (1'b0),
    .ig1_data           (512'b0),
    .ig1_meta           (64'b0),
    .ig1_credit         (ig1_credit),
    .eg0_valid          (eg0_valid),
    .eg0_data           (eg0_data),
    .eg0_meta           (eg0_meta),
    .eg1_valid          (eg1_valid),
    .eg1_data           (eg1_data),
    .eg1_meta           (eg1_meta),
    .sch0_deq_valid     (1'b0),
    .sch0_deq_qid       (3'b0),
    .sch0_deq_ready     (sch0_deq_ready),
    .sch0_deq_empty     (sch0_deq_empty),
    .sch1_deq_valid     (1'b0),
    .sch1_deq_qid       (3'b0),
    .sch1_deq_ready     (sch1_deq_ready),
    .sch1_deq_empty     (sch1_deq_empty),
    .sch_qstat_nonempty (sch_qstat_nonempty),
    .pfc_xoff0          (pfc_xoff0),
    .pfc_xoff1          (pfc_xoff1),
    .pfc_pause0         (8'b0),
    .pfc_pause1         (8'b0),
    .ahb_hsel           (1'b0),
    .ahb_haddr          (12'b0),
    .ahb_htrans         (2'b0),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (32'b0),
    .ahb_hready         (1'b1),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (9'b0),
    .scan_out           (scan_out)
  );

  // The outputs that carry cell contents, read data or scan data have no meaning without their
  // valid or a read, so they are only counted. Every other output must be 0 or 1.
  int errors = 0;
  int unknown_egress = 0;
  int unknown_scan = 0;
  int unknown_read = 0;

  task automatic check_control(input string name, input logic [15:0] value, input int width,
                               input string clock, input int cycle);
    string bits;
    if ($isunknown(value)) begin
      if (errors < MAX_ERRORS) begin
        bits = $sformatf("%b", value);
        $display("xcheck: %s is %s in %s cycle %0d", name, bits.substr(16 - width, 15), clock, cycle);
      end
      errors++;
    end
  endtask

  // The design must be seen to leave reset, or a clean run would prove nothing: both ingress
  // ports get their credits and both request ports become ready.
  int credits [2] = '{0, 0};
  bit ready_seen [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    if (rst_n && !done) begin
      credits[0] <= credits[0] + int'(ig0_credit === 1'b1);
      credits[1] <= credits[1] + int'(ig1_credit === 1'b1);
      ready_seen[0] <= ready_seen[0] | (sch0_deq_ready === 1'b1);
      ready_seen[1] <= ready_seen[1] | (sch1_deq_ready === 1'b1);
    end
  end

  int clk_cycle = 0;
  int hclk_cycle = 0;
  bit done = 1'b0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // clk outputs, sampled in the middle of each cycle
  always @(negedge clk) begin
    if (clk_cycle >= CLK_SETTLE && !done) begin
      check_control("ig0_credit", 16'(ig0_credit), 1, "clk", clk_cycle);
      check_control("ig1_credit", 16'(ig1_credit), 1, "clk", clk_cycle);
      check_control("eg0_valid", 16'(eg0_valid), 1, "clk", clk_cycle);
      check_control("eg1_valid", 16'(eg1_valid), 1, "clk", clk_cycle);
      check_control("sch0_deq_ready", 16'(sch0_deq_ready), 1, "clk", clk_cycle);
      check_control("sch0_deq_empty", 16'(sch0_deq_empty), 1, "clk", clk_cycle);
      check_control("sch1_deq_ready", 16'(sch1_deq_ready), 1, "clk", clk_cycle);
      check_control("sch1_deq_empty", 16'(sch1_deq_empty), 1, "clk", clk_cycle);
      check_control("sch_qstat_nonempty", sch_qstat_nonempty, 16, "clk", clk_cycle);
      check_control("pfc_xoff0", 16'(pfc_xoff0), 8, "clk", clk_cycle);
      check_control("pfc_xoff1", 16'(pfc_xoff1), 8, "clk", clk_cycle);
      if ($isunknown({eg0_data, eg0_meta, eg1_data, eg1_meta})) begin
        unknown_egress++;
      end
      if ($isunknown(scan_out)) begin
        unknown_scan++;
      end
    end
  end

  // hclk outputs
  always @(negedge hclk) begin
    if (hclk_cycle >= HCLK_SETTLE && !done) begin
      check_control("ahb_hreadyout", 16'(ahb_hreadyout), 1, "hclk", hclk_cycle);
      check_control("ahb_hresp", 16'(ahb_hresp), 1, "hclk", hclk_cycle);
      if ($isunknown(ahb_hrdata)) begin
        unknown_read++;
      end
    end
  end

  // resets, released between edges of both clocks
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    hresetn = 1'b1;
    rst_n = 1'b1;
    $display("xcheck: both resets released at %0.3f ns, clk cycle %0d", $realtime, clk_cycle);
    repeat (CHECK_CYCLES) @(posedge clk);
    done = 1'b1;

    $display("xcheck: control outputs checked from clk cycle %0d and hclk cycle %0d to clk cycle %0d",
             CLK_SETTLE, HCLK_SETTLE, clk_cycle);
    $display("xcheck: %0d unknown control samples", errors);
    $display("xcheck: data outputs unknown in %0d clk cycles (eg*_data, eg*_meta), %0d (scan_out), %0d hclk cycles (ahb_hrdata)",
             unknown_egress, unknown_scan, unknown_read);
    $display("xcheck: after the reset %0d and %0d credits came, ready was high on %s", credits[0],
             credits[1], ready_seen[0] && ready_seen[1] ? "both ports" : "not both ports");
    if (errors > 0) begin
      $error("xcheck: a control output is unknown after reset");
    end
    if (credits[0] == 0 || credits[1] == 0 || !ready_seen[0] || !ready_seen[1]) begin
      $error("xcheck: the design did not come out of reset");
    end
    $finish;
  end

endmodule
