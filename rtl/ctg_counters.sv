// Event counters of the core clock domain and their snapshot toward hclk.
module ctg_counters #(
  parameter int SETTLE_CYCLES = 15
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hreset_n,               // hresetn, synchronized to clk

  // COUNT EVENTS
  input  logic event_row,
  input  logic event_stall,
  input  logic [1:0] event_candidate,
  input  logic [1:0] event_reject,
  input  logic [1:0] event_edge,
  input  logic event_merge,
  input  logic event_template,
  input  logic event_strip_done,

  // SNAPSHOT REQUEST FROM HCLK
  input  logic snapshot_req,
  output logic snapshot_ack,

  // SNAPSHOT TOWARD HCLK
  output logic count_req,
  input  logic count_ack,
  output logic [6:0][31:0] count_data  // ROWS first, STALLS last
);

  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_TAKEN,
    REQUEST_SENT,
    REQUEST_DONE
  } request_stage_t;

  logic [6:0][1:0] increment;
  logic [6:0][31:0] count;
  logic [6:0][31:0] count_next;
  logic [6:0][31:0] snapshot;
  logic snapshot_take;
  logic snapshot_load;
  logic count_load;
  logic count_delivered;
  request_stage_t request_stage;

  // COUNTERS
  assign increment[0] = {1'b0, event_row};
  assign increment[1] = event_candidate;
  assign increment[2] = event_reject;
  assign increment[3] = {1'b0, event_merge};
  assign increment[4] = event_edge;
  assign increment[5] = {1'b0, event_template};
  assign increment[6] = {1'b0, event_stall};

  always_comb begin
    for (int index = 0; index < 7; index++) begin
      count_next[index] = count[index] + {30'd0, increment[index]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // SNAPSHOT
  // The snapshot takes the counts of this edge, so the record that ends a
  // strip is already in TEMPLATES.
  assign snapshot_load = event_strip_done || snapshot_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (snapshot_load) begin
      snapshot <= count_next;
    end
  end

  // SNAPSHOT CROSSING
  // Reset and the hclk side's reset both resend the snapshot held.
  ctg_handshake_tx #(
    .SETTLE_CYCLES(SETTLE_CYCLES),
    .SEND_AT_RESET(1'b1)
  ) u_count_tx (
    .clk(clk),
    .rst_n(rst_n),
    .peer_rst_n(hreset_n),
    .send(snapshot_load || !hreset_n),
    .ack(count_ack),
    .req(count_req),
    .load(count_load),
    .delivered(count_delivered),
    // verilator lint_off PINCONNECTEMPTY
    .busy()
    // verilator lint_on PINCONNECTEMPTY
  );

  always_ff @(posedge clk) begin
    if (count_load) begin
      count_data <= snapshot;
    end
  end

  // SNAPSHOT REQUESTS
  // A request is acknowledged only once a snapshot taken for it has been
  // delivered, so the hclk side can clear SNAPSHOT_BUSY on the acknowledge.
  ctg_handshake_rx u_snapshot_rx (
    .clk(clk),
    .rst_n(rst_n),
    .req(snapshot_req),
    .finish(request_stage == REQUEST_DONE),
    .ack(snapshot_ack),
    .take(snapshot_take)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_stage <= REQUEST_IDLE;
    end else if (snapshot_take) begin
      request_stage <= REQUEST_TAKEN;
    end else if (request_stage == REQUEST_TAKEN && count_load) begin
      request_stage <= REQUEST_SENT;
    end else if (request_stage == REQUEST_SENT && count_delivered) begin
      request_stage <= REQUEST_DONE;
    end
  end

endmodule
