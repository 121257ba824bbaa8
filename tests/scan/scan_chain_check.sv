// Drives random bits into a group of scan chains and checks what comes out.
`timescale 1ns / 1ps
module scan_chain_check #(
  parameter int    CHAINS = 16,
  parameter int    FIRST = 0,           // first chain of the group in the length file
  parameter int    MAX_CYCLES = 4096,
  parameter int    MAX_CHAINS = 256,
  parameter string NAME = "scan"
) (
  input  logic              clock,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                errors,
  output int                shortest,
  output int                longest
);

  logic [31:0]           lengths [MAX_CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];
  logic                  expected;
  int                    failures [CHAINS];
  int                    cycles;
  int                    margin;
  string                 length_file;

  initial begin
    scan_in = '0;
    done = 1'b0;
    errors = 0;

    // CHAIN LENGTHS
    if (!$value$plusargs("chains=%s", length_file)) begin
      $fatal(1, "%s: no +chains=FILE given", NAME);
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    for (int chain = 0; chain < MAX_CHAINS; chain++) begin
      lengths[chain] = 'x;
    end
    $readmemh(length_file, lengths);
    shortest = MAX_CYCLES;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(lengths[FIRST + chain]) || lengths[FIRST + chain] == 0) begin
        $fatal(1, "%s: %s gives no length for chain %0d", NAME, length_file, FIRST + chain);
      end
      shortest = (lengths[FIRST + chain] < shortest) ? lengths[FIRST + chain] : shortest;
      longest = (lengths[FIRST + chain] > longest) ? lengths[FIRST + chain] : longest;
    end
    cycles = longest + margin;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%s: %0d shift cycles exceed the bench's %0d", NAME, cycles, MAX_CYCLES);
    end

    forever begin
      wait (start);
      shift_pass();
      done = 1'b1;
      wait (!start);
      done = 1'b0;
    end
  end

  // One pass of longest + margin cycles. What the chains hold from before is
  // never checked, because a chain of length L is first read at cycle L.
  task automatic shift_pass();
    for (int chain = 0; chain < CHAINS; chain++) begin
      failures[chain] = 0;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);

      // CHECK
      // A bit driven before edge n is at the end of a chain of length L after
      // edge n + L - 1, and every register on the way inverts it.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[FIRST + chain]) begin
          expected = sent[chain][cycle - lengths[FIRST + chain]] ^ lengths[FIRST + chain][0];
          if (scan_out[chain] !== expected) begin
            errors++;
            failures[chain]++;
            if (failures[chain] == 1) begin
              $display("%s: chain %0d (length %0d) gave %b at shift cycle %0d, expected %b",
                       NAME, FIRST + chain, lengths[FIRST + chain], scan_out[chain], cycle, expected);
            end
          end
        end
      end

      // DRIVE
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom() & 1;
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failures[chain] > 0) begin
        $display("%s: chain %0d failed %0d of %0d checks", NAME, FIRST + chain,
                 failures[chain], cycles - lengths[FIRST + chain]);
      end
    end
  endtask

endmodule
