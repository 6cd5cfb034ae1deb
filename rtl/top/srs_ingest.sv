// ============================================================================
// srs_ingest.sv : pixel input, framing, swath queue, beat broadcast
// ============================================================================

module srs_ingest
  import srs_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  // Pixel input
  input  logic [31:0]                              s_axis_pix_tdata,
  input  logic                                     s_axis_pix_tvalid,
  output logic                                     s_axis_pix_tready,
  input  logic                                     s_axis_pix_tuser,
  input  logic                                     s_axis_pix_tlast,

  // Configuration copy and status
  input  logic                                     cfg_loaded,
  input  logic                                     cfg_width512,
  input  logic [PASSES*(DY_BITS+DX_BITS)-1:0]      cfg_offsets,
  input  logic                                     bist_active,
  output logic                                     datapath_busy,
  output logic                                     error_drop,
  output logic                                     error_user,
  output logic                                     error_last,

  // Beat broadcast to the banks
  output logic                                     beat_valid,
  output logic [4:0]                               beat_number,
  output logic [31:0]                              beat_data,

  // Segment writes
  output logic                                     write_request,
  output logic [7:0]                               write_address,
  input  logic                                     write_grant,

  // Swath queue
  output logic [1:0]                               queue_width512,
  output logic [1:0][PASSES*(DY_BITS+DX_BITS)-1:0] queue_offsets,
  output logic [1:0]                               queue_closed,
  output logic [1:0][3:0]                          queue_last_row,
  input  logic                                     swath_done,

  // Slot counters
  output logic [3:0]                               written_rows,
  input  logic [3:0]                               searched_rows
);

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       swath_open;
  logic       swath_width512;
  logic       swath_entry;
  logic [7:0] row_beat;
  logic [2:0] block_line;
  logic [3:0] block_row;
  logic       ready;

  logic       accept;
  logic       swath_start;
  logic       data_beat;
  logic       row_end;
  logic       block_end;
  logic       swath_close;

  assign accept      = s_axis_pix_tvalid & s_axis_pix_tready;
  assign swath_start = accept & ~swath_open & s_axis_pix_tuser;
  assign data_beat   = accept & (swath_open | s_axis_pix_tuser);
  assign row_end     = row_beat == (swath_width512 ? 8'd127 : 8'd255);
  assign block_end   = row_end & (block_line == 3'd7);
  assign swath_close = data_beat & block_end & s_axis_pix_tlast;

  // The open swath keeps its own copy of the width. The opening beat is
  // beat 0 of a row, never a row end, so the stale copy does no harm there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swath_open <= 1'b0;
    end else if (swath_start) begin
      swath_open <= 1'b1;
    end else if (swath_close) begin
      swath_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swath_start) begin
      swath_width512 <= cfg_width512;
    end
  end

  // Beat position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_beat   <= '0;
      block_line <= '0;
      block_row  <= '0;
    end else if (data_beat) begin
      row_beat <= row_end ? 8'd0 : row_beat + 8'd1;
      if (row_end) begin
        block_line <= block_line + 3'd1;
      end
      if (block_end) begin
        block_row <= block_row + 4'd1;
      end
    end
  end

  // Framing errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_drop <= 1'b0;
      error_user <= 1'b0;
      error_last <= 1'b0;
    end else begin
      error_drop <= accept & ~swath_open & ~s_axis_pix_tuser;
      error_user <= accept & swath_open & s_axis_pix_tuser;
      error_last <= data_beat & s_axis_pix_tlast & ~block_end;
    end
  end

  // ==========================================================================
  // Swath queue
  // ==========================================================================

  logic       queue_tail;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;

  always_comb begin
    queue_count_next = queue_count;
    if (swath_start & ~swath_done) begin
      queue_count_next = queue_count + 2'd1;
    end else if (swath_done & ~swath_start) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail  <= 1'b0;
      queue_count <= '0;
      swath_entry <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      if (swath_start) begin
        queue_tail  <= ~queue_tail;
        swath_entry <= queue_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swath_start) begin
      queue_width512[queue_tail] <= cfg_width512;
      queue_offsets[queue_tail]  <= cfg_offsets;
    end
    if (swath_close) begin
      queue_last_row[swath_entry] <= block_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_closed <= '0;
    end else begin
      if (swath_start) begin
        queue_closed[queue_tail] <= 1'b0;
      end
      if (swath_close) begin
        queue_closed[swath_entry] <= 1'b1;
      end
    end
  end

  assign datapath_busy = queue_count != 2'd0;

  // ==========================================================================
  // Input ready
  // ==========================================================================

  // Ready is a register, so it is computed for the beat after this one. The
  // slot rule holds a beat that begins block row b until the search of block
  // row b-3 has issued its last read, which is block_row - searched_rows at
  // most 2.
  logic       at_block_start;
  logic       boundary_next;
  logic [3:0] rows_ahead;
  logic       slot_free_next;
  logic       open_next;
  logic       queue_full_next;

  assign at_block_start  = (row_beat == 8'd0) & (block_line == 3'd0);
  assign boundary_next   = data_beat ? block_end : at_block_start;
  assign rows_ahead      = block_row - searched_rows;
  assign slot_free_next  = (data_beat & block_end) ? (rows_ahead <= 4'd1) : (rows_ahead <= 4'd2);
  assign open_next       = (swath_open | swath_start) & ~swath_close;
  assign queue_full_next = ~open_next & (queue_count_next == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= cfg_loaded & ~(boundary_next & ~slot_free_next) & ~queue_full_next;
    end
  end

  // The synchronized reset is asserted asynchronously, so it takes ready
  // down in the cycle that rst_n falls rather than at the next edge.
  assign s_axis_pix_tready = ready & ~bist_active & rst_n;

  // ==========================================================================
  // Beat broadcast
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      beat_number <= row_beat[4:0];
      beat_data   <= s_axis_pix_tdata;
    end
  end

  // ==========================================================================
  // Segment writes
  // ==========================================================================

  logic segment_end;
  logic write_block_end;

  assign segment_end = data_beat & (row_beat[4:0] == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_request <= 1'b0;
    end else if (segment_end) begin
      write_request <= 1'b1;
    end else if (write_grant) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_end) begin
      write_address   <= {block_row[1:0], block_line, row_beat[7:5]};
      write_block_end <= block_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_rows <= '0;
    end else if (write_grant & write_block_end) begin
      written_rows <= written_rows + 4'd1;
    end
  end

endmodule
