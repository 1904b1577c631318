// Source side of a four-phase request and acknowledge crossing.
module ctg_handshake_tx #(
  parameter int SETTLE_CYCLES = 8,     // 1 to 15
  parameter bit SEND_AT_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,             // other domain's reset, synchronized to clk
  input  logic send,
  input  logic ack,                    // from the other domain
  output logic req,
  output logic load,
  output logic delivered,
  output logic busy
);

  logic ack_synced;
  logic pending;
  logic settled;
  logic [3:0] settle_count;

  ctg_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(ack),
    .data_out(ack_synced)
  );

  // SETTLE AFTER EITHER RESET
  // No transfer starts until both synchronizers have flushed after a reset of
  // either side. A request cut short by the reset can still be seen by the
  // peer for a few of its clocks, and the launch register must hold until then.
  assign settled = settle_count == 4'(SETTLE_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!peer_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  // REQUEST AND RETURN TO ZERO
  assign load = pending && settled && !req && !ack_synced;
  assign delivered = req && ack_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (load) begin
      req <= 1'b1;
    end else if (delivered) begin
      req <= 1'b0;
    end
  end

  // SEND REQUESTS
  // A send during a transfer stays pending and starts a second transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= SEND_AT_RESET;
    end else begin
      pending <= send || (pending && !load);
    end
  end

  assign busy = pending || req;

endmodule
