// Candidate-list memory: one 512x32 macro, used through port 0 alone.
module ctg_sram_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_en,
  input  logic [8:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic [31:0] unused_dout;

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write_en),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (write_data),
    .dout0  (macro_dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_dout)
  );

  // CAPTURE REGISTER
  // The macro's outputs are valid only late in the clock after the read, so
  // they are sampled at the next edge and held here until the next read.
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

endmodule
