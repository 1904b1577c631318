`timescale 1ns/1ps

module ctg_tb_pix_source
  import ctg_pkg::*;
  import ctg_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [BEAT_BITS-1:0] pix_tdata,
  output logic                 pix_tvalid,
  output logic [1:0]           pix_tuser,
  output logic                 pix_tlast,
  input  logic                 pix_tready,
  output logic                 strip_started,
  output logic [15:0]          started_case
);

  localparam int MAX_BEATS = 32768;
  localparam int MAX_STRIPS = 64;
  localparam int MAX_HINTS = 4096;
  localparam logic [7:0] HINT_GAP = 8'd1;
  localparam logic [7:0] HINT_TEMPLATE_STALL = 8'd2;
  localparam logic [7:0] HINT_CUT = 8'd3;
  localparam logic [7:0] HINT_TLAST = 8'd4;
  localparam logic [7:0] HINT_END = 8'd5;
  localparam realtime DRIVE_DELAY = 1.0;
  // Edges after the rst_n pin rises during which the block may still be in
  // reset (synchronizer plus the edge that releases the flops)
  localparam int RELEASE_WINDOW = 5;

  int errors = 0;
  int seed = 1;
  logic [63:0] random_state = 64'd1;

  // CASE DATA
  logic [BEAT_BITS-1:0] beats [0:MAX_BEATS-1];
  logic [63:0] strip_words [0:MAX_STRIPS];
  int strip_count = 0;
  int strip_rows [MAX_STRIPS];
  int strip_first_beat [MAX_STRIPS];

  // CASE HINTS
  // A case may ask for idle clocks before one of its beats, or for tmpl_tready
  // to stay low for a while once one of its beats is accepted. It may also break
  // the stream rules, with the next strip's start beat in place of a beat or with
  // pix_tlast or pix_tuser[1] inverted on a beat.
  logic [63:0] hint_words [0:MAX_HINTS];
  int gap_before [int];
  int stall_after [int];
  bit cut_at [int];
  bit tlast_flip [int];
  bit end_flip [int];
  int stall_request = 0;                 // clocks of tmpl_tready low asked for at the last edge

  // STREAM SHAPE
  int valid_percent = 100;               // chance that a beat follows without a gap
  int gap_max = 1;
  int row_gap_percent = 0;               // chance of a long gap at a row start
  int row_gap_max = 1;
  bit junk_idle = 1'b0;                  // random data while pix_tvalid is low
  bit hold = 1'b0;                       // keep the stream idle until cleared
  bit forbid_ready = 1'b0;               // pix_tready must stay low
  bit armed = 1'b0;

  // OFFER STATE
  bit offered_in_strip = 1'b0;           // offered beat belongs to a case strip
  int offered_case = 0;
  int offered_beat = -1;                 // index in the case's beat list

  // STATISTICS
  longint cycle = 0;
  int edges_since_release = 0;
  int edges_in_reset = 0;
  longint accepted = 0;
  longint strip_beats_accepted = 0;      // beats of schedule strips
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  int starts_accepted = 0;
  int beats_into_strip = 0;              // accepted beats of the current strip
  longint stalls_exact = 0;
  longint stalls_window = 0;

  function automatic logic [31:0] random32();
    random_state = random_step(random_state);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] value;
    for (int word = 0; word < (BEAT_BITS + 31) / 32; word++) value[word*32 +: 32] = random32();
    return value;
  endfunction

  task automatic note_error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns pixels: %s", $realtime, message);
  endtask

  // LOADING
  task automatic load(input string folder, output bit ok);
    string path;
    ok = 1'b1;
    for (int index = 0; index <= MAX_STRIPS; index++) strip_words[index] = 64'd0;
    path = {folder, "/strips.hex"};
    $readmemh(path, strip_words);
    strip_count = 0;
    while (strip_count < MAX_STRIPS && strip_words[strip_count] !== 64'd0) begin
      strip_rows[strip_count] = int'(strip_words[strip_count][63:48]);
      strip_first_beat[strip_count] = strip_count == 0 ? 0
          : strip_first_beat[strip_count-1] + strip_rows[strip_count-1] * GROUPS_PER_ROW;
      strip_count++;
    end
    if (strip_count == 0 || strip_count == MAX_STRIPS) begin
      note_error($sformatf("%s holds no strip list", path));
      ok = 1'b0;
      return;
    end
    if (strip_first_beat[strip_count-1] + strip_rows[strip_count-1] * GROUPS_PER_ROW > MAX_BEATS) begin
      note_error($sformatf("%s needs more than %0d beats", path, MAX_BEATS));
      ok = 1'b0;
      return;
    end
    path = {folder, "/beats.hex"};
    $readmemh(path, beats);
    if ($isunknown(beats[strip_first_beat[strip_count-1] + strip_rows[strip_count-1] * GROUPS_PER_ROW - 1])) begin
      note_error($sformatf("%s is shorter than its strip list", path));
      ok = 1'b0;
    end

    for (int index = 0; index <= MAX_HINTS; index++) hint_words[index] = 64'd0;
    gap_before.delete();
    stall_after.delete();
    cut_at.delete();
    tlast_flip.delete();
    end_flip.delete();
    path = {folder, "/hints.hex"};
    $readmemh(path, hint_words);
    for (int index = 0; index < MAX_HINTS && hint_words[index] !== 64'd0; index++) begin
      if ($isunknown(hint_words[index]) || hint_words[index][55:32] >= 24'(MAX_BEATS)) begin
        note_error($sformatf("%s has a bad line %0d", path, index));
        ok = 1'b0;
      end else if (hint_words[index][63:56] == HINT_GAP) begin
        gap_before[int'(hint_words[index][55:32])] = int'(hint_words[index][31:0]);
      end else if (hint_words[index][63:56] == HINT_TEMPLATE_STALL) begin
        stall_after[int'(hint_words[index][55:32])] = int'(hint_words[index][31:0]);
      end else if (hint_words[index][63:56] == HINT_CUT) begin
        cut_at[int'(hint_words[index][55:32])] = 1'b1;
      end else if (hint_words[index][63:56] == HINT_TLAST) begin
        tlast_flip[int'(hint_words[index][55:32])] = 1'b1;
      end else if (hint_words[index][63:56] == HINT_END) begin
        end_flip[int'(hint_words[index][55:32])] = 1'b1;
      end else begin
        note_error($sformatf("%s has an unknown hint on line %0d", path, index));
        ok = 1'b0;
      end
    end
  endtask

  // DRIVING
  // Every task below starts and ends at a clk rising edge and changes the
  // outputs DRIVE_DELAY after it. send_strip leaves its last beat offered, so
  // the caller must follow it with idle() or with the next strip at once.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = random_seed(seed, 23);
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tuser = 2'b00;
    pix_tlast = 1'b0;
  end

  task automatic idle(input int count);
    repeat (count) begin
      #(DRIVE_DELAY);
      pix_tvalid = 1'b0;
      offered_in_strip = 1'b0;
      if (junk_idle) begin
        pix_tdata = random_beat();
        pix_tuser = 2'(random32());
        pix_tlast = random32() % 2 == 0;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_hold();
    while (hold) idle(1);
  endtask

  task automatic offer(input logic [BEAT_BITS-1:0] data, input logic [1:0] user, input logic last,
                       input bit in_strip, input int case_index, input int beat_index);
    #(DRIVE_DELAY);
    pix_tdata = data;
    pix_tuser = user;
    pix_tlast = last;
    pix_tvalid = 1'b1;
    offered_in_strip = in_strip;
    offered_case = case_index;
    offered_beat = beat_index;
    do @(posedge clk); while (pix_tready !== 1'b1);
  endtask

  // A cut strip ends at its cut beat, which is not sent.
  task automatic send_strip(input int case_index);
    int first;
    int total;
    logic [1:0] user;
    logic last;
    first = strip_first_beat[case_index];
    total = strip_rows[case_index] * GROUPS_PER_ROW;
    for (int beat = 0; beat < total; beat++) begin
      if (cut_at.exists(first + beat)) break;
      if (beat > 0 && random_range(1, 100) > valid_percent) idle(random_range(1, gap_max));
      if (beat > 0 && beat % GROUPS_PER_ROW == 0 && random_range(1, 100) <= row_gap_percent)
        idle(random_range(1, row_gap_max));
      if (gap_before.exists(first + beat)) idle(gap_before[first + beat]);
      user = {(beat == total - 1) ^ end_flip.exists(first + beat), beat == 0};
      last = (beat % GROUPS_PER_ROW == GROUPS_PER_ROW - 1) ^ tlast_flip.exists(first + beat);
      offer(beats[first + beat], user, last, 1'b1, case_index, first + beat);
    end
  endtask

  // STRIP ENDS
  function automatic int sent_beats(input int case_index);
    int total;
    total = strip_rows[case_index] * GROUPS_PER_ROW;
    for (int beat = 0; beat < total; beat++) begin
      if (cut_at.exists(strip_first_beat[case_index] + beat)) return beat;
    end
    return total;
  endfunction

  // The first row end sent with pix_tuser[1] closes the strip. Without one, the
  // strip waits for the next start beat, and -1 is returned.
  function automatic int closing_beat(input int case_index);
    int first;
    int total;
    int sent;
    first = strip_first_beat[case_index];
    total = strip_rows[case_index] * GROUPS_PER_ROW;
    sent = sent_beats(case_index);
    for (int beat = GROUPS_PER_ROW - 1; beat < sent; beat += GROUPS_PER_ROW) begin
      if ((beat == total - 1) ^ end_flip.exists(first + beat)) return beat;
    end
    return -1;
  endfunction

  // A beat outside any strip, which the block accepts and discards
  task automatic send_stray(input logic last);
    offer(random_beat(), 2'b00, last, 1'b0, 0, -1);
    idle(1);
  endtask

  // The block's reset clears its stall count
  task automatic clear_stalls();
    stalls_exact = 0;
    stalls_window = 0;
  endtask

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      edges_in_reset = 0;
      if (edges_since_release < 1000000) edges_since_release++;
    end else begin
      edges_since_release = 0;
      if (edges_in_reset < 1000000) edges_in_reset++;
    end
    if (edges_in_reset >= 4 && pix_tready !== 1'b0) note_error("pix_tready is not low in reset");

    if (armed && rst_n === 1'b1 && edges_since_release > RELEASE_WINDOW && $isunknown(pix_tready))
      note_error("pix_tready is unknown");
    if (armed && forbid_ready && pix_tready === 1'b1)
      note_error("pix_tready is high before any threshold set can have arrived");

    if (pix_tvalid === 1'b1 && pix_tready !== 1'b1) begin
      if (edges_since_release > RELEASE_WINDOW) stalls_exact++;
      else if (edges_since_release > 0) stalls_window++;
    end

    strip_started <= 1'b0;
    if (pix_tvalid === 1'b1 && pix_tready === 1'b1) begin
      accepted++;
      if (offered_in_strip) begin
        if (stall_after.exists(offered_beat)) stall_request = stall_after[offered_beat];
        strip_beats_accepted++;
        beats_into_strip++;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        if (pix_tuser[0] === 1'b1) begin
          starts_accepted++;
          beats_into_strip = 1;
          strip_started <= 1'b1;
          started_case <= 16'(offered_case);
        end
      end
    end
  end

  initial begin
    strip_started = 1'b0;
    started_case = '0;
  end

endmodule
