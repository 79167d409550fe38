// ============================================================================
// sram_2p.sv : two-port SRAM wrapper with pin registers and BIST
// ============================================================================

module sram_2p
  import mbist_pkg::*;
#(
  parameter int WORDS     = 1024,
  parameter int ADDR_BITS = $clog2(WORDS),
  parameter int IF_PORT   = 0,
  parameter int INDEX     = 0
) (
  input  logic                 clk_a,
  input  logic                 clk_b,
  input  logic                 rst_a_n,
  input  logic                 rst_b_n,

  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [31:0]          a_din,
  input  logic [31:0]          a_bm,
  output logic [31:0]          a_dout,

  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [31:0]          b_din,
  input  logic [31:0]          b_bm,
  output logic [31:0]          b_dout,

  input  logic                 scan_en,
  input  logic                 clk_core,
  input  logic                 core_rst_n,
  input  logic                 clk_if,
  input  logic                 if_rst_n,
  input  mbist_bus_t           mbist_bus,
  output mbist_status_t        mbist_status
);

  if (INDEX < 0 || INDEX > 8) begin : g_index_check
    $error("sram_2p: INDEX %0d lies outside the BIST result vector", INDEX);
  end

  if (IF_PORT < 0 || IF_PORT > 2) begin : g_port_check
    $error("sram_2p: IF_PORT %0d is not 0, 1 or 2", IF_PORT);
  end

  // ---------------------------------------------------------------------------
  // BIST bus decode
  // ---------------------------------------------------------------------------

  // Smaller memories skip the controller's addresses beyond their size
  logic in_range;

  assign in_range = 32'(mbist_bus.addr) < WORDS;

  // ---------------------------------------------------------------------------
  // BIST port pin registers
  // ---------------------------------------------------------------------------

  logic                 bist_en_q;
  logic                 bist_men_a_q;
  logic                 bist_men_b_q;
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic [ADDR_BITS-1:0] bist_addr_q;
  logic [31:0]          bist_data_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_a_q <= 1'b0;
      bist_men_b_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
    end else begin
      bist_en_q <= mbist_bus.bist_en;
      bist_men_a_q <= mbist_bus.bist_en & mbist_bus.men_a & in_range;
      bist_men_b_q <= mbist_bus.bist_en & mbist_bus.men_b & in_range;
      bist_wen_q <= mbist_bus.wen;
      bist_ren_q <= mbist_bus.ren;
    end
  end

  // Only one BIST port is active in a cycle, so both share every pin
  // register but the enable
  always_ff @(posedge clk_core) begin
    bist_addr_q <= mbist_bus.addr[ADDR_BITS-1:0];
    bist_data_q <= mbist_bus.data;
  end

  // ---------------------------------------------------------------------------
  // Test sources in front of the functional pin registers
  // ---------------------------------------------------------------------------

  logic                 a_test_select;
  logic                 a_test_men;
  logic                 a_test_wen;
  logic                 a_test_ren;
  logic [ADDR_BITS-1:0] a_test_addr;
  logic [31:0]          a_test_data;
  logic                 b_test_select;
  logic                 b_test_men;
  logic                 b_test_wen;
  logic                 b_test_ren;
  logic [ADDR_BITS-1:0] b_test_addr;
  logic [31:0]          b_test_data;

  logic                 if_select;
  logic                 if_men;
  logic                 if_wen;
  logic                 if_ren;
  logic [ADDR_BITS-1:0] if_addr;
  logic [31:0]          if_data;
  logic                 if_done;
  logic                 if_fail;
  logic [31:0]          if_bist_dout;

  logic [31:0]          macro_a_dout;
  logic [31:0]          macro_b_dout;

  // clk_if sequencer
  if (IF_PORT == 0) begin : g_core_only
    assign if_select = 1'b0;
    assign if_men = 1'b0;
    assign if_wen = 1'b0;
    assign if_ren = 1'b0;
    assign if_addr = '0;
    assign if_data = '0;
    assign if_done = 1'b1;
    assign if_fail = 1'b0;
    assign if_bist_dout = '0;
  end else begin : g_if_seq
    logic        acknowledge;
    logic        acknowledge_sync;
    logic        fail;
    logic        done_q;
    logic [31:0] dout;
    logic [31:0] bist_dout;

    assign dout = (IF_PORT == 1) ? a_dout : b_dout;

    mbist_if_seq #(
      .WORDS     (WORDS),
      .ADDR_BITS (ADDR_BITS),
      .PORT_B    (IF_PORT == 2)
    ) u_if_seq (
      .clk_if      (clk_if),
      .if_rst_n    (if_rst_n),
      .hold        (mbist_bus.hold),
      .request     (mbist_bus.request),
      .acknowledge (acknowledge),
      .fail        (fail),
      .select      (if_select),
      .men         (if_men),
      .wen         (if_wen),
      .ren         (if_ren),
      .addr        (if_addr),
      .data        (if_data),
      .dout        (dout)
    );

    sync_2ff u_acknowledge_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (acknowledge),
      .q     (acknowledge_sync)
    );

    sync_2ff u_fail_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (fail),
      .q     (if_fail)
    );

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        done_q <= 1'b1;
      end else begin
        done_q <= acknowledge_sync == mbist_bus.request;
      end
    end

    assign if_done = done_q;

    // BIST port reads of the clk_if port arrive on clk_core
    always_ff @(posedge clk_core) begin
      bist_dout <= (IF_PORT == 1) ? macro_a_dout : macro_b_dout;
    end

    assign if_bist_dout = bist_dout;
  end

  // Port A source
  assign a_test_select = (IF_PORT == 1) ? if_select : mbist_bus.hold;
  assign a_test_men = (IF_PORT == 1) ? if_men : !mbist_bus.bist_en & mbist_bus.men_a & in_range;
  assign a_test_wen = (IF_PORT == 1) ? if_wen : mbist_bus.wen;
  assign a_test_ren = (IF_PORT == 1) ? if_ren : mbist_bus.ren;
  assign a_test_addr = (IF_PORT == 1) ? if_addr : mbist_bus.addr[ADDR_BITS-1:0];
  assign a_test_data = (IF_PORT == 1) ? if_data : mbist_bus.data;

  // Port B source
  assign b_test_select = (IF_PORT == 2) ? if_select : mbist_bus.hold;
  assign b_test_men = (IF_PORT == 2) ? if_men : !mbist_bus.bist_en & mbist_bus.men_b & in_range;
  assign b_test_wen = (IF_PORT == 2) ? if_wen : mbist_bus.wen;
  assign b_test_ren = (IF_PORT == 2) ? if_ren : mbist_bus.ren;
  assign b_test_addr = (IF_PORT == 2) ? if_addr : mbist_bus.addr[ADDR_BITS-1:0];
  assign b_test_data = (IF_PORT == 2) ? if_data : mbist_bus.data;

  // ---------------------------------------------------------------------------
  // Functional pin registers
  // ---------------------------------------------------------------------------

  logic                 a_men_q;
  logic                 a_wen_q;
  logic                 a_ren_q;
  logic [ADDR_BITS-1:0] a_addr_q;
  logic [31:0]          a_din_q;
  logic [31:0]          a_bm_q;
  logic                 b_men_q;
  logic                 b_wen_q;
  logic                 b_ren_q;
  logic [ADDR_BITS-1:0] b_addr_q;
  logic [31:0]          b_din_q;
  logic [31:0]          b_bm_q;

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
    end else begin
      a_men_q <= a_test_select ? a_test_men : a_men;
      a_wen_q <= a_test_select ? a_test_wen : a_wen;
      a_ren_q <= a_test_select ? a_test_ren : a_ren;
    end
  end

  always_ff @(posedge clk_a) begin
    a_addr_q <= a_test_select ? a_test_addr : a_addr;
    a_din_q <= a_test_select ? a_test_data : a_din;
    a_bm_q <= a_test_select ? '1 : a_bm;
  end

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      b_men_q <= 1'b0;
      b_wen_q <= 1'b0;
      b_ren_q <= 1'b0;
    end else begin
      b_men_q <= b_test_select ? b_test_men : b_men;
      b_wen_q <= b_test_select ? b_test_wen : b_wen;
      b_ren_q <= b_test_select ? b_test_ren : b_ren;
    end
  end

  always_ff @(posedge clk_b) begin
    b_addr_q <= b_test_select ? b_test_addr : b_addr;
    b_din_q <= b_test_select ? b_test_data : b_din;
    b_bm_q <= b_test_select ? '1 : b_bm;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  // Scan shift must not reach the array through either set of enables
  logic macro_a_men;
  logic macro_b_men;
  logic macro_bist_a_men;
  logic macro_bist_b_men;

  assign macro_a_men = a_men_q & ~scan_en;
  assign macro_b_men = b_men_q & ~scan_en;
  assign macro_bist_a_men = bist_men_a_q & ~scan_en;
  assign macro_bist_b_men = bist_men_b_q & ~scan_en;

  // BIST_EN also switches the macro's internal clock between the port clock
  // and the BIST clock. The controller keeps every enable low for several
  // cycles around each change, so the switch cannot start an access.
  if (WORDS == 1024) begin : g_macro
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
      .A_CLK       (clk_a),
      .A_MEN       (macro_a_men),
      .A_WEN       (a_wen_q),
      .A_REN       (a_ren_q),
      .A_ADDR      (a_addr_q),
      .A_DIN       (a_din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_a_dout),
      .A_BM        (a_bm_q),
      .A_BIST_CLK  (clk_core),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_a_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (bist_data_q),
      .A_BIST_BM   ('1),
      .B_CLK       (clk_b),
      .B_MEN       (macro_b_men),
      .B_WEN       (b_wen_q),
      .B_REN       (b_ren_q),
      .B_ADDR      (b_addr_q),
      .B_DIN       (b_din_q),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_b_dout),
      .B_BM        (b_bm_q),
      .B_BIST_CLK  (clk_core),
      .B_BIST_EN   (bist_en_q),
      .B_BIST_MEN  (macro_bist_b_men),
      .B_BIST_WEN  (bist_wen_q),
      .B_BIST_REN  (bist_ren_q),
      .B_BIST_ADDR (bist_addr_q),
      .B_BIST_DIN  (bist_data_q),
      .B_BIST_BM   ('1)
    );
  end else if (WORDS == 512) begin : g_macro
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk_a),
      .A_MEN       (macro_a_men),
      .A_WEN       (a_wen_q),
      .A_REN       (a_ren_q),
      .A_ADDR      (a_addr_q),
      .A_DIN       (a_din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_a_dout),
      .A_BM        (a_bm_q),
      .A_BIST_CLK  (clk_core),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_a_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (bist_data_q),
      .A_BIST_BM   ('1),
      .B_CLK       (clk_b),
      .B_MEN       (macro_b_men),
      .B_WEN       (b_wen_q),
      .B_REN       (b_ren_q),
      .B_ADDR      (b_addr_q),
      .B_DIN       (b_din_q),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_b_dout),
      .B_BM        (b_bm_q),
      .B_BIST_CLK  (clk_core),
      .B_BIST_EN   (bist_en_q),
      .B_BIST_MEN  (macro_bist_b_men),
      .B_BIST_WEN  (bist_wen_q),
      .B_BIST_REN  (bist_ren_q),
      .B_BIST_ADDR (bist_addr_q),
      .B_BIST_DIN  (bist_data_q),
      .B_BIST_BM   ('1)
    );
  end else if (WORDS == 256) begin : g_macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk_a),
      .A_MEN       (macro_a_men),
      .A_WEN       (a_wen_q),
      .A_REN       (a_ren_q),
      .A_ADDR      (a_addr_q),
      .A_DIN       (a_din_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_a_dout),
      .A_BM        (a_bm_q),
      .A_BIST_CLK  (clk_core),
      .A_BIST_EN   (bist_en_q),
      .A_BIST_MEN  (macro_bist_a_men),
      .A_BIST_WEN  (bist_wen_q),
      .A_BIST_REN  (bist_ren_q),
      .A_BIST_ADDR (bist_addr_q),
      .A_BIST_DIN  (bist_data_q),
      .A_BIST_BM   ('1),
      .B_CLK       (clk_b),
      .B_MEN       (macro_b_men),
      .B_WEN       (b_wen_q),
      .B_REN       (b_ren_q),
      .B_ADDR      (b_addr_q),
      .B_DIN       (b_din_q),
      .B_DLY       (1'b1),
      .B_DOUT      (macro_b_dout),
      .B_BM        (b_bm_q),
      .B_BIST_CLK  (clk_core),
      .B_BIST_EN   (bist_en_q),
      .B_BIST_MEN  (macro_bist_b_men),
      .B_BIST_WEN  (bist_wen_q),
      .B_BIST_REN  (bist_ren_q),
      .B_BIST_ADDR (bist_addr_q),
      .B_BIST_DIN  (bist_data_q),
      .B_BIST_BM   ('1)
    );
  end else begin : g_macro
    $error("sram_2p: no two-port macro of %0d words", WORDS);
  end

  // ---------------------------------------------------------------------------
  // Capture registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_a) begin
    a_dout <= macro_a_dout;
  end

  always_ff @(posedge clk_b) begin
    b_dout <= macro_b_dout;
  end

  // ---------------------------------------------------------------------------
  // Comparator
  // ---------------------------------------------------------------------------

  // The bus brings the expected word in the cycle the capture register holds
  // the read, three cycles after the request. The range bit follows the same
  // pipeline here.
  logic [2:0]  range_pipe;
  logic [31:0] a_check_data;
  logic [31:0] b_check_data;
  logic        a_check;
  logic        b_check;
  logic        a_mismatch;
  logic        b_mismatch;
  logic        fail_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      range_pipe <= '0;
    end else begin
      range_pipe <= {range_pipe[1:0], in_range};
    end
  end

  // The clk_if port is compared here only in the BIST port pass
  assign a_check_data = (IF_PORT == 1) ? if_bist_dout : a_dout;
  assign b_check_data = (IF_PORT == 2) ? if_bist_dout : b_dout;
  assign a_check = mbist_bus.check_a & ((IF_PORT != 1) | mbist_bus.check_bist);
  assign b_check = mbist_bus.check_b & ((IF_PORT != 2) | mbist_bus.check_bist);

  assign a_mismatch = a_check && range_pipe[2] && (a_check_data != mbist_bus.expected);
  assign b_mismatch = b_check && range_pipe[2] && (b_check_data != mbist_bus.expected);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fail_q <= 1'b0;
    end else if (a_mismatch || b_mismatch || if_fail) begin
      fail_q <= 1'b1;
    end
  end

  assign mbist_status.done = if_done;
  assign mbist_status.fail = fail_q;

endmodule
