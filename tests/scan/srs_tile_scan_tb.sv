// ============================================================================
// srs_tile_scan_tb.sv : scan shift through the chains of one tile netlist
// ============================================================================

`timescale 1ns/1ps

module srs_tile_scan_tb;

  localparam int CHAINS = 2;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  srs_tile dut (
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .res_row        (),
    .rst_n          (1'b1),
    .clk            (clk),
    .ctl_res_read   (1'b0),
    .ctl_pass_last  (1'b0),
    .ctl_pass_first (1'b0),
    .ctl_row_first  (1'b0),
    .ctl_row_test   (1'b0),
    .ctl_row_valid  (1'b0),
    .slice_pixels   ('0)
  );

  // One line a cycle, written at the falling edge: the bits that the next
  // rising edge shifts in, then the bits seen at the ends of the chains
  int    cycles = 0;
  int    handle = 0;
  string trace  = "";

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace)) begin
      $display("SCAN ERROR: +cycles and +trace are needed");
      $finish;
    end
    handle = $fopen(trace, "w");
    repeat (cycles) begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      scan_in = CHAINS'($urandom);
      $fwrite(handle, "%b %b\n", scan_in, scan_out);
    end
    $fclose(handle);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
