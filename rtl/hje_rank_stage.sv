// Sub-bank rank stage
module hje_rank_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,

  input  logic        rank_valid,
  input  logic [31:0] rank_key,
  input  logic [31:0] rank_row,
  input  logic [7:0]  rank_window,
  input  logic [23:0] rank_partial_counts,
  input  logic [11:0] rank_prefix,

  output logic        dense_valid,
  output logic        dense_place,
  output logic [31:0] dense_key,
  output logic [31:0] dense_row,
  output logic [11:0] dense_base,
  output logic [3:0]  dense_candidates
);

  import hje_pkg::*;

  // Finish the masked count and add the prefix count
  logic [5:0]  below_count;
  logic [11:0] base_rank;
  logic [3:0]  candidates;

  always_comb begin
    below_count = '0;
    for (int group = 0; group < 8; group++) begin
      below_count = below_count + 6'(rank_partial_counts[3 * group +: 3]);
    end
    base_rank = rank_prefix + 12'(below_count);
    candidates = 4'($countones(rank_window));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dense_valid <= 1'b0;
    end else begin
      dense_valid <= rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rank_valid) begin
      dense_place <= (phase == PHASE_PLACE);
      dense_key <= rank_key;
      dense_row <= rank_row;
      dense_base <= base_rank;
      dense_candidates <= candidates;
    end
  end

endmodule
