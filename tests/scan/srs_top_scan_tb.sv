// ============================================================================
// srs_top_scan_tb.sv : scan shift through every chain of the top netlist
// ============================================================================

`timescale 1ns/1ps

module srs_top_scan_tb;

  localparam int CHAINS = 19;

  // Both clocks run the shift at the same edges
  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  srs_top dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .pclk              (clk),
    .presetn           (1'b1),
    .s_axis_pix_tdata  ('0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (),
    .s_axis_pix_tuser  (1'b0),
    .s_axis_pix_tlast  (1'b0),
    .m_axis_res_tdata  (),
    .m_axis_res_tvalid (),
    .m_axis_res_tready (1'b0),
    .m_axis_res_tuser  (),
    .m_axis_res_tlast  (),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         ('0),
    .apb_pwdata        ('0),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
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
