// ============================================================================
// aubisque_procmon_model.sv : behavioural process-monitor placeholder
// ============================================================================

`timescale 1ns/1ps

module aubisque_procmon #(
  parameter real     RING_HALF_PERIOD = 2.0,     // ns, 250 MHz ring
  parameter int      DIVIDER_BITS     = 6        // osc_out period 256 ns
) (
  input  logic enable,
  output logic osc_out
);

  logic                    ring;
  logic [DIVIDER_BITS-1:0] count;
  realtime                 started;

  initial begin
    ring  = 1'b0;
    count = '0;
  end

  // ring, stopped low while disabled
  // A time precision coarser than the half period rounds the delay to zero,
  // and the loop would then spin at one instant, so stop the run instead.
  always begin
    wait (enable === 1'b1);
    started = $realtime;
    #(RING_HALF_PERIOD) ring = enable & ~ring;
    if ($realtime == started) $fatal(1, "ring half period rounds to zero");
  end

  // divider, cleared while disabled
  always @(posedge ring or negedge enable)
    if (!enable) count <= '0;
    else         count <= count + 1'b1;

  assign osc_out = count[DIVIDER_BITS-1];

endmodule
