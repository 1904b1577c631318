`timescale 1ns/1ps

package ctg_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INTENSITY_MIN = 12'h010;
  localparam logic [11:0] ADDR_PURITY_MIN = 12'h014;
  localparam logic [11:0] ADDR_MERGE_RADIUS = 12'h018;
  localparam logic [11:0] ADDR_ROWS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h43544701;

  // Count registers in address order, STALLS last
  localparam int COUNT_REGISTERS = 7;
  localparam int CASE_COUNTS = 6;

  // THRESHOLD SETS
  typedef struct packed {
    logic [14:0] intensity_min;
    logic [6:0] purity_min;
    logic [5:0] merge_radius;
    logic [2:0] agree_min;
  } thresholds_t;

  localparam thresholds_t DEFAULT_THRESHOLDS = '{
    intensity_min: 15'd1024,
    purity_min: 7'd80,
    merge_radius: 6'd24,
    agree_min: 3'd4
  };

  // Largest stored value of each threshold
  localparam logic [31:0] INTENSITY_LIMIT = 32'((1 << ctg_pkg::SUM_BITS) - 1);
  localparam logic [31:0] PURITY_LIMIT = 32'((1 << ctg_pkg::PURITY_BITS) - 1);
  localparam logic [31:0] RADIUS_LIMIT = 32'(ctg_pkg::RADIUS_MAX);
  localparam logic [31:0] AGREE_LIMIT = 32'(ctg_pkg::AGREE_MAX);

  localparam string COUNT_NAMES [COUNT_REGISTERS] = '{
    "ROWS", "CANDIDATES", "REJECTED", "MERGED", "EDGE", "TEMPLATES", "STALLS"
  };

  // AHB-LITE CODES
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;
  localparam logic [2:0] HBURST_SINGLE = 3'd0;
  localparam logic [2:0] HBURST_INCR = 3'd1;
  localparam logic [2:0] HBURST_INCR4 = 3'd3;

  // One bus cycle as the master presents it in its address phase
  typedef struct packed {
    logic sel;
    logic ready;
    logic [1:0] trans;
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [3:0] prot;
    logic lock;
    logic [31:0] wdata;
  } bus_cycle_t;

  // RANDOM NUMBERS
  // Every module keeps its own xorshift state, so runs repeat exactly for
  // one seed in any simulator, whatever the simulator's own generator does.
  function automatic logic [63:0] random_step(input logic [63:0] state);
    logic [63:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [63:0] random_seed(input int seed, input int salt);
    logic [63:0] state;
    state = 64'h9E3779B97F4A7C15 ^ {32'(seed), 32'(salt) * 32'h85EBCA6B};
    if (state == 64'd0) state = 64'd1;
    repeat (8) state = random_step(state);
    return state;
  endfunction

  function automatic logic [31:0] saturate(input logic [31:0] value, input logic [31:0] limit);
    return (value > limit) ? limit : value;
  endfunction

endpackage
