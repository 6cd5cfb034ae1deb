// ============================================================================
// srs_residual_buffer.sv : eight residual rows and their read-out
// ============================================================================

module srs_residual_buffer
  import srs_pkg::*;
#(
  localparam int BLOCK = 8
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Rows from the averager
  input  logic                                    write,
  input  logic [BLOCK-1:0][RESIDUAL_BITS-1:0]     residual,

  // Read-out
  input  logic                                    read,
  output logic [BLOCK*RESIDUAL_BITS-1:0]          res_row
);

  logic [BLOCK-1:0][RESIDUAL_BITS-1:0] rows [BLOCK];
  logic                                read_delayed;

  // Rows enter at the tail and leave from the head. Writes and reads of a
  // group never meet, and eight writes always bring row 0 of the new group
  // to the head, even if the old group was not read out completely.
  always_ff @(posedge clk) begin
    if (write | read_delayed) begin
      for (int r = 0; r < BLOCK - 1; r++) begin
        rows[r] <= rows[r+1];
      end
      rows[BLOCK-1] <= residual;
    end
  end

  // Read-out, two edges after the request is sampled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delayed <= 1'b0;
      res_row      <= '0;
    end else begin
      read_delayed <= read;
      if (read_delayed) begin
        res_row <= rows[0];
      end
    end
  end

endmodule
