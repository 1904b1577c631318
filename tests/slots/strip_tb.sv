`timescale 1ns/1ps

module strip_tb;
  import ctg_pkg::*;
  import ctg_tb_pkg::*;

  localparam realtime CLK_PERIOD = 10.0;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime HCLK_PHASE = 3.7;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int IDLE_LIMIT = 40000;           // clk cycles without a beat or a record
  localparam int DRAIN_CLOCKS = 500;           // watched for stray records after the last strip
  localparam int BUSY_POLLS = 1000;
  localparam int MESSAGE_LIMIT = 20;
  localparam logic [RECORD_BITS-1:0] SENDS_NOTHING = '1;
  localparam logic [79:0] TEMPLATE_END = '1;
  localparam logic [7:0] HINT_GAP = 8'd1;
  localparam logic [7:0] HINT_TEMPLATE_STALL = 8'd2;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  initial forever begin
    #(CLK_PERIOD / 2.0) clk = 1'b1;
    cycle++;
    #(CLK_PERIOD / 2.0) clk = 1'b0;
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // PORTS OF THE BLOCK
  logic [BEAT_BITS-1:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tready;
  logic [1:0] pix_tuser = 2'b00;
  logic pix_tlast = 1'b0;
  logic [RECORD_BITS-1:0] tmpl_tdata;
  logic tmpl_tvalid;
  logic tmpl_tready = 1'b1;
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

  // CASE DATA
  string case_dir;
  logic [63:0] strip_words [$];
  int strip_rows [$];
  int expected_count [$];                      // an empty strip expects its all-zero record
  int unsigned remaining [logic [79:0]];       // {strip, record} still to come
  longint total_beats = 0;
  int total_rows = 0;
  int total_expected = 0;
  int beat_file = 0;
  longint beats_read = 0;

  // RUN STATE
  string reasons [$];
  int messages = 0;
  int sets_ready = 0;                          // strips whose thresholds are in force
  int starts_accepted = 0;
  longint stalls = 0;
  longint strip_stalls [$];                    // stall clocks while the strip's beats wait
  int offered_strip = 0;                       // strip of the beat offered
  bit pixels_done = 1'b0;
  bit finished = 1'b0;
  longint progress_cycle = 0;
  longint cycle_limit = 0;

  // TEMPLATE STATE
  int open_strip = 0;                          // strip the next record belongs to
  int received = 0;
  int matched [$];
  int right_total = 0;
  int unexpected [$];
  int records_taken = 0;
  bit tlast_missed = 1'b0;

  task automatic note(input string message);
    messages++;
    if (messages <= MESSAGE_LIMIT) $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  task automatic add_reason(input string reason);
    foreach (reasons[index]) if (reasons[index] == reason) return;
    reasons.push_back(reason);
  endtask

  // FILE READING
  // Every case file holds one hex word a line after a comment header.
  task automatic read_words(input string path, output logic [79:0] words [$], output bit ok);
    int file;
    string line;
    logic [79:0] word;
    words.delete();
    file = $fopen(path, "r");
    ok = file != 0;
    if (!ok) return;
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) != 1) begin
        ok = 1'b0;
        break;
      end
      words.push_back(word);
    end
    $fclose(file);
  endtask

  task automatic next_beat(output logic [BEAT_BITS-1:0] beat, output bit ok);
    string line;
    ok = 1'b0;
    while ($fgets(line, beat_file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      ok = $sscanf(line, "%h", beat) == 1;
      beats_read++;
      return;
    end
  endtask

  // CASE LOADING
  task automatic load_case(output bit ok);
    logic [79:0] words [$];
    int strip;
    int ignored;
    ok = 1'b0;
    read_words({case_dir, "/strips.hex"}, words, ok);
    if (!ok) begin
      add_reason($sformatf("cannot read %s/strips.hex", case_dir));
      return;
    end
    foreach (words[index]) begin
      if (words[index] == '0) break;
      strip_words.push_back(words[index][63:0]);
      strip_rows.push_back(int'(words[index][63:48]));
      expected_count.push_back(0);
      strip_stalls.push_back(0);
      matched.push_back(0);
      unexpected.push_back(0);
      total_rows += int'(words[index][63:48]);
      if (words[index][63:48] == 0 || words[index][63:48] > 16'(STRIP_WIDTH)) begin
        add_reason($sformatf("strip %0d has %0d rows", index, words[index][63:48]));
        ok = 1'b0;
      end
    end
    if (strip_words.size() == 0) begin
      add_reason($sformatf("%s/strips.hex holds no strip", case_dir));
      ok = 1'b0;
    end
    if (!ok) return;
    total_beats = longint'(total_rows) * GROUPS_PER_ROW;

    read_words({case_dir, "/templates.hex"}, words, ok);
    if (!ok) begin
      add_reason($sformatf("cannot read %s/templates.hex", case_dir));
      return;
    end
    foreach (words[index]) begin
      if (words[index] == TEMPLATE_END) break;
      strip = int'(words[index][79:64]);
      if (strip >= strip_words.size()) begin
        add_reason($sformatf("templates.hex line %0d names strip %0d", index, strip));
        ok = 1'b0;
        return;
      end
      // A strip that sends nothing comes only from a cut, which this bench never makes.
      if (words[index][RECORD_BITS-1:0] == SENDS_NOTHING) begin
        add_reason($sformatf("strip %0d is cut in the case, and this bench sends whole strips", strip));
        ok = 1'b0;
        return;
      end
      expected_count[strip]++;
      if (remaining.exists(words[index])) remaining[words[index]]++;
      else remaining[words[index]] = 1;
    end
    foreach (expected_count[index]) begin
      if (expected_count[index] == 0) begin
        expected_count[index] = 1;
        remaining[{16'(index), 64'd0}] = 1;
      end
      total_expected += expected_count[index];
    end

    // Gaps and template stalls only change the timing, which this bench fixes.
    // Cuts and flipped flags change the records, so such a case is refused.
    read_words({case_dir, "/hints.hex"}, words, ok);
    if (!ok) words.delete();
    ok = 1'b1;
    ignored = 0;
    foreach (words[index]) begin
      if (words[index] == '0) break;
      if (words[index][63:56] == HINT_GAP || words[index][63:56] == HINT_TEMPLATE_STALL) ignored++;
      else begin
        add_reason($sformatf("hints.hex line %0d cuts a strip or flips a flag", index));
        ok = 1'b0;
      end
    end
    if (ignored > 0) $display("%0d gap and stall hints of the case ignored", ignored);

    beat_file = $fopen({case_dir, "/beats.hex"}, "r");
    if (beat_file == 0) begin
      add_reason($sformatf("cannot read %s/beats.hex", case_dir));
      ok = 1'b0;
    end
  endtask

  // THRESHOLDS
  function automatic logic [31:0] field_value(input logic [63:0] word, input int field);
    case (field)
      0: return 32'(word[46:32]);
      1: return 32'(word[30:24]);
      2: return 32'(word[21:16]);
      default: return 32'(word[10:8]);
    endcase
  endfunction

  task automatic program_strip(input int strip, output bit ok);
    logic [31:0] status;
    int polls;
    for (int field = 0; field < 4; field++)
      bus.write(ADDR_INTENSITY_MIN + 12'(4 * field), field_value(strip_words[strip], field));
    polls = 0;
    do begin
      bus.read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < BUSY_POLLS);
    ok = status[0] === 1'b0;
    if (!ok) add_reason($sformatf("THRESH_BUSY stays high for strip %0d", strip));
  endtask

  // The block counts the same stall clocks, so its STALLS register must agree.
  task automatic check_stall_register();
    logic [31:0] status;
    logic [31:0] value;
    int polls;
    bus.write(ADDR_CTRL, 32'd1);
    polls = 0;
    do begin
      bus.read(ADDR_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < BUSY_POLLS);
    if (status[1] !== 1'b0) begin
      add_reason("SNAPSHOT_BUSY stays high");
      return;
    end
    bus.read(ADDR_ROWS + 12'(4 * (COUNT_REGISTERS - 1)), value);
    if (64'(value) != 64'(stalls)) add_reason($sformatf("STALLS reads %0d", value));
  endtask

  // POWER-UP AND THRESHOLD SCHEDULE
  // A strip's set is written once the start beat of the strip before it has
  // been accepted, so that it is in force for its own start beat only.
  task automatic bus_thread();
    bit ok;
    repeat (8) @(posedge clk);
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    for (int strip = 0; strip < strip_words.size(); strip++) begin
      if (strip > 0) wait (starts_accepted >= strip);
      program_strip(strip, ok);
      if (!ok) finish_run();
      sets_ready = strip + 1;
    end
  endtask

  // PIXEL STREAM
  task automatic offer(input logic [BEAT_BITS-1:0] data, input logic [1:0] user, input logic last);
    #(DRIVE_DELAY);
    pix_tdata = data;
    pix_tuser = user;
    pix_tlast = last;
    pix_tvalid = 1'b1;
    do @(posedge clk); while (pix_tready !== 1'b1);
  endtask

  task automatic pixel_thread();
    logic [BEAT_BITS-1:0] beat;
    longint total;
    longint waited;
    bit ok;
    wait (sets_ready > 0);
    @(posedge clk);
    for (int strip = 0; strip < strip_words.size(); strip++) begin
      waited = 0;
      while (sets_ready <= strip) begin
        #(DRIVE_DELAY);
        pix_tvalid = 1'b0;
        @(posedge clk);
        waited++;
      end
      if (waited > 0) add_reason($sformatf("pix_tvalid fell for %0d clocks before strip %0d", waited, strip));
      offered_strip = strip;
      total = longint'(strip_rows[strip]) * GROUPS_PER_ROW;
      for (longint index = 0; index < total; index++) begin
        next_beat(beat, ok);
        if (!ok) begin
          add_reason($sformatf("beats.hex ends or is unreadable at beat %0d", beats_read));
          finish_run();
        end
        offer(beat, {index == total - 1, index == 0}, index % GROUPS_PER_ROW == GROUPS_PER_ROW - 1);
      end
    end
    #(DRIVE_DELAY);
    pix_tvalid = 1'b0;
    pix_tuser = 2'b00;
    pix_tlast = 1'b0;
    pixels_done = 1'b1;
  endtask

  // STREAM MONITOR
  always @(posedge clk) begin
    if (pix_tvalid === 1'b1 && pix_tready !== 1'b1) begin
      stalls++;
      strip_stalls[offered_strip]++;
    end
    if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
      progress_cycle = cycle;
      if (pix_tuser[0] === 1'b1) starts_accepted++;
    end
    if (rst_n === 1'b1 && cycle > 20 && $isunknown(tmpl_tvalid)) note("tmpl_tvalid is unknown");
    if (tmpl_tvalid === 1'b1 && tmpl_tready === 1'b1) begin
      progress_cycle = cycle;
      take(tmpl_tdata, tmpl_tlast);
    end
  end

  // TEMPLATE CHECKS
  task automatic close_strip(input int strip);
    int missing;
    missing = expected_count[strip] - matched[strip];
    if (missing > 0) add_reason($sformatf("strip %0d: %0d of %0d records missing", strip, missing,
                                          expected_count[strip]));
    if (unexpected[strip] > 0) add_reason($sformatf("strip %0d: %0d record%s not expected", strip,
                                                    unexpected[strip], unexpected[strip] == 1 ? "" : "s"));
  endtask

  task automatic take(input logic [RECORD_BITS-1:0] record, input logic last);
    logic [79:0] key;
    records_taken++;
    if ($isunknown({record, last})) begin
      note("record or tmpl_tlast is unknown");
      add_reason("unknown record or tmpl_tlast");
    end
    if (open_strip >= strip_words.size()) begin
      note($sformatf("record %016h after the last strip", record));
      add_reason("records after the last strip");
      return;
    end
    received++;
    key = {16'(open_strip), record};
    if (remaining.exists(key) && remaining[key] > 0) begin
      remaining[key]--;
      matched[open_strip]++;
      right_total++;
    end else begin
      unexpected[open_strip]++;
      note($sformatf("strip %0d: record %016h is not expected", open_strip, record));
    end
    if (last === 1'b1 && received != expected_count[open_strip]) begin
      note($sformatf("strip %0d: tmpl_tlast on record %0d of %0d", open_strip, received, expected_count[open_strip]));
      add_reason($sformatf("strip %0d: tmpl_tlast on record %0d of %0d", open_strip, received,
                           expected_count[open_strip]));
    end
    if (last !== 1'b1 && received == expected_count[open_strip] && !tlast_missed) begin
      tlast_missed = 1'b1;
      note($sformatf("strip %0d: no tmpl_tlast on record %0d of %0d", open_strip, received,
                     expected_count[open_strip]));
      add_reason($sformatf("strip %0d: no tmpl_tlast on its last record", open_strip));
    end
    if (last === 1'b1) begin
      close_strip(open_strip);
      open_strip++;
      received = 0;
      tlast_missed = 1'b0;
    end
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (sets_ready > 0 && !finished) begin
      if (cycle - progress_cycle > IDLE_LIMIT) begin
        add_reason($sformatf("time-out: no beat accepted and no record taken for %0d clocks", IDLE_LIMIT));
        finish_run();
      end
      if (cycle > cycle_limit) begin
        add_reason($sformatf("time-out: the run passed %0d clocks", cycle_limit));
        finish_run();
      end
    end
  end

  // VERDICT
  task automatic finish_run();
    string text;
    if (finished) forever @(posedge clk);
    finished = 1'b1;
    for (int strip = open_strip; strip < strip_words.size(); strip++) begin
      if (strip == open_strip && received > 0) close_strip(strip);
      add_reason($sformatf("strip %0d never ended", strip));
    end
    if (stalls > 0) add_reason($sformatf("%0d stall clocks", stalls));
    if (bus.errors > 0) add_reason($sformatf("%0d bus errors", bus.errors));
    if (messages > 0 && reasons.size() == 0) add_reason($sformatf("%0d errors", messages));
    foreach (strip_stalls[strip]) $display("strip %0d: %0d stall clocks", strip, strip_stalls[strip]);
    $display("%0d stall clocks in %0d rows, %0d of %0d templates right", stalls, total_rows, right_total,
             total_expected);
    if (reasons.size() == 0) begin
      $display("STRIP PASS");
      $display("BENCH PASS");
      $finish;
      return;
    end
    text = reasons[0];
    for (int index = 1; index < reasons.size(); index++) text = {text, "; ", reasons[index]};
    $display("STRIP FAIL: %s", text);
    $fatal(1, "strip run failed");
  endtask

  // MAIN SEQUENCE
  initial begin
    bit ok;
    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      add_reason("no +case_dir given");
      finish_run();
    end
    load_case(ok);
    if (!ok) finish_run();
    cycle_limit = 16 * total_beats + 200000;
    $display("case %s, %0d strips, %0d rows, %0d records expected", case_dir, strip_words.size(), total_rows,
             total_expected);

    fork
      bus_thread();
      pixel_thread();
    join_none
    wait (pixels_done && open_strip >= strip_words.size());
    repeat (DRAIN_CLOCKS) @(posedge clk);
    check_stall_register();
    finish_run();
  end

endmodule
