// ============================================================================
// aubisque_core.sv : encoder core below the pads
// ============================================================================

module aubisque_core
  import mbist_pkg::*;
#(
  parameter int MODELS = 5
) (
  input  logic       clk_core,
  input  logic       clk_if,
  input  logic       pclk,
  input  logic       rst_core_n,
  input  logic       rst_if_n,
  input  logic       presetn,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       mbist_en,

  input  logic [7:0] in_data,
  input  logic       in_sor,
  input  logic       in_eob,
  input  logic       in_valid,
  output logic       in_ready,

  output logic [7:0] out_data,
  output logic       out_last,
  output logic       out_valid,
  input  logic       out_ready,

  input  logic [5:0] paddr,
  input  logic       psel,
  input  logic       penable,
  input  logic       pwrite,
  input  logic [7:0] pwdata,
  output logic [7:0] prdata,
  output logic       pready,
  output logic       pslverr,

  output logic       mbist_done,
  output logic       mbist_fail,

  output logic       procmon_enable,
  input  logic       procmon_osc
);

  if (MODELS != 4 && MODELS != 5) begin : g_models_check
    $error("aubisque_core: MODELS must be 4 or 5, not %0d", MODELS);
  end

  // ---------------------------------------------------------------------------
  // Resets and test
  // ---------------------------------------------------------------------------

  logic       core_rst_n;
  logic       if_rst_n;
  logic       apb_rst_n;
  logic       core_apb_rst_n;
  logic [7:0] out_data_func;

  test_ctrl u_test (
    .clk_core       (clk_core),
    .clk_if         (clk_if),
    .pclk           (pclk),
    .rst_core_n     (rst_core_n),
    .rst_if_n       (rst_if_n),
    .presetn        (presetn),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .if_rst_n       (if_rst_n),
    .apb_rst_n      (apb_rst_n),
    .core_apb_rst_n (core_apb_rst_n),
    .out_data_func  (out_data_func),
    .out_data_pad   (out_data)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  mbist_bus_t         mbist_bus;
  mbist_status_t[8:0] mbist_status;
  logic [8:0]         mbist_result;

  mbist_ctrl u_mbist (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .mbist_en     (mbist_en),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_result (mbist_result)
  );

  // ---------------------------------------------------------------------------
  // Input port and input FIFO
  // ---------------------------------------------------------------------------

  logic        in_fifo_a_men;
  logic        in_fifo_a_wen;
  logic [8:0]  in_fifo_a_addr;
  logic [31:0] in_fifo_a_din;
  logic        in_fifo_b_men;
  logic        in_fifo_b_ren;
  logic [8:0]  in_fifo_b_addr;
  logic [31:0] in_fifo_b_dout;
  logic [9:0]  in_wptr_gray;
  logic [9:0]  in_rptr_gray;
  logic        port_in_ready;

  logic        port_in_valid;

  // Ports stay closed in test_mode, where the port registers hold scan data,
  // so neither side of a handshake reaches them there
  assign in_ready = port_in_ready & ~test_mode;
  assign port_in_valid = in_valid & ~test_mode;

  in_port u_in (
    .clk_if    (clk_if),
    .if_rst_n  (if_rst_n),
    .mbist_en  (mbist_en),
    .in_data   (in_data),
    .in_sor    (in_sor),
    .in_eob    (in_eob),
    .in_valid  (port_in_valid),
    .in_ready  (port_in_ready),
    .fifo_men  (in_fifo_a_men),
    .fifo_wen  (in_fifo_a_wen),
    .fifo_addr (in_fifo_a_addr),
    .fifo_din  (in_fifo_a_din),
    .wptr_gray (in_wptr_gray),
    .rptr_gray (in_rptr_gray)
  );

  sram_2p #(
    .WORDS   (512),
    .IF_PORT (1),
    .INDEX   (0)
  ) u_fifo_in (
    .clk_a        (clk_if),
    .clk_b        (clk_core),
    .rst_a_n      (if_rst_n),
    .rst_b_n      (core_rst_n),
    .a_men        (in_fifo_a_men),
    .a_wen        (in_fifo_a_wen),
    .a_ren        (1'b0),
    .a_addr       (in_fifo_a_addr),
    .a_din        (in_fifo_a_din),
    .a_bm         ('1),
    .a_dout       (),
    .b_men        (in_fifo_b_men),
    .b_wen        (1'b0),
    .b_ren        (in_fifo_b_ren),
    .b_addr       (in_fifo_b_addr),
    .b_din        ('0),
    .b_bm         ('1),
    .b_dout       (in_fifo_b_dout),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_if       (clk_if),
    .if_rst_n     (if_rst_n),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status[0])
  );

  // ---------------------------------------------------------------------------
  // Context former and addresses
  // ---------------------------------------------------------------------------

  logic [10:0]            credit;
  logic                   clear_busy;
  logic                   clear_weight_busy;
  logic [8:0]             clear_index;
  logic [31:0]            clear_counter_word;
  logic [31:0]            clear_weight0_word;
  logic [31:0]            clear_weight1_word;
  logic                   symbol_start;
  logic                   symbol_eob;
  logic [5:0]             symbol_q;
  logic [MODELS-1:0][4:0] symbol_context;
  logic [4:0]             symbol_mixer_context;
  logic [7:0]             clamp_count;

  ctx_former #(
    .MODELS (MODELS)
  ) u_ctx (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .mbist_en             (mbist_en),
    .fifo_men             (in_fifo_b_men),
    .fifo_ren             (in_fifo_b_ren),
    .fifo_addr            (in_fifo_b_addr),
    .fifo_dout            (in_fifo_b_dout),
    .rptr_gray            (in_rptr_gray),
    .wptr_gray            (in_wptr_gray),
    .credit               (credit),
    .clear_busy           (clear_busy),
    .symbol_start         (symbol_start),
    .symbol_eob           (symbol_eob),
    .symbol_q             (symbol_q),
    .symbol_context       (symbol_context),
    .symbol_mixer_context (symbol_mixer_context),
    .clamp_count          (clamp_count)
  );

  logic                   decision_valid;
  logic                   decision_bit;
  logic                   decision_half;
  logic                   decision_drop;
  logic                   decision_last;
  logic                   decision_end;
  logic [MODELS-1:0][9:0] model_address;
  logic [7:0]             weight_address;

  model_addr #(
    .MODELS (MODELS)
  ) u_addr (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .symbol_start         (symbol_start),
    .symbol_eob           (symbol_eob),
    .symbol_q             (symbol_q),
    .symbol_context       (symbol_context),
    .symbol_mixer_context (symbol_mixer_context),
    .decision_valid       (decision_valid),
    .decision_bit         (decision_bit),
    .decision_half        (decision_half),
    .decision_drop        (decision_drop),
    .decision_last        (decision_last),
    .decision_end         (decision_end),
    .model_address        (model_address),
    .weight_address       (weight_address)
  );

  // ---------------------------------------------------------------------------
  // Model clear
  // ---------------------------------------------------------------------------

  model_clear #(
    .MODELS (MODELS)
  ) u_clear (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (decision_valid && decision_last),
    .busy         (clear_busy),
    .weight_busy  (clear_weight_busy),
    .index        (clear_index),
    .counter_word (clear_counter_word),
    .weight0_word (clear_weight0_word),
    .weight1_word (clear_weight1_word)
  );

  // ---------------------------------------------------------------------------
  // Counter and weight memories
  // ---------------------------------------------------------------------------

  logic [MODELS-1:0]             model_a_men;
  logic [MODELS-1:0]             model_a_wen;
  logic [MODELS-1:0][9:0]        model_a_addr;
  logic [MODELS-1:0][31:0]       model_a_din;
  logic [MODELS-1:0]             model_b_men;
  logic [MODELS-1:0]             model_b_wen;
  logic [MODELS-1:0]             model_b_ren;
  logic [MODELS-1:0][9:0]        model_b_addr;
  logic [MODELS-1:0][31:0]       model_b_din;
  logic [MODELS-1:0][31:0]       model_b_dout;
  logic [1:0]                    weight_a_men;
  logic [1:0]                    weight_a_wen;
  logic [1:0][7:0]               weight_a_addr;
  logic [1:0][31:0]              weight_a_din;
  logic [1:0]                    weight_b_men;
  logic [1:0]                    weight_b_wen;
  logic [1:0]                    weight_b_ren;
  logic [1:0][7:0]               weight_b_addr;
  logic [1:0][31:0]              weight_b_din;
  logic [1:0][31:0]              weight_b_dout;
  logic [MODELS-1:0][11:0]       probability;
  logic [1:0][31:0]              weight_word;
  logic [1:0][31:0]              weight_update;
  logic                          code_valid;
  logic                          code_bit;
  logic                          code_last;
  logic                          code_end;

  model_bank #(
    .MODELS (MODELS)
  ) u_bank (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .decision_valid     (decision_valid),
    .decision_bit       (decision_bit),
    .decision_half      (decision_half),
    .decision_drop      (decision_drop),
    .decision_last      (decision_last),
    .decision_end       (decision_end),
    .model_address      (model_address),
    .weight_address     (weight_address),
    .clear_busy         (clear_busy),
    .clear_weight_busy  (clear_weight_busy),
    .clear_index        (clear_index),
    .clear_counter_word (clear_counter_word),
    .clear_weight0_word (clear_weight0_word),
    .clear_weight1_word (clear_weight1_word),
    .model_a_men        (model_a_men),
    .model_a_wen        (model_a_wen),
    .model_a_addr       (model_a_addr),
    .model_a_din        (model_a_din),
    .model_b_men        (model_b_men),
    .model_b_wen        (model_b_wen),
    .model_b_ren        (model_b_ren),
    .model_b_addr       (model_b_addr),
    .model_b_din        (model_b_din),
    .model_b_dout       (model_b_dout),
    .weight_a_men       (weight_a_men),
    .weight_a_wen       (weight_a_wen),
    .weight_a_addr      (weight_a_addr),
    .weight_a_din       (weight_a_din),
    .weight_b_men       (weight_b_men),
    .weight_b_wen       (weight_b_wen),
    .weight_b_ren       (weight_b_ren),
    .weight_b_addr      (weight_b_addr),
    .weight_b_din       (weight_b_din),
    .weight_b_dout      (weight_b_dout),
    .probability        (probability),
    .weight_word        (weight_word),
    .weight_update      (weight_update),
    .code_valid         (code_valid),
    .code_bit           (code_bit),
    .code_last          (code_last),
    .code_end           (code_end)
  );

  sram_2p #(
    .WORDS (1024),
    .INDEX (1)
  ) u_model0 (
    .clk_a        (clk_core),
    .clk_b        (clk_core),
    .rst_a_n      (core_rst_n),
    .rst_b_n      (core_rst_n),
    .a_men        (model_a_men[0]),
    .a_wen        (model_a_wen[0]),
    .a_ren        (1'b0),
    .a_addr       (model_a_addr[0]),
    .a_din        (model_a_din[0]),
    .a_bm         ('1),
    .a_dout       (),
    .b_men        (model_b_men[0]),
    .b_wen        (model_b_wen[0]),
    .b_ren        (model_b_ren[0]),
    .b_addr       (model_b_addr[0]),
    .b_din        (model_b_din[0]),
    .b_bm         ('1),
    .b_dout       (model_b_dout[0]),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_if       (clk_if),
    .if_rst_n     (if_rst_n),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status[1])
  );

  sram_2p #(
    .WORDS (1024),
    .INDEX (2)
  ) u_model1 (
    .clk_a        (clk_core),
    .clk_b        (clk_core),
    .rst_a_n      (core_rst_n),
    .rst_b_n      (core_rst_n),
    .a_men        (model_a_men[1]),
    .a_wen        (model_a_wen[1]),
    .a_ren        (1'b0),
    .a_addr       (model_a_addr[1]),
    .a_din        (model_a_din[1]),
    .a_bm         ('1),
    .a_dout       (),
    .b_men        (model_b_men[1]),
    .b_wen        (model_b_wen[1]),
    .b_ren        (model_b_ren[1]),
    .b_addr       (model_b_addr[1]),
    .b_din        (model_b_din[1]),
    .b_bm         ('1),
    .b_dout       (model_b_dout[1]),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_if       (clk_if),
    .if_rst_n     (if_rst_n),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status[2])
  );

  sram_2p #(
    .WORDS (1024),
    .INDEX (3)
  ) u_model2 (
    .clk_a        (clk_core),
    .clk_b        (clk_core),
    .rst_a_n      (core_rst_n),
    .rst_b_n      (core_rst_n),
    .a_men        (model_a_men[2]),
    .a_wen        (model_a_wen[2]),
    .a_ren        (1'b0),
    .a_addr       (model_a_addr[2]),
    .a_din        (model_a_din[2]),
    .a_bm         ('1),
    .a_dout       (),
    .b_men        (model_b_men[2]),
    .b_wen        (model_b_wen[2]),
    .b_ren        (model_b_ren[2]),
    .b_addr       (model_b_addr[2]),
    .b_din        (model_b_din[2]),
    .b_bm         ('1),
    .b_dout       (model_b_dout[2]),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_if       (clk_if),
    .if_rst_n     (if_rst_n),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status[3])
  );

  sram_2p #(
    .WORDS (1024),
    .INDEX (4)
  ) u_model3 (
    .clk_a        (clk_core),
    .clk_b        (clk_core),
    .rst_a_n      (core_rst_n),
    .rst_b_n      (core_rst_n),
    .a_men        (model_a_men[3]),
    .a_wen        (model_a_wen[3]),
    .a_ren        (1'b0),
    .a_addr       (model_a_addr[3]),
    .a_din        (model_a_din[3]),
    .a_bm         ('1),
    .a_dout       (),
    .b_men        (model_b_men[3]),
    .b_wen        (model_b_wen[3]),
    .b_ren        (model_b_ren[3]),
    .b_addr       (model_b_addr[3]),
    .b_din        (model_b_din[3]),
    .b_bm         ('1),
    .b_dout       (model_b_dout[3]),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_if       (clk_if),
    .if_rst_n     (if_rst_n),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status[4])
  );

  if (MODELS == 5) begin : g_model4
    sram_2p #(
      .WORDS (1024),
      .INDEX (5)
    ) u_model4 (
      .clk_a        (clk_core),
      .clk_b        (clk_core),
      .rst_a_n      (core_rst_n),
      .rst_b_n      (core_rst_n),
      .a_men        (model_a_men[4]),
      .a_wen        (model_a_wen[4]),
      .a_ren        (1'b0),
      .a_addr       (model_a_addr[4]),
      .a_din        (model_a_din[4]),
      .a_bm         ('1),
      .a_dout       (),
      .b_men        (model_b_men[4]),
      .b_wen        (model_b_wen[4]),
      .b_ren        (model_b_ren[4]),
      .b_addr       (model_b_addr[4]),
      .b_din        (model_b_din[4]),
      .b_bm         ('1),
      .b_dout       (model_b_dout[4]),
      .scan_en      (scan_en),
      .clk_core     (clk_core),
      .core_rst_n   (core_rst_n),
      .clk_if       (clk_if),
      .if_rst_n     (if_rst_n),
      .mbist_bus    (mbist_bus),
      .mbist_status (mbist_status[5])
    );
  end else begin : g_model4_absent
    assign mbist_status[5] = '{done: 1'b1, fail: 1'b0};
  end

  sram_2p #(
    .WORDS (256),
    .INDEX (6)
  ) u_weight0 (
    .clk_a        (clk_core),
    .clk_b        (clk_core),
    .rst_a_n      (core_rst_n),
    .rst_b_n      (core_rst_n),
    .a_men        (weight_a_men[0]),
    .a_wen        (weight_a_wen[0]),
    .a_ren        (1'b0),
    .a_addr       (weight_a_addr[0]),
    .a_din        (weight_a_din[0]),
    .a_bm         ('1),
    .a_dout       (),
    .b_men        (weight_b_men[0]),
    .b_wen        (weight_b_wen[0]),
    .b_ren        (weight_b_ren[0]),
    .b_addr       (weight_b_addr[0]),
    .b_din        (weight_b_din[0]),
    .b_bm         ('1),
    .b_dout       (weight_b_dout[0]),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_if       (clk_if),
    .if_rst_n     (if_rst_n),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status[6])
  );

  sram_2p #(
    .WORDS (256),
    .INDEX (7)
  ) u_weight1 (
    .clk_a        (clk_core),
    .clk_b        (clk_core),
    .rst_a_n      (core_rst_n),
    .rst_b_n      (core_rst_n),
    .a_men        (weight_a_men[1]),
    .a_wen        (weight_a_wen[1]),
    .a_ren        (1'b0),
    .a_addr       (weight_a_addr[1]),
    .a_din        (weight_a_din[1]),
    .a_bm         ('1),
    .a_dout       (),
    .b_men        (weight_b_men[1]),
    .b_wen        (weight_b_wen[1]),
    .b_ren        (weight_b_ren[1]),
    .b_addr       (weight_b_addr[1]),
    .b_din        (weight_b_din[1]),
    .b_bm         ('1),
    .b_dout       (weight_b_dout[1]),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_if       (clk_if),
    .if_rst_n     (if_rst_n),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status[7])
  );

  // ---------------------------------------------------------------------------
  // Mixer and coder
  // ---------------------------------------------------------------------------

  logic [7:0] p8;
  logic [1:0] byte_count;
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic       byte_last;
  logic       symbol_end;

  mixer #(
    .MODELS (MODELS)
  ) u_mixer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .probability   (probability),
    .weight_word   (weight_word),
    .decision_bit  (code_bit),
    .p8            (p8),
    .weight_update (weight_update)
  );

  coder u_coder (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .decision_valid (code_valid),
    .decision_bit   (code_bit),
    .decision_last  (code_last),
    .decision_end   (code_end),
    .p8             (p8),
    .byte_count     (byte_count),
    .byte0          (byte0),
    .byte1          (byte1),
    .byte_last      (byte_last),
    .symbol_end     (symbol_end)
  );

  // ---------------------------------------------------------------------------
  // Packer and output FIFO
  // ---------------------------------------------------------------------------

  logic        out_fifo_a_men;
  logic        out_fifo_a_wen;
  logic [8:0]  out_fifo_a_addr;
  logic [31:0] out_fifo_a_din;
  logic        out_fifo_b_men;
  logic        out_fifo_b_ren;
  logic [8:0]  out_fifo_b_addr;
  logic [31:0] out_fifo_b_dout;
  logic [9:0]  out_wptr_gray;
  logic [9:0]  out_rptr_gray;
  logic [7:0]  block_count;

  byte_packer u_packer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .symbol_start (symbol_start),
    .symbol_eob   (symbol_eob),
    .byte_count   (byte_count),
    .byte0        (byte0),
    .byte1        (byte1),
    .byte_last    (byte_last),
    .symbol_end   (symbol_end),
    .fifo_men     (out_fifo_a_men),
    .fifo_wen     (out_fifo_a_wen),
    .fifo_addr    (out_fifo_a_addr),
    .fifo_din     (out_fifo_a_din),
    .wptr_gray    (out_wptr_gray),
    .rptr_gray    (out_rptr_gray),
    .credit       (credit),
    .block_count  (block_count)
  );

  sram_2p #(
    .WORDS   (512),
    .IF_PORT (2),
    .INDEX   (8)
  ) u_fifo_out (
    .clk_a        (clk_core),
    .clk_b        (clk_if),
    .rst_a_n      (core_rst_n),
    .rst_b_n      (if_rst_n),
    .a_men        (out_fifo_a_men),
    .a_wen        (out_fifo_a_wen),
    .a_ren        (1'b0),
    .a_addr       (out_fifo_a_addr),
    .a_din        (out_fifo_a_din),
    .a_bm         ('1),
    .a_dout       (),
    .b_men        (out_fifo_b_men),
    .b_wen        (1'b0),
    .b_ren        (out_fifo_b_ren),
    .b_addr       (out_fifo_b_addr),
    .b_din        ('0),
    .b_bm         ('1),
    .b_dout       (out_fifo_b_dout),
    .scan_en      (scan_en),
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .clk_if       (clk_if),
    .if_rst_n     (if_rst_n),
    .mbist_bus    (mbist_bus),
    .mbist_status (mbist_status[8])
  );

  logic port_out_valid;
  logic port_out_ready;

  assign out_valid = port_out_valid & ~test_mode;
  assign port_out_ready = out_ready & ~test_mode;

  out_port u_out (
    .clk_if    (clk_if),
    .if_rst_n  (if_rst_n),
    .out_data  (out_data_func),
    .out_last  (out_last),
    .out_valid (port_out_valid),
    .out_ready (port_out_ready),
    .fifo_men  (out_fifo_b_men),
    .fifo_ren  (out_fifo_b_ren),
    .fifo_addr (out_fifo_b_addr),
    .fifo_dout (out_fifo_b_dout),
    .rptr_gray (out_rptr_gray),
    .wptr_gray (out_wptr_gray)
  );

  // ---------------------------------------------------------------------------
  // APB registers and process monitor
  // ---------------------------------------------------------------------------

  logic [15:0] procmon_count;

  apb_regs #(
    .MODELS (MODELS)
  ) u_apb (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk_core       (clk_core),
    .core_apb_rst_n (core_apb_rst_n),
    .core_rst_n     (core_rst_n),
    .clamp_count    (clamp_count),
    .block_count    (block_count),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_result   (mbist_result),
    .procmon_count  (procmon_count),
    .procmon_enable (procmon_enable)
  );

  procmon_counter u_pmcount (
    .pclk      (pclk),
    .apb_rst_n (apb_rst_n),
    .enable    (procmon_enable),
    .osc       (procmon_osc),
    .count     (procmon_count)
  );

endmodule
