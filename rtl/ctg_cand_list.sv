// Two banks of earlier rows' records: one read in column order, one appended.
module ctg_cand_list
  import ctg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // BANK CONTROL
  input  logic swap,

  // LIST WRITE
  input  logic write_valid,
  input  record_t write_record,

  // RELOAD READ
  input  logic read_pop,
  output logic head_valid,
  output record_t head_record,
  output logic head_last,
  output logic second_valid,
  output logic [POSITION_BITS-1:0] second_x,
  output logic read_done
);

  localparam int DEPTH = 4;
  localparam int COUNT_BITS = 10;

  logic read_bank;
  logic [COUNT_BITS-1:0] read_count;
  logic [COUNT_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] write_count;
  logic access_pending;              // read taken by the macro at the last edge
  logic capture_pending;             // read_data holds that read now
  logic [2:0] fill;
  record_t entry [DEPTH];
  logic issue;
  logic push;
  logic pop;
  logic [2:0] push_position;

  // READ ISSUE
  // Four prefetch entries cover the two clocks from a read to its capture, so a
  // record can be popped every clock.
  assign issue = (read_pointer != read_count) & ((fill + 3'(access_pending) + 3'(capture_pending)) < 3'(DEPTH));
  assign push = capture_pending;
  assign pop = read_pop & (fill != '0);
  assign push_position = fill - 3'(pop);

  // MACROS
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [8:0] bank_address [2];
  logic [31:0] bank_read_data [2][2];
  record_t read_record;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = read_bank != 1'(b);
    assign bank_enable[b] = bank_write[b] ? write_valid : issue;
    assign bank_address[b] = bank_write[b] ? write_count[8:0] : read_pointer[8:0];

    for (genvar h = 0; h < 2; h++) begin : g_half
      ctg_sram_512x32 u_sram (
        .clk(clk),
        .enable(bank_enable[b]),
        .write_en(bank_write[b]),
        .addr(bank_address[b]),
        .write_data(write_record[32*h +: 32]),
        .read_data(bank_read_data[b][h])
      );
    end
  end

  // The read bank cannot change while a read is in flight, because a swap waits
  // for read_done.
  assign read_record = read_bank ? {bank_read_data[1][1], bank_read_data[1][0]} : {bank_read_data[0][1], bank_read_data[0][0]};

  // POINTERS AND COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_count <= '0;
      read_pointer <= '0;
      write_count <= '0;
      access_pending <= 1'b0;
      capture_pending <= 1'b0;
      fill <= '0;
    end else begin
      access_pending <= issue;
      capture_pending <= access_pending;
      fill <= fill + 3'(push) - 3'(pop);

      if (swap) begin
        read_bank <= ~read_bank;
        read_count <= write_count;
        read_pointer <= '0;
        write_count <= '0;
      end else begin
        read_pointer <= read_pointer + COUNT_BITS'(issue);
        write_count <= write_count + COUNT_BITS'(write_valid);
      end
    end
  end

  // PREFETCH ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    record_t shifted;

    if (i < DEPTH - 1) begin : g_shift
      assign shifted = entry[i+1];
    end else begin : g_last
      assign shifted = entry[i];
    end

    always_ff @(posedge clk) begin
      if (push & (push_position == 3'(i))) begin
        entry[i] <= read_record;
      end else if (pop) begin
        entry[i] <= shifted;
      end
    end
  end

  assign head_valid = fill != '0;
  assign head_record = entry[0];
  assign head_last = (read_pointer == read_count) & ~access_pending & ~capture_pending & (fill == 3'd1);
  assign second_valid = fill > 3'd1;
  assign second_x = entry[1].x;
  assign read_done = (read_pointer == read_count) & ~access_pending & ~capture_pending & (fill == '0);

endmodule
