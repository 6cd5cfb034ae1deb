// ============================================================================
// srs_tile_control.sv : row and pass counters, engine pipeline flags
// ============================================================================

module srs_tile_control (
  input  logic          clk,
  input  logic          rst_n,

  // Registered controls
  input  logic          row_valid,
  input  logic          row_test,
  input  logic          row_first,
  input  logic          pass_first,
  input  logic          pass_last,

  // Rows in the input register
  output logic          test_row,
  output logic          candidate_row,
  output logic [1:0]    window_write,

  // Engine stages
  output logic [3:1]    stage_valid,
  output logic          stage_restart,

  // Finished pass, SSDs in the accumulators
  output logic          pass_done,
  output logic          done_pass_first,
  output logic          done_pass_last,
  output logic          done_parity
);

  logic [2:0] row_count;
  logic       pass_odd;
  logic       row_parity;
  logic       row_last;
  logic [3:1] stage_first;
  logic [3:1] stage_last;
  logic [3:1] stage_pass_first;
  logic [3:1] stage_pass_last;
  logic [3:1] stage_parity;

  // Row kinds
  assign test_row      = row_valid & row_test;
  assign candidate_row = row_valid & ~row_test;

  // Row and pass counters
  assign row_parity = row_first ? (~pass_first & ~pass_odd) : pass_odd;
  assign row_last   = ~row_first & (row_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 3'd0;
      pass_odd  <= 1'b0;
    end else if (candidate_row) begin
      row_count <= row_first ? 3'd1 : row_count + 3'd1;
      pass_odd  <= row_parity;
    end
  end

  // Window of the pass
  assign window_write[0] = candidate_row & ~row_parity;
  assign window_write[1] = candidate_row & row_parity;

  // Engine stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 3'b000;
      pass_done   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:1], candidate_row};
      pass_done   <= stage_valid[3] & stage_last[3];
    end
  end

  always_ff @(posedge clk) begin
    stage_first      <= {stage_first[2:1], row_first};
    stage_last       <= {stage_last[2:1], row_last};
    stage_pass_first <= {stage_pass_first[2:1], pass_first};
    stage_pass_last  <= {stage_pass_last[2:1], pass_last};
    stage_parity     <= {stage_parity[2:1], row_parity};
  end

  assign stage_restart = stage_first[3];

  always_ff @(posedge clk) begin
    if (stage_valid[3] & stage_last[3]) begin
      done_pass_first <= stage_pass_first[3];
      done_pass_last  <= stage_pass_last[3];
      done_parity     <= stage_parity[3];
    end
  end

endmodule
