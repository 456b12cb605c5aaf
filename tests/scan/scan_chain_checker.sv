// =============================================================================
// scan_chain_checker.sv      Shifts a pattern through scan chains and checks it
// =============================================================================

module scan_chain_checker #(
  parameter int    CHAINS  = 8,
  parameter string NAME    = "",
  parameter int    PATTERN = 96,
  parameter int    SEED    = 1
) (
  input  logic              clock,
  output logic [CHAINS-1:0] chain_in,
  input  logic [CHAINS-1:0] chain_out,
  output logic              done,
  output int                errors
);

  int   expected_length [CHAINS];
  bit   expected_invert [CHAINS];
  int   measured_length [CHAINS];
  int   mismatches      [CHAINS];
  int   first_mismatch  [CHAINS];
  int   cycles;
  bit   pattern [];

  function automatic string label(int chain);
    return NAME == "" ? $sformatf("%0d", chain) : NAME;
  endfunction

  function automatic bit pattern_bit(int edge_count, int chain);
    return pattern[edge_count * CHAINS + chain];
  endfunction

  initial begin
    int          value;
    int unsigned state;
    logic        sample;
    bit          wanted;

    errors   = 0;
    done     = 1'b0;
    cycles   = 0;
    chain_in = 'x;

    // Expected lengths and polarity, from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_length_%s=%%d", label(chain)), expected_length[chain]) ||
          !$value$plusargs($sformatf("scan_invert_%s=%%d", label(chain)), value)) begin
        $error("chain %s: no expected length or polarity given", label(chain));
        errors++;
        expected_length[chain] = 0;
        value = 0;
      end
      expected_invert[chain] = value[0];
      measured_length[chain] = -1;
      mismatches[chain]      = 0;
      first_mismatch[chain]  = -1;
      if (expected_length[chain] > cycles)
        cycles = expected_length[chain];
    end
    cycles += PATTERN + 8;

    // Pattern bits by edge, random for PATTERN edges and then zero. Each
    // chain gets bits of its own, so chains that swap outputs differ.
    pattern = new[(cycles + 2) * CHAINS];
    state   = 32'(SEED) * 32'h9E3779B9 + 32'h1234567;
    for (int edge_count = 1; edge_count <= cycles + 1; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[edge_count * CHAINS + chain] = edge_count <= PATTERN ? state[7] : 1'b0;
      end
    end

    // Shift
    // The input changes on the falling edge and the output is read there
    // too, half a period after the edge that moved it. A chain's output stays
    // unknown until the first pattern bit has passed every flop, so the edge
    // of the first known value gives the chain's length.
    for (int chain = 0; chain < CHAINS; chain++)
      chain_in[chain] = pattern_bit(1, chain);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample = chain_out[chain];
        if (measured_length[chain] < 0 && !$isunknown(sample))
          measured_length[chain] = edge_count;
        if (expected_length[chain] > 0 && edge_count >= expected_length[chain]) begin
          wanted = pattern_bit(edge_count - expected_length[chain] + 1, chain) ^ expected_invert[chain];
          if (sample !== wanted) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = edge_count;
            mismatches[chain]++;
          end
        end
        chain_in[chain] = pattern_bit(edge_count + 1, chain);
      end
    end

    // Verdict by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] < 0) begin
        $error("chain %s: broken, output unknown after %0d edges (expected length %0d)",
               label(chain), cycles, expected_length[chain]);
        errors++;
      end else if (measured_length[chain] != expected_length[chain]) begin
        $error("chain %s: %0d flops shifted, %0d in the netlist", label(chain),
               measured_length[chain], expected_length[chain]);
        errors++;
      end else if (mismatches[chain] > 0) begin
        $error("chain %s: %0d wrong bits, the first at edge %0d", label(chain),
               mismatches[chain], first_mismatch[chain]);
        errors++;
      end else begin
        $display("chain %s  length %0d  inverted %0d  bits checked %0d  ok", label(chain),
                 measured_length[chain], expected_invert[chain], cycles - expected_length[chain] + 1);
      end
    end
    done = 1'b1;
  end

endmodule
