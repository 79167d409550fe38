// ============================================================================
// mbist_pkg.sv : memory BIST bus, status and test patterns
// ============================================================================

package mbist_pkg;

  // Broadcast from the controller, every field a clk_core register
  typedef struct packed {
    logic        hold;
    logic        bist_en;
    logic        men_a;
    logic        men_b;
    logic        wen;
    logic        ren;
    logic [9:0]  addr;
    logic [31:0] data;
    logic        check_a;
    logic        check_b;
    logic        check_bist;
    logic [31:0] expected;
    logic        request;
  } mbist_bus_t;

  typedef struct packed {
    logic done;
    logic fail;
  } mbist_status_t;

  // Address-unique word that is never all zeros or all ones
  function automatic logic [31:0] pattern(input logic [9:0] address, input logic invert);
    logic [31:0] word;
    word = {~address[5:0], address, ~address, address[5:0]};
    return invert ? ~word : word;
  endfunction

  // Functional pass phase: bit 2 direction, bit 1 inverted pattern, bit 0 read.
  // Direction 0 writes through port A and reads through port B.
  function automatic logic port_b(input logic direction, input logic read);
    return direction ^ read;
  endfunction

endpackage
