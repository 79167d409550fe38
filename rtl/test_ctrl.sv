// ============================================================================
// test_ctrl.sv : reset sequencing and scan-out selection
// ============================================================================

module test_ctrl (
  input  logic       clk_core,
  input  logic       clk_if,
  input  logic       pclk,

  input  logic       rst_core_n,
  input  logic       rst_if_n,
  input  logic       presetn,
  input  logic       test_mode,

  output logic       core_rst_n,
  output logic       if_rst_n,
  output logic       apb_rst_n,
  output logic       core_apb_rst_n,

  input  logic [7:0] out_data_func,
  output logic [7:0] out_data_pad
);

  // ---------------------------------------------------------------------------
  // Interface and core resets
  // ---------------------------------------------------------------------------

  logic close_n;
  logic core_sync_n;
  logic open_clear_n;
  logic open_n;

  // Port close: rst_if_n at once, rst_core_n at a clk_if edge
  sync_2ff u_close_sync (
    .clk   (clk_if),
    .rst_n (rst_if_n),
    .d     (rst_core_n),
    .q     (close_n)
  );

  // The core reset follows the closed ports into clk_core. It has no
  // asynchronous clear, so the core never enters reset before the ports close.
  sync_2ff u_core_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (close_n),
    .q     (core_sync_n)
  );

  // Ports reopen only once the core has left reset
  reset_mux u_open_clear_mux (
    .test_mode    (test_mode),
    .functional_n (close_n),
    .test_n       (rst_if_n),
    .rst_n        (open_clear_n)
  );


  sync_2ff u_open_sync (
    .clk   (clk_if),
    .rst_n (open_clear_n),
    .d     (core_sync_n),
    .q     (open_n)
  );

  reset_mux u_core_mux (
    .test_mode    (test_mode),
    .functional_n (core_sync_n),
    .test_n       (rst_core_n),
    .rst_n        (core_rst_n)
  );

  reset_mux u_if_mux (
    .test_mode    (test_mode),
    .functional_n (open_n),
    .test_n       (rst_if_n),
    .rst_n        (if_rst_n)
  );

  // ---------------------------------------------------------------------------
  // APB resets
  // ---------------------------------------------------------------------------

  reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  reset_sync u_core_apb_reset (
    .clk       (clk_core),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (core_apb_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Scan-out
  // ---------------------------------------------------------------------------

  // The layout flow reconnects each tail input to the last flop of its chain
  logic [7:0] scan_tail;

  (* keep *) sg13g2_buf_1 u_scan_tail0 (.A(1'b0), .X(scan_tail[0]));
  (* keep *) sg13g2_buf_1 u_scan_tail1 (.A(1'b0), .X(scan_tail[1]));
  (* keep *) sg13g2_buf_1 u_scan_tail2 (.A(1'b0), .X(scan_tail[2]));
  (* keep *) sg13g2_buf_1 u_scan_tail3 (.A(1'b0), .X(scan_tail[3]));
  (* keep *) sg13g2_buf_1 u_scan_tail4 (.A(1'b0), .X(scan_tail[4]));
  (* keep *) sg13g2_buf_1 u_scan_tail5 (.A(1'b0), .X(scan_tail[5]));
  (* keep *) sg13g2_buf_1 u_scan_tail6 (.A(1'b0), .X(scan_tail[6]));
  (* keep *) sg13g2_buf_1 u_scan_tail7 (.A(1'b0), .X(scan_tail[7]));

  assign out_data_pad = test_mode ? scan_tail : out_data_func;

endmodule
