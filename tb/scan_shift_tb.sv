// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // Leave every other input floating, since no flop takes its D while scan_en is high
`ifdef SCAN_TEST_MODE
  `SCAN_TOP dut (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`else
  `SCAN_TOP dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  int length [PORTS];
  bit inverting [PORTS];
  bit sent [PORTS][$];
  int compared [PORTS];
  int wrong [PORTS];

  initial begin
    string path;
    string line;
    string word;
    int file;
    int chain;
    int count;
    int longest;
    int cycles;
    int passed;

    // Read the chain lengths and inversions from the chain report
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=REPORT given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    foreach (length[index]) begin
      length[index] = -1;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %s", chain, count, word) == 3 && (word == "yes" || word == "no")) begin
        if (chain < 0 || chain >= PORTS) begin
          $fatal(1, "chain %0d of the report is beyond the %0d scan ports", chain, PORTS);
        end
        length[chain] = count;
        inverting[chain] = word == "yes";
      end
    end
    $fclose(file);
    longest = 0;
    foreach (length[index]) begin
      if (length[index] < 1) begin
        $fatal(1, "the report gives no length for chain %0d", index);
      end
      longest = length[index] > longest ? length[index] : longest;
    end
    cycles = 2 * longest + MARGIN;
    $display("shifting %0d cycles through %0d chains, the longest %0d flops", cycles, PORTS, longest);

    // Shift random bits in, and compare each bit that comes out with the one sent a chain length
    // earlier, inverted where the chain inverts
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (sent[index]) begin
        sent[index].push_back(1'($urandom));
        scan_in[index] = sent[index][cycle];
      end
      #2.5 clk = 1'b1;
      #2.5 clk = 1'b0;
      foreach (sent[index]) begin
        if (cycle + 1 >= length[index]) begin
          compared[index]++;
          if (scan_out[index] !== (sent[index][cycle + 1 - length[index]] ^ inverting[index])) begin
            if (wrong[index] < 3) begin
              $display("chain %0d: cycle %0d gave %b, expected %b", index, cycle, scan_out[index],
                sent[index][cycle + 1 - length[index]] ^ inverting[index]);
            end
            wrong[index]++;
          end
        end
      end
    end

    // Report each chain
    passed = 0;
    foreach (length[index]) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", index, length[index], compared[index],
        wrong[index]);
      passed += wrong[index] == 0;
    end
    $display("shift: %0d passed, %0d failed", passed, PORTS - passed);
    if (passed != PORTS) begin
      $error("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
