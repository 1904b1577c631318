// Three-point quadratic fit of a candidate's position on x and y, in 1/16 pixel.
module ctg_subpixel
  import ctg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // QUEUE FROM THE CANDIDATE FIFO
  input  logic queue_valid,
  output logic queue_ready,
  input  logic [1:0] queue_kind,
  input  logic [ROW_BITS-1:0] queue_row,
  input  logic [COLUMN_BITS:0] queue_column,
  input  logic [SUM_BITS-1:0] queue_sum,
  input  logic [SIGNATURE_BITS-1:0] queue_signature,
  input  logic [PURITY_BITS-1:0] queue_purity,
  input  logic [SUM_BITS-1:0] queue_left_sum,
  input  logic [SUM_BITS-1:0] queue_right_sum,
  input  logic [SUM_BITS-1:0] queue_up_sum,
  input  logic [SUM_BITS-1:0] queue_down_sum,
  input  logic [RADIUS_BITS-1:0] queue_merge_radius,
  input  logic [AGREE_BITS-1:0] queue_agree_min,

  // REFINED CANDIDATE STREAM
  output logic item_valid,
  input  logic item_ready,
  output logic [1:0] item_kind,
  output logic [ROW_BITS-1:0] item_row,
  output logic [COLUMN_BITS:0] item_column,
  output logic [RECORD_BITS-1:0] item_record,
  output logic [RADIUS_BITS-1:0] item_radius,
  output logic [AGREE_BITS-1:0] item_agree
);

  localparam int STAGES = 4;
  localparam int DIVISOR_BITS = SUM_BITS + 1;
  localparam int REMAINDER_BITS = SUM_BITS + 2;
  localparam int QUOTIENT_BITS = 3;
  localparam int CARRY_BITS = 2 + ROW_BITS + COLUMN_BITS + 1 + SUM_BITS + SIGNATURE_BITS + PURITY_BITS
                            + RADIUS_BITS + AGREE_BITS;

  // FIT PER AXIS
  // a is the neighbour before the maximum and c the one after it: d = 2b - a - c and
  // the offset is floor(8 |c - a| / d), taken as three restoring steps on |c - a| / d < 1.
  // Since b is at least a and c, |c - a| = d only where b equals a or c, which gives 8,
  // and d = 0 only where it equals both, which gives 0. Both come from the equalities,
  // so they need not wait for d.
  logic [1:0][SUM_BITS-1:0] before_sum;
  logic [1:0][SUM_BITS-1:0] after_sum;
  logic [1:0][DIVISOR_BITS-1:0] fit_divisor;
  logic [1:0][REMAINDER_BITS-1:0] fit_spread;
  logic [1:0] fit_negative;
  logic [1:0] fit_flat;
  logic [1:0] fit_full;

  assign before_sum[0] = queue_left_sum;
  assign after_sum[0] = queue_right_sum;
  assign before_sum[1] = queue_up_sum;
  assign after_sum[1] = queue_down_sum;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      fit_divisor[axis] = DIVISOR_BITS'({queue_sum, 1'b0} - {1'b0, before_sum[axis]} - {1'b0, after_sum[axis]});
      fit_negative[axis] = before_sum[axis] > after_sum[axis];
      fit_spread[axis] = fit_negative[axis] ? REMAINDER_BITS'(before_sum[axis] - after_sum[axis])
                                            : REMAINDER_BITS'(after_sum[axis] - before_sum[axis]);
      fit_flat[axis] = (before_sum[axis] == queue_sum) && (after_sum[axis] == queue_sum);
      fit_full[axis] = ((before_sum[axis] == queue_sum) || (after_sum[axis] == queue_sum)) && !fit_flat[axis];
    end
  end

  // PIPELINE
  // Every stage moves while the output skid register is empty. item_ready then only
  // reaches the output registers, and the latency stays fixed while the stream is not held.
  logic advance;
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0][CARRY_BITS-1:0] stage_carry;
  logic [STAGES-2:0][1:0][DIVISOR_BITS-1:0] stage_divisor;
  logic [STAGES-2:0][1:0][REMAINDER_BITS-1:0] stage_remainder;
  logic [STAGES-1:0][1:0] stage_negative;
  logic [STAGES-1:0][1:0] stage_flat;
  logic [STAGES-1:0][1:0] stage_full;
  logic [STAGES-1:1][1:0][REMAINDER_BITS-1:0] step_trial;
  logic [STAGES-1:1][1:0] step_bit;
  logic [1:0][0:0] high_quotient;                            // after stage 1
  logic [1:0][1:0] middle_quotient;                          // after stage 2
  logic [1:0][QUOTIENT_BITS-1:0] quotient;                   // after stage 3

  assign queue_ready = advance;

  // One restoring step in each of stages 1 to 3.
  always_comb begin
    for (int stage = 1; stage < STAGES; stage++) begin
      for (int axis = 0; axis < 2; axis++) begin
        step_trial[stage][axis] = {stage_remainder[stage-1][axis][REMAINDER_BITS-2:0], 1'b0}
                                - REMAINDER_BITS'(stage_divisor[stage-1][axis]);
        step_bit[stage][axis] = !step_trial[stage][axis][REMAINDER_BITS-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-2:0], queue_valid};
    end
  end

  logic stage_clk;

  ctg_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_carry[0] <= {queue_kind, queue_row, queue_column, queue_sum, queue_signature, queue_purity,
                       queue_merge_radius, queue_agree_min};
    stage_divisor[0] <= fit_divisor;
    stage_remainder[0] <= fit_spread;
    stage_negative[0] <= fit_negative;
    stage_flat[0] <= fit_flat;
    stage_full[0] <= fit_full;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_carry[stage] <= stage_carry[stage-1];
      stage_negative[stage] <= stage_negative[stage-1];
      stage_flat[stage] <= stage_flat[stage-1];
      stage_full[stage] <= stage_full[stage-1];
    end
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      stage_divisor[stage] <= stage_divisor[stage-1];
      for (int axis = 0; axis < 2; axis++) begin
        stage_remainder[stage][axis] <= step_bit[stage][axis] ? step_trial[stage][axis]
                                                              : {stage_remainder[stage-1][axis][REMAINDER_BITS-2:0], 1'b0};
      end
    end
    for (int axis = 0; axis < 2; axis++) begin
      high_quotient[axis] <= step_bit[1][axis];
      middle_quotient[axis] <= {high_quotient[axis], step_bit[2][axis]};
      quotient[axis] <= {middle_quotient[axis], step_bit[3][axis]};
    end
  end

  // POSITION
  // A negative offset borrows from the pixel: 16c - q = 16 (c - 1) + (16 - q).
  logic [1:0] last_kind;
  logic [ROW_BITS-1:0] last_row;
  logic [COLUMN_BITS:0] last_column;
  logic [SUM_BITS-1:0] last_sum;
  logic [SIGNATURE_BITS-1:0] last_signature;
  logic [PURITY_BITS-1:0] last_purity;
  logic [RADIUS_BITS-1:0] last_merge_radius;
  logic [AGREE_BITS-1:0] last_agree_min;
  logic [1:0][COLUMN_BITS-1:0] pixel;
  logic [1:0][3:0] offset;
  logic [1:0][POSITION_BITS-1:0] position;
  logic touches_edge;
  record_t record;

  assign {last_kind, last_row, last_column, last_sum, last_signature, last_purity, last_merge_radius,
          last_agree_min} = stage_carry[STAGES-1];
  assign pixel[0] = last_column[COLUMN_BITS-1:0];
  assign pixel[1] = last_row;

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      if (stage_flat[STAGES-1][axis]) begin
        offset[axis] = 4'd0;
      end else if (stage_full[STAGES-1][axis]) begin
        offset[axis] = 4'd8;
      end else begin
        offset[axis] = {1'b0, quotient[axis]};
      end
      if (stage_negative[STAGES-1][axis] && (offset[axis] != 4'd0)) begin
        position[axis] = {pixel[axis] - 1'b1, 4'(5'd16 - {1'b0, offset[axis]})};
      end else begin
        position[axis] = {pixel[axis], offset[axis]};
      end
    end
    touches_edge = (pixel[0][COLUMN_BITS-1:1] == '0) || (pixel[0][COLUMN_BITS-1:1] == '1);
    record = '0;
    if (last_kind == ITEM_CANDIDATE) begin
      record.x = position[0];
      record.y = position[1];
      record.sum = last_sum;
      record.signature = last_signature;
      record.purity = last_purity;
      record.edge_flag = touches_edge;
    end
  end

  // Fields that an item kind does not carry leave as zeros, so no stale value reaches merge-split.
  logic [RADIUS_BITS-1:0] strip_radius;
  logic [AGREE_BITS-1:0] strip_agree;

  assign strip_radius = (last_kind == ITEM_STRIP_START) ? last_merge_radius : '0;
  assign strip_agree = (last_kind == ITEM_STRIP_START) ? last_agree_min : '0;

  // OUTPUT AND SKID REGISTERS
  logic skid_valid;
  logic [1:0] skid_kind;
  logic [ROW_BITS-1:0] skid_row;
  logic [COLUMN_BITS:0] skid_column;
  logic [RECORD_BITS-1:0] skid_record;
  logic [RADIUS_BITS-1:0] skid_radius;
  logic [AGREE_BITS-1:0] skid_agree;
  logic take;
  logic arrive;

  assign advance = !skid_valid;
  assign take = item_valid && item_ready;
  assign arrive = advance && stage_valid[STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (take) begin
        skid_valid <= 1'b0;
      end
    end else if (!item_valid || take) begin
      item_valid <= arrive;
    end else if (arrive) begin
      skid_valid <= 1'b1;
    end
  end

  logic item_load;
  logic skid_load;
  logic item_clk;
  logic skid_clk;

  assign item_load = skid_valid ? take : (!item_valid || take);
  assign skid_load = !skid_valid && item_valid && !take;

  ctg_clock_gate u_item_gate (
    .clk(clk),
    .enable(item_load),
    .scan_en(scan_en),
    .gated_clk(item_clk)
  );

  ctg_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge item_clk) begin
    if (skid_valid) begin
      item_kind <= skid_kind;
      item_row <= skid_row;
      item_column <= skid_column;
      item_record <= skid_record;
      item_radius <= skid_radius;
      item_agree <= skid_agree;
    end else begin
      item_kind <= last_kind;
      item_row <= last_row;
      item_column <= last_column;
      item_record <= record;
      item_radius <= strip_radius;
      item_agree <= strip_agree;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_kind <= last_kind;
    skid_row <= last_row;
    skid_column <= last_column;
    skid_record <= record;
    skid_radius <= strip_radius;
    skid_agree <= strip_agree;
  end

endmodule
