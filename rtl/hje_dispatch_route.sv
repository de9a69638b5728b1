// Dispatch sub-bank routing stage
module hje_dispatch_route (
  input  logic clk,
  input  logic rst_n,

  // Beat from the hash lanes
  input  logic                               hash_valid,
  input  logic [hje_pkg::LANES-1:0]          hash_tuple,
  input  logic [hje_pkg::LANES-1:0][31:0]    hash_key,
  input  logic [hje_pkg::LANES-1:0][31:0]    hash_row,
  // The lowest bit of the top half is unused with four sub-banks
  // verilator lint_off UNUSEDSIGNAL
  input  logic [hje_pkg::LANES-1:0][15:0]    hash_top,
  // verilator lint_on UNUSEDSIGNAL

  // Routed beat
  output logic                                                  hashed_valid,
  output logic                                                  route_valid,
  output logic [hje_pkg::SUB_BANK_COUNT-1:0][hje_pkg::LANES-1:0] route_lanes,
  output logic [hje_pkg::SUB_BANK_COUNT-1:0][3:0]                route_count,
  // Each sub-bank queue takes its own copy of the offsets
  output logic [hje_pkg::SUB_BANK_COUNT-1:0][hje_pkg::LANES-1:0][2:0] route_offset,
  output logic [hje_pkg::LANES-1:0][31:0]                        route_key,
  output logic [hje_pkg::LANES-1:0][31:0]                        route_row,
  output logic [hje_pkg::LANES-1:0][hje_pkg::SLOT_BITS-1:0]      route_slot
);

  import hje_pkg::*;

  logic [LANES-1:0][SUB_BANK_COUNT-1:0] lane_bank;
  logic [LANES-1:0][31:0]               hashed_key;
  logic [LANES-1:0][31:0]               hashed_row;
  logic [SUB_BANK_COUNT-1:0][LANES-1:0] bank_lanes;
  logic [SUB_BANK_COUNT-1:0][3:0]       bank_count;
  logic [LANES-1:0][2:0]                lane_offset;
  logic [LANES-1:0][SLOT_BITS-1:0]      lane_slot;

  // Register the decoded sub-bank and the home slot of each lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hashed_valid <= 1'b0;
    end else begin
      hashed_valid <= hash_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] <= '0;
      lane_bank[lane][hash_top[lane][15 -: SUB_BANK_BITS]] <= hash_tuple[lane] && hash_valid;
      lane_slot[lane] <= hash_top[lane][15-SUB_BANK_BITS -: SLOT_BITS];
    end
    hashed_key <= hash_key;
    hashed_row <= hash_row;
  end

  // Count the tuples of each sub-bank
  always_comb begin
    for (int bank = 0; bank < SUB_BANK_COUNT; bank++) begin
      bank_count[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_lanes[bank][lane] = lane_bank[lane][bank];
        bank_count[bank] = bank_count[bank] + {3'b0, lane_bank[lane][bank]};
      end
    end
  end

  // Rank each lane among earlier lanes of its sub-bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset[lane] = '0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        lane_offset[lane] = lane_offset[lane] + {2'b0, |(lane_bank[earlier] & lane_bank[lane])};
      end
    end
  end

  // Register the routed beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= hashed_valid;
    end
  end

  always_ff @(posedge clk) begin
    route_lanes <= bank_lanes;
    route_count <= bank_count;
    route_offset <= {SUB_BANK_COUNT{lane_offset}};
    route_key <= hashed_key;
    route_row <= hashed_row;
    route_slot <= lane_slot;
  end

endmodule
