// Dispatch sub-bank queue
module hje_dispatch_bank_queue (
  input  logic clk,
  input  logic rst_n,

  // Routed beat
  input  logic                                          write,
  input  logic [hje_pkg::LANES-1:0]                     lanes,
  input  logic [3:0]                                    count,
  input  logic [hje_pkg::LANES-1:0][2:0]                offset,
  input  logic [hje_pkg::LANES-1:0][31:0]               key,
  input  logic [hje_pkg::LANES-1:0][31:0]               row,
  input  logic [hje_pkg::LANES-1:0][hje_pkg::SLOT_BITS-1:0] slot,
  output logic                                          fits,
  output logic                                          busy,

  // Head towards the slice
  input  logic                          credit_return,
  output logic                          send,
  output logic [31:0]                   head_key,
  output logic [31:0]                   head_row,
  output logic [hje_pkg::SLOT_BITS-1:0] head_slot
);

  import hje_pkg::*;

  localparam int DEPTH = 16;
  localparam int ENTRY_BITS = 64 + SLOT_BITS;
  localparam int SELECT_BITS = 16;
  localparam int SELECT_COPIES = (ENTRY_BITS + SELECT_BITS - 1) / SELECT_BITS;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  // One copy of the read pointer for each 16 bits of the head
  logic [SELECT_COPIES-1:0][DEPTH-1:0] read_select;
  logic [4:0] free;
  logic [3:0] credits;
  logic [4:0] space;
  logic       credits_left;
  logic       held_empty;
  logic       space_extra;
  logic [2:0][4:0] held_step;
  logic [2:0][4:0] written_step;
  logic [4:0] held_free;
  logic [4:0] held_free_next;
  logic [4:0] written_free;
  logic [4:0] written_free_next;
  logic [4:0] held_space;
  logic [4:0] written_space;

  logic [DEPTH-1:0][3:0]            entry_position;
  logic [LANES-1:0][ENTRY_BITS-1:0] lane_data;
  logic [DEPTH-1:0]                 entry_write;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_data;
  logic [ENTRY_BITS-1:0]            head;

  // Send the head while the slice has a free slot
  assign busy = (free != 5'(DEPTH));
  assign send = busy && (credits != '0);

  // Take the beat only if all of its tuples fit, counting the entry that leaves this cycle
  assign fits = ({1'b0, count} <= space);

  // Pack the lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = {key[lane], row[lane], slot[lane]};
    end
  end

  // Write every tuple that has a free entry, whether or not the whole beat fits
  // The pointers move only with write, so a beat that waits is written again unchanged,
  // and the large entry array does not wait for the late fits decision. The offsets of a
  // sub-bank's tuples run from 0 to count - 1, so the entries to write follow from the
  // registered counts alone.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = (entry_position[entry] < count) && ({1'b0, entry_position[entry]} < space);
      entry_data[entry] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane] && (entry_position[entry] == {1'b0, offset[lane]})) begin
          entry_data[entry] = entry_data[entry] | lane_data[lane];
        end
      end
    end
  end

  // Store the tuples
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_write[entry]) begin
        entries[entry] <= entry_data[entry];
      end
    end
  end

  // Work out the next counts with and without a write
  // Space is the free entries plus the one that leaves in the same cycle. It is kept as a
  // register of its own so that fits needs only one compare, and both of its outcomes are
  // ready before the late write picks one. The counts plus 0, 1 and 2 are formed from the
  // registers alone, so that send and the extra entry only select among them.
  always_comb begin
    for (int step = 0; step < 3; step++) begin
      held_step[step] = free + 5'(step);
      written_step[step] = free + 5'(step) - {1'b0, count};
    end
    credits_left = credit_return || (credits > 4'd1) || ((credits == 4'd1) && !send);
    held_empty = (free == 5'(DEPTH)) || ((free == 5'(DEPTH - 1)) && send);
    space_extra = !held_empty && credits_left;
    held_free = send ? held_step[1] : held_step[0];
    held_free_next = send ? held_step[2] : held_step[1];
    written_free = send ? written_step[1] : written_step[0];
    written_free_next = send ? written_step[2] : written_step[1];
    held_space = space_extra ? held_free_next : held_free;
    written_space = (!(held_empty && (count == '0)) && credits_left) ? written_free_next : written_free;
  end

  // Move the pointers and the counts
  // Each entry keeps its distance from the write pointer, and the read pointer is one-hot, so
  // neither the crossbar write nor the head read waits for a pointer decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_position[entry] <= 4'(entry);
      end
      read_select <= {SELECT_COPIES{DEPTH'(1)}};
      free <= 5'(DEPTH);
      credits <= 4'(TUPLE_SLOTS);
      space <= 5'(DEPTH);
    end else begin
      if (write) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
          entry_position[entry] <= entry_position[entry] - count;
        end
      end
      if (send) begin
        for (int copy = 0; copy < SELECT_COPIES; copy++) begin
          read_select[copy] <= {read_select[copy][DEPTH-2:0], read_select[copy][DEPTH-1]};
        end
      end
      free <= write ? written_free : held_free;
      credits <= credits - {3'b0, send} + {3'b0, credit_return};
      space <= write ? written_space : held_space;
    end
  end

  // Read the head
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int bit_index = 0; bit_index < ENTRY_BITS; bit_index++) begin
        head[bit_index] = head[bit_index] | (read_select[bit_index / SELECT_BITS][entry] && entries[entry][bit_index]);
      end
    end
  end

  assign head_key = head[ENTRY_BITS-1 -: 32];
  assign head_row = head[SLOT_BITS +: 32];
  assign head_slot = head[SLOT_BITS-1:0];

endmodule
