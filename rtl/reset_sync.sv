// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_n;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (arst_n),
    .d     (1'b1),
    .q     (sync_n)
  );

  // Scan drives the reset from the pad
  reset_mux u_mux (
    .test_mode    (test_mode),
    .functional_n (sync_n),
    .test_n       (arst_n),
    .rst_n        (rst_n)
  );

endmodule
