// ============================================================================
// scan_flush.sv : scan chain flush driver and checker
// ============================================================================

module scan_flush #(
  parameter int CHAINS     = 2,
  parameter int TOP_CHAINS = 0
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic [CHAINS-1:0] misrouted
);

  // ==========================================================================
  // Patterns
  // ==========================================================================

  localparam int PATTERNS   = 6;
  localparam int GAP        = 8;
  localparam int MAX_LENGTH = 64;
  localparam int STREAM     = GAP + PATTERNS * (MAX_LENGTH + GAP);

  localparam int ZEROS        = 0;
  localparam int ONES         = 1;
  localparam int WALKING_ONE  = 2;
  localparam int WALKING_ZERO = 3;
  localparam int ALTERNATING  = 4;
  localparam int RANDOM       = 5;

  int pattern_length [PATTERNS] = '{32, 32, 48, 48, 32, 64};
  int pattern_start  [PATTERNS];
  logic [MAX_LENGTH-1:0] pattern_bits [CHAINS][PATTERNS];

  // Every pattern is framed by X on scan_in, so that each one's delay is
  // measured on its own and a lost or extra bit shows as a wrong length.
  logic stream_bit [CHAINS][STREAM];
  int   stream_end;

  function automatic string pattern_name(int pattern);
    case (pattern)
      ZEROS:        return "zeros";
      ONES:         return "ones";
      WALKING_ONE:  return "walking one";
      WALKING_ZERO: return "walking zero";
      ALTERNATING:  return "alternating";
      default:      return "random";
    endcase
  endfunction

  function automatic string chain_name(int chain);
    if (TOP_CHAINS == 0)
      return $sformatf("chain %0d", chain);
    if (chain < TOP_CHAINS - 1)
      return $sformatf("top core_clk chain %0d", chain);
    if (chain == TOP_CHAINS - 1)
      return "top axi_clk chain";
    return $sformatf("quadrant %0d chain %0d", (chain - TOP_CHAINS) / 2, (chain - TOP_CHAINS) % 2);
  endfunction

  // Each chain gets its own marker position and random bits, so that two
  // swapped chains do not pass.
  task automatic build_patterns();
    logic [31:0] lfsr;
    int          position;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_bits[chain][ZEROS]        = '0;
      pattern_bits[chain][ONES]         = '1;
      pattern_bits[chain][WALKING_ONE]  = '0;
      pattern_bits[chain][WALKING_ZERO] = '1;
      pattern_bits[chain][WALKING_ONE][4 + (chain * 3) % 40]  = 1'b1;
      pattern_bits[chain][WALKING_ZERO][4 + (chain * 5) % 40] = 1'b0;
      for (int index = 0; index < MAX_LENGTH; index++)
        pattern_bits[chain][ALTERNATING][index] = index[0];
      lfsr = 32'hace1_0001 + 32'(chain) * 32'h9e37_79b9;
      for (int index = 0; index < MAX_LENGTH; index++) begin
        pattern_bits[chain][RANDOM][index] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end
    end

    position = GAP;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      pattern_start[pattern] = position;
      position += pattern_length[pattern] + GAP;
    end
    stream_end = position;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < STREAM; index++)
        stream_bit[chain][index] = 1'bx;
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        for (int index = 0; index < pattern_length[pattern]; index++)
          stream_bit[chain][pattern_start[pattern] + index] = pattern_bits[chain][pattern][index];
    end
  endtask

  // ==========================================================================
  // Output windows
  // ==========================================================================

  int  window_count    [CHAINS];
  bit  in_window       [CHAINS];
  int  window_position [CHAINS];
  int  delay           [CHAINS][PATTERNS];
  int  errors;
  int  chain_errors    [CHAINS];

  task automatic report(int chain, string message);
    if (chain_errors[chain] < 5)
      $display("scan_flush: ERROR %s: %s", chain_name(chain), message);
    chain_errors[chain]++;
    errors++;
  endtask

  task automatic close_window(int chain, int cycle);
    int pattern;

    pattern = window_count[chain];
    if (window_position[chain] != pattern_length[pattern])
      report(chain, $sformatf("%s pattern came out with %0d of %0d bits, ending at cycle %0d",
                              pattern_name(pattern), window_position[chain], pattern_length[pattern], cycle));
    in_window[chain] = 0;
    window_count[chain]++;
  endtask

  task automatic observe(int chain, int cycle, logic value);
    int pattern;
    bit known;

    known   = (value === 1'b0) || (value === 1'b1);
    pattern = window_count[chain];

    if (!in_window[chain] && known) begin
      if (pattern >= PATTERNS) begin
        report(chain, $sformatf("output %b at cycle %0d after the last pattern", value, cycle));
        return;
      end
      delay[chain][pattern]  = cycle - pattern_start[pattern];
      in_window[chain]       = 1;
      window_position[chain] = 0;
    end else if (in_window[chain] && !known) begin
      close_window(chain, cycle);
      return;
    end

    if (in_window[chain]) begin
      if (window_position[chain] >= pattern_length[pattern]) begin
        close_window(chain, cycle);
        report(chain, $sformatf("output stays known past the end of the %s pattern", pattern_name(pattern)));
        return;
      end
      if (value !== pattern_bits[chain][pattern][window_position[chain]])
        report(chain, $sformatf("%s pattern bit %0d is %b, expected %b (cycle %0d)",
                                pattern_name(pattern), window_position[chain], value,
                                pattern_bits[chain][pattern][window_position[chain]], cycle));
      window_position[chain]++;
    end
  endtask

  // ==========================================================================
  // Flush
  // ==========================================================================

  int    bound;
  int    expected_flops;
  string level;
  string netlist;
  string summary;

  initial begin
    int  cycle;
    int  total;
    int  file;
    bit  complete;
    logic [CHAINS-1:0] sample;

    if (!$value$plusargs("bound=%d", bound))
      bound = 20000;
    if (!$value$plusargs("flops=%d", expected_flops))
      $fatal(1, "scan_flush: +flops=<count of flip-flops> is missing");
    if (!$value$plusargs("level=%s", level))
      level = "unknown";
    if (!$value$plusargs("netlist=%s", netlist))
      netlist = "unknown";
    if (!$value$plusargs("summary=%s", summary))
      $fatal(1, "scan_flush: +summary=<file> is missing");

    build_patterns();
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      window_count[chain] = 0;
      in_window[chain]    = 0;
      chain_errors[chain] = 0;
      for (int pattern = 0; pattern < PATTERNS; pattern++)
        delay[chain][pattern] = -1;
    end
    scan_in = 'x;

    // drive at the falling edge, sample just before the rising edge
    cycle = 0;
    complete = 0;
    while (!complete && cycle < stream_end + bound) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < STREAM) ? stream_bit[chain][cycle] : 1'bx;
      @(posedge clk);
      sample = scan_out;
      complete = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observe(chain, cycle, sample[chain]);
        if (window_count[chain] < PATTERNS)
          complete = 0;
      end
      cycle++;
    end

    // lengths
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (window_count[chain] < PATTERNS) begin
        report(chain, $sformatf("%0d of %0d patterns came out within %0d cycles",
                                window_count[chain], PATTERNS, bound));
        continue;
      end
      for (int pattern = 1; pattern < PATTERNS; pattern++)
        if (delay[chain][pattern] != delay[chain][0])
          report(chain, $sformatf("%s pattern took %0d cycles, zeros took %0d",
                                  pattern_name(pattern), delay[chain][pattern], delay[chain][0]));
      if (delay[chain][0] <= 0)
        report(chain, $sformatf("length %0d", delay[chain][0]));
      if (misrouted[chain])
        report(chain, "does not run through the ports of its own partition instance");
      total += delay[chain][0];
      $display("scan_flush: %-24s scan_in[%0d] -> scan_out[%0d] length %0d", chain_name(chain), chain, chain, delay[chain][0]);
    end

    if (errors == 0 && total != expected_flops) begin
      $display("scan_flush: ERROR chains hold %0d flip-flops, the netlist has %0d", total, expected_flops);
      errors++;
    end

    file = $fopen(summary, "w");
    if (file == 0)
      $fatal(1, "scan_flush: cannot write %s", summary);
    $fdisplay(file, "level        %s", level);
    $fdisplay(file, "netlist      %s", netlist);
    $fdisplay(file, "flip-flops   %0d", expected_flops);
    $fdisplay(file, "in chains    %0d", total);
    $fdisplay(file, "cycles       %0d", cycle);
    $fdisplay(file, "");
    $fdisplay(file, "chain  name                      length");
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_errors[chain])
        $fdisplay(file, "%5d  %-24s  %6d  FAIL", chain, chain_name(chain), delay[chain][0]);
      else
        $fdisplay(file, "%5d  %-24s  %6d", chain, chain_name(chain), delay[chain][0]);
    $fdisplay(file, "");
    $fdisplay(file, "result       %s", errors ? "FAIL" : "PASS");
    $fclose(file);

    if (errors)
      $display("SCAN FLUSH FAIL %s: %0d errors", level, errors);
    else
      $display("SCAN FLUSH PASS %s: %0d chains, %0d flip-flops, %0d cycles", level, CHAINS, total, cycle);
    $finish;
  end

endmodule
