// ============================================================================
// srs_engine.sv : SSD engine for one candidate column
// ============================================================================

module srs_engine
  import srs_pkg::*;
#(
  localparam int BLOCK = 8
) (
  input  logic                                clk,

  // Row pair in the input register
  input  logic [BLOCK-1:0][PIXEL_BITS-1:0]    test_pixels,
  input  logic [BLOCK-1:0][PIXEL_BITS-1:0]    candidate_pixels,

  // Stage loads
  input  logic                                load_difference,
  input  logic                                load_square,
  input  logic                                load_sum,
  input  logic                                accumulate,
  input  logic                                restart,

  output logic [SSD_BITS-1:0]                 ssd
);

  localparam int SQUARE_BITS = 2 * PIXEL_BITS;
  localparam int SUM_BITS    = SQUARE_BITS + 2;

  logic [BLOCK-1:0][PIXEL_BITS:0]           signed_difference;
  logic [BLOCK-1:0]                         negative;
  logic [BLOCK-1:0][PIXEL_BITS-1:0]         difference;
  logic [PIXEL_BITS-1:0][SQUARE_BITS-1:0]   product [BLOCK];
  logic [BLOCK-1:0][SQUARE_BITS-1:0]        square;
  logic [1:0][SUM_BITS-1:0]                 half_sum;

  // Absolute difference
  always_comb begin
    for (int j = 0; j < BLOCK; j++) begin
      signed_difference[j] = {1'b0, test_pixels[j]} - {1'b0, candidate_pixels[j]};
      negative[j]          = signed_difference[j][PIXEL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (load_difference) begin
      for (int j = 0; j < BLOCK; j++) begin
        difference[j] <= (signed_difference[j][PIXEL_BITS-1:0] ^ {PIXEL_BITS{negative[j]}})
                       + PIXEL_BITS'(negative[j]);
      end
    end
  end

  // Square from its halved partial products: bit i of d adds 2^2i and, for
  // every higher bit m, 2^(i+m+1)
  always_comb begin
    for (int j = 0; j < BLOCK; j++) begin
      for (int i = 0; i < PIXEL_BITS; i++) begin
        product[j][i] = '0;
        if (difference[j][i]) begin
          product[j][i]      = (SQUARE_BITS'(difference[j]) >> (i + 1)) << (2 * i + 2);
          product[j][i][2*i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_square) begin
      for (int j = 0; j < BLOCK; j++) begin
        square[j] <= product[j][0] + product[j][1] + product[j][2] + product[j][3]
                   + product[j][4] + product[j][5] + product[j][6] + product[j][7];
      end
    end
  end

  // Adder tree, two sums of four
  always_ff @(posedge clk) begin
    if (load_sum) begin
      for (int h = 0; h < 2; h++) begin
        half_sum[h] <= SUM_BITS'(square[4*h])
                     + SUM_BITS'(square[4*h+1])
                     + SUM_BITS'(square[4*h+2])
                     + SUM_BITS'(square[4*h+3]);
      end
    end
  end

  // Row accumulator
  always_ff @(posedge clk) begin
    if (accumulate) begin
      ssd <= (restart ? SSD_BITS'(0) : ssd)
           + SSD_BITS'(half_sum[0])
           + SSD_BITS'(half_sum[1]);
    end
  end

endmodule
