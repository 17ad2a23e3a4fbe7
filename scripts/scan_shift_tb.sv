// Scan shift through every chain of the final netlist at 100 MHz

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 10.0;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clock ports take the one shift clock, as the tester drives them.
  acamar_cse dut (
    .core_clk(shift_clk),
    .fab_clk(shift_clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain list: length times two plus inversion parity, one line a chain
  logic [31:0] chain_words [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;

  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial begin
    forever #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;
  end

  function automatic bit fits(int chain, int delay, bit invert, int count);
    for (int cycle = delay; cycle < count; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string chain_file;
    int unsigned state;
    int failures;
    int checked;
    bit found;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL scan_shift: no +chains=FILE given");
      $error("scan shift failed");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) chain_words[chain] = 'x;
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain] < 2) begin
        $display("FAIL scan_shift: no length for chain %0d in %s", chain, chain_file);
        $error("scan shift failed");
        $finish;
      end
      length[chain] = chain_words[chain] >> 1;
      inverted[chain] = chain_words[chain][0];
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest > MAX_LENGTH) begin
      $display("FAIL scan_shift: a chain of %0d flops is longer than the bench allows", longest);
      $error("scan shift failed");
      $finish;
    end

    // Twice the longest chain, so that every chain holds and then delivers
    // a whole pattern of its own length.
    cycles = 2 * longest + 32;
    sent = new[cycles];
    seen = new[cycles];

    // Inputs change on the falling edge, outputs are read just before it.
    state = 32'h2545_f491;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[cycle][chain] = state[7];
      end
      scan_in = sent[cycle];
    end

    // A bit sent in cycle c leaves a chain of length L before cycle c + L.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked = cycles - length[chain];
      if (fits(chain, length[chain], inverted[chain], cycles)) begin
        $display("scan: chain %0d, %0d flops, %0sinverted, %0d bits out as sent", chain, length[chain],
                 inverted[chain] ? "" : "not ", checked);
      end else begin
        failures++;
        found = 1'b0;
        for (int delay = 1; delay <= longest + 16 && !found; delay++) begin
          for (int invert = 0; invert < 2 && !found; invert++) begin
            if (fits(chain, delay, invert[0], cycles)) begin
              $display("scan: chain %0d listed with %0d flops, %0sinverted, shifts as %0d flops, %0sinverted",
                       chain, length[chain], inverted[chain] ? "" : "not ", delay, invert ? "" : "not ");
              found = 1'b1;
            end
          end
        end
        if (!found) begin
          $display("scan: chain %0d listed with %0d flops, its output fits no length up to %0d", chain,
                   length[chain], longest + 16);
        end
      end
    end

    if (failures == 0) begin
      $display("PASS scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
