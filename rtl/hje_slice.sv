// Bank slice
module hje_slice #(
  parameter int SUB_BANKS = hje_pkg::SUB_BANKS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] cfg_phase,

  input  logic [SUB_BANKS-1:0] in_valid,
  input  logic [32*SUB_BANKS-1:0] in_key,
  input  logic [32*SUB_BANKS-1:0] in_row,
  input  logic [hje_pkg::SLOT_BITS*SUB_BANKS-1:0] in_slot,
  output logic [SUB_BANKS-1:0] in_credit,

  output logic [SUB_BANKS-1:0] res_valid,
  output logic [64*SUB_BANKS-1:0] res_data,
  output logic [SUB_BANKS-1:0] res_retire,
  output logic [SUB_BANKS-1:0] res_fork,
  input  logic [SUB_BANKS-1:0] res_credit,

  output logic [SUB_BANKS-1:0] ovf_valid,
  output logic [32*SUB_BANKS-1:0] ovf_key,
  output logic [32*SUB_BANKS-1:0] ovf_row,
  output logic [hje_pkg::SLOT_BITS*SUB_BANKS-1:0] ovf_slot,
  input  logic [SUB_BANKS-1:0] ovf_credit,

  output logic status_busy,

  input  logic scan_en,
  input  logic [hje_pkg::SLICE_CHAINS-1:0] scan_in,
  output logic [hje_pkg::SLICE_CHAINS-1:0] scan_out
);

  import hje_pkg::*;

  // Input port registers
  logic                        reset_n;
  logic [2:0]                  phase;
  logic [2:0]                  previous_phase;
  logic [SUB_BANKS-1:0]        in_valid_q;
  logic [31:0]                 in_key_q [SUB_BANKS];
  logic [31:0]                 in_row_q [SUB_BANKS];
  logic [SLOT_BITS-1:0]        in_slot_q [SUB_BANKS];
  logic [SUB_BANKS-1:0]        res_credit_q;
  logic [SUB_BANKS-1:0]        ovf_credit_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    phase <= cfg_phase;
    previous_phase <= phase;
    in_valid_q <= in_valid;
    res_credit_q <= res_credit;
    ovf_credit_q <= ovf_credit;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < SUB_BANKS; bank++) begin
      if (in_valid[bank]) begin
        in_key_q[bank] <= in_key[32 * bank +: 32];
        in_row_q[bank] <= in_row[32 * bank +: 32];
        in_slot_q[bank] <= in_slot[SLOT_BITS * bank +: SLOT_BITS];
      end
    end
  end

  // Walks start when the phase changes
  logic clear_start;
  logic sweep_start;
  logic phase_changing;

  assign clear_start = (phase == PHASE_CLEAR) && (previous_phase != PHASE_CLEAR);
  assign sweep_start = (phase == PHASE_SWEEP) && (previous_phase != PHASE_SWEEP);
  assign phase_changing = (cfg_phase != phase) || (phase != previous_phase);

  // Clock gates: root at the clock pin, one for each sub-bank below it
  logic                 root_clk;
  logic                 root_enable;
  logic [SUB_BANKS-1:0] bank_enable;
  logic [SUB_BANKS-1:0] bank_enable_next;
  logic [SUB_BANKS-1:0] bank_busy;

  always_comb begin
    for (int bank = 0; bank < SUB_BANKS; bank++) begin
      bank_enable_next[bank] = !reset_n || phase_changing || in_valid[bank] || in_valid_q[bank]
                            || res_credit[bank] || ovf_credit[bank] || bank_busy[bank];
    end
  end

  always_ff @(posedge clk) begin
    root_enable <= !rst_n || (|bank_enable_next);
    bank_enable <= bank_enable_next | {SUB_BANKS{!rst_n}};
  end

  clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  // Sub-banks
  logic [SUB_BANKS-1:0] bank_in_credit;
  logic [SUB_BANKS-1:0] bank_res_valid;
  logic [63:0]          bank_res_data [SUB_BANKS];
  logic [SUB_BANKS-1:0] bank_res_retire;
  logic [SUB_BANKS-1:0] bank_res_fork;
  logic [SUB_BANKS-1:0] bank_ovf_valid;
  logic [31:0]          bank_ovf_key [SUB_BANKS];
  logic [31:0]          bank_ovf_row [SUB_BANKS];
  logic [SLOT_BITS-1:0] bank_ovf_slot [SUB_BANKS];
  logic [SUB_BANKS-1:0] bank_walk_busy;
  logic [SUB_BANKS-1:0] bank_uncontended;

  for (genvar bank = 0; bank < SUB_BANKS; bank++) begin : g_bank
    logic bank_clk;

    clock_gate u_gate (
      .clk(root_clk),
      .enable(bank_enable[bank]),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    hje_sub_bank u_sub_bank (
      .clk(bank_clk),
      .rst_n(reset_n),
      .phase(phase),
      .clear_start(clear_start),
      .sweep_start(sweep_start),
      .in_valid(in_valid_q[bank]),
      .in_key(in_key_q[bank]),
      .in_row(in_row_q[bank]),
      .in_slot(in_slot_q[bank]),
      .res_credit(res_credit_q[bank]),
      .ovf_credit(ovf_credit_q[bank]),
      .in_credit(bank_in_credit[bank]),
      .res_valid(bank_res_valid[bank]),
      .res_data(bank_res_data[bank]),
      .res_retire(bank_res_retire[bank]),
      .res_fork(bank_res_fork[bank]),
      .ovf_valid(bank_ovf_valid[bank]),
      .ovf_key(bank_ovf_key[bank]),
      .ovf_row(bank_ovf_row[bank]),
      .ovf_slot(bank_ovf_slot[bank]),
      .busy(bank_busy[bank]),
      .walk_busy(bank_walk_busy[bank]),
      .uncontended(bank_uncontended[bank])
    );
  end

  // Output port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_credit <= '0;
      res_valid <= '0;
      res_retire <= '0;
      res_fork <= '0;
      ovf_valid <= '0;
      status_busy <= 1'b0;
    end else begin
      in_credit <= bank_in_credit;
      res_valid <= bank_res_valid;
      res_retire <= bank_res_retire;
      res_fork <= bank_res_fork;
      ovf_valid <= bank_ovf_valid;
      status_busy <= |bank_walk_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < SUB_BANKS; bank++) begin
      if (bank_res_valid[bank]) begin
        res_data[64 * bank +: 64] <= bank_res_data[bank];
      end
      if (bank_ovf_valid[bank]) begin
        ovf_key[32 * bank +: 32] <= bank_ovf_key[bank];
        ovf_row[32 * bank +: 32] <= bank_ovf_row[bank];
        ovf_slot[SLOT_BITS * bank +: SLOT_BITS] <= bank_ovf_slot[bank];
      end
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Probe latency, input port register to result port register, without contention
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
    if (reset_n !== 1'b0) begin
      reset_cycles <= '0;
    end else if (reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end else begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  for (genvar bank = 0; bank < SUB_BANKS; bank++) begin : g_latency
    probe_latency: assert property (@(posedge clk) disable iff (!reset_n || !checks_on)
      $past(in_valid_q[bank] && (phase == PHASE_PROBE) && bank_uncontended[bank], 6)
      |-> (res_valid[bank] || res_retire[bank]));
  end
`endif

endmodule
