// 3x3 maxima of the centre row, their qualification and the items that frame rows and strips.
module ctg_nms
  import ctg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // WINDOW FROM THE LINE BUFFER
  input  logic window_valid,
  input  logic [COLUMN_BITS-3:0] window_group,
  input  logic window_skip,
  input  logic window_hold,
  input  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] window_up_sum,
  input  logic [PIXELS_PER_BEAT-1:0][ENTRY_BITS-1:0] window_centre_entry,
  input  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] window_down_sum,
  input  logic window_centre_valid,
  input  logic window_centre_first,
  input  logic window_centre_last,
  input  logic [ROW_BITS-1:0] window_centre_row,
  input  logic [SUM_BITS-1:0] window_intensity_min,
  input  logic [PURITY_BITS-1:0] window_purity_min,
  input  logic [RADIUS_BITS-1:0] window_merge_radius,
  input  logic [AGREE_BITS-1:0] window_agree_min,

  // SLOTS TO THE CANDIDATE FIFO
  output logic [1:0] slot_valid,
  output logic slot_candidate,                               // slot 0 has one, slot 1 always
  output logic slot_strip_start,                             // slot 0 only, before its candidate
  output logic [1:0] slot_row_close,                         // row close after the candidate
  output logic [1:0] slot_strip_end,                         // strip end after the row close
  output logic [1:0][COLUMN_BITS-1:0] slot_column,
  output logic [1:0][SUM_BITS-1:0] slot_sum,
  output logic [1:0][SIGNATURE_BITS-1:0] slot_signature,
  output logic [1:0][PURITY_BITS-1:0] slot_purity,
  output logic [1:0][SUM_BITS-1:0] slot_left_sum,
  output logic [1:0][SUM_BITS-1:0] slot_right_sum,
  output logic [1:0][SUM_BITS-1:0] slot_up_sum,
  output logic [1:0][SUM_BITS-1:0] slot_down_sum,
  output logic [RADIUS_BITS-1:0] slot_merge_radius,
  output logic [AGREE_BITS-1:0] slot_agree_min,

  // PROGRESS
  output logic progress_valid,
  output logic [ROW_BITS-1:0] progress_row,
  output logic [COLUMN_BITS:0] progress_column,

  // COUNT EVENTS
  output logic [1:0] event_candidate,
  output logic [1:0] event_reject,
  output logic [1:0] event_edge
);

  localparam int GROUP_BITS = COLUMN_BITS - 2;
  localparam int SPAN = PIXELS_PER_BEAT + 2;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = '1;

  // MASKED INCOMING GROUP
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] new_up_sum;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] new_centre_sum;
  logic [PIXELS_PER_BEAT-1:0][SIGNATURE_BITS-1:0] new_signature;
  logic [PIXELS_PER_BEAT-1:0][PURITY_BITS-1:0] new_purity;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] new_down_sum;
  logic mask_up;
  logic mask_centre;
  logic mask_down;

  assign mask_up = window_centre_valid && !window_centre_first;
  assign mask_centre = window_centre_valid;
  assign mask_down = window_centre_valid && !window_centre_last;

  always_comb begin
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
      new_up_sum[pixel] = mask_up ? window_up_sum[pixel] : '0;
      new_centre_sum[pixel] = mask_centre ? window_centre_entry[pixel][ENTRY_SUM_LSB+:SUM_BITS] : '0;
      new_signature[pixel] = mask_centre ? window_centre_entry[pixel][ENTRY_SIGNATURE_LSB+:SIGNATURE_BITS] : '0;
      new_purity[pixel] = mask_centre ? window_centre_entry[pixel][ENTRY_PURITY_LSB+:PURITY_BITS] : '0;
      new_down_sum[pixel] = mask_down ? window_down_sum[pixel] : '0;
    end
  end

  // COLUMN HISTORY
  // Group g-1 in full and the right column of group g-2, all three rows, as masked on arrival.
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] held_up_sum;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] held_centre_sum;
  logic [PIXELS_PER_BEAT-1:0][SIGNATURE_BITS-1:0] held_signature;
  logic [PIXELS_PER_BEAT-1:0][PURITY_BITS-1:0] held_purity;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] held_down_sum;
  logic [SUM_BITS-1:0] left_up_sum;
  logic [SUM_BITS-1:0] left_centre_sum;
  logic [SUM_BITS-1:0] left_down_sum;
  logic previous_valid;
  logic previous_first;
  logic previous_last;
  logic [ROW_BITS-1:0] previous_row;
  logic [SUM_BITS-1:0] previous_intensity_min;
  logic [PURITY_BITS-1:0] previous_purity_min;
  logic [RADIUS_BITS-1:0] previous_merge_radius;
  logic [AGREE_BITS-1:0] previous_agree_min;

  // Group 0 judges group 255 of the row before, with zeros on its right and that row's tags.
  logic wrap;
  logic history_load;

  assign wrap = (window_group == '0);
  assign history_load = window_valid && !window_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (history_load) begin
      previous_valid <= window_centre_valid;
    end
  end

  logic history_clk;

  ctg_clock_gate u_history_gate (
    .clk(clk),
    .enable(history_load),
    .scan_en(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    left_up_sum <= wrap ? '0 : held_up_sum[PIXELS_PER_BEAT-1];
    left_centre_sum <= wrap ? '0 : held_centre_sum[PIXELS_PER_BEAT-1];
    left_down_sum <= wrap ? '0 : held_down_sum[PIXELS_PER_BEAT-1];
    held_up_sum <= new_up_sum;
    held_centre_sum <= new_centre_sum;
    held_signature <= new_signature;
    held_purity <= new_purity;
    held_down_sum <= new_down_sum;
    previous_first <= window_centre_first;
    previous_last <= window_centre_last;
    previous_row <= window_centre_row;
    previous_intensity_min <= window_intensity_min;
    previous_purity_min <= window_purity_min;
    previous_merge_radius <= window_merge_radius;
    previous_agree_min <= window_agree_min;
  end

  // JUDGED WINDOW
  logic [SPAN-1:0][SUM_BITS-1:0] up_row;
  logic [SPAN-1:0][SUM_BITS-1:0] centre_row;
  logic [SPAN-1:0][SUM_BITS-1:0] down_row;
  logic judged_valid;
  logic [SUM_BITS-1:0] judged_intensity_min;
  logic [PURITY_BITS-1:0] judged_purity_min;

  always_comb begin
    up_row[0] = left_up_sum;
    centre_row[0] = left_centre_sum;
    down_row[0] = left_down_sum;
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
      up_row[pixel+1] = held_up_sum[pixel];
      centre_row[pixel+1] = held_centre_sum[pixel];
      down_row[pixel+1] = held_down_sum[pixel];
    end
    up_row[SPAN-1] = wrap ? '0 : new_up_sum[0];
    centre_row[SPAN-1] = wrap ? '0 : new_centre_sum[0];
    down_row[SPAN-1] = wrap ? '0 : new_down_sum[0];
  end

  assign judged_valid = wrap ? previous_valid : window_centre_valid;
  assign judged_intensity_min = wrap ? previous_intensity_min : window_intensity_min;
  assign judged_purity_min = wrap ? previous_purity_min : window_purity_min;

  // MAXIMUM RULE AND QUALIFICATION
  logic [PIXELS_PER_BEAT-1:0] is_maximum;
  logic [PIXELS_PER_BEAT-1:0] qualifies;

  always_comb begin
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
      is_maximum[pixel] = (centre_row[pixel+1] >= up_row[pixel])
                        && (centre_row[pixel+1] >= up_row[pixel+1])
                        && (centre_row[pixel+1] >= up_row[pixel+2])
                        && (centre_row[pixel+1] >= centre_row[pixel])
                        && (centre_row[pixel+1] > centre_row[pixel+2])
                        && (centre_row[pixel+1] > down_row[pixel])
                        && (centre_row[pixel+1] > down_row[pixel+1])
                        && (centre_row[pixel+1] > down_row[pixel+2]);
      qualifies[pixel] = (centre_row[pixel+1] >= judged_intensity_min)
                       && (held_purity[pixel] >= judged_purity_min);
    end
  end

  // JUDGED STAGE
  logic judge;
  logic [PIXELS_PER_BEAT-1:0] judge_maximum;
  logic [PIXELS_PER_BEAT-1:0] judge_qualifies;
  logic [GROUP_BITS-1:0] judge_group;
  logic judge_first;
  logic judge_last;
  logic [ROW_BITS-1:0] judge_row;
  logic [RADIUS_BITS-1:0] judge_merge_radius;
  logic [AGREE_BITS-1:0] judge_agree_min;
  logic [SPAN-1:0][SUM_BITS-1:0] judge_centre_sum;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] judge_up_sum;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] judge_down_sum;
  logic [PIXELS_PER_BEAT-1:0][SIGNATURE_BITS-1:0] judge_signature;
  logic [PIXELS_PER_BEAT-1:0][PURITY_BITS-1:0] judge_purity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge <= 1'b0;
    end else begin
      judge <= window_valid && !window_skip && judged_valid;
    end
  end

  always_ff @(posedge clk) begin
    judge_maximum <= is_maximum;
    judge_qualifies <= qualifies;
    judge_group <= window_group - 1'b1;
    judge_first <= wrap ? previous_first : window_centre_first;
    judge_last <= wrap ? previous_last : window_centre_last;
    judge_row <= wrap ? previous_row : window_centre_row;
    judge_merge_radius <= wrap ? previous_merge_radius : window_merge_radius;
    judge_agree_min <= wrap ? previous_agree_min : window_agree_min;
    judge_centre_sum <= centre_row;
    for (int pixel = 0; pixel < PIXELS_PER_BEAT; pixel++) begin
      judge_up_sum[pixel] <= up_row[pixel+1];
      judge_down_sum[pixel] <= down_row[pixel+1];
    end
    judge_signature <= held_signature;
    judge_purity <= held_purity;
  end

  // CANDIDATE SELECTION
  // No two maxima touch, so a group holds at most two: pixels 0 and 2, 0 and 3, or 1 and 3.
  logic [PIXELS_PER_BEAT-1:0] candidate;
  logic [PIXELS_PER_BEAT-1:0] reject;
  logic [PIXELS_PER_BEAT-1:0] edge_column;
  logic [PIXELS_PER_BEAT-1:0] edge_candidate;
  logic [1:0] candidate_count;
  logic [1:0] reject_count;
  logic [1:0] edge_count;
  logic [1:0][1:0] pick;
  logic starts_strip;
  logic closes_row;

  always_comb begin
    candidate = judge_maximum & judge_qualifies & {PIXELS_PER_BEAT{judge}};
    reject = judge_maximum & ~judge_qualifies & {PIXELS_PER_BEAT{judge}};
    edge_column[0] = (judge_group == '0);
    edge_column[1] = (judge_group == '0);
    edge_column[2] = (judge_group == LAST_GROUP);
    edge_column[3] = (judge_group == LAST_GROUP);
    edge_candidate = candidate & edge_column;
    candidate_count = 2'(candidate[0]) + 2'(candidate[1]) + 2'(candidate[2]) + 2'(candidate[3]);
    reject_count = 2'(reject[0]) + 2'(reject[1]) + 2'(reject[2]) + 2'(reject[3]);
    edge_count = 2'(edge_candidate[0]) + 2'(edge_candidate[1]) + 2'(edge_candidate[2]) + 2'(edge_candidate[3]);
    pick[0] = candidate[0] ? 2'd0 : (candidate[1] ? 2'd1 : (candidate[2] ? 2'd2 : 2'd3));
    pick[1] = candidate[3] ? 2'd3 : 2'd2;
    starts_strip = judge && judge_first && (judge_group == '0);
    closes_row = judge && (judge_group == LAST_GROUP);
  end

  // SLOT REGISTERS
  // One candidate takes the strip start before it and the row close after it. With two,
  // the first takes the start and the second the close, because both never meet in a group.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      event_candidate <= '0;
      event_reject <= '0;
      event_edge <= '0;
      progress_valid <= 1'b0;
    end else begin
      slot_valid[0] <= (candidate_count != 2'd0) || starts_strip || closes_row;
      slot_valid[1] <= (candidate_count == 2'd2);
      event_candidate <= candidate_count;
      event_reject <= reject_count;
      event_edge <= edge_count;
      if (judge) begin
        progress_valid <= !closes_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_candidate <= (candidate_count != 2'd0);
    slot_strip_start <= starts_strip;
    slot_row_close[0] <= closes_row && (candidate_count != 2'd2);
    slot_row_close[1] <= closes_row;
    slot_strip_end[0] <= closes_row && judge_last && (candidate_count != 2'd2);
    slot_strip_end[1] <= closes_row && judge_last;
    for (int slot = 0; slot < 2; slot++) begin
      slot_column[slot] <= {judge_group, pick[slot]};
      slot_sum[slot] <= judge_centre_sum[pick[slot]+1];
      slot_signature[slot] <= judge_signature[pick[slot]];
      slot_purity[slot] <= judge_purity[pick[slot]];
      slot_left_sum[slot] <= judge_centre_sum[pick[slot]];
      slot_right_sum[slot] <= judge_centre_sum[pick[slot]+2];
      slot_up_sum[slot] <= judge_up_sum[pick[slot]];
      slot_down_sum[slot] <= judge_down_sum[pick[slot]];
    end
    slot_merge_radius <= judge_merge_radius;
    slot_agree_min <= judge_agree_min;
    if (judge) begin
      progress_row <= judge_row;
      progress_column <= {1'b0, judge_group + 1'b1, 2'b00};
    end
  end

  // CHECKS
  // They wait for the first reset, which a four-state run starts without.
  logic unreset;

  assign unreset = (rst_n !== 1'b1);

  at_most_two : assert property (@(posedge clk) disable iff (unreset) !judge || ($countones(judge_maximum) <= 2));

endmodule
