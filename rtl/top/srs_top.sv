// ============================================================================
// srs_top.sv : spine of banks and shared logic with eight tiles
// ============================================================================

module srs_top
  import srs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  // Pixel input
  input  logic [31:0]              s_axis_pix_tdata,
  input  logic                     s_axis_pix_tvalid,
  output logic                     s_axis_pix_tready,
  input  logic                     s_axis_pix_tuser,
  input  logic                     s_axis_pix_tlast,

  // Residual output
  output logic [71:0]              m_axis_res_tdata,
  output logic                     m_axis_res_tvalid,
  input  logic                     m_axis_res_tready,
  output logic                     m_axis_res_tuser,
  output logic                     m_axis_res_tlast,

  // APB
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int OFFSET_BITS = PASSES * (DY_BITS + DX_BITS);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n_sync;
  logic presetn_sync;
  logic rst_n_pclk;

  srs_reset_sync u_reset_sync_clk (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_sync)
  );

  srs_reset_sync u_reset_sync_pclk (
    .clk         (pclk),
    .rst_n_async (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (presetn_sync)
  );

  // rst_n as seen on pclk, for the power-up overlap and the BIST outcome
  srs_reset_sync u_reset_sync_clk_pclk (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_n_pclk)
  );

  // ==========================================================================
  // Configuration and BIST
  // ==========================================================================

  logic                   snapshot_width512;
  logic [OFFSET_BITS-1:0] snapshot_offsets;
  logic                   transfer_request;
  logic                   transfer_ack;
  logic                   bist_start_request;
  logic                   bist_start_ack;
  logic                   error_clear_request;
  logic                   error_clear_ack;
  logic                   bist_result_request;
  logic [2:0]             bist_result;
  logic                   bist_result_ack;
  logic                   bist_busy;
  logic                   clk_released;
  logic                   status_busy;
  logic [2:0]             status_errors;

  logic                   cfg_loaded;
  logic                   cfg_width512;
  logic [OFFSET_BITS-1:0] cfg_offsets;
  logic                   bist_active;
  logic                   datapath_busy;
  logic                   error_drop;
  logic                   error_user;
  logic                   error_last;
  logic                   bist_start;
  logic                   bist_done;
  logic                   bist_pass;

  logic                   bist_bank_enable;
  logic                   bist_bank_write;
  logic [7:0]             bist_bank_address;
  logic                   bist_bank_data_ones;
  logic                   bist_bank_check;
  logic                   bist_bank_expect_ones;
  logic                   bist_bank_clear;
  logic [BANKS-1:0]       bist_bank_fail;

  srs_apb_regs u_apb_regs (
    .pclk                (pclk),
    .presetn             (presetn_sync),
    .clk_rst_n           (rst_n_pclk),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .snapshot_width512   (snapshot_width512),
    .snapshot_offsets    (snapshot_offsets),
    .transfer_request    (transfer_request),
    .transfer_ack        (transfer_ack),
    .bist_start_request  (bist_start_request),
    .bist_start_ack      (bist_start_ack),
    .error_clear_request (error_clear_request),
    .error_clear_ack     (error_clear_ack),
    .bist_result_request (bist_result_request),
    .bist_result         (bist_result),
    .bist_result_ack     (bist_result_ack),
    .bist_busy           (bist_busy),
    .clk_released        (clk_released),
    .cfg_loaded          (cfg_loaded),
    .status_busy         (status_busy),
    .status_errors       (status_errors)
  );

  srs_config_sync u_config_sync (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .snapshot_width512   (snapshot_width512),
    .snapshot_offsets    (snapshot_offsets),
    .transfer_request    (transfer_request),
    .transfer_ack        (transfer_ack),
    .bist_start_request  (bist_start_request),
    .bist_start_ack      (bist_start_ack),
    .error_clear_request (error_clear_request),
    .error_clear_ack     (error_clear_ack),
    .bist_result_request (bist_result_request),
    .bist_result         (bist_result),
    .bist_result_ack     (bist_result_ack),
    .bist_busy           (bist_busy),
    .clk_released        (clk_released),
    .status_busy         (status_busy),
    .status_errors       (status_errors),
    .cfg_loaded          (cfg_loaded),
    .cfg_width512        (cfg_width512),
    .cfg_offsets         (cfg_offsets),
    .bist_active         (bist_active),
    .datapath_busy       (datapath_busy),
    .error_drop          (error_drop),
    .error_user          (error_user),
    .error_last          (error_last),
    .bist_start          (bist_start),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass)
  );

  srs_bist u_bist (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .start                 (bist_start),
    .done                  (bist_done),
    .pass                  (bist_pass),
    .bist_bank_enable      (bist_bank_enable),
    .bist_bank_write       (bist_bank_write),
    .bist_bank_address     (bist_bank_address),
    .bist_bank_data_ones   (bist_bank_data_ones),
    .bist_bank_check       (bist_bank_check),
    .bist_bank_expect_ones (bist_bank_expect_ones),
    .bist_bank_clear       (bist_bank_clear),
    .bist_bank_fail        (bist_bank_fail)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================

  logic                        beat_valid;
  logic [4:0]                  beat_number;
  logic [31:0]                 beat_data;
  logic                        write_request;
  logic [7:0]                  write_address;
  logic                        write_grant;
  logic [1:0]                  queue_width512;
  logic [1:0][OFFSET_BITS-1:0] queue_offsets;
  logic [1:0]                  queue_closed;
  logic [1:0][3:0]             queue_last_row;
  logic                        swath_done;
  logic [3:0]                  written_rows;
  logic [3:0]                  searched_rows;

  srs_ingest u_ingest (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .cfg_loaded        (cfg_loaded),
    .cfg_width512      (cfg_width512),
    .cfg_offsets       (cfg_offsets),
    .bist_active       (bist_active),
    .datapath_busy     (datapath_busy),
    .error_drop        (error_drop),
    .error_user        (error_user),
    .error_last        (error_last),
    .beat_valid        (beat_valid),
    .beat_number       (beat_number),
    .beat_data         (beat_data),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_grant       (write_grant),
    .queue_width512    (queue_width512),
    .queue_offsets     (queue_offsets),
    .queue_closed      (queue_closed),
    .queue_last_row    (queue_last_row),
    .swath_done        (swath_done),
    .written_rows      (written_rows),
    .searched_rows     (searched_rows)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic             request_busy;
  logic             group_done;
  logic             group_width512;
  logic             group_swath_first;
  logic             group_swath_last;
  logic [1:0]       group_active;
  logic [BANKS-1:0] bank_enable;
  logic             bank_write;
  logic [4:0]       bank_row;
  logic [3:0]       bank_rotation;
  logic [2:0]       bank_segment;
  logic [2:0]       bank_segment_next;
  logic             read_valid;
  logic [2:0]       read_shift;
  logic [9:0]       read_edge_left;
  logic [9:0]       read_edge_right;
  logic             read_width512;
  logic             read_test;
  logic             read_row_first;
  logic             read_pass_first;
  logic             read_pass_last;

  srs_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .bist_active       (bist_active),
    .queue_width512    (queue_width512),
    .queue_offsets     (queue_offsets),
    .queue_closed      (queue_closed),
    .queue_last_row    (queue_last_row),
    .written_rows      (written_rows),
    .searched_rows     (searched_rows),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_grant       (write_grant),
    .request_busy      (request_busy),
    .group_done        (group_done),
    .group_width512    (group_width512),
    .group_swath_first (group_swath_first),
    .group_swath_last  (group_swath_last),
    .group_active      (group_active),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_row          (bank_row),
    .bank_rotation     (bank_rotation),
    .bank_segment      (bank_segment),
    .bank_segment_next (bank_segment_next),
    .read_valid        (read_valid),
    .read_shift        (read_shift),
    .read_edge_left    (read_edge_left),
    .read_edge_right   (read_edge_right),
    .read_width512     (read_width512),
    .read_test         (read_test),
    .read_row_first    (read_row_first),
    .read_pass_first   (read_pass_first),
    .read_pass_last    (read_pass_last)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0][63:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    srs_bank #(
      .BANK (bank)
    ) u_bank (
      .clk                   (clk),
      .rst_n                 (rst_n_sync),
      .scan_en               (scan_en),
      .request_enable        (bank_enable[bank]),
      .request_write         (bank_write),
      .request_row           (bank_row),
      .request_rotation      (bank_rotation),
      .request_segment       (bank_segment),
      .request_segment_next  (bank_segment_next),
      .beat_valid            (beat_valid),
      .beat_number           (beat_number),
      .beat_data             (beat_data),
      .bist_active           (bist_active),
      .bist_bank_enable      (bist_bank_enable),
      .bist_bank_write       (bist_bank_write),
      .bist_bank_address     (bist_bank_address),
      .bist_bank_data_ones   (bist_bank_data_ones),
      .bist_bank_check       (bist_bank_check),
      .bist_bank_expect_ones (bist_bank_expect_ones),
      .bist_bank_clear       (bist_bank_clear),
      .bist_bank_fail        (bist_bank_fail[bank]),
      .read_data             (bank_data[bank])
    );
  end

  // ==========================================================================
  // Aligner
  // ==========================================================================

  logic [TILES-1:0][SLICE_PIXELS*PIXEL_BITS-1:0] slice_pixels;
  logic [TILES-1:0]                              ctl_row_valid;
  logic [TILES-1:0]                              ctl_row_test;
  logic [TILES-1:0]                              ctl_row_first;
  logic [TILES-1:0]                              ctl_pass_first;
  logic [TILES-1:0]                              ctl_pass_last;

  srs_aligner u_aligner (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .read_valid      (read_valid),
    .read_rotation   (bank_rotation),
    .read_shift      (read_shift),
    .read_edge_left  (read_edge_left),
    .read_edge_right (read_edge_right),
    .read_width512   (read_width512),
    .read_test       (read_test),
    .read_row_first  (read_row_first),
    .read_pass_first (read_pass_first),
    .read_pass_last  (read_pass_last),
    .bank_data       (bank_data),
    .slice_pixels    (slice_pixels),
    .ctl_row_valid   (ctl_row_valid),
    .ctl_row_test    (ctl_row_test),
    .ctl_row_first   (ctl_row_first),
    .ctl_pass_first  (ctl_pass_first),
    .ctl_pass_last   (ctl_pass_last)
  );

  // ==========================================================================
  // Collector
  // ==========================================================================

  logic [TILES-1:0]                         tile_clock;
  logic [TILES-1:0]                         tile_rst_n;
  logic [TILES-1:0]                         ctl_res_read;
  logic [TILES-1:0][8*RESIDUAL_BITS-1:0]    res_row;

  srs_collector u_collector (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .group_done        (group_done),
    .group_width512    (group_width512),
    .group_swath_first (group_swath_first),
    .group_swath_last  (group_swath_last),
    .group_active      (group_active),
    .request_busy      (request_busy),
    .tile_clock        (tile_clock),
    .tile_rst_n        (tile_rst_n),
    .ctl_res_read      (ctl_res_read),
    .res_row           (res_row),
    .m_axis_res_tdata  (m_axis_res_tdata),
    .m_axis_res_tvalid (m_axis_res_tvalid),
    .m_axis_res_tready (m_axis_res_tready),
    .m_axis_res_tuser  (m_axis_res_tuser),
    .m_axis_res_tlast  (m_axis_res_tlast),
    .swath_done        (swath_done)
  );

  // ==========================================================================
  // Tiles, 0 to 3 west and 4 to 7 east, from the south
  // ==========================================================================

  srs_tile u_tile0 (
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .res_row        (res_row[0]),
    .rst_n          (tile_rst_n[0]),
    .clk            (tile_clock[0]),
    .ctl_res_read   (ctl_res_read[0]),
    .ctl_pass_last  (ctl_pass_last[0]),
    .ctl_pass_first (ctl_pass_first[0]),
    .ctl_row_first  (ctl_row_first[0]),
    .ctl_row_test   (ctl_row_test[0]),
    .ctl_row_valid  (ctl_row_valid[0]),
    .slice_pixels   (slice_pixels[0])
  );

  srs_tile u_tile1 (
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .res_row        (res_row[1]),
    .rst_n          (tile_rst_n[1]),
    .clk            (tile_clock[1]),
    .ctl_res_read   (ctl_res_read[1]),
    .ctl_pass_last  (ctl_pass_last[1]),
    .ctl_pass_first (ctl_pass_first[1]),
    .ctl_row_first  (ctl_row_first[1]),
    .ctl_row_test   (ctl_row_test[1]),
    .ctl_row_valid  (ctl_row_valid[1]),
    .slice_pixels   (slice_pixels[1])
  );

  srs_tile u_tile2 (
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .res_row        (res_row[2]),
    .rst_n          (tile_rst_n[2]),
    .clk            (tile_clock[2]),
    .ctl_res_read   (ctl_res_read[2]),
    .ctl_pass_last  (ctl_pass_last[2]),
    .ctl_pass_first (ctl_pass_first[2]),
    .ctl_row_first  (ctl_row_first[2]),
    .ctl_row_test   (ctl_row_test[2]),
    .ctl_row_valid  (ctl_row_valid[2]),
    .slice_pixels   (slice_pixels[2])
  );

  srs_tile u_tile3 (
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .res_row        (res_row[3]),
    .rst_n          (tile_rst_n[3]),
    .clk            (tile_clock[3]),
    .ctl_res_read   (ctl_res_read[3]),
    .ctl_pass_last  (ctl_pass_last[3]),
    .ctl_pass_first (ctl_pass_first[3]),
    .ctl_row_first  (ctl_row_first[3]),
    .ctl_row_test   (ctl_row_test[3]),
    .ctl_row_valid  (ctl_row_valid[3]),
    .slice_pixels   (slice_pixels[3])
  );

  srs_tile u_tile4 (
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .res_row        (res_row[4]),
    .rst_n          (tile_rst_n[4]),
    .clk            (tile_clock[4]),
    .ctl_res_read   (ctl_res_read[4]),
    .ctl_pass_last  (ctl_pass_last[4]),
    .ctl_pass_first (ctl_pass_first[4]),
    .ctl_row_first  (ctl_row_first[4]),
    .ctl_row_test   (ctl_row_test[4]),
    .ctl_row_valid  (ctl_row_valid[4]),
    .slice_pixels   (slice_pixels[4])
  );

  srs_tile u_tile5 (
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .res_row        (res_row[5]),
    .rst_n          (tile_rst_n[5]),
    .clk            (tile_clock[5]),
    .ctl_res_read   (ctl_res_read[5]),
    .ctl_pass_last  (ctl_pass_last[5]),
    .ctl_pass_first (ctl_pass_first[5]),
    .ctl_row_first  (ctl_row_first[5]),
    .ctl_row_test   (ctl_row_test[5]),
    .ctl_row_valid  (ctl_row_valid[5]),
    .slice_pixels   (slice_pixels[5])
  );

  srs_tile u_tile6 (
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .res_row        (res_row[6]),
    .rst_n          (tile_rst_n[6]),
    .clk            (tile_clock[6]),
    .ctl_res_read   (ctl_res_read[6]),
    .ctl_pass_last  (ctl_pass_last[6]),
    .ctl_pass_first (ctl_pass_first[6]),
    .ctl_row_first  (ctl_row_first[6]),
    .ctl_row_test   (ctl_row_test[6]),
    .ctl_row_valid  (ctl_row_valid[6]),
    .slice_pixels   (slice_pixels[6])
  );

  srs_tile u_tile7 (
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .res_row        (res_row[7]),
    .rst_n          (tile_rst_n[7]),
    .clk            (tile_clock[7]),
    .ctl_res_read   (ctl_res_read[7]),
    .ctl_pass_last  (ctl_pass_last[7]),
    .ctl_pass_first (ctl_pass_first[7]),
    .ctl_row_first  (ctl_row_first[7]),
    .ctl_row_test   (ctl_row_test[7]),
    .ctl_row_valid  (ctl_row_valid[7]),
    .slice_pixels   (slice_pixels[7])
  );

  // The top's own chains are stitched at scan insertion.
  assign scan_out[SCAN_CHAINS-1:2*TILES] = '0;

endmodule
