`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = 4;
  localparam real PERIOD = 50.0;   // shift clock

  // PINS
  logic        clk = 0;
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        test_mode = 1;
  logic        scan_en = 1;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [4:0]  out_port;
  logic        out_eos;
  logic        ring_out;

  // Data inputs stay unknown, so that a shift path through function logic
  // shows up as X at scan_out.
  tcm_decoder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (1'bx),
    .in_ready     (in_ready),
    .in_data      (60'bx),
    .in_port      (5'bx),
    .in_sos       (1'bx),
    .in_eos       (1'bx),
    .out_valid    (out_valid),
    .out_ready    (1'bx),
    .out_data     (out_data),
    .out_port     (out_port),
    .out_eos      (out_eos),
    .ring_clk     (1'b0),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (1'bx),
    .ring_shift   (1'bx),
    .ring_capture (1'bx),
    .ring_update  (1'bx),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CHAIN REPORT
  int lengths[CHAINS];
  int listed[CHAINS];

  function automatic int read_report(string path);
    int    file, status, chain, count, in_index, out_index, errors;
    real   x, y;
    string line, name;

    errors = 0;
    chain = -1;
    foreach (lengths[i]) begin
      lengths[i] = -1;
      listed[i] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: chain report %s can't be read", path);
      return 1;
    end
    while ($fgets(line, file)) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line == "") begin
        continue;
      end
      if (line.substr(0, 5) == "chain ") begin
        status = $sscanf(line, "chain %d: scan_in[%d] -> %d flops -> scan_out[%d]",
                         chain, in_index, count, out_index);
        if (status != 4 || chain < 0 || chain >= CHAINS || in_index != chain ||
            out_index != chain || count < 1 || lengths[chain] != -1) begin
          $display("FAIL: chain report line not understood: %s", line);
          errors++;
          chain = -1;
          continue;
        end
        lengths[chain] = count;
      end else if ($sscanf(line, "%s %f %f", name, x, y) == 3 && chain >= 0) begin
        listed[chain]++;
      end else begin
        $display("FAIL: chain report line not understood: %s", line);
        errors++;
      end
    end
    $fclose(file);

    foreach (lengths[i]) begin
      if (lengths[i] < 0) begin
        $display("FAIL: chain report has no chain %0d", i);
        errors++;
      end else if (listed[i] != lengths[i]) begin
        $display("FAIL: chain report gives chain %0d %0d flops but lists %0d", i, lengths[i], listed[i]);
        errors++;
      end
    end
    return errors;
  endfunction

  // SHIFT
  // With L the longest chain, every chain takes zeros, a single one at cycle
  // L, zeros up to cycle 3L and then a random stream. Once a chain's own
  // length has passed, its output must equal its input of exactly that many
  // cycles before. The walking one gives the length that a chain really has,
  // up to 2L. Inputs change and outputs are sampled while clk is low.
  task automatic cycle();
    #(PERIOD / 2) clk = 1;
    #(PERIOD / 2) clk = 0;
  endtask

  initial begin
    string  report;
    int     flops, seed, longest, total, failures, listed_flops;
    bit     stream[CHAINS][];
    int     compared[CHAINS];
    int     mismatches[CHAINS];
    int     unknowns[CHAINS];
    int     seen_one[CHAINS];
    logic   sampled;

    if (!$value$plusargs("chains=%s", report)) begin
      $fatal(1, "FAIL: no chain report given (+chains=FILE)");
    end
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "FAIL: no flop count of the netlist given (+flops=N)");
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    if (read_report(report) != 0) begin
      $fatal(1, "FAIL: chain report %s is incomplete", report);
    end
    listed_flops = 0;
    foreach (lengths[i]) begin
      listed_flops += lengths[i];
    end
    if (listed_flops != flops) begin
      $fatal(1, "FAIL: the chains hold %0d flops and the netlist has %0d", listed_flops, flops);
    end

    longest = 0;
    foreach (lengths[i]) begin
      longest = lengths[i] > longest ? lengths[i] : longest;
    end
    total = 5 * longest + 1;
    foreach (stream[i]) begin
      stream[i] = new[total];
      for (int t = 0; t < total; t++) begin
        stream[i][t] = t > 3 * longest ? 1'($urandom) : t == longest;
      end
      compared[i] = 0;
      mismatches[i] = 0;
      unknowns[i] = 0;
      seen_one[i] = -1;
    end

    // Both synchronizers are bypassed in test mode, so the resets act at once.
    repeat (4) cycle();
    rst_n = 1;
    ring_rst_n = 1;
    repeat (2) cycle();

    for (int t = 0; t < total; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (t < lengths[i]) begin
          continue;
        end
        sampled = scan_out[i];
        compared[i]++;
        if ($isunknown(sampled)) begin
          unknowns[i]++;
        end
        if (sampled !== stream[i][t - lengths[i]]) begin
          if (mismatches[i] < 5) begin
            $display("chain %0d: cycle %0d gave %b, expected %b", i, t, sampled, stream[i][t - lengths[i]]);
          end
          mismatches[i]++;
        end
        if (sampled === 1'b1 && seen_one[i] < 0 && t >= longest && t <= 3 * longest) begin
          seen_one[i] = t - longest;
        end
      end
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = stream[i][t];
      end
      cycle();
    end

    // RESULTS
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && unknowns[i] == 0 && compared[i] > 2 * lengths[i]) begin
        $display("chain %0d PASS: %0d flops, walking one out after %0d cycles, %0d bits compared",
                 i, lengths[i], seen_one[i], compared[i]);
      end else begin
        failures++;
        $display("chain %0d FAIL: %0d flops, walking one %s, %0d of %0d bits wrong, %0d unknown",
                 i, lengths[i], seen_one[i] < 0 ? "never out" : $sformatf("out after %0d cycles", seen_one[i]),
                 mismatches[i], compared[i], unknowns[i]);
      end
    end
    if (failures > 0) begin
      $error("scan shift FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("scan shift PASS: %0d chains, %0d flops, seed %0d", CHAINS, flops, seed);
    end
    $finish;
  end

endmodule
