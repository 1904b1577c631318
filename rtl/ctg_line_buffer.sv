// Line buffers of the two rows above the incoming one, and the zero pass that closes a strip.
module ctg_line_buffer
  import ctg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // LANE STREAM
  input  logic rx_valid,
  input  logic rx_start,
  input  logic rx_end,
  input  logic rx_last,
  input  logic [SUM_BITS-1:0] rx_intensity_min,
  input  logic [PURITY_BITS-1:0] rx_purity_min,
  input  logic [RADIUS_BITS-1:0] rx_merge_radius,
  input  logic [AGREE_BITS-1:0] rx_agree_min,
  input  logic [ENTRY_BITS-1:0] lane_entry [PIXELS_PER_BEAT],
  input  logic rx_stop,

  // WINDOW TO THE NMS
  output logic window_valid,
  output logic [COLUMN_BITS-3:0] window_group,
  output logic window_skip,                                  // judgement made already
  output logic window_hold,                                  // keep the history
  output logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] window_up_sum,
  output logic [PIXELS_PER_BEAT-1:0][ENTRY_BITS-1:0] window_centre_entry,
  output logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] window_down_sum,
  output logic window_centre_valid,
  output logic window_centre_first,
  output logic window_centre_last,
  output logic [ROW_BITS-1:0] window_centre_row,
  output logic [SUM_BITS-1:0] window_intensity_min,
  output logic [PURITY_BITS-1:0] window_purity_min,
  output logic [RADIUS_BITS-1:0] window_merge_radius,
  output logic [AGREE_BITS-1:0] window_agree_min
);

  localparam int GROUP_BITS = COLUMN_BITS - 2;
  localparam int STEP_BITS = GROUP_BITS + 1;
  localparam int ZERO_STEPS = GROUPS_PER_ROW + 1;
  localparam int TAG_BITS = 3 + ROW_BITS + SUM_BITS + PURITY_BITS + RADIUS_BITS + AGREE_BITS;

  // SIDE BAND DELAY
  logic [LANE_LATENCY-1:0] valid_delay;
  logic [LANE_LATENCY-1:0] start_delay;
  logic [LANE_LATENCY-1:0] end_delay;
  logic [LANE_LATENCY-1:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      start_delay <= '0;
      end_delay <= '0;
      last_delay <= '0;
    end else begin
      valid_delay[0] <= rx_valid;
      start_delay[0] <= rx_start;
      end_delay[0] <= rx_end;
      last_delay[0] <= rx_last;
      for (int stage = 1; stage < LANE_LATENCY; stage++) begin
        valid_delay[stage] <= valid_delay[stage-1];
        start_delay[stage] <= start_delay[stage-1];
        end_delay[stage] <= end_delay[stage-1];
        last_delay[stage] <= last_delay[stage-1];
      end
    end
  end

  logic beat_valid;
  logic beat_start;
  logic beat_end;
  logic beat_last;

  assign beat_valid = valid_delay[LANE_LATENCY-1];
  assign beat_start = start_delay[LANE_LATENCY-1];
  assign beat_end = end_delay[LANE_LATENCY-1];
  assign beat_last = last_delay[LANE_LATENCY-1];

  // ROW STATE
  logic [GROUP_BITS-1:0] beat_group;                         // group of the next beat
  logic [ROW_BITS-1:0] incoming_row;
  logic write_bank;                                          // bank of the incoming row
  logic [SUM_BITS-1:0] incoming_intensity_min;
  logic [PURITY_BITS-1:0] incoming_purity_min;
  logic [RADIUS_BITS-1:0] incoming_merge_radius;
  logic [AGREE_BITS-1:0] incoming_agree_min;
  logic centre_valid;
  logic centre_first;
  logic centre_last;
  logic [ROW_BITS-1:0] centre_row;
  logic [SUM_BITS-1:0] centre_intensity_min;
  logic [PURITY_BITS-1:0] centre_purity_min;
  logic [RADIUS_BITS-1:0] centre_merge_radius;
  logic [AGREE_BITS-1:0] centre_agree_min;

  // ZERO PASS STATE
  logic zero_active;
  logic [STEP_BITS-1:0] zero_position;
  logic [STEP_BITS-1:0] skip_limit;                          // positions below it are judged
  logic [GROUP_BITS-1:0] hold_limit;                         // groups below it are overwritten

  // STEP DECODE
  logic step_real;
  logic step_zero;
  logic step_valid;
  logic step_read;
  logic [GROUP_BITS-1:0] step_group;
  logic [STEP_BITS-1:0] step_position;
  logic step_skip;
  logic step_hold;
  logic [STEP_BITS-1:0] cut_limit;
  logic [STEP_BITS-1:0] skip_bound;
  logic [GROUP_BITS-1:0] hold_bound;
  logic [ROW_BITS-1:0] row_now;
  logic [SUM_BITS-1:0] intensity_min_now;
  logic [PURITY_BITS-1:0] purity_min_now;
  logic [RADIUS_BITS-1:0] merge_radius_now;
  logic [AGREE_BITS-1:0] agree_min_now;
  logic step_centre_last;

  assign step_real = beat_valid;
  assign step_zero = !beat_valid && zero_active && (zero_position < STEP_BITS'(ZERO_STEPS)) && !rx_stop;
  assign step_valid = step_real || step_zero;
  assign step_read = step_real || (step_zero && !zero_position[GROUP_BITS]);
  assign step_group = step_real ? (beat_start ? '0 : beat_group) : zero_position[GROUP_BITS-1:0];
  assign step_position = step_real ? {1'b0, step_group} : zero_position;
  assign row_now = beat_start ? '0 : incoming_row;

  // SUPPRESSION
  // Positions that a zero pass has judged are skipped by the pass that follows it. A start
  // beat that cuts a row short finds the positions below beat_group judged in the same way.
  assign cut_limit = {1'b0, beat_group};
  assign skip_bound = (step_real && beat_start && (cut_limit > skip_limit)) ? cut_limit : skip_limit;
  assign step_skip = step_position < skip_bound;

  // After a start beat that cuts a row short, row y-2 is overwritten below the cut by the
  // unfinished row. Steps at those groups leave the NMS history alone, so the last group
  // sent before the cut is judged with its own rows above and below.
  assign hold_bound = (step_real && beat_start && (beat_group > hold_limit)) ? beat_group : hold_limit;
  assign step_hold = step_real && (step_group < hold_bound);

  // The set is taken from the lane stream when the delayed start beat arrives.
  // It is still the strip's own set then, because the next start is a row away.
  assign intensity_min_now = beat_start ? rx_intensity_min : incoming_intensity_min;
  assign purity_min_now = beat_start ? rx_purity_min : incoming_purity_min;
  assign merge_radius_now = beat_start ? rx_merge_radius : incoming_merge_radius;
  assign agree_min_now = beat_start ? rx_agree_min : incoming_agree_min;

  // A start beat closes an unfinished strip, so its last full row is judged against zeros.
  assign step_centre_last = centre_last || (step_real && beat_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_group <= '0;
      incoming_row <= '0;
      write_bank <= 1'b0;
      incoming_intensity_min <= '0;
      incoming_purity_min <= '0;
      incoming_merge_radius <= '0;
      incoming_agree_min <= '0;
      centre_valid <= 1'b0;
      centre_first <= 1'b0;
      centre_last <= 1'b0;
      centre_row <= '0;
      centre_intensity_min <= '0;
      centre_purity_min <= '0;
      centre_merge_radius <= '0;
      centre_agree_min <= '0;
      zero_active <= 1'b0;
      zero_position <= '0;
      skip_limit <= '0;
      hold_limit <= '0;
    end else if (step_real) begin
      beat_group <= beat_last ? '0 : step_group + 1'b1;
      incoming_row <= beat_last ? row_now + 1'b1 : row_now;
      incoming_intensity_min <= intensity_min_now;
      incoming_purity_min <= purity_min_now;
      incoming_merge_radius <= merge_radius_now;
      incoming_agree_min <= agree_min_now;
      zero_active <= beat_last && beat_end;
      zero_position <= '0;
      skip_limit <= skip_bound;
      hold_limit <= hold_bound;
      if (beat_start) begin
        centre_last <= 1'b1;
      end
      if (beat_last) begin
        write_bank <= !write_bank;
        centre_valid <= 1'b1;
        centre_first <= (row_now == '0);
        centre_last <= beat_end;
        centre_row <= row_now;
        centre_intensity_min <= intensity_min_now;
        centre_purity_min <= purity_min_now;
        centre_merge_radius <= merge_radius_now;
        centre_agree_min <= agree_min_now;
        skip_limit <= (skip_bound == STEP_BITS'(ZERO_STEPS)) ? STEP_BITS'(1) : '0;
        hold_limit <= '0;
      end
    end else if (step_zero) begin
      zero_position <= zero_position + 1'b1;
      skip_limit <= zero_position + 1'b1;
    end
  end

  // WRITE STAGE
  logic write_real;
  logic write_row_bank;
  logic [GROUP_BITS-1:0] write_group;
  logic [PIXELS_PER_BEAT-1:0][ENTRY_BITS-1:0] write_entry;
  logic [1:0] write_enable;
  logic [1:0] read_enable;

  // The write of a beat trails its read by one clock. A read that would meet that
  // write on one word is dropped, which only a stream against the rules can cause.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_enable[bank] = write_real && (write_row_bank == bank[0]);
      read_enable[bank] = step_read && !(write_enable[bank] && (write_group == step_group));
    end
  end

  // MACROS
  logic [PIXELS_PER_BEAT-1:0][1:0][ENTRY_BITS-1:0] read_data;

  for (genvar lane = 0; lane < PIXELS_PER_BEAT; lane++) begin : g_lane
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      ctg_sram_256x32 u_sram (
        .clk(clk),
        .write_en(write_enable[bank]),
        .write_addr(write_group),
        .write_data(write_entry[lane]),
        .read_en(read_enable[bank]),
        .read_addr(step_group),
        .read_data(read_data[lane][bank])
      );
    end
  end

  // ALIGNMENT WITH THE READ DATA
  logic read_step;
  logic read_real;
  logic read_skip;
  logic read_hold;
  logic [GROUP_BITS-1:0] read_group;
  logic [TAG_BITS-1:0] write_tags;
  logic [TAG_BITS-1:0] read_tags;
  logic write_step;
  logic write_skip;
  logic write_hold;
  logic read_bank;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] read_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_step <= 1'b0;
      write_real <= 1'b0;
      read_step <= 1'b0;
      read_real <= 1'b0;
    end else begin
      write_step <= step_valid;
      write_real <= step_real;
      read_step <= write_step;
      read_real <= write_real;
    end
  end

  always_ff @(posedge clk) begin
    write_row_bank <= write_bank;
    write_group <= step_group;
    for (int lane = 0; lane < PIXELS_PER_BEAT; lane++) begin
      write_entry[lane] <= lane_entry[lane];
    end
    write_skip <= step_skip;
    write_hold <= step_hold;
    write_tags <= {centre_valid, centre_first, step_centre_last, centre_row, centre_intensity_min,
                   centre_purity_min, centre_merge_radius, centre_agree_min};
    read_bank <= write_row_bank;
    read_group <= write_group;
    read_skip <= write_skip;
    read_hold <= write_hold;
    read_tags <= write_tags;
    for (int lane = 0; lane < PIXELS_PER_BEAT; lane++) begin
      read_sum[lane] <= write_entry[lane][ENTRY_SUM_LSB+:SUM_BITS];
    end
  end

  // WINDOW REGISTER
  // Row y-2 sits in the bank that the incoming row writes, row y-1 in the other.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= read_step;
    end
  end

  always_ff @(posedge clk) begin
    window_group <= read_group;
    window_skip <= read_skip;
    window_hold <= read_hold;
    {window_centre_valid, window_centre_first, window_centre_last, window_centre_row,
     window_intensity_min, window_purity_min, window_merge_radius, window_agree_min} <= read_tags;
    for (int lane = 0; lane < PIXELS_PER_BEAT; lane++) begin
      window_up_sum[lane] <= read_data[lane][read_bank][ENTRY_SUM_LSB+:SUM_BITS];
      window_centre_entry[lane] <= read_data[lane][!read_bank];
      window_down_sum[lane] <= read_real ? read_sum[lane] : '0;
    end
  end

endmodule
