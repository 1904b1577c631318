// Line-buffer memory: one 256x32 macro, written on port 0 and read on port 1.
module ctg_sram_256x32 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic [31:0] unused_dout;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_en),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_dout),
    .clk1   (clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (macro_dout)
  );

  // CAPTURE REGISTER
  // The macro's outputs are valid only late in the clock after the read, so
  // they are sampled at the next edge and held here until the next read.
  always_ff @(posedge clk) begin
    read_pending <= read_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_dout;
    end
  end

endmodule
