// ============================================================================
// reset_xcheck_tb.sv : known outputs after reset from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD  = 9.708;
  localparam realtime IF_PERIOD    = 20.0;
  localparam realtime APB_PERIOD   = 40.0;
  localparam realtime RESET_START  = 13.0;
  localparam realtime RESET_TIME   = 200.0;
  localparam realtime CLOSE_CHECK  = 1.0;
  localparam realtime RUN_AFTER    = 2000.0;
  localparam realtime APB_DRIVE    = 6.0;
  localparam int      APB_WAIT     = 32;
  localparam int      LAST_ADDRESS = 6'h0A;
  localparam int      REPORT_LIMIT = 20;

  logic       clk_core   = 1'b0;
  logic       clk_if     = 1'b0;
  logic       pclk       = 1'b0;
  logic       resets_n   = 1'bx;

  logic [5:0] paddr      = 6'h00;
  logic       psel       = 1'b0;
  logic       penable    = 1'b0;

  wire        in_ready, out_last, out_valid, pready, pslverr, mbist_done, mbist_fail;
  wire  [7:0] out_data, prdata;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(IF_PERIOD / 2)   clk_if   = ~clk_if;
  always #(APB_PERIOD / 2)  pclk     = ~pclk;

  // Functional mode, host idle, resets unknown until asserted
  aubisque dut (
    .in_data    (8'h00),
    .in_sor     (1'b0),
    .in_eob     (1'b0),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (1'b0),
    .pwdata     (8'h00),
    .pready     (pready),
    .pslverr    (pslverr),
    .prdata     (prdata),
    .clk_core   (clk_core),
    .clk_if     (clk_if),
    .pclk       (pclk),
    .rst_core_n (resets_n),
    .rst_if_n   (resets_n),
    .presetn    (resets_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .mbist_en   (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ---- watch -----------------------------------------------------------------

  int failures = 0;
  bit ports_armed = 1'b0;
  bit apb_armed   = 1'b0;
  bit bist_armed  = 1'b0;

  task automatic expect_known(input string name, input logic [7:0] value, input int width = 1);
    if (!$isunknown(value)) return;
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("XCHECK FAIL %0.3f ns: %s = %s", $realtime, name,
               width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value));
  endtask

  task automatic expect_low(input string name, input logic value);
    if (value === 1'b0) return;
    failures++;
    if (failures <= REPORT_LIMIT) $display("XCHECK FAIL %0.3f ns: %s = %b in reset", $realtime, name, value);
  endtask

  task automatic check_ports;
    expect_known("in_ready", in_ready);
    expect_known("out_valid", out_valid);
    expect_known("out_last", out_last);
    expect_known("out_data", out_data, 8);
  endtask

  task automatic check_apb;
    expect_known("pready", pready);
    expect_known("pslverr", pslverr);
    expect_known("prdata", prdata, 8);
  endtask

  task automatic check_bist;
    expect_known("mbist_done", mbist_done);
    expect_known("mbist_fail", mbist_fail);
  endtask

  always @(in_ready or out_valid or out_last or out_data)
    if (ports_armed) begin
      check_ports();
      if (resets_n === 1'b0) begin
        expect_low("in_ready", in_ready);
        expect_low("out_valid", out_valid);
      end
    end

  always @(pready or pslverr or prdata)
    if (apb_armed) begin
      check_apb();
      if (resets_n === 1'b0) expect_low("pready", pready);
    end

  always @(mbist_done or mbist_fail) if (bist_armed) check_bist();

  realtime bist_known = -1.0;
  always @(mbist_done or mbist_fail)
    if (bist_known < 0 && !$isunknown({mbist_done, mbist_fail}) && resets_n === 1'b0) bist_known = $realtime;

  // ---- gated clocks ----------------------------------------------------------

  // A design with clock gates lists them in an include of its own. Each
  // gate's latch takes its known enable in the low phase of its clock that
  // follows the resets.
`ifdef GATED_CLOCKS
  `include "gated_clocks.svh"

  bit clocks_armed = 1'b0;

  initial #(RESET_START + IF_PERIOD) clocks_armed = 1'b1;

  always @(posedge clk_core or negedge clk_core or posedge clk_if or negedge clk_if)
    if (clocks_armed) #(1.0) check_gated_clocks();
`endif

  // ---- register reads ----------------------------------------------------------

  task automatic apb_read(input logic [5:0] address);
    int waited = 0;
    @(posedge pclk) #(APB_DRIVE);
    paddr = address;
    psel  = 1'b1;
    @(posedge pclk) #(APB_DRIVE);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < APB_WAIT);
    if (pready !== 1'b1) begin
      failures++;
      $display("XCHECK FAIL read of 0x%02h: no pready after %0d cycles", address, waited);
    end else begin
      $display("xcheck: read of 0x%02h gives 0x%02h, pslverr %b", address, prdata, pslverr);
    end
    #(APB_DRIVE);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // ---- sequence ----------------------------------------------------------------

  // The resets fall between clock edges, and the ports are checked before
  // the next rising edge of any clock, so only the asynchronous clears count.
  initial begin
    #(RESET_START - CLOSE_CHECK);
    $display("xcheck: before reset in_ready %b, out_valid %b, out_data %b, pready %b, prdata %b, mbist_done %b",
             in_ready, out_valid, out_data, pready, prdata, mbist_done);
    #(CLOSE_CHECK);
    resets_n = 1'b0;

    // Every port and the APB close at once on the asynchronous resets
    #(CLOSE_CHECK);
    check_ports();
    check_apb();
    expect_low("in_ready", in_ready);
    expect_low("out_valid", out_valid);
    expect_low("pready", pready);
    ports_armed = 1'b1;
    apb_armed   = 1'b1;

    #(RESET_TIME - CLOSE_CHECK);
    check_bist();
    $display("xcheck: mbist_done and mbist_fail known %0.3f ns after the resets fell", bist_known - RESET_START);
    bist_armed = 1'b1;
    resets_n = 1'b1;

    #(RUN_AFTER);
    for (int address = 0; address <= LAST_ADDRESS; address++) apb_read(address);
    #(RUN_AFTER);

    if (failures == 0) begin
      $display("xcheck: every output known from %0.1f ns after the resets fell, the BIST pins from their release",
               CLOSE_CHECK);
`ifdef GATED_CLOCKS
      $display("xcheck: %0d gated clocks known from %0.1f ns after the resets fell", GATED_CLOCK_COUNT, IF_PERIOD);
`endif
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown or wrong output values", failures);
    end
    $finish;
  end

endmodule
