// Scan shift bench
module scan_shift #(
  parameter int CHAINS = 1,
  parameter int PATTERN_BITS = 96
);

  timeunit 1ns;
  timeprecision 1ps;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (.*);

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Patterns and recorded outputs, one row of stride bits a chain
  int length [CHAINS];
  bit inverted [CHAINS];
  int stride;
  bit pattern [];
  bit seen [];

  initial begin
    string file;
    int handle;
    int index;
    int flops;
    int polarity;
    int longest;
    int errors;
    int arrival;
    bit expected;
    string polarity_name;

    // Read each chain's length and polarity
    if (!$value$plusargs("chains=%s", file)) begin
      $display("FAIL scan shift: no +chains= file");
      $fatal(1);
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("FAIL scan shift: cannot open %s", file);
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    while ($fscanf(handle, "%d %d %d", index, flops, polarity) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $display("FAIL scan shift: %s names chain %0d of %0d", file, index, CHAINS);
        $fatal(1);
      end
      length[index] = flops;
      inverted[index] = polarity != 0;
    end
    $fclose(handle);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        $display("FAIL scan shift: chain %0d has no length", k);
        $fatal(1);
      end
      longest = length[k] > longest ? length[k] : longest;
    end
    stride = longest + PATTERN_BITS;
    pattern = new[CHAINS * stride];
    seen = new[CHAINS * stride];
    foreach (pattern[i]) begin
      pattern[i] = 1'($urandom);
    end

    // Fill every chain with zeros
    $display("scan shift: %0d chains, the longest %0d flops", CHAINS, longest);
    scan_en = 1'b1;
    scan_in = '0;
    repeat (longest + 2) @(negedge clk);

    // Shift the patterns and record scan_out ahead of each rising edge
    $display("scan shift: shifting %0d bits through each chain", longest + PATTERN_BITS);
    for (int cycle = 0; cycle < stride; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        seen[k * stride + cycle] = scan_out[k];
        scan_in[k] = pattern[k * stride + cycle];
      end
      @(negedge clk);
    end

    // Compare each chain with its pattern, delayed by its length
    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      int first_wrong;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = 0; cycle < length[k] + PATTERN_BITS; cycle++) begin
        expected = (cycle < length[k] ? 1'b0 : pattern[k * stride + cycle - length[k]]) ^ inverted[k];
        if (seen[k * stride + cycle] !== expected) begin
          wrong++;
          first_wrong = first_wrong < 0 ? cycle : first_wrong;
        end
      end
      polarity_name = inverted[k] ? "inverted" : "upright";
      if (wrong == 0) begin
        $display("  chain %0d: %0d of %0d bits arrived after %0d cycles, %s", k, PATTERN_BITS, PATTERN_BITS, length[k],
                 polarity_name);
        continue;
      end

      // Find where the pattern came out instead
      arrival = -1;
      for (int delay = 0; delay < stride - PATTERN_BITS / 2 && arrival < 0; delay++) begin
        for (int flip = 0; flip < 2 && arrival < 0; flip++) begin
          bit match;
          match = 1'b1;
          for (int i = 0; i < PATTERN_BITS / 2; i++) begin
            if (seen[k * stride + delay + i] !== (pattern[k * stride + i] ^ 1'(flip))) begin
              match = 1'b0;
            end
          end
          if (match) begin
            string seen_polarity;
            seen_polarity = flip != 0 ? "inverted" : "upright";
            arrival = delay;
            $display("FAIL chain %0d: %0d bits wrong from cycle %0d; the pattern arrived %s after %0d cycles, expected %s after %0d",
                     k, wrong, first_wrong, seen_polarity, delay, polarity_name, length[k]);
          end
        end
      end
      if (arrival < 0) begin
        $display("FAIL chain %0d: %0d bits wrong from cycle %0d; the pattern never arrived, expected after %0d cycles", k,
                 wrong, first_wrong, length[k]);
      end
      errors++;
    end

    if (errors == 0) begin
      $display("PASS scan shift: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("FAIL scan shift: %0d of %0d chains wrong", errors, CHAINS);
      $fatal(1);
    end
  end

endmodule
