`timescale 1ns/1ps

module ctg_tb_tmpl_sink
  import ctg_pkg::*;
  import ctg_tb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [RECORD_BITS-1:0] tmpl_tdata,
  input  logic                   tmpl_tvalid,
  input  logic                   tmpl_tlast,
  output logic                   tmpl_tready,
  input  logic                   strip_started,
  input  logic [15:0]            started_case
);

  localparam int MAX_TEMPLATES = 32768;
  localparam int MAX_STRIPS = 64;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam logic [79:0] TEMPLATE_END = '1;
  localparam logic [RECORD_BITS-1:0] SENDS_NOTHING = '1;   // no record has x = 16383

  int errors = 0;
  int seed = 1;
  logic [63:0] random_state = 64'd1;

  // EXPECTED TEMPLATES
  logic [79:0] template_words [0:MAX_TEMPLATES];
  int expected_first [MAX_STRIPS];
  int expected_count [MAX_STRIPS];
  bit silent [MAX_STRIPS];               // sends nothing, not even the all-zero record
  bit waits_for_start [MAX_STRIPS];      // ends at the next start beat, set by the caller
  logic [79:0] waiting_words [0:MAX_TEMPLATES];
  bit held [logic [79:0]];               // strip and record held until the next start beat

  // READY SHAPE
  int ready_percent = 100;               // chance of tmpl_tready high in a cycle
  int stretch_percent = 0;               // chance per 1000 cycles of a long low stretch
  int stretch_min = 1;
  int stretch_max = 1;
  int burst_min = 1;                     // high cycles after each stretch
  int burst_max = 1;
  int vary_period = 0;                   // cycles between new random ready_percent values
  bit ready_after_valid = 1'b0;          // tmpl_tready only answers an offered record
  int answer_delay_max = 0;
  bit armed = 1'b0;

  // STRIP TRACKING
  int open_strips [$];                   // started, last record not yet taken
  int completed_cases [$];               // completed since the last clk reset
  int completed_total = 0;
  int lost_total = 0;
  int records_taken = 0;
  bit collecting = 1'b0;
  int collect_case = 0;
  int collect_received = 0;
  int collect_expected = 0;
  int unsigned remaining [logic [RECORD_BITS-1:0]];
  bit last_end_clean = 1'b0;             // no later strip had started at the last tlast
  longint cycle = 0;

  // AXI HOLD CHECK
  bit hold_pending = 1'b0;
  logic [RECORD_BITS-1:0] held_data;
  logic held_last;
  int edges_since_reset = 0;             // edges since rst_n was last seen low
  int edges_in_reset = 0;                // edges with rst_n low in a row

  int stretch_left = 0;
  int burst_left = 0;
  int answer_wait = 0;
  int answer_delay = 0;

  function automatic logic [31:0] random32();
    random_state = random_step(random_state);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  task automatic note_error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns templates: %s", $realtime, message);
  endtask

  // LOADING
  task automatic load(input string folder, input int strip_count, output bit ok);
    string path;
    int index;
    int strip;
    ok = 1'b1;
    for (index = 0; index <= MAX_TEMPLATES; index++) template_words[index] = TEMPLATE_END;
    for (strip = 0; strip < MAX_STRIPS; strip++) begin
      expected_first[strip] = 0;
      expected_count[strip] = 0;
      silent[strip] = 1'b0;
      waits_for_start[strip] = 1'b0;
    end
    path = {folder, "/templates.hex"};
    $readmemh(path, template_words);
    index = 0;
    while (index < MAX_TEMPLATES && template_words[index] !== TEMPLATE_END) begin
      strip = int'(template_words[index][79:64]);
      if ($isunknown(template_words[index]) || strip >= strip_count) begin
        note_error($sformatf("%s line for strip %0d is out of range", path, strip));
        ok = 1'b0;
        return;
      end
      if (index > 0 && template_words[index] < template_words[index-1]) begin
        note_error($sformatf("%s is not sorted at entry %0d", path, index));
        ok = 1'b0;
        return;
      end
      if (template_words[index][RECORD_BITS-1:0] == SENDS_NOTHING) begin
        silent[strip] = 1'b1;
      end else begin
        if (expected_count[strip] == 0) expected_first[strip] = index;
        expected_count[strip]++;
      end
      if (silent[strip] && expected_count[strip] > 0) begin
        note_error($sformatf("%s gives strip %0d records although it sends nothing", path, strip));
        ok = 1'b0;
        return;
      end
      index++;
    end
    if (index == MAX_TEMPLATES) begin
      note_error($sformatf("%s has no end marker", path));
      ok = 1'b0;
    end

    // records held until the next start beat
    // A missing file leaves the first word at zero, which no line can be.
    for (index = 0; index <= MAX_TEMPLATES; index++) waiting_words[index] = '0;
    held.delete();
    path = {folder, "/waiting.hex"};
    $readmemh(path, waiting_words);
    for (index = 0; index < MAX_TEMPLATES && waiting_words[index] !== TEMPLATE_END; index++) begin
      strip = int'(waiting_words[index][79:64]);
      if ($isunknown(waiting_words[index]) || waiting_words[index] == '0 || strip >= strip_count
          || !expects(strip, waiting_words[index][RECORD_BITS-1:0])) begin
        note_error($sformatf("%s: line %0d is missing or names no expected record", path, index));
        ok = 1'b0;
        return;
      end
      held[waiting_words[index]] = 1'b1;
    end
    if (index == MAX_TEMPLATES) begin
      note_error($sformatf("%s has no end marker", path));
      ok = 1'b0;
    end
  endtask

  // tmpl_tready low for a number of clocks from the next edge on
  task automatic stall(input int count);
    if (count > stretch_left) stretch_left = count;
    burst_left = 0;
  endtask

  // The block's reset loses every strip whose last record has not been taken
  task automatic discard();
    lost_total += open_strips.size();
    open_strips.delete();
    completed_cases.delete();
    collecting = 1'b0;
    remaining.delete();
    hold_pending = 1'b0;
  endtask

  task automatic begin_strip(input int case_index);
    collecting = 1'b1;
    collect_case = case_index;
    collect_received = 0;
    collect_expected = expected_count[case_index];
    remaining.delete();
    for (int index = 0; index < collect_expected; index++) begin
      logic [RECORD_BITS-1:0] record;
      record = template_words[expected_first[case_index] + index][RECORD_BITS-1:0];
      if (remaining.exists(record)) remaining[record]++;
      else remaining[record] = 1;
    end
  endtask

  function automatic bit expects(input int case_index, input logic [RECORD_BITS-1:0] record);
    if (silent[case_index]) return 1'b0;
    if (expected_count[case_index] == 0) return record == '0;
    for (int index = 0; index < expected_count[case_index]; index++) begin
      if (template_words[expected_first[case_index] + index][RECORD_BITS-1:0] == record) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic take(input logic [RECORD_BITS-1:0] record, input logic last);
    records_taken++;
    if (!collecting) begin
      if (open_strips.size() == 0) begin
        note_error($sformatf("record %016h taken while no strip is open", record));
        return;
      end

      // A strip that sends nothing is complete once a record of a later strip arrives
      while (open_strips.size() > 1 && silent[open_strips[0]] && expects(open_strips[1], record)) begin
        completed_cases.push_back(open_strips.pop_front());
        completed_total++;
        last_end_clean = 1'b0;
      end
      begin_strip(open_strips[0]);
    end
    collect_received++;

    if (silent[collect_case]) begin
      note_error($sformatf("strip %0d must send nothing but sent %016h with tlast %b", collect_case, record, last));
    end else if (collect_expected == 0) begin
      if (record !== '0 || last !== 1'b1)
        note_error($sformatf("strip %0d has no template but sent %016h with tlast %b", collect_case, record, last));
    end else begin
      if (remaining.exists(record) && remaining[record] > 0) remaining[record]--;
      else note_error($sformatf("strip %0d: record %016h is not expected (record %0d of %0d)",
                                collect_case, record, collect_received, collect_expected));
      if (last !== (collect_received == collect_expected))
        note_error($sformatf("strip %0d: tlast %b on record %0d of %0d", collect_case, last, collect_received,
                             collect_expected));
      if (held.exists({16'(collect_case), record}) && open_strips.size() < 2)
        note_error($sformatf("strip %0d: record %016h of its last row came before the next start beat",
                             collect_case, record));
    end

    if (last === 1'b1) begin
      if (collect_received < collect_expected)
        note_error($sformatf("strip %0d ended after %0d of %0d records", collect_case, collect_received,
                             collect_expected));
      foreach (remaining[missing]) begin
        if (remaining[missing] > 0) note_error($sformatf("strip %0d: record %016h never came", collect_case, missing));
      end
      if (waits_for_start[collect_case] && open_strips.size() < 2)
        note_error($sformatf("strip %0d: tlast came before the next start beat", collect_case));
      void'(open_strips.pop_front());
      completed_cases.push_back(collect_case);
      completed_total++;
      last_end_clean = open_strips.size() == 0;
      collecting = 1'b0;
    end
  endtask

  // MONITOR
  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(seed, 37);
    tmpl_tready = 1'b0;
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      edges_since_reset = 0;
      if (edges_in_reset < 1000000) edges_in_reset++;
    end else begin
      edges_in_reset = 0;
      if (edges_since_reset < 1000000) edges_since_reset++;
    end
    if (edges_in_reset >= 4 && tmpl_tvalid !== 1'b0) note_error("tmpl_tvalid is not low in reset");

    if (strip_started === 1'b1) open_strips.push_back(int'(started_case));

    if (armed) begin
      // tvalid may fall on the edge that enters reset, a few edges after the pin
      if (hold_pending && edges_since_reset > 4) begin
        if (tmpl_tvalid !== 1'b1) note_error("tmpl_tvalid fell before the record was taken");
        else if (tmpl_tdata !== held_data || tmpl_tlast !== held_last)
          note_error($sformatf("record changed from %016h/%b to %016h/%b while not taken", held_data, held_last,
                               tmpl_tdata, tmpl_tlast));
      end
      if (edges_since_reset > 5 && $isunknown(tmpl_tvalid)) note_error("tmpl_tvalid is unknown");
      if (tmpl_tvalid === 1'b1 && $isunknown({tmpl_tdata, tmpl_tlast})) note_error("record or tlast is unknown");
      if (tmpl_tvalid === 1'b1 && tmpl_tready === 1'b1) take(tmpl_tdata, tmpl_tlast);
      hold_pending = tmpl_tvalid === 1'b1 && tmpl_tready !== 1'b1;
      held_data = tmpl_tdata;
      held_last = tmpl_tlast;
    end

    #(DRIVE_DELAY);
    if (vary_period > 0 && cycle % longint'(vary_period) == 0) ready_percent = random_range(5, 95);
    if (stretch_left > 0) begin
      stretch_left--;
      tmpl_tready = 1'b0;
    end else if (burst_left > 0) begin
      burst_left--;
      tmpl_tready = 1'b1;
    end else if (stretch_percent > 0 && random_range(1, 1000) <= stretch_percent) begin
      stretch_left = random_range(stretch_min, stretch_max);
      burst_left = random_range(burst_min, burst_max);
      tmpl_tready = 1'b0;
    end else if (ready_after_valid) begin
      // A block that waits for tmpl_tready before it offers a record hangs here
      if (tmpl_tvalid === 1'b1 && tmpl_tready !== 1'b1) answer_wait++;
      else begin
        answer_wait = 0;
        answer_delay = random_range(0, answer_delay_max);
      end
      tmpl_tready = tmpl_tvalid === 1'b1 && tmpl_tready !== 1'b1 && answer_wait > answer_delay;
    end else begin
      tmpl_tready = random_range(1, 100) <= ready_percent;
    end
  end

endmodule
