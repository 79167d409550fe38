// ============================================================================
// model_bank.sv : counter and weight memory ports with forwarding
// ============================================================================

module model_bank #(
  parameter int MODELS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         decision_valid,
  input  logic                         decision_bit,
  input  logic                         decision_half,
  input  logic                         decision_drop,
  input  logic                         decision_last,
  input  logic                         decision_end,
  input  logic [MODELS-1:0][9:0]       model_address,
  input  logic [7:0]                   weight_address,

  input  logic                         clear_busy,
  input  logic                         clear_weight_busy,
  input  logic [8:0]                   clear_index,
  input  logic [31:0]                  clear_counter_word,
  input  logic [31:0]                  clear_weight0_word,
  input  logic [31:0]                  clear_weight1_word,

  output logic [MODELS-1:0]            model_a_men,
  output logic [MODELS-1:0]            model_a_wen,
  output logic [MODELS-1:0][9:0]       model_a_addr,
  output logic [MODELS-1:0][31:0]      model_a_din,
  output logic [MODELS-1:0]            model_b_men,
  output logic [MODELS-1:0]            model_b_wen,
  output logic [MODELS-1:0]            model_b_ren,
  output logic [MODELS-1:0][9:0]       model_b_addr,
  output logic [MODELS-1:0][31:0]      model_b_din,
  input  logic [MODELS-1:0][31:0]      model_b_dout,

  output logic [1:0]                   weight_a_men,
  output logic [1:0]                   weight_a_wen,
  output logic [1:0][7:0]              weight_a_addr,
  output logic [1:0][31:0]             weight_a_din,
  output logic [1:0]                   weight_b_men,
  output logic [1:0]                   weight_b_wen,
  output logic [1:0]                   weight_b_ren,
  output logic [1:0][7:0]              weight_b_addr,
  output logic [1:0][31:0]             weight_b_din,
  input  logic [1:0][31:0]             weight_b_dout,

  output logic [MODELS-1:0][11:0]      probability,
  output logic [1:0][31:0]             weight_word,
  input  logic [1:0][31:0]             weight_update,

  output logic                         code_valid,
  output logic                         code_bit,
  output logic                         code_last,
  output logic                         code_end
);

  typedef struct packed {
    logic                   valid;
    logic                   bit_value;
    logic                   half;
    logic                   drop;
    logic                   last;
    logic                   symbol_end;
    logic [MODELS-1:0][9:0] model_address;
    logic [7:0]             weight_address;
  } decision_t;

  typedef struct packed {
    logic                    valid;
    logic [MODELS-1:0][9:0]  model_address;
    logic [MODELS-1:0][31:0] model_data;
    logic [1:0]              weight_valid;
    logic [7:0]              weight_address;
    logic [1:0][31:0]        weight_data;
  } write_t;

  decision_t decision;
  decision_t stage_pin;
  decision_t stage_read;
  decision_t stage_capture;
  decision_t stage_select;
  decision_t stage_update;
  decision_t stage_write;

  write_t write_pin;
  write_t write_read;
  write_t write_capture;

  assign decision.valid = decision_valid;
  assign decision.bit_value = decision_bit;
  assign decision.half = decision_half;
  assign decision.drop = decision_drop;
  assign decision.last = decision_last;
  assign decision.symbol_end = decision_end;
  assign decision.model_address = model_address;
  assign decision.weight_address = weight_address;

  // ---------------------------------------------------------------------------
  // Read requests (port B)
  // ---------------------------------------------------------------------------

  // The clear writes the upper half of every range through the read port.
  always_comb begin
    for (int m = 0; m < MODELS; m++) begin
      model_b_men[m] = clear_busy || decision_valid;
      model_b_wen[m] = clear_busy;
      model_b_ren[m] = !clear_busy && decision_valid;
      model_b_addr[m] = clear_busy ? {1'b1, clear_index} : model_address[m];
      model_b_din[m] = clear_counter_word;
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      weight_b_men[k] = clear_weight_busy || decision_valid;
      weight_b_wen[k] = clear_weight_busy;
      weight_b_ren[k] = !clear_weight_busy && decision_valid;
      weight_b_addr[k] = clear_weight_busy ? {1'b1, clear_index[6:0]} : weight_address;
    end
  end

  assign weight_b_din[0] = clear_weight0_word;
  assign weight_b_din[1] = clear_weight1_word;

  // ---------------------------------------------------------------------------
  // Decision pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_pin <= '0;
      stage_read <= '0;
      stage_capture <= '0;
      stage_select <= '0;
      stage_update <= '0;
      stage_write <= '0;
    end else begin
      stage_pin <= decision;
      stage_read <= stage_pin;
      stage_capture <= stage_read;
      stage_select <= stage_capture;
      stage_update <= stage_select;
      stage_write <= stage_update;
    end
  end

  assign code_valid = stage_write.valid;
  assign code_bit = stage_write.bit_value;
  assign code_last = stage_write.last;
  assign code_end = stage_write.symbol_end;

  // ---------------------------------------------------------------------------
  // Forwarding select
  // ---------------------------------------------------------------------------

  // A read and a write of one word sampled on the same edge leave the read
  // data undefined, so the word written on that edge replaces it.
  logic [MODELS-1:0][31:0] model_word;
  logic [MODELS-1:0][15:0] counter;
  logic [MODELS-1:0][15:0] partner;

  always_comb begin
    for (int m = 0; m < MODELS; m++) begin
      if (write_capture.valid && write_capture.model_address[m] == stage_capture.model_address[m]) begin
        model_word[m] = write_capture.model_data[m];
      end else begin
        model_word[m] = model_b_dout[m];
      end
      counter[m] = stage_capture.half ? model_word[m][31:16] : model_word[m][15:0];
      partner[m] = stage_capture.half ? model_word[m][15:0] : model_word[m][31:16];
      probability[m] = counter[m][15:4];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (write_capture.weight_valid[k] && write_capture.weight_address == stage_capture.weight_address) begin
        weight_word[k] = write_capture.weight_data[k];
      end else begin
        weight_word[k] = weight_b_dout[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter update
  // ---------------------------------------------------------------------------

  logic [MODELS-1:0][15:0] counter_select;
  logic [MODELS-1:0][15:0] partner_select;
  logic [MODELS-1:0][31:0] word_update;
  logic [MODELS-1:0][31:0] word_updated;
  logic [MODELS-1:0][31:0] word_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_select <= '0;
      partner_select <= '0;
    end else begin
      counter_select <= counter;
      partner_select <= partner;
    end
  end

  always_comb begin
    logic [11:0] p;
    logic [3:0]  n;
    logic [2:0]  shift;
    logic [11:0] p_next;
    logic [3:0]  n_next;
    for (int m = 0; m < MODELS; m++) begin
      p = counter_select[m][15:4];
      n = counter_select[m][3:0];
      shift = n[3:1] + 3'd1;
      if (stage_select.bit_value) begin
        p_next = p + ((12'd4095 - p) >> shift);
      end else begin
        p_next = p - (p >> shift);
      end
      n_next = (n >= 4'd12) ? 4'd12 : n + 4'd1;
      if (stage_select.half) begin
        word_update[m] = {p_next, n_next, partner_select[m]};
      end else begin
        word_update[m] = {partner_select[m], p_next, n_next};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_updated <= '0;
      word_write <= '0;
    end else begin
      word_updated <= word_update;
      word_write <= word_updated;
    end
  end

  // ---------------------------------------------------------------------------
  // Write requests (port A)
  // ---------------------------------------------------------------------------

  // The symbol that ends a block writes nothing, because the clear that
  // follows its last read owns port A.
  logic write_enable;

  assign write_enable = stage_write.valid && !stage_write.drop;

  always_comb begin
    for (int m = 0; m < MODELS; m++) begin
      model_a_men[m] = clear_busy || write_enable;
      model_a_wen[m] = clear_busy || write_enable;
      model_a_addr[m] = clear_busy ? {1'b0, clear_index} : stage_write.model_address[m];
      model_a_din[m] = clear_busy ? clear_counter_word : word_write[m];
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      weight_a_men[k] = clear_weight_busy || write_enable;
      weight_a_wen[k] = clear_weight_busy || write_enable;
      weight_a_addr[k] = clear_weight_busy ? {1'b0, clear_index[6:0]} : stage_write.weight_address;
    end
  end

  assign weight_a_din[0] = clear_weight_busy ? clear_weight0_word : weight_update[0];
  assign weight_a_din[1] = clear_weight_busy ? clear_weight1_word : weight_update[1];

  // ---------------------------------------------------------------------------
  // Write history
  // ---------------------------------------------------------------------------

  // Copies of the port A pin registers, delayed to line up with the read
  // captured from the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pin <= '0;
      write_read <= '0;
      write_capture <= '0;
    end else begin
      write_pin.valid <= model_a_wen[0];
      write_pin.model_address <= model_a_addr;
      write_pin.model_data <= model_a_din;
      write_pin.weight_valid <= weight_a_wen;
      write_pin.weight_address <= weight_a_addr[0];
      write_pin.weight_data <= weight_a_din;
      write_read <= write_pin;
      write_capture <= write_read;
    end
  end

endmodule
