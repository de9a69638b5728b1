// Overflow table
module hje_overflow_table
  import hje_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [2:0]                        phase,
  output logic                              clear_busy,
  input  logic [SUB_BANK_COUNT-1:0]         ovf_valid,
  input  logic [32*SUB_BANK_COUNT-1:0]      ovf_key,
  input  logic [32*SUB_BANK_COUNT-1:0]      ovf_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLOT_BITS*SUB_BANK_COUNT-1:0] ovf_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SUB_BANK_COUNT-1:0]         ovf_credit,
  output logic                              res_valid,
  output logic [63:0]                       res_data,
  input  logic                              res_ready,
  output logic                              retire,
  output logic                              inserted,
  output logic                              dropped
);

  localparam int S = SUB_BANK_COUNT;
  localparam int ENTRIES = 256;
  localparam int REQUEST_BITS = 72;

  typedef enum logic [3:0] {
    IDLE,
    INSERT_READ_BUCKET,
    INSERT_READ_ENTRY,
    INSERT_WRITE_BUCKET,
    INSERT_WRITE_ENTRY,
    LOOKUP_READ_BUCKET,
    LOOKUP_HEAD,
    LOOKUP_STEP,
    LOOKUP_COMPARE,
    LOOKUP_FINISH
  } state_t;

  logic gate_enable;
  logic gated_clk;
  logic busy;

  // Capture the requests, with their valid flags on the free clock
  logic [S-1:0]              port_valid;
  logic [REQUEST_BITS-1:0]   port_request [S];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= ovf_valid;
    end
  end

  // Load each port's request register through a gate that its arriving request opens
  for (genvar b = 0; b < S; b++) begin : g_port
    logic                    port_clk;
    logic [REQUEST_BITS-1:0] request;

    clock_gate u_port_gate (
      .clk(clk),
      .enable(ovf_valid[b]),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      request <= {ovf_row[32*b +: 32], ovf_key[32*b +: 32], ovf_slot[SLOT_BITS*b +: 8]};
    end

    assign port_request[b] = request;
  end

  // Queue each sub-bank
  logic [S-1:0]            queue_valid;
  logic [REQUEST_BITS-1:0] queue_head [S];
  logic [S-1:0]            queue_pop;

  for (genvar b = 0; b < S; b++) begin : g_queue
    logic [$clog2(OVERFLOW_SLOTS+1)-1:0] fill_level;

    hje_fifo #(
      .WIDTH(REQUEST_BITS),
      .DEPTH(OVERFLOW_SLOTS)
    ) u_queue (
      .clk(gated_clk),
      .rst_n(rst_n),
      .push(port_valid[b]),
      .push_data(port_request[b]),
      .pop(queue_pop[b]),
      .head(queue_head[b]),
      .not_empty(queue_valid[b]),
      .count(fill_level)
    );

    // Check the credit bound only after a reset of five cycles, since the state before it is
    // arbitrary and a reset pipeline that powers up at random can pulse low for a cycle first
`ifndef SYNTHESIS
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

    queue_bound : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      fill_level <= $bits(fill_level)'(OVERFLOW_SLOTS));
`endif
  end

  // Walk the clear phase
  logic [2:0] phase_previous;
  logic       clear_start;
  logic [7:0] clear_address;

  assign clear_start = (phase == PHASE_CLEAR) && (phase_previous != PHASE_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_previous <= PHASE_IDLE;
      clear_busy <= 1'b0;
    end else begin
      phase_previous <= phase;
      if (clear_start) begin
        clear_busy <= 1'b1;
      end else if (clear_address == 8'(ENTRIES - 1)) begin
        clear_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 1'b1;
    end
  end

  // Pick sub-banks round-robin
  state_t                   state;
  logic [SUB_BANK_BITS-1:0] last_served;
  logic [SUB_BANK_BITS-1:0] pick_index;
  logic                     pick_found;
  logic                     start;

  always_comb begin
    logic [SUB_BANK_BITS-1:0] candidate;
    pick_found = 1'b0;
    pick_index = last_served;
    for (int offset = 1; offset <= S; offset++) begin
      candidate = last_served + SUB_BANK_BITS'(offset);
      if (!pick_found && queue_valid[candidate]) begin
        pick_found = 1'b1;
        pick_index = candidate;
      end
    end
  end

  assign start = (state == IDLE) && pick_found && !clear_busy;

  always_comb begin
    queue_pop = '0;
    if (start) begin
      queue_pop[pick_index] = 1'b1;
    end
  end

  // Latch the request
  logic [REQUEST_BITS-1:0] picked_request;
  logic [31:0]             request_row;
  logic [31:0]             request_key;
  logic [7:0]              request_bucket;

  always_comb begin
    picked_request = '0;
    for (int b = 0; b < S; b++) begin
      if (queue_pop[b]) begin
        picked_request = picked_request | queue_head[b];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      {request_row, request_key, request_bucket} <= picked_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      last_served <= '0;
    end else if (start) begin
      last_served <= pick_index;
    end
  end

  // Allocate entries in order
  logic [8:0] allocate_count;
  logic [7:0] allocate_index;
  logic       table_full;

  assign allocate_index = allocate_count[7:0];
  assign table_full = allocate_count[8];

  always_ff @(posedge gated_clk) begin
    if (!rst_n || clear_busy) begin
      allocate_count <= '0;
    end else if (state == INSERT_WRITE_ENTRY) begin
      allocate_count <= allocate_count + 1'b1;
    end
  end

  // Register the macro read data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  bucket_entry;
  logic [8:0]   bucket_link;
  logic [8:0]   bucket_head;
  logic [8:0]   entry_head;
  logic [8:0]   link;
  logic         match;
  logic [31:0]  build_row;

  always_ff @(posedge gated_clk) begin
    if (state == INSERT_READ_ENTRY) begin
      bucket_entry <= memory_read_data[127:64];
      bucket_link <= memory_read_data[62:54];
      bucket_head <= memory_read_data[8:0];
    end
    if (state == INSERT_WRITE_BUCKET) begin
      entry_head <= memory_read_data[8:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == LOOKUP_HEAD) begin
      link <= memory_read_data[8:0];
    end else if (state == LOOKUP_COMPARE) begin
      link <= memory_read_data[62:54];
    end
    if (state == LOOKUP_COMPARE) begin
      build_row <= memory_read_data[127:96];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == LOOKUP_HEAD) begin
      match <= 1'b0;
    end else if (state == LOOKUP_COMPARE) begin
      match <= (memory_read_data[95:64] == request_key);
    end
  end

  // Hand matches to the packer
  logic result_free;
  logic advance;

  assign result_free = !res_valid || res_ready;
  assign advance = !match || result_free;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (state == LOOKUP_STEP && match && result_free) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == LOOKUP_STEP && match && result_free) begin
      res_data <= {request_row, build_row};
    end
  end

  // Step the engine
  logic insert_request;

  assign insert_request = (phase == PHASE_MARK);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (!insert_request) begin
              state <= LOOKUP_READ_BUCKET;
            end else if (!table_full) begin
              state <= INSERT_READ_BUCKET;
            end
          end
        end
        INSERT_READ_BUCKET: state <= INSERT_READ_ENTRY;
        INSERT_READ_ENTRY: state <= INSERT_WRITE_BUCKET;
        INSERT_WRITE_BUCKET: state <= INSERT_WRITE_ENTRY;
        INSERT_WRITE_ENTRY: state <= IDLE;
        LOOKUP_READ_BUCKET: state <= LOOKUP_HEAD;
        LOOKUP_HEAD: state <= LOOKUP_STEP;
        LOOKUP_STEP: begin
          if (advance) begin
            state <= link[8] ? LOOKUP_COMPARE : LOOKUP_FINISH;
          end
        end
        LOOKUP_COMPARE: state <= LOOKUP_STEP;
        LOOKUP_FINISH: begin
          if (result_free) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Drive the macro
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  logic         same_word;

  assign same_word = (request_bucket == allocate_index);

  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = request_bucket;
    memory_write_data = '0;
    if (clear_busy) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = clear_address;
    end else begin
      case (state)
        INSERT_READ_BUCKET: begin
          memory_enable = 1'b1;
        end
        INSERT_READ_ENTRY: begin
          memory_enable = 1'b1;
          memory_address = allocate_index;
        end
        INSERT_WRITE_BUCKET: begin
          memory_enable = 1'b1;
          memory_write = 1'b1;
          memory_write_data = {bucket_entry, 1'b0, bucket_link, 45'd0, 1'b1, allocate_index};
        end
        // When the bucket is the new entry's own word, the entry write also carries the new head.
        INSERT_WRITE_ENTRY: begin
          memory_enable = 1'b1;
          memory_write = 1'b1;
          memory_address = allocate_index;
          memory_write_data = {request_row, request_key, 1'b0, bucket_head, 45'd0,
                               same_word ? {1'b1, allocate_index} : entry_head};
        end
        LOOKUP_READ_BUCKET: begin
          memory_enable = 1'b1;
        end
        LOOKUP_STEP: begin
          memory_enable = advance && link[8];
          memory_address = link[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  sram_256x128 u_memory (
    .clk(gated_clk),
    .chip_enable(memory_enable),
    .write_enable(memory_write),
    .address(memory_address),
    .write_data(memory_write_data),
    .read_data(memory_read_data)
  );

  // Pulse credits and retirements
  logic insert_done;
  logic drop;
  logic lookup_done;

  assign insert_done = (state == INSERT_WRITE_ENTRY);
  assign drop = start && insert_request && table_full;
  assign lookup_done = (state == LOOKUP_FINISH) && result_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovf_credit <= '0;
      retire <= 1'b0;
      inserted <= 1'b0;
      dropped <= 1'b0;
    end else begin
      ovf_credit <= queue_pop;
      retire <= insert_done || drop || lookup_done;
      inserted <= insert_done;
      dropped <= drop;
    end
  end

  // Gate the clock one cycle ahead
  assign busy = (state != IDLE) || (port_valid != '0) || (queue_valid != '0) || res_valid || clear_busy;

  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || (ovf_valid != '0) || clear_start || busy;
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
