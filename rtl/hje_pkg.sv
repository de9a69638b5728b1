// Coriander-HJE common constants
package hje_pkg;

  // Sizing
  localparam int SUB_BANKS = 2;
  localparam int SLICES = 4;
  localparam int SUB_BANK_COUNT = SLICES * SUB_BANKS;
  localparam int SUB_BANK_BITS = $clog2(SUB_BANK_COUNT);
  localparam int SLOT_BITS = 13;
  localparam int LANES = 8;

  // Phase codes, as in STATUS.PHASE
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_CLEAR = 3'd1;
  localparam logic [2:0] PHASE_MARK = 3'd2;
  localparam logic [2:0] PHASE_SWEEP = 3'd3;
  localparam logic [2:0] PHASE_PLACE = 3'd4;
  localparam logic [2:0] PHASE_PROBE = 3'd5;
  localparam logic [2:0] PHASE_READY = 3'd6;
  localparam logic [2:0] PHASE_DISCARD = 3'd7;

  // Commands, as in CONTROL
  localparam logic [1:0] COMMAND_START = 2'd1;
  localparam logic [1:0] COMMAND_PROBE = 2'd2;
  localparam logic [1:0] COMMAND_DISCARD = 2'd3;

  // Empty marker of a dense entry
  localparam logic [31:0] EMPTY_ROW = 32'hFFFF_FFFF;

  // Credit depths across partition boundaries
  localparam int BEAT_SLOTS = 8;
  localparam int TUPLE_SLOTS = 8;
  localparam int RESULT_SLOTS = 8;
  localparam int OVERFLOW_SLOTS = 4;
  localparam int NORTH_SLOTS = 5;

  // Scan chains of each level
  localparam int SLICE_CHAINS = 6;
  localparam int DISPATCH_CHAINS = 16;
  localparam int ENGINE_CHAINS = 12;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + DISPATCH_CHAINS + ENGINE_CHAINS;

endpackage
