// ============================================================================
// scan_shift_tb.sv : shift of every scan chain through the pads
// ============================================================================

`timescale 1ns/1ps

module scan_lockup_monitor #(
  parameter realtime OPEN_CHECK = 12.5
) (
  input logic armed,
  input logic clock,
  input logic d,
  input logic q
);

  int opens        = 0;
  int changes      = 0;
  int late_changes = 0;
  int missed_opens = 0;

  // Output moves only in the low half of the clock
  always @(q)
    if (armed) begin
      changes++;
      if (clock !== 1'b0) late_changes++;
    end

  // Transparent within the low half
  always @(negedge clock)
    if (armed) begin
      opens++;
      #(OPEN_CHECK);
      if (q !== d) missed_opens++;
    end

endmodule

module scan_shift_tb;

  localparam int      CHAINS        = 8;
  localparam realtime PERIOD        = 50.0;
  localparam realtime RESET_TIME    = 200.0;
  localparam realtime SAMPLE_DELAY  = 10.0;
  localparam int      EXTRA_CYCLES  = 64;
  localparam int      REPORT_LIMIT  = 4;

  logic       shift_clock = 1'b0;
  logic       resets_n    = 1'b0;
  logic       armed       = 1'b0;
  logic [7:0] in_data     = 8'h00;
  wire  [7:0] out_data;
  wire        in_ready, out_last, out_valid, pready, pslverr, mbist_done, mbist_fail;
  wire  [7:0] prdata;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // All three clock pads in phase, test pins static
  aubisque dut (
    .in_data    (in_data),
    .in_sor     (1'b0),
    .in_eob     (1'b0),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .paddr      (6'h00),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (8'h00),
    .pready     (pready),
    .pslverr    (pslverr),
    .prdata     (prdata),
    .clk_core   (shift_clock),
    .clk_if     (shift_clock),
    .pclk       (shift_clock),
    .rst_core_n (resets_n),
    .rst_if_n   (resets_n),
    .presetn    (resets_n),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .mbist_en   (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  `include "scan_shift_chains.svh"

  int failures = 0;

  task automatic lockup_verdict(input string name, input int opens, changes, late_changes, missed_opens);
    if (opens == 0 || changes == 0) begin
      $display("SCAN FAIL lockup %s: %0d openings and %0d output changes", name, opens, changes);
      failures++;
    end else if (late_changes != 0 || missed_opens != 0) begin
      $display("SCAN FAIL lockup %s: %0d changes in the high half, %0d low halves not transparent",
               name, late_changes, missed_opens);
      failures++;
    end else begin
      $display("scan: lockup %s opened %0d times and changed %0d times, only in the low half", name, opens, changes);
    end
  endtask

  // ---- patterns ------------------------------------------------------------

  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int   longest;
  int   cycles;
  logic sent     [CHAINS][$];
  logic received [CHAINS][$];

  function automatic int agreeing(int chain, int source, int delay);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++)
      if (received[chain][cycle] === sent[source][cycle - delay]) count++;
    return count;
  endfunction

  // ---- shift ---------------------------------------------------------------

  initial begin
    logic [30:0] state [CHAINS];

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    cycles = 2 * longest + EXTRA_CYCLES;
    foreach (state[chain]) state[chain] = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0111_1111);

    #(RESET_TIME);
    @(negedge shift_clock) resets_n = 1'b1;
    repeat (2) @(posedge shift_clock);
    armed = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge shift_clock);
      #(SAMPLE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain].push_back(out_data[chain]);
        state[chain] = lfsr_step(state[chain]);
        in_data[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end
    armed = 1'b0;

    // ---- verdict -----------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length   = CHAIN_LENGTH[chain];
      automatic int compared = cycles - length;
      automatic int wrong    = compared - agreeing(chain, chain, length);
      automatic int shown    = 0;
      if (wrong == 0) begin
        $display("scan: chain %0d returns %0d bits after exactly %0d cycles", chain, compared, length);
        continue;
      end
      failures++;
      $display("SCAN FAIL chain %0d: %0d of %0d bits differ at a delay of %0d cycles", chain, wrong, compared, length);
      for (int cycle = length; cycle < cycles && shown < REPORT_LIMIT; cycle++)
        if (received[chain][cycle] !== sent[chain][cycle - length]) begin
          $display("  cycle %0d: out_data[%0d] = %b, sent %b", cycle, chain,
                   received[chain][cycle], sent[chain][cycle - length]);
          shown++;
        end
      // Where the stream came from, if from any scan-in at one delay
      for (int source = 0; source < CHAINS; source++)
        for (int delay = 1; delay < cycles - EXTRA_CYCLES; delay++)
          if (agreeing(chain, source, delay) == cycles - delay)
            $display("  out_data[%0d] carries in_data[%0d] after %0d cycles", chain, source, delay);
    end
    check_lockups();

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d checks", failures);
    $finish;
  end

  initial begin
    #1;
    #(RESET_TIME + PERIOD * (cycles + 100));
    $display("SCAN FAIL watchdog: the shift did not end");
    $finish;
  end

endmodule
