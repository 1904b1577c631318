--- a/tb/ctg_tb_pkg.sv
+++ b/tb/ctg_tb_pkg.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] ADDR_MERGE_RADIUS = 12'h018;
   localparam logic [11:0] ADDR_ROWS = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h43544701;
+  localparam logic [31:0] ID_VALUE = 32'h43544702;
 
   // Count registers in address order, STALLS last
   localparam int COUNT_REGISTERS = 7;
@@ -38,6 +38,12 @@
   localparam logic [31:0] RADIUS_LIMIT = 32'(ctg_pkg::RADIUS_MAX);
   localparam logic [31:0] AGREE_LIMIT = 32'(ctg_pkg::AGREE_MAX);
 
+  // Edge record probe of the template sink
+  localparam int PROBE_IDLE = 0;
+  localparam int PROBE_HELD = 1;               // an edge record is offered and held
+  localparam int PROBE_RELEASE = 2;            // tmpl_tready high for the next clock alone
+  localparam int PROBE_TAKEN = 3;              // tmpl_tready low until the probe ends
+
   localparam string COUNT_NAMES [COUNT_REGISTERS] = '{
     "ROWS", "CANDIDATES", "REJECTED", "MERGED", "EDGE", "TEMPLATES", "STALLS"
   };
--- a/tb/ctg_tb_tmpl_sink.sv
+++ b/tb/ctg_tb_tmpl_sink.sv
@@ -28,6 +28,7 @@
   logic [79:0] template_words [0:MAX_TEMPLATES];
   int expected_first [MAX_STRIPS];
   int expected_count [MAX_STRIPS];
+  int expected_edges [MAX_STRIPS];       // records with the edge flag
   bit silent [MAX_STRIPS];               // sends nothing, not even the all-zero record
   bit waits_for_start [MAX_STRIPS];      // ends at the next start beat, set by the caller
   logic [79:0] waiting_words [0:MAX_TEMPLATES];
@@ -43,6 +44,8 @@
   int vary_period = 0;                   // cycles between new random ready_percent values
   bit ready_after_valid = 1'b0;          // tmpl_tready only answers an offered record
   int answer_delay_max = 0;
+  bit probe_edges = 1'b0;                // hold each edge record that ends no strip for a probe
+  int probe_state = PROBE_IDLE;
   bit armed = 1'b0;
 
   // STRIP TRACKING
@@ -51,6 +54,8 @@
   int completed_total = 0;
   int lost_total = 0;
   int records_taken = 0;
+  int strip_ends = 0;                    // records taken with tmpl_tlast high
+  int edge_history [$] = '{0};           // edge records among the first N counted since rst_n
   bit collecting = 1'b0;
   int collect_case = 0;
   int collect_received = 0;
@@ -96,6 +101,7 @@
     for (strip = 0; strip < MAX_STRIPS; strip++) begin
       expected_first[strip] = 0;
       expected_count[strip] = 0;
+      expected_edges[strip] = 0;
       silent[strip] = 1'b0;
       waits_for_start[strip] = 1'b0;
     end
@@ -119,6 +125,7 @@
       end else begin
         if (expected_count[strip] == 0) expected_first[strip] = index;
         expected_count[strip]++;
+        if (template_words[index][RECORD_BITS-1]) expected_edges[strip]++;
       end
       if (silent[strip] && expected_count[strip] > 0) begin
         note_error($sformatf("%s gives strip %0d records although it sends nothing", path, strip));
@@ -168,6 +175,8 @@
     collecting = 1'b0;
     remaining.delete();
     hold_pending = 1'b0;
+    edge_history = '{0};
+    probe_state = PROBE_IDLE;
   endtask
 
   task automatic begin_strip(input int case_index);
@@ -195,6 +204,8 @@
 
   task automatic take(input logic [RECORD_BITS-1:0] record, input logic last);
     records_taken++;
+    if (record != '0) edge_history.push_back(edge_history[$] + int'(record[RECORD_BITS-1]));
+    if (last === 1'b1) strip_ends++;
     if (!collecting) begin
       if (open_strips.size() == 0) begin
         note_error($sformatf("record %016h taken while no strip is open", record));
@@ -283,7 +294,15 @@
 
     #(DRIVE_DELAY);
     if (vary_period > 0 && cycle % longint'(vary_period) == 0) ready_percent = random_range(5, 95);
-    if (stretch_left > 0) begin
+    if (probe_edges && probe_state == PROBE_IDLE && tmpl_tvalid === 1'b1 && tmpl_tdata[RECORD_BITS-1] === 1'b1
+        && tmpl_tlast === 1'b0)
+      probe_state = PROBE_HELD;
+    if (probe_state == PROBE_RELEASE) begin
+      probe_state = PROBE_TAKEN;
+      tmpl_tready = 1'b1;
+    end else if (probe_state != PROBE_IDLE) begin
+      tmpl_tready = 1'b0;
+    end else if (stretch_left > 0) begin
       stretch_left--;
       tmpl_tready = 1'b0;
     end else if (burst_left > 0) begin
--- a/tb/ctg_tb.sv
+++ b/tb/ctg_tb.sv
@@ -135,6 +135,7 @@
   // RUN SETTINGS
   string test_name = "workload";
   string case_name = "workload";
+  string cases_folder = "tests/cases";         // a patched copy has its own cases
   string order = "together";
   int seed = 1;
   int passes = 1;
@@ -148,6 +149,8 @@
   bit no_stall = 1'b0;                         // pix_tready must never stall the stream
   bit busy_sampling = 1'b0;                    // STATUS read after every threshold write
   int late_percent = 0;                        // thresholds written during the last row of a strip
+  int probe_delays = 16;                       // clocks from CTRL.SNAPSHOT to an edge record's release, cycled
+  int probes = 0;
   int schedule [MAX_SCHEDULE];
   int schedule_length = 0;
   int strip_gap [MAX_SCHEDULE];                // idle clocks before a position, -1 waits for a reset
@@ -176,6 +179,7 @@
   int holding_position = -1;
   int reset_epoch = 0;
   int checked_completed = 0;
+  int checked_ends = 0;                        // strip ends whose snapshot is checked or replaced
   int count_checks = 0;                        // count registers compared
   bit finishing = 1'b0;
   bit finished = 1'b0;
@@ -334,7 +338,7 @@
   task automatic load_case();
     string folder;
     bit ok;
-    folder = {"tests/cases/", case_name};
+    folder = {cases_folder, "/", case_name};
     for (int index = 0; index <= MAX_STRIPS; index++) strip_words[index] = 64'd0;
     for (int index = 0; index <= CASE_COUNTS * MAX_STRIPS; index++) count_words[index] = COUNT_UNSET;
     $readmemh({folder, "/strips.hex"}, strip_words);
@@ -359,6 +363,15 @@
     if (!ok) finish_run(1'b1);
     sink.load(folder, strip_count, ok);
     if (!ok) finish_run(1'b1);
+
+    // each strip's EDGE against the edge flags of its records
+    for (int strip = 0; strip < strip_count; strip++) begin
+      if (count_words[CASE_COUNTS * strip + 4] != 32'(sink.expected_edges[strip])) begin
+        note_error($sformatf("%s/counts.hex gives strip %0d an EDGE of %0d, but %0d of its records carry the edge flag",
+                             folder, strip, count_words[CASE_COUNTS * strip + 4], sink.expected_edges[strip]));
+        finish_run(1'b1);
+      end
+    end
     for (int strip = 0; strip < strip_count; strip++) sink.waits_for_start[strip] = source.closing_beat(strip) < 0;
   endtask
 
@@ -383,12 +396,17 @@
   endtask
 
   // template_slack lets TEMPLATES be one short in a strip-end snapshot, which
-  // may be taken just before or just after the last record is counted. STALLS
-  // may exceed the bench's own count by the cycles offered while the block
-  // was still leaving reset.
+  // may be taken just before or just after the last record is counted. EDGE
+  // then lacks that record's flag alone. STALLS may exceed the bench's own
+  // count by the cycles offered while the block was still leaving reset.
   task automatic compare_counts(input string what, input int first, input int last, input bit template_slack,
                                 input bit with_stalls);
     count_checks += last - first + 1;
+    if (first <= 4 && last >= 5) begin
+      check_edge_pairing(what);
+      if (template_slack && count_values[5] + 1 == expected_counts[5] && count_values[5] < sink.edge_history.size())
+        expected_counts[4] = 32'(sink.edge_history[count_values[5]]);
+    end
     for (int index = first; index <= last; index++) begin
       if (index == COUNT_REGISTERS - 1) begin
         if (with_stalls && (count_values[index] < expected_counts[index]
@@ -406,6 +424,20 @@
     end
   endtask
 
+  // EDGE and TEMPLATES move on the same edge, so every snapshot holds the
+  // edge flags of exactly the records that its TEMPLATES counts.
+  task automatic check_edge_pairing(input string what);
+    int templates;
+    if ($isunknown({count_values[4], count_values[5]})) return;
+    templates = int'(count_values[5]);
+    if (count_values[5] >= 32'(sink.edge_history.size()))
+      note_error($sformatf("%s: TEMPLATES is %0d, above the %0d records taken since rst_n", what, count_values[5],
+                           sink.edge_history.size() - 1));
+    else if (count_values[4] != 32'(sink.edge_history[templates]))
+      note_error($sformatf("%s: EDGE is %0d, but %0d of the first %0d records carry the edge flag", what,
+                           count_values[4], sink.edge_history[templates], templates));
+  endtask
+
   task automatic wait_status_clear(input int bit_index, input string what);
     logic [31:0] status;
     int polls;
@@ -427,6 +459,7 @@
     bus.result(read_id, status);
     if (status[1] !== 1'b1) note_error("SNAPSHOT_BUSY is not high right after CTRL.SNAPSHOT");
     wait_status_clear(1, "SNAPSHOT_BUSY");
+    checked_ends = sink.strip_ends;
   endtask
 
   task automatic write_threshold(input int field, input logic [31:0] value, output int id);
@@ -540,6 +573,7 @@
     completed = sink.completed_total;
     epoch = reset_epoch;
     checked_completed = completed;
+    checked_ends = sink.strip_ends;
     bus.acquire();
     bus.wait_cycles(SNAPSHOT_SETTLE);
     read_counts();
@@ -550,8 +584,51 @@
     bus.release_bus();
   endtask
 
+  // Strip-end snapshot check while the next strip streams. Only EDGE and
+  // TEMPLATES count records, and the next strip's records follow this one's.
+  task automatic check_record_counts();
+    int ends;
+    int epoch;
+    ends = sink.strip_ends;
+    epoch = reset_epoch;
+    checked_ends = ends;
+    bus.acquire();
+    bus.wait_cycles(SNAPSHOT_SETTLE);
+    read_counts();
+    if (sink.strip_ends == ends && reset_epoch == epoch && checked_ends == ends) begin
+      sum_expected_counts();
+      compare_counts($sformatf("snapshot after strip end %0d with the next strip open", sink.completed_total), 4, 5,
+                     1'b1, 1'b0);
+    end
+    bus.release_bus();
+  endtask
+
+  // The sink holds an edge record, and a snapshot is requested some clocks
+  // before it is taken alone. Over the cycled delays the snapshot lands before,
+  // on and after the edges where EDGE and TEMPLATES count it.
+  task automatic probe_edge_record();
+    int delay;
+    delay = probes % probe_delays;
+    probes++;
+    bus.acquire();
+    fork
+      begin
+        repeat (delay) @(posedge clk);
+        sink.probe_state = PROBE_RELEASE;
+      end
+    join_none
+    request_snapshot();
+    read_counts();
+    check_edge_pairing($sformatf("snapshot requested %0d clocks before an edge record is released", delay));
+    wait (sink.probe_state == PROBE_TAKEN || sink.probe_state == PROBE_IDLE);
+    sink.probe_state = PROBE_IDLE;
+    bus.release_bus();
+  endtask
+
   task automatic bus_idle_step();
     if (sink.completed_total != checked_completed && sink.last_end_clean && !bus.lock) check_clean_counts();
+    else if (sink.strip_ends != checked_ends && !bus.lock) check_record_counts();
+    else if (sink.probe_state == PROBE_HELD && !bus.lock) probe_edge_record();
     else @(posedge hclk);
   endtask
 
@@ -743,6 +820,7 @@
     // reference snapshot that the clk side will send again
     request_snapshot();
     read_counts();
+    check_edge_pairing("snapshot before hresetn");
     foreach (reference[index]) reference[index] = count_values[index];
     completed = sink.completed_total;
 
@@ -1157,6 +1235,7 @@
         sink.stretch_max = 3000;
         sink.burst_min = 50;
         sink.burst_max = 400;
+        sink.probe_edges = 1'b1;
       end
       "dense": begin
         case_name = "dense";
@@ -1265,6 +1344,7 @@
       end
     endcase
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("passes=%d", passes));
   endtask
 
@@ -1309,8 +1389,8 @@
     rows = 0;
     for (int position = 0; position < schedule_length; position++) rows += source.strip_rows[schedule[position]];
     row_cycles = real'(source.last_accept_cycle - source.first_accept_cycle + 1) / real'(rows);
-    $display("%0d strips checked, %0d lost to resets, %0d records, %0d count reads compared",
-             sink.completed_total, sink.lost_total, sink.records_taken, count_checks);
+    $display("%0d strips checked, %0d lost to resets, %0d records, %0d count reads compared, %0d edge record probes",
+             sink.completed_total, sink.lost_total, sink.records_taken, count_checks, probes);
     $display("%0d stall cycles since the last rst_n, %0.2f clk cycles per row", source.stalls_exact, row_cycles);
     if (print_figure) $display("FIGURE row_cycles %0.2f", row_cycles);
     finish_run(1'b0);
