// ============================================================================
// srs_handshake_send.sv : request side of a four-phase handshake
// ============================================================================

module srs_handshake_send (
  input  logic clk,
  input  logic rst_n,
  input  logic open,
  input  logic ack,
  output logic request,
  output logic idle
);

  logic ack_seen;

  // The synchronizer is not reset, so that after a reset of this side the
  // request stays low until the other side has dropped its acknowledge.
  srs_sync #(
    .WIDTH (1)
  ) ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  assign idle = ~request & ~ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (ack_seen) begin
      request <= 1'b0;
    end else if (open && idle) begin
      request <= 1'b1;
    end
  end

endmodule
