// Registered template stream with a two-entry skid buffer.
module ctg_tmpl_tx
  import ctg_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // TEMPLATE PATH FROM MERGE-SPLIT
  input  logic tmpl_valid,
  output logic tmpl_ready,
  input  logic [RECORD_BITS-1:0] tmpl_record,
  input  logic tmpl_last,

  // TEMPLATE STREAM
  output logic [RECORD_BITS-1:0] tmpl_tdata,
  output logic tmpl_tvalid,
  input  logic tmpl_tready,
  output logic tmpl_tlast,

  // COUNT EVENTS
  output logic event_template,
  output logic event_strip_done
);

  logic accept;
  logic advance;
  logic skid_valid;
  logic skid_last;
  logic [RECORD_BITS-1:0] skid_record;
  logic taken;

  // HANDSHAKES
  // The output register moves when it is empty or taken, and the skid entry
  // catches the record that arrives while it stalls.
  assign accept = tmpl_valid && tmpl_ready;
  assign advance = !tmpl_tvalid || tmpl_tready;
  assign taken = tmpl_tvalid && tmpl_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_ready <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
      tmpl_ready <= advance || (!skid_valid && !accept);
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !advance) begin
      skid_record <= tmpl_record;
      skid_last <= tmpl_last;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_tvalid <= 1'b0;
      tmpl_tdata <= '0;
      tmpl_tlast <= 1'b0;
    end else if (advance) begin
      if (skid_valid) begin
        tmpl_tvalid <= 1'b1;
        tmpl_tdata <= skid_record;
        tmpl_tlast <= skid_last;
      end else begin
        tmpl_tvalid <= accept;
        tmpl_tdata <= tmpl_record;
        tmpl_tlast <= tmpl_last;
      end
    end
  end

  // COUNT EVENTS
  // Registered, so they trail the record taken by one clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_template <= 1'b0;
      event_strip_done <= 1'b0;
    end else begin
      event_template <= taken && tmpl_tdata[RECORD_SUM_LSB +: SUM_BITS] != '0;
      event_strip_done <= taken && tmpl_tlast;
    end
  end

endmodule
