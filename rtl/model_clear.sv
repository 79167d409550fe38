// ============================================================================
// model_clear.sv : counter and weight clear between blocks
// ============================================================================

module model_clear #(
  parameter int MODELS = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,

  output logic        busy,
  output logic        weight_busy,
  output logic [8:0]  index,
  output logic [31:0] counter_word,
  output logic [31:0] weight0_word,
  output logic [31:0] weight1_word
);

  // Clear values
  assign counter_word = 32'h8000_8000;
  assign weight0_word = 32'h0010_0100;
  assign weight1_word = (MODELS == 5) ? 32'h0100_1001 : 32'h0000_1001;

  // A reset leaves the clear running, so the first block also starts on
  // cleared memories.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
      weight_busy <= 1'b1;
      index <= '0;
    end else if (start) begin
      busy <= 1'b1;
      weight_busy <= 1'b1;
      index <= '0;
    end else if (busy) begin
      busy <= index != 9'd511;
      weight_busy <= index < 9'd127;
      index <= index + 9'd1;
    end
  end

endmodule
