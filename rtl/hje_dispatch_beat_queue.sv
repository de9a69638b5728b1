// Dispatch beat queue
module hje_dispatch_beat_queue #(
  parameter int WIDTH = 520,
  parameter int DEPTH = 4,
  parameter int EMPTY_COPIES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             take,
  output logic             ready,
  output logic [EMPTY_COPIES-1:0] empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] held_count;
  logic [COUNT_BITS-1:0] taken_count;
  logic [POINTER_BITS-1:0] next_read_pointer;

  function automatic logic [POINTER_BITS-1:0] step(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Offer the oldest stored beat, or the incoming one while the queue is empty
  assign ready = !empty[0] || push;
  assign head = entries[read_pointer];

  // Store every beat
  // A beat taken in the cycle it arrives is written and read out at once, so both
  // pointers move and the count stays.
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // Prepare both outcomes, then let the late take pick one
  // Empty is kept in registers of its own, in as many copies as its users ask for,
  // because it selects the whole beat downstream.
  assign held_count = count + COUNT_BITS'(push);
  assign taken_count = held_count - 1'b1;
  assign next_read_pointer = step(read_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= '1;
    end else begin
      if (push) begin
        write_pointer <= step(write_pointer);
      end
      read_pointer <= take ? next_read_pointer : read_pointer;
      count <= take ? taken_count : held_count;
      empty <= {EMPTY_COPIES{take ? (taken_count == '0) : (held_count == '0)}};
    end
  end

endmodule
