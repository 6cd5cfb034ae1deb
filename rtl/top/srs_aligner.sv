// ============================================================================
// srs_aligner.sv : word rotation, edge words, pixel shift, tile slices
// ============================================================================

module srs_aligner
  import srs_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // Request from the sequencer, one cycle before the bank address register
  input  logic                                          read_valid,
  input  logic [3:0]                                    read_rotation,
  input  logic [2:0]                                    read_shift,
  input  logic [9:0]                                    read_edge_left,
  input  logic [9:0]                                    read_edge_right,
  input  logic                                          read_width512,
  input  logic                                          read_test,
  input  logic                                          read_row_first,
  input  logic                                          read_pass_first,
  input  logic                                          read_pass_last,

  // Bank read registers
  input  logic [BANKS-1:0][63:0]                        bank_data,

  // Tiles
  output logic [TILES-1:0][SLICE_PIXELS*PIXEL_BITS-1:0] slice_pixels,
  output logic [TILES-1:0]                              ctl_row_valid,
  output logic [TILES-1:0]                              ctl_row_test,
  output logic [TILES-1:0]                              ctl_row_first,
  output logic [TILES-1:0]                              ctl_pass_first,
  output logic [TILES-1:0]                              ctl_pass_last
);

  localparam int SEGMENT_WORDS = 10;
  localparam int WORD_PIXELS   = 8;
  localparam int LEVELS        = TILES / 2;

  typedef logic [WORD_PIXELS-1:0][PIXEL_BITS-1:0] word_t;

  // ==========================================================================
  // Request pipeline to the bank read register
  // ==========================================================================

  typedef struct packed {
    logic width512;
    logic test;
    logic row_first;
    logic pass_first;
    logic pass_last;
  } control_t;

  typedef struct packed {
    logic [3:0] rotation;
    logic [2:0] shift;
    logic [9:0] edge_left;
    logic [9:0] edge_right;
    control_t   control;
  } request_t;

  request_t       request_in;
  request_t [2:0] request_pipe;
  logic     [2:0] valid_pipe;

  assign request_in.rotation           = read_rotation;
  assign request_in.shift              = read_shift;
  assign request_in.edge_left          = read_edge_left;
  assign request_in.edge_right         = read_edge_right;
  assign request_in.control.width512   = read_width512;
  assign request_in.control.test       = read_test;
  assign request_in.control.row_first  = read_row_first;
  assign request_in.control.pass_first = read_pass_first;
  assign request_in.control.pass_last  = read_pass_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      request_pipe[0] <= request_in;
    end
    if (valid_pipe[0]) begin
      request_pipe[1] <= request_pipe[0];
    end
    if (valid_pipe[1]) begin
      request_pipe[2] <= request_pipe[1];
    end
  end

  // ==========================================================================
  // Word rotation and edge words
  // ==========================================================================

  localparam int QUARTER_WORDS = SEGMENT_WORDS + 3;
  localparam int WORD_SPAN     = SEGMENT_PIXELS + WORD_PIXELS - 1;

  request_t                             request;
  logic [3:0]                           select_quarter;
  logic [3:0]                           select_word;
  word_t [QUARTER_WORDS-1:0]            quarter_words;
  logic [WORD_SPAN-1:0][PIXEL_BITS-1:0] segment_words;
  word_t                                left_word;
  word_t                                right_word;

  assign request = request_pipe[2];

  // The rotation is split into a step of 0, 4, 8 or 12 words and a step of
  // 0 to 3 words, each an AND-OR over one-hot selects.
  always_comb begin
    for (int step = 0; step < 4; step++) begin
      select_quarter[step] = request.rotation[3:2] == 2'(step);
      select_word[step]    = request.rotation[1:0] == 2'(step);
    end
  end

  for (genvar position = 0; position < QUARTER_WORDS; position++) begin : gen_quarter
    assign quarter_words[position] = (bank_data[position] & {64{select_quarter[0]}})
                                   | (bank_data[(position + 4) % BANKS] & {64{select_quarter[1]}})
                                   | (bank_data[(position + 8) % BANKS] & {64{select_quarter[2]}})
                                   | (bank_data[(position + 12) % BANKS] & {64{select_quarter[3]}});
  end

  assign left_word  = {WORD_PIXELS{bank_data[0][PIXEL_BITS-1:0]}};
  assign right_word = {WORD_PIXELS{bank_data[BANKS-1][63 -: PIXEL_BITS]}};

  // An edge word replaces the rotated word, so the word steps are enabled
  // only where neither edge applies. The last pixel of the tenth word is
  // never shifted into the segment and is left out.
  for (genvar position = 0; position < SEGMENT_WORDS; position++) begin : gen_word
    logic       keep;
    logic [3:0] select;

    assign keep   = ~(request.edge_left[position] | request.edge_right[position]);
    assign select = select_word & {4{keep}};

    for (genvar pixel = 0; pixel < WORD_PIXELS; pixel++) begin : gen_pixel
      if (position * WORD_PIXELS + pixel < WORD_SPAN) begin : gen_used
        assign segment_words[position*WORD_PIXELS + pixel] = (quarter_words[position][pixel] & {PIXEL_BITS{select[0]}})
                                                           | (quarter_words[position + 1][pixel] & {PIXEL_BITS{select[1]}})
                                                           | (quarter_words[position + 2][pixel] & {PIXEL_BITS{select[2]}})
                                                           | (quarter_words[position + 3][pixel] & {PIXEL_BITS{select[3]}})
                                                           | (left_word[pixel] & {PIXEL_BITS{request.edge_left[position]}})
                                                           | (right_word[pixel] & {PIXEL_BITS{request.edge_right[position]}});
      end
    end
  end

  logic [WORD_SPAN-1:0][PIXEL_BITS-1:0] word_register;
  logic [2:0]                           word_shift;
  control_t                             word_control;
  logic                                 word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= valid_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[2]) begin
      word_register <= segment_words;
      word_shift    <= request.shift;
      word_control  <= request.control;
    end
  end

  // ==========================================================================
  // Pixel shift
  // ==========================================================================

  localparam int HALF_SPAN = SEGMENT_PIXELS + 3;

  logic [HALF_SPAN-1:0][PIXEL_BITS-1:0]      half_pixels;
  logic [SEGMENT_PIXELS-1:0][PIXEL_BITS-1:0] segment;
  logic [3:0]                                select_pixel;

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      select_pixel[step] = word_shift[1:0] == 2'(step);
    end
  end

  // A step of 0 or 4 pixels, then a one-hot step of 0 to 3 pixels
  for (genvar pixel = 0; pixel < HALF_SPAN; pixel++) begin : gen_half
    assign half_pixels[pixel] = word_shift[2] ? word_register[pixel + 4] : word_register[pixel];
  end

  for (genvar pixel = 0; pixel < SEGMENT_PIXELS; pixel++) begin : gen_pixel
    assign segment[pixel] = (half_pixels[pixel] & {PIXEL_BITS{select_pixel[0]}})
                          | (half_pixels[pixel + 1] & {PIXEL_BITS{select_pixel[1]}})
                          | (half_pixels[pixel + 2] & {PIXEL_BITS{select_pixel[2]}})
                          | (half_pixels[pixel + 3] & {PIXEL_BITS{select_pixel[3]}});
  end

  logic [SEGMENT_PIXELS-1:0][PIXEL_BITS-1:0] segment_register;
  control_t                                  segment_control;
  logic                                      segment_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      segment_register <= segment;
      segment_control  <= word_control;
    end
  end

  // ==========================================================================
  // Slice and control registers at each tile level
  // ==========================================================================

  // Tiles 4 to 7 take no row of a 512-pixel swath, so their slices hold and
  // their gated clocks can stay off.
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile
    logic take;

    assign take = segment_valid & ((tile < LEVELS) | ~segment_control.width512);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctl_row_valid[tile]  <= 1'b0;
        ctl_row_test[tile]   <= 1'b0;
        ctl_row_first[tile]  <= 1'b0;
        ctl_pass_first[tile] <= 1'b0;
        ctl_pass_last[tile]  <= 1'b0;
      end else begin
        ctl_row_valid[tile]  <= take;
        ctl_row_test[tile]   <= take & segment_control.test;
        ctl_row_first[tile]  <= take & segment_control.row_first;
        ctl_pass_first[tile] <= take & segment_control.pass_first;
        ctl_pass_last[tile]  <= take & segment_control.pass_last;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        slice_pixels[tile] <= segment_register[tile*WORD_PIXELS +: SLICE_PIXELS];
      end
    end
  end

endmodule
