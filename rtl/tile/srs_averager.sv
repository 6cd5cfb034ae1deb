// ============================================================================
// srs_averager.sv : test row minus the mean of four patches
// ============================================================================

module srs_averager
  import srs_pkg::*;
#(
  localparam int BLOCK = 8,
  localparam int SLOTS = 4
) (
  input  logic                                        clk,
  input  logic                                        rst_n,

  // Selection
  input  logic                                        start,
  input  logic [SLOTS-1:0]                            replace,
  input  logic [ENGINES-1:0]                          replace_engine [SLOTS],

  // Rows at the heads of the stores
  input  logic [BLOCK-1:0][PIXEL_BITS-1:0]            slot_head [SLOTS],
  input  logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0]    window_head,
  input  logic [BLOCK-1:0][PIXEL_BITS-1:0]            test_head,
  output logic                                        rotate_stores,
  output logic                                        rotate_test,

  // Residual row
  output logic                                        write,
  output logic [BLOCK-1:0][RESIDUAL_BITS-1:0]         residual
);

  localparam int TOTAL_BITS = PIXEL_BITS + 2;

  logic                               reference_busy;
  logic [2:0]                         reference_row;
  logic [BLOCK-1:0][PIXEL_BITS-1:0]   patch_pixel [SLOTS];
  logic [BLOCK-1:0][TOTAL_BITS-1:0]   total;
  logic [BLOCK-1:0][PIXEL_BITS-1:0]   reference;

  // Row sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_busy <= 1'b0;
      reference_row  <= 3'd0;
      write          <= 1'b0;
    end else begin
      if (start) begin
        reference_busy <= 1'b1;
      end else if (reference_row == 3'd7) begin
        reference_busy <= 1'b0;
      end
      if (start) begin
        reference_row <= 3'd0;
      end else if (reference_busy) begin
        reference_row <= reference_row + 3'd1;
      end
      write <= reference_busy;
    end
  end

  assign rotate_stores = reference_busy;
  assign rotate_test   = write;

  // Slots replaced in the last pass still sit in its window
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < BLOCK; j++) begin
        patch_pixel[s][j] = '0;
        for (int k = 0; k < ENGINES; k++) begin
          patch_pixel[s][j] = patch_pixel[s][j] | ({PIXEL_BITS{replace_engine[s][k]}} & window_head[k+j]);
        end
        if (!replace[s]) begin
          patch_pixel[s][j] = slot_head[s][j];
        end
      end
    end
  end

  // Reference, rounded mean of four
  always_comb begin
    for (int j = 0; j < BLOCK; j++) begin
      total[j] = TOTAL_BITS'(2)
               + TOTAL_BITS'(patch_pixel[0][j])
               + TOTAL_BITS'(patch_pixel[1][j])
               + TOTAL_BITS'(patch_pixel[2][j])
               + TOTAL_BITS'(patch_pixel[3][j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reference_busy) begin
      for (int j = 0; j < BLOCK; j++) begin
        reference[j] <= total[j][TOTAL_BITS-1:2];
      end
    end
  end

  // Residual
  always_comb begin
    for (int j = 0; j < BLOCK; j++) begin
      residual[j] = RESIDUAL_BITS'(test_head[j]) - RESIDUAL_BITS'(reference[j]);
    end
  end

endmodule
