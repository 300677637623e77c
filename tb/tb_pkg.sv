// Testbench verdicts, random numbers and cases
package tb_pkg;

  bit          failed = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  // Print the verdict once and stop: the first failure is the reason.
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] BENCH FAIL: %s", $time, reason);
    end
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = (seed == 0) ? 32'h1234_5678 : seed * 32'h9E37_79B9;
  endfunction

  // xorshift, so that every simulator draws the same sequence
  function automatic int unsigned random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // One case of the reference model: its configuration, the two input streams and the expected soft symbols.
  class tb_case;
    string        name;
    int           carriers;
    int           qam;
    int           sym1;
    int           sym2;
    int           scale;
    int           n_est;
    int           n_smp;
    int           n_out;
    logic [15:0]  step_a;
    logic [15:0]  step_b;
    bit           dropped;
    logic [135:0] est [$];
    logic [135:0] smp [$];
    logic [63:0]  out [];
    int           position [int];
    logic [135:0] lines [$];

    function new(string case_name);
      name = case_name;
    endfunction

    static function int key(logic [63:0] word);
      return int'({word[47:44], word[49:48], word[61:50]});
    endfunction

    // Read one file of hexadecimal words, skipping comments, and check the digit count of every line.
    function bit read_words(string path, int digits);
      int    file;
      int    line_number;
      string text;
      string token;
      logic [135:0] value;
      lines.delete();
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("case %s: cannot open %s", name, path));
        return 1'b0;
      end
      line_number = 0;
      while ($fgets(text, file) > 0) begin
        line_number++;
        if ($sscanf(text, "%s", token) != 1 || token.substr(0, 1) == "//") begin
          continue;
        end
        if ((digits > 0 ? token.len() != digits : token.len() > 8) || $sscanf(token, "%h", value) != 1) begin
          $fclose(file);
          fail($sformatf("case %s: %s line %0d is not %0d hexadecimal digits", name, path, line_number, digits));
          return 1'b0;
        end
        lines.push_back(value);
      end
      $fclose(file);
      return 1'b1;
    endfunction

    function bit check_count(string path, int expected);
      if (lines.size() != expected) begin
        fail($sformatf("case %s: %s has %0d words, config.hex says %0d", name, path, lines.size(), expected));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit load(string folder);
      string base = {folder, "/", name, "/"};

      // configuration
      if (!read_words({base, "config.hex"}, 0) || !check_count({base, "config.hex"}, 11)) begin
        return 1'b0;
      end
      carriers = int'(lines[0]);
      qam = int'(lines[1]);
      sym1 = int'(lines[2]);
      sym2 = int'(lines[3]);
      scale = int'(lines[4]);
      n_est = int'(lines[5]);
      n_smp = int'(lines[6]);
      n_out = int'(lines[7]);
      step_a = lines[8][15:0];
      step_b = lines[9][15:0];
      dropped = lines[10][0];

      // estimate words
      if (!read_words({base, "est.hex"}, 34) || !check_count({base, "est.hex"}, n_est)) begin
        return 1'b0;
      end
      est = lines;

      // sample beats
      if (!read_words({base, "smp.hex"}, 33) || !check_count({base, "smp.hex"}, n_smp)) begin
        return 1'b0;
      end
      smp = lines;

      // expected soft symbols, indexed by position
      if (!read_words({base, "out.hex"}, 16) || !check_count({base, "out.hex"}, n_out)) begin
        return 1'b0;
      end
      out = new[n_out];
      position.delete();
      foreach (out[i]) begin
        out[i] = lines[i][63:0];
        if (position.exists(key(out[i]))) begin
          fail($sformatf("case %s: out.hex holds position %s twice", name, describe(out[i])));
          return 1'b0;
        end
        position[key(out[i])] = i;
      end
      lines.delete();
      note($sformatf("case %s: %0d carriers, QAM %0d, DMRS %0d and %0d, scale %0d, %0d estimate words, %0d sample beats, %0d soft symbols",
                     name, carriers, qam, sym1, sym2, scale, n_est, n_smp, n_out));
      return 1'b1;
    endfunction

    static function string describe(logic [63:0] word);
      return $sformatf("symbol %0d carrier %0d RE %0d", word[47:44], word[49:48], word[61:50]);
    endfunction

    // register values for this case
    function logic [31:0] dmrs();
      return {20'd0, 4'(sym2), 4'd0, 4'(sym1)};
    endfunction

    // estimate word with the slot number in tuser
    function logic [132:0] est_word(int index, int slot);
      logic [132:0] word = est[index][132:0];
      word[131:128] = 4'(slot);
      return word;
    endfunction

    // sample beat with the slot number in tuser[23:20]
    function logic [128:0] smp_beat(int index, int slot);
      logic [128:0] beat = smp[index][128:0];
      beat[96 + 23 -: 4] = 4'(slot);
      return beat;
    endfunction
  endclass

endpackage
