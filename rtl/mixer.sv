// ============================================================================
// mixer.sv : logistic mixing of the model predictions
// ============================================================================

module mixer #(
  parameter int MODELS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [MODELS-1:0][11:0] probability,
  input  logic [1:0][31:0]        weight_word,
  input  logic                    decision_bit,

  output logic [7:0]              p8,
  output logic [1:0][31:0]        weight_update
);

  import qsc_tables_pkg::STRETCH;
  import qsc_tables_pkg::SQUASH;

  // ---------------------------------------------------------------------------
  // Stretch and unpack
  // ---------------------------------------------------------------------------

  logic signed [11:0] weight_read [5];
  logic signed [11:0] stretch_select [MODELS];
  logic signed [11:0] weight_select [MODELS];

  assign weight_read[0] = weight_word[0][11:0];
  assign weight_read[1] = weight_word[0][23:12];
  assign weight_read[2] = {weight_word[1][3:0], weight_word[0][31:24]};
  assign weight_read[3] = weight_word[1][15:4];
  assign weight_read[4] = weight_word[1][27:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MODELS; m++) begin
        stretch_select[m] <= '0;
        weight_select[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MODELS; m++) begin
        stretch_select[m] <= STRETCH[probability[m][11:5]];
        weight_select[m] <= weight_read[m];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dot product
  // ---------------------------------------------------------------------------

  logic signed [26:0] dot_sum;
  logic signed [26:0] dot;
  logic signed [11:0] stretch_sum [MODELS];
  logic signed [11:0] weight_sum [MODELS];

  always_comb begin
    dot_sum = '0;
    for (int m = 0; m < MODELS; m++) begin
      dot_sum = dot_sum + 27'(weight_select[m] * stretch_select[m]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot <= '0;
      for (int m = 0; m < MODELS; m++) begin
        stretch_sum[m] <= '0;
        weight_sum[m] <= '0;
      end
    end else begin
      dot <= dot_sum;
      for (int m = 0; m < MODELS; m++) begin
        stretch_sum[m] <= stretch_select[m];
        weight_sum[m] <= weight_select[m];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Squash
  // ---------------------------------------------------------------------------

  logic signed [16:0] dot_scaled;
  logic signed [11:0] stretch_mix;
  logic [11:0]        u;
  logic [4:0]         segment;
  logic [6:0]         fraction;
  logic [11:0]        base;
  logic [8:0]         slope;
  logic [15:0]        step;
  logic [11:0]        p_mix_next;
  logic [7:0]         p8_next;

  assign dot_scaled = 17'(dot >>> 10);

  always_comb begin
    if (dot_scaled > 17'sd2047) begin
      stretch_mix = 12'sd2047;
    end else if (dot_scaled < -17'sd2047) begin
      stretch_mix = -12'sd2047;
    end else begin
      stretch_mix = dot_scaled[11:0];
    end
  end

  assign u = {~stretch_mix[11], stretch_mix[10:0]};
  assign segment = u[11:7];
  assign fraction = u[6:0];

  // Interpolation as the base entry plus the rounded rise of the segment.
  // The result stays between two table entries, so p_mix needs no clamp.
  assign base = SQUASH[{1'b0, segment}];
  assign slope = 9'(SQUASH[{1'b0, segment} + 6'd1] - SQUASH[{1'b0, segment}]);
  assign step = slope * fraction + 16'd64;
  assign p_mix_next = base + {3'b0, step[15:7]};

  assign p8_next = (p_mix_next[11:4] == 8'd0) ? 8'd1 : p_mix_next[11:4];

  logic [11:0]        p_mix;
  logic signed [11:0] stretch_update [MODELS];
  logic signed [11:0] weight_update_base [MODELS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p8 <= '0;
      p_mix <= '0;
      for (int m = 0; m < MODELS; m++) begin
        stretch_update[m] <= '0;
        weight_update_base[m] <= '0;
      end
    end else begin
      p8 <= p8_next;
      p_mix <= p_mix_next;
      for (int m = 0; m < MODELS; m++) begin
        stretch_update[m] <= stretch_sum[m];
        weight_update_base[m] <= weight_sum[m];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Weight update
  // ---------------------------------------------------------------------------

  // The error (b << 12) - p_mix and the old weight are folded into one sum,
  // w * 2^14 + s * 2^12 * b - s * p_mix + 8192, so a single carry chain
  // ends the cycle before the clamp.
  logic signed [11:0] weight_next [5];

  always_comb begin
    logic signed [26:0] total;
    logic signed [12:0] sum;
    for (int m = 0; m < 5; m++) begin
      weight_next[m] = '0;
    end
    for (int m = 0; m < MODELS; m++) begin
      total = (27'(weight_update_base[m]) <<< 14)
            + (decision_bit ? (27'(stretch_update[m]) <<< 12) : 27'sd0)
            - 27'(stretch_update[m] * $signed({1'b0, p_mix}))
            + 27'sd8192;
      sum = total[26:14];
      if (sum > 13'sd2047) begin
        weight_next[m] = 12'sd2047;
      end else if (sum < -13'sd2047) begin
        weight_next[m] = -12'sd2047;
      end else begin
        weight_next[m] = sum[11:0];
      end
    end
  end

  assign weight_update[0] = {weight_next[2][7:0], weight_next[1], weight_next[0]};
  assign weight_update[1] = {4'b0, weight_next[4], weight_next[3], weight_next[2][11:8]};

endmodule
