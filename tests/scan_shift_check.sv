module scan_shift_check #(
  parameter string LEVEL = "mfib_way",
  parameter int CHAINS = 5,
  parameter int WAYS = 0,
  parameter int WAY_CHAINS = 5
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam logic [7:0] PRESET = 8'b0011_0101;
  localparam int MARGIN = 16;

  int chain_length [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int longest;
  int fill;
  int total;
  int edges;

  // chain lengths as the stitching wrote them, the ways' at bits 5w to 5w + 4
  task automatic read_chains(input string path, input int offset);
    int file;
    string line;
    string domain;
    int bit_index;
    int length;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    while (!$feof(file)) begin
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %s %d", bit_index, domain, length) == 3) begin
        chain_length[offset + bit_index] = length;
      end
    end
    $fclose(file);
  endtask

  // Each chain takes the preset pattern for its whole length and a margin,
  // then a single one whose place differs from chain to chain, so that two
  // chains swapped or joined do not give the same stream.
  function automatic logic pattern_bit(input int chain, input int position);
    if (position < fill) begin
      return PRESET[7 - position % 8];
    end
    return position == fill + MARGIN / 2 + chain;
  endfunction

  // Every flip-flop inverts, because the kit's scan flip-flop has only QN.
  function automatic logic expected_bit(input int chain, input int position);
    return pattern_bit(chain, position) ^ chain_length[chain][0];
  endfunction

  initial begin
    string path;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      compared[chain] = 0;
      errors[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains file");
    end
    read_chains(path, 0);
    if (WAYS > 0) begin
      if (!$value$plusargs("way_chains=%s", path)) begin
        $fatal(1, "scan shift: no +way_chains file");
      end
      for (int way = 0; way < WAYS; way++) begin
        read_chains(path, way * WAY_CHAINS);
      end
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    fill = longest + MARGIN;
    total = fill + 2 * MARGIN + CHAINS;

    // shift
    // Bit k enters in cycle k + 1 and leaves a chain of n flip-flops after
    // cycle k + n, where it is compared before the next bit goes in. Both
    // happen 1 ns after the falling edge, once the flip-flops of either edge
    // have shifted. A falling-edge flip-flop behind a rising-edge one takes
    // the bit in the same cycle, and its chain then gives every bit one
    // cycle early.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    for (edges = 1; edges <= total + longest; edges++) begin
      @(posedge clk);
      @(negedge clk);
      #1ns;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = edges - chain_length[chain];
        if (position >= 0 && position < total) begin
          compared[chain]++;
          if (scan_out[chain] !== expected_bit(chain, position)) begin
            errors[chain]++;
            if (errors[chain] <= 4) begin
              $display("scan shift: %s chain %0d, pattern bit %0d came out %b, expected %b",
                       LEVEL, chain, position, scan_out[chain], expected_bit(chain, position));
            end
          end
        end
        scan_in[chain] = edges < total ? pattern_bit(chain, edges) : 1'b0;
      end
    end

    // results
    begin
      int passed;
      passed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] == 0 && compared[chain] == total) begin
          passed++;
        end else begin
          $display("scan shift: %s chain %0d of %0d flip-flops, %0d of %0d bits wrong",
                   LEVEL, chain, chain_length[chain], errors[chain], total);
        end
      end
      $display("scan shift: %s, %0d chains of up to %0d flip-flops, %0d bits each", LEVEL, CHAINS, longest, total);
      $display("%s: %0d passed, %0d failed", LEVEL, passed, CHAINS - passed);
      if (passed != CHAINS) begin
        $error("scan shift: %s has %0d failing chains", LEVEL, CHAINS - passed);
      end
    end
    $finish;
  end

endmodule
