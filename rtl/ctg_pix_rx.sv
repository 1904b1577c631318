// Pixel stream input: skid buffer, strip thresholds, row and stall events.
module ctg_pix_rx
  import ctg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // PIXEL STREAM
  input  logic [BEAT_BITS-1:0]   pix_tdata,
  input  logic                   pix_tvalid,
  output logic                   pix_tready,
  input  logic [1:0]             pix_tuser,
  input  logic                   pix_tlast,

  // THRESHOLDS
  input  logic                   thr_valid,
  input  logic [SUM_BITS-1:0]    thr_intensity_min,
  input  logic [PURITY_BITS-1:0] thr_purity_min,
  input  logic [RADIUS_BITS-1:0] thr_merge_radius,
  input  logic [AGREE_BITS-1:0]  thr_agree_min,

  // LANE STREAM
  input  logic                   rx_stop,
  output logic                   rx_valid,
  output logic [BEAT_BITS-1:0]   rx_data,
  output logic                   rx_start,
  output logic                   rx_end,
  output logic                   rx_last,
  output logic [SUM_BITS-1:0]    rx_intensity_min,
  output logic [PURITY_BITS-1:0] rx_purity_min,
  output logic [RADIUS_BITS-1:0] rx_merge_radius,
  output logic [AGREE_BITS-1:0]  rx_agree_min,

  // COUNT EVENTS
  output logic                   event_row,
  output logic                   event_stall
);

  localparam int SET_BITS = SUM_BITS + PURITY_BITS + RADIUS_BITS + AGREE_BITS;
  localparam int GROUP_BITS = COLUMN_BITS - 2;

  // ACCEPT
  logic accept;
  logic started;                                 // a start beat since reset
  logic strip_open;
  logic keep;

  assign accept = pix_tvalid & pix_tready;
  assign keep = accept & (strip_open | pix_tuser[0]);

  // ROW FRAMING
  // Rows are framed by the beat count, not by pix_tlast, which only feeds the row count.
  // An end beat on a row's last beat closes the strip, and later beats wait for a start.
  logic [GROUP_BITS-1:0] group;                  // group of the next kept beat
  logic row_end;

  assign row_end = ~pix_tuser[0] & (group == '1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      strip_open <= 1'b0;
      group <= '0;
    end else begin
      if (accept & pix_tuser[0]) begin
        started <= 1'b1;
        strip_open <= 1'b1;
      end else if (keep & row_end & pix_tuser[1]) begin
        strip_open <= 1'b0;
      end

      if (keep) begin
        group <= pix_tuser[0] ? GROUP_BITS'(1) : group + 1'b1;
      end
    end
  end

  // SKID BUFFER
  // Each entry loads pix_tdata straight from the pins through its own clock
  // gate, so the input paths carry no mux.
  logic [BEAT_BITS-1:0] entry0_data;
  logic [BEAT_BITS-1:0] entry1_data;
  logic [2:0]           entry0_flags;  // {last, end, start}
  logic [2:0]           entry1_flags;
  logic [SET_BITS-1:0]  entry0_set;
  logic [SET_BITS-1:0]  entry1_set;
  logic                 entry0_clk;
  logic                 entry1_clk;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 pop;
  logic [BEAT_BITS-1:0] head_data;
  logic [2:0]           head_flags;
  logic [SET_BITS-1:0]  head_set;

  ctg_clock_gate u_entry0_gate (
    .clk       (clk),
    .enable    (keep & ~write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  ctg_clock_gate u_entry1_gate (
    .clk       (clk),
    .enable    (keep & write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data <= pix_tdata;
    entry0_flags <= {row_end, pix_tuser[1], pix_tuser[0]};
    entry0_set <= {thr_intensity_min, thr_purity_min, thr_merge_radius, thr_agree_min};
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data <= pix_tdata;
    entry1_flags <= {row_end, pix_tuser[1], pix_tuser[0]};
    entry1_set <= {thr_intensity_min, thr_purity_min, thr_merge_radius, thr_agree_min};
  end

  assign head_data = read_pointer ? entry1_data : entry0_data;
  assign head_flags = read_pointer ? entry1_flags : entry0_flags;
  assign head_set = read_pointer ? entry1_set : entry0_set;

  assign pop = (count != 2'd0) & ~rx_stop;
  assign count_next = count + 2'(keep) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      pix_tready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ keep;
      read_pointer <= read_pointer ^ pop;
      count <= count_next;
      pix_tready <= thr_valid & (count_next != 2'd2);
    end
  end

  // STRIP THRESHOLDS
  // Every entry keeps the set in force when its beat was accepted, and the set
  // of a start beat is handed on with it, because rx_stop can hold the beat in
  // the buffer while the pending set changes.
  logic [SET_BITS-1:0] strip_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_set <= '0;
    end else if (pop & head_flags[0]) begin
      strip_set <= head_set;
    end
  end

  assign {rx_intensity_min, rx_purity_min, rx_merge_radius, rx_agree_min} = strip_set;

  // LANE STREAM OUTPUT
  logic rx_clk;

  ctg_clock_gate u_rx_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_data <= head_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_start <= 1'b0;
      rx_end <= 1'b0;
      rx_last <= 1'b0;
    end else begin
      rx_valid <= pop;
      rx_start <= pop & head_flags[0];
      rx_end <= pop & head_flags[1];
      rx_last <= pop & head_flags[2];
    end
  end

  // COUNT EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_row <= 1'b0;
      event_stall <= 1'b0;
    end else begin
      event_row <= accept & (started | pix_tuser[0]) & pix_tlast;
      event_stall <= pix_tvalid & ~pix_tready;
    end
  end

endmodule
