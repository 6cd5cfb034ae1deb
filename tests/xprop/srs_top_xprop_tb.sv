// ============================================================================
// srs_top_xprop_tb.sv : control outputs of srs_top known after reset
// ============================================================================

`timescale 1ns/1ps

module srs_top_xprop_tb;

  localparam int CLK_CYCLES = 400;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk               = 1'b0;
  logic        pclk              = 1'b0;
  logic        rst_n             = 1'b0;
  logic        presetn           = 1'b0;
  logic        apb_psel          = 1'b0;
  logic        apb_penable       = 1'b0;
  logic [11:0] apb_paddr         = '0;
  wire         s_axis_pix_tready;
  wire  [71:0] m_axis_res_tdata;
  wire         m_axis_res_tvalid;
  wire         m_axis_res_tuser;
  wire         m_axis_res_tlast;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [18:0] scan_out;

  // The sink is never ready, so that nothing but the reset clears the output
  srs_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .s_axis_pix_tdata  (32'd0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tuser  (1'b0),
    .s_axis_pix_tlast  (1'b0),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (1'b0),
    .m_axis_res_tuser  (m_axis_res_tuser),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (1'b0),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (32'd0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (19'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pclk edges lie 0.37 ns off the clk grid, as in the main bench
  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5 pclk = ~pclk;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Each output is reported at its first unknown sample only
  bit released = 1'b0;
  int samples  = 0;
  bit reported [16];

  task automatic sample(input int index, input string name, input logic [31:0] value, input int width);
    samples++;
    if (^(value & 32'((33'd1 << width) - 1)) === 1'bx && !reported[index]) begin
      reported[index] = 1'b1;
      $display("XPROP UNKNOWN %s at %0.2f ns: %0b", name, $realtime, value);
    end
  endtask

  always @(negedge clk)
    if (released) begin
      sample(0, "s_axis_pix_tready", 32'(s_axis_pix_tready), 1);
      sample(1, "m_axis_res_tvalid", 32'(m_axis_res_tvalid), 1);
      sample(2, "m_axis_res_tuser",  32'(m_axis_res_tuser),  1);
      sample(3, "m_axis_res_tlast",  32'(m_axis_res_tlast),  1);
    end

  always @(negedge pclk)
    if (released) begin
      sample(4, "apb_pready",  32'(apb_pready),  1);
      sample(5, "apb_pslverr", 32'(apb_pslverr), 1);
    end

  // ==========================================================================
  // Reads
  // ==========================================================================

  task automatic apb_read(input int index, input logic [11:0] address);
    int waits;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b1;
    apb_paddr   = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits       = 0;
    while (apb_pready !== 1'b1 && waits < 10) begin
      @(posedge pclk);
      #1;
      waits++;
    end
    if (apb_pready !== 1'b1)
      $display("XPROP NO_RESPONSE read of %03h", address);
    sample(index, $sformatf("apb_prdata after a read of %03h", address), apb_prdata, 32);
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets together for six pclk cycles, then released together
  initial begin
    repeat (6) @(posedge pclk);
    #1;
    rst_n    = 1'b1;
    presetn  = 1'b1;
    released = 1'b1;
    $display("XPROP RELEASED at %0.2f ns", $realtime);

    repeat (8) @(posedge pclk);
    apb_read(6,  12'h000);
    apb_read(7,  12'h004);
    apb_read(8,  12'h00C);
    apb_read(9,  12'h018);
    apb_read(10, 12'h100);

    repeat (CLK_CYCLES) @(posedge clk);
    $display("XPROP DONE %0d samples", samples);
    $finish;
  end

endmodule
