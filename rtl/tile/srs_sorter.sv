// ============================================================================
// srs_sorter.sv : best four candidates by SSD and candidate number
// ============================================================================

module srs_sorter
  import srs_pkg::*;
#(
  localparam int SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Finished pass
  input  logic                    pass_done,
  input  logic                    pass_first,
  input  logic                    pass_last,
  input  logic                    pass_parity,
  input  logic [SSD_BITS-1:0]     ssd [ENGINES],

  // Patch copies of every pass but the last
  output logic [SLOTS-1:0]        copy_slot,
  output logic [ENGINES-1:0]      copy_engine,
  output logic                    copy_window,

  // Winners of the last pass, taken from its window by the averager
  output logic                    average_start,
  output logic [SLOTS-1:0]        replace,
  output logic [ENGINES-1:0]      replace_engine [SLOTS]
);

  localparam int FIRST_DISABLED = CANDIDATES - (PASSES - 1) * ENGINES;
  localparam int RANK_BITS      = $clog2(SLOTS + ENGINES);

  // ==========================================================================
  // Comparison stage
  // ==========================================================================

  // Candidates arrive in increasing number, so an entry already kept wins a
  // tie with a new one, and between two new ones the lower engine wins.

  logic                       compare_valid;
  logic                       compare_first;
  logic                       compare_last;
  logic                       compare_parity;
  logic [ENGINES-1:0]         enabled;
  logic [SSD_BITS-1:0]        new_ssd [ENGINES];
  logic [SLOTS-1:0]           below [ENGINES];
  logic [ENGINES-1:0]         not_above [ENGINES];

  logic [SSD_BITS-1:0]        slot_ssd [SLOTS];
  logic [SLOTS-1:0]           slot_valid;
  logic [1:0]                 slot_rank [SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= pass_done;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_done) begin
      compare_first  <= pass_first;
      compare_last   <= pass_last;
      compare_parity <= pass_parity;
      for (int k = 0; k < ENGINES; k++) begin
        enabled[k] <= !(pass_last && k >= FIRST_DISABLED);
        new_ssd[k] <= ssd[k];
        for (int s = 0; s < SLOTS; s++) begin
          below[k][s] <= ssd[k] < slot_ssd[s];
        end
        for (int j = 0; j < ENGINES; j++) begin
          not_above[k][j] <= (k < j) && (ssd[k] <= ssd[j]);
        end
      end
    end
  end

  // ==========================================================================
  // Selection stage
  // ==========================================================================

  // A pass that opens a group sees four empty slots ranked by slot number.
  // Empty slots rank behind every enabled candidate.

  logic [SLOTS-1:0]           old_valid;
  logic [1:0]                 old_rank [SLOTS];
  logic [ENGINES-1:0]         new_ahead_of_slot [SLOTS];
  logic [ENGINES-1:0]         new_ahead_of_new [ENGINES];
  logic [SLOTS-1:0]           slot_ahead_of_new [ENGINES];
  logic [RANK_BITS-1:0]       slot_next_rank [SLOTS];
  logic [SLOTS-1:0]           evict;
  logic [RANK_BITS-1:0]       new_order [ENGINES];
  logic [RANK_BITS-1:0]       new_rank [ENGINES];
  logic [ENGINES-1:0]         winner [SLOTS];
  logic [SSD_BITS-1:0]        winner_ssd [SLOTS];
  logic [1:0]                 winner_rank [SLOTS];

  // Slots before the pass
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      old_valid[s] = slot_valid[s] & ~compare_first;
      old_rank[s]  = compare_first ? 2'(s) : slot_rank[s];
    end
  end

  // Pairwise order
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        new_ahead_of_slot[s][k] = enabled[k] & (~old_valid[s] | below[k][s]);
        slot_ahead_of_new[k][s] = old_valid[s] & ~below[k][s];
      end
      for (int j = 0; j < ENGINES; j++) begin
        if (j < k) begin
          new_ahead_of_new[k][j] = enabled[j] & not_above[j][k];
        end else if (j > k) begin
          new_ahead_of_new[k][j] = enabled[j] & ~not_above[k][j];
        end else begin
          new_ahead_of_new[k][j] = 1'b0;
        end
      end
    end
  end

  // Rank of every kept slot after the pass
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_next_rank[s] = RANK_BITS'(old_rank[s]);
      for (int k = 0; k < ENGINES; k++) begin
        slot_next_rank[s] = slot_next_rank[s] + RANK_BITS'(new_ahead_of_slot[s][k]);
      end
      evict[s] = slot_next_rank[s] >= RANK_BITS'(SLOTS);
    end
  end

  // Order among the new candidates, and rank among all
  always_comb begin
    for (int k = 0; k < ENGINES; k++) begin
      new_order[k] = '0;
      for (int j = 0; j < ENGINES; j++) begin
        new_order[k] = new_order[k] + RANK_BITS'(new_ahead_of_new[k][j]);
      end
      new_rank[k] = new_order[k];
      for (int s = 0; s < SLOTS; s++) begin
        new_rank[k] = new_rank[k] + RANK_BITS'(slot_ahead_of_new[k][s]);
      end
    end
  end

  // The evicted slot of rank 3 - n takes the new candidate of order n
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      winner_ssd[s]  = '0;
      winner_rank[s] = '0;
      for (int k = 0; k < ENGINES; k++) begin
        winner[s][k]   = evict[s] & enabled[k] & (new_order[k] == RANK_BITS'(SLOTS - 1) - RANK_BITS'(old_rank[s]));
        winner_ssd[s]  = winner_ssd[s] | ({SSD_BITS{winner[s][k]}} & new_ssd[k]);
        winner_rank[s] = winner_rank[s] | ({2{winner[s][k]}} & new_rank[k][1:0]);
      end
    end
  end

  // Slot update
  always_ff @(posedge clk) begin
    if (compare_valid) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= old_valid[s] | evict[s];
        if (evict[s]) begin
          slot_ssd[s]  <= winner_ssd[s];
          slot_rank[s] <= winner_rank[s];
        end else begin
          slot_rank[s] <= slot_next_rank[s][1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Copies and last-pass winners
  // ==========================================================================

  // Copies walk the slots in the four cycles after the selection, and the
  // replacement registers rotate with them. The walk ends before pass p+2
  // can write its first row into the window of pass p.

  logic [SLOTS-1:0] copy_walk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      average_start <= 1'b0;
      copy_walk     <= '0;
    end else begin
      average_start <= compare_valid & compare_last;
      if (compare_valid & ~compare_last) begin
        copy_walk <= SLOTS'(1);
      end else begin
        copy_walk <= copy_walk << 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      replace        <= evict;
      replace_engine <= winner;
      copy_window    <= compare_parity;
    end else if (|copy_walk) begin
      replace <= {replace[0], replace[SLOTS-1:1]};
      for (int s = 0; s < SLOTS; s++) begin
        replace_engine[s] <= replace_engine[(s+1)%SLOTS];
      end
    end
  end

  assign copy_slot   = copy_walk & {SLOTS{replace[0]}};
  assign copy_engine = replace_engine[0];

endmodule
