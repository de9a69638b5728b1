// AXI4-Lite register file
module hje_axil_regs
  import hje_pkg::*;
(
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        rst_synced_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,
  output logic [31:0] salt,
  output logic        command_valid,
  output logic [1:0]  command,
  input  logic        core_in_reset,
  input  logic [2:0]  phase,
  input  logic        table_valid,
  input  logic        event_done,
  input  logic        event_overflow_full,
  input  logic        event_keep,
  input  logic        event_command,
  input  logic [31:0] build_tuples,
  input  logic [31:0] refused,
  input  logic [31:0] spilled,
  input  logic [31:0] dropped,
  input  logic [31:0] probe_tuples,
  input  logic [31:0] results
);

  // Register word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CAPACITY = 10'h001;
  localparam logic [9:0] ADDRESS_OVERFLOW_CAPACITY = 10'h002;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h004;
  localparam logic [9:0] ADDRESS_SALT = 10'h005;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDRESS_STATUS = 10'h007;
  localparam logic [9:0] ADDRESS_ERROR = 10'h008;
  localparam logic [9:0] ADDRESS_BUILD_TUPLES = 10'h00C;
  localparam logic [9:0] ADDRESS_REFUSED = 10'h00D;
  localparam logic [9:0] ADDRESS_SPILLED = 10'h00E;
  localparam logic [9:0] ADDRESS_DROPPED = 10'h00F;
  localparam logic [9:0] ADDRESS_PROBE_TUPLES = 10'h010;
  localparam logic [9:0] ADDRESS_RESULTS = 10'h011;

  // Read-only values
  localparam logic [31:0] ID_VALUE = 32'h484A_4501;
  localparam logic [31:0] CAPACITY_VALUE = 32'(2048 * SUB_BANK_COUNT);
  localparam logic [31:0] OVERFLOW_CAPACITY_VALUE = 32'd256;
  localparam logic [31:0] SALT_RESET = 32'h9E37_79B1;

  logic gate_enable;
  logic gate_enable_next;
  logic gated_clk;

  // The reset is asserted asynchronously, but these flops take it only at edges of axil_clk, which a
  // reset of both domains stops. The reset itself holds every ready and valid output, irq and
  // command_valid low, so none shows a value from before the reset while the clock is stopped or at
  // the first edges after it restarts, before the flops have taken their reset. It is taken without
  // the test-mode bypass (rst_synced_n, equal to rst_n in operation), so no output depends on the
  // reset port through logic.
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;
  logic irq_q;
  logic command_valid_q;

  assign s_axil_awready = awready_q && rst_synced_n;
  assign s_axil_wready = wready_q && rst_synced_n;
  assign s_axil_bvalid = bvalid_q && rst_synced_n;
  assign s_axil_arready = arready_q && rst_synced_n;
  assign s_axil_rvalid = rvalid_q && rst_synced_n;
  assign irq = irq_q && rst_synced_n;
  assign command_valid = command_valid_q && rst_synced_n;

  // Accept write address and data apart
  logic        address_held;
  logic        data_held;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        address_accept;
  logic        data_accept;
  logic        write_fire;
  logic        address_held_next;
  logic        data_held_next;

  assign address_accept = s_axil_awvalid && s_axil_awready;
  assign data_accept = s_axil_wvalid && s_axil_wready;
  assign write_fire = address_held && data_held && (!s_axil_bvalid || s_axil_bready);
  assign address_held_next = (address_held && !write_fire) || address_accept;
  assign data_held_next = (data_held && !write_fire) || data_accept;

  always_ff @(posedge gated_clk) begin
    if (address_accept) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (data_accept) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // Raise a ready only when the gate is open at the next edge. A handshake on a closed gate would be lost.
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      awready_q <= gate_enable_next && !address_held_next;
      wready_q <= gate_enable_next && !data_held_next;
      if (write_fire) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = 2'b00;

  // Decode the write
  logic write_salt;
  logic write_irq_enable;
  logic write_status;
  logic write_error;
  logic write_control;

  assign write_salt = write_fire && (write_address == ADDRESS_SALT);
  assign write_irq_enable = write_fire && (write_address == ADDRESS_IRQ_ENABLE);
  assign write_status = write_fire && (write_address == ADDRESS_STATUS);
  assign write_error = write_fire && (write_address == ADDRESS_ERROR);
  assign write_control = write_fire && (write_address == ADDRESS_CONTROL) && write_strobe[0]
                         && (write_data[1:0] != 2'b00);

  // Write configuration bytes
  logic [1:0] irq_enable_status;
  logic [2:0] irq_enable_error;
  logic [1:0] irq_enable_status_next;
  logic [2:0] irq_enable_error_next;

  always_comb begin
    irq_enable_status_next = irq_enable_status;
    irq_enable_error_next = irq_enable_error;
    if (write_irq_enable && write_strobe[1]) begin
      irq_enable_status_next = write_data[9:8];
    end
    if (write_irq_enable && write_strobe[2]) begin
      irq_enable_error_next = write_data[18:16];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      salt <= SALT_RESET;
      irq_enable_status <= '0;
      irq_enable_error <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write_salt && write_strobe[i]) begin
          salt[8*i +: 8] <= write_data[8*i +: 8];
        end
      end
      irq_enable_status <= irq_enable_status_next;
      irq_enable_error <= irq_enable_error_next;
    end
  end

  // Issue commands
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= write_control;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_control) begin
      command <= write_data[1:0];
    end
  end

  // Set and clear event bits
  logic       phase_busy;
  logic       busy_previous;
  logic       busy_two_ago;
  logic       core_reset_seen;
  logic [1:0] status_events;
  logic [2:0] error_events;
  logic [1:0] status_clear;
  logic [2:0] error_clear;
  logic [1:0] status_bits;
  logic [2:0] error_bits;
  logic [1:0] status_bits_next;
  logic [2:0] error_bits_next;

  assign phase_busy = (phase != PHASE_IDLE) && (phase != PHASE_READY);
  // The core's reset is registered here first, so the phase that counts is the one two edges back
  assign status_events = {core_reset_seen && busy_two_ago, event_done};
  assign error_events = {event_command, event_keep, event_overflow_full};
  assign status_clear = (write_status && write_strobe[1]) ? write_data[9:8] : 2'b00;
  assign error_clear = (write_error && write_strobe[0]) ? write_data[2:0] : 3'b000;
  assign status_bits_next = (status_bits & ~status_clear) | status_events;
  assign error_bits_next = (error_bits & ~error_clear) | error_events;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      busy_previous <= 1'b0;
      busy_two_ago <= 1'b0;
      core_reset_seen <= 1'b0;
      status_bits <= '0;
      error_bits <= '0;
      irq_q <= 1'b0;
    end else begin
      busy_previous <= phase_busy;
      busy_two_ago <= busy_previous;
      core_reset_seen <= core_in_reset;
      status_bits <= status_bits_next;
      error_bits <= error_bits_next;
      irq_q <= ((status_bits_next & irq_enable_status_next) != '0)
             || ((error_bits_next & irq_enable_error_next) != '0);
    end
  end

  // Read the addressed register
  logic [31:0] read_value;
  logic        read_accept;

  assign read_accept = s_axil_arvalid && s_axil_arready;

  always_comb begin
    case (s_axil_araddr[11:2])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CAPACITY: read_value = CAPACITY_VALUE;
      ADDRESS_OVERFLOW_CAPACITY: read_value = OVERFLOW_CAPACITY_VALUE;
      ADDRESS_SALT: read_value = salt;
      ADDRESS_IRQ_ENABLE: read_value = {13'd0, irq_enable_error, 6'd0, irq_enable_status, 8'd0};
      ADDRESS_STATUS: read_value = {22'd0, status_bits, 3'd0, table_valid, phase, phase_busy};
      ADDRESS_ERROR: read_value = {29'd0, error_bits};
      ADDRESS_BUILD_TUPLES: read_value = build_tuples;
      ADDRESS_REFUSED: read_value = refused;
      ADDRESS_SPILLED: read_value = spilled;
      ADDRESS_DROPPED: read_value = dropped;
      ADDRESS_PROBE_TUPLES: read_value = probe_tuples;
      ADDRESS_RESULTS: read_value = results;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (read_accept) begin
      s_axil_rdata <= read_value;
    end
  end

  logic read_pending_next;

  assign read_pending_next = (s_axil_rvalid && !s_axil_rready) || read_accept;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      rvalid_q <= read_pending_next;
      arready_q <= gate_enable_next && !read_pending_next;
    end
  end

  assign s_axil_rresp = 2'b00;

  // Gate the clock one cycle ahead
  assign gate_enable_next = !rst_n || s_axil_awvalid || s_axil_wvalid || s_axil_arvalid || address_held
                            || data_held;

  always_ff @(posedge axil_clk) begin
    gate_enable <= gate_enable_next;
  end

  clock_gate u_clock_gate (
    .clk(axil_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
