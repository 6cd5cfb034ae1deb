// ============================================================================
// srs_bist.sv : March C- over all banks in parallel
// ============================================================================

module srs_bist
  import srs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // srs_config_sync
  input  logic             start,
  output logic             done,
  output logic             pass,

  // Banks, broadcast
  output logic             bist_bank_enable,
  output logic             bist_bank_write,
  output logic [7:0]       bist_bank_address,
  output logic             bist_bank_data_ones,
  output logic             bist_bank_check,
  output logic             bist_bank_expect_ones,
  output logic             bist_bank_clear,
  input  logic [BANKS-1:0] bist_bank_fail
);

  // ==========================================================================
  // March elements
  // ==========================================================================

  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The last check leaves the output register, then passes the bank's
  // address register, the SRAM, the read register and the compare before
  // its fail flag is set. DRAIN_CYCLES covers that with margin.
  localparam int DRAIN_CYCLES = 8;

  logic                            running;
  logic                            draining;
  logic [2:0]                      element;
  logic [7:0]                      address;
  logic                            second;
  logic [$clog2(DRAIN_CYCLES)-1:0] drain_count;

  // ==========================================================================
  // Operation of this cycle
  // ==========================================================================

  logic down;
  logic single;
  logic op_write;
  logic op_ones;
  logic last_op;
  logic last_address;
  logic next_down;

  always_comb begin
    down     = (element == 3'd3) || (element == 3'd4);
    single   = (element == 3'd0) || (element == LAST_ELEMENT);
    op_write = (element == 3'd0) || second;

    // Data of the operation, all ones or all zeros
    case (element)
      3'd1:    op_ones = second;
      3'd2:    op_ones = ~second;
      3'd3:    op_ones = second;
      3'd4:    op_ones = ~second;
      default: op_ones = 1'b0;
    endcase

    last_op      = single || second;
    last_address = down ? (address == 8'h00) : (address == 8'hFF);
    next_down    = (element == 3'd2) || (element == 3'd3);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      draining    <= 1'b0;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
      drain_count <= '0;
    end else if (start) begin
      running     <= 1'b1;
      draining    <= 1'b0;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
    end else if (running) begin
      second <= ~last_op;
      if (last_op) begin
        if (!last_address) begin
          address <= down ? address - 1'b1 : address + 1'b1;
        end else if (element == LAST_ELEMENT) begin
          running     <= 1'b0;
          draining    <= 1'b1;
          drain_count <= $bits(drain_count)'(DRAIN_CYCLES - 1);
        end else begin
          element <= element + 1'b1;
          address <= next_down ? 8'hFF : 8'h00;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count - 1'b1;
      if (drain_count == '0) begin
        draining <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank requests and result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_bank_enable      <= 1'b0;
      bist_bank_write       <= 1'b0;
      bist_bank_address     <= '0;
      bist_bank_data_ones   <= 1'b0;
      bist_bank_check       <= 1'b0;
      bist_bank_expect_ones <= 1'b0;
      bist_bank_clear       <= 1'b0;
      done                  <= 1'b0;
      pass                  <= 1'b0;
    end else begin
      bist_bank_enable      <= running;
      bist_bank_write       <= running & op_write;
      bist_bank_address     <= address;
      bist_bank_data_ones   <= op_ones;
      bist_bank_check       <= running & ~op_write;
      bist_bank_expect_ones <= op_ones;
      bist_bank_clear       <= start;
      done                  <= draining && (drain_count == '0);
      if (draining && (drain_count == '0)) begin
        pass <= ~|bist_bank_fail;
      end
    end
  end

endmodule
