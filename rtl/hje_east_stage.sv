// East input stage
module hje_east_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // From the sequencer
  input  logic [2:0]   phase,
  input  logic         stream_open,

  // To the dispatch
  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [7:0]   beat_lanes,
  input  logic         beat_credit,

  // To the sequencer
  output logic         last_taken,
  output logic         empty,
  output logic [3:0]   tuples_sent,
  output logic [3:0]   tuples_refused,
  output logic         keep_error
);

  import hje_pkg::*;

  // Transfer on the pins
  logic       transfer;
  logic       discarding;
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic       ready_next;
  logic       returned;

  logic       last_transfer;
  logic       stream_closed;

  assign transfer = s_axis_tvalid && s_axis_tready;
  assign discarding = (phase == PHASE_DISCARD);
  assign last_transfer = transfer && s_axis_tlast;

  // Credits for the dispatch's beat slots, counted after this cycle's transfer
  always_comb begin
    credits_next = credits + (returned ? 4'd1 : 4'd0) - ((transfer && !discarding) ? 4'd1 : 4'd0);
    ready_next = stream_open && !stream_closed && !last_transfer && (discarding || (credits_next != 4'd0));
  end

  // The sequencer sees the end of a stream a cycle late, so the stream stays closed here until it
  // has closed it too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(BEAT_SLOTS);
      s_axis_tready <= 1'b0;
      returned <= 1'b0;
      last_taken <= 1'b0;
      stream_closed <= 1'b0;
    end else begin
      credits <= credits_next;
      s_axis_tready <= ready_next;
      returned <= beat_credit;
      last_taken <= last_transfer;
      stream_closed <= (stream_closed || last_transfer) && stream_open;
    end
  end

  // Unit clock gate, open whenever a beat can arrive or is in flight
  logic gated_clk;
  logic gate_enable;
  logic captured_valid;

  always_ff @(posedge clk) begin
    gate_enable <= !rst_n || ready_next || s_axis_tready || captured_valid || beat_valid;
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Capture registers beside the east pins
  logic [511:0] captured_data;
  logic [63:0]  captured_keep;
  logic         captured_build;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= transfer && !discarding;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (transfer) begin
      captured_data <= s_axis_tdata;
      captured_keep <= s_axis_tkeep;
      captured_build <= (phase == PHASE_MARK) || (phase == PHASE_PLACE);
    end
  end

  // Lane filter: empty lanes, unequal byte enables, the reserved row ID in build passes
  logic [7:0] lane_full;
  logic [7:0] lane_mixed;
  logic [7:0] lane_reserved;
  logic [7:0] lanes;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_full[lane] = &captured_keep[8 * lane +: 8];
      lane_mixed[lane] = (|captured_keep[8 * lane +: 8]) && !lane_full[lane];
      lane_reserved[lane] = captured_build && (captured_data[64 * lane + 32 +: 32] == EMPTY_ROW);
    end
    lanes = lane_full & ~lane_reserved;
  end

  // Beat to the dispatch, with the counts for the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      tuples_sent <= '0;
      tuples_refused <= '0;
      keep_error <= 1'b0;
    end else begin
      beat_valid <= captured_valid;
      tuples_sent <= captured_valid ? 4'($countones(lanes)) : 4'd0;
      tuples_refused <= captured_valid ? 4'($countones(lane_full & lane_reserved)) : 4'd0;
      keep_error <= captured_valid && (|lane_mixed);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (captured_valid) begin
      beat_data <= captured_data;
      beat_lanes <= lanes;
    end
  end

  assign empty = !captured_valid && !beat_valid;

endmodule
