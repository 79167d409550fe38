// ============================================================================
// reset_mux.sv : test-mode reset bypass cell
// ============================================================================

module reset_mux (
  input  logic test_mode,
  input  logic functional_n,
  input  logic test_n,
  output logic rst_n
);

  // A kit multiplexer rather than inferred gates: synthesis adds a consensus
  // term to an inferred one, which lets the pad reset through in func mode
  (* keep *) sg13g2_mux2_1 u_mux (
    .A0 (functional_n),
    .A1 (test_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
