// Sum, base calls, purity and signature of one pixel in a fixed-latency pipeline.
module ctg_lane
  import ctg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [PIXEL_BITS-1:0] in_pixel,
  output logic [ENTRY_BITS-1:0] out_entry
);

  localparam int CYCLE_SUM_BITS = VALUE_BITS + 2;
  localparam int DIVISOR_BITS = VALUE_BITS + 1;
  localparam int DIVIDEND_BITS = VALUE_BITS + 7;

  // One restoring step for quotient bit shift. The remainder enters below
  // twice the shifted divisor, which sizes the remainder registers below.
  function automatic logic [DIVIDEND_BITS:0] divide_step(
    input logic [DIVIDEND_BITS-1:0] remainder,
    input logic [DIVISOR_BITS-1:0]  divisor,
    input int                       shift
  );
    logic [DIVIDEND_BITS:0] trial;
    trial = {1'b0, remainder} - ({{(DIVIDEND_BITS - DIVISOR_BITS + 1){1'b0}}, divisor} << shift);
    if (trial[DIVIDEND_BITS]) begin
      divide_step = {1'b0, remainder};
    end else begin
      divide_step = {1'b1, trial[DIVIDEND_BITS-1:0]};
    end
  endfunction

  // STAGE VALIDS AND CLOCK GATES
  logic [5:1] stage_valid;
  logic [6:1] stage_load;
  logic [6:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], in_valid};
    end
  end

  assign stage_load = {stage_valid, in_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate
    ctg_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // STAGE 1: LARGEST TWO VALUES AND BASE CALL PER CYCLE
  logic [CYCLES-1:0][VALUE_BITS-1:0]     first_max;
  logic [CYCLES-1:0][VALUE_BITS-1:0]     second_max;
  logic [CYCLES-1:0][1:0]                base_call;
  logic [CYCLES-1:0][CYCLE_SUM_BITS-1:0] cycle_sum;

  for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : g_cycle_max
    logic [CHANNELS-1:0][VALUE_BITS-1:0] value;
    logic [CHANNELS-1:0][CHANNELS-1:0]   beats;
    logic [CHANNELS-1:0]                 is_first;
    logic [CHANNELS-1:0]                 is_second;
    logic [VALUE_BITS-1:0]               first_value;
    logic [VALUE_BITS-1:0]               second_value;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_value
      assign value[channel] = in_pixel[VALUE_BITS*(CHANNELS*cycle+channel) +: VALUE_BITS];
    end

    // All six compares run side by side to keep the stage short. Equal values
    // rank the lower channel first, which makes the order strict, so exactly
    // one channel comes first and one second.
    for (genvar row = 0; row < CHANNELS; row++) begin : g_row
      for (genvar column = 0; column < CHANNELS; column++) begin : g_column
        if (row < column) begin : g_lower
          assign beats[row][column] = value[row] >= value[column];
        end else if (row > column) begin : g_upper
          assign beats[row][column] = ~beats[column][row];
        end else begin : g_self
          assign beats[row][column] = 1'b0;
        end
      end
    end

    always_comb begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int wins;
        wins = 0;
        for (int other = 0; other < CHANNELS; other++) begin
          wins = wins + int'(beats[channel][other]);
        end
        is_first[channel] = wins == CHANNELS - 1;
        is_second[channel] = wins == CHANNELS - 2;
      end
      first_value = '0;
      second_value = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        first_value = first_value | (value[channel] & {VALUE_BITS{is_first[channel]}});
        second_value = second_value | (value[channel] & {VALUE_BITS{is_second[channel]}});
      end
    end

    always_ff @(posedge stage_clk[1]) begin
      first_max[cycle] <= first_value;
      second_max[cycle] <= second_value;
      base_call[cycle] <= {is_first[3] | is_first[2], is_first[3] | is_first[1]};
      cycle_sum[cycle] <= CYCLE_SUM_BITS'(value[0]) + CYCLE_SUM_BITS'(value[1])
                        + CYCLE_SUM_BITS'(value[2]) + CYCLE_SUM_BITS'(value[3]);
    end
  end

  // STAGE 2: SUM, DIVISOR AND QUOTIENT BIT 6
  logic [SUM_BITS-1:0]                  sum_2;
  logic [SIGNATURE_BITS-1:0]            signature_2;
  logic [CYCLES-1:0][DIVISOR_BITS-1:0]  divisor_2;
  logic [CYCLES-1:0][DIVIDEND_BITS-1:0] remainder_2;
  logic [CYCLES-1:0][6:6]               quotient_2;

  always_ff @(posedge stage_clk[2]) begin
    sum_2 <= SUM_BITS'(cycle_sum[0]) + SUM_BITS'(cycle_sum[1]) + SUM_BITS'(cycle_sum[2])
           + SUM_BITS'(cycle_sum[3]) + SUM_BITS'(cycle_sum[4]);
    signature_2 <= {base_call[4], base_call[3], base_call[2], base_call[1], base_call[0]};
  end

  for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : g_divide_2
    logic [DIVISOR_BITS-1:0]  divisor;
    logic [DIVIDEND_BITS-1:0] dividend;
    logic [DIVIDEND_BITS:0]   step_6;

    // An all-zero cycle divides 0 by 1, which gives its purity of 0.
    assign divisor = DIVISOR_BITS'(first_max[cycle]) + DIVISOR_BITS'(second_max[cycle])
                   + DIVISOR_BITS'(first_max[cycle] == '0);
    assign dividend = (DIVIDEND_BITS'(first_max[cycle]) << 7) - DIVIDEND_BITS'(first_max[cycle]);
    assign step_6 = divide_step(dividend, divisor, 6);

    always_ff @(posedge stage_clk[2]) begin
      divisor_2[cycle] <= divisor;
      remainder_2[cycle] <= step_6[DIVIDEND_BITS-1:0];
      quotient_2[cycle] <= step_6[DIVIDEND_BITS];
    end
  end

  // STAGE 3: QUOTIENT BITS 5 AND 4
  logic [SUM_BITS-1:0]                 sum_3;
  logic [SIGNATURE_BITS-1:0]           signature_3;
  logic [CYCLES-1:0][DIVISOR_BITS-1:0] divisor_3;
  logic [CYCLES-1:0][DIVISOR_BITS+3:0] remainder_3;
  logic [CYCLES-1:0][6:4]              quotient_3;

  always_ff @(posedge stage_clk[3]) begin
    sum_3 <= sum_2;
    signature_3 <= signature_2;
  end

  for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : g_divide_3
    logic [DIVIDEND_BITS:0] step_5;
    logic [DIVIDEND_BITS:0] step_4;

    assign step_5 = divide_step(remainder_2[cycle], divisor_2[cycle], 5);
    assign step_4 = divide_step(step_5[DIVIDEND_BITS-1:0], divisor_2[cycle], 4);

    always_ff @(posedge stage_clk[3]) begin
      divisor_3[cycle] <= divisor_2[cycle];
      remainder_3[cycle] <= step_4[DIVISOR_BITS+3:0];
      quotient_3[cycle] <= {quotient_2[cycle], step_5[DIVIDEND_BITS], step_4[DIVIDEND_BITS]};
    end
  end

  // STAGE 4: QUOTIENT BITS 3 AND 2
  logic [SUM_BITS-1:0]                 sum_4;
  logic [SIGNATURE_BITS-1:0]           signature_4;
  logic [CYCLES-1:0][DIVISOR_BITS-1:0] divisor_4;
  logic [CYCLES-1:0][DIVISOR_BITS+1:0] remainder_4;
  logic [CYCLES-1:0][6:2]              quotient_4;

  always_ff @(posedge stage_clk[4]) begin
    sum_4 <= sum_3;
    signature_4 <= signature_3;
  end

  for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : g_divide_4
    logic [DIVIDEND_BITS:0] step_3;
    logic [DIVIDEND_BITS:0] step_2;

    assign step_3 = divide_step(DIVIDEND_BITS'(remainder_3[cycle]), divisor_3[cycle], 3);
    assign step_2 = divide_step(step_3[DIVIDEND_BITS-1:0], divisor_3[cycle], 2);

    always_ff @(posedge stage_clk[4]) begin
      divisor_4[cycle] <= divisor_3[cycle];
      remainder_4[cycle] <= step_2[DIVISOR_BITS+1:0];
      quotient_4[cycle] <= {quotient_3[cycle], step_3[DIVIDEND_BITS], step_2[DIVIDEND_BITS]};
    end
  end

  // STAGE 5: QUOTIENT BITS 1 AND 0
  logic [SUM_BITS-1:0]                sum_5;
  logic [SIGNATURE_BITS-1:0]          signature_5;
  logic [CYCLES-1:0][PURITY_BITS-1:0] cycle_purity;

  always_ff @(posedge stage_clk[5]) begin
    sum_5 <= sum_4;
    signature_5 <= signature_4;
  end

  for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : g_divide_5
    logic [DIVIDEND_BITS:0] step_1;
    logic [DIVIDEND_BITS:0] step_0;

    assign step_1 = divide_step(DIVIDEND_BITS'(remainder_4[cycle]), divisor_4[cycle], 1);
    assign step_0 = divide_step(step_1[DIVIDEND_BITS-1:0], divisor_4[cycle], 0);

    always_ff @(posedge stage_clk[5]) begin
      cycle_purity[cycle] <= {quotient_4[cycle], step_1[DIVIDEND_BITS], step_0[DIVIDEND_BITS]};
    end
  end

  // STAGE 6: PIXEL PURITY AND ENTRY
  logic [PURITY_BITS-1:0] lower_01;
  logic [PURITY_BITS-1:0] lower_23;
  logic [PURITY_BITS-1:0] lower_0123;
  logic [PURITY_BITS-1:0] purity;

  assign lower_01 = (cycle_purity[1] < cycle_purity[0]) ? cycle_purity[1] : cycle_purity[0];
  assign lower_23 = (cycle_purity[3] < cycle_purity[2]) ? cycle_purity[3] : cycle_purity[2];
  assign lower_0123 = (lower_23 < lower_01) ? lower_23 : lower_01;
  assign purity = (cycle_purity[4] < lower_0123) ? cycle_purity[4] : lower_0123;

  always_ff @(posedge stage_clk[6]) begin
    out_entry <= {purity, signature_5, sum_5};
  end

endmodule
