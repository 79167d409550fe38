// ============================================================================
// procmon_counter.sv : process-monitor edge counter over 1,024 pclk
// ============================================================================

module procmon_counter (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        enable,
  input  logic        osc,
  output logic [15:0] count
);

  logic        osc_sync;
  logic        osc_last;
  logic        rise;
  logic [9:0]  window;
  logic [15:0] running;
  logic [15:0] running_next;

  sync_2ff u_osc_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (osc),
    .q     (osc_sync)
  );

  assign rise = osc_sync && !osc_last;
  assign running_next = running + {15'b0, rise};

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      osc_last <= 1'b0;
      window <= '0;
      running <= '0;
      count <= '0;
    end else begin
      osc_last <= osc_sync;
      if (!enable) begin
        window <= '0;
        running <= '0;
      end else if (window == 10'd1023) begin
        window <= '0;
        running <= '0;
        count <= running_next;
      end else begin
        window <= window + 10'd1;
        running <= running_next;
      end
    end
  end

endmodule
