// Shift queue of records that takes up to two records a clock.
module ctg_record_queue
  import ctg_pkg::*;
#(
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push_first,
  input  record_t first_record,
  input  logic push_second,               // only with push_first or into an empty queue
  input  record_t second_record,
  input  logic pop,
  output logic [COUNT_BITS-1:0] count,
  output record_t head,
  output record_t next
);

  record_t entry [DEPTH];
  logic [COUNT_BITS-1:0] base;

  assign base = count - COUNT_BITS'(pop);
  assign head = entry[0];
  assign next = entry[1];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    record_t shifted;

    if (k < DEPTH - 1) begin : g_shift
      assign shifted = entry[k+1];
    end else begin : g_last
      assign shifted = entry[k];
    end

    always_ff @(posedge clk) begin
      if (push_first & (base == COUNT_BITS'(k))) begin
        entry[k] <= first_record;
      end else if (push_second & (base + COUNT_BITS'(push_first) == COUNT_BITS'(k))) begin
        entry[k] <= second_record;
      end else if (pop) begin
        entry[k] <= shifted;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push_first) + COUNT_BITS'(push_second) - COUNT_BITS'(pop);
    end
  end

endmodule
