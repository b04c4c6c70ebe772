// Scan shift through every chain of a level's netlist
module scan_shift;

  localparam int CHAINS = `CHAINS;
  localparam int FLUSH = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are left open, since with scan_en high no flop loads them. The ring chain's clock runs with the
  // core clock.
  `DESIGN u_design (
    .clk       (clk),
    .rst_n     (1'b1),
`ifdef RING_CLOCK
    .ring_clk  (clk),
    .ring_rst_n(1'b1),
`endif
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Pattern bit of a chain in a cycle, from a multiplicative hash, so every chain gets its own irregular sequence
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (cycle + 1) * 32'h9E37_79B9 ^ (chain + 1) * 32'h85EB_CA6B;
    return ^mixed[23:8];
  endfunction

  int lengths [CHAINS];
  logic inverted [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    string path;
    string word;
    int file;
    int chain;
    int length;
    int parity;
    int cycles;
    int failures;

    // Chain lengths from the netlist
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      lengths[i] = -1;
      wrong[i] = 0;
      first_wrong[i] = -1;
    end
    while ($fscanf(file, "%s %d %d %d", word, chain, length, parity) == 4) begin
      if (word != "chain" || chain < 0 || chain >= CHAINS || length < 1) begin
        $fatal(1, "scan shift: bad line '%s %0d %0d %0d' in %s", word, chain, length, parity, path);
      end
      lengths[chain] = length;
      inverted[chain] = parity[0];
    end
    if (!$feof(file)) begin
      $fatal(1, "scan shift: %s has a line that cannot be read", path);
    end
    $fclose(file);
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (lengths[i] < 0) begin
        $fatal(1, "scan shift: %s gives no length for chain %0d", path, i);
      end
      cycles = (2 * lengths[i] + FLUSH > cycles) ? 2 * lengths[i] + FLUSH : cycles;
    end

    // Shift: a bit applied before edge t leaves the chain before edge t + length
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= lengths[i] && t < 2 * lengths[i] + FLUSH) begin
          if (scan_out[i] !== (pattern(i, t - lengths[i]) ^ inverted[i])) begin
            if (wrong[i] == 0) begin
              first_wrong[i] = t;
            end
            wrong[i]++;
          end
        end
        scan_in[i] = pattern(i, t);
      end
      #25ns;
      clk = 1'b1;
      #25ns;
      clk = 1'b0;
    end

    // Result per chain
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (wrong[i] != 0) begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d", i, lengths[i], wrong[i],
                 lengths[i] + FLUSH, first_wrong[i]);
        failures++;
      end else begin
        $display("PASS chain %0d: %0d flops, %0d bits", i, lengths[i], lengths[i] + FLUSH);
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
