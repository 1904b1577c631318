// Candidate FIFO from two slots a clock to one item a clock, with the stop request for stage 1.
module ctg_cand_fifo
  import ctg_pkg::*;
#(
  // Even. While merge-split sends a strip's last two rows of templates (about 170 clocks
  // at 85 candidates a row), the next rows' candidates queue here. The workload's densest
  // strip end (about 93 a row) peaked at 91 entries, so 128 keeps that below the stop level.
  parameter int DEPTH = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // SLOTS FROM THE NMS
  input  logic [1:0] slot_valid,
  input  logic slot_candidate,
  input  logic slot_strip_start,
  input  logic [1:0] slot_row_close,
  input  logic [1:0] slot_strip_end,
  input  logic [1:0][COLUMN_BITS-1:0] slot_column,
  input  logic [1:0][SUM_BITS-1:0] slot_sum,
  input  logic [1:0][SIGNATURE_BITS-1:0] slot_signature,
  input  logic [1:0][PURITY_BITS-1:0] slot_purity,
  input  logic [1:0][SUM_BITS-1:0] slot_left_sum,
  input  logic [1:0][SUM_BITS-1:0] slot_right_sum,
  input  logic [1:0][SUM_BITS-1:0] slot_up_sum,
  input  logic [1:0][SUM_BITS-1:0] slot_down_sum,
  input  logic [RADIUS_BITS-1:0] slot_merge_radius,
  input  logic [AGREE_BITS-1:0] slot_agree_min,
  input  logic progress_valid,
  input  logic [ROW_BITS-1:0] progress_row,
  input  logic [COLUMN_BITS:0] progress_column,

  // STOP REQUEST
  output logic rx_stop,

  // QUEUE TO THE SUBPIXEL FIT
  output logic queue_valid,
  input  logic queue_ready,
  output logic [1:0] queue_kind,
  output logic [ROW_BITS-1:0] queue_row,
  output logic [COLUMN_BITS:0] queue_column,
  output logic [SUM_BITS-1:0] queue_sum,
  output logic [SIGNATURE_BITS-1:0] queue_signature,
  output logic [PURITY_BITS-1:0] queue_purity,
  output logic [SUM_BITS-1:0] queue_left_sum,
  output logic [SUM_BITS-1:0] queue_right_sum,
  output logic [SUM_BITS-1:0] queue_up_sum,
  output logic [SUM_BITS-1:0] queue_down_sum,
  output logic [RADIUS_BITS-1:0] queue_merge_radius,
  output logic [AGREE_BITS-1:0] queue_agree_min
);

  // STOP LEVEL
  // After the edge that sets rx_stop, the beats not yet written are the one on rx_valid, one
  // in each of the LANE_LATENCY lane stages, the write, read and window registers of the line
  // buffer and the judged and slot registers of the NMS, so LANE_LATENCY + 6. Each adds at
  // most two entries, because markers ride on the entries of their group. While rx_stop is
  // low, stage 1 can send one beat more before the next decision acts, hence the two on top.
  localparam int IN_FLIGHT = LANE_LATENCY + 6;
  localparam int STOP_LEVEL = 2 * IN_FLIGHT + 2;

  localparam int ROWS = DEPTH / 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int GATE_GROUPS = 4;
  localparam int ENTRY_WIDTH = 4 + COLUMN_BITS + SUM_BITS + SIGNATURE_BITS + PURITY_BITS
                             + 4 * SUM_BITS + RADIUS_BITS + AGREE_BITS;

  // ENTRY PACKING
  logic [1:0][ENTRY_WIDTH-1:0] slot_entry;

  // Slot 1 always holds a candidate and never a strip start.
  logic [1:0] entry_candidate;
  logic [1:0] entry_strip_start;

  assign entry_candidate = {1'b1, slot_candidate};
  assign entry_strip_start = {1'b0, slot_strip_start};

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_entry[slot] = {entry_candidate[slot], entry_strip_start[slot], slot_row_close[slot],
                          slot_strip_end[slot], slot_column[slot], slot_sum[slot],
                          slot_signature[slot], slot_purity[slot], slot_left_sum[slot],
                          slot_right_sum[slot], slot_up_sum[slot], slot_down_sum[slot],
                          slot_merge_radius, slot_agree_min};
    end
  end

  // STORAGE
  // Entry i sits in bank i mod 2, so the two slots of a clock always land in different banks.
  // Row pointers are one-hot, which leaves no index beyond the last row.
  logic [1:0][ROWS-1:0][ENTRY_WIDTH-1:0] storage;
  logic [ROWS-1:0] write_row;
  logic write_bank;
  logic [ROWS-1:0] read_row;
  logic read_bank;
  logic [COUNT_BITS-1:0] count;
  logic [1:0] bank_write;
  logic [1:0][ROWS-1:0] bank_row;
  logic [1:0][ENTRY_WIDTH-1:0] bank_data;
  logic [ROWS-1:0] write_row_next;
  logic [ROWS-1:0] read_row_next;

  assign write_row_next = {write_row[ROWS-2:0], write_row[ROWS-1]};
  assign read_row_next = {read_row[ROWS-2:0], read_row[ROWS-1]};

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank[0] == write_bank) begin
        bank_write[bank] = slot_valid[0];
        bank_row[bank] = write_row;
        bank_data[bank] = slot_entry[0];
      end else begin
        bank_write[bank] = slot_valid[1];
        bank_row[bank] = write_bank ? write_row_next : write_row;
        bank_data[bank] = slot_entry[1];
      end
    end
  end

  // Each quarter of a row has a gate of its own. A single gate for the row would need a deep
  // clock subtree below it, because the bits of a row are spread across the FIFO.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      logic row_write;

      assign row_write = bank_write[bank] && bank_row[bank][row];

      for (genvar group = 0; group < GATE_GROUPS; group++) begin : g_group
        localparam int LOW = group * ENTRY_WIDTH / GATE_GROUPS;
        localparam int HIGH = (group + 1) * ENTRY_WIDTH / GATE_GROUPS - 1;

        logic group_clk;
        logic [HIGH:LOW] entry;

        ctg_clock_gate u_row_gate (
          .clk(clk),
          .enable(row_write),
          .scan_en(scan_en),
          .gated_clk(group_clk)
        );

        always_ff @(posedge group_clk) begin
          entry <= bank_data[bank][HIGH:LOW];
        end

        assign storage[bank][row][HIGH:LOW] = entry;
      end
    end
  end

  // READ MUX
  // read_row and read_bank point one entry past the head. The mux then has a whole clock
  // before the head register takes its output.
  logic [1:0][ENTRY_WIDTH-1:0] bank_read;
  logic [ENTRY_WIDTH-1:0] read_entry;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        bank_read[bank] = bank_read[bank] | (storage[bank][row] & {ENTRY_WIDTH{read_row[row]}});
      end
    end
  end

  assign read_entry = bank_read[read_bank];

  // HEAD ENTRY
  logic [ENTRY_WIDTH-1:0] head;
  logic head_candidate;
  logic head_strip_start;
  logic head_row_close;
  logic head_strip_end;
  logic [COLUMN_BITS-1:0] head_column;
  logic [SUM_BITS-1:0] head_sum;
  logic [SIGNATURE_BITS-1:0] head_signature;
  logic [PURITY_BITS-1:0] head_purity;
  logic [SUM_BITS-1:0] head_left_sum;
  logic [SUM_BITS-1:0] head_right_sum;
  logic [SUM_BITS-1:0] head_up_sum;
  logic [SUM_BITS-1:0] head_down_sum;
  logic [RADIUS_BITS-1:0] head_merge_radius;
  logic [AGREE_BITS-1:0] head_agree_min;

  assign {head_candidate, head_strip_start, head_row_close, head_strip_end, head_column, head_sum,
          head_signature, head_purity, head_left_sum, head_right_sum, head_up_sum, head_down_sum,
          head_merge_radius, head_agree_min} = head;

  // ITEM SEQUENCE OF THE HEAD
  // An entry gives up to three items in the order strip start, candidate, row close, strip end.
  // phase is the first of these four that has not left yet.
  logic [1:0] phase;
  logic [3:0] present;
  logic [2:0] pending;
  logic [1:0] item;
  logic head_done;
  logic load;
  logic pop;

  assign present = {head_strip_end, head_row_close, head_candidate, head_strip_start};

  always_comb begin
    for (int step = 0; step < 3; step++) begin
      pending[step] = present[step] && (step >= int'(phase));
    end
    item = pending[0] ? 2'd0 : (pending[1] ? 2'd1 : (pending[2] ? 2'd2 : 2'd3));
    head_done = 1'b1;
    for (int step = 1; step < 4; step++) begin
      if (present[step] && (step > int'(item))) begin
        head_done = 1'b0;
      end
    end
  end

  assign load = !queue_valid || queue_ready;
  assign pop = load && (count != '0) && head_done;

  // HEAD REGISTER
  // head is a copy of the entry at the read position. It is loaded when the head moves on
  // and when slot 0 writes into an empty FIFO. At a count of 0 or 1, slot 0 writes the entry
  // that a load at the same edge takes, before the mux can show it. head then takes the slot.
  logic head_load;
  logic head_bypass;
  logic [ENTRY_WIDTH-1:0] head_next;

  assign head_load = pop || (slot_valid[0] && (count == '0));
  assign head_bypass = slot_valid[0] && (count <= COUNT_BITS'(1));
  assign head_next = head_bypass ? slot_entry[0] : read_entry;

  logic head_clk;

  ctg_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  // POINTERS AND COUNT
  logic [1:0] write_count;
  logic [COUNT_BITS-1:0] count_next;

  assign write_count = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign count_next = count + COUNT_BITS'(write_count) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= ROWS'(1);
      write_bank <= 1'b0;
      read_row <= ROWS'(1);
      read_bank <= 1'b1;
      count <= '0;
      phase <= '0;
      rx_stop <= 1'b0;
    end else begin
      if (write_count == 2'd2) begin
        write_row <= write_row_next;
      end else if (write_count == 2'd1) begin
        write_bank <= !write_bank;
        if (write_bank) begin
          write_row <= write_row_next;
        end
      end
      if (pop) begin
        read_bank <= !read_bank;
        if (read_bank) begin
          read_row <= read_row_next;
        end
        phase <= '0;
      end else if (load && (count != '0)) begin
        phase <= item + 1'b1;
      end
      count <= count_next;
      rx_stop <= (count_next >= COUNT_BITS'(DEPTH - STOP_LEVEL));
    end
  end

  // QUEUE REGISTER
  // With nothing stored and no slot arriving, the queue offers the NMS progress, which
  // every earlier candidate has already passed.
  logic [ROW_BITS-1:0] strip_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      strip_row <= '0;
    end else if (load) begin
      if (count != '0) begin
        queue_valid <= 1'b1;
        if (item == 2'd0) begin
          strip_row <= '0;
        end
        if (item == 2'd2) begin
          strip_row <= strip_row + 1'b1;
        end
      end else begin
        queue_valid <= progress_valid && (slot_valid == '0);
      end
    end
  end

  logic queue_clk;

  ctg_clock_gate u_queue_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (count != '0) begin
      queue_row <= (item == 2'd0) ? '0 : strip_row;
      unique case (item)
        2'd0: queue_kind <= ITEM_STRIP_START;
        2'd1: queue_kind <= ITEM_CANDIDATE;
        2'd2: queue_kind <= ITEM_PROGRESS;
        default: queue_kind <= ITEM_STRIP_END;
      endcase
      queue_column <= (item == 2'd2) ? (COLUMN_BITS + 1)'(STRIP_WIDTH) : {1'b0, head_column};
    end else begin
      queue_kind <= ITEM_PROGRESS;
      queue_row <= progress_row;
      queue_column <= progress_column;
    end
    queue_sum <= head_sum;
    queue_signature <= head_signature;
    queue_purity <= head_purity;
    queue_left_sum <= head_left_sum;
    queue_right_sum <= head_right_sum;
    queue_up_sum <= head_up_sum;
    queue_down_sum <= head_down_sum;
    queue_merge_radius <= head_merge_radius;
    queue_agree_min <= head_agree_min;
  end

  // CHECKS
  // They wait for the first reset, which a four-state run starts without.
  logic unreset;

  assign unreset = (rst_n !== 1'b1);

  never_overflows : assert property (@(posedge clk) disable iff (unreset) count + COUNT_BITS'(write_count) <= COUNT_BITS'(DEPTH) + COUNT_BITS'(pop));

  // Stored entry at the read position
  logic [ROWS-1:0] stored_row;
  logic [ENTRY_WIDTH-1:0] stored_head;

  assign stored_row = read_bank ? read_row : {read_row[0], read_row[ROWS-1:1]};

  always_comb begin
    stored_head = '0;
    for (int row = 0; row < ROWS; row++) begin
      stored_head = stored_head | (storage[!read_bank][row] & {ENTRY_WIDTH{stored_row[row]}});
    end
  end

  head_matches_storage : assert property (@(posedge clk) disable iff (unreset) (count != '0) |-> (head === stored_head));

endmodule
