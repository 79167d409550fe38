# ============================================================================
# rtl.patch : release 1.1 clamp flag and revision field
# ============================================================================

--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -21,6 +21,7 @@
   input  logic        core_apb_rst_n,
   input  logic        core_rst_n,
   input  logic [7:0]  clamp_count,
+  input  logic        core_clamp,
   input  logic [7:0]  block_count,
   input  logic        mbist_done,
   input  logic        mbist_fail,
@@ -30,8 +31,9 @@
   output logic        procmon_enable
 );
 
-  localparam logic [7:0] ID     = 8'h51;
-  localparam logic [7:0] CONFIG = {4'b0, 4'(MODELS)};
+  localparam logic [7:0] ID       = 8'h51;
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [7:0] CONFIG   = {REVISION, 4'(MODELS)};
 
   localparam logic [5:0] ADDR_ID            = 6'h00;
   localparam logic [5:0] ADDR_CONFIG        = 6'h01;
@@ -99,6 +101,23 @@
     end
   end
 
+  // Clamp events since the last snapshot. The count alone stops changing
+  // once it saturates, so every event is noted and carried with the snapshot.
+  logic clamp_seen;
+  logic snapshot_clamp_seen;
+
+  always_ff @(posedge clk_core or negedge core_apb_rst_n) begin
+    if (!core_apb_rst_n) begin
+      clamp_seen <= 1'b0;
+      snapshot_clamp_seen <= 1'b0;
+    end else if (take) begin
+      clamp_seen <= core_clamp;
+      snapshot_clamp_seen <= clamp_seen;
+    end else begin
+      clamp_seen <= clamp_seen | core_clamp;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Status handshake, pclk half
   // ---------------------------------------------------------------------------
@@ -123,7 +142,8 @@
   // Its reset value is no sample, so a change is counted only between two
   // snapshots the core has taken.
   assign capture = acknowledge_sync == request;
-  assign clamp_event = capture && mirror_valid && !snapshot.reset_seen && (snapshot.clamp_count != mirror_clamp_count);
+  assign clamp_event = capture && mirror_valid &&
+                       ((!snapshot.reset_seen && (snapshot.clamp_count != mirror_clamp_count)) || snapshot_clamp_seen);
 
   always_ff @(posedge pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
--- a/rtl/aubisque_core.sv
+++ b/rtl/aubisque_core.sv
@@ -182,6 +182,7 @@
   logic [MODELS-1:0][4:0] symbol_context;
   logic [4:0]             symbol_mixer_context;
   logic [7:0]             clamp_count;
+  logic                   clamp_event;
 
   ctx_former #(
     .MODELS (MODELS)
@@ -202,7 +203,8 @@
     .symbol_q             (symbol_q),
     .symbol_context       (symbol_context),
     .symbol_mixer_context (symbol_mixer_context),
-    .clamp_count          (clamp_count)
+    .clamp_count          (clamp_count),
+    .clamp_event          (clamp_event)
   );
 
   logic                   decision_valid;
@@ -703,6 +705,7 @@
     .core_apb_rst_n (core_apb_rst_n),
     .core_rst_n     (core_rst_n),
     .clamp_count    (clamp_count),
+    .core_clamp     (clamp_event),
     .block_count    (block_count),
     .mbist_done     (mbist_done),
     .mbist_fail     (mbist_fail),
--- a/rtl/ctx_former.sv
+++ b/rtl/ctx_former.sv
@@ -24,7 +24,8 @@
   output logic [5:0]             symbol_q,
   output logic [MODELS-1:0][4:0] symbol_context,
   output logic [4:0]             symbol_mixer_context,
-  output logic [7:0]             clamp_count
+  output logic [7:0]             clamp_count,
+  output logic                   clamp_event
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -136,10 +137,12 @@
   end
 
   // Clamp count
+  assign clamp_event = push && out_of_range;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       clamp_count <= '0;
-    end else if (push && out_of_range && clamp_count != 8'hFF) begin
+    end else if (clamp_event && clamp_count != 8'hFF) begin
       clamp_count <= clamp_count + 8'd1;
     end
   end
