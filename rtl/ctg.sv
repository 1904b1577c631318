// Cluster template generator: pixel stream in, template stream out, AHB-Lite control.
module ctg
  import ctg_pkg::*;
#(
  parameter int SLOTS = 20
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // PIXEL STREAM
  input  logic [BEAT_BITS-1:0] pix_tdata,
  input  logic                 pix_tvalid,
  output logic                 pix_tready,
  input  logic [1:0]           pix_tuser,
  input  logic                 pix_tlast,

  // TEMPLATE STREAM
  output logic [63:0]          tmpl_tdata,
  output logic                 tmpl_tvalid,
  input  logic                 tmpl_tready,
  output logic                 tmpl_tlast,

  // AHB-LITE
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic                 hmastlock,
  input  logic                 hready,
  input  logic [31:0]          hwdata,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,

  // TEST
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // Chains are stitched in the layout onto these ports.
  assign scan_out = '0;

  // CORE RESET
  logic rst_clk_n;

  ctg_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  // REGISTERS AND COUNTS
  logic                   thr_valid;
  logic [SUM_BITS-1:0]     thr_intensity_min;
  logic [PURITY_BITS-1:0]  thr_purity_min;
  logic [RADIUS_BITS-1:0]  thr_merge_radius;
  logic [AGREE_BITS-1:0]   thr_agree_min;
  logic                   event_row;
  logic                   event_stall;
  logic [1:0]              event_candidate;
  logic [1:0]              event_reject;
  logic [1:0]              event_edge;
  logic                   event_merge;
  logic                   event_template;
  logic                   event_strip_done;

  ctg_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hburst            (hburst),
    .hprot             (hprot),
    .hmastlock         (hmastlock),
    .hready            (hready),
    .hwdata            (hwdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .clk               (clk),
    .rst_clk_n         (rst_clk_n),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .event_row         (event_row),
    .event_stall       (event_stall),
    .event_candidate   (event_candidate),
    .event_reject      (event_reject),
    .event_edge        (event_edge),
    .event_merge       (event_merge),
    .event_template    (event_template),
    .event_strip_done  (event_strip_done),
    .thr_valid         (thr_valid),
    .thr_intensity_min (thr_intensity_min),
    .thr_purity_min    (thr_purity_min),
    .thr_merge_radius  (thr_merge_radius),
    .thr_agree_min     (thr_agree_min)
  );

  // PIXEL INPUT
  logic                   rx_valid;
  logic [BEAT_BITS-1:0]    rx_data;
  logic                   rx_start;
  logic                   rx_end;
  logic                   rx_last;
  logic [SUM_BITS-1:0]     rx_intensity_min;
  logic [PURITY_BITS-1:0]  rx_purity_min;
  logic [RADIUS_BITS-1:0]  rx_merge_radius;
  logic [AGREE_BITS-1:0]   rx_agree_min;
  logic                   rx_stop;

  ctg_pix_rx u_pix_rx (
    .clk               (clk),
    .rst_n             (rst_clk_n),
    .scan_en           (scan_en),
    .pix_tdata         (pix_tdata),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .pix_tuser         (pix_tuser),
    .pix_tlast         (pix_tlast),
    .thr_valid         (thr_valid),
    .thr_intensity_min (thr_intensity_min),
    .thr_purity_min    (thr_purity_min),
    .thr_merge_radius  (thr_merge_radius),
    .thr_agree_min     (thr_agree_min),
    .rx_stop           (rx_stop),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_start          (rx_start),
    .rx_end            (rx_end),
    .rx_last           (rx_last),
    .rx_intensity_min  (rx_intensity_min),
    .rx_purity_min     (rx_purity_min),
    .rx_merge_radius   (rx_merge_radius),
    .rx_agree_min      (rx_agree_min),
    .event_row         (event_row),
    .event_stall       (event_stall)
  );

  // PIXEL LANES
  logic [ENTRY_BITS-1:0] lane_entry [PIXELS_PER_BEAT];

  for (genvar lane = 0; lane < PIXELS_PER_BEAT; lane++) begin : g_lane
    ctg_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_clk_n),
      .scan_en   (scan_en),
      .in_valid  (rx_valid),
      .in_pixel  (rx_data[lane*PIXEL_BITS +: PIXEL_BITS]),
      .out_entry (lane_entry[lane])
    );
  end

  // LINE BUFFERS
  logic window_valid;
  logic [COLUMN_BITS-3:0] window_group;
  logic window_skip;
  logic window_hold;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] window_up_sum;
  logic [PIXELS_PER_BEAT-1:0][ENTRY_BITS-1:0] window_centre_entry;
  logic [PIXELS_PER_BEAT-1:0][SUM_BITS-1:0] window_down_sum;
  logic window_centre_valid;
  logic window_centre_first;
  logic window_centre_last;
  logic [ROW_BITS-1:0] window_centre_row;
  logic [SUM_BITS-1:0] window_intensity_min;
  logic [PURITY_BITS-1:0] window_purity_min;
  logic [RADIUS_BITS-1:0] window_merge_radius;
  logic [AGREE_BITS-1:0] window_agree_min;

  ctg_line_buffer u_line_buffer (
    .clk                     (clk),
    .rst_n                   (rst_clk_n),
    .rx_valid                (rx_valid),
    .rx_start                (rx_start),
    .rx_end                  (rx_end),
    .rx_last                 (rx_last),
    .rx_intensity_min        (rx_intensity_min),
    .rx_purity_min           (rx_purity_min),
    .rx_merge_radius         (rx_merge_radius),
    .rx_agree_min            (rx_agree_min),
    .lane_entry              (lane_entry),
    .rx_stop                 (rx_stop),
    .window_valid            (window_valid),
    .window_group            (window_group),
    .window_skip             (window_skip),
    .window_hold             (window_hold),
    .window_up_sum           (window_up_sum),
    .window_centre_entry     (window_centre_entry),
    .window_down_sum         (window_down_sum),
    .window_centre_valid     (window_centre_valid),
    .window_centre_first     (window_centre_first),
    .window_centre_last      (window_centre_last),
    .window_centre_row       (window_centre_row),
    .window_intensity_min    (window_intensity_min),
    .window_purity_min       (window_purity_min),
    .window_merge_radius     (window_merge_radius),
    .window_agree_min        (window_agree_min)
  );

  // MAXIMA
  logic [1:0] slot_valid;
  logic slot_candidate;
  logic slot_strip_start;
  logic [1:0] slot_row_close;
  logic [1:0] slot_strip_end;
  logic [1:0][COLUMN_BITS-1:0] slot_column;
  logic [1:0][SUM_BITS-1:0] slot_sum;
  logic [1:0][SIGNATURE_BITS-1:0] slot_signature;
  logic [1:0][PURITY_BITS-1:0] slot_purity;
  logic [1:0][SUM_BITS-1:0] slot_left_sum;
  logic [1:0][SUM_BITS-1:0] slot_right_sum;
  logic [1:0][SUM_BITS-1:0] slot_up_sum;
  logic [1:0][SUM_BITS-1:0] slot_down_sum;
  logic [RADIUS_BITS-1:0] slot_merge_radius;
  logic [AGREE_BITS-1:0] slot_agree_min;
  logic progress_valid;
  logic [ROW_BITS-1:0] progress_row;
  logic [COLUMN_BITS:0] progress_column;

  ctg_nms u_nms (
    .clk                     (clk),
    .rst_n                   (rst_clk_n),
    .scan_en                 (scan_en),
    .window_valid            (window_valid),
    .window_group            (window_group),
    .window_skip             (window_skip),
    .window_hold             (window_hold),
    .window_up_sum           (window_up_sum),
    .window_centre_entry     (window_centre_entry),
    .window_down_sum         (window_down_sum),
    .window_centre_valid     (window_centre_valid),
    .window_centre_first     (window_centre_first),
    .window_centre_last      (window_centre_last),
    .window_centre_row       (window_centre_row),
    .window_intensity_min    (window_intensity_min),
    .window_purity_min       (window_purity_min),
    .window_merge_radius     (window_merge_radius),
    .window_agree_min        (window_agree_min),
    .slot_valid              (slot_valid),
    .slot_candidate          (slot_candidate),
    .slot_strip_start        (slot_strip_start),
    .slot_row_close          (slot_row_close),
    .slot_strip_end          (slot_strip_end),
    .slot_column             (slot_column),
    .slot_sum                (slot_sum),
    .slot_signature          (slot_signature),
    .slot_purity             (slot_purity),
    .slot_left_sum           (slot_left_sum),
    .slot_right_sum          (slot_right_sum),
    .slot_up_sum             (slot_up_sum),
    .slot_down_sum           (slot_down_sum),
    .slot_merge_radius       (slot_merge_radius),
    .slot_agree_min          (slot_agree_min),
    .progress_valid          (progress_valid),
    .progress_row            (progress_row),
    .progress_column         (progress_column),
    .event_candidate         (event_candidate),
    .event_reject            (event_reject),
    .event_edge              (event_edge)
  );

  // CANDIDATE FIFO
  logic queue_valid;
  logic queue_ready;
  logic [1:0] queue_kind;
  logic [ROW_BITS-1:0] queue_row;
  logic [COLUMN_BITS:0] queue_column;
  logic [SUM_BITS-1:0] queue_sum;
  logic [SIGNATURE_BITS-1:0] queue_signature;
  logic [PURITY_BITS-1:0] queue_purity;
  logic [SUM_BITS-1:0] queue_left_sum;
  logic [SUM_BITS-1:0] queue_right_sum;
  logic [SUM_BITS-1:0] queue_up_sum;
  logic [SUM_BITS-1:0] queue_down_sum;
  logic [RADIUS_BITS-1:0] queue_merge_radius;
  logic [AGREE_BITS-1:0] queue_agree_min;

  ctg_cand_fifo u_cand_fifo (
    .clk                     (clk),
    .rst_n                   (rst_clk_n),
    .scan_en                 (scan_en),
    .slot_valid              (slot_valid),
    .slot_candidate          (slot_candidate),
    .slot_strip_start        (slot_strip_start),
    .slot_row_close          (slot_row_close),
    .slot_strip_end          (slot_strip_end),
    .slot_column             (slot_column),
    .slot_sum                (slot_sum),
    .slot_signature          (slot_signature),
    .slot_purity             (slot_purity),
    .slot_left_sum           (slot_left_sum),
    .slot_right_sum          (slot_right_sum),
    .slot_up_sum             (slot_up_sum),
    .slot_down_sum           (slot_down_sum),
    .slot_merge_radius       (slot_merge_radius),
    .slot_agree_min          (slot_agree_min),
    .progress_valid          (progress_valid),
    .progress_row            (progress_row),
    .progress_column         (progress_column),
    .rx_stop                 (rx_stop),
    .queue_valid             (queue_valid),
    .queue_ready             (queue_ready),
    .queue_kind              (queue_kind),
    .queue_row               (queue_row),
    .queue_column            (queue_column),
    .queue_sum               (queue_sum),
    .queue_signature         (queue_signature),
    .queue_purity            (queue_purity),
    .queue_left_sum          (queue_left_sum),
    .queue_right_sum         (queue_right_sum),
    .queue_up_sum            (queue_up_sum),
    .queue_down_sum          (queue_down_sum),
    .queue_merge_radius      (queue_merge_radius),
    .queue_agree_min         (queue_agree_min)
  );

  // SUBPIXEL FIT
  logic item_valid;
  logic item_ready;
  logic [1:0] item_kind;
  logic [ROW_BITS-1:0] item_row;
  logic [COLUMN_BITS:0] item_column;
  logic [RECORD_BITS-1:0] item_record;
  logic [RADIUS_BITS-1:0] item_radius;
  logic [AGREE_BITS-1:0] item_agree;

  ctg_subpixel u_subpixel (
    .clk                     (clk),
    .rst_n                   (rst_clk_n),
    .scan_en                 (scan_en),
    .queue_valid             (queue_valid),
    .queue_ready             (queue_ready),
    .queue_kind              (queue_kind),
    .queue_row               (queue_row),
    .queue_column            (queue_column),
    .queue_sum               (queue_sum),
    .queue_signature         (queue_signature),
    .queue_purity            (queue_purity),
    .queue_left_sum          (queue_left_sum),
    .queue_right_sum         (queue_right_sum),
    .queue_up_sum            (queue_up_sum),
    .queue_down_sum          (queue_down_sum),
    .queue_merge_radius      (queue_merge_radius),
    .queue_agree_min         (queue_agree_min),
    .item_valid              (item_valid),
    .item_ready              (item_ready),
    .item_kind               (item_kind),
    .item_row                (item_row),
    .item_column             (item_column),
    .item_record             (item_record),
    .item_radius             (item_radius),
    .item_agree              (item_agree)
  );

  // MERGE AND SPLIT
  logic tmpl_valid;
  logic tmpl_ready;
  record_t tmpl_record;
  logic tmpl_last;

  ctg_merge_split #(
    .SLOTS (SLOTS)
  ) u_merge_split (
    .clk                     (clk),
    .rst_n                   (rst_clk_n),
    .item_valid              (item_valid),
    .item_ready              (item_ready),
    .item_kind               (item_kind),
    .item_row                (item_row),
    .item_column             (item_column),
    .item_record             (item_record),
    .item_radius             (item_radius),
    .item_agree              (item_agree),
    .tmpl_valid              (tmpl_valid),
    .tmpl_ready              (tmpl_ready),
    .tmpl_record             (tmpl_record),
    .tmpl_last               (tmpl_last),
    .event_merge             (event_merge)
  );

  // TEMPLATE OUTPUT
  ctg_tmpl_tx u_tmpl_tx (
    .clk                     (clk),
    .rst_n                   (rst_clk_n),
    .tmpl_valid              (tmpl_valid),
    .tmpl_ready              (tmpl_ready),
    .tmpl_record             (tmpl_record),
    .tmpl_last               (tmpl_last),
    .tmpl_tdata              (tmpl_tdata),
    .tmpl_tvalid             (tmpl_tvalid),
    .tmpl_tready             (tmpl_tready),
    .tmpl_tlast              (tmpl_tlast),
    .event_template          (event_template),
    .event_strip_done        (event_strip_done)
  );

endmodule
