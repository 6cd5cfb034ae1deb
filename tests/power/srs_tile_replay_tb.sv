// ============================================================================
// srs_tile_replay_tb.sv : one tile netlist driven by its recorded stimulus
// ============================================================================

`timescale 1ns/1ps

module srs_tile_replay_tb;

  localparam int TILE_INPUTS = 135;

  // The master clock has the main bench's edges, the first rising one at
  // 0.5 ns, so that times match the recorded run
  logic                   tile_clock = 1'b0;
  logic                   pulse      = 1'b0;
  logic [TILE_INPUTS-1:0] inputs     = '0;

  srs_tile dut (
    .scan_in        (2'b00),
    .scan_out       (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .res_row        (),
    .rst_n          (inputs[134]),
    .clk            (tile_clock),
    .ctl_res_read   (inputs[133]),
    .ctl_pass_last  (inputs[132]),
    .ctl_pass_first (inputs[131]),
    .ctl_row_first  (inputs[130]),
    .ctl_row_test   (inputs[129]),
    .ctl_row_valid  (inputs[128]),
    .slice_pixels   (inputs[127:0])
  );

  string record  = "";
  string saif    = "";
  real   stop_ns = 0.0;
  int    handle  = 0;
  int    edges   = 0;

  initial begin
    if (!$value$plusargs("record=%s", record) || !$value$plusargs("stop_ns=%f", stop_ns)) begin
      $display("REPLAY ERROR: +record and +stop_ns are needed");
      $finish;
    end
    if ($value$plusargs("saif=%s", saif)) begin
      $dumpfile(saif);
      $dumpvars(0, dut);
    end
    handle = $fopen(record, "r");
    if (handle == 0) begin
      $display("REPLAY ERROR: cannot open %s", record);
      $finish;
    end
    forever begin
      if ($fscanf(handle, "%b %h\n", pulse, inputs) != 2) begin
        $display("REPLAY ERROR: %s ends after %0d edges, before %0.1f ns", record, edges, stop_ns);
        $finish;
      end
      #0.5;
      tile_clock = pulse;
      edges++;
      #0.5;
      tile_clock = 1'b0;
    end
  end

  initial begin
    #(stop_ns);
    $display("REPLAY STOP %0.1f after %0d edges", $realtime, edges);
    $finish;
  end

endmodule
