// Reference model self-check
`timescale 1ns/1ps

module hje_model_check;
  import hje_model_pkg::*;

  localparam int BUILD_ROWS = 16384;

  bit [31:0] build_keys [$];
  bit [31:0] build_rows [$];
  bit [31:0] probe_keys [$];
  bit [31:0] probe_rows [$];
  int failures;
  hje_random random;

  // Pack up to eight tuples into one beat
  function automatic void send(hje_model model, bit [31:0] keys [$], bit [31:0] rows [$]);
    bit [511:0] data;
    bit [63:0] keep;
    int lane;

    lane = 0;
    data = '0;
    keep = '0;
    for (int i = 0; i < keys.size(); i++) begin
      data[64 * lane +: 32] = keys[i];
      data[64 * lane + 32 +: 32] = rows[i];
      keep[8 * lane +: 8] = 8'hFF;
      lane++;
      if (lane == 8 || i == keys.size() - 1) begin
        model.beat(data, keep, i == keys.size() - 1);
        lane = 0;
        data = '0;
        keep = '0;
      end
    end
  endfunction

  // Join the relations directly, as the expected result set
  function automatic hje_result_set direct_join();
    hje_result_set expected;
    bit [31:0] rows_of_key [bit [31:0]][$];
    bit [31:0] found_rows [$];

    expected = new();
    foreach (build_keys[i]) begin
      rows_of_key[build_keys[i]].push_back(build_rows[i]);
    end
    foreach (probe_keys[i]) begin
      if (rows_of_key.exists(probe_keys[i])) begin
        found_rows = rows_of_key[probe_keys[i]];
        foreach (found_rows[j]) begin
          expected.add({probe_rows[i], found_rows[j]});
        end
      end
    end
    return expected;
  endfunction

  // Run one job and return its result set
  function automatic hje_result_set run_job(hje_model model, bit [31:0] salt);
    void'(model.command(COMMAND_START, salt));
    send(model, build_keys, build_rows);
    send(model, build_keys, build_rows);
    send(model, probe_keys, probe_rows);
    model.results_ended();
    return model.streams[0];
  endfunction

  function automatic int unsigned empty_set_slots(hje_model model);
    int unsigned empty;
    empty = 0;
    for (int b = 0; b < SUB_BANK_COUNT; b++) begin
      for (int r = 0; r < model.held[b]; r++) begin
        if (model.dense_row[b][r] == EMPTY_ROW) begin
          empty++;
        end
      end
    end
    return empty;
  endfunction

  // Run one case with the fixes in and with each taken out
  task automatic run_case(string name, bit [31:0] salt, bit lose_without_r1, bit lose_without_r2);
    hje_result_set expected;
    hje_result_set found;
    hje_model model;
    int unsigned missing;
    bit [63:0] absent [$];
    bit [63:0] surplus [$];

    expected = direct_join();
    $display("%s: %0d build tuples, %0d probes, %0d expected results", name, build_keys.size(),
             probe_keys.size(), expected.total);

    for (int variant = 0; variant < 3; variant++) begin
      model = new();
      model.without_spill_flags = variant == 1;
      model.without_rank_forwarding = variant == 2;
      found = run_job(model, salt);
      missing = expected.differences(found, absent, surplus);
      $display("%s %s fullest sub-bank %0d, spilled %0d, empty ranks %0d, results %0d, differences %0d", name,
               variant == 0 ? "fixed:                  " : variant == 1 ? "without spill flags:    " : "without rank forwarding:",
               model.fullest_sub_bank(), model.spilled, empty_set_slots(model), found.total, missing);
      if (variant == 0 && missing != 0) begin
        $display("%s: the fixed model differs from the direct join", name);
        failures++;
      end
      if (variant == 1 && lose_without_r1 && (missing == 0 || found.total >= expected.total)) begin
        $display("%s: no result lost without spill flags", name);
        failures++;
      end
      if (variant == 2 && lose_without_r2 && (missing == 0 || found.total >= expected.total)) begin
        $display("%s: no result lost without rank forwarding", name);
        failures++;
      end
    end
  endtask

  initial begin
    hje_model scratch;
    bit [31:0] salt;
    bit [31:0] key;
    bit seen [bit [31:0]];
    int unsigned per_sub_bank [SUB_BANK_COUNT];
    int unsigned fullest;
    int home;

    failures = 0;
    random = new(11);

    // Draw 16,384 distinct uniform keys
    while (build_keys.size() < BUILD_ROWS) begin
      key = random.next();
      if (!seen.exists(key)) begin
        seen[key] = 1;
        build_keys.push_back(key);
        build_rows.push_back(build_keys.size() - 1);
      end
    end
    probe_keys = build_keys;
    foreach (probe_keys[i]) begin
      probe_rows.push_back(32'h8000_0000 + i);
    end

    // Find a salt that pushes a sub-bank past its capacity
    scratch = new();
    salt = 32'h9E37_79B1;
    do begin
      scratch.salt = salt;
      per_sub_bank = '{default: 0};
      foreach (build_keys[i]) begin
        per_sub_bank[scratch.sub_bank_of(build_keys[i])]++;
      end
      fullest = 0;
      foreach (per_sub_bank[b]) begin
        if (per_sub_bank[b] > fullest) begin
          fullest = per_sub_bank[b];
        end
      end
      if (fullest <= SUB_BANK_CAPACITY) begin
        salt += 32'h0001_0002;
      end
    end while (fullest <= SUB_BANK_CAPACITY);
    $display("R1 case: salt %08h puts %0d keys in the fullest sub-bank", salt, fullest);
    run_case("R1", salt, 1, 0);

    // Build duplicate pairs and same-home pairs, each pair adjacent in the stream
    build_keys.delete();
    build_rows.delete();
    probe_keys.delete();
    probe_rows.delete();
    salt = 32'h9E37_79B1;
    for (int group = 0; group < 512; group++) begin
      home = 16 * (group / SUB_BANK_COUNT) + (group / SUB_BANK_COUNT) % 8;
      key = hje_model::key_for(group % SUB_BANK_COUNT, home, 16'(group + 1), salt);
      build_keys.push_back(key);
      build_rows.push_back(32'h0100_0000 + 2 * group);
      probe_keys.push_back(key);
      probe_rows.push_back(32'h8100_0000 + 2 * group);
      if (group % 2 == 1) begin
        key = hje_model::key_for(group % SUB_BANK_COUNT, home, 16'(group + 32769), salt);
        probe_keys.push_back(key);
        probe_rows.push_back(32'h8100_0001 + 2 * group);
      end
      build_keys.push_back(key);
      build_rows.push_back(32'h0100_0001 + 2 * group);
    end
    $display("R2 case: 256 duplicate pairs and 256 pairs of keys with one home slot");
    run_case("R2", salt, 0, 1);

    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL");
    end
    $finish;
  end

endmodule
