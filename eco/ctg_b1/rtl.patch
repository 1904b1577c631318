--- a/rtl/ctg_tmpl_tx.sv
+++ b/rtl/ctg_tmpl_tx.sv
@@ -19,6 +19,7 @@
 
   // COUNT EVENTS
   output logic event_template,
+  output logic event_edge,
   output logic event_strip_done
 );
 
@@ -81,9 +82,11 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       event_template <= 1'b0;
+      event_edge <= 1'b0;
       event_strip_done <= 1'b0;
     end else begin
       event_template <= taken && tmpl_tdata[RECORD_SUM_LSB +: SUM_BITS] != '0;
+      event_edge <= taken && tmpl_tdata[RECORD_SUM_LSB +: SUM_BITS] != '0 && tmpl_tdata[RECORD_EDGE_BIT];
       event_strip_done <= taken && tmpl_tlast;
     end
   end
--- a/rtl/ctg_ahb_regs.sv
+++ b/rtl/ctg_ahb_regs.sv
@@ -49,7 +49,7 @@
 );
 
   localparam int THRESHOLD_BITS = SUM_BITS + PURITY_BITS + RADIUS_BITS + AGREE_BITS;
-  localparam logic [31:0] ID_VALUE = 32'h4354_4701;
+  localparam logic [31:0] ID_VALUE = 32'h4354_4702;
   localparam logic [31:0] INTENSITY_LIMIT = 32'((1 << SUM_BITS) - 1);
   localparam logic [31:0] PURITY_LIMIT = 32'((1 << PURITY_BITS) - 1);
   localparam logic [31:0] RADIUS_LIMIT = 32'(RADIUS_MAX);
--- a/rtl/ctg.sv
+++ b/rtl/ctg.sv
@@ -67,7 +67,7 @@
   logic                   event_stall;
   logic [1:0]              event_candidate;
   logic [1:0]              event_reject;
-  logic [1:0]              event_edge;
+  logic                   event_edge;
   logic                   event_merge;
   logic                   event_template;
   logic                   event_strip_done;
@@ -96,7 +96,7 @@
     .event_stall       (event_stall),
     .event_candidate   (event_candidate),
     .event_reject      (event_reject),
-    .event_edge        (event_edge),
+    .event_edge        ({1'b0, event_edge}),
     .event_merge       (event_merge),
     .event_template    (event_template),
     .event_strip_done  (event_strip_done),
@@ -267,7 +267,9 @@
     .progress_column         (progress_column),
     .event_candidate         (event_candidate),
     .event_reject            (event_reject),
-    .event_edge              (event_edge)
+    // verilator lint_off PINCONNECTEMPTY
+    .event_edge              ()
+    // verilator lint_on PINCONNECTEMPTY
   );
 
   // CANDIDATE FIFO
@@ -402,6 +404,7 @@
     .tmpl_tready             (tmpl_tready),
     .tmpl_tlast              (tmpl_tlast),
     .event_template          (event_template),
+    .event_edge              (event_edge),
     .event_strip_done        (event_strip_done)
   );
 
