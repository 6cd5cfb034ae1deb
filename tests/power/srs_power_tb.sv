// ============================================================================
// srs_power_tb.sv : bench runs with switching activity for power
// ============================================================================

`timescale 1ns/1ps

module srs_power_tb;

  localparam int TILES       = 8;
  localparam int TILE_INPUTS = 135;

  srs_tb bench ();

  // ==========================================================================
  // Activity
  // ==========================================================================

  // The activity file counts from time 0 to the end of the run, so a run
  // stopped at +stop_ns gives the activity up to that time.
  string saif    = "";
  real   stop_ns = 0.0;

  initial begin
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER STOP %0.1f", $realtime);
      $finish;
    end
  end

  // ==========================================================================
  // Tile stimulus
  // ==========================================================================

  // One line a rising clk edge for each tile: whether its gated clock pulses
  // at the edge, then its inputs as they stand before the edge (rst_n, the
  // six controls from ctl_res_read to ctl_row_valid, slice_pixels)
  logic [TILES-1:0]                  tile_clock;
  logic [TILES-1:0][TILE_INPUTS-1:0] tile_inputs;
  logic [TILES-1:0][TILE_INPUTS-1:0] held;
  string                             record = "";
  int                                records [TILES];

  assign tile_clock[0]  = bench.dut.u_tile0.clk;
  assign tile_inputs[0] = {bench.dut.u_tile0.rst_n, bench.dut.u_tile0.ctl_res_read, bench.dut.u_tile0.ctl_pass_last, bench.dut.u_tile0.ctl_pass_first, bench.dut.u_tile0.ctl_row_first, bench.dut.u_tile0.ctl_row_test, bench.dut.u_tile0.ctl_row_valid, bench.dut.u_tile0.slice_pixels};
  assign tile_clock[1]  = bench.dut.u_tile1.clk;
  assign tile_inputs[1] = {bench.dut.u_tile1.rst_n, bench.dut.u_tile1.ctl_res_read, bench.dut.u_tile1.ctl_pass_last, bench.dut.u_tile1.ctl_pass_first, bench.dut.u_tile1.ctl_row_first, bench.dut.u_tile1.ctl_row_test, bench.dut.u_tile1.ctl_row_valid, bench.dut.u_tile1.slice_pixels};
  assign tile_clock[2]  = bench.dut.u_tile2.clk;
  assign tile_inputs[2] = {bench.dut.u_tile2.rst_n, bench.dut.u_tile2.ctl_res_read, bench.dut.u_tile2.ctl_pass_last, bench.dut.u_tile2.ctl_pass_first, bench.dut.u_tile2.ctl_row_first, bench.dut.u_tile2.ctl_row_test, bench.dut.u_tile2.ctl_row_valid, bench.dut.u_tile2.slice_pixels};
  assign tile_clock[3]  = bench.dut.u_tile3.clk;
  assign tile_inputs[3] = {bench.dut.u_tile3.rst_n, bench.dut.u_tile3.ctl_res_read, bench.dut.u_tile3.ctl_pass_last, bench.dut.u_tile3.ctl_pass_first, bench.dut.u_tile3.ctl_row_first, bench.dut.u_tile3.ctl_row_test, bench.dut.u_tile3.ctl_row_valid, bench.dut.u_tile3.slice_pixels};
  assign tile_clock[4]  = bench.dut.u_tile4.clk;
  assign tile_inputs[4] = {bench.dut.u_tile4.rst_n, bench.dut.u_tile4.ctl_res_read, bench.dut.u_tile4.ctl_pass_last, bench.dut.u_tile4.ctl_pass_first, bench.dut.u_tile4.ctl_row_first, bench.dut.u_tile4.ctl_row_test, bench.dut.u_tile4.ctl_row_valid, bench.dut.u_tile4.slice_pixels};
  assign tile_clock[5]  = bench.dut.u_tile5.clk;
  assign tile_inputs[5] = {bench.dut.u_tile5.rst_n, bench.dut.u_tile5.ctl_res_read, bench.dut.u_tile5.ctl_pass_last, bench.dut.u_tile5.ctl_pass_first, bench.dut.u_tile5.ctl_row_first, bench.dut.u_tile5.ctl_row_test, bench.dut.u_tile5.ctl_row_valid, bench.dut.u_tile5.slice_pixels};
  assign tile_clock[6]  = bench.dut.u_tile6.clk;
  assign tile_inputs[6] = {bench.dut.u_tile6.rst_n, bench.dut.u_tile6.ctl_res_read, bench.dut.u_tile6.ctl_pass_last, bench.dut.u_tile6.ctl_pass_first, bench.dut.u_tile6.ctl_row_first, bench.dut.u_tile6.ctl_row_test, bench.dut.u_tile6.ctl_row_valid, bench.dut.u_tile6.slice_pixels};
  assign tile_clock[7]  = bench.dut.u_tile7.clk;
  assign tile_inputs[7] = {bench.dut.u_tile7.rst_n, bench.dut.u_tile7.ctl_res_read, bench.dut.u_tile7.ctl_pass_last, bench.dut.u_tile7.ctl_pass_first, bench.dut.u_tile7.ctl_row_first, bench.dut.u_tile7.ctl_row_test, bench.dut.u_tile7.ctl_row_valid, bench.dut.u_tile7.slice_pixels};

  initial begin
    if ($value$plusargs("record=%s", record)) begin
      for (int t = 0; t < TILES; t++) begin
        records[t] = $fopen($sformatf("%s%0d.txt", record, t), "w");
      end
    end
  end

  always @(negedge bench.clk) begin
    held = tile_inputs;
  end

  always @(posedge bench.clk) begin
    if (record != "") begin
      #0.1;
      for (int t = 0; t < TILES; t++) begin
        $fwrite(records[t], "%b %h\n", tile_clock[t], held[t]);
      end
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  // Residual beats from block row 1 to the start of the last block row of
  // the first burst, the window of the bench's throughput figure
  int per_block_row;
  int first;
  int last;

  final begin
    if (bench.burst_total > 0 && bench.burst_expect_count[0] > 0) begin
      per_block_row = 16 * 8 * bench.burst_width[0] / 128;
      first = bench.burst_expect_first[0] + per_block_row;
      last  = bench.burst_expect_first[0] + bench.burst_expect_count[0] - per_block_row;
      if (last > first && bench.expect_index > last) begin
        $display("POWER WINDOW %0.1f %0.1f", bench.beat_ns[first], bench.beat_ns[last]);
      end
    end
  end

endmodule
