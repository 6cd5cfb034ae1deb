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
  output logic drop,
  output logic ack
);

  logic request_seen;
  logic armed;
  logic dropping;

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
  // acknowledged without being taken, unless TAKE_AFTER_RESET is set. drop
  // marks it one cycle ahead of that acknowledge, so that a level set on drop
  // is stable before the other side sees the acknowledge.
  assign take = rst_n & request_seen & ~ack & armed;
  assign drop = rst_n & request_seen & ~ack & ~armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed    <= TAKE_AFTER_RESET;
      dropping <= 1'b0;
      ack      <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      dropping <= drop;

      if (!request_seen) begin
        ack <= 1'b0;
      end else if (take || dropping) begin
        ack <= 1'b1;
      end
    end
  end

endmodule
