// ============================================================================
// srs_tile_input.sv : input registers of the search tile
// ============================================================================

module srs_tile_input
  import srs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,

  // Pins
  input  logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0]    slice_pixels,
  input  logic                                        ctl_row_valid,
  input  logic                                        ctl_row_test,
  input  logic                                        ctl_row_first,
  input  logic                                        ctl_pass_first,
  input  logic                                        ctl_pass_last,
  input  logic                                        ctl_res_read,

  // Registered row and controls
  output logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0]    row_pixels,
  output logic                                        row_valid,
  output logic                                        row_test,
  output logic                                        row_first,
  output logic                                        pass_first,
  output logic                                        pass_last,
  output logic                                        res_read
);

  // Controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid  <= 1'b0;
      row_test   <= 1'b0;
      row_first  <= 1'b0;
      pass_first <= 1'b0;
      pass_last  <= 1'b0;
      res_read   <= 1'b0;
    end else begin
      row_valid  <= ctl_row_valid;
      row_test   <= ctl_row_test;
      row_first  <= ctl_row_first;
      pass_first <= ctl_pass_first;
      pass_last  <= ctl_pass_last;
      res_read   <= ctl_res_read;
    end
  end

  // Row pixels
  always_ff @(posedge clk) begin
    if (ctl_row_valid) begin
      row_pixels <= slice_pixels;
    end
  end

endmodule
