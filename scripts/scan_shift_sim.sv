// Scan shift bench

`timescale 1ns/10ps

module scan_shift_sim;

  localparam int CHAINS = 8;

  // Bits checked at each chain's output, after the chain has filled
  localparam int CHECKED_BITS = 128;

  localparam int MAX_CYCLES = 32768;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Every other input is left open, because shifting must not depend on it
  `DESIGN u_design (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock, 4 ns
  initial begin
    clk = 1'b0;
    forever begin
      #2 clk = 1'b1;
      #2 clk = 1'b0;
    end
  end

  int length [CHAINS];
  int inversions [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;
  int failures;

  // Cycles after which a chain shows its input, -1 if it never does, and the
  // polarity that it shows it in
  task automatic find_emergence(input int chain, output int delay, output logic inverted);
    bit matched;
    delay = -1;
    inverted = 1'b0;
    for (int candidate = 1; candidate + CHECKED_BITS <= cycles && delay < 0; candidate++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        matched = 1'b1;
        for (int bit_index = 0; bit_index < CHECKED_BITS && matched; bit_index++) begin
          if (observed[chain][candidate + bit_index] !== (pattern[chain][bit_index] ^ 1'(polarity))) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          delay = candidate;
          inverted = 1'(polarity);
        end
      end
    end
  endtask

  initial begin
    string report_file;
    string line;
    int handle;
    int chain;
    int flops;
    int inverting;
    int latches;
    int longest;
    int delay;
    logic inverted;
    string seen_polarity;
    string expected_polarity;

    // Expected lengths and inversions from the stitch report
    if (!$value$plusargs("report=%s", report_file)) begin
      $display("FAIL no +report= given");
      $finish;
    end
    handle = $fopen(report_file, "r");
    if (handle == 0) begin
      $display("FAIL cannot read %s", report_file);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d flops %d inversions %d latches %d", chain, flops, inverting, latches) == 4) begin
        length[chain] = flops;
        inversions[chain] = inverting;
      end
    end
    $fclose(handle);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 1) begin
        $display("FAIL chain %0d is not in %s", index, report_file);
        $finish;
      end
      longest = length[index] > longest ? length[index] : longest;
    end
    cycles = longest + 2 * CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops are longer than this bench takes", longest);
      $finish;
    end
    $display("Scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // A random word for each chain, then zeros. After the word the flops
    // hold still, which keeps the logic that they drive quiet and the run short.
    for (int index = 0; index < CHAINS; index++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[index][cycle] = cycle < CHECKED_BITS ? 1'($urandom) : 1'b0;
      end
    end

    // Shift: drive each bit in the low phase, and read the outputs late in
    // the low phase, after the lockup latches have passed the last flops' bits
    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #1;
      for (int index = 0; index < CHAINS; index++) begin
        observed[index][cycle] = scan_out[index];
        scan_in[index] = pattern[index][cycle];
      end
      if (cycle > 0 && cycle % 1000 == 0) begin
        $display("Scan shift: cycle %0d", cycle);
      end
    end

    // The pattern must come out after exactly the chain length, inverted once
    // for each flop
    failures = 0;
    for (int index = 0; index < CHAINS; index++) begin
      find_emergence(index, delay, inverted);
      seen_polarity = inverted ? "inverted" : "not inverted";
      expected_polarity = inversions[index] % 2 ? "inverted" : "not inverted";
      if (delay == length[index] && seen_polarity == expected_polarity) begin
        $display("PASS chain %0d: pattern out after %0d cycles, %s, as stitched", index, delay, seen_polarity);
      end else if (delay < 0) begin
        $display("FAIL chain %0d: pattern never out, expected after %0d cycles", index, length[index]);
        failures++;
      end else begin
        $display("FAIL chain %0d: pattern out after %0d cycles %s, expected %0d cycles %s", index, delay,
                 seen_polarity, length[index], expected_polarity);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("Scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $display("Scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
