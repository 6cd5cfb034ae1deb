// ============================================================================
// srs_test_block.sv : 8x8 test block, rotating one row a step
// ============================================================================

module srs_test_block
  import srs_pkg::*;
#(
  localparam int BLOCK = 8
) (
  input  logic                                clk,

  input  logic                                load,
  input  logic                                rotate,
  input  logic [BLOCK-1:0][PIXEL_BITS-1:0]    row_in,

  output logic [BLOCK-1:0][PIXEL_BITS-1:0]    head
);

  logic [BLOCK-1:0][PIXEL_BITS-1:0] rows [BLOCK];

  // Test rows enter at the tail, and each candidate row or residual row
  // moves the next row to the head.
  always_ff @(posedge clk) begin
    if (load | rotate) begin
      for (int r = 0; r < BLOCK - 1; r++) begin
        rows[r] <= rows[r+1];
      end
      rows[BLOCK-1] <= load ? row_in : rows[0];
    end
  end

  assign head = rows[0];

endmodule
