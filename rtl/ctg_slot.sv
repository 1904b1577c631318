// One record of the merge window and its compare against the next candidate.
module ctg_slot
  import ctg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // WINDOW WRITE
  input  logic load_record,
  input  record_t load_data,
  input  logic allocate,
  input  logic merge,
  input  logic take_candidate,
  input  record_t candidate,
  input  logic retire,
  input  logic carry,

  // NEXT CANDIDATE
  input  record_t next_candidate,
  input  logic [10:0] radius_square,
  input  logic [AGREE_BITS-1:0] agree_min,

  // RETIREMENT BOUNDS
  input  logic [POSITION_BITS:0] retire_x_bound,
  input  logic [POSITION_BITS:0] head_x_bound,
  input  logic [POSITION_BITS:0] list_y_min,

  output logic valid,
  output record_t record,
  output logic carried,              // left over from an earlier row, template only
  output logic match,
  output logic [16:0] distance_key,
  output logic brighter,
  output logic ahead,                // next candidate has the smaller x
  output logic retire_ready,
  output logic head_ready,
  output logic list_bound
);

  // RECORD
  always_ff @(posedge clk) begin
    if (take_candidate) begin
      record.x <= candidate.x;
      record.y <= candidate.y;
      record.sum <= candidate.sum;
      record.signature <= candidate.signature;
      record.purity <= candidate.purity;
    end else if (load_record) begin
      record.x <= load_data.x;
      record.y <= load_data.y;
      record.sum <= load_data.sum;
      record.signature <= load_data.signature;
      record.purity <= load_data.purity;
    end

    if (merge) begin
      record.merges <= (&record.merges) ? record.merges : record.merges + 1'b1;
      record.edge_flag <= record.edge_flag | candidate.edge_flag;
    end else if (allocate) begin
      record.merges <= '0;
      record.edge_flag <= candidate.edge_flag;
    end else if (load_record) begin
      record.merges <= load_data.merges;
      record.edge_flag <= load_data.edge_flag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      carried <= 1'b0;
    end else begin
      valid <= (valid & ~retire) | load_record | allocate;
      if (load_record | allocate) begin
        carried <= 1'b0;
      end else if (carry) begin
        carried <= valid;
      end
    end
  end

  // DISTANCE TO THE NEXT CANDIDATE
  logic [POSITION_BITS:0] dx;
  logic [POSITION_BITS:0] dy;
  logic x_near;
  logic y_near;
  logic [4:0] dx_size;
  logic [4:0] dy_size;
  logic [9:0] dx_square;
  logic [9:0] dy_square;
  logic [10:0] distance;

  assign dx = {1'b0, next_candidate.x} - {1'b0, record.x};
  assign dy = {1'b0, next_candidate.y} - {1'b0, record.y};

  // Only -31 to 31 can match, so the squares take the low six bits.
  assign x_near = (dx[POSITION_BITS:5] == '0) | ((&dx[POSITION_BITS:5]) & (dx[4:0] != '0));
  assign y_near = (dy[POSITION_BITS:5] == '0) | ((&dy[POSITION_BITS:5]) & (dy[4:0] != '0));
  assign dx_size = dx[5] ? 5'(-dx[4:0]) : dx[4:0];
  assign dy_size = dy[5] ? 5'(-dy[4:0]) : dy[4:0];
  assign dx_square = dx_size * dx_size;
  assign dy_square = dy_size * dy_size;
  assign distance = {1'b0, dx_square} + {1'b0, dy_square};

  // BASE CALL AGREEMENT
  logic [SIGNATURE_BITS-1:0] record_calls;
  logic [SIGNATURE_BITS-1:0] next_calls;
  logic [CYCLES-1:0] agree_call;
  logic [2:0] agree_count;

  assign record_calls = record.signature;
  assign next_calls = next_candidate.signature;

  for (genvar c = 0; c < CYCLES; c++) begin : g_call
    assign agree_call[c] = record_calls[2*c+1:2*c] == next_calls[2*c+1:2*c];
  end

  always_comb begin
    agree_count = '0;
    for (int c = 0; c < CYCLES; c++) begin
      agree_count = agree_count + 3'(agree_call[c]);
    end
  end

  // COMPARE RESULTS
  assign match = valid & x_near & y_near & (distance < radius_square) & (agree_count >= agree_min);
  assign brighter = next_candidate.sum > record.sum;
  assign ahead = dx[POSITION_BITS];

  // Nearest first, then smaller y (larger dy), then smaller x. Equal distance and
  // equal dy leave only the sign of dx to tell two records apart.
  assign distance_key = {distance[9:0], dy[5], ~dy[4:0], dx[5]};

  // RETIREMENT
  assign retire_ready = {1'b0, record.x} < retire_x_bound;
  assign head_ready = {1'b0, record.x} < head_x_bound;
  assign list_bound = {1'b0, record.y} >= list_y_min;

endmodule
