// ============================================================================
// srs_apb_regs.sv : APB registers, snapshot and pclk handshakes
// ============================================================================

module srs_apb_regs
  import srs_pkg::*;
(
  input  logic                                pclk,
  input  logic                                presetn,
  input  logic                                clk_rst_n,

  // APB
  input  logic                                apb_psel,
  input  logic                                apb_penable,
  input  logic                                apb_pwrite,
  input  logic [11:0]                         apb_paddr,
  input  logic [31:0]                         apb_pwdata,
  output logic [31:0]                         apb_prdata,
  output logic                                apb_pready,
  output logic                                apb_pslverr,

  // Toward the clk domain
  output logic                                snapshot_width512,
  output logic [PASSES*(DY_BITS+DX_BITS)-1:0] snapshot_offsets,
  output logic                                transfer_request,
  input  logic                                transfer_ack,
  output logic                                bist_start_request,
  input  logic                                bist_start_ack,
  output logic                                error_clear_request,
  input  logic                                error_clear_ack,

  // From the clk domain
  input  logic                                bist_result_request,
  input  logic [2:0]                          bist_result,
  output logic                                bist_result_ack,
  input  logic                                bist_busy,
  input  logic                                clk_released,
  input  logic                                cfg_loaded,
  input  logic                                status_busy,
  input  logic [2:0]                          status_errors
);

  localparam int OFFSET_BITS = DY_BITS + DX_BITS;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_CONTROL      = 10'h001;
  localparam logic [9:0]  WORD_COMMIT       = 10'h002;
  localparam logic [9:0]  WORD_STATUS       = 10'h003;
  localparam logic [9:0]  WORD_ERROR_CLEAR  = 10'h004;
  localparam logic [9:0]  WORD_BIST_CONTROL = 10'h005;
  localparam logic [9:0]  WORD_BIST_STATUS  = 10'h006;
  localparam logic [3:0]  PAGE_OFFSET       = 4'h1;

  localparam logic [15:0] ID_CODE           = 16'h5352;
  localparam logic [7:0]  ID_VERSION        = 8'h01;

  function automatic logic [PASSES*OFFSET_BITS-1:0] default_offsets();
    logic [PASSES*OFFSET_BITS-1:0] entries;
    for (int pass = 0; pass < PASSES; pass++) begin
      entries[pass*OFFSET_BITS +: OFFSET_BITS] = {default_dx(pass), default_dy(pass)};
    end
    return entries;
  endfunction

  localparam logic [PASSES*OFFSET_BITS-1:0] DEFAULT_OFFSETS = default_offsets();

  // ==========================================================================
  // Synchronizers from the clk domain
  // ==========================================================================

  logic       clk_released_seen;
  logic       cfg_loaded_seen;
  logic       busy_seen;
  logic [2:0] errors_seen;
  logic       bist_busy_seen;

  // Not reset, so that STATUS and the BIST state follow the clk domain
  // through a presetn reset
  srs_sync #(
    .WIDTH (7)
  ) status_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     ({bist_busy, status_errors, status_busy, cfg_loaded, clk_released}),
    .q     ({bist_busy_seen, errors_seen, busy_seen, cfg_loaded_seen, clk_released_seen})
  );

  // ==========================================================================
  // Power-up overlap
  // ==========================================================================

  // Both resets must be seen at three pclk edges in a row. Resets that do not
  // overlap at the ports give at most two, because clk_rst_n is released on
  // the second pclk edge after rst_n.
  logic       both_in_reset;
  logic [1:0] overlap_history;
  logic       power_up;

  assign both_in_reset = ~presetn & ~clk_rst_n;
  assign power_up      = both_in_reset & (&overlap_history);

  always_ff @(posedge pclk) begin
    overlap_history <= both_in_reset ? {overlap_history[0], 1'b1} : 2'b00;
  end

  // ==========================================================================
  // Access decode
  // ==========================================================================

  logic [9:0]           word;
  logic [5:0]           offset_index;
  logic [PASS_BITS-1:0] pass_index;
  logic                 is_id;
  logic                 is_control;
  logic                 is_commit;
  logic                 is_status;
  logic                 is_error_clear;
  logic                 is_bist_control;
  logic                 is_bist_status;
  logic                 is_offset;
  logic                 is_mapped;
  logic                 is_read_only;
  logic                 write_one;
  logic                 dy_in_range;
  logic                 start_refused;
  logic                 slave_error;

  logic                 transfer_idle;
  logic                 start_idle;
  logic                 clear_idle;

  logic                 bist_running;
  logic                 bist_done;
  logic                 bist_pass;
  logic                 bist_aborted;
  logic                 bist_refused;

  assign word            = apb_paddr[11:2];
  assign offset_index    = apb_paddr[7:2];
  assign pass_index      = offset_index[PASS_BITS-1:0];

  assign is_id           = (word == WORD_ID);
  assign is_control      = (word == WORD_CONTROL);
  assign is_commit       = (word == WORD_COMMIT);
  assign is_status       = (word == WORD_STATUS);
  assign is_error_clear  = (word == WORD_ERROR_CLEAR);
  assign is_bist_control = (word == WORD_BIST_CONTROL);
  assign is_bist_status  = (word == WORD_BIST_STATUS);
  assign is_offset       = (apb_paddr[11:8] == PAGE_OFFSET) && (offset_index < 6'(PASSES));

  assign is_mapped       = is_id | is_control | is_commit | is_status | is_error_clear
                         | is_bist_control | is_bist_status | is_offset;
  assign is_read_only    = is_id | is_status | is_bist_status;

  assign write_one       = apb_pwdata[0];
  assign dy_in_range     = ($signed(apb_pwdata[DY_BITS-1:0]) >= -8)
                         && ($signed(apb_pwdata[DY_BITS-1:0]) <= 8);
  assign start_refused   = is_bist_control & write_one
                         & (busy_seen | bist_busy_seen | bist_running | ~start_idle);

  assign slave_error     = ~is_mapped
                         | (apb_pwrite & (is_read_only | (is_offset & ~dy_in_range) | start_refused));

  // ==========================================================================
  // Access timing
  // ==========================================================================

  logic request;
  logic commit_write;
  logic commit_wait;
  logic commit_fire;
  logic respond;
  logic write_fire;

  // Every access is answered at the end of its setup cycle, except a COMMIT
  // write that meets an open transfer, which waits with apb_pready low. An
  // access whose setup cycle fell in reset is taken in its access phase, so it
  // ends one cycle later instead of never.
  assign request      = apb_psel & ~apb_pready & ~commit_wait;
  assign commit_write = apb_pwrite & is_commit & write_one;
  assign commit_fire  = transfer_idle & ((request & commit_write) | commit_wait);
  assign respond      = (request & ~(commit_write & ~transfer_idle)) | (commit_wait & transfer_idle);
  assign write_fire   = request & apb_pwrite & ~slave_error;

  // ==========================================================================
  // Visible registers and snapshot
  // ==========================================================================

  logic                               width512;
  logic [PASSES-1:0][OFFSET_BITS-1:0] offsets;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      width512 <= 1'b0;
      offsets  <= DEFAULT_OFFSETS;
    end else if (write_fire) begin
      if (is_control) begin
        width512 <= apb_pwdata[0];
      end
      if (is_offset) begin
        offsets[pass_index] <= {apb_pwdata[8 +: DX_BITS], apb_pwdata[DY_BITS-1:0]};
      end
    end
  end

  // The snapshot changes only while the transfer is idle, so the clk side
  // never samples it in a change. presetn alone leaves it as it is.
  always_ff @(posedge pclk) begin
    if (power_up && transfer_idle) begin
      snapshot_width512 <= 1'b0;
      snapshot_offsets  <= DEFAULT_OFFSETS;
    end else if (commit_fire && presetn) begin
      snapshot_width512 <= width512;
      snapshot_offsets  <= offsets;
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0]            read_data;
  logic [OFFSET_BITS-1:0] read_entry;

  assign read_entry = offsets[pass_index];

  always_comb begin
    read_data = '0;
    if (is_id) begin
      read_data = {ID_CODE, ID_VERSION, 8'(ENGINES)};
    end else if (is_control) begin
      read_data[0] = width512;
    end else if (is_status) begin
      read_data[0]    = ~transfer_idle;
      read_data[1]    = cfg_loaded_seen;
      read_data[2]    = busy_seen;
      read_data[10:8] = errors_seen;
    end else if (is_bist_status) begin
      read_data[4:0]  = {bist_refused, bist_aborted, bist_pass, bist_done, bist_running};
    end else if (is_offset) begin
      read_data[DY_BITS-1:0]  = read_entry[DY_BITS-1:0];
      read_data[8 +: DX_BITS] = read_entry[DY_BITS +: DX_BITS];
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
      commit_wait <= 1'b0;
    end else begin
      apb_pready  <= respond;
      apb_pslverr <= request & slave_error;
      apb_prdata  <= (request & ~apb_pwrite) ? read_data : '0;
      commit_wait <= ((request & commit_write) | commit_wait) & ~transfer_idle;
    end
  end

  // ==========================================================================
  // Configuration transfer
  // ==========================================================================

  logic reload_wanted;

  // The clk domain asks for its copy after its own reset by holding
  // cfg_loaded low.
  assign reload_wanted = clk_released_seen & ~cfg_loaded_seen;

  srs_handshake_send transfer_send (
    .clk     (pclk),
    .rst_n   (presetn),
    .open    (commit_fire | reload_wanted),
    .ack     (transfer_ack),
    .request (transfer_request),
    .idle    (transfer_idle)
  );

  // ==========================================================================
  // Error clear
  // ==========================================================================

  logic clear_write;
  logic clear_pending;

  assign clear_write = write_fire & is_error_clear & write_one;

  // A clear written while the previous one is still open is sent after it
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= (clear_write | clear_pending) & ~clear_idle;
    end
  end

  srs_handshake_send clear_send (
    .clk     (pclk),
    .rst_n   (presetn),
    .open    (clear_write | clear_pending),
    .ack     (error_clear_ack),
    .request (error_clear_request),
    .idle    (clear_idle)
  );

  // ==========================================================================
  // BIST start and result
  // ==========================================================================

  logic start_write;
  logic start_held;
  logic result_take;

  assign start_write = write_fire & is_bist_control & write_one;

  // A start written while this side sees rst_n asserted is not sent. It ends
  // as aborted once rst_n is released, so the clk side never decides on it.
  srs_handshake_send start_send (
    .clk     (pclk),
    .rst_n   (presetn),
    .open    (start_write & clk_rst_n),
    .ack     (bist_start_ack),
    .request (bist_start_request),
    .idle    (start_idle)
  );

  // A result still offered after presetn is taken, so that a run that
  // outlives the reset shows its outcome.
  logic run_orphaned;

  srs_handshake_receive #(
    .TAKE_AFTER_RESET (1'b1)
  ) result_receive (
    .clk     (pclk),
    .rst_n   (presetn),
    .request (bist_result_request),
    .take    (result_take),
    .ack     (bist_result_ack)
  );

  logic [2:0] result_held;
  logic       result_new;

  always_ff @(posedge pclk) begin
    if (result_take) begin
      result_held <= bist_result;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      result_new <= 1'b0;
    end else begin
      result_new <= result_take;
    end
  end

  // A rst_n asserted after the start was sent stops the run, whether it met
  // the start or the run. Only its assertion counts: the release of an
  // earlier rst_n reaches this side after the clk side, which then takes a
  // start sent after that release.
  logic clk_rst_n_last;
  logic clk_reset_began;
  logic run_reset;

  always_ff @(posedge pclk) begin
    clk_rst_n_last <= clk_rst_n;
  end

  assign clk_reset_began = clk_rst_n_last & ~clk_rst_n;
  assign run_reset       = bist_running & clk_reset_began;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      bist_running <= 1'b0;
      start_held   <= 1'b0;
      bist_done    <= 1'b0;
      bist_pass    <= 1'b0;
      bist_aborted <= 1'b0;
      bist_refused <= 1'b0;
    end else if (start_write) begin
      bist_running <= 1'b1;
      start_held   <= ~clk_rst_n;
      bist_done    <= 1'b0;
      bist_pass    <= 1'b0;
      bist_aborted <= 1'b0;
      bist_refused <= 1'b0;
    end else if (run_reset || (start_held && clk_rst_n)) begin
      bist_running <= 1'b0;
      start_held   <= 1'b0;
      bist_aborted <= 1'b1;
    end else if (result_new && (bist_running || run_orphaned)) begin
      bist_running <= 1'b0;
      {bist_refused, bist_pass, bist_done} <= result_held;
    end
  end

  // A run open when presetn arrives is noted through that reset, so that its
  // result is still shown. The note is cleared in the power-up overlap.
  always_ff @(posedge pclk) begin
    if (power_up) begin
      run_orphaned <= 1'b0;
    end else if (!presetn) begin
      run_orphaned <= run_orphaned | bist_running;
    end else if (start_write || result_new || clk_reset_began) begin
      run_orphaned <= 1'b0;
    end
  end

endmodule
