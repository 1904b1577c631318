// Destination side of a four-phase request and acknowledge crossing.
module ctg_handshake_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic req,                    // from the other domain
  input  logic finish,                 // work for this request is complete
  output logic ack,
  output logic take
);

  logic req_synced;
  logic waiting;

  ctg_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(req),
    .data_out(req_synced)
  );

  // TAKE, FINISH, ACKNOWLEDGE
  // A request withdrawn before it finishes is dropped without an acknowledge,
  // which happens when the source is reset.
  assign take = req_synced && !waiting && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (take) begin
      waiting <= 1'b1;
    end else if (finish || !req_synced) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (waiting && finish && req_synced) begin
      ack <= 1'b1;
    end else if (!req_synced) begin
      ack <= 1'b0;
    end
  end

endmodule
