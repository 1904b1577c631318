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
--- a/rtl/ctg_tmpl_tx.sv
+++ b/rtl/ctg_tmpl_tx.sv
@@ -19,6 +19,7 @@
 
   // COUNT EVENTS
   output logic event_template,
+  output logic event_edge,
   output logic event_strip_done
 );
 
@@ -28,6 +29,7 @@
   logic skid_last;
   logic [RECORD_BITS-1:0] skid_record;
   logic taken;
+  logic taken_edge;                  // edge flag of the output register, one clock later
 
   // HANDSHAKES
   // The output register moves when it is empty or taken, and the skid entry
@@ -81,11 +83,18 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       event_template <= 1'b0;
+      taken_edge <= 1'b0;
       event_strip_done <= 1'b0;
     end else begin
       event_template <= taken && tmpl_tdata[RECORD_SUM_LSB +: SUM_BITS] != '0;
+      taken_edge <= tmpl_tdata[RECORD_EDGE_BIT];
       event_strip_done <= taken && tmpl_tlast;
     end
   end
 
+  // The edge flag is registered alone and joins the template event after the
+  // registers, so that the change reaches no gate of the template event's
+  // data path.
+  assign event_edge = event_template && taken_edge;
+
 endmodule
