// ============================================================================
// srs_window.sv : two candidate windows, written alternately by pass
// ============================================================================

module srs_window
  import srs_pkg::*;
#(
  localparam int BLOCK = 8
) (
  input  logic                                            clk,

  // Candidate rows
  input  logic [1:0]                                      write,
  input  logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0]        row_in,

  // Patch copy
  input  logic                                            copy_window,
  input  logic [ENGINES-1:0]                              copy_engine,
  output logic [BLOCK-1:0][BLOCK-1:0][PIXEL_BITS-1:0]     copy_patch,

  // Last pass, read by the averager
  input  logic                                            rotate,
  output logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0]        last_head
);

  // The last pass always lands in the same window, so only that one rotates
  // for the averager.
  localparam int LAST_WINDOW = (PASSES - 1) % 2;

  logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0] rows [2][BLOCK];
  logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0] copy_rows [BLOCK];

  // Row shift
  for (genvar w = 0; w < 2; w++) begin : g_window
    if (w == LAST_WINDOW) begin : g_last
      always_ff @(posedge clk) begin
        if (write[w] | rotate) begin
          for (int r = 0; r < BLOCK - 1; r++) begin
            rows[w][r] <= rows[w][r+1];
          end
          rows[w][BLOCK-1] <= write[w] ? row_in : rows[w][0];
        end
      end
    end else begin : g_other
      always_ff @(posedge clk) begin
        if (write[w]) begin
          for (int r = 0; r < BLOCK - 1; r++) begin
            rows[w][r] <= rows[w][r+1];
          end
          rows[w][BLOCK-1] <= row_in;
        end
      end
    end
  end

  // Patch of one engine
  always_comb begin
    for (int r = 0; r < BLOCK; r++) begin
      copy_rows[r] = copy_window ? rows[1][r] : rows[0][r];
    end
  end

  always_comb begin
    copy_patch = '0;
    for (int k = 0; k < ENGINES; k++) begin
      for (int r = 0; r < BLOCK; r++) begin
        for (int j = 0; j < BLOCK; j++) begin
          copy_patch[r][j] = copy_patch[r][j] | ({PIXEL_BITS{copy_engine[k]}} & copy_rows[r][k+j]);
        end
      end
    end
  end

  assign last_head = rows[LAST_WINDOW][0];

endmodule
