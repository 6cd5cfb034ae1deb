// ============================================================================
// srs_patch_store.sv : pixels of the four best candidates
// ============================================================================

module srs_patch_store
  import srs_pkg::*;
#(
  localparam int BLOCK = 8,
  localparam int SLOTS = 4
) (
  input  logic                                          clk,

  // Copy from the window
  input  logic [SLOTS-1:0]                              copy_slot,
  input  logic [BLOCK-1:0][BLOCK-1:0][PIXEL_BITS-1:0]   copy_patch,

  // Row read by the averager
  input  logic                                          rotate,
  output logic [BLOCK-1:0][PIXEL_BITS-1:0]              head [SLOTS]
);

  logic [BLOCK-1:0][PIXEL_BITS-1:0] rows [SLOTS][BLOCK];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (copy_slot[s] | rotate) begin
        for (int r = 0; r < BLOCK - 1; r++) begin
          rows[s][r] <= copy_slot[s] ? copy_patch[r] : rows[s][r+1];
        end
        rows[s][BLOCK-1] <= copy_slot[s] ? copy_patch[BLOCK-1] : rows[s][0];
      end
    end

    assign head[s] = rows[s][0];
  end

endmodule
