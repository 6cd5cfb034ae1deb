// ============================================================================
// srs_sequencer.sv : group, pass and row schedule, bank requests
// ============================================================================

module srs_sequencer
  import srs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     bist_active,

  // Swath queue and slots
  input  logic [1:0]                               queue_width512,
  input  logic [1:0][PASSES*(DY_BITS+DX_BITS)-1:0] queue_offsets,
  input  logic [1:0]                               queue_closed,
  input  logic [1:0][3:0]                          queue_last_row,
  input  logic [3:0]                               written_rows,
  output logic [3:0]                               searched_rows,

  // Segment writes
  input  logic                                     write_request,
  input  logic [7:0]                               write_address,
  output logic                                     write_grant,

  // Collector
  input  logic                                     request_busy,
  output logic                                     group_done,
  output logic                                     group_width512,
  output logic                                     group_swath_first,
  output logic                                     group_swath_last,
  output logic [1:0]                               group_active,

  // Bank request
  output logic [BANKS-1:0]                         bank_enable,
  output logic                                     bank_write,
  output logic [4:0]                               bank_row,
  output logic [3:0]                               bank_rotation,
  output logic [2:0]                               bank_segment,
  output logic [2:0]                               bank_segment_next,

  // Aligner request
  output logic                                     read_valid,
  output logic [2:0]                               read_shift,
  output logic [9:0]                               read_edge_left,
  output logic [9:0]                               read_edge_right,
  output logic                                     read_width512,
  output logic                                     read_test,
  output logic                                     read_row_first,
  output logic                                     read_pass_first,
  output logic                                     read_pass_last
);

  localparam int OFFSET_BITS   = DY_BITS + DX_BITS;
  localparam int DRAIN_CYCLES  = 16;
  localparam int SEGMENT_WORDS = 10;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_TEST,
    PHASE_SEARCH,
    PHASE_DRAIN
  } phase_t;

  phase_t               phase;
  logic [3:0]           group;
  logic [PASS_BITS-1:0] pass;
  logic [2:0]           row;
  logic [3:0]           drain_count;
  logic [3:0]           block_row;
  logic                 entry;
  logic                 swath_first_row;
  logic                 swath_last_row;
  logic                 width512;

  logic                 write_go;
  logic                 hold;
  logic [3:0]           rows_ready;
  logic                 entry_ends;
  logic                 start_ok;
  logic                 last_pass;
  logic                 last_row;
  logic                 pass_wait;
  logic                 idle_wait;
  logic                 step;
  logic                 issue;
  logic                 group_end;
  logic                 block_end;

  assign write_go    = write_request & ~bist_active;
  assign write_grant = write_go;
  assign hold        = write_go | bist_active;

  // Block row r is searched once r+1 is written, or once r is written and
  // closes its swath.
  assign rows_ready  = written_rows - block_row;
  assign entry_ends  = queue_closed[entry] & (queue_last_row[entry] == block_row);
  assign start_ok    = (rows_ready >= 4'd2) | ((rows_ready == 4'd1) & entry_ends);

  assign last_pass   = pass == PASS_BITS'(PASSES - 1);
  assign last_row    = row == 3'd7;
  assign pass_wait   = (phase == PHASE_SEARCH) & last_pass & (row == 3'd0) & request_busy;
  assign idle_wait   = (phase == PHASE_IDLE) & ~start_ok;
  assign step        = ~hold & ~pass_wait & ~idle_wait;
  assign issue       = step & (phase != PHASE_DRAIN);
  assign group_end   = (phase == PHASE_SEARCH) & last_pass & last_row;
  assign block_end   = group_end & (group == 4'd15);

  // The idle phase issues test row 0 of a block row's first group as soon
  // as the slot rule allows, so no cycle is lost between block rows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase           <= PHASE_IDLE;
      group           <= '0;
      pass            <= '0;
      row             <= '0;
      drain_count     <= '0;
      block_row       <= '0;
      entry           <= 1'b0;
      swath_first_row <= 1'b1;
      swath_last_row  <= 1'b0;
      width512        <= 1'b0;
    end else if (step) begin
      case (phase)
        PHASE_IDLE: begin
          phase          <= PHASE_TEST;
          row            <= 3'd1;
          swath_last_row <= entry_ends;
          width512       <= queue_width512[entry];
        end
        PHASE_TEST: begin
          row <= row + 3'd1;
          if (last_row) begin
            phase <= PHASE_SEARCH;
            pass  <= '0;
          end
        end
        PHASE_SEARCH: begin
          row <= row + 3'd1;
          if (last_row & last_pass) begin
            phase       <= PHASE_DRAIN;
            drain_count <= '0;
          end else if (last_row) begin
            pass <= pass + PASS_BITS'(1);
          end
          if (block_end) begin
            block_row       <= block_row + 4'd1;
            swath_first_row <= swath_last_row;
            if (swath_last_row) begin
              entry <= ~entry;
            end
          end
        end
        default: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            if (group == 4'd15) begin
              phase <= PHASE_IDLE;
            end else begin
              phase <= PHASE_TEST;
            end
            group <= group + 4'd1;
            row   <= '0;
          end
        end
      endcase
    end
  end

  assign group_active[0] = phase != PHASE_IDLE;
  assign group_active[1] = (phase != PHASE_IDLE) & ~width512;

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic                          issue_width;
  logic [PASSES*OFFSET_BITS-1:0] entry_offsets;
  logic [OFFSET_BITS-1:0]        pass_offset;
  logic signed [5:0]             pass_dy;
  logic signed [5:0]             line;
  logic [4:0]                    line_clamped;
  logic                          candidate;

  assign issue_width   = (phase == PHASE_IDLE) ? queue_width512[entry] : width512;
  assign entry_offsets = queue_offsets[entry];
  assign pass_offset   = entry_offsets[pass*OFFSET_BITS +: OFFSET_BITS];
  assign candidate     = phase == PHASE_SEARCH;
  assign pass_dy       = candidate ? 6'(signed'(pass_offset[DY_BITS-1:0])) : 6'sd0;
  assign line          = pass_dy + signed'({3'b000, row});

  // Rows above the swath's first block row or below its last read the edge
  // row instead.
  always_comb begin
    line_clamped = line[4:0];
    if (swath_first_row & (line < 6'sd0)) begin
      line_clamped = 5'd0;
    end
    if (swath_last_row & (line > 6'sd7)) begin
      line_clamped = 5'd7;
    end
  end

  logic                      issue_valid;
  logic                      issue_test;
  logic                      issue_row_first;
  logic                      issue_pass_first;
  logic                      issue_pass_last;
  logic                      issue_group_end;
  logic                      issue_block_end;
  logic                      issue_swath_first;
  logic                      issue_swath_last;
  logic                      issue_width512;
  logic [9:0]                issue_origin;
  logic signed [DX_BITS-1:0] issue_dx;
  logic [4:0]                issue_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (~hold) begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_test        <= ~candidate;
      issue_row_first   <= row == 3'd0;
      issue_pass_first  <= pass == '0;
      issue_pass_last   <= last_pass;
      issue_group_end   <= group_end;
      issue_block_end   <= block_end;
      issue_swath_first <= swath_first_row & (group == 4'd0);
      issue_swath_last  <= swath_last_row & (group == 4'd15);
      issue_width512    <= issue_width;
      issue_origin      <= issue_width ? {1'b0, group, 5'd0} : {group, 6'd0};
      issue_dx          <= candidate ? signed'(pass_offset[OFFSET_BITS-1:DY_BITS]) : '0;
      issue_line        <= {block_row[1:0], 3'd0} + line_clamped;
    end
  end

  // ==========================================================================
  // Bank request stage
  // ==========================================================================

  logic signed [11:0] segment_start;
  logic signed [8:0]  start_word;
  logic signed [4:0]  word_segment;
  logic signed [4:0]  next_segment;
  logic [2:0]         last_segment;
  logic signed [9:0]  last_word;
  logic               segment_inside;
  logic               next_inside;
  logic [2:0]         segment_clamped;
  logic [2:0]         next_clamped;
  logic [3:0]         reach;
  logic               beyond_right;
  logic [BANKS-1:0]   read_enable;
  logic [9:0]         edge_left;
  logic [9:0]         edge_right;

  assign segment_start  = signed'({2'b00, issue_origin}) + 12'(issue_dx);
  assign start_word     = segment_start[11:3];
  assign word_segment   = start_word[8:4];
  assign next_segment   = word_segment + 5'sd1;
  assign last_segment   = issue_width512 ? 3'd3 : 3'd7;
  assign last_word      = issue_width512 ? 10'sd63 : 10'sd127;
  assign segment_inside = (word_segment >= 5'sd0) & (word_segment <= signed'({2'b00, last_segment}));
  assign next_inside    = next_segment <= signed'({2'b00, last_segment});
  assign reach          = (segment_start[2:0] == 3'd0) ? 4'd9 : 4'd10;
  assign beyond_right   = issue_width512 & (start_word > 9'sd63);

  always_comb begin
    segment_clamped = word_segment[2:0];
    if (word_segment < 5'sd0) begin
      segment_clamped = 3'd0;
    end else if (word_segment > signed'({2'b00, last_segment})) begin
      segment_clamped = last_segment;
    end
  end

  always_comb begin
    next_clamped = next_segment[2:0];
    if (next_segment > signed'({2'b00, last_segment})) begin
      next_clamped = last_segment;
    end
  end

  // A bank is read when it holds a word of the segment inside the swath.
  // Bank 15 is read as well when the whole reach lies right of a 512-pixel
  // swath, because it then holds the right edge pixel.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] offset;
      logic       held;
      offset            = 4'(bank) - start_word[3:0];
      held              = (4'(bank) >= start_word[3:0]) ? segment_inside : next_inside;
      read_enable[bank] = (offset < reach) & held;
    end
    read_enable[BANKS-1] = read_enable[BANKS-1] | beyond_right;
  end

  always_comb begin
    for (int position = 0; position < SEGMENT_WORDS; position++) begin
      edge_left[position]  = (10'(start_word) + 10'(position)) < 10'sd0;
      edge_right[position] = (10'(start_word) + 10'(position)) > last_word;
    end
  end

  logic read_go;

  assign read_go = ~hold & issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      bank_enable <= write_go ? '1 : (read_go ? read_enable : '0);
      bank_write  <= write_go;
      read_valid  <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (write_go) begin
      bank_row          <= write_address[7:3];
      bank_rotation     <= '0;
      bank_segment      <= write_address[2:0];
      bank_segment_next <= write_address[2:0];
    end else if (read_go) begin
      bank_row          <= issue_line;
      bank_rotation     <= start_word[3:0];
      bank_segment      <= segment_clamped;
      bank_segment_next <= next_clamped;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_shift      <= segment_start[2:0];
      read_edge_left  <= edge_left;
      read_edge_right <= edge_right;
      read_width512   <= issue_width512;
      read_test       <= issue_test;
      read_row_first  <= issue_row_first;
      read_pass_first <= issue_pass_first;
      read_pass_last  <= issue_pass_last;
    end
  end

  // ==========================================================================
  // Group and block row completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_done    <= 1'b0;
      searched_rows <= '0;
    end else begin
      group_done <= read_go & issue_group_end;
      if (read_go & issue_block_end) begin
        searched_rows <= searched_rows + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go & issue_group_end) begin
      group_width512    <= issue_width512;
      group_swath_first <= issue_swath_first;
      group_swath_last  <= issue_swath_last;
    end
  end

endmodule
