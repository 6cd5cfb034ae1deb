// ============================================================================
// srs_handshake_receive.sv : acknowledge side of a four-phase handshake
// ============================================================================

module srs_handshake_receive #(
  parameter bit TAKE_AFTER_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic take,
  output logic ack
);

  logic request_seen;
  logic armed;

  // The synchronizer is not reset, so that it still shows the other side's
  // level in the first cycles after a reset of this side.
  srs_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // A request that is already high when this side leaves reset is
  // acknowledged without being taken, unless TAKE_AFTER_RESET is set.
  assign take = rst_n & request_seen & ~ack & armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= TAKE_AFTER_RESET;
      ack   <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      if (!request_seen) begin
        ack <= 1'b0;
      end else if (take || !armed) begin
        ack <= 1'b1;
      end
    end
  end

endmodule
