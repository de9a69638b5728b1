// Sub-bank dense stage
module hje_dense_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_start,

  // Rank register, which addresses the macros directly
  input  logic        dense_valid,
  input  logic        dense_place,
  input  logic [31:0] dense_key,
  input  logic [31:0] dense_row,
  input  logic [11:0] dense_base,
  input  logic [3:0]  dense_candidates,

  // Compare results of a probe
  output logic        probe_valid,
  output logic [7:0]  probe_matches,
  output logic [255:0] probe_build_rows,
  output logic [31:0] probe_row,

  // A place tuple has been written or skipped
  output logic        place_retired,
  output logic        write_busy,

  output logic        clear_busy
);

  import hje_pkg::*;

  // Clear walk
  logic       clear_active;
  logic [7:0] clear_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_counter <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_counter <= '0;
    end else if (clear_active) begin
      clear_counter <= clear_counter + 8'd1;
      if (clear_counter == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Candidate addresses from the rank register
  logic [7:0] read_address [8];
  logic [7:0] next_line;

  assign next_line = dense_base[10:3] + 8'd1;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      read_address[macro] = (3'(macro) < dense_base[2:0]) ? next_line : dense_base[10:3];
    end
  end

  // Place write register, one address and enable for each macro so that no mux follows the choice
  logic        write_valid;
  logic [7:0]  write_select;
  logic [7:0]  write_address [8];
  logic [63:0] write_data;

  // Macro ports
  logic        chip_enable [8];
  logic        write_enable [8];
  logic [7:0]  address [8];
  logic [63:0] macro_write_data [8];
  logic [63:0] read_data [8];

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      chip_enable[macro] = dense_valid;
      write_enable[macro] = 1'b0;
      address[macro] = read_address[macro];
      macro_write_data[macro] = write_data;
      if (clear_active) begin
        chip_enable[macro] = 1'b1;
        write_enable[macro] = 1'b1;
        address[macro] = clear_counter;
        macro_write_data[macro] = {EMPTY_ROW, 32'd0};
      end else if (write_valid && write_select[macro]) begin
        chip_enable[macro] = 1'b1;
        write_enable[macro] = 1'b1;
        address[macro] = write_address[macro];
      end
    end
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    sram_256x64 u_sram (
      .clk(clk),
      .chip_enable(chip_enable[macro]),
      .write_enable(write_enable[macro]),
      .address(address[macro]),
      .write_data(macro_write_data[macro]),
      .read_data(read_data[macro])
    );
  end

  // Compare stage registers
  logic        compare_valid;
  logic        compare_place;
  logic [31:0] compare_key;
  logic [31:0] compare_row;
  logic [11:0] compare_base;
  logic [3:0]  compare_candidates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= dense_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dense_valid) begin
      compare_place <= dense_place;
      compare_key <= dense_key;
      compare_row <= dense_row;
      compare_base <= dense_base;
      compare_candidates <= dense_candidates;
    end
  end

  // Candidates in each macro
  logic [7:0] candidate;
  logic [2:0] candidate_offset [8];
  logic [7:0] compare_address [8];
  logic [7:0] compare_next_line;

  assign compare_next_line = compare_base[10:3] + 8'd1;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      candidate_offset[macro] = 3'(macro) - compare_base[2:0];
      candidate[macro] = {1'b0, candidate_offset[macro]} < compare_candidates;
      compare_address[macro] = (3'(macro) < compare_base[2:0]) ? compare_next_line : compare_base[10:3];
    end
  end

  // Probe compare
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      probe_matches[macro] = candidate[macro] && (read_data[macro][31:0] == compare_key);
      probe_build_rows[32 * macro +: 32] = read_data[macro][63:32];
    end
    probe_valid = compare_valid && !compare_place;
    probe_row = compare_row;
  end

  // Empty test, with the rank of the write still in flight taken as filled
  logic [7:0] empty;
  logic [7:0] from_base;
  logic [7:0] empty_from_base;
  logic [7:0] chosen;
  logic       found_empty;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      empty[macro] = candidate[macro]
                  && (read_data[macro][63:32] == EMPTY_ROW)
                  && !(write_valid && write_select[macro] && (write_address[macro] == compare_address[macro]));
      from_base[macro] = 3'(macro) >= compare_base[2:0];
    end
  end

  // First empty candidate in rank order: lowest macro at or above base mod 8, else lowest below it
  assign empty_from_base = empty & from_base;
  assign chosen = (empty_from_base != 8'd0) ? (empty_from_base & (~empty_from_base + 8'd1)) : (empty & (~empty + 8'd1));
  assign found_empty = (empty != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compare_valid && compare_place && found_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && compare_place) begin
      write_select <= chosen;
      write_address <= compare_address;
      write_data <= {compare_row, compare_key};
    end
  end

  assign place_retired = compare_valid && compare_place;
  assign clear_busy = clear_active;
  assign write_busy = write_valid;

  // Every place write must land on an empty entry; the macro returns the old word
  logic       written;
  logic [7:0] written_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    written_select <= write_select;
  end

`ifndef SYNTHESIS
  // Check only after a reset of five cycles, since the state before it is arbitrary and a reset
  // pipeline that powers up at random can pulse low for a cycle first
  logic       checks_on;
  logic [2:0] reset_cycles;

  initial begin
    checks_on = 1'b0;
    reset_cycles = '0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_landing
    place_lands_on_empty: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      (written && written_select[macro]) |-> (read_data[macro][63:32] == EMPTY_ROW));
  end
`endif

endmodule
