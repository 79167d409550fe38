// ============================================================================
// model_addr.sv : per-level counter and weight word addresses
// ============================================================================

module model_addr #(
  parameter int MODELS = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        symbol_start,
  input  logic                        symbol_eob,
  input  logic [5:0]                  symbol_q,
  input  logic [MODELS-1:0][4:0]      symbol_context,
  input  logic [4:0]                  symbol_mixer_context,

  output logic                        decision_valid,
  output logic                        decision_bit,
  output logic                        decision_half,
  output logic                        decision_drop,
  output logic                        decision_last,
  output logic                        decision_end,
  output logic [MODELS-1:0][9:0]      model_address,
  output logic [7:0]                  weight_address
);

  // ---------------------------------------------------------------------------
  // Level sequence
  // ---------------------------------------------------------------------------

  logic       active;
  logic [2:0] level;
  logic       issue;
  logic [2:0] issue_level;

  assign issue = symbol_start || active;
  assign issue_level = symbol_start ? 3'd0 : level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      level <= '0;
    end else if (issue) begin
      active <= issue_level != 3'd5;
      level <= issue_level + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tree node of the level
  // ---------------------------------------------------------------------------

  logic [5:0] node;
  logic       bit_value;

  always_comb begin
    case (issue_level)
      3'd0: begin
        node = 6'b000001;
        bit_value = symbol_q[5];
      end
      3'd1: begin
        node = {5'b00001, symbol_q[5]};
        bit_value = symbol_q[4];
      end
      3'd2: begin
        node = {4'b0001, symbol_q[5:4]};
        bit_value = symbol_q[3];
      end
      3'd3: begin
        node = {3'b001, symbol_q[5:3]};
        bit_value = symbol_q[2];
      end
      3'd4: begin
        node = {2'b01, symbol_q[5:2]};
        bit_value = symbol_q[1];
      end
      default: begin
        node = {1'b1, symbol_q[5:1]};
        bit_value = symbol_q[0];
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Decision registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_bit <= 1'b0;
      decision_half <= 1'b0;
      decision_drop <= 1'b0;
      decision_last <= 1'b0;
      decision_end <= 1'b0;
      model_address <= '0;
      weight_address <= '0;
    end else begin
      decision_valid <= issue;
      if (issue) begin
        decision_bit <= bit_value;
        decision_half <= node[0];
        decision_drop <= symbol_eob;
        decision_last <= symbol_eob && (issue_level == 3'd5);
        decision_end <= issue_level == 3'd5;
        for (int m = 0; m < MODELS; m++) begin
          model_address[m] <= {symbol_context[m], node[5:1]};
        end
        weight_address <= {issue_level, symbol_mixer_context};
      end
    end
  end

endmodule
