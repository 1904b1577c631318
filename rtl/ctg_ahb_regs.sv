// AHB-Lite registers, the threshold and count crossings and the counters.
module ctg_ahb_regs
  import ctg_pkg::*;
(
  // AHB-LITE SLAVE
  input  logic hclk,
  // hresetn also enters the clk domain through a reset synchronizer
  // verilator lint_off SYNCASYNCNET
  input  logic hresetn,
  // verilator lint_on SYNCASYNCNET
  input  logic hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic hready,
  input  logic [31:0] hwdata,
  output logic hreadyout,
  output logic hresp,
  output logic [31:0] hrdata,

  // CORE CLOCK AND RESETS
  input  logic clk,
  input  logic rst_clk_n,              // clk domain reset, synchronized
  input  logic rst_n,                  // reset pin
  input  logic test_mode,

  // COUNT EVENTS
  input  logic event_row,
  input  logic event_stall,
  input  logic [1:0] event_candidate,
  input  logic [1:0] event_reject,
  input  logic [1:0] event_edge,
  input  logic event_merge,
  input  logic event_template,
  input  logic event_strip_done,

  // PENDING THRESHOLD SET
  output logic thr_valid,
  output logic [SUM_BITS-1:0] thr_intensity_min,
  output logic [PURITY_BITS-1:0] thr_purity_min,
  output logic [RADIUS_BITS-1:0] thr_merge_radius,
  output logic [AGREE_BITS-1:0] thr_agree_min
);

  localparam int THRESHOLD_BITS = SUM_BITS + PURITY_BITS + RADIUS_BITS + AGREE_BITS;
  localparam logic [31:0] ID_VALUE = 32'h4354_4701;
  localparam logic [31:0] INTENSITY_LIMIT = 32'((1 << SUM_BITS) - 1);
  localparam logic [31:0] PURITY_LIMIT = 32'((1 << PURITY_BITS) - 1);
  localparam logic [31:0] RADIUS_LIMIT = 32'(RADIUS_MAX);
  localparam logic [31:0] AGREE_LIMIT = 32'(AGREE_MAX);

  // Word addresses
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CTRL = 10'h001;
  localparam logic [9:0] INDEX_STATUS = 10'h002;
  localparam logic [9:0] INDEX_INTENSITY_MIN = 10'h004;
  localparam logic [9:0] INDEX_PURITY_MIN = 10'h005;
  localparam logic [9:0] INDEX_MERGE_RADIUS = 10'h006;
  localparam logic [9:0] INDEX_AGREE_MIN = 10'h007;
  localparam logic [9:0] INDEX_ROWS = 10'h008;
  localparam logic [9:0] INDEX_CANDIDATES = 10'h009;
  localparam logic [9:0] INDEX_REJECTED = 10'h00A;
  localparam logic [9:0] INDEX_MERGED = 10'h00B;
  localparam logic [9:0] INDEX_EDGE = 10'h00C;
  localparam logic [9:0] INDEX_TEMPLATES = 10'h00D;
  localparam logic [9:0] INDEX_STALLS = 10'h00E;

  logic rst_hclk_n;
  logic hreset_clk_n;
  logic transfer;
  logic write_active;
  logic read_active;
  logic [9:0] data_index;
  logic [31:0] read_word;
  logic threshold_write;
  logic snapshot_write;
  logic [SUM_BITS-1:0] intensity_min;
  logic [PURITY_BITS-1:0] purity_min;
  logic [RADIUS_BITS-1:0] merge_radius;
  logic [AGREE_BITS-1:0] agree_min;
  logic threshold_req;
  logic threshold_ack;
  logic threshold_load;
  logic threshold_take;
  logic thresh_busy;
  logic [THRESHOLD_BITS-1:0] threshold_data;
  logic snapshot_req;
  logic snapshot_ack;
  logic snapshot_busy;
  logic count_req;
  logic count_ack;
  logic count_take;
  logic counts_valid;
  logic [6:0][31:0] count_data;
  logic [6:0][31:0] counts;

  // RESET VIEWS ACROSS THE DOMAINS
  ctg_reset_sync u_rst_hclk_sync (
    .clk(hclk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_hclk_n)
  );

  ctg_reset_sync u_hreset_clk_sync (
    .clk(clk),
    .rst_in_n(hresetn),
    .test_mode(test_mode),
    .rst_out_n(hreset_clk_n)
  );

  // ADDRESS PHASE
  assign transfer = hsel && hready && htrans[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_active <= 1'b0;
      read_active <= 1'b0;
      data_index <= '0;
    end else begin
      write_active <= transfer && hwrite && hsize == 3'd2;
      read_active <= transfer && !hwrite;
      if (transfer) begin
        data_index <= haddr[11:2];
      end
    end
  end

  // WRITE DATA PHASE
  assign threshold_write = write_active && data_index >= INDEX_INTENSITY_MIN && data_index <= INDEX_AGREE_MIN;
  assign snapshot_write = write_active && data_index == INDEX_CTRL && hwdata[0];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      intensity_min <= SUM_BITS'(1024);
      purity_min <= PURITY_BITS'(80);
      merge_radius <= RADIUS_BITS'(24);
      agree_min <= AGREE_BITS'(4);
    end else if (write_active) begin
      case (data_index)
        INDEX_INTENSITY_MIN: intensity_min <= hwdata > INTENSITY_LIMIT ? INTENSITY_LIMIT[SUM_BITS-1:0] : hwdata[SUM_BITS-1:0];
        INDEX_PURITY_MIN: purity_min <= hwdata > PURITY_LIMIT ? PURITY_LIMIT[PURITY_BITS-1:0] : hwdata[PURITY_BITS-1:0];
        INDEX_MERGE_RADIUS: merge_radius <= hwdata > RADIUS_LIMIT ? RADIUS_LIMIT[RADIUS_BITS-1:0] : hwdata[RADIUS_BITS-1:0];
        INDEX_AGREE_MIN: agree_min <= hwdata > AGREE_LIMIT ? AGREE_LIMIT[AGREE_BITS-1:0] : hwdata[AGREE_BITS-1:0];
        default: ;
      endcase
    end
  end

  // READ DATA PHASE
  always_comb begin
    case (data_index)
      INDEX_ID: read_word = ID_VALUE;
      INDEX_STATUS: read_word = {30'd0, snapshot_busy, thresh_busy};
      INDEX_INTENSITY_MIN: read_word = 32'(intensity_min);
      INDEX_PURITY_MIN: read_word = 32'(purity_min);
      INDEX_MERGE_RADIUS: read_word = 32'(merge_radius);
      INDEX_AGREE_MIN: read_word = 32'(agree_min);
      INDEX_ROWS: read_word = counts[0];
      INDEX_CANDIDATES: read_word = counts[1];
      INDEX_REJECTED: read_word = counts[2];
      INDEX_MERGED: read_word = counts[3];
      INDEX_EDGE: read_word = counts[4];
      INDEX_TEMPLATES: read_word = counts[5];
      INDEX_STALLS: read_word = counts[6];
      default: read_word = '0;
    endcase
  end

  // Count words read 0 until a snapshot has arrived after hresetn
  always_comb begin
    if (!read_active) begin
      hrdata = '0;
    end else if (data_index >= INDEX_ROWS && !counts_valid) begin
      hrdata = '0;
    end else begin
      hrdata = read_word;
    end
  end

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // THRESHOLD CROSSING
  // Every threshold write and every clk domain reset send the whole set.
  ctg_handshake_tx #(
    .SETTLE_CYCLES(8),
    .SEND_AT_RESET(1'b1)
  ) u_threshold_tx (
    .clk(hclk),
    .rst_n(hresetn),
    .peer_rst_n(rst_hclk_n),
    .send(threshold_write || !rst_hclk_n),
    .ack(threshold_ack),
    .req(threshold_req),
    .load(threshold_load),
    // verilator lint_off PINCONNECTEMPTY
    .delivered(),
    // verilator lint_on PINCONNECTEMPTY
    .busy(thresh_busy)
  );

  always_ff @(posedge hclk) begin
    if (threshold_load) begin
      threshold_data <= {intensity_min, purity_min, merge_radius, agree_min};
    end
  end

  ctg_handshake_rx u_threshold_rx (
    .clk(clk),
    .rst_n(rst_clk_n),
    .req(threshold_req),
    .finish(1'b1),
    .ack(threshold_ack),
    .take(threshold_take)
  );

  always_ff @(posedge clk) begin
    if (threshold_take) begin
      {thr_intensity_min, thr_purity_min, thr_merge_radius, thr_agree_min} <= threshold_data;
    end
  end

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      thr_valid <= 1'b0;
    end else if (threshold_take) begin
      thr_valid <= 1'b1;
    end
  end

  // SNAPSHOT REQUEST CROSSING
  ctg_handshake_tx #(
    .SETTLE_CYCLES(8),
    .SEND_AT_RESET(1'b0)
  ) u_snapshot_tx (
    .clk(hclk),
    .rst_n(hresetn),
    .peer_rst_n(rst_hclk_n),
    .send(snapshot_write),
    .ack(snapshot_ack),
    .req(snapshot_req),
    // verilator lint_off PINCONNECTEMPTY
    .load(),
    .delivered(),
    // verilator lint_on PINCONNECTEMPTY
    .busy(snapshot_busy)
  );

  // COUNTERS
  // The clk side settles for more of its own clocks after a reset, because
  // the hclk synchronizer that may still hold its request is slower.
  ctg_counters #(
    .SETTLE_CYCLES(15)
  ) u_counters (
    .clk(clk),
    .rst_n(rst_clk_n),
    .hreset_n(hreset_clk_n),
    .event_row(event_row),
    .event_stall(event_stall),
    .event_candidate(event_candidate),
    .event_reject(event_reject),
    .event_edge(event_edge),
    .event_merge(event_merge),
    .event_template(event_template),
    .event_strip_done(event_strip_done),
    .snapshot_req(snapshot_req),
    .snapshot_ack(snapshot_ack),
    .count_req(count_req),
    .count_ack(count_ack),
    .count_data(count_data)
  );

  // COUNT CROSSING
  ctg_handshake_rx u_count_rx (
    .clk(hclk),
    .rst_n(hresetn),
    .req(count_req),
    .finish(1'b1),
    .ack(count_ack),
    .take(count_take)
  );

  always_ff @(posedge hclk) begin
    if (count_take) begin
      counts <= count_data;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      counts_valid <= 1'b0;
    end else if (count_take) begin
      counts_valid <= 1'b1;
    end
  end

endmodule
