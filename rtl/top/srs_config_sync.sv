// ============================================================================
// srs_config_sync.sv : clk side of the configuration and BIST crossing
// ============================================================================

module srs_config_sync
  import srs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // From the pclk domain
  input  logic                                snapshot_width512,
  input  logic [PASSES*(DY_BITS+DX_BITS)-1:0] snapshot_offsets,
  input  logic                                transfer_request,
  output logic                                transfer_ack,
  input  logic                                bist_start_request,
  output logic                                bist_start_ack,
  input  logic                                error_clear_request,
  output logic                                error_clear_ack,

  // Toward the pclk domain
  output logic                                bist_result_request,
  output logic [2:0]                          bist_result,
  input  logic                                bist_result_ack,
  output logic                                bist_busy,
  output logic                                clk_released,
  output logic                                status_busy,
  output logic [2:0]                          status_errors,

  // Data path
  output logic                                cfg_loaded,
  output logic                                cfg_width512,
  output logic [PASSES*(DY_BITS+DX_BITS)-1:0] cfg_offsets,
  output logic                                bist_active,
  input  logic                                datapath_busy,
  input  logic                                error_drop,
  input  logic                                error_user,
  input  logic                                error_last,

  // srs_bist
  output logic                                bist_start,
  input  logic                                bist_done,
  input  logic                                bist_pass
);

  // ==========================================================================
  // Status toward pclk
  // ==========================================================================

  logic error_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_released  <= 1'b0;
      status_busy   <= 1'b0;
      status_errors <= '0;
    end else begin
      clk_released  <= 1'b1;
      status_busy   <= datapath_busy;
      status_errors <= (status_errors & ~{3{error_clear}}) | {error_last, error_user, error_drop};
    end
  end

  srs_handshake_receive #(
    .TAKE_AFTER_RESET (1'b0)
  ) clear_receive (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (error_clear_request),
    .take    (error_clear),
    .ack     (error_clear_ack)
  );

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  logic transfer_take;

  // A transfer still open when this side leaves reset is taken, because the
  // snapshot stays stable while its request is high and the copy is wanted.
  srs_handshake_receive #(
    .TAKE_AFTER_RESET (1'b1)
  ) transfer_receive (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (transfer_request),
    .take    (transfer_take),
    .ack     (transfer_ack)
  );

  always_ff @(posedge clk) begin
    if (transfer_take) begin
      cfg_width512 <= snapshot_width512;
      cfg_offsets  <= snapshot_offsets;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
    end else if (transfer_take) begin
      cfg_loaded <= 1'b1;
    end
  end

  // ==========================================================================
  // BIST start
  // ==========================================================================

  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_SETTLE,
    BIST_RUN
  } bist_state_t;

  bist_state_t                        bist_state;
  logic [$clog2(SETTLE_CYCLES)-1:0]   settle_count;
  logic                               start_take;
  logic                               settle_end;
  logic                               refuse;
  logic                               refuse_pending;
  logic                               end_pending;
  logic                               end_pass;

  srs_handshake_receive #(
    .TAKE_AFTER_RESET (1'b0)
  ) start_receive (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bist_start_request),
    .take    (start_take),
    .ack     (bist_start_ack)
  );

  assign bist_active = (bist_state != BIST_IDLE);
  assign settle_end  = (bist_state == BIST_SETTLE) && (settle_count == '0);

  // The banks are claimed first and datapath_busy is checked only after
  // SETTLE_CYCLES, so that a first beat accepted in the claim cycle is seen.
  // A start that finds a run already claimed is refused without touching it.
  assign refuse = (start_take && bist_active) || (settle_end && datapath_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state   <= BIST_IDLE;
      settle_count <= '0;
      bist_start   <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          if (start_take) begin
            bist_state   <= BIST_SETTLE;
            settle_count <= $bits(settle_count)'(SETTLE_CYCLES - 1);
          end
        end
        BIST_SETTLE: begin
          settle_count <= settle_count - 1'b1;
          if (settle_end) begin
            if (datapath_busy) begin
              bist_state <= BIST_IDLE;
            end else begin
              bist_state <= BIST_RUN;
              bist_start <= 1'b1;
            end
          end
        end
        BIST_RUN: begin
          if (bist_done) begin
            bist_state <= BIST_IDLE;
          end
        end
        default: begin
          bist_state <= BIST_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // BIST result toward pclk
  // ==========================================================================

  logic result_idle;
  logic result_open;

  // Only a start that this side took gets a result. A reset offers none, so
  // that nothing on this channel predates the start it would answer.
  assign result_open = result_idle & (refuse_pending | end_pending);

  // High from the start's take until the pclk side has taken the result, and
  // low from the clk edge after the result request falls. The pclk side shows
  // the result before its synchronized copy of the level falls, so a start
  // written after a read that shows the result is accepted. The return to
  // zero of the result handshake is not waited for: a result opened while it
  // is still in progress waits in result_open. Registered, because the pclk
  // side synchronizes it and the terms change at one edge, as at a run's end.
  always_ff @(posedge clk) begin
    bist_busy <= bist_active | refuse_pending | end_pending | bist_result_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_pending <= 1'b0;
      end_pending    <= 1'b0;
      end_pass       <= 1'b0;
    end else begin
      if (refuse) begin
        refuse_pending <= 1'b1;
      end else if (result_open) begin
        refuse_pending <= 1'b0;
      end

      if (bist_state == BIST_RUN && bist_done) begin
        end_pending <= 1'b1;
        end_pass    <= bist_pass;
      end else if (result_open && !refuse_pending) begin
        end_pending <= 1'b0;
      end
    end
  end

  // bist_result is {refused, pass, done} and holds while its request is high
  always_ff @(posedge clk) begin
    if (result_open) begin
      if (refuse_pending) begin
        bist_result <= 3'b100;
      end else begin
        bist_result <= {1'b0, end_pass, 1'b1};
      end
    end
  end

  srs_handshake_send result_send (
    .clk     (clk),
    .rst_n   (rst_n),
    .open    (result_open),
    .ack     (bist_result_ack),
    .request (bist_result_request),
    .idle    (result_idle)
  );

endmodule
