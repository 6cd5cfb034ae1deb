// ============================================================================
// srs_bank.sv : pixel bank with write, read and BIST registers
// ============================================================================

module srs_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Request from the sequencer
  input  logic        request_enable,
  input  logic        request_write,
  input  logic [4:0]  request_row,
  input  logic [3:0]  request_rotation,
  input  logic [2:0]  request_segment,
  input  logic [2:0]  request_segment_next,

  // Beat broadcast
  input  logic        beat_valid,
  input  logic [4:0]  beat_number,
  input  logic [31:0] beat_data,

  // Memory BIST
  input  logic        bist_active,
  input  logic        bist_bank_enable,
  input  logic        bist_bank_write,
  input  logic [7:0]  bist_bank_address,
  input  logic        bist_bank_data_ones,
  input  logic        bist_bank_check,
  input  logic        bist_bank_expect_ones,
  input  logic        bist_bank_clear,
  output logic        bist_bank_fail,

  // Read register
  output logic [63:0] read_data
);

  // ==========================================================================
  // Segment assembly
  // ==========================================================================

  logic [63:0] fill;
  logic [63:0] pending;
  logic        own_beat;
  logic        segment_end;

  assign own_beat    = beat_valid & (beat_number[4:1] == 4'(BANK));
  assign segment_end = beat_valid & (beat_number == 5'd31);

  always_ff @(posedge clk) begin
    if (own_beat & ~beat_number[0]) begin
      fill[31:0] <= beat_data;
    end
    if (own_beat & beat_number[0]) begin
      fill[63:32] <= beat_data;
    end
  end

  // Every bank moves its word to the pending register on the segment's last
  // beat. Bank 15 takes that beat directly, because it is its own upper half.
  always_ff @(posedge clk) begin
    if (segment_end) begin
      pending[31:0]  <= fill[31:0];
      pending[63:32] <= (BANK == 15) ? beat_data : fill[63:32];
    end
  end

  // ==========================================================================
  // Address register
  // ==========================================================================

  logic       ram_enable;
  logic       ram_write;
  logic [7:0] ram_address;
  logic       ram_bist;
  logic       ram_ones;
  logic [2:0] request_address_segment;

  // Bank k holds word 16n+k, so a bank left of the start word's position in
  // its 16-word period holds a word of the next segment.
  assign request_address_segment = (5'(request_rotation) > 5'(BANK)) ? request_segment_next : request_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      ram_bist   <= 1'b0;
    end else begin
      ram_enable <= bist_active ? bist_bank_enable : request_enable;
      ram_write  <= bist_active ? bist_bank_write : request_write;
      ram_bist   <= bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active) begin
      ram_address <= bist_bank_address;
      ram_ones    <= bist_bank_data_ones;
    end else if (request_enable) begin
      ram_address <= {request_row, request_address_segment};
    end
  end

  // ==========================================================================
  // SRAM and its clock gate
  // ==========================================================================

  logic        ram_clock;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  assign ram_write_data = ram_bist ? {64{ram_ones}} : pending;

  // Forced on during reset, like every gate of the design.
  srs_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ram_clock)
  );

  fakeram_256x64 u_ram (
    .rd_out  (ram_read_data),
    .addr_in (ram_address),
    .we_in   (ram_write),
    .wd_in   (ram_write_data),
    .clk     (ram_clock),
    .ce_in   (ram_enable)
  );

  // ==========================================================================
  // Read register
  // ==========================================================================

  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ram_enable & ~ram_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_read_data;
    end
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic [2:0] check_pipe;
  logic [2:0] expect_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[1:0], bist_active & bist_bank_check};
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[1:0], bist_bank_expect_ones};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_bank_fail <= 1'b0;
    end else if (bist_bank_clear) begin
      bist_bank_fail <= 1'b0;
    end else if (check_pipe[2] & (expect_pipe[2] ? ~(&read_data) : (|read_data))) begin
      bist_bank_fail <= 1'b1;
    end
  end

endmodule
