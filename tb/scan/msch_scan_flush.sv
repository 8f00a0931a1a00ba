`timescale 1ns/1ps

// Every bit at a scan output is compared with the chain's expected length and polarity, given as +lengthN and
// +invertN for chain N.
module msch_scan_flush #(
  parameter int CHAINS = 4,
  parameter int FIRST = 0,
  parameter int PATTERN = 256,
  parameter int MARGIN = 16
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors
);

  int   length [CHAINS];
  bit   invert [CHAINS];
  int   measured [CHAINS];
  int   wrong [CHAINS];
  bit   pattern [CHAINS][PATTERN];
  int   longest;
  int   value;
  logic expected;

  initial begin
    scan_in = '0;
    done = 1'b0;
    errors = 0;
    longest = 0;

    // expected chains
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", FIRST + chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", FIRST + chain), value))
        $fatal(1, "scan flush: no expected length or polarity for chain %0d", FIRST + chain);
      invert[chain] = value[0];
      measured[chain] = -1;
      wrong[chain] = 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN; bit_index++)
        pattern[chain][bit_index] = $urandom() % 2;
    end

    // fill
    repeat (longest + MARGIN) @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== invert[chain]) begin
        $error("scan flush: chain %0d shows %b after a fill of zeros, expected %b",
               FIRST + chain, scan_out[chain], invert[chain]);
        wrong[chain]++;
      end
    end

    // pattern, sampled before each edge and driven for it
    for (int cycle = 0; cycle < PATTERN + longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && scan_out[chain] !== invert[chain])
          measured[chain] = cycle;
        if (cycle < length[chain])
          expected = invert[chain];
        else if (cycle - length[chain] < PATTERN)
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
        else
          expected = invert[chain];
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] < 4)
            $error("scan flush: chain %0d shows %b before shift %0d, expected %b",
                   FIRST + chain, scan_out[chain], cycle, expected);
          wrong[chain]++;
        end
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] != length[chain]) begin
        $error("scan flush: chain %0d measures %0d flops, expected %0d", FIRST + chain, measured[chain],
               length[chain]);
        wrong[chain]++;
      end
      $display("chain %0d: length %0d, inverting %0d, %0d wrong bits", FIRST + chain, measured[chain],
               invert[chain], wrong[chain]);
      errors += wrong[chain];
    end
    done = 1'b1;
  end

endmodule
