// Reset from an unknown state
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;

  // The stream and scan outputs are judged from 8 cycles of clk after the core reset's release on.
  // The AXI4-Lite ready and valid outputs and irq are judged from the first rising edge of s_axil_aclk
  // after the register reset's release on, by the values that they hold into each edge. +release=
  // together releases both resets after cycle RESET_CYCLES; +release=axil_first releases
  // s_axil_aresetn there and rst_n two cycles later.
  localparam int JUDGED_AFTER_RELEASE = 8;
  localparam int CONTROLS = 10;
  localparam logic [CONTROLS-1:0] AXIL_CONTROLS = 10'b01_1111_1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic [hje_pkg::SCAN_CHAINS-1:0] scan_out;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic s_axil_aclk;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic irq;

  // Hold every valid and ready low and leave data, addresses and scan inputs unknown
  hje_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in({hje_pkg::SCAN_CHAINS{1'bx}}),
    .scan_out(scan_out),
    .s_axis_tdata({512{1'bx}}),
    .s_axis_tkeep({64{1'bx}}),
    .s_axis_tlast(1'bx),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(12'bx),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'bx),
    .s_axil_wstrb(4'bx),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'bx),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .irq(irq)
  );

  string names [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
    "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq", "scan_out"};
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];

  // Tell whether a text holds a word
  function automatic bit contains(string text, string word);
    for (int start = 0; start + word.len() <= text.len(); start++) begin
      if (text.substr(start, start + word.len() - 1) == word) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Gather the control outputs, one flag of unknown bits each
  function automatic logic [CONTROLS-1:0] unknown();
    logic [CONTROLS-1:0] flags;
    flags[0] = $isunknown(s_axis_tready);
    flags[1] = $isunknown(m_axis_tvalid);
    flags[2] = $isunknown(m_axis_tlast);
    flags[3] = $isunknown(s_axil_awready);
    flags[4] = $isunknown(s_axil_wready);
    flags[5] = $isunknown(s_axil_bvalid);
    flags[6] = $isunknown(s_axil_arready);
    flags[7] = $isunknown(s_axil_rvalid);
    flags[8] = $isunknown(irq);
    flags[9] = $isunknown(scan_out);
    return flags;
  endfunction

  initial begin
    int passed;
    int open;
    int failed;
    int core_release;
    int judged_from;
    string pending;
    string order;
    logic [CONTROLS-1:0] flags;
    logic [CONTROLS-1:0] held;
    logic [CONTROLS-1:0] judged;
    bit axil_released;
    bit axil_judged;

    foreach (first_unknown[index]) begin
      first_unknown[index] = -1;
    end

    // Take the outputs that the pending list allows to stay unknown, as +open=NAME,NAME
    if (!$value$plusargs("open=%s", pending)) begin
      pending = "";
    end
    pending = {",", pending, ","};
    if (!$value$plusargs("release=%s", order)) begin
      order = "together";
    end
    if (order == "together") begin
      core_release = RESET_CYCLES;
    end else if (order == "axil_first") begin
      core_release = RESET_CYCLES + 2;
    end else begin
      $fatal(1, "unknown release order %s", order);
    end
    judged_from = core_release + JUDGED_AFTER_RELEASE;

    // Judge the design's assertions only once the reset has acted, since their disable is unknown
    // until the reset has passed the synchronizers
    $assertoff;

    // Clock from time 0 with both resets asserted
    $display("holding both resets for %0d cycles of clk from an unknown state, then %0d idle cycles",
      RESET_CYCLES, IDLE_CYCLES);
    $display("releasing %s: s_axil_aresetn after cycle %0d, rst_n after cycle %0d", order, RESET_CYCLES,
      core_release);
    $display("judging the stream and scan outputs from cycle %0d on, the AXI4-Lite outputs and irq from the first rising edge of s_axil_aclk after the release of s_axil_aresetn",
      judged_from);
    axil_released = 0;
    axil_judged = 0;
    held = unknown();
    for (int cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      // held is what the outputs hold into this rising edge
      #0.5 clk = 1'b1;
      #0.1;
      if (axil_released && !axil_judged && s_axil_aclk === 1'b1) begin
        axil_judged = 1;
        $display("first rising edge of s_axil_aclk after the release at cycle %0d", cycle);
      end
      judged = axil_judged ? AXIL_CONTROLS : '0;
      foreach (names[index]) begin
        if (held[index] && judged[index] && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
        end
      end
      #0.4 clk = 1'b0;
      flags = unknown();
      held = flags;
      foreach (names[index]) begin
        if (flags[index]) begin
          last_unknown[index] = cycle;
          if (cycle >= judged_from && !AXIL_CONTROLS[index] && first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
      if (cycle == RESET_CYCLES) begin
        s_axil_aresetn = 1'b1;
        axil_released = 1;
      end
      if (cycle == core_release) begin
        rst_n = 1'b1;
        $asserton;
      end
    end
    if (!axil_judged) begin
      $error("s_axil_aclk did not rise after the release");
    end

    // Report each output
    passed = 0;
    open = 0;
    failed = 0;
    foreach (names[index]) begin
      if (first_unknown[index] < 0) begin
        $display("%s: known from cycle %0d on", names[index], last_unknown[index] + 1);
        passed++;
        if (contains(pending, {",", names[index], ","})) begin
          $display("%s: pending, but known: remove the row", names[index]);
        end
      end else if (contains(pending, {",", names[index], ","})) begin
        $display("%s: unknown at cycle %0d, pending", names[index], first_unknown[index]);
        open++;
      end else begin
        $display("%s: unknown at cycle %0d", names[index], first_unknown[index]);
        failed++;
      end
    end
    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed) begin
      $error("RESET X FAIL");
    end else if (open) begin
      $display("RESET X OPEN");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
