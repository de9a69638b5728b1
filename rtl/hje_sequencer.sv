// Build and probe sequencer
module hje_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        counter_rst_n,

  // Register file
  input  logic        command_valid,
  input  logic [1:0]  command,
  input  logic [31:0] salt,

  // East input stage
  input  logic        last_taken,
  input  logic        east_empty,
  input  logic [3:0]  tuples_sent,
  input  logic [3:0]  tuples_refused,
  input  logic        keep_error,
  output logic        stream_open,

  // Slices
  input  logic [hje_pkg::SLICES-1:0] slice_busy,
  input  logic [hje_pkg::SUB_BANK_COUNT-1:0] slice_retire,
  input  logic [hje_pkg::SUB_BANK_COUNT-1:0] slice_fork,

  // Overflow table
  input  logic        overflow_clear_busy,
  input  logic        overflow_retire,
  input  logic        overflow_inserted,
  input  logic        overflow_dropped,

  // Result packer
  output logic        flush,
  input  logic        flush_done,
  input  logic        beat_sent,
  input  logic [3:0]  beat_results,

  // State
  output logic [2:0]  phase,
  output logic [31:0] job_salt,
  output logic        table_valid,

  // Events, each held for two cycles
  output logic        event_done,
  output logic        event_overflow_full,
  output logic        event_keep,
  output logic        event_command,

  // Counters
  output logic [31:0] build_tuples,
  output logic [31:0] refused,
  output logic [31:0] spilled,
  output logic [31:0] dropped,
  output logic [31:0] probe_tuples,
  output logic [31:0] results
);

  import hje_pkg::*;

  // Command from the register file: a pulse of one axil_clk cycle, registered here first
  logic       command_valid_q;
  logic [1:0] command_q;
  logic       command_seen;
  logic       new_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
      command_seen <= 1'b0;
    end else begin
      command_valid_q <= command_valid;
      command_seen <= command_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    command_q <= command;
  end

  assign new_command = command_valid_q && !command_seen;

  // Register every input that comes from another unit or partition, since they arrive across the
  // floorplan. Retires and forks pass the same stages, so a fork is never counted after a retire.
  logic [SLICES-1:0]         slice_busy_q;
  logic [SUB_BANK_COUNT-1:0] slice_retire_q;
  logic [SUB_BANK_COUNT-1:0] slice_fork_q;
  logic                      overflow_clear_busy_q;
  logic                      overflow_retire_q;
  logic                      overflow_inserted_q;
  logic                      overflow_dropped_q;
  logic [3:0]                tuples_sent_q;
  logic [3:0]                tuples_refused_q;
  logic                      keep_error_q;
  logic                      east_empty_q;
  logic                      flush_done_q;
  logic                      beat_sent_q;
  logic [3:0]                beat_results_q;
  logic [31:0]               salt_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_retire_q <= '0;
      slice_fork_q <= '0;
      overflow_retire_q <= 1'b0;
      overflow_inserted_q <= 1'b0;
      overflow_dropped_q <= 1'b0;
      tuples_sent_q <= '0;
      tuples_refused_q <= '0;
      keep_error_q <= 1'b0;
      flush_done_q <= 1'b0;
      beat_sent_q <= 1'b0;
    end else begin
      slice_retire_q <= slice_retire;
      slice_fork_q <= slice_fork;
      overflow_retire_q <= overflow_retire;
      overflow_inserted_q <= overflow_inserted;
      overflow_dropped_q <= overflow_dropped;
      tuples_sent_q <= tuples_sent;
      tuples_refused_q <= tuples_refused;
      keep_error_q <= keep_error;
      flush_done_q <= flush_done;
      beat_sent_q <= beat_sent;
    end
  end

  always_ff @(posedge clk) begin
    slice_busy_q <= slice_busy;
    overflow_clear_busy_q <= overflow_clear_busy;
    east_empty_q <= east_empty;
    beat_results_q <= beat_results;
    salt_q <= salt;
  end

  // In-flight count, with the retires and forks summed a stage ahead
  logic [11:0] in_flight;
  logic [4:0]  retires;
  logic [3:0]  forks;
  logic [3:0]  tuples_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retires <= '0;
      forks <= '0;
      tuples_added <= '0;
    end else begin
      retires <= 5'(overflow_retire_q) + 5'($countones(slice_retire_q));
      forks <= 4'($countones(slice_fork_q));
      tuples_added <= tuples_sent_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 12'(tuples_added) + 12'(forks) - 12'(retires);
    end
  end

  // Phase sequence
  logic [2:0] return_phase;
  logic       draining;
  logic       flushing;
  logic [3:0] settle;
  logic       walks_done;
  logic       drained;
  logic       accepted;
  logic       command_error;

  assign walks_done = (settle == 4'd0) && !(|slice_busy_q) && !overflow_clear_busy_q;
  assign drained = draining && east_empty_q && (tuples_added == 4'd0) && (in_flight == 12'd0);

  always_comb begin
    accepted = 1'b0;
    if (new_command) begin
      case (command_q)
        COMMAND_START: accepted = (phase == PHASE_IDLE) || (phase == PHASE_READY);
        COMMAND_PROBE: accepted = (phase == PHASE_READY);
        COMMAND_DISCARD: accepted = (phase == PHASE_IDLE) || (phase == PHASE_READY);
        default: accepted = 1'b0;
      endcase
    end
    command_error = new_command && (command_q != 2'd0) && !accepted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      return_phase <= PHASE_IDLE;
      stream_open <= 1'b0;
      draining <= 1'b0;
      flushing <= 1'b0;
      flush <= 1'b0;
      settle <= '0;
      table_valid <= 1'b0;
    end else begin
      flush <= 1'b0;
      if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end
      if (last_taken) begin
        stream_open <= 1'b0;
        draining <= (phase != PHASE_DISCARD);
      end
      case (phase)
        PHASE_IDLE, PHASE_READY: begin
          if (accepted && (command_q == COMMAND_START)) begin
            phase <= PHASE_CLEAR;
            settle <= 4'd8;
            table_valid <= 1'b0;
          end else if (accepted && (command_q == COMMAND_PROBE)) begin
            phase <= PHASE_PROBE;
            stream_open <= 1'b1;
          end else if (accepted && (command_q == COMMAND_DISCARD)) begin
            return_phase <= phase;
            phase <= PHASE_DISCARD;
            stream_open <= 1'b1;
          end
        end
        PHASE_CLEAR: begin
          if (walks_done) begin
            phase <= PHASE_MARK;
            stream_open <= 1'b1;
          end
        end
        PHASE_MARK: begin
          if (drained) begin
            draining <= 1'b0;
            phase <= PHASE_SWEEP;
            settle <= 4'd8;
          end
        end
        PHASE_SWEEP: begin
          if (walks_done) begin
            phase <= PHASE_PLACE;
            stream_open <= 1'b1;
          end
        end
        PHASE_PLACE: begin
          if (drained) begin
            draining <= 1'b0;
            table_valid <= 1'b1;
            phase <= PHASE_PROBE;
            stream_open <= 1'b1;
          end
        end
        PHASE_PROBE: begin
          if (drained) begin
            draining <= 1'b0;
            flushing <= 1'b1;
            flush <= 1'b1;
          end
          if (flushing && flush_done_q) begin
            flushing <= 1'b0;
            phase <= PHASE_READY;
          end
        end
        PHASE_DISCARD: begin
          if (last_taken) begin
            phase <= return_phase;
          end
        end
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // Salt of the job
  always_ff @(posedge clk) begin
    if (accepted && (command_q == COMMAND_START)) begin
      job_salt <= {salt_q[31:1], 1'b1};
    end
  end

  // Events
  logic [3:0] event_now;
  logic [3:0] event_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_now <= '0;
      event_last <= '0;
    end else begin
      event_now <= {command_error, keep_error_q, overflow_dropped_q, flushing && flush_done_q};
      event_last <= event_now;
    end
  end

  assign event_done = event_now[0] || event_last[0];
  assign event_overflow_full = event_now[1] || event_last[1];
  assign event_keep = event_now[2] || event_last[2];
  assign event_command = event_now[3] || event_last[3];

  // Counters, cleared by START. They belong to the register map, so the register-file reset
  // clears them and a core reset alone keeps them.
  logic clear_counters;

  assign clear_counters = accepted && (command_q == COMMAND_START);

  hje_counter u_build_tuples (
    .clk(clk),
    .rst_n(counter_rst_n),
    .clear(clear_counters),
    .increment((phase == PHASE_MARK) ? tuples_sent_q : 4'd0),
    .value(build_tuples)
  );

  hje_counter u_refused (
    .clk(clk),
    .rst_n(counter_rst_n),
    .clear(clear_counters),
    .increment((phase == PHASE_MARK) ? tuples_refused_q : 4'd0),
    .value(refused)
  );

  hje_counter u_spilled (
    .clk(clk),
    .rst_n(counter_rst_n),
    .clear(clear_counters),
    .increment(4'(overflow_inserted_q)),
    .value(spilled)
  );

  hje_counter u_dropped (
    .clk(clk),
    .rst_n(counter_rst_n),
    .clear(clear_counters),
    .increment(4'(overflow_dropped_q)),
    .value(dropped)
  );

  hje_counter u_probe_tuples (
    .clk(clk),
    .rst_n(counter_rst_n),
    .clear(clear_counters),
    .increment((phase == PHASE_PROBE) ? tuples_sent_q : 4'd0),
    .value(probe_tuples)
  );

  hje_counter u_results (
    .clk(clk),
    .rst_n(counter_rst_n),
    .clear(clear_counters),
    .increment(beat_sent_q ? beat_results_q : 4'd0),
    .value(results)
  );

endmodule
