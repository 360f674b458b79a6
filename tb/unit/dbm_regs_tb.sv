// Unit bench of the AHB slave, its crossing and the core registers
`timescale 1ns/1ps
module dbm_regs_tb;
  import dbm_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic xing_rst_n = 1'b0;
  logic ahb_rst_n = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic [7:0]           cfg_lossless_mask;
  logic [POOL_BITS-1:0] cfg_lossless_limit;
  logic [POOL_BITS-1:0] cfg_lossy_limit;
  logic [POOL_BITS-1:0] cfg_shared_limit;
  logic [POOL_BITS-1:0] cfg_xoff_thresh;
  logic [POOL_BITS-1:0] cfg_xon_thresh;
  logic                 cfg_trim_enable;
  logic [2:0]           cfg_trim_class;
  logic [5:0]           cfg_trim_dscp;
  logic [15:0]          cfg_trim_timeout;
  logic [1:0]           ev_drop = 2'b00;
  int                   errors = 0;

  always #0.4165 clk = !clk;
  always #1.25 hclk = !hclk;

  dbm_regs dut (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .xing_rst_n         (xing_rst_n),
    .hclk               (hclk),
    .ahb_rst_n          (ahb_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .primed             (1'b1),
    .lossless_occ       (11'd5),
    .lossy_occ          (11'd6),
    .shared_occ         (11'd7),
    .ev_drop            (ev_drop),
    .ev_nocredit        (2'b00),
    .ev_trim            (1'b0),
    .cfg_lossless_mask  (cfg_lossless_mask),
    .cfg_lossless_limit (cfg_lossless_limit),
    .cfg_lossy_limit    (cfg_lossy_limit),
    .cfg_shared_limit   (cfg_shared_limit),
    .cfg_xoff_thresh    (cfg_xoff_thresh),
    .cfg_xon_thresh     (cfg_xon_thresh),
    .cfg_trim_enable    (cfg_trim_enable),
    .cfg_trim_class     (cfg_trim_class),
    .cfg_trim_dscp      (cfg_trim_dscp),
    .cfg_trim_timeout   (cfg_trim_timeout)
  );

  // one transfer: address phase, then data phase until ready, sampled at the falling edge
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                        output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    ahb_hsize  = size;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) @(negedge hclk);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    access(1'b0, addr, 32'd0, 3'd2, rdata, error);
    if (error !== error_expected || (!error && rdata !== value)) begin
      $display("FAIL read %h: got %h error %b, expected %h error %b", addr, rdata, error, value, error_expected);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, addr, value, 3'd2, rdata, error);
    if (error !== error_expected) begin
      $display("FAIL write %h: error %b, expected %b", addr, error, error_expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic        error;
    repeat (8) @(posedge hclk);
    ahb_rst_n  = 1'b1;
    xing_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);

    // reset values and ids
    expect_read(12'h000, 32'h4442_4D02, 1'b0);
    expect_read(12'h014, 32'd384, 1'b0);
    expect_read(12'h030, 32'h0000_0171, 1'b0);
    expect_read(12'h040, 32'd5, 1'b0);

    // write and read back
    expect_write(12'h020, 32'd77, 1'b0);
    expect_read(12'h020, 32'd77, 1'b0);
    if (cfg_xoff_thresh !== 11'd77) begin
      $display("FAIL cfg_xoff_thresh %0d", cfg_xoff_thresh);
      errors++;
    end

    // errors: unmapped, read-only write, byte size, misaligned
    expect_read(12'h0FC, 32'd0, 1'b1);
    expect_write(12'h000, 32'd1, 1'b1);
    access(1'b0, 12'h014, 32'd0, 3'd0, rdata, error);
    if (!error) begin
      $display("FAIL byte access not refused");
      errors++;
    end
    expect_read(12'h016, 32'd0, 1'b1);

    // core reset alone: error, and registers keep their reset values
    core_rst_n = 1'b0;
    expect_write(12'h020, 32'd99, 1'b1);
    expect_read(12'h020, 32'd0, 1'b1);
    @(posedge clk);
    core_rst_n = 1'b1;
    expect_read(12'h020, 32'd40, 1'b0);

    // counter
    @(posedge clk);
    ev_drop = 2'b11;
    @(posedge clk);
    ev_drop = 2'b00;
    expect_read(12'h050, 32'd2, 1'b0);

    // a write clears the counter, which then counts again
    expect_write(12'h050, 32'h1234_5678, 1'b0);
    expect_read(12'h050, 32'd0, 1'b0);
    @(posedge clk);
    ev_drop = 2'b01;
    @(posedge clk);
    ev_drop = 2'b00;
    expect_read(12'h050, 32'd1, 1'b0);

    // fabric reset alone: configuration untouched
    expect_write(12'h024, 32'd11, 1'b0);
    ahb_rst_n  = 1'b0;
    xing_rst_n = 1'b0;
    repeat (3) @(posedge hclk);
    xing_rst_n = 1'b1;

    // a transfer while the slave is still in reset is refused
    expect_write(12'h024, 32'd12, 1'b1);
    ahb_rst_n  = 1'b1;
    expect_read(12'h024, 32'd11, 1'b0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
