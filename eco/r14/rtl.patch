# ============================================================================
# rtl.patch : release 1.4 clock gates on release 1.1
# ============================================================================

--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -20,6 +20,7 @@
   input  logic        clk_core,
   input  logic        core_apb_rst_n,
   input  logic        core_rst_n,
+  input  logic        scan_en,
   input  logic [7:0]  clamp_count,
   input  logic        core_clamp,
   input  logic [7:0]  block_count,
@@ -83,24 +84,40 @@
     if (!core_apb_rst_n) begin
       acknowledge <= 1'b0;
       reset_seen <= 1'b0;
-      snapshot <= '0;
     end else begin
       if (take) begin
         acknowledge <= request_sync;
         reset_seen <= !core_rst_n;
-        snapshot.valid <= 1'b1;
-        snapshot.reset_seen <= reset_seen | !core_rst_n;
-        snapshot.clamp_count <= clamp_count;
-        snapshot.block_count <= block_count;
-        snapshot.mbist_done <= mbist_done;
-        snapshot.mbist_fail <= mbist_fail;
-        snapshot.mbist_result <= mbist_result;
       end else begin
         reset_seen <= reset_seen | !core_rst_n;
       end
     end
   end
 
+  // The snapshot takes the clock only in the cycle of a take
+  logic snapshot_clk;
+
+  clock_gate u_snapshot_gate (
+    .clk         (clk_core),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gated_clk   (snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk or negedge core_apb_rst_n) begin
+    if (!core_apb_rst_n) begin
+      snapshot <= '0;
+    end else begin
+      snapshot.valid <= 1'b1;
+      snapshot.reset_seen <= reset_seen | !core_rst_n;
+      snapshot.clamp_count <= clamp_count;
+      snapshot.block_count <= block_count;
+      snapshot.mbist_done <= mbist_done;
+      snapshot.mbist_fail <= mbist_fail;
+      snapshot.mbist_result <= mbist_result;
+    end
+  end
+
   // Clamp events since the last snapshot. The count alone stops changing
   // once it saturates, so every event is noted and carried with the snapshot.
   logic clamp_seen;
--- a/rtl/aubisque_core.sv
+++ b/rtl/aubisque_core.sv
@@ -85,6 +85,7 @@
   mbist_ctrl u_mbist (
     .clk_core     (clk_core),
     .core_rst_n   (core_rst_n),
+    .scan_en      (scan_en),
     .mbist_en     (mbist_en),
     .mbist_bus    (mbist_bus),
     .mbist_status (mbist_status),
@@ -133,10 +134,15 @@
     .rptr_gray (in_rptr_gray)
   );
 
+  // The clk_if ports take no clock gate: balanced against a gate's branch,
+  // the clk_if tree would reach the input port registers later than the
+  // inputs' hold allows.
   sram_2p #(
-    .WORDS   (512),
-    .IF_PORT (1),
-    .INDEX   (0)
+    .WORDS        (512),
+    .IF_PORT      (1),
+    .INDEX        (0),
+    .GATE_DATA    (2'b10),
+    .GATE_CAPTURE (2'b10)
   ) u_fifo_in (
     .clk_a        (clk_if),
     .clk_b        (clk_core),
@@ -147,14 +153,12 @@
     .a_ren        (1'b0),
     .a_addr       (in_fifo_a_addr),
     .a_din        (in_fifo_a_din),
-    .a_bm         ('1),
     .a_dout       (),
     .b_men        (in_fifo_b_men),
     .b_wen        (1'b0),
     .b_ren        (in_fifo_b_ren),
     .b_addr       (in_fifo_b_addr),
     .b_din        ('0),
-    .b_bm         ('1),
     .b_dout       (in_fifo_b_dout),
     .scan_en      (scan_en),
     .clk_core     (clk_core),
@@ -336,7 +340,9 @@
 
   sram_2p #(
     .WORDS (1024),
-    .INDEX (1)
+    .INDEX (1),
+    .GATE_DATA    (2'b10),
+    .GATE_CAPTURE (2'b01)
   ) u_model0 (
     .clk_a        (clk_core),
     .clk_b        (clk_core),
@@ -347,14 +353,12 @@
     .a_ren        (1'b0),
     .a_addr       (model_a_addr[0]),
     .a_din        (model_a_din[0]),
-    .a_bm         ('1),
     .a_dout       (),
     .b_men        (model_b_men[0]),
     .b_wen        (model_b_wen[0]),
     .b_ren        (model_b_ren[0]),
     .b_addr       (model_b_addr[0]),
     .b_din        (model_b_din[0]),
-    .b_bm         ('1),
     .b_dout       (model_b_dout[0]),
     .scan_en      (scan_en),
     .clk_core     (clk_core),
@@ -367,7 +371,9 @@
 
   sram_2p #(
     .WORDS (1024),
-    .INDEX (2)
+    .INDEX (2),
+    .GATE_DATA    (2'b10),
+    .GATE_CAPTURE (2'b01)
   ) u_model1 (
     .clk_a        (clk_core),
     .clk_b        (clk_core),
@@ -378,14 +384,12 @@
     .a_ren        (1'b0),
     .a_addr       (model_a_addr[1]),
     .a_din        (model_a_din[1]),
-    .a_bm         ('1),
     .a_dout       (),
     .b_men        (model_b_men[1]),
     .b_wen        (model_b_wen[1]),
     .b_ren        (model_b_ren[1]),
     .b_addr       (model_b_addr[1]),
     .b_din        (model_b_din[1]),
-    .b_bm         ('1),
     .b_dout       (model_b_dout[1]),
     .scan_en      (scan_en),
     .clk_core     (clk_core),
@@ -398,7 +402,9 @@
 
   sram_2p #(
     .WORDS (1024),
-    .INDEX (3)
+    .INDEX (3),
+    .GATE_DATA    (2'b10),
+    .GATE_CAPTURE (2'b01)
   ) u_model2 (
     .clk_a        (clk_core),
     .clk_b        (clk_core),
@@ -409,14 +415,12 @@
     .a_ren        (1'b0),
     .a_addr       (model_a_addr[2]),
     .a_din        (model_a_din[2]),
-    .a_bm         ('1),
     .a_dout       (),
     .b_men        (model_b_men[2]),
     .b_wen        (model_b_wen[2]),
     .b_ren        (model_b_ren[2]),
     .b_addr       (model_b_addr[2]),
     .b_din        (model_b_din[2]),
-    .b_bm         ('1),
     .b_dout       (model_b_dout[2]),
     .scan_en      (scan_en),
     .clk_core     (clk_core),
@@ -429,7 +433,9 @@
 
   sram_2p #(
     .WORDS (1024),
-    .INDEX (4)
+    .INDEX (4),
+    .GATE_DATA    (2'b10),
+    .GATE_CAPTURE (2'b01)
   ) u_model3 (
     .clk_a        (clk_core),
     .clk_b        (clk_core),
@@ -440,14 +446,12 @@
     .a_ren        (1'b0),
     .a_addr       (model_a_addr[3]),
     .a_din        (model_a_din[3]),
-    .a_bm         ('1),
     .a_dout       (),
     .b_men        (model_b_men[3]),
     .b_wen        (model_b_wen[3]),
     .b_ren        (model_b_ren[3]),
     .b_addr       (model_b_addr[3]),
     .b_din        (model_b_din[3]),
-    .b_bm         ('1),
     .b_dout       (model_b_dout[3]),
     .scan_en      (scan_en),
     .clk_core     (clk_core),
@@ -461,7 +465,9 @@
   if (MODELS == 5) begin : g_model4
     sram_2p #(
       .WORDS (1024),
-      .INDEX (5)
+      .INDEX (5),
+      .GATE_DATA    (2'b10),
+      .GATE_CAPTURE (2'b01)
     ) u_model4 (
       .clk_a        (clk_core),
       .clk_b        (clk_core),
@@ -472,14 +478,12 @@
       .a_ren        (1'b0),
       .a_addr       (model_a_addr[4]),
       .a_din        (model_a_din[4]),
-      .a_bm         ('1),
       .a_dout       (),
       .b_men        (model_b_men[4]),
       .b_wen        (model_b_wen[4]),
       .b_ren        (model_b_ren[4]),
       .b_addr       (model_b_addr[4]),
       .b_din        (model_b_din[4]),
-      .b_bm         ('1),
       .b_dout       (model_b_dout[4]),
       .scan_en      (scan_en),
       .clk_core     (clk_core),
@@ -495,7 +499,9 @@
 
   sram_2p #(
     .WORDS (256),
-    .INDEX (6)
+    .INDEX (6),
+    .GATE_DATA    (2'b10),
+    .GATE_CAPTURE (2'b01)
   ) u_weight0 (
     .clk_a        (clk_core),
     .clk_b        (clk_core),
@@ -506,14 +512,12 @@
     .a_ren        (1'b0),
     .a_addr       (weight_a_addr[0]),
     .a_din        (weight_a_din[0]),
-    .a_bm         ('1),
     .a_dout       (),
     .b_men        (weight_b_men[0]),
     .b_wen        (weight_b_wen[0]),
     .b_ren        (weight_b_ren[0]),
     .b_addr       (weight_b_addr[0]),
     .b_din        (weight_b_din[0]),
-    .b_bm         ('1),
     .b_dout       (weight_b_dout[0]),
     .scan_en      (scan_en),
     .clk_core     (clk_core),
@@ -526,7 +530,9 @@
 
   sram_2p #(
     .WORDS (256),
-    .INDEX (7)
+    .INDEX (7),
+    .GATE_DATA    (2'b10),
+    .GATE_CAPTURE (2'b01)
   ) u_weight1 (
     .clk_a        (clk_core),
     .clk_b        (clk_core),
@@ -537,14 +543,12 @@
     .a_ren        (1'b0),
     .a_addr       (weight_a_addr[1]),
     .a_din        (weight_a_din[1]),
-    .a_bm         ('1),
     .a_dout       (),
     .b_men        (weight_b_men[1]),
     .b_wen        (weight_b_wen[1]),
     .b_ren        (weight_b_ren[1]),
     .b_addr       (weight_b_addr[1]),
     .b_din        (weight_b_din[1]),
-    .b_bm         ('1),
     .b_dout       (weight_b_dout[1]),
     .scan_en      (scan_en),
     .clk_core     (clk_core),
@@ -630,9 +634,11 @@
   );
 
   sram_2p #(
-    .WORDS   (512),
-    .IF_PORT (2),
-    .INDEX   (8)
+    .WORDS        (512),
+    .IF_PORT      (2),
+    .INDEX        (8),
+    .GATE_DATA    (2'b01),
+    .GATE_CAPTURE (2'b01)
   ) u_fifo_out (
     .clk_a        (clk_core),
     .clk_b        (clk_if),
@@ -643,14 +649,12 @@
     .a_ren        (1'b0),
     .a_addr       (out_fifo_a_addr),
     .a_din        (out_fifo_a_din),
-    .a_bm         ('1),
     .a_dout       (),
     .b_men        (out_fifo_b_men),
     .b_wen        (1'b0),
     .b_ren        (out_fifo_b_ren),
     .b_addr       (out_fifo_b_addr),
     .b_din        ('0),
-    .b_bm         ('1),
     .b_dout       (out_fifo_b_dout),
     .scan_en      (scan_en),
     .clk_core     (clk_core),
@@ -704,6 +708,7 @@
     .clk_core       (clk_core),
     .core_apb_rst_n (core_apb_rst_n),
     .core_rst_n     (core_rst_n),
+    .scan_en        (scan_en),
     .clamp_count    (clamp_count),
     .core_clamp     (clamp_event),
     .block_count    (block_count),
--- /dev/null
+++ b/rtl/clock_gate.sv
@@ -0,0 +1,19 @@
+// ============================================================================
+// clock_gate.sv : integrated clock gate with test enable
+// ============================================================================
+
+module clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  sg13g2_slgcp_1 u_cell (
+    .CLK  (clk),
+    .GATE (enable),
+    .SCE  (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -7,6 +7,7 @@
 (
   input  logic                clk_core,
   input  logic                core_rst_n,
+  input  logic                scan_en,
   input  logic                mbist_en,
 
   output mbist_bus_t          mbist_bus,
@@ -63,6 +64,23 @@
   );
 
   // ---------------------------------------------------------------------------
+  // Controller clock
+  // ---------------------------------------------------------------------------
+
+  // Every register below takes the clock from the cycle that mbist_en
+  // arrives until the next reset. In IDLE without mbist_en none of them
+  // would load a new value.
+  logic bist_clk;
+  logic bist_clk_enable;
+
+  clock_gate u_gate (
+    .clk         (clk_core),
+    .enable      (bist_clk_enable),
+    .test_enable (scan_en),
+    .gated_clk   (bist_clk)
+  );
+
+  // ---------------------------------------------------------------------------
   // Sequence state
   // ---------------------------------------------------------------------------
 
@@ -78,6 +96,8 @@
   logic [8:0]  fails;
   logic        all_done;
 
+  assign bist_clk_enable = mbist_en_sync | (state != IDLE);
+
   always_comb begin
     for (int i = 0; i < 9; i++) begin
       fails[i] = mbist_status[i].fail;
@@ -135,7 +155,7 @@
     end
   end
 
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
+  always_ff @(posedge bist_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       state <= IDLE;
       ports_step <= REQUEST;
@@ -258,7 +278,7 @@
 
   assign operation_word = test_word(operation_solid, operation_level, address);
 
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
+  always_ff @(posedge bist_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       mbist_bus <= '0;
       check_stage[0] <= '0;
@@ -305,7 +325,7 @@
   // Result
   // ---------------------------------------------------------------------------
 
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
+  always_ff @(posedge bist_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       mbist_done <= 1'b0;
       mbist_fail <= 1'b0;
--- a/rtl/sram_2p.sv
+++ b/rtl/sram_2p.sv
@@ -8,7 +8,9 @@
   parameter int WORDS     = 1024,
   parameter int ADDR_BITS = $clog2(WORDS),
   parameter int IF_PORT   = 0,
-  parameter int INDEX     = 0
+  parameter int INDEX     = 0,
+  parameter logic [1:0] GATE_DATA    = 2'b11,
+  parameter logic [1:0] GATE_CAPTURE = 2'b11
 ) (
   input  logic                 clk_a,
   input  logic                 clk_b,
@@ -20,7 +22,6 @@
   input  logic                 a_ren,
   input  logic [ADDR_BITS-1:0] a_addr,
   input  logic [31:0]          a_din,
-  input  logic [31:0]          a_bm,
   output logic [31:0]          a_dout,
 
   input  logic                 b_men,
@@ -28,7 +29,6 @@
   input  logic                 b_ren,
   input  logic [ADDR_BITS-1:0] b_addr,
   input  logic [31:0]          b_din,
-  input  logic [31:0]          b_bm,
   output logic [31:0]          b_dout,
 
   input  logic                 scan_en,
@@ -58,6 +58,22 @@
   assign in_range = 32'(mbist_bus.addr) < WORDS;
 
   // ---------------------------------------------------------------------------
+  // BIST clock
+  // ---------------------------------------------------------------------------
+
+  // The BIST registers take the clock from the cycle that the controller
+  // holds the memories until the next reset. Before that they keep their
+  // reset values, or their first load for those without a reset.
+  logic bist_clk;
+
+  clock_gate u_bist_gate (
+    .clk         (clk_core),
+    .enable      (mbist_bus.hold),
+    .test_enable (scan_en),
+    .gated_clk   (bist_clk)
+  );
+
+  // ---------------------------------------------------------------------------
   // BIST port pin registers
   // ---------------------------------------------------------------------------
 
@@ -69,7 +85,7 @@
   logic [ADDR_BITS-1:0] bist_addr_q;
   logic [31:0]          bist_data_q;
 
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
+  always_ff @(posedge bist_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       bist_en_q <= 1'b0;
       bist_men_a_q <= 1'b0;
@@ -87,7 +103,7 @@
 
   // Only one BIST port is active in a cycle, so both share every pin
   // register but the enable
-  always_ff @(posedge clk_core) begin
+  always_ff @(posedge bist_clk) begin
     bist_addr_q <= mbist_bus.addr[ADDR_BITS-1:0];
     bist_data_q <= mbist_bus.data;
   end
@@ -177,7 +193,7 @@
       .q     (if_fail)
     );
 
-    always_ff @(posedge clk_core or negedge core_rst_n) begin
+    always_ff @(posedge bist_clk or negedge core_rst_n) begin
       if (!core_rst_n) begin
         done_q <= 1'b1;
       end else begin
@@ -188,7 +204,7 @@
     assign if_done = done_q;
 
     // BIST port reads of the clk_if port arrive on clk_core
-    always_ff @(posedge clk_core) begin
+    always_ff @(posedge bist_clk) begin
       bist_dout <= (IF_PORT == 1) ? macro_a_dout : macro_b_dout;
     end
 
@@ -220,13 +236,11 @@
   logic                 a_ren_q;
   logic [ADDR_BITS-1:0] a_addr_q;
   logic [31:0]          a_din_q;
-  logic [31:0]          a_bm_q;
   logic                 b_men_q;
   logic                 b_wen_q;
   logic                 b_ren_q;
   logic [ADDR_BITS-1:0] b_addr_q;
   logic [31:0]          b_din_q;
-  logic [31:0]          b_bm_q;
 
   always_ff @(posedge clk_a or negedge rst_a_n) begin
     if (!rst_a_n) begin
@@ -242,8 +256,6 @@
 
   always_ff @(posedge clk_a) begin
     a_addr_q <= a_test_select ? a_test_addr : a_addr;
-    a_din_q <= a_test_select ? a_test_data : a_din;
-    a_bm_q <= a_test_select ? '1 : a_bm;
   end
 
   always_ff @(posedge clk_b or negedge rst_b_n) begin
@@ -260,8 +272,51 @@
 
   always_ff @(posedge clk_b) begin
     b_addr_q <= b_test_select ? b_test_addr : b_addr;
+  end
+
+  // ---------------------------------------------------------------------------
+  // Write data pin registers
+  // ---------------------------------------------------------------------------
+
+  // The macro reads its data pins only in a write, so the data registers
+  // load only with a write enable. A port that writes in nearly every cycle
+  // keeps its clock ungated.
+  logic a_data_clk;
+  logic b_data_clk;
+  logic a_data_load;
+  logic b_data_load;
+
+  assign a_data_load = a_test_select ? a_test_wen : a_wen;
+  assign b_data_load = b_test_select ? b_test_wen : b_wen;
+
+  if (GATE_DATA[0]) begin : g_a_data_gate
+    clock_gate u_gate (
+      .clk         (clk_a),
+      .enable      (a_data_load),
+      .test_enable (scan_en),
+      .gated_clk   (a_data_clk)
+    );
+  end else begin : g_a_data_clock
+    assign a_data_clk = clk_a;
+  end
+
+  if (GATE_DATA[1]) begin : g_b_data_gate
+    clock_gate u_gate (
+      .clk         (clk_b),
+      .enable      (b_data_load),
+      .test_enable (scan_en),
+      .gated_clk   (b_data_clk)
+    );
+  end else begin : g_b_data_clock
+    assign b_data_clk = clk_b;
+  end
+
+  always_ff @(posedge a_data_clk) begin
+    a_din_q <= a_test_select ? a_test_data : a_din;
+  end
+
+  always_ff @(posedge b_data_clk) begin
     b_din_q <= b_test_select ? b_test_data : b_din;
-    b_bm_q <= b_test_select ? '1 : b_bm;
   end
 
   // ---------------------------------------------------------------------------
@@ -292,7 +347,7 @@
       .A_DIN       (a_din_q),
       .A_DLY       (1'b1),
       .A_DOUT      (macro_a_dout),
-      .A_BM        (a_bm_q),
+      .A_BM        ('1),
       .A_BIST_CLK  (clk_core),
       .A_BIST_EN   (bist_en_q),
       .A_BIST_MEN  (macro_bist_a_men),
@@ -309,7 +364,7 @@
       .B_DIN       (b_din_q),
       .B_DLY       (1'b1),
       .B_DOUT      (macro_b_dout),
-      .B_BM        (b_bm_q),
+      .B_BM        ('1),
       .B_BIST_CLK  (clk_core),
       .B_BIST_EN   (bist_en_q),
       .B_BIST_MEN  (macro_bist_b_men),
@@ -329,7 +384,7 @@
       .A_DIN       (a_din_q),
       .A_DLY       (1'b1),
       .A_DOUT      (macro_a_dout),
-      .A_BM        (a_bm_q),
+      .A_BM        ('1),
       .A_BIST_CLK  (clk_core),
       .A_BIST_EN   (bist_en_q),
       .A_BIST_MEN  (macro_bist_a_men),
@@ -346,7 +401,7 @@
       .B_DIN       (b_din_q),
       .B_DLY       (1'b1),
       .B_DOUT      (macro_b_dout),
-      .B_BM        (b_bm_q),
+      .B_BM        ('1),
       .B_BIST_CLK  (clk_core),
       .B_BIST_EN   (bist_en_q),
       .B_BIST_MEN  (macro_bist_b_men),
@@ -366,7 +421,7 @@
       .A_DIN       (a_din_q),
       .A_DLY       (1'b1),
       .A_DOUT      (macro_a_dout),
-      .A_BM        (a_bm_q),
+      .A_BM        ('1),
       .A_BIST_CLK  (clk_core),
       .A_BIST_EN   (bist_en_q),
       .A_BIST_MEN  (macro_bist_a_men),
@@ -383,7 +438,7 @@
       .B_DIN       (b_din_q),
       .B_DLY       (1'b1),
       .B_DOUT      (macro_b_dout),
-      .B_BM        (b_bm_q),
+      .B_BM        ('1),
       .B_BIST_CLK  (clk_core),
       .B_BIST_EN   (bist_en_q),
       .B_BIST_MEN  (macro_bist_b_men),
@@ -401,11 +456,64 @@
   // Capture registers
   // ---------------------------------------------------------------------------
 
-  always_ff @(posedge clk_a) begin
+  // The macro samples its pins one edge after the pin registers load them,
+  // so a read is noted at that edge and the capture register loads at the
+  // next. The BIST pins of a clk_if port are read through bist_dout instead.
+  logic a_capture_clk;
+  logic b_capture_clk;
+  logic a_read_done;
+  logic b_read_done;
+
+  assign a_read_done = (macro_a_men & a_ren_q) | ((IF_PORT != 1) & macro_bist_a_men & bist_ren_q);
+  assign b_read_done = (macro_b_men & b_ren_q) | ((IF_PORT != 2) & macro_bist_b_men & bist_ren_q);
+
+  if (GATE_CAPTURE[0]) begin : g_a_capture_gate
+    logic read_q;
+
+    always_ff @(posedge clk_a or negedge rst_a_n) begin
+      if (!rst_a_n) begin
+        read_q <= 1'b0;
+      end else begin
+        read_q <= a_read_done;
+      end
+    end
+
+    clock_gate u_gate (
+      .clk         (clk_a),
+      .enable      (read_q),
+      .test_enable (scan_en),
+      .gated_clk   (a_capture_clk)
+    );
+  end else begin : g_a_capture_clock
+    assign a_capture_clk = clk_a;
+  end
+
+  if (GATE_CAPTURE[1]) begin : g_b_capture_gate
+    logic read_q;
+
+    always_ff @(posedge clk_b or negedge rst_b_n) begin
+      if (!rst_b_n) begin
+        read_q <= 1'b0;
+      end else begin
+        read_q <= b_read_done;
+      end
+    end
+
+    clock_gate u_gate (
+      .clk         (clk_b),
+      .enable      (read_q),
+      .test_enable (scan_en),
+      .gated_clk   (b_capture_clk)
+    );
+  end else begin : g_b_capture_clock
+    assign b_capture_clk = clk_b;
+  end
+
+  always_ff @(posedge a_capture_clk) begin
     a_dout <= macro_a_dout;
   end
 
-  always_ff @(posedge clk_b) begin
+  always_ff @(posedge b_capture_clk) begin
     b_dout <= macro_b_dout;
   end
 
@@ -425,7 +533,7 @@
   logic        b_mismatch;
   logic        fail_q;
 
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
+  always_ff @(posedge bist_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       range_pipe <= '0;
     end else begin
@@ -442,7 +550,7 @@
   assign a_mismatch = a_check && range_pipe[2] && (a_check_data != mbist_bus.expected);
   assign b_mismatch = b_check && range_pipe[2] && (b_check_data != mbist_bus.expected);
 
-  always_ff @(posedge clk_core or negedge core_rst_n) begin
+  always_ff @(posedge bist_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       fail_q <= 1'b0;
     end else if (a_mismatch || b_mismatch || if_fail) begin
