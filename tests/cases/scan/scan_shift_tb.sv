// Scan shift through every chain of the stop or row netlist at once
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 8;

  localparam int MAX_CYCLES = 16384;
  localparam int RANDOM_BITS = 512;
  localparam int WALK_BITS = 128;
  localparam int TAIL_BITS = 384;
  localparam int PATTERN_BITS = RANDOM_BITS + WALK_BITS + TAIL_BITS;
  localparam int REPORTED_ERRORS = 5;
  localparam realtime PERIOD = 10ns;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only the test pins are driven. Functional inputs are left open, because
  // SI wins over D in every scan flop while scan_en is high.
  /* verilator lint_off PINMISSING */
`ifdef SCAN_LEVEL_ROW
  mesh_row dut (
    .mesh_clk(1'b0),
    .scan_clk(clk),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .rst_n(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mesh_stop dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif
  /* verilator lint_on PINMISSING */

  int expected_length [CHAINS];
  bit expected_parity [CHAINS];
  logic shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];
  bit [31:0] random_state [CHAINS];
  int cycles;
  bit failed = 1'b0;

  // Chain lengths and parities from the stitch report, one "chain length parity" line each
  task automatic read_expected();
    string path;
    int file;
    int chain;
    int length;
    int parity;
    bit seen [CHAINS];
    if (!$value$plusargs("expect=%s", path)) begin
      $display("FAIL no +expect=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, parity) == 3) begin
      if (chain < 0 || chain >= CHAINS || length < 1 || parity < 0 || parity > 1 || seen[chain]) begin
        $display("FAIL %s: bad or repeated line for chain %0d", path, chain);
        $finish;
      end
      expected_length[chain] = length;
      expected_parity[chain] = parity[0];
      seen[chain] = 1'b1;
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        $display("FAIL %s has no line for chain %0d", path, chain);
        $finish;
      end
    end
  endtask

  // Scan enable protocol
  // The shift constraints bound scan_en to one period and drop its hold
  // check, so it may change only while the clock is stopped, a full period
  // clear of the rising edges on both sides.
  realtime last_edge;
  realtime last_enable_change;
  bit edge_seen = 1'b0;
  bit enable_changed = 1'b0;

  always @(posedge clk) begin
    if (enable_changed && $realtime - last_enable_change < PERIOD) begin
      $display("FAIL scan_en changed %0.1f ns before a rising clock edge", $realtime - last_enable_change);
      failed = 1'b1;
    end
    last_edge = $realtime;
    edge_seen = 1'b1;
  end

  always @(scan_en) begin
    if (edge_seen && $realtime - last_edge < PERIOD) begin
      $display("FAIL scan_en changed %0.1f ns after a rising clock edge", $realtime - last_edge);
      failed = 1'b1;
    end
    last_enable_change = $realtime;
    enable_changed = 1'b1;
  end

  // Each chain gets its own random stream, so a bit that crosses into
  // another chain is caught
  function automatic bit next_random(int chain);
    bit [31:0] x = random_state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[chain] = x;
    return x[0];
  endfunction

  // Random bits, then a lone one in every 16 and a lone zero in every 16,
  // then random bits again
  function automatic bit pattern_bit(int chain, int cycle);
    int walk = cycle - RANDOM_BITS;
    if (walk >= 0 && walk < WALK_BITS / 2) begin
      return walk % 16 == 0;
    end
    if (walk >= WALK_BITS / 2 && walk < WALK_BITS) begin
      return walk % 16 != 0;
    end
    return next_random(chain);
  endfunction

  function automatic string parity_name(bit parity);
    return parity ? "inverted" : "same";
  endfunction

  // The shortest lag at which every later bit out matches the bit in,
  // with a single parity; 0 when none fits
  task automatic measure_length(input int chain, output int length, output bit parity);
    length = 0;
    parity = 1'b0;
    for (int lag = 1; lag <= cycles - RANDOM_BITS; lag++) begin
      bit fits = 1'b1;
      logic guess = shifted_out[chain][lag] ^ shifted_in[chain][0];
      if ($isunknown(guess)) begin
        continue;
      end
      for (int cycle = lag; cycle < cycles; cycle++) begin
        if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - lag] ^ guess)) begin
          fits = 1'b0;
          break;
        end
      end
      if (fits) begin
        length = lag;
        parity = guess;
        return;
      end
    end
  endtask

  task automatic check_chain(int chain);
    int length = expected_length[chain];
    bit parity = expected_parity[chain];
    int errors = 0;
    int measured;
    bit measured_parity;
    string measured_text;
    string measured_parity_text;
    string result;

    // Every bit that left the chain after it filled
    for (int cycle = length; cycle < cycles; cycle++) begin
      logic expected = shifted_in[chain][cycle - length] ^ parity;
      if (shifted_out[chain][cycle] !== expected) begin
        errors++;
        if (errors <= REPORTED_ERRORS) begin
          $display("FAIL chain %0d bit %0d: shifted in %b, scan_out[%0d] gave %b after %0d clocks, expected %b",
                   chain, cycle - length, shifted_in[chain][cycle - length], chain,
                   shifted_out[chain][cycle], length, expected);
        end
      end
    end

    measure_length(chain, measured, measured_parity);
    if (measured == 0) begin
      $display("FAIL chain %0d: no length up to %0d clocks gives what went in", chain, cycles - RANDOM_BITS);
    end else if (measured != length || measured_parity != parity) begin
      $display("FAIL chain %0d: measured length %0d %s, the report has %0d %s",
               chain, measured, parity_name(measured_parity), length, parity_name(parity));
    end

    if (errors == 0 && measured == length && measured_parity == parity) begin
      result = "pass";
    end else begin
      result = "FAIL";
      failed = 1'b1;
    end
    if (measured == 0) begin
      measured_text = "none";
      measured_parity_text = "none";
    end else begin
      measured_text = $sformatf("%0d", measured);
      measured_parity_text = parity_name(measured_parity);
    end
    $display("chain %0d length %0d (measured %s) parity %s (measured %s) bits %0d checked, %0d wrong: %s",
             chain, length, measured_text, parity_name(parity), measured_parity_text,
             cycles - length, errors, result);
  endtask

  initial begin
    int longest;
    read_expected();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * (chain + 1);
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops are longer than this bench holds", longest);
      $finish;
    end

    // Shift with scan_en held high. Each cycle samples scan_out and sets
    // scan_in in the low phase, when the lockup latches are open, so the bit
    // in at cycle t shows at cycle t + length.
    scan_en = 1'b1;
    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = pattern_bit(chain, cycle);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("%0d clocks shifted through %0d chains", cycles, CHAINS);
    if (failed) begin
      $display("SCAN SHIFT SIMULATION FAIL");
    end else begin
      $display("SCAN SHIFT SIMULATION PASS");
    end
    $finish;
  end

  initial begin
    #(PERIOD * (MAX_CYCLES + 100));
    $display("FAIL watchdog: the shift did not finish");
    $display("SCAN SHIFT SIMULATION FAIL");
    $finish;
  end

endmodule
