// ============================================================================
// coder.sv : binary arithmetic coder with bit stuffing
// ============================================================================

module coder (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       decision_valid,
  input  logic       decision_bit,
  input  logic       decision_last,
  input  logic       decision_end,
  input  logic [7:0] p8,

  output logic [1:0] byte_count,
  output logic [7:0] byte0,
  output logic [7:0] byte1,
  output logic       byte_last,
  output logic       symbol_end
);

  typedef struct packed {
    logic       emit;
    logic [7:0] value;
    logic       stuffed;
    logic [7:0] byte_next;
  } step_t;

  typedef struct packed {
    logic        first_out;
    logic        second_out;
    logic [20:0] keep_mask;
    logic [3:0]  count_next;
    logic [7:0]  held_byte_next;
  } renorm_t;

  // One byte_out on the byte field X[20:12] of the shifted low register
  function automatic step_t byte_step(input logic [8:0] window, input logic held, input logic [7:0] held_byte);
    step_t step;
    logic  full;
    logic  carry;
    full = held && (held_byte == 8'hFF);
    carry = window[8];
    step.emit = held || carry;
    step.value = (carry && !full) ? held_byte + 8'd1 : held_byte;
    step.stuffed = full || (carry && (held_byte == 8'hFE));
    step.byte_next = step.stuffed ? {full && carry, window[7:1]} : window[7:0];
    return step;
  endfunction

  // Byte completions of a shift of the low register. The first byte
  // completes after count shifts. A second one completes only when the first
  // was stuffed (count 7 follows) and all eight shifts remain after a count
  // of 1; no carry reaches that second byte field.
  function automatic renorm_t renormalize(input logic [3:0] shift, input logic [3:0] count, input logic [7:0] held_byte,
                                          input step_t step_first, input step_t step_second);
    renorm_t    result;
    logic [3:0] remain;
    logic [4:0] keep;
    remain = shift - count;
    result.first_out = shift >= count;
    result.second_out = result.first_out && step_first.stuffed && (remain == 4'd7);
    if (!result.first_out) begin
      keep = 5'd21;
      result.count_next = count - shift;
      result.held_byte_next = held_byte;
    end else if (!result.second_out) begin
      keep = (step_first.stuffed ? 5'd13 : 5'd12) + {1'b0, remain};
      result.count_next = (step_first.stuffed ? 4'd7 : 4'd8) - remain;
      result.held_byte_next = step_first.byte_next;
    end else begin
      keep = step_second.stuffed ? 5'd13 : 5'd12;
      result.count_next = step_second.stuffed ? 4'd7 : 4'd8;
      result.held_byte_next = step_second.byte_next;
    end
    for (int i = 0; i < 21; i++) begin
      result.keep_mask[i] = i < keep;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Operand preparation
  // ---------------------------------------------------------------------------

  // For a 0 the new range R - (R * p8 >> 8) is formed directly as the
  // rounded-up product R * (256 - p8), so both cases share one multiplier.
  logic       operand_valid;
  logic       operand_last;
  logic       operand_end;
  logic [7:0] range_factor;
  logic       range_round;
  logic [7:0] low_factor;
  logic [3:0] shift_small;
  logic [7:0] factor_next;
  logic [3:0] shift_small_next;

  assign factor_next = decision_bit ? p8 : 8'(9'd256 - {1'b0, p8});

  always_comb begin
    casez (factor_next)
      8'b1???????: shift_small_next = 4'd0;
      8'b01??????: shift_small_next = 4'd1;
      8'b001?????: shift_small_next = 4'd2;
      8'b0001????: shift_small_next = 4'd3;
      8'b00001???: shift_small_next = 4'd4;
      8'b000001??: shift_small_next = 4'd5;
      8'b0000001?: shift_small_next = 4'd6;
      default:     shift_small_next = 4'd7;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_last <= 1'b0;
      operand_end <= 1'b0;
      range_factor <= '0;
      range_round <= 1'b0;
      low_factor <= '0;
      shift_small <= '0;
    end else begin
      operand_valid <= decision_valid;
      operand_last <= decision_last;
      operand_end <= decision_end;
      range_factor <= factor_next;
      range_round <= !decision_bit;
      low_factor <= decision_bit ? 8'd0 : p8;
      shift_small <= shift_small_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Coder state
  // ---------------------------------------------------------------------------

  logic [11:0] range;
  logic [20:0] low;
  logic [3:0]  count;
  logic [7:0]  held_byte;
  logic        held;
  logic [1:0]  flush_phase;

  // ---------------------------------------------------------------------------
  // Range update
  // ---------------------------------------------------------------------------

  logic [19:0] range_product;
  logic [11:0] range_raw;
  logic [28:0] low_sum;
  logic [20:0] low_added;

  assign range_product = range * range_factor + {12'b0, {8{range_round}}};
  assign range_raw = range_product[19:8];
  assign low_sum = {low, 8'b0} + {9'b0, 20'(range * low_factor)};
  assign low_added = low_sum[28:8];

  // ---------------------------------------------------------------------------
  // Normalization shift
  // ---------------------------------------------------------------------------

  // With R of 2048 to 4095 and the factor's leading one at bit k, the new
  // range lies in [2^(k+3), 2^(k+5)). The shift is therefore 7 - k or one
  // more, and a single bit of the product chooses between the two, which
  // replaces a leading-zero count after the multiplier.
  logic [11:0] range_small;
  logic [20:0] low_small;
  logic        shift_is_small;
  logic [11:0] range_next;
  logic [20:0] low_shifted;

  assign range_small = range_raw << shift_small;
  assign low_small = low_added << shift_small;
  assign shift_is_small = range_small[11];
  assign range_next = shift_is_small ? range_small : {range_small[10:0], 1'b0};
  assign low_shifted = shift_is_small ? low_small : {low_small[19:0], 1'b0};

  // ---------------------------------------------------------------------------
  // Byte output
  // ---------------------------------------------------------------------------

  logic [20:0] low_first;
  step_t       step_first;
  step_t       step_second;
  renorm_t     renorm_small;
  renorm_t     renorm_large;
  renorm_t     renorm;
  logic [20:0] low_next;

  assign low_first = low_added << count;
  assign step_first = byte_step(low_first[20:12], held, held_byte);
  assign step_second = byte_step({1'b0, low_first[12:5]}, 1'b1, step_first.byte_next);

  assign renorm_small = renormalize(shift_small, count, held_byte, step_first, step_second);
  assign renorm_large = renormalize(shift_small + 4'd1, count, held_byte, step_first, step_second);
  assign renorm = shift_is_small ? renorm_small : renorm_large;

  assign low_next = low_shifted & renorm.keep_mask;

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  // Two byte_out steps in the first flush cycle, the held byte as the block's
  // last byte in the second.
  logic [20:0] flush_round;
  logic [20:0] flush_first;
  step_t       flush_step_first;
  logic [8:0]  flush_window;
  step_t       flush_step_second;

  assign flush_round = (low + 21'd2047) & ~21'h7FF;
  assign flush_first = flush_round << count;
  assign flush_step_first = byte_step(flush_first[20:12], held, held_byte);
  assign flush_window = flush_step_first.stuffed ? {1'b0, flush_first[12:5]} : {1'b0, flush_first[11:4]};
  assign flush_step_second = byte_step(flush_window, 1'b1, flush_step_first.byte_next);

  // ---------------------------------------------------------------------------
  // State and output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range <= 12'd4095;
      low <= '0;
      count <= 4'd8;
      held_byte <= '0;
      held <= 1'b0;
      flush_phase <= '0;
    end else if (flush_phase == 2'd2) begin
      range <= 12'd4095;
      low <= '0;
      count <= 4'd8;
      held_byte <= '0;
      held <= 1'b0;
      flush_phase <= 2'd0;
    end else if (flush_phase == 2'd1) begin
      held_byte <= flush_step_second.byte_next;
      flush_phase <= 2'd2;
    end else if (operand_valid) begin
      range <= range_next;
      low <= low_next;
      count <= renorm.count_next;
      held_byte <= renorm.held_byte_next;
      held <= held || renorm.first_out;
      flush_phase <= operand_last ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
      byte0 <= '0;
      byte1 <= '0;
      byte_last <= 1'b0;
      symbol_end <= 1'b0;
    end else if (flush_phase == 2'd2) begin
      byte_count <= 2'd1;
      byte0 <= held_byte;
      byte1 <= '0;
      byte_last <= 1'b1;
      symbol_end <= 1'b1;
    end else if (flush_phase == 2'd1) begin
      byte_count <= flush_step_first.emit ? 2'd2 : 2'd1;
      byte0 <= flush_step_first.emit ? flush_step_first.value : flush_step_first.byte_next;
      byte1 <= flush_step_first.byte_next;
      byte_last <= 1'b0;
      symbol_end <= 1'b0;
    end else begin
      byte_count <= (operand_valid && renorm.first_out) ? {renorm.second_out, !renorm.second_out && step_first.emit} : 2'd0;
      byte0 <= step_first.value;
      byte1 <= step_second.value;
      byte_last <= 1'b0;
      symbol_end <= operand_valid && operand_end && !operand_last;
    end
  end

endmodule
