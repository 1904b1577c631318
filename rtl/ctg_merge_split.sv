// Merge and split of refined candidates over a window of slots and the row lists.
module ctg_merge_split
  import ctg_pkg::*;
#(
  parameter int SLOTS = 24
) (
  input  logic clk,
  input  logic rst_n,

  // REFINED CANDIDATES
  input  logic item_valid,
  output logic item_ready,
  input  logic [1:0] item_kind,
  input  logic [ROW_BITS-1:0] item_row,
  input  logic [COLUMN_BITS:0] item_column,
  input  record_t item_record,
  input  logic [RADIUS_BITS-1:0] item_radius,
  input  logic [AGREE_BITS-1:0] item_agree,

  // TEMPLATES
  output logic tmpl_valid,
  input  logic tmpl_ready,
  output record_t tmpl_record,
  output logic tmpl_last,

  output logic event_merge
);

  localparam int KEY_BITS = 17;
  localparam int FREE_BITS = $clog2(SLOTS + 1);
  localparam int SPARE_BITS = FREE_BITS + 1;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int ITEMS = 4;
  localparam int QUEUE_BITS = $clog2(ITEMS + 1);
  localparam int BOUND_BITS = POSITION_BITS + 1;
  localparam logic [BOUND_BITS-1:0] UNBOUNDED = '1;
  // Windows below 20 slots skip the list records that no candidate can reach,
  // drain retired records through a write stage and reuse retiring slots. The
  // delivered 20 slots and larger windows pass the same strips without them.
  localparam int PASS = (SLOTS < 20) ? 4 : 0;   // skipped records for the write bank

  // Upper-triangle index of the slot pair (i, j), i < j.
  function automatic int pair_index(int i, int j);
    return i * SLOTS - (i * (i + 1)) / 2 + j - i - 1;
  endfunction

  // ITEM QUEUE
  typedef struct packed {
    logic [1:0] kind;
    logic [ROW_BITS-1:0] row;
    logic [COLUMN_BITS:0] column;
    logic [BOUND_BITS-1:0] reach;    // 16 column + 40, the first x out of reach
    record_t record;
    logic [RADIUS_BITS-1:0] radius;
    logic [AGREE_BITS-1:0] agree;
  } item_t;

  item_t queue [ITEMS];
  logic [QUEUE_BITS-1:0] queue_count;
  item_t arriving;
  logic arriving_in_row;
  logic push;
  logic pop;
  logic [QUEUE_BITS-1:0] push_position;
  logic barrier;                     // row end or strip boundary queued, not yet done
  logic [BOUND_BITS-1:0] ahead_reach;

  // Items behind a row end or a strip boundary wait until it is done, so that
  // ahead_reach only covers the current row.
  assign item_ready = (queue_count < QUEUE_BITS'(ITEMS)) & ~barrier;
  assign push = item_valid & item_ready;
  assign push_position = queue_count - QUEUE_BITS'(pop);

  assign arriving.kind = item_kind;
  assign arriving.row = item_row;
  assign arriving.column = item_column;
  assign arriving.reach = {item_column, 4'b0000} + BOUND_BITS'(40);
  assign arriving.record = item_record;
  assign arriving.radius = item_radius;
  assign arriving.agree = item_agree;
  assign arriving_in_row = (item_kind == ITEM_CANDIDATE) | ((item_kind == ITEM_PROGRESS) & ~item_column[COLUMN_BITS]);

  for (genvar k = 0; k < ITEMS; k++) begin : g_queue
    item_t shifted;

    if (k < ITEMS - 1) begin : g_shift
      assign shifted = queue[k+1];
    end else begin : g_last
      assign shifted = queue[k];
    end

    always_ff @(posedge clk) begin
      if (push & (push_position == QUEUE_BITS'(k))) begin
        queue[k] <= arriving;
      end else if (pop) begin
        queue[k] <= shifted;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + QUEUE_BITS'(push) - QUEUE_BITS'(pop);
    end
  end

  // QUEUE HEAD
  logic closing;                     // row end taken, row not yet swapped
  logic ending;                      // strip end taken, window not yet empty
  logic busy;
  logic head_present;
  logic waiting;
  logic head_progress;
  logic head_row_end;
  logic start;
  logic head_strip_end;

  assign busy = closing | ending;
  assign head_present = (queue_count != '0) & ~busy;
  assign waiting = head_present & (queue[0].kind == ITEM_CANDIDATE);
  assign head_progress = head_present & (queue[0].kind == ITEM_PROGRESS);
  assign head_row_end = head_progress & queue[0].column[COLUMN_BITS];
  assign start = head_present & (queue[0].kind == ITEM_STRIP_START);
  assign head_strip_end = head_present & (queue[0].kind == ITEM_STRIP_END);

  // SHARED STATE
  logic head_valid;
  record_t head_record;
  logic head_last;
  logic second_valid;
  logic [POSITION_BITS-1:0] second_x;
  logic read_done;
  logic swap;
  logic finish;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_carried;
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_brighter;
  logic [SLOTS-1:0] slot_ahead;
  logic [SLOTS-1:0] slot_retire_ready;
  logic [SLOTS-1:0] slot_head_ready;
  logic [SLOTS-1:0] slot_list_bound;
  record_t slot_record [SLOTS];
  logic [KEY_BITS-1:0] slot_key [SLOTS];

  logic [SLOTS-1:0] slot_load;
  logic [SLOTS-1:0] slot_allocate;
  logic [SLOTS-1:0] slot_merge;
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] slot_retire;

  logic [BOUND_BITS-1:0] retire_x_bound;
  logic [BOUND_BITS-1:0] head_x_bound;
  logic [BOUND_BITS-1:0] list_y_min;
  logic [BOUND_BITS-1:0] reload_limit;   // first x that no queued candidate needs
  logic [10:0] radius_square;
  logic [AGREE_BITS-1:0] agree_min;

  // PIPELINE
  // A candidate passes three stages: distance (a), pair order (b) and decide (d).
  // It enters stage a only when every list record that it can reach is in the
  // slots, so the reloads of its three clocks are out of its reach and need no
  // bypass.
  logic a_valid;
  record_t a_record;
  logic [COLUMN_BITS:0] a_column;
  logic b_valid;
  logic [COLUMN_BITS:0] b_column;
  logic d_valid;
  logic [COLUMN_BITS:0] d_column;
  logic [FREE_BITS-1:0] free_count;
  logic [SPARE_BITS-1:0] spare;
  logic [SPARE_BITS-1:0] room;            // spare, and below 20 slots the slots retiring now
  logic [SLOTS-1:0] load_target;
  logic head_wanted;
  logic reload_beside;
  logic loaded;
  logic enter;
  logic reload_go;
  logic allocated;
  logic skip_go;
  logic pass_push;
  logic skip_template;

  assign spare = {1'b0, free_count} - SPARE_BITS'(a_valid) - SPARE_BITS'(b_valid) - SPARE_BITS'(d_valid);
  assign reload_limit = busy ? UNBOUNDED : ahead_reach;
  assign head_wanted = head_valid & ({1'b0, head_record.x} < reload_limit);

  // A candidate may also enter in the clock that reloads its last record, since
  // the slot is written at the same edge.
  assign loaded = read_done | (head_valid & ({1'b0, head_record.x} >= queue[0].reach)) | reload_beside;

  // Each candidate in the pipeline holds one free slot, and a reload takes only a
  // slot beyond those. Windows with the skip also count the slots that retire at
  // this edge (g_skip).
  assign reload_beside = head_wanted & (skip_go | (room > SPARE_BITS'(1))) & (head_last | (second_valid & ({1'b0, second_x} >= queue[0].reach)));
  assign enter = waiting & loaded & (room != '0);
  assign reload_go = head_wanted & ~skip_go & (room > SPARE_BITS'(enter));
  assign skip_go = pass_push | skip_template;

  assign pop = enter | head_progress | start | head_strip_end;

  always_ff @(posedge clk) begin
    a_record <= queue[0].record;
    a_column <= queue[0].column;
    b_column <= a_column;
    d_column <= b_column;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      a_valid <= enter;
      b_valid <= a_valid;
      d_valid <= b_valid;
    end
  end

  // CANDIDATE REGISTERS
  // The candidates of stages b and d sit in slots of their own, loaded every
  // clock. Their compares give the stage a candidate's results against the
  // records that the next two decisions may write.
  record_t b_record;
  logic b_match;
  logic [KEY_BITS-1:0] b_key;
  logic b_brighter;
  logic b_ahead;
  record_t d_record;
  logic d_match;
  logic [KEY_BITS-1:0] d_key;
  logic d_brighter;
  logic d_ahead;

  ctg_slot u_pair_stage (
    .clk(clk),
    .rst_n(rst_n),
    .load_record(1'b1),
    .load_data(a_record),
    .allocate(1'b0),
    .merge(1'b0),
    .take_candidate(1'b0),
    .candidate('0),
    .retire(1'b1),
    .carry(1'b0),
    .next_candidate(a_record),
    .radius_square(radius_square),
    .agree_min(agree_min),
    .retire_x_bound('0),
    .head_x_bound('0),
    .list_y_min('0),
    .valid(),
    .record(b_record),
    .carried(),
    .match(b_match),
    .distance_key(b_key),
    .brighter(b_brighter),
    .ahead(b_ahead),
    .retire_ready(),
    .head_ready(),
    .list_bound()
  );

  ctg_slot u_decide_stage (
    .clk(clk),
    .rst_n(rst_n),
    .load_record(1'b1),
    .load_data(b_record),
    .allocate(1'b0),
    .merge(1'b0),
    .take_candidate(1'b0),
    .candidate('0),
    .retire(1'b1),
    .carry(1'b0),
    .next_candidate(a_record),
    .radius_square(radius_square),
    .agree_min(agree_min),
    .retire_x_bound('0),
    .head_x_bound('0),
    .list_y_min('0),
    .valid(),
    .record(d_record),
    .carried(),
    .match(d_match),
    .distance_key(d_key),
    .brighter(d_brighter),
    .ahead(d_ahead),
    .retire_ready(),
    .head_ready(),
    .list_bound()
  );

  // WINDOW SLOTS
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    ctg_slot u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .load_record(slot_load[i]),
      .load_data(head_record),
      .allocate(slot_allocate[i]),
      .merge(slot_merge[i]),
      .take_candidate(slot_take[i]),
      .candidate(d_record),
      .retire(slot_retire[i]),
      .carry(swap),
      .next_candidate(a_record),
      .radius_square(radius_square),
      .agree_min(agree_min),
      .retire_x_bound(retire_x_bound),
      .head_x_bound(head_x_bound),
      .list_y_min(list_y_min),
      .valid(slot_valid[i]),
      .record(slot_record[i]),
      .carried(slot_carried[i]),
      .match(slot_match[i]),
      .distance_key(slot_key[i]),
      .brighter(slot_brighter[i]),
      .ahead(slot_ahead[i]),
      .retire_ready(slot_retire_ready[i]),
      .head_ready(slot_head_ready[i]),
      .list_bound(slot_list_bound[i])
    );
  end

  // FREE SLOTS
  // Allocation takes the lowest free slot and a reload the highest, so the two
  // never meet in one clock.
  logic [SLOTS-1:0] lowest_free;
  logic [SLOTS-1:0] highest_free;

  always_comb begin
    logic below;
    logic above;
    below = 1'b1;
    above = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      lowest_free[i] = ~slot_valid[i] & below;
      below = below & slot_valid[i];
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      highest_free[i] = ~slot_valid[i] & above;
      above = above & slot_valid[i];
    end
  end

  // LAST WRITES
  // fresh marks the slot that the last decision wrote with candidate fields,
  // reloaded the slot that the last reload wrote. fresh_decide is a copy of
  // fresh for the decision loop alone, to keep the fan-out at its start small,
  // and synthesis must keep it apart.
  logic [SLOTS-1:0] fresh;
  logic [SLOTS-1:0] fresh_decide;
  logic fresh_any;
  logic [SLOTS-1:0] reloaded;

  // COMPARE AHEAD, DISTANCE STAGE
  logic [KEY_BITS-1:0] a_key [SLOTS];
  logic [SLOTS-1:0] a_match;
  logic [SLOTS-1:0] a_brighter;
  logic [SLOTS-1:0] a_ahead;
  logic [KEY_BITS-1:0] a_key_d;      // against the candidate now in stage d
  logic a_match_d;
  logic a_brighter_d;
  logic a_ahead_d;
  logic [KEY_BITS-1:0] a_key_b;      // against the candidate now in stage b
  logic a_match_b;
  logic a_brighter_b;
  logic a_ahead_b;

  always_ff @(posedge clk) begin
    a_key <= slot_key;
    a_match <= slot_match;
    a_brighter <= slot_brighter;
    a_ahead <= slot_ahead;
    a_key_d <= d_key;
    a_match_d <= d_match;
    a_brighter_d <= d_brighter;
    a_ahead_d <= d_ahead;
    a_key_b <= b_key;
    a_match_b <= b_match;
    a_brighter_b <= b_brighter;
    a_ahead_b <= b_ahead;
  end

  // COMPARE AHEAD, PAIR STAGE
  // The slot written by the decision of the last clock takes the results against
  // that candidate. The candidate now deciding is also ranked against every slot,
  // for the slot that it may write.
  logic [KEY_BITS-1:0] now_key [SLOTS];
  logic [SLOTS-1:0] now_match;
  logic [SLOTS-1:0] now_brighter;
  logic [SLOTS-1:0] now_ahead;
  logic [SLOTS-1:0] pair_match;
  logic [SLOTS-1:0] pair_brighter;
  logic [SLOTS-1:0] pair_ahead;
  logic [PAIRS-1:0] pair_nearer;
  logic [SLOTS-1:0] deciding_nearer;
  logic deciding_match;
  logic deciding_brighter;
  logic deciding_ahead;

  for (genvar i = 0; i < SLOTS; i++) begin : g_now
    assign now_key[i] = fresh[i] ? a_key_d : a_key[i];
    assign now_match[i] = fresh[i] ? a_match_d : a_match[i];
    assign now_brighter[i] = fresh[i] ? a_brighter_d : a_brighter[i];
    assign now_ahead[i] = fresh[i] ? a_ahead_d : (reloaded[i] | a_ahead[i]);
  end

  always_ff @(posedge clk) begin
    pair_match <= now_match;
    pair_brighter <= now_brighter;
    pair_ahead <= now_ahead;
    deciding_match <= a_match_b;
    deciding_brighter <= a_brighter_b;
    deciding_ahead <= a_ahead_b;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_pair_row
    always_ff @(posedge clk) begin
      deciding_nearer[i] <= a_key_b < now_key[i];
    end

    for (genvar j = i + 1; j < SLOTS; j++) begin : g_pair
      always_ff @(posedge clk) begin
        pair_nearer[pair_index(i, j)] <= now_key[i] < now_key[j];
      end
    end
  end

  // DECISION LOOP
  // Slot i wins when it matches and beats every other matching slot. The slot
  // written in the last clock holds the last candidate, so its row and column
  // come from the results against that candidate.
  logic [SLOTS-1:0] beats [SLOTS];
  logic [SLOTS-1:0] fresh_beats;
  logic fresh_wins;
  logic [SLOTS-1:0] winner;
  logic [SLOTS-1:0] decide_brighter;
  logic [SLOTS-1:0] decide_ahead;
  logic any_match;

  for (genvar i = 0; i < SLOTS; i++) begin : g_beats
    for (genvar j = 0; j < SLOTS; j++) begin : g_pair
      if (j == i) begin : g_self
        assign beats[i][j] = 1'b1;
      end else if (i < j) begin : g_upper
        assign beats[i][j] = ~pair_match[j] | fresh_decide[j] | pair_nearer[pair_index(i, j)];
      end else begin : g_lower
        assign beats[i][j] = ~pair_match[j] | fresh_decide[j] | ~pair_nearer[pair_index(j, i)];
      end
    end

    assign fresh_beats[i] = ~pair_match[i] | fresh_decide[i] | deciding_nearer[i];
    assign winner[i] = fresh_decide[i] ? fresh_wins : (pair_match[i] & (&beats[i]) & (~fresh_any | ~deciding_match | ~deciding_nearer[i]));
    assign decide_brighter[i] = fresh_decide[i] ? deciding_brighter : pair_brighter[i];
    assign decide_ahead[i] = fresh[i] ? deciding_ahead : (reloaded[i] | pair_ahead[i]);
  end

  assign fresh_wins = deciding_match & (&fresh_beats);
  assign any_match = (fresh_any & deciding_match) | (|(pair_match & ~fresh_decide));
  assign allocated = d_valid & ~any_match;
  assign slot_merge = {SLOTS{d_valid}} & winner;
  assign slot_allocate = {SLOTS{allocated}} & lowest_free;
  assign slot_take = (slot_merge & decide_brighter) | slot_allocate;
  assign slot_load = {SLOTS{reload_go}} & load_target;

  logic [SLOTS-1:0] taken_ahead;

  always_ff @(posedge clk) begin
    taken_ahead <= decide_ahead;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
      fresh_decide <= '0;
      fresh_any <= 1'b0;
      reloaded <= '0;
      event_merge <= 1'b0;
    end else begin
      fresh <= slot_take;
      fresh_decide <= slot_take;
      fresh_any <= |slot_take;
      reloaded <= slot_load;
      event_merge <= d_valid & any_match;
    end
  end

  // COLUMN ORDER
  // x_before holds, for each slot pair, whether the lower-numbered slot comes
  // first in x. A reload always goes last, and a written candidate goes behind
  // records of equal x, so the order stays total. The update for a written
  // candidate is made one clock late, from fresh, to keep it out of the loop.
  // The retire bound of that clock still holds the candidate's column, so the
  // list path cannot pick the slot before its order is known.
  logic [PAIRS-1:0] x_before;
  logic [SLOTS-1:0] first [SLOTS];
  logic [SLOTS-1:0] fresh_ahead;

  assign fresh_ahead = reloaded | taken_ahead;

  for (genvar i = 0; i < SLOTS; i++) begin : g_order_row
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_order
      always_ff @(posedge clk) begin
        if (slot_load[i]) begin
          x_before[pair_index(i, j)] <= 1'b0;
        end else if (slot_load[j]) begin
          x_before[pair_index(i, j)] <= 1'b1;
        end else if (fresh[i]) begin
          x_before[pair_index(i, j)] <= fresh_ahead[j];
        end else if (fresh[j]) begin
          x_before[pair_index(i, j)] <= ~fresh_ahead[i];
        end
      end
    end

    for (genvar j = 0; j < SLOTS; j++) begin : g_first
      if (j == i) begin : g_self
        assign first[i][j] = 1'b1;
      end else if (i < j) begin : g_upper
        assign first[i][j] = x_before[pair_index(i, j)];
      end else begin : g_lower
        assign first[i][j] = ~x_before[pair_index(j, i)];
      end
    end
  end

  // RETIREMENT
  // A record leaves the window once no later candidate of the row can reach it.
  // The list path takes the lowest x, which keeps the written bank sorted, and
  // the template path the lowest slot, because template order is free.
  logic [SLOTS-1:0] list_ready;
  logic [SLOTS-1:0] template_ready;
  logic [SLOTS-1:0] list_pick;
  logic [SLOTS-1:0] template_pick;
  logic list_go;
  logic template_go;
  logic pending_valid;
  record_t pending_record;
  logic out_free;
  record_t list_record;
  record_t template_record;
  logic lw_valid;
  record_t lw_record;
  logic template_free;
  logic pass_valid;
  logic list_write;
  record_t list_write_record;
  logic out_take;
  record_t out_record;
  logic [BOUND_BITS-1:0] list_head_bound;
  logic [BOUND_BITS-1:0] next_head_x_bound;
  logic [SLOTS-1:0] list_take;              // slots leaving for the write bank
  logic list_leave;
  logic list_leave_second;

  assign list_ready = slot_valid & slot_list_bound & slot_retire_ready & slot_head_ready;
  assign template_ready = slot_valid & ~slot_list_bound & (slot_retire_ready | slot_carried);

  for (genvar i = 0; i < SLOTS; i++) begin : g_list_pick
    assign list_pick[i] = list_ready[i] & (&(~list_ready | first[i]));
  end

  always_comb begin
    logic below;
    below = 1'b1;
    for (int i = 0; i < SLOTS; i++) begin
      template_pick[i] = template_ready[i] & below;
      below = below & ~template_ready[i];
    end
  end

  assign out_free = ~tmpl_valid | tmpl_ready;
  assign list_go = |list_pick;
  assign template_free = ~pending_valid | out_free;
  assign template_go = (|template_ready) & template_free & ~skip_template;
  assign slot_retire = list_take | (template_pick & {SLOTS{template_go}});

  always_comb begin
    list_record = '0;
    template_record = '0;
    for (int i = 0; i < SLOTS; i++) begin
      list_record = list_record | (slot_record[i] & {RECORD_BITS{list_pick[i]}});
      template_record = template_record | (slot_record[i] & {RECORD_BITS{template_pick[i]}});
    end
  end

  // FREE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= FREE_BITS'(SLOTS);
    end else begin
      free_count <= free_count + FREE_BITS'(list_leave) + FREE_BITS'(list_leave_second) + FREE_BITS'(template_go)
                  - FREE_BITS'(reload_go) - FREE_BITS'(allocated);
    end
  end

  // HEAD BOUND
  // Only records below the list head may go to the write bank, so that it stays
  // in column order.
  always_comb begin
    if (read_done) begin
      list_head_bound = UNBOUNDED;
    end else if (head_valid) begin
      list_head_bound = {1'b0, head_record.x} + 1'b1;
    end else begin
      list_head_bound = '0;
    end
  end

  // SKIP
  // The list head is out of reach of every candidate in the pipeline, because
  // each one entered only once its reach was loaded, and later candidates of the
  // row come at or after the last column queued. A head below the reach of that
  // column and out of reach of every queued candidate is needed by no candidate
  // of the row, so it takes no slot. It waits in the pass queue for the write
  // bank, or leaves at once as a template. With the pass queue full or the
  // template output busy it is reloaded into a slot.
  if (PASS > 0) begin : g_skip
    localparam int PASS_BITS = $clog2(PASS + 1);
    localparam int STAGE = 8;
    localparam int STAGE_BITS = $clog2(STAGE + 1);

    logic [BOUND_BITS-1:0] head_low_x;
    logic [ITEMS-1:0] queued_clear;
    logic head_skip;
    logic head_list_bound;

    assign head_low_x = {1'b0, head_record.x} + BOUND_BITS'(80);

    for (genvar k = 0; k < ITEMS; k++) begin : g_clear
      assign queued_clear[k] = (QUEUE_BITS'(k) >= queue_count) | (queue[k].kind != ITEM_CANDIDATE)
                             | ({1'b0, head_record.x} >= queue[k].reach) | (head_low_x <= queue[k].reach);
    end

    assign head_skip = ~busy & (head_low_x <= ahead_reach) & (&queued_clear);
    assign head_list_bound = {1'b0, head_record.y} >= list_y_min;

    // PASS QUEUE
    // Skipped records wait here in x order. The head bound stops at the pass
    // head, so slot records of lower x leave for the write bank first, and the
    // pass head follows once none is left and the retirement bound has passed it.
    record_t pass_head;
    record_t pass_next;
    logic [PASS_BITS-1:0] pass_count;
    logic pass_any;
    logic pass_pop;
    logic pass_list_ready;
    logic pass_template_go;

    assign pass_any = pass_count != '0;
    assign pass_push = head_wanted & head_skip & head_list_bound & (pass_count != PASS_BITS'(PASS));
    assign skip_template = head_wanted & head_skip & ~head_list_bound & template_free;
    assign pass_list_ready = pass_any & ({1'b0, pass_head.y} >= list_y_min)
                           & ({1'b0, pass_head.x} < retire_x_bound) & ~(|list_ready);

    // WRITE STAGE
    // Records for the write bank leave the slots two a clock, lowest x first,
    // and the write port drains the stage one a clock. Every record in the stage
    // lies below the retirement bound and the head bound, so none left in the
    // slots can come before it. With the stage empty the first goes straight to
    // the port.
    record_t stage_head;
    logic [STAGE_BITS-1:0] stage_count;
    logic [STAGE_BITS-1:0] stage_room;
    logic stage_valid;
    logic stage_list_go;
    logic stage_template_go;
    logic stage_pop;
    logic [SLOTS-1:0] rest_ready;
    logic [SLOTS-1:0] second_pick;
    logic second_go;
    record_t second_record;
    logic first_go;
    record_t first_record;
    logic first_leaves;
    logic push_first;
    logic push_second;

    assign stage_valid = stage_count != '0;
    assign stage_list_go = stage_valid & ({1'b0, stage_head.y} >= list_y_min);
    assign stage_template_go = stage_valid & ({1'b0, stage_head.y} < list_y_min) & ~(|template_ready)
                             & template_free & ~skip_template;
    assign pass_template_go = pass_any & ({1'b0, pass_head.y} < list_y_min) & ~(|template_ready)
                            & template_free & ~skip_template & ~stage_template_go;
    assign pass_valid = pass_any | stage_valid;

    assign rest_ready = list_ready & ~list_pick;

    for (genvar i = 0; i < SLOTS; i++) begin : g_second
      assign second_pick[i] = rest_ready[i] & (&(~rest_ready | first[i]));
    end

    assign second_go = |second_pick;

    always_comb begin
      second_record = '0;
      for (int i = 0; i < SLOTS; i++) begin
        second_record = second_record | (slot_record[i] & {RECORD_BITS{second_pick[i]}});
      end
    end

    // The first record is the lowest slot record, or else the pass head.
    // list_record is zero unless a slot is picked.
    assign first_go = list_go | pass_list_ready;
    assign first_record = list_record | (pass_head & {RECORD_BITS{~list_go}});
    assign stage_pop = stage_list_go | stage_template_go;
    assign stage_room = STAGE_BITS'(STAGE) - stage_count;
    assign push_first = first_go & stage_valid & (stage_room != '0);
    assign push_second = second_go & (~stage_valid | (stage_room > STAGE_BITS'(1)));
    assign first_leaves = ~stage_valid | push_first;

    assign list_take = (list_pick & {SLOTS{first_leaves}}) | (second_pick & {SLOTS{push_second}});
    assign pass_pop = (pass_list_ready & first_leaves) | pass_template_go;

    ctg_record_queue #(
      .DEPTH(PASS)
    ) u_pass (
      .clk(clk),
      .rst_n(rst_n),
      .push_first(pass_push),
      .first_record(head_record),
      .push_second(1'b0),
      .second_record(head_record),
      .pop(pass_pop),
      .count(pass_count),
      .head(pass_head),
      .next(pass_next)
    );

    ctg_record_queue #(
      .DEPTH(STAGE)
    ) u_stage (
      .clk(clk),
      .rst_n(rst_n),
      .push_first(push_first),
      .first_record(first_record),
      .push_second(push_second),
      .second_record(second_record),
      .pop(stage_pop),
      .count(stage_count),
      .head(stage_head),
      .next()
    );

    assign list_write = stage_list_go | (~stage_valid & first_go);
    assign list_write_record = stage_valid ? stage_head : first_record;
    assign out_take = template_go | stage_template_go | pass_template_go | skip_template;
    assign out_record = skip_template ? head_record
                      : stage_template_go ? stage_head
                      : template_record | (pass_head & {RECORD_BITS{pass_template_go}});

    // ROOM
    // Slots that retire at this edge count as room. A reload with no free slot
    // beyond those of the pipeline takes one of them, because a load wins over a
    // retirement in the slot, and a retiring record is out of every pipeline
    // candidate's reach.
    logic [SLOTS-1:0] leaving_first;
    logic reuse;

    assign list_leave = list_go & first_leaves;
    assign list_leave_second = push_second;
    assign room = spare + SPARE_BITS'(list_leave) + SPARE_BITS'(list_leave_second) + SPARE_BITS'(template_go);
    assign reuse = ~(spare > SPARE_BITS'(enter));

    always_comb begin
      logic below;
      below = 1'b1;
      for (int i = 0; i < SLOTS; i++) begin
        leaving_first[i] = slot_retire[i] & below;
        below = below & ~slot_retire[i];
      end
    end

    assign load_target = reuse ? leaving_first : highest_free;

    // The head bound is that of the next clock's pass head. A bound one clock
    // old would hold the write port for a clock after each pass record. Both
    // choices are formed ahead, so that pass_pop only selects.
    logic [BOUND_BITS-1:0] empty_bound;
    logic [BOUND_BITS-1:0] bound_after_pop;
    logic [BOUND_BITS-1:0] bound_after_stay;

    always_comb begin
      empty_bound = pass_push ? {1'b0, head_record.x} + 1'b1 : list_head_bound;

      if (pass_count > PASS_BITS'(1)) begin
        bound_after_pop = {1'b0, pass_next.x} + 1'b1;
      end else begin
        bound_after_pop = empty_bound;
      end

      if (pass_any) begin
        bound_after_stay = {1'b0, pass_head.x} + 1'b1;
      end else begin
        bound_after_stay = empty_bound;
      end

      next_head_x_bound = pass_pop ? bound_after_pop : bound_after_stay;
    end
  end else begin : g_no_skip
    assign room = spare;
    assign load_target = highest_free;
    assign list_take = list_pick;
    assign list_leave = list_go;
    assign list_leave_second = 1'b0;
    assign pass_push = 1'b0;
    assign skip_template = 1'b0;
    assign pass_valid = 1'b0;
    assign list_write = list_go;
    assign list_write_record = list_record;
    assign out_take = template_go;
    assign out_record = template_record;
    assign next_head_x_bound = list_head_bound;
  end

  // LIST WRITE
  always_ff @(posedge clk) begin
    lw_record <= list_write_record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lw_valid <= 1'b0;
    end else begin
      lw_valid <= list_write;
    end
  end

  ctg_cand_list u_list (
    .clk(clk),
    .rst_n(rst_n),
    .swap(swap),
    .write_valid(lw_valid),
    .write_record(lw_record),
    .read_pop(reload_go | skip_go),
    .head_valid(head_valid),
    .head_record(head_record),
    .head_last(head_last),
    .second_valid(second_valid),
    .second_x(second_x),
    .read_done(read_done)
  );

  // ROW AND STRIP END
  logic pipeline_empty;
  logic [ROW_BITS:0] next_row;

  assign pipeline_empty = ~a_valid & ~b_valid & ~d_valid;
  assign swap = closing & pipeline_empty & read_done & ~pass_valid & ~lw_valid & ~(|(slot_valid & slot_list_bound));
  assign finish = ending & pipeline_empty & read_done & ~pass_valid & ~(|slot_valid) & out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      ending <= 1'b0;
      next_row <= '0;
    end else begin
      if (head_row_end) begin
        closing <= 1'b1;
        next_row <= {1'b0, queue[0].row} + 1'b1;
      end else if (swap) begin
        closing <= 1'b0;
      end

      if (head_strip_end) begin
        ending <= 1'b1;
      end else if (finish) begin
        ending <= 1'b0;
      end
    end
  end

  // LOOKAHEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      barrier <= 1'b0;
      ahead_reach <= '0;
    end else begin
      if (push & ~arriving_in_row) begin
        barrier <= 1'b1;
      end else if (swap | finish | start) begin
        barrier <= 1'b0;
      end

      if (swap) begin
        ahead_reach <= '0;
      end else if (push & arriving_in_row & (arriving.reach > ahead_reach)) begin
        ahead_reach <= arriving.reach;
      end
    end
  end

  // STRIP SETTINGS
  always_ff @(posedge clk) begin
    if (start) begin
      radius_square <= 11'({5'b00000, queue[0].radius} * {5'b00000, queue[0].radius});
      agree_min <= queue[0].agree;
    end
  end

  // BOUNDS
  // The bounds are registered. Within a row they only grow, so a bound one clock
  // old is safe, and each swap or strip start sets them back to zero.
  logic [COLUMN_BITS:0] last_column;
  logic [COLUMN_BITS:0] bound_column;
  logic bound_open;

  always_comb begin
    bound_open = 1'b0;
    bound_column = last_column;
    if (d_valid) begin
      bound_column = d_column;
    end else if (b_valid) begin
      bound_column = b_column;
    end else if (a_valid) begin
      bound_column = a_column;
    end else if (waiting) begin
      bound_column = queue[0].column;
    end else if (busy) begin
      bound_open = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= '0;
    end else if (swap) begin
      last_column <= '0;
    end else if (enter) begin
      last_column <= queue[0].column;
    end else if (head_progress & ~head_row_end & (queue[0].column > last_column)) begin
      last_column <= queue[0].column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_x_bound <= '0;
      head_x_bound <= '0;
      list_y_min <= '0;
    end else if (start | swap) begin
      retire_x_bound <= '0;
      head_x_bound <= '0;
      if (swap & (next_row > 11'd1)) begin
        list_y_min <= {next_row, 4'b0000} - BOUND_BITS'(23);
      end else begin
        list_y_min <= '0;
      end
    end else begin
      if (bound_open) begin
        retire_x_bound <= UNBOUNDED;
      end else if (bound_column > 11'd2) begin
        retire_x_bound <= {bound_column, 4'b0000} - BOUND_BITS'(39);
      end else begin
        retire_x_bound <= '0;
      end

      head_x_bound <= next_head_x_bound;

      if (head_strip_end) begin
        list_y_min <= UNBOUNDED;
      end
    end
  end

  // TEMPLATE OUTPUT
  // Each template waits in pending until the next one comes or the strip ends,
  // so that the last one can carry tmpl_last.
  always_ff @(posedge clk) begin
    if (out_take) begin
      pending_record <= out_record;
    end

    if (out_take & pending_valid) begin
      tmpl_record <= pending_record;
    end else if (finish) begin
      tmpl_record <= pending_valid ? pending_record : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      tmpl_valid <= 1'b0;
      tmpl_last <= 1'b0;
    end else begin
      if (out_take) begin
        pending_valid <= 1'b1;
      end else if (finish) begin
        pending_valid <= 1'b0;
      end

      if ((out_take & pending_valid) | finish) begin
        tmpl_valid <= 1'b1;
        tmpl_last <= finish;
      end else if (tmpl_ready) begin
        tmpl_valid <= 1'b0;
      end
    end
  end

endmodule
