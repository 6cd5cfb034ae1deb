// ============================================================================
// srs_tile.sv : hardened search tile
// ============================================================================

module srs_tile
  import srs_pkg::*;
(
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                              scan_in,
  output logic [1:0]                              scan_out,
  input  logic                                    scan_en,
  input  logic                                    test_mode,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8*RESIDUAL_BITS-1:0]              res_row,
  input  logic                                    rst_n,
  input  logic                                    clk,
  input  logic                                    ctl_res_read,
  input  logic                                    ctl_pass_last,
  input  logic                                    ctl_pass_first,
  input  logic                                    ctl_row_first,
  input  logic                                    ctl_row_test,
  input  logic                                    ctl_row_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_PIXELS*PIXEL_BITS-1:0]      slice_pixels
  // verilator lint_on UNUSEDSIGNAL
);

  localparam int BLOCK = 8;
  localparam int SLOTS = 4;

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // ==========================================================================
  // Input registers and control
  // ==========================================================================

  logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0]   row_pixels;
  logic                                       row_valid;
  logic                                       row_test;
  logic                                       row_first;
  logic                                       pass_first;
  logic                                       pass_last;
  logic                                       res_read;

  srs_tile_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_pixels   (slice_pixels[WINDOW_PIXELS*PIXEL_BITS-1:0]),
    .ctl_row_valid  (ctl_row_valid),
    .ctl_row_test   (ctl_row_test),
    .ctl_row_first  (ctl_row_first),
    .ctl_pass_first (ctl_pass_first),
    .ctl_pass_last  (ctl_pass_last),
    .ctl_res_read   (ctl_res_read),
    .row_pixels     (row_pixels),
    .row_valid      (row_valid),
    .row_test       (row_test),
    .row_first      (row_first),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .res_read       (res_read)
  );

  logic           test_row;
  logic           candidate_row;
  logic [1:0]     window_write;
  logic [3:1]     stage_valid;
  logic           stage_restart;
  logic           pass_done;
  logic           done_pass_first;
  logic           done_pass_last;
  logic           done_parity;

  srs_tile_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .row_valid       (row_valid),
    .row_test        (row_test),
    .row_first       (row_first),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .test_row        (test_row),
    .candidate_row   (candidate_row),
    .window_write    (window_write),
    .stage_valid     (stage_valid),
    .stage_restart   (stage_restart),
    .pass_done       (pass_done),
    .done_pass_first (done_pass_first),
    .done_pass_last  (done_pass_last),
    .done_parity     (done_parity)
  );

  // ==========================================================================
  // Test block and windows
  // ==========================================================================

  logic [BLOCK-1:0][PIXEL_BITS-1:0]   test_head;
  logic                               rotate_stores;
  logic                               rotate_test;

  srs_test_block u_test_block (
    .clk    (clk),
    .load   (test_row),
    .rotate (candidate_row | rotate_test),
    .row_in (row_pixels[BLOCK-1:0]),
    .head   (test_head)
  );

  logic                                           copy_window;
  logic [ENGINES-1:0]                             copy_engine;
  logic [BLOCK-1:0][BLOCK-1:0][PIXEL_BITS-1:0]    copy_patch;
  logic [WINDOW_PIXELS-1:0][PIXEL_BITS-1:0]       window_head;

  srs_window u_window (
    .clk         (clk),
    .write       (window_write),
    .row_in      (row_pixels),
    .copy_window (copy_window),
    .copy_engine (copy_engine),
    .copy_patch  (copy_patch),
    .rotate      (rotate_stores),
    .last_head   (window_head)
  );

  // ==========================================================================
  // Engines and sorter
  // ==========================================================================

  logic [SSD_BITS-1:0] ssd [ENGINES];

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    srs_engine u_engine (
      .clk              (clk),
      .test_pixels      (test_head),
      .candidate_pixels (row_pixels[k+BLOCK-1:k]),
      .load_difference  (candidate_row),
      .load_square      (stage_valid[1]),
      .load_sum         (stage_valid[2]),
      .accumulate       (stage_valid[3]),
      .restart          (stage_restart),
      .ssd              (ssd[k])
    );
  end

  logic [SLOTS-1:0]       copy_slot;
  logic                   average_start;
  logic [SLOTS-1:0]       replace;
  logic [ENGINES-1:0]     replace_engine [SLOTS];

  srs_sorter u_sorter (
    .clk            (clk),
    .rst_n          (rst_n),
    .pass_done      (pass_done),
    .pass_first     (done_pass_first),
    .pass_last      (done_pass_last),
    .pass_parity    (done_parity),
    .ssd            (ssd),
    .copy_slot      (copy_slot),
    .copy_engine    (copy_engine),
    .copy_window    (copy_window),
    .average_start  (average_start),
    .replace        (replace),
    .replace_engine (replace_engine)
  );

  // ==========================================================================
  // Patch store, averager and residual rows
  // ==========================================================================

  logic [BLOCK-1:0][PIXEL_BITS-1:0] slot_head [SLOTS];

  srs_patch_store u_patch_store (
    .clk        (clk),
    .copy_slot  (copy_slot),
    .copy_patch (copy_patch),
    .rotate     (rotate_stores),
    .head       (slot_head)
  );

  logic                                   residual_write;
  logic [BLOCK-1:0][RESIDUAL_BITS-1:0]    residual;

  srs_averager u_averager (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (average_start),
    .replace        (replace),
    .replace_engine (replace_engine),
    .slot_head      (slot_head),
    .window_head    (window_head),
    .test_head      (test_head),
    .rotate_stores  (rotate_stores),
    .rotate_test    (rotate_test),
    .write          (residual_write),
    .residual       (residual)
  );

  srs_residual_buffer u_residual_buffer (
    .clk      (clk),
    .rst_n    (rst_n),
    .write    (residual_write),
    .residual (residual),
    .read     (res_read),
    .res_row  (res_row)
  );

endmodule
