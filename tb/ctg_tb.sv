`timescale 1ns/1ps

module ctg_tb;
  import ctg_pkg::*;
  import ctg_tb_pkg::*;

  localparam int MAX_STRIPS = 64;
  localparam int MAX_SCHEDULE = 64;
  localparam longint MAX_CYCLES = 600000;
  localparam longint STALL_LIMIT = 40000;      // clk cycles without a beat or a record
  localparam int ERROR_LIMIT = 30;
  localparam int BUSY_TIMEOUT = 2000;          // hclk cycles for THRESH_BUSY or SNAPSHOT_BUSY
  localparam int SNAPSHOT_SETTLE = 80;         // hclk cycles for a strip-end snapshot to arrive
  localparam logic [31:0] COUNT_UNSET = 32'hDEAD_C0DE;

  localparam int RESET_MID = 1;                // rst_n in the middle of a strip, stream goes on
  localparam int RESET_FLUSH = 2;              // rst_n while the block closes a strip, stream waits
  localparam int RESET_STALLED = 3;            // the same with tmpl_tready held low
  localparam int RESET_ROW_END = 4;            // rst_n just after a row's last beat, stream goes on
  localparam int RESET_AFTER_BEAT = 5;         // rst_n some clocks after a given beat of the strip
  localparam int BUS_RESET_WRITE_FIRST = 1;
  localparam int BUS_RESET_READ_FIRST = 2;

  // CLOCKS AND RESETS
  real period_ns = 10.0;
  real hclk_period_ns = 20.0;
  real hclk_phase_ns = 3.7;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  // PORTS OF THE BLOCK
  logic [BEAT_BITS-1:0] pix_tdata;
  logic pix_tvalid;
  logic pix_tready;
  logic [1:0] pix_tuser;
  logic pix_tlast;
  logic [RECORD_BITS-1:0] tmpl_tdata;
  logic tmpl_tvalid;
  logic tmpl_tready;
  logic tmpl_tlast;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic hmastlock;
  logic hready;
  logic [31:0] hwdata;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;
  logic strip_started;
  logic [15:0] started_case;

  ctg dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .tmpl_tdata(tmpl_tdata),
    .tmpl_tvalid(tmpl_tvalid),
    .tmpl_tready(tmpl_tready),
    .tmpl_tlast(tmpl_tlast),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  ctg_tb_pix_source source (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tuser(pix_tuser),
    .pix_tlast(pix_tlast),
    .pix_tready(pix_tready),
    .strip_started(strip_started),
    .started_case(started_case)
  );

  ctg_tb_tmpl_sink sink (
    .clk(clk),
    .rst_n(rst_n),
    .tmpl_tdata(tmpl_tdata),
    .tmpl_tvalid(tmpl_tvalid),
    .tmpl_tlast(tmpl_tlast),
    .tmpl_tready(tmpl_tready),
    .strip_started(strip_started),
    .started_case(started_case)
  );

  ctg_tb_ahb_master bus (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_name = "workload";
  string order = "together";
  int seed = 1;
  int passes = 1;
  int repeat_from = 0;                         // first case strip of every pass after the first
  int stressed_pass = -1;                      // gaps and back-pressure from this pass on
  int stress_from = MAX_SCHEDULE;
  bit junk_thresholds = 1'b0;
  bit varied_bus = 1'b0;
  bit protocol_run = 1'b0;
  bit print_figure = 1'b0;
  bit no_stall = 1'b0;                         // pix_tready must never stall the stream
  bit busy_sampling = 1'b0;                    // STATUS read after every threshold write
  int late_percent = 0;                        // thresholds written during the last row of a strip
  int schedule [MAX_SCHEDULE];
  int schedule_length = 0;
  int strip_gap [MAX_SCHEDULE];                // idle clocks before a position, -1 waits for a reset
  int core_reset_kind [MAX_SCHEDULE];
  int reset_beat [MAX_SCHEDULE];               // RESET_AFTER_BEAT: beats of the strip accepted first
  int reset_wait [MAX_SCHEDULE];               // then up to this many clocks
  int strip_reset_beat [MAX_STRIPS];           // the same for a case strip in the stressed passes, -1 for none
  int strip_reset_wait [MAX_STRIPS];
  int bus_reset_kind [MAX_SCHEDULE];           // applied before the position's thresholds are written
  logic [63:0] random_state = 64'd1;

  // CASE DATA
  logic [63:0] strip_words [0:MAX_STRIPS];
  logic [31:0] count_words [0:CASE_COUNTS*MAX_STRIPS];
  int strip_count = 0;
  thresholds_t strip_thresholds [MAX_STRIPS];

  // SHARED STATE
  int errors = 0;
  thresholds_t written;                        // what the hclk registers hold
  int thresholds_ready = 0;                    // positions whose thresholds are in force
  bit pixels_done = 1'b0;
  bit bus_done = 1'b0;
  bit resets_done = 1'b0;
  bit stray_done = 1'b1;
  int holding_position = -1;
  int reset_epoch = 0;
  int checked_completed = 0;
  int count_checks = 0;                        // count registers compared
  bit finishing = 1'b0;
  bit finished = 1'b0;
  int busy_reads [$];                          // STATUS reads that must show THRESH_BUSY
  logic [31:0] count_values [COUNT_REGISTERS];
  logic [31:0] expected_counts [COUNT_REGISTERS];
  longint progress_cycle = 0;
  longint last_accepted = 0;
  int last_records = 0;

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
    if (errors <= 20) $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + source.errors + sink.errors + bus.errors;
  endfunction

  // THRESHOLD FIELDS
  function automatic logic [11:0] field_address(input int field);
    return ADDR_INTENSITY_MIN + 12'(4 * field);
  endfunction

  function automatic logic [31:0] field_limit(input int field);
    case (field)
      0: return INTENSITY_LIMIT;
      1: return PURITY_LIMIT;
      2: return RADIUS_LIMIT;
      default: return AGREE_LIMIT;
    endcase
  endfunction

  function automatic logic [31:0] field_value(input thresholds_t set, input int field);
    case (field)
      0: return 32'(set.intensity_min);
      1: return 32'(set.purity_min);
      2: return 32'(set.merge_radius);
      default: return 32'(set.agree_min);
    endcase
  endfunction

  function automatic thresholds_t with_field(input thresholds_t set, input int field, input logic [31:0] value);
    thresholds_t result;
    logic [31:0] stored;
    result = set;
    stored = saturate(value, field_limit(field));
    case (field)
      0: result.intensity_min = stored[14:0];
      1: result.purity_min = stored[6:0];
      2: result.merge_radius = stored[5:0];
      default: result.agree_min = stored[2:0];
    endcase
    return result;
  endfunction

  function automatic string set_text(input thresholds_t set);
    return $sformatf("%0d/%0d/%0d/%0d", set.intensity_min, set.purity_min, set.merge_radius, set.agree_min);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      cycle++;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // hclk runs up to 0.2% slower than 20 ns, so its phase against clk sweeps
  // through a whole clk period within 800 hclk cycles.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    hclk_phase_ns = 1.3 + 0.37 * (seed % 23);
    hclk_period_ns = 20.0 + 0.013 * (1 + seed % 3);
    #(hclk_phase_ns);
    forever begin
      hclk = 1'b1;
      #(hclk_period_ns / 2.0) hclk = 1'b0;
      #(hclk_period_ns / 2.0);
    end
  end

  // OUTPUT EDGE CHECKS
  realtime clk_rise_time = -1.0;

  always @(posedge clk) clk_rise_time = $realtime;

  always @(pix_tready) begin
    if ($realtime > 0.0 && $realtime != clk_rise_time) note_error("pix_tready changed between clk rising edges");
  end

  always @(tmpl_tvalid) begin
    if ($realtime > 0.0 && $realtime != clk_rise_time) note_error("tmpl_tvalid changed between clk rising edges");
  end

  always @(tmpl_tlast) begin
    if ($realtime > 0.0 && $realtime != clk_rise_time) note_error("tmpl_tlast changed between clk rising edges");
  end

  // TEMPLATE STALLS THAT A CASE ASKS FOR
  always @(posedge clk) begin
    if (source.stall_request > 0) begin
      sink.stall(source.stall_request);
      source.stall_request = 0;
    end
  end

  // WATCHDOGS
  always @(posedge clk) begin
    if (source.accepted != last_accepted || sink.records_taken != last_records || finishing) progress_cycle = cycle;
    last_accepted = source.accepted;
    last_records = sink.records_taken;
    if (cycle - progress_cycle > STALL_LIMIT) begin
      note_error($sformatf("no beat accepted and no record taken for %0d clk cycles", STALL_LIMIT));
      report_open_state();
      finish_run(1'b1);
    end
    if (cycle > MAX_CYCLES) begin
      note_error($sformatf("run exceeded %0d clk cycles", MAX_CYCLES));
      report_open_state();
      finish_run(1'b1);
    end
    if (total_errors() > ERROR_LIMIT) finish_run(1'b1);
  end

  task automatic report_open_state();
    $display("state: %0d strips started, %0d completed, %0d lost, %0d records, thresholds ready for %0d, registers %s",
             source.starts_accepted, sink.completed_total, sink.lost_total, sink.records_taken, thresholds_ready,
             set_text(written));
  endtask

  // The caller stops here, so nothing it would print follows the verdict
  task automatic finish_run(input bit failed);
    if (!finished) begin
      finished = 1'b1;
      if (failed || total_errors() > 0) $display("BENCH FAIL: %0d errors in %s", total_errors(), test_name);
      else $display("BENCH PASS");
      $finish;
    end
    forever @(posedge clk);
  endtask

  // CASE LOADING
  task automatic load_case();
    string folder;
    bit ok;
    folder = {"tests/cases/", case_name};
    for (int index = 0; index <= MAX_STRIPS; index++) strip_words[index] = 64'd0;
    for (int index = 0; index <= CASE_COUNTS * MAX_STRIPS; index++) count_words[index] = COUNT_UNSET;
    $readmemh({folder, "/strips.hex"}, strip_words);
    $readmemh({folder, "/counts.hex"}, count_words);
    strip_count = 0;
    while (strip_count < MAX_STRIPS && strip_words[strip_count] !== 64'd0) begin
      strip_thresholds[strip_count].intensity_min = strip_words[strip_count][46:32];
      strip_thresholds[strip_count].purity_min = strip_words[strip_count][30:24];
      strip_thresholds[strip_count].merge_radius = strip_words[strip_count][21:16];
      strip_thresholds[strip_count].agree_min = strip_words[strip_count][10:8];
      strip_count++;
    end
    if (strip_count == 0) begin
      note_error($sformatf("no strips in %s/strips.hex", folder));
      finish_run(1'b1);
    end
    if (count_words[CASE_COUNTS * strip_count - 1] === COUNT_UNSET) begin
      note_error($sformatf("%s/counts.hex is shorter than its strip list", folder));
      finish_run(1'b1);
    end
    source.load(folder, ok);
    if (!ok) finish_run(1'b1);
    sink.load(folder, strip_count, ok);
    if (!ok) finish_run(1'b1);
    for (int strip = 0; strip < strip_count; strip++) sink.waits_for_start[strip] = source.closing_beat(strip) < 0;
  endtask

  // BUS HELPERS
  task automatic read_counts();
    int id [COUNT_REGISTERS];
    for (int index = 0; index < COUNT_REGISTERS; index++) begin
      bus.push(bus.word_cycle(ADDR_ROWS + 12'(4 * index), 1'b0, 32'd0), id[index]);
    end
    for (int index = 0; index < COUNT_REGISTERS; index++) bus.result(id[index], count_values[index]);
  endtask

  // Expected counts for the strips completed since the last clk reset
  task automatic sum_expected_counts();
    for (int index = 0; index < COUNT_REGISTERS; index++) expected_counts[index] = 32'd0;
    foreach (sink.completed_cases[position]) begin
      for (int index = 0; index < CASE_COUNTS; index++) begin
        expected_counts[index] += count_words[CASE_COUNTS * sink.completed_cases[position] + index];
      end
    end
    expected_counts[COUNT_REGISTERS-1] = 32'(source.stalls_exact);
  endtask

  // template_slack lets TEMPLATES be one short in a strip-end snapshot, which
  // may be taken just before or just after the last record is counted. STALLS
  // may exceed the bench's own count by the cycles offered while the block
  // was still leaving reset.
  task automatic compare_counts(input string what, input int first, input int last, input bit template_slack,
                                input bit with_stalls);
    count_checks += last - first + 1;
    for (int index = first; index <= last; index++) begin
      if (index == COUNT_REGISTERS - 1) begin
        if (with_stalls && (count_values[index] < expected_counts[index]
            || 64'(count_values[index]) > 64'(expected_counts[index]) + 64'(source.stalls_window)))
          note_error($sformatf("%s: STALLS is %0d, expected %0d to %0d", what, count_values[index],
                               expected_counts[index], 64'(expected_counts[index]) + 64'(source.stalls_window)));
      end else if (index == 5 && template_slack) begin
        if (count_values[index] != expected_counts[index] && count_values[index] + 1 != expected_counts[index])
          note_error($sformatf("%s: TEMPLATES is %0d, expected %0d", what, count_values[index],
                               expected_counts[index]));
      end else if (count_values[index] !== expected_counts[index]) begin
        note_error($sformatf("%s: %s is %0d, expected %0d", what, COUNT_NAMES[index], count_values[index],
                             expected_counts[index]));
      end
    end
  endtask

  task automatic wait_status_clear(input int bit_index, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      bus.read(ADDR_STATUS, status);
      polls++;
    end while (status[bit_index] !== 1'b0 && polls < BUSY_TIMEOUT / 2);
    if (status[bit_index] !== 1'b0) note_error($sformatf("%s stays high", what));
  endtask

  // Write CTRL.SNAPSHOT and wait for the snapshot to arrive
  task automatic request_snapshot();
    int write_id;
    int read_id;
    logic [31:0] status;
    bus.push(bus.word_cycle(ADDR_CTRL, 1'b1, 32'd1), write_id);
    bus.push(bus.word_cycle(ADDR_STATUS, 1'b0, 32'd0), read_id);
    bus.result(read_id, status);
    if (status[1] !== 1'b1) note_error("SNAPSHOT_BUSY is not high right after CTRL.SNAPSHOT");
    wait_status_clear(1, "SNAPSHOT_BUSY");
  endtask

  task automatic write_threshold(input int field, input logic [31:0] value, output int id);
    int read_id;
    bus.push(bus.word_cycle(field_address(field), 1'b1, value), id);
    written = with_field(written, field, value);
    if (busy_sampling) begin
      bus.push(bus.word_cycle(ADDR_STATUS, 1'b0, 32'd0), read_id);
      busy_reads.push_back(read_id);
    end
  endtask

  // A set of threshold writes, in one of several transfer patterns when the
  // run asks for varied bus traffic
  task automatic write_thresholds(input thresholds_t want, input bit all_fields, output int last_id);
    int style;
    int id;
    bus_cycle_t c;
    last_id = -1;
    style = varied_bus ? random_range(0, 3) : 0;
    if (style == 1) begin
      // INCR4 burst over the four registers, with a BUSY cycle inside
      for (int field = 0; field < 4; field++) begin
        if (field == 2 && random_range(0, 1) == 1) begin
          c = bus.word_cycle(field_address(field), 1'b1, 32'd0);
          c.trans = HTRANS_BUSY;
          c.burst = HBURST_INCR4;
          c.wdata = random32();
          bus.push(c, id);
        end
        c = bus.word_cycle(field_address(field), 1'b1, field_value(want, field));
        c.trans = field == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
        c.burst = HBURST_INCR4;
        bus.push(c, id);
        written = with_field(written, field, field_value(want, field));
        last_id = id;
      end
      return;
    end
    for (int field = 0; field < 4; field++) begin
      if (!all_fields && field_value(want, field) == field_value(written, field)) continue;
      if (style == 2) begin
        // another slave stalls the bus while this address phase waits
        c = bus.word_cycle(field_address(field), 1'b1, random32());
        c.sel = 1'b0;
        c.trans = HTRANS_IDLE;
        bus.push(c, id);
        repeat (random_range(1, 3)) begin
          c = bus.word_cycle(field_address(field), 1'b1, random32());
          c.ready = 1'b0;
          bus.push(c, id);
        end
      end
      if (style == 3) begin
        c = bus.word_cycle(field_address(field), 1'b1, random32());
        c.trans = HTRANS_IDLE;
        bus.push(c, id);
      end
      write_threshold(field, field_value(want, field), id);
      last_id = id;
    end
  endtask

  // Program a position's thresholds and wait until they are in force
  task automatic program_position(input int position);
    thresholds_t want;
    thresholds_t junk;
    int id;
    int status_id;
    logic [31:0] status;
    want = strip_thresholds[schedule[position]];
    bus.acquire();
    if (junk_thresholds) begin
      junk.intensity_min = 15'(random32());
      junk.purity_min = 7'(random32());
      junk.merge_radius = 6'(random_range(0, 32));
      junk.agree_min = 3'(random_range(0, 5));
      write_thresholds(junk, 1'b1, id);
      if (random_range(0, 1) == 1) bus.wait_cycles(random_range(1, 8));
      write_thresholds(want, 1'b1, id);
    end else begin
      write_thresholds(want, 1'b0, id);
    end
    if (id >= 0) begin
      bus.push(bus.word_cycle(ADDR_STATUS, 1'b0, 32'd0), status_id);
      bus.result(status_id, status);
      if (status[0] !== 1'b1) note_error("THRESH_BUSY is not high right after a threshold write");
    end
    while (busy_reads.size() > 0) begin
      bus.result(busy_reads.pop_front(), status);
      if (status[0] !== 1'b1) note_error("THRESH_BUSY is low in the transfer after a threshold write");
    end
    wait_status_clear(0, "THRESH_BUSY");

    // with no write since, THRESH_BUSY stays low
    if (busy_sampling) begin
      repeat (3) begin
        bus.read(ADDR_STATUS, status);
        if (status[0] !== 1'b0) note_error("THRESH_BUSY rose again with no threshold write");
      end
    end
    if (written !== want) note_error($sformatf("threshold model %s differs from %s", set_text(written), set_text(want)));
    bus.release_bus();
    thresholds_ready = position + 1;
  endtask

  // Strip-end snapshot check while no later strip has started
  task automatic check_clean_counts();
    int completed;
    int epoch;
    completed = sink.completed_total;
    epoch = reset_epoch;
    checked_completed = completed;
    bus.acquire();
    bus.wait_cycles(SNAPSHOT_SETTLE);
    read_counts();
    if (sink.completed_total == completed && reset_epoch == epoch) begin
      sum_expected_counts();
      compare_counts($sformatf("snapshot after strip end %0d", completed), 0, CASE_COUNTS - 1, 1'b1, 1'b0);
    end
    bus.release_bus();
  endtask

  task automatic bus_idle_step();
    if (sink.completed_total != checked_completed && sink.last_end_clean && !bus.lock) check_clean_counts();
    else @(posedge hclk);
  endtask

  function automatic bit all_done();
    return pixels_done && sink.open_strips.size() == 0 && !sink.collecting;
  endfunction

  // PIXEL SCHEDULE
  task automatic pixel_thread();
    @(posedge clk);
    while (!stray_done) @(posedge clk);
    for (int position = 0; position < schedule_length; position++) begin
      if (position > 0 && strip_gap[position] > 0) source.idle(strip_gap[position]);
      if (position > 0 && strip_gap[position] < 0) begin
        source.hold = 1'b1;
        holding_position = position;
        source.wait_hold();
        holding_position = -1;
      end
      while (thresholds_ready <= position || source.hold) source.idle(1);
      if (position == stress_from) stress_streams();
      source.send_strip(schedule[position]);
    end
    source.idle(1);
    pixels_done = 1'b1;
  endtask

  // Random pix_tvalid gaps, long gaps at row starts, and random and long tmpl_tready stalls
  task automatic stress_streams();
    $display("gaps and back-pressure from position %0d on", stress_from);
    source.valid_percent = 80;
    source.gap_max = 6;
    source.row_gap_percent = 10;
    source.row_gap_max = 200;
    sink.ready_percent = 60;
    sink.vary_period = 300;
    sink.stretch_percent = 2;
    sink.stretch_min = 200;
    sink.stretch_max = 2000;
    sink.burst_min = 50;
    sink.burst_max = 300;
  endtask

  // THRESHOLD AND BUS-RESET SCHEDULE
  task automatic bus_thread();
    int last_row;
    for (int position = 0; position < schedule_length; position++) begin
      while (source.starts_accepted < position) bus_idle_step();

      // the next set may be written while the strip before it sends its last row
      if (position > 0 && random_range(1, 100) <= late_percent) begin
        last_row = (source.strip_rows[schedule[position-1]] - 1) * GROUPS_PER_ROW;
        while (source.starts_accepted == position && source.beats_into_strip < last_row) bus_idle_step();
      end
      if (bus_reset_kind[position] != 0) bus_reset(position, bus_reset_kind[position]);
      if (thresholds_ready <= position) program_position(position);
    end
    while (!all_done()) bus_idle_step();
    bus_done = 1'b1;
  endtask

  // CLK-DOMAIN RESET
  task automatic core_reset(input int kind, input bit bus_held = 1'b0);
    logic [31:0] value;
    int low_edges;
    int id;
    string lost;
    if (!bus_held) bus.acquire();
    @(posedge clk);
    #(period_ns * random_range(1, 99) / 100.0);
    rst_n = 1'b0;
    if (kind == RESET_MID) $display("rst_n asserted at %0t ns in the middle of a strip", $realtime);
    else if (kind == RESET_AFTER_BEAT)
      $display("rst_n asserted at %0t ns, %0d beats into strip %0d of the case", $realtime, source.beats_into_strip,
               schedule[source.starts_accepted - 1]);
    else if (kind == RESET_ROW_END) $display("rst_n asserted at %0t ns just after a row", $realtime);
    else if (kind == RESET_FLUSH) $display("rst_n asserted at %0t ns while a strip is closed", $realtime);
    else $display("rst_n asserted at %0t ns while a closed strip waits on tmpl_tready", $realtime);
    repeat (4) @(posedge clk);
    lost = "";
    foreach (sink.open_strips[index]) lost = {lost, $sformatf(" %0d", sink.open_strips[index])};
    $display("rst_n loses the open strips of the case:%s", lost == "" ? " none" : lost);
    sink.discard();
    source.clear_stalls();
    reset_epoch++;

    // the hclk side keeps its registers
    for (int field = 0; field < 4; field++)
      bus.expect_read(field_address(field), field_value(written, field), "threshold during rst_n");
    low_edges = random_range(2, 20);
    repeat (low_edges) @(posedge clk);
    #(period_ns * random_range(1, 99) / 100.0);
    rst_n = 1'b1;
    if (kind == RESET_FLUSH || kind == RESET_STALLED) source.hold = 1'b0;

    // first hclk cycle after the release
    @(posedge hclk);
    if (kind == RESET_MID || kind == RESET_ROW_END || kind == RESET_AFTER_BEAT) begin
      request_snapshot();
      read_counts();
      for (int index = 0; index < CASE_COUNTS; index++) expected_counts[index] = 32'd0;
      compare_counts("counts requested right after rst_n", 0, CASE_COUNTS - 1, 1'b0, 1'b0);
    end else begin
      bus.push(bus.word_cycle(ADDR_INTENSITY_MIN, 1'b0, 32'd0), id);
      bus.result(id, value);
      if (value !== field_value(written, 0)) note_error($sformatf("INTENSITY_MIN read %0d right after rst_n", value));
      for (int polls = 0; polls < 100; polls++) begin
        read_counts();
        if (count_values[0] == 0 && count_values[1] == 0 && count_values[2] == 0 && count_values[3] == 0
            && count_values[4] == 0 && count_values[5] == 0) break;
      end
      for (int index = 0; index < CASE_COUNTS; index++) expected_counts[index] = 32'd0;
      compare_counts("cleared snapshot after rst_n", 0, CASE_COUNTS - 1, 1'b0, 1'b0);
    end
    bus.release_bus();
  endtask

  task automatic reset_thread();
    int remaining;
    int target;
    for (int position = 0; position < schedule_length; position++) begin
      if (core_reset_kind[position] == RESET_MID || core_reset_kind[position] == RESET_ROW_END) begin
        while (source.starts_accepted <= position) @(posedge clk);
        // the next strip's thresholds are written before the reset
        while ((sink.completed_total + sink.lost_total < position
                || thresholds_ready < (position + 2 < schedule_length ? position + 2 : schedule_length))
               && source.starts_accepted == position + 1)
          @(posedge clk);
        remaining = source.strip_rows[schedule[position]] * GROUPS_PER_ROW - source.beats_into_strip;
        target = source.beats_into_strip + random_range(1, remaining > 80 ? remaining - 64 : 1);

        // merge-split closes a row some 20 beats into the row after next
        if (core_reset_kind[position] == RESET_ROW_END)
          target = GROUPS_PER_ROW * random_range(2, source.strip_rows[schedule[position]] - 1) + random_range(18, 23);
        while (source.beats_into_strip < target && source.starts_accepted == position + 1) @(posedge clk);
        core_reset(core_reset_kind[position]);
      end
      // The bus is taken before the beat, so that the reset cannot wait on a bus sequence.
      if (core_reset_kind[position] == RESET_AFTER_BEAT) begin
        while (source.starts_accepted <= position) @(posedge clk);
        while (thresholds_ready < (position + 2 < schedule_length ? position + 2 : schedule_length)
               && source.starts_accepted == position + 1)
          @(posedge clk);
        bus.acquire();
        while (source.beats_into_strip < reset_beat[position] && source.starts_accepted == position + 1)
          @(posedge clk);
        target = random_range(0, reset_wait[position]);
        for (int waited = 0; waited < target && source.starts_accepted == position + 1; waited++) @(posedge clk);
        if (source.starts_accepted != position + 1 || source.beats_into_strip < reset_beat[position])
          note_error($sformatf("rst_n planned after beat %0d of position %0d came at beat %0d of position %0d",
                               reset_beat[position], position, source.beats_into_strip, source.starts_accepted - 1));
        core_reset(RESET_AFTER_BEAT, 1'b1);
      end
      if (core_reset_kind[position] == RESET_FLUSH || core_reset_kind[position] == RESET_STALLED) begin
        while (holding_position != position + 1) @(posedge clk);
        if (core_reset_kind[position] == RESET_STALLED) begin
          sink.stretch_left = 1200;
          sink.burst_left = 0;
          target = random_range(300, 1100);
        end else begin
          target = random_range(0, 400);
        end
        for (int waited = 0; waited < target; waited++) begin
          if (sink.completed_total + sink.lost_total > position) break;
          @(posedge clk);
        end
        core_reset(core_reset_kind[position]);
      end
    end
    resets_done = 1'b1;
  endtask

  // HCLK-DOMAIN RESET
  task automatic bus_reset(input int position, input int kind);
    logic [31:0] reference [COUNT_REGISTERS];
    logic [31:0] value;
    thresholds_t want;
    int completed;
    int write_field;
    logic [31:0] write_value;
    int write_id;
    int read_id;
    bit arrived;

    want = strip_thresholds[schedule[position]];
    bus.acquire();
    bus.wait_cycles(random_range(0, 200));

    // reference snapshot that the clk side will send again
    request_snapshot();
    read_counts();
    foreach (reference[index]) reference[index] = count_values[index];
    completed = sink.completed_total;

    #(hclk_period_ns * random_range(1, 99) / 100.0);
    hresetn = 1'b0;
    $display("hresetn asserted at %0t ns", $realtime);
    repeat (random_range(2, 8)) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    written = DEFAULT_THRESHOLDS;

    // first hclk cycle after the release
    if (kind == BUS_RESET_WRITE_FIRST) begin
      write_field = 3;
      write_value = 32'd6;
      for (int field = 3; field >= 0; field--) begin
        if (field_value(want, field) != field_value(DEFAULT_THRESHOLDS, field)) begin
          write_field = field;
          write_value = field_value(want, field);
        end
      end
      bus.push(bus.word_cycle(field_address(write_field), 1'b1, write_value), write_id);
      bus.push(bus.word_cycle(field_address(write_field), 1'b0, 32'd0), read_id);
      written = with_field(written, write_field, write_value);
      bus.result(read_id, value);
      if (value !== field_value(written, write_field))
        note_error($sformatf("write in the first cycle after hresetn: read 0x%08h, expected 0x%08h", value,
                             field_value(written, write_field)));
    end else begin
      bus.push(bus.word_cycle(ADDR_PURITY_MIN, 1'b0, 32'd0), read_id);
      bus.result(read_id, value);
      if (value !== field_value(DEFAULT_THRESHOLDS, 1))
        note_error($sformatf("read in the first cycle after hresetn gave PURITY_MIN 0x%08h", value));
    end

    // register file back at its defaults
    bus.expect_read(ADDR_ID, ID_VALUE, "ID after hresetn");
    bus.expect_read(ADDR_CTRL, 32'd0, "CTRL after hresetn");
    bus.read(ADDR_STATUS, value);
    if (value[31:1] !== 31'd0) note_error($sformatf("STATUS read 0x%08h after hresetn", value));
    for (int field = 0; field < 4; field++)
      bus.expect_read(field_address(field), field_value(written, field), "threshold after hresetn");

    // counts read 0 until the clk side has sent its snapshot again
    arrived = 1'b0;
    for (int polls = 0; polls < 100 && !arrived && sink.completed_total == completed; polls++) begin
      read_counts();
      if (sink.completed_total != completed) break;
      arrived = 1'b1;
      for (int index = 0; index < COUNT_REGISTERS; index++) begin
        if (count_values[index] != reference[index]) arrived = 1'b0;
        if (count_values[index] != 0 && count_values[index] != reference[index])
          note_error($sformatf("%s read %0d after hresetn, neither 0 nor the snapshot %0d", COUNT_NAMES[index],
                               count_values[index], reference[index]));
      end
    end
    if (!arrived && sink.completed_total == completed) note_error("the snapshot was not sent again after hresetn");

    // the default set needs time to reach the clk side when nothing is rewritten
    bus.wait_cycles(100);
    bus.release_bus();
  endtask

  // POWER-UP
  task automatic power_up();
    logic [31:0] value;
    int id;
    rst_n = 1'b0;
    hresetn = 1'b0;
    written = DEFAULT_THRESHOLDS;
    fork
      begin
        repeat (5) @(posedge clk);
        source.armed = 1'b1;
        sink.armed = 1'b1;
      end
    join_none

    if (order == "core_first") begin
      // the clk side runs long before the register file leaves reset, so no set can arrive
      source.forbid_ready = 1'b1;
      repeat (8) @(posedge clk);
      #(period_ns * random_range(1, 99) / 100.0);
      rst_n = 1'b1;
      repeat (12) @(posedge clk);
      stray_done = 1'b0;
      fork
        begin
          source.send_stray(1'b1);
          stray_done = 1'b1;
        end
      join_none
      repeat (400) @(posedge clk);
      @(posedge hclk);
      source.forbid_ready = 1'b0;
      #1.0;
      hresetn = 1'b1;
      bus.acquire();
      write_thresholds(strip_thresholds[schedule[0]], 1'b1, id);
      bus.wait_retired(id);
      bus.expect_read(ADDR_ID, ID_VALUE, "ID after power-up");
      wait_status_clear(0, "THRESH_BUSY");
      bus.release_bus();
      thresholds_ready = 1;
    end else if (order == "bus_first") begin
      // the register file is programmed while the clk side is still in reset
      source.forbid_ready = 1'b1;
      repeat (3) @(posedge hclk);
      #1.0;
      hresetn = 1'b1;
      bus.acquire();
      bus.push(bus.word_cycle(ADDR_ID, 1'b0, 32'd0), id);
      bus.result(id, value);
      if (value !== ID_VALUE) note_error($sformatf("ID read 0x%08h in the first cycle after hresetn", value));
      for (int field = 0; field < 4; field++)
        bus.expect_read(field_address(field), field_value(DEFAULT_THRESHOLDS, field), "threshold default");
      stray_done = 1'b0;
      fork
        begin
          @(posedge clk);
          source.send_stray(1'b1);
          stray_done = 1'b1;
        end
      join_none
      write_thresholds(strip_thresholds[schedule[0]], 1'b1, id);
      bus.wait_retired(id);
      for (int polls = 0; polls < 20; polls++) begin
        bus.read(ADDR_STATUS, value);
        if (value[0] !== 1'b1) note_error("THRESH_BUSY is low while the clk side is in reset");
        bus.wait_cycles(8);
      end
      read_counts();
      for (int index = 0; index < COUNT_REGISTERS; index++) expected_counts[index] = 32'd0;
      compare_counts("counts while the clk side is in reset", 0, COUNT_REGISTERS - 1, 1'b0, 1'b0);
      @(posedge clk);
      #(period_ns * random_range(1, 99) / 100.0);
      rst_n = 1'b1;

      // the clk side leaves reset two to three edges after the pin, and a set can only
      // arrive after that
      repeat (3) @(posedge clk);
      source.forbid_ready = 1'b0;

      // The first strip follows at once: pix_tready alone must hold its start beat until
      // the set written during the reset has arrived.
      fork
        begin
          wait_status_clear(0, "THRESH_BUSY");
          bus.release_bus();
        end
      join_none
      thresholds_ready = 1;
    end else begin
      repeat (3) @(posedge hclk);
      #1.0;
      hresetn = 1'b1;
      repeat (6) @(posedge clk);
      #(period_ns * random_range(1, 99) / 100.0);
      rst_n = 1'b1;
      repeat (8) @(posedge clk);
    end
  endtask

  // AHB-LITE PROTOCOL CORNERS
  task automatic push_cycle(input logic sel, input logic ready, input logic [1:0] trans, input logic [11:0] addr,
                            input logic write, input logic [2:0] size, input logic [31:0] wdata, output int id);
    bus_cycle_t c;
    c = bus.word_cycle(addr, write, wdata);
    c.sel = sel;
    c.ready = ready;
    c.trans = trans;
    c.size = size;
    c.wdata = wdata;
    bus.push(c, id);
  endtask

  task automatic protocol_checks();
    logic [31:0] value;
    logic [31:0] known;
    logic [31:0] values [4];
    int id;
    int ids [4];
    logic [11:0] unmapped [9];
    logic [31:0] limits [4];
    unmapped = '{12'h00C, 12'h03C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};

    bus.acquire();

    // identity, reset values, narrow and unaligned reads
    bus.expect_read(ADDR_ID, ID_VALUE, "ID");
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_ID + 12'd1, 1'b0, HSIZE_BYTE, 32'd0, ids[0]);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_ID + 12'd2, 1'b0, HSIZE_HALF, 32'd0, ids[1]);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_ID + 12'd3, 1'b0, HSIZE_WORD, 32'd0, ids[2]);
    for (int index = 0; index < 3; index++) begin
      bus.result(ids[index], value);
      if (value !== ID_VALUE) note_error($sformatf("narrow or unaligned ID read %0d gave 0x%08h", index, value));
    end
    bus.expect_read(ADDR_CTRL, 32'd0, "CTRL reset value");
    wait_status_clear(0, "THRESH_BUSY after power-up");
    bus.expect_read(ADDR_STATUS, 32'd0, "STATUS reset value");
    for (int field = 0; field < 4; field++)
      bus.expect_read(field_address(field), field_value(DEFAULT_THRESHOLDS, field), "threshold reset value");
    read_counts();
    for (int index = 0; index < COUNT_REGISTERS; index++) expected_counts[index] = 32'd0;
    compare_counts("counts after power-up", 0, COUNT_REGISTERS - 1, 1'b0, 1'b0);

    // read after write in the next transfer, with saturation
    limits = '{INTENSITY_LIMIT, PURITY_LIMIT, RADIUS_LIMIT, AGREE_LIMIT};
    for (int field = 0; field < 4; field++) begin
      logic [31:0] trial [8];
      trial = '{32'd0, limits[field], limits[field] + 32'd1, limits[field] - 32'd1, 32'd64, 32'hFFFF_FFFF,
                32'h8000_0001, random32() % (limits[field] + 32'd1)};
      for (int index = 0; index < 8; index++) begin
        bus.write_read(field_address(field), trial[index], value);
        written = with_field(written, field, trial[index]);
        if (value !== field_value(written, field))
          note_error($sformatf("0x%03h: wrote 0x%08h, read back 0x%08h, expected 0x%08h", field_address(field),
                               trial[index], value, field_value(written, field)));
      end
    end

    // two writes in consecutive transfers, then a read
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_MERGE_RADIUS, 1'b1, HSIZE_WORD, 32'd7, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_MERGE_RADIUS, 1'b1, HSIZE_WORD, 32'd19, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_MERGE_RADIUS, 1'b0, HSIZE_WORD, 32'd0, id);
    bus.result(id, value);
    written = with_field(written, 2, 32'd19);
    if (value !== 32'd19) note_error($sformatf("second of two consecutive writes: read %0d", value));

    // THRESH_BUSY from a threshold write until the set has arrived
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_INTENSITY_MIN, 1'b1, HSIZE_WORD, 32'd2000, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_STATUS, 1'b0, HSIZE_WORD, 32'd0, id);
    written = with_field(written, 0, 32'd2000);
    bus.result(id, value);
    if (value[0] !== 1'b1) note_error("THRESH_BUSY is not high right after a threshold write");
    wait_status_clear(0, "THRESH_BUSY");

    // narrow writes, IDLE, BUSY, unselected and stalled transfers have no effect
    known = field_value(written, 0);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_INTENSITY_MIN, 1'b1, HSIZE_BYTE, 32'h0000_0055, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_INTENSITY_MIN + 12'd1, 1'b1, HSIZE_BYTE, 32'h0000_5500, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_INTENSITY_MIN, 1'b1, HSIZE_HALF, 32'h0000_1234, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_INTENSITY_MIN + 12'd2, 1'b1, HSIZE_HALF, 32'h1234_0000, id);
    push_cycle(1'b1, 1'b1, HTRANS_IDLE, ADDR_INTENSITY_MIN, 1'b1, HSIZE_WORD, 32'd111, id);
    push_cycle(1'b1, 1'b1, HTRANS_BUSY, ADDR_INTENSITY_MIN, 1'b1, HSIZE_WORD, 32'd222, id);
    push_cycle(1'b0, 1'b1, HTRANS_NONSEQ, ADDR_INTENSITY_MIN, 1'b1, HSIZE_WORD, 32'd333, id);
    push_cycle(1'b0, 1'b1, HTRANS_SEQ, ADDR_INTENSITY_MIN, 1'b1, HSIZE_WORD, 32'd444, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_INTENSITY_MIN, 1'b0, HSIZE_WORD, 32'd0, id);
    bus.result(id, value);
    if (value !== known) note_error($sformatf("ignored transfers changed INTENSITY_MIN from %0d to %0d", known, value));

    // a write that waits on hready is taken once, with the data of its own data phase
    push_cycle(1'b0, 1'b1, HTRANS_IDLE, ADDR_PURITY_MIN, 1'b1, HSIZE_WORD, 32'd1, id);
    push_cycle(1'b1, 1'b0, HTRANS_NONSEQ, ADDR_PURITY_MIN, 1'b1, HSIZE_WORD, 32'd11, id);
    push_cycle(1'b1, 1'b0, HTRANS_NONSEQ, ADDR_PURITY_MIN, 1'b1, HSIZE_WORD, 32'd12, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_PURITY_MIN, 1'b1, HSIZE_WORD, 32'd93, id);
    push_cycle(1'b1, 1'b1, HTRANS_NONSEQ, ADDR_PURITY_MIN, 1'b0, HSIZE_WORD, 32'd0, id);
    written = with_field(written, 1, 32'd93);
    bus.result(id, value);
    if (value !== 32'd93) note_error($sformatf("write held by hready: PURITY_MIN read %0d, expected 93", value));

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[index]) begin
      bus.write_read(unmapped[index], 32'hFFFF_FFFF, value);
      if (value !== 32'd0) note_error($sformatf("unmapped 0x%03h read 0x%08h", unmapped[index], value));
    end

    // read-only registers ignore writes
    bus.write(ADDR_ID, 32'h0000_0000);
    bus.write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < COUNT_REGISTERS; index++) bus.write(ADDR_ROWS + 12'(4 * index), 32'h1234_5678);
    bus.expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    bus.expect_read(ADDR_STATUS, 32'd0, "STATUS after a write");
    read_counts();
    compare_counts("counts after writes", 0, COUNT_REGISTERS - 1, 1'b0, 1'b0);
    for (int field = 0; field < 4; field++)
      bus.expect_read(field_address(field), field_value(written, field), "threshold after unmapped writes");

    // CTRL reads 0, and only bit 0 requests a snapshot
    bus.write_read(ADDR_CTRL, 32'hFFFF_FFFE, value);
    if (value !== 32'd0) note_error($sformatf("CTRL read 0x%08h", value));
    bus.expect_read(ADDR_STATUS, 32'd0, "STATUS after CTRL without SNAPSHOT");
    request_snapshot();
    bus.expect_read(ADDR_CTRL, 32'd0, "CTRL after SNAPSHOT");
    read_counts();
    compare_counts("counts after a snapshot", 0, COUNT_REGISTERS - 1, 1'b0, 1'b0);

    // INCR4 burst of writes with a BUSY cycle, then a burst of reads
    values[0] = random32() % 32768;
    values[1] = random32() % 128;
    values[2] = random32() % 33;
    values[3] = random32() % 6;
    for (int field = 0; field < 4; field++) begin
      bus_cycle_t c;
      if (field == 2) begin
        c = bus.word_cycle(field_address(field), 1'b1, 32'd0);
        c.trans = HTRANS_BUSY;
        c.burst = HBURST_INCR4;
        c.wdata = 32'h0BAD_0BAD;
        bus.push(c, id);
      end
      c = bus.word_cycle(field_address(field), 1'b1, values[field]);
      c.trans = field == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
      c.burst = HBURST_INCR4;
      bus.push(c, id);
      written = with_field(written, field, values[field]);
    end
    for (int field = 0; field < 4; field++) begin
      bus_cycle_t c;
      c = bus.word_cycle(field_address(field), 1'b0, 32'd0);
      c.trans = field == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
      c.burst = HBURST_INCR4;
      bus.push(c, ids[field]);
    end
    for (int field = 0; field < 4; field++) begin
      bus.result(ids[field], value);
      if (value !== field_value(written, field))
        note_error($sformatf("burst read of 0x%03h gave 0x%08h, expected 0x%08h", field_address(field), value,
                             field_value(written, field)));
    end
    wait_status_clear(0, "THRESH_BUSY");
    bus.release_bus();
  endtask

  // FINAL CHECKS
  task automatic final_checks();
    int records;
    finishing = 1'b1;
    bus.acquire();

    // the last strip's own snapshot
    bus.wait_cycles(SNAPSHOT_SETTLE);
    read_counts();
    sum_expected_counts();
    compare_counts("snapshot at the last strip end", 0, COUNT_REGISTERS - 1, 1'b1, 1'b1);

    // a requested snapshot is exact
    request_snapshot();
    read_counts();
    sum_expected_counts();
    compare_counts("requested snapshot at the end", 0, COUNT_REGISTERS - 1, 1'b0, 1'b1);
    bus.release_bus();

    // At the design density, with tmpl_tready high and no gap in the pixel stream, a row
    // takes 256 clocks.
    if (no_stall && source.stalls_exact != 0)
      note_error($sformatf("pix_tready stalled the stream for %0d clk cycles", source.stalls_exact));

    // nothing follows the last strip
    records = sink.records_taken;
    repeat (500) @(posedge clk);
    if (sink.records_taken != records) note_error("records arrived after the last strip");
    if (sink.completed_total + sink.lost_total != schedule_length)
      note_error($sformatf("%0d strips completed and %0d lost of %0d sent", sink.completed_total, sink.lost_total,
                           schedule_length));
  endtask

  // TEST SELECTION
  task automatic configure();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("order=%s", order));
    random_state = random_seed(seed, 5);
    for (int position = 0; position < MAX_SCHEDULE; position++) begin
      strip_gap[position] = 0;
      core_reset_kind[position] = 0;
      bus_reset_kind[position] = 0;
      reset_beat[position] = 0;
      reset_wait[position] = 0;
    end
    for (int strip = 0; strip < MAX_STRIPS; strip++) begin
      strip_reset_beat[strip] = -1;
      strip_reset_wait[strip] = 0;
    end
    bus.junk_idle = 1'b1;
    source.junk_idle = 1'b1;

    case (test_name)
      "workload": begin
        case_name = "workload";
        print_figure = 1'b1;
        no_stall = 1'b1;
        bus.junk_idle = 1'b0;
        source.junk_idle = 1'b0;
      end
      // Gaps between strips that end the zero pass of the last row early, just at its end
      // and after it
      "pixel_gaps": begin
        case_name = "small";
        passes = 4;
        source.valid_percent = 75;
        source.gap_max = 6;
        source.row_gap_percent = 10;
        source.row_gap_max = 300;
        strip_gap[1] = 0;
        strip_gap[2] = 1;
        strip_gap[3] = 2;
        strip_gap[4] = 40;
        strip_gap[5] = 255;
        strip_gap[6] = 256;
        strip_gap[7] = 257;
        strip_gap[8] = 300;
        strip_gap[9] = 1000;
        strip_gap[10] = random_range(1, 600);
        strip_gap[11] = random_range(1, 600);
      end
      "template_stalls": begin
        case_name = "workload";
        sink.ready_percent = 50;
        sink.vary_period = 400;
        sink.stretch_percent = 2;
        sink.stretch_min = 200;
        sink.stretch_max = 3000;
        sink.burst_min = 50;
        sink.burst_max = 400;
      end
      "dense": begin
        case_name = "dense";
        sink.ready_percent = 100;
        sink.stretch_percent = 20;
        sink.stretch_min = 1500;
        sink.stretch_max = 4000;
        sink.burst_min = 100;
        sink.burst_max = 600;
      end
      "corners": begin
        case_name = "corners";
        source.valid_percent = 90;
        source.gap_max = 4;
        sink.ready_after_valid = 1'b1;
        sink.answer_delay_max = 3;
        sink.stretch_percent = 1;
        sink.stretch_min = 20;
        sink.stretch_max = 300;
        sink.burst_min = 20;
        sink.burst_max = 200;
      end
      "thresholds": begin
        case_name = "thresholds";
        passes = 2;
        junk_thresholds = 1'b1;
        busy_sampling = 1'b1;
        late_percent = 50;
        strip_gap[4] = 1000;
        strip_gap[6] = 300;
        source.valid_percent = 75;
        source.gap_max = 8;
        sink.ready_percent = 60;
        sink.stretch_percent = 1;
        sink.stretch_min = 200;
        sink.stretch_max = 1500;
        sink.burst_min = 50;
        sink.burst_max = 300;
      end
      // The case once as it is, then again from strip 1 with gaps, back-pressure and
      // rst_n: just after strip 2 cuts strip 1, in the row that strip 6 discards after
      // its end beat, and while strip 11 waits for the next start beat.
      "high": begin
        case_name = "high";
        passes = 2;
        repeat_from = 1;
        stressed_pass = 1;
        strip_reset_beat[2] = 20;
        strip_reset_wait[2] = 100;
        strip_reset_beat[6] = 2 * GROUPS_PER_ROW + 150;
        strip_reset_wait[6] = 60;
        strip_reset_beat[11] = 2 * GROUPS_PER_ROW;
        strip_reset_wait[11] = 600;
      end
      // The thresholds case gives every strip but the first its own set, so a
      // set that is lost or replaced by the defaults shows in the records.
      "core_reset": begin
        case_name = "thresholds";
        passes = 3;
        source.valid_percent = 95;
        source.gap_max = 3;
        sink.ready_percent = 90;
        core_reset_kind[1] = RESET_STALLED;
        strip_gap[2] = -1;
        core_reset_kind[3] = RESET_FLUSH;
        strip_gap[4] = -1;
        core_reset_kind[4] = RESET_MID;
        core_reset_kind[5] = RESET_ROW_END;
        core_reset_kind[6] = RESET_MID;
        core_reset_kind[7] = RESET_ROW_END;
        core_reset_kind[8] = RESET_ROW_END;
        core_reset_kind[9] = RESET_ROW_END;
        core_reset_kind[10] = RESET_ROW_END;
      end
      "bus_reset": begin
        case_name = "thresholds";
        passes = 2;
        source.valid_percent = 95;
        source.gap_max = 3;
        sink.ready_percent = 90;
        bus_reset_kind[2] = BUS_RESET_WRITE_FIRST;
        bus_reset_kind[4] = BUS_RESET_READ_FIRST;
        bus_reset_kind[6] = BUS_RESET_WRITE_FIRST;
      end
      // The first corners strip has a set of its own
      "power_up": begin
        case_name = "corners";
        if (order != "core_first" && order != "bus_first") order = "core_first";
        source.valid_percent = 95;
        source.gap_max = 3;
        sink.ready_after_valid = 1'b1;
      end
      "bus_protocol": begin
        case_name = "small";
        protocol_run = 1'b1;
        varied_bus = 1'b1;
        junk_thresholds = 1'b1;
        busy_sampling = 1'b1;
        source.valid_percent = 90;
        source.gap_max = 4;
        sink.ready_percent = 85;
      end
      default: begin
        note_error($sformatf("unknown test %s", test_name));
        finish_run(1'b1);
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("passes=%d", passes));
  endtask

  // MAIN SEQUENCE
  initial begin
    real row_cycles;
    int rows;
    $timeformat(-9, 1, "", 0);
    void'($value$plusargs("seed=%d", seed));
    configure();
    load_case();
    schedule_length = 0;
    for (int pass = 0; pass < passes; pass++) begin
      if (pass == stressed_pass) stress_from = schedule_length;
      for (int strip = pass > 0 ? repeat_from : 0; strip < strip_count && schedule_length < MAX_SCHEDULE; strip++) begin
        if (stressed_pass >= 0 && pass >= stressed_pass && strip_reset_beat[strip] >= 0) begin
          core_reset_kind[schedule_length] = RESET_AFTER_BEAT;
          reset_beat[schedule_length] = strip_reset_beat[strip];
          reset_wait[schedule_length] = strip_reset_wait[strip];
        end
        schedule[schedule_length] = strip;
        schedule_length++;
      end
    end
    $display("test %s, case %s, %0d strips, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, case_name,
             schedule_length, seed, period_ns, hclk_period_ns);

    power_up();
    if (protocol_run) protocol_checks();
    fork
      pixel_thread();
    join_none
    fork
      bus_thread();
    join_none
    fork
      reset_thread();
    join_none
    wait (pixels_done && bus_done && resets_done);
    final_checks();

    rows = 0;
    for (int position = 0; position < schedule_length; position++) rows += source.strip_rows[schedule[position]];
    row_cycles = real'(source.last_accept_cycle - source.first_accept_cycle + 1) / real'(rows);
    $display("%0d strips checked, %0d lost to resets, %0d records, %0d count reads compared",
             sink.completed_total, sink.lost_total, sink.records_taken, count_checks);
    $display("%0d stall cycles since the last rst_n, %0.2f clk cycles per row", source.stalls_exact, row_cycles);
    if (print_figure) $display("FIGURE row_cycles %0.2f", row_cycles);
    finish_run(1'b0);
  end

endmodule
