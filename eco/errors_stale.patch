diff -ru a/rtl/axil_regs.sv b/rtl/axil_regs.sv
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -29,10 +29,10 @@
   input  logic [15:0] status_step_b,
   input  logic [31:0] status_slots,
   input  logic [31:0] status_symbols,
-  input  logic [2:0]  status_errors,
+  input  logic [3:0]  status_errors,
   input  logic [1:0]  status_state,
   input  logic [3:0]  status_slot,
-  output logic [2:0]  errors_clear,
+  output logic [3:0]  errors_clear,
   output logic        counts_clear
 );
 
@@ -151,7 +151,7 @@
           QAM: cfg_qam <= w_low[1:0];
           DMRS: cfg_sym1 <= w_low;
           SCALE: cfg_scale <= w_low;
-          ERRORS: errors_clear <= w_low[2:0];
+          ERRORS: errors_clear <= w_low[3:0];
           CLEAR: counts_clear <= w_low[0];
           default: ;
         endcase
@@ -188,7 +188,7 @@
       STEP_B: read_value = {{16{status_step_b[15]}}, status_step_b};
       SLOTS: read_value = status_slots;
       SYMBOLS: read_value = status_symbols;
-      ERRORS: read_value = {29'd0, status_errors};
+      ERRORS: read_value = {28'd0, status_errors};
       CLEAR: read_value = '0;
       STATUS: read_value = {24'd0, status_slot, 2'd0, status_state};
       INFO: read_value = {16'd0, revision, 6'd0, lanes};
diff -ru a/rtl/dispatcher.sv b/rtl/dispatcher.sv
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -25,6 +25,7 @@
   output logic [1:0]   slot_state,
   output logic         err_order,
   output logic         err_discard,
+  output logic         stale_release,
   output logic         slot_done
 );
 
@@ -368,6 +369,7 @@
       slot_done <= 1'b0;
       err_discard <= 1'b0;
       err_order <= 1'b0;
+      stale_release <= 1'b0;
     end else begin
       state <= state_next;
       discarding <= discarding_next;
@@ -391,6 +393,8 @@
       slot_done <= release_slot && detected;
       err_discard <= discard;
       err_order <= order_error || carrier_error || early_last;
+      // A held slot leaves READY for LOAD only when it is released as stale
+      stale_release <= (state == READY) && (state_next == LOAD);
     end
   end
 
diff -ru a/rtl/pusch.sv b/rtl/pusch.sv
--- a/rtl/pusch.sv
+++ b/rtl/pusch.sv
@@ -107,13 +107,14 @@
   logic        err_count;
   logic        err_order;
   logic        err_discard;
+  logic        stale_release;
   logic        slot_done;
   logic        symbol_sent;
-  logic [2:0]  errors_clear;
+  logic [3:0]  errors_clear;
   logic        counts_clear;
   logic [31:0] status_slots;
   logic [31:0] status_symbols;
-  logic [2:0]  status_errors;
+  logic [3:0]  status_errors;
   logic [15:0] status_step_a;
   logic [15:0] status_step_b;
 
@@ -251,6 +252,7 @@
     .slot_state    (slot_state),
     .err_order     (err_order),
     .err_discard   (err_discard),
+    .stale_release (stale_release),
     .slot_done     (slot_done)
   );
 
@@ -410,6 +412,7 @@
     .err_count      (err_count),
     .err_order      (err_order),
     .err_discard    (err_discard),
+    .err_stale      (stale_release),
     .offsets_update (offsets_update),
     .step_a         (step_a),
     .step_b         (step_b),
diff -ru a/rtl/revision_field.sv b/rtl/revision_field.sv
--- a/rtl/revision_field.sv
+++ b/rtl/revision_field.sv
@@ -18,8 +18,8 @@
     );
   end
 
-  // Revision 0x00
-  assign revision = tie_low;
-  assign unused_high = ^tie_high;
+  // Revision 0x01
+  assign revision = {tie_low[7:1], tie_high[0]};
+  assign unused_high = ^{tie_high[7:1], tie_low[0]};
 
 endmodule
diff -ru a/rtl/status_counters.sv b/rtl/status_counters.sv
--- a/rtl/status_counters.sv
+++ b/rtl/status_counters.sv
@@ -8,23 +8,24 @@
   input  logic        err_count,
   input  logic        err_order,
   input  logic        err_discard,
+  input  logic        err_stale,
   input  logic        offsets_update,
   input  logic [15:0] step_a,
   input  logic [15:0] step_b,
-  input  logic [2:0]  errors_clear,
+  input  logic [3:0]  errors_clear,
   input  logic        counts_clear,
   output logic [31:0] status_slots,
   output logic [31:0] status_symbols,
-  output logic [2:0]  status_errors,
+  output logic [3:0]  status_errors,
   output logic [15:0] status_step_a,
   output logic [15:0] status_step_b
 );
 
-  logic [2:0]  errors_clear_seen;
+  logic [3:0]  errors_clear_seen;
   logic        counts_clear_seen;
-  logic [2:0]  errors_clear_edge;
+  logic [3:0]  errors_clear_edge;
   logic        counts_clear_edge;
-  logic [2:0]  error_set;
+  logic [3:0]  error_set;
   logic [1:0]  count_event;
   logic [31:0] count [2];
   logic        steps_clk;
@@ -44,7 +45,7 @@
   end
 
   // Keep the flags; an error in the clear cycle stays set
-  assign error_set = {err_discard, err_order, err_count};
+  assign error_set = {err_stale, err_discard, err_order, err_count};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -83,6 +83,21 @@
                                     (case ``bad_count``) is dropped and its samples discarded, and each
                                     next slot is detected. ERRORS is checked after each step.
 ``+test=qam``                       256QAM and then QPSK on two carriers, back to back.
+``+test=errors_stale``              Samples 1 ahead release a held slot as stale, which sets ERRORS[3]
+                                    alone. ``rst_n`` for six cycles while the next slot is detected
+                                    keeps it, and a read and a beat on each input stream presented from
+                                    the first cycle after the reset are taken (the beats at the fourth
+                                    edge). Writes of 1 to bits 0 to 2, of 0 to bit 3 and without the
+                                    strobe of byte 0 leave it set, and a 1 clears it. Seventeen core
+                                    resets that start 0 to 16 cycles after a stale beat is queued (it
+                                    is presented at cycle 4): a write of 1 to ERRORS[3] during each
+                                    reset must leave ERRORS at 0. Sixteen stale releases a cycle apart
+                                    beside one write of 1 to ERRORS[3]: the flag must read clear and
+                                    then set along them, changing once, since a set and a clear in one
+                                    cycle leave it set. ``axil_rst_n`` alone while a slot's estimates
+                                    load clears it, a read and an estimate word from the first cycle
+                                    after are answered and taken, and the slot is detected bit-exact.
+                                    REVISION 0x01 and the lane count in INFO.
 ==================================  ===================================================================
 
 Every run starts with a reset of both domains, checks the reset value of
@@ -156,8 +171,9 @@
 
 ``scripts/run_unit.sh`` builds and runs the unit tests in ``tb/unit/`` and
 fails if any of them fails or does not build. Give test names to run only
-those. ``RTL_DIR`` and ``MACRO_DIR`` point the script at other copies of the
-RTL or the memory models.
+those. ``RTL_DIR``, ``TB_DIR`` and ``MACRO_DIR`` point the script at other
+copies of the RTL, the unit tests or the memory models. ``make eco-unit``
+runs ``status_flags_tb`` this way on the patched copy in ``build/eco/src``.
 
 =====================  =========================================================================
 test                   what it checks
@@ -178,12 +194,19 @@
                        the latency of each request and the sustained rate of each pattern.
 ``est_load_tb``        The estimator and crossbar loading three carriers of estimates: cycles
                        per word in each DMRS symbol, bank reads and writes, and the offsets.
+``status_flags_tb``    The four ERRORS flags of the status counters, each clear request held
+                       for two ``clk`` cycles as the register block holds it. Each flag is set
+                       by its event and kept, cleared by a request without its event, kept by
+                       its event in the first cycle of a request (checked after each cycle of
+                       the request and after it) and set by one in the second. A request to
+                       every flag at once, and the reset with every event raised, followed by
+                       an event and a clear in the first cycle after it.
 =====================  =========================================================================
 
 Results
 -------
 
-All eleven runs pass on the RTL at one lane per partition. The workload run
+All twelve runs pass on the patched RTL at one lane per partition. The workload run
 measures 248.2 soft symbols per 1,000 cycles, 248.2 per lane against the
 specification's 240. The times are the simulator's processor time in the
 bench check of sign-off, while other jobs shared the machine, so they vary
@@ -205,6 +228,7 @@
 ``+test=registers``                 21,909   0.6
 ``+test=slot_sequence``             80,605   3.0
 ``+test=qam``                       55,885   1.2
+``+test=errors_stale``              56,261   1.1
 ==================================  =======  ========
 
 The five unit tests pass. Each was also run on a broken copy, and each
@@ -216,6 +240,14 @@
 (latencies 7, 8, 8, 8 for a burst that changes bank, and two cycles a word in
 the second DMRS symbol) and failed on it.
 
+``status_flags_tb`` passes on the patched RTL and failed on two broken
+copies of it: one in which a clear wins over a set in the same cycle (26
+errors, every flag), and one in which the first-cycle register of the
+ERRORS[3] clear is stuck at 0, so that a request clears the flag in both of
+its cycles (6 errors, ERRORS[3] only, from the second cycle of the request
+on). Faults of both kinds pass the ``errors_stale``, ``registers``,
+``reset_axil`` and ``slot_sequence`` runs of the top-level bench.
+
 The testbench was also run on a copy of the RTL with one fault at a time,
 and the run named failed for each: ``s_est_tready`` not held low in reset
 (``reset_est``), ``m_sym_tlast`` never set (``small_offset``), the slot
diff -ru a/tb/pusch_tb.sv b/tb/pusch_tb.sv
--- a/tb/pusch_tb.sv
+++ b/tb/pusch_tb.sv
@@ -521,7 +521,7 @@
     symbols_counted = 0;
   endtask
 
-  task automatic check_counts(int slots, logic [2:0] errors);
+  task automatic check_counts(int slots, logic [3:0] errors);
     logic [31:0] value;
     expect_reg("SLOTS", SLOTS, slots);
     expect_reg("SYMBOLS", SYMBOLS, symbols_counted);
@@ -568,7 +568,7 @@
   endtask
 
   // Wait for every slot due, then for stray words, and check the sources ran dry.
-  task automatic drain(int slots, logic [2:0] errors);
+  task automatic drain(int slots, logic [3:0] errors);
     step("draining");
     wait_detected();
     cycles(400);
@@ -613,8 +613,9 @@
     expect_reg("STATUS", STATUS, 32'h0);
     reg_read(INFO, info);
     lanes = int'(info[1:0]);
-    if (lanes < 1 || lanes > 2 || info[31:2] != 0) begin
-      fail($sformatf("INFO reads 0x%08h, expected 1 or 2 lanes", info));
+    // REVISION reads 0x01 in INFO[15:8] after the change
+    if (lanes < 1 || lanes > 2 || info[31:2] != {16'd0, 8'h01, 6'd0}) begin
+      fail($sformatf("INFO reads 0x%08h, expected REVISION 0x01 and 1 or 2 lanes", info));
     end
     note($sformatf("INFO: %0d lanes per partition", lanes));
   endtask
@@ -1058,7 +1059,8 @@
     check_detecting(good, 13, 2 * good.n_smp);
     wait_detected();
     cycles(400);
-    check_counts(2, 0);
+    // The stale release of slot 6 now sets ERRORS[3]
+    check_counts(2, 4'h8);
 
     step("slot_sequence: slot 14 with one estimate word missing, then slot 15");
     queue_estimates(bad, 14);
@@ -1069,11 +1071,281 @@
     check_detecting(good, 15, 3 * good.n_smp + bad.n_smp);
     wait_detected();
     cycles(400);
-    check_counts(3, 3'b101);
+    // ERRORS[3] stays set from the stale release of slot 6
+    check_counts(3, 4'hD);
     reg_write(ERRORS, 32'h1);
-    expect_reg("ERRORS after clearing bit 0", ERRORS, 32'h4);
+    // ERRORS[3] stays set from the stale release of slot 6
+    expect_reg("ERRORS after clearing bit 0", ERRORS, 32'hC);
     reg_write(ERRORS, 32'h4);
-    drain(3, 0);
+    // ERRORS[3] stays set from the stale release of slot 6
+    drain(3, 4'h8);
+  endtask
+
+  // Lane count of the build, which its design description defines for the bench too
+`ifdef PUSCH_LANES
+  localparam int BUILD_LANES = `PUSCH_LANES;
+`else
+  localparam int BUILD_LANES = 1;
+`endif
+
+  // The set and clear sweep: stale beats released 0 to SWEEP_BEATS - 1 cycles after the aligned start, the write of
+  // ERRORS[3] started SWEEP_WRITE cycles after it.
+  localparam int SWEEP_BEATS = 16;
+  localparam int SWEEP_WRITE = 6;
+
+  // Queue a slot of one estimate word with tlast, which the core drops for its count.
+  function automatic void queue_short_slot(tb_case from, int slot);
+    logic [132:0] word = from.est_word(0, slot);
+    word[132] = 1'b1;
+    u_est_source.push(word);
+  endfunction
+
+  // Wait until the core holds the slot with its offsets ready.
+  task automatic wait_held(int slot, int limit = 20000);
+    logic [31:0] status;
+    int waited = 0;
+    do begin
+      reg_read(STATUS, status);
+      waited += 16;
+      if (waited > limit) begin
+        fail($sformatf("STATUS stays 0x%02h, never holding slot %0d ready", status, slot));
+      end
+    end while (status[7:0] != {4'(slot), 4'(STATE_READY)});
+  endtask
+
+  // ERRORS[3] from stale releases: the flag alone, W1C, a set and a clear together, each reset alone, REVISION.
+  task automatic test_errors_stale();
+    tb_case good = load_case("qam256");
+    int cut = good.n_smp / 2 + 1001;
+    int slot;
+    int first_set;
+    int est_base;
+    int smp_base;
+    int release_edge;
+    bit outcome [SWEEP_BEATS];
+    logic [128:0] stale;
+    logic [1:0] resp;
+    logic [31:0] flags;
+    string beat_state;
+    logic [31:0] data;
+    cycle_limit = 120000;
+
+    step("errors_stale: REVISION and lanes in INFO");
+    expect_reg("INFO", INFO, {16'd0, 8'h01, 6'd0, 2'(BUILD_LANES)});
+
+    // stale release of slot 2 by the samples of slot 3, then rst_n alone while slot 3 is detected
+    configure(good);
+    step("errors_stale: estimates of slots 2 and 3, samples of slot 3 (1 ahead of 2)");
+    queue_estimates(good, 2);
+    queue_estimates(good, 3);
+    queue_samples(good, 3, 0, cut);
+    u_score.expect_slot(good, 3);
+    check_detecting(good, 3, 0);
+    expect_reg("ERRORS after the stale release of slot 2", ERRORS, 32'h8);
+    wait_samples(cut);
+    smp_hold = 1'b1;
+    est_hold = 1'b1;
+    cycles(4);
+
+    // A flush word ends the discard after the reset, and the start beat of slot 4 waits for its offsets.
+    step("errors_stale: rst_n low for 6 cycles, then a read and both streams from the first cycle");
+    u_est_source.push({1'b1, 4'd4, 128'd0});
+    queue_estimates(good, 4);
+    queue_samples(good, 4);
+    u_score.expect_slot(good, 4);
+    fork
+      core_reset(6, 1'b1);
+      begin
+        @(posedge rst_n);
+        u_axil.read(ERRORS, data, resp);
+      end
+    join
+    if (resp !== OKAY || data !== 32'h8) begin
+      fail($sformatf("first read after the core reset: ERRORS 0x%08h, response %b, expected 0x8", data, resp));
+    end
+    note($sformatf("first read after the core reset taken at axil_clk edge %0d, ERRORS 0x%0h", u_axil.read_edge, data));
+    wait_estimates(2 * good.n_est + 1);
+    check_first_beat("s_est_", u_est_source.resume_edge);
+    wait_samples(cut + 1);
+    check_first_beat("s_smp_", u_smp_source.resume_edge);
+    step("errors_stale: slot 4 after the reset");
+    check_detecting(good, 4, cut);
+    wait_detected();
+    cycles(400);
+    expect_reg("ERRORS after the core reset and slot 4", ERRORS, 32'h8);
+
+    // write 1 to clear, and only to clear bit 3
+    step("errors_stale: W1C of ERRORS[3]");
+    reg_write(ERRORS, 32'h7);
+    expect_reg("ERRORS after writing 1 to bits 0 to 2", ERRORS, 32'h8);
+    reg_write(ERRORS, 32'hFFFF_FFF7);
+    expect_reg("ERRORS after writing 0 to bit 3 and 1 to every other bit", ERRORS, 32'h8);
+    reg_write(ERRORS, 32'h8, 4'b1110);
+    expect_reg("ERRORS after writing bit 3 without its byte strobe", ERRORS, 32'h8);
+    reg_write(ERRORS, 32'h8);
+    expect_reg("ERRORS after clearing bit 3", ERRORS, 32'h0);
+
+    // A stale release register that the core reset leaves set would keep setting ERRORS[3] against the clear.
+    step("errors_stale: rst_n low from cycle 0 to 16 of a stale release, and a clear of ERRORS[3] in the reset");
+    slot = 5;
+    queue_short_slot(good, slot);
+    for (int delay = 0; delay <= 16; delay++) begin
+      wait_held(slot);
+      reg_write(ERRORS, 32'hF);
+      expect_reg("ERRORS before the stale beat", ERRORS, 32'h0);
+      smp_hold = 1'b1;
+      stale = good.smp_beat(0, (slot + 1) % 16);
+      stale[128] = 1'b1;
+      u_smp_source.push(stale);
+      @(posedge axil_clk);
+      @(negedge clk);
+      fork
+        begin
+          cycles(4);
+          smp_hold = 1'b0;
+        end
+        begin
+          cycles(delay);
+          rst_n = 1'b0;
+        end
+      join
+      cycles(8);
+      reg_read(ERRORS, flags);
+      reg_write(ERRORS, 32'h8);
+      reg_read(ERRORS, data);
+      beat_state = (u_smp_source.pending() != 0) ? "held" : "taken";
+      note($sformatf("rst_n low from cycle %0d, stale beat at 4 %s: ERRORS 0x%0h before the clear, 0x%0h after", delay,
+                     beat_state, flags, data));
+      if (data !== 32'h0) begin
+        fail($sformatf("ERRORS reads 0x%0h after a clear of bit 3 in a reset from cycle %0d, expected 0x0", data,
+                       delay));
+      end
+
+      // End the reset with a flush word. A dropped slot of the beat's number takes a held stale beat, and a beat that
+      // went in before the reset is gone with it.
+      rst_n = 1'b1;
+      u_est_source.push({1'b1, 4'((slot + 1) % 16), 128'd0});
+      if (u_smp_source.pending() != 0) begin
+        queue_short_slot(good, (slot + 1) % 16);
+      end
+      if (delay < 16) begin
+        queue_short_slot(good, (slot + 2) % 16);
+      end
+      slot = (slot + 2) % 16;
+    end
+
+    // Aim a clear of ERRORS[3] at a stale release. The interface gives no latency from a port to the flag, so the
+    // write stays at one place, aligned to axil_clk, and each stale beat comes one cycle later than the one before.
+    // An early beat sets the flag ahead of the clear, which clears it, and a late one sets it after the clear. One
+    // beat meets the clear in the cycle of its set and must leave the flag set, so the flag must read clear and then
+    // set along the beats, changing once. Which beat met the clear does not show at the ports.
+    step($sformatf("errors_stale: a set and a clear in one cycle, %0d stale beats a cycle apart", SWEEP_BEATS));
+    queue_short_slot(good, slot);
+    for (int delay = 0; delay < SWEEP_BEATS; delay++) begin
+      wait_held(slot);
+      reg_write(ERRORS, 32'hF);
+      expect_reg("ERRORS before the stale beat", ERRORS, 32'h0);
+      smp_hold = 1'b1;
+      stale = good.smp_beat(0, (slot + 1) % 16);
+      stale[128] = 1'b1;
+      u_smp_source.push(stale);
+      @(posedge axil_clk);
+      @(negedge clk);
+      fork
+        begin
+          cycles(delay);
+          smp_hold = 1'b0;
+        end
+        begin
+          cycles(SWEEP_WRITE);
+          reg_write(ERRORS, 32'h8);
+        end
+      join
+      cycles(16);
+      reg_read(ERRORS, data);
+      if (data != 32'h0 && data != 32'h8) begin
+        fail($sformatf("ERRORS reads 0x%0h after stale beat %0d beside a clear of bit 3, expected 0x0 or 0x8", data,
+                       delay));
+      end
+      outcome[delay] = data[3];
+      note($sformatf("stale beat %0d cycles after the start, write %0d: ERRORS[3] %0d", delay, SWEEP_WRITE, data[3]));
+
+      // Take the held stale beat with a dropped slot of its own number.
+      queue_short_slot(good, (slot + 1) % 16);
+      if (delay + 1 < SWEEP_BEATS) begin
+        queue_short_slot(good, (slot + 2) % 16);
+      end
+      slot = (slot + 2) % 16;
+    end
+    first_set = -1;
+    foreach (outcome[delay]) begin
+      if (outcome[delay] && first_set < 0) begin
+        first_set = delay;
+      end
+      if (!outcome[delay] && first_set >= 0) begin
+        fail($sformatf("ERRORS[3] is clear after stale beat %0d, but set after the earlier beat %0d", delay,
+                       first_set));
+      end
+    end
+    if (first_set < 0) begin
+      fail("ERRORS[3] is clear after every stale beat of the sweep");
+    end
+    if (first_set == 0) begin
+      fail("ERRORS[3] is set after every stale beat of the sweep, so none came before the clear");
+    end
+    note($sformatf("ERRORS[3] clear up to stale beat %0d and set from beat %0d", first_set - 1, first_set));
+
+    // The last stale beat set ERRORS[3], and the dropped slot that took it set bits 0 and 2.
+    configure(good);
+    step($sformatf("errors_stale: axil_rst_n alone while the estimates of slot %0d load", slot));
+    est_base = u_est_source.sent;
+    queue_estimates(good, slot);
+    wait_estimates(est_base + good.n_est / 4);
+    est_hold = 1'b1;
+    cycles(8);
+    expect_reg("ERRORS before the register reset", ERRORS, 32'hD);
+
+    // Present the next estimate word from the edge that samples axil_rst_n high.
+    axil_reset(4);
+    cycles(1);
+    est_hold = 1'b0;
+    release_edge = edge_count;
+    symbols_counted = 0;
+    u_axil.read(ERRORS, data, resp);
+    if (resp !== OKAY || data !== 32'h0) begin
+      fail($sformatf("first read after the register reset: ERRORS 0x%08h, response %b, expected 0x0", data, resp));
+    end
+    note($sformatf("first read after the register reset taken at axil_clk edge %0d, release at %0d", u_axil.read_edge,
+                   axil_release_edge));
+    if (u_est_source.resume_edge < release_edge + 1 || u_est_source.resume_edge > release_edge + 2) begin
+      fail($sformatf("s_est_: the word presented after the register reset went at edge %0d, expected %0d or %0d",
+                     u_est_source.resume_edge, release_edge + 1, release_edge + 2));
+    end
+    note($sformatf("s_est_: first word after the register reset taken at edge %0d, presented from edge %0d",
+                   u_est_source.resume_edge, release_edge));
+    expect_reg("INFO after the register reset", INFO, {16'd0, 8'h01, 6'd0, 2'(BUILD_LANES)});
+    expect_reg("CTRL after the register reset", CTRL, 32'h0);
+
+    // The slot keeps its own snapshot with CTRL.enable 0.
+    step($sformatf("errors_stale: slot %0d after the register reset", slot));
+    smp_base = u_smp_source.sent;
+    queue_samples(good, slot);
+    u_score.expect_slot(good, slot);
+    check_detecting(good, slot, smp_base);
+    wait_detected();
+    cycles(400);
+    check_counts(1, 0);
+
+    // A stale release after the register reset sets ERRORS[3] again.
+    configure(good);
+    step($sformatf("errors_stale: dropped slot %0d released by a start beat of slot %0d", (slot + 1) % 16,
+                   (slot + 2) % 16));
+    queue_short_slot(good, (slot + 1) % 16);
+    wait_held((slot + 1) % 16);
+    stale = good.smp_beat(0, (slot + 2) % 16);
+    stale[128] = 1'b1;
+    u_smp_source.push(stale);
+    drain(1, 4'h9);
   endtask
 
   initial begin
@@ -1099,6 +1371,7 @@
       "reset_axil": test_reset_axil();
       "registers": test_registers();
       "slot_sequence": test_slot_sequence();
+      "errors_stale": test_errors_stale();
       "qam": test_qam();
       default: fail($sformatf("no test named %s", test_name));
     endcase
diff -ruN a/tb/unit/status_flags_tb.sv b/tb/unit/status_flags_tb.sv
--- /dev/null
+++ b/tb/unit/status_flags_tb.sv
@@ -0,0 +1,208 @@
+// Status flag test
+module status_flags_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  logic        clk;
+  logic        rst_n;
+  logic        scan_en;
+  logic        slot_done;
+  logic        symbol_sent;
+  logic        err_count;
+  logic        err_order;
+  logic        err_discard;
+  logic        err_stale;
+  logic        offsets_update;
+  logic [15:0] step_a;
+  logic [15:0] step_b;
+  logic [3:0]  errors_clear;
+  logic        counts_clear;
+  logic [31:0] status_slots;
+  logic [31:0] status_symbols;
+  logic [3:0]  status_errors;
+  logic [15:0] status_step_a;
+  logic [15:0] status_step_b;
+  logic [3:0]  events;
+  int          errors = 0;
+
+  status_counters dut (.*);
+
+  assign {err_stale, err_discard, err_order, err_count} = events;
+
+  initial begin
+    clk = 1'b0;
+    forever #0.5 clk = ~clk;
+  end
+
+  // Drive one clk cycle of events and clear requests at the falling edge, and
+  // return at the next falling edge, after the flags have taken them.
+  task automatic cycle(logic [3:0] set, logic [3:0] clear);
+    events = set;
+    errors_clear = clear;
+    @(negedge clk);
+  endtask
+
+  // Send one clear request. The register block holds errors_clear for one
+  // axil_clk cycle, which is two clk cycles, and the flags must act once.
+  task automatic request(logic [3:0] clear, logic [3:0] first_set, logic [3:0] second_set);
+    cycle(first_set, clear);
+    cycle(second_set, clear);
+    cycle('0, '0);
+  endtask
+
+  // compare the flags
+  function automatic void check(string what, string when, logic [3:0] value);
+    if (status_errors !== value) begin
+      $display("FAIL %s: ERRORS[3:0] %b %s, expected %b", what, status_errors, when, value);
+      errors++;
+    end
+  endfunction
+
+  // Clear every flag, then set the flags of start with one event cycle.
+  task automatic load(string what, logic [3:0] start);
+    request(4'hF, '0, '0);
+    cycle(start, '0);
+    cycle('0, '0);
+    check(what, "after setting the starting flags", start);
+  endtask
+
+  // Clear ERRORS[index] with its own event in cycle event_cycle of the
+  // request (0 the first, 1 the second, -1 none), and check the flags after
+  // each cycle of the request and three cycles after it. An event in the
+  // first cycle must also outlast the second, where a request that acted in
+  // both cycles would clear it again.
+  task automatic clear_case(string name, int index, int event_cycle, logic [3:0] start);
+    logic [3:0] mask = 4'b0001 << index;
+    logic [3:0] first_set = (event_cycle == 0) ? mask : 4'b0000;
+    logic [3:0] second_set = (event_cycle == 1) ? mask : 4'b0000;
+    logic [3:0] after_first = (start & ~mask) | first_set;
+    logic [3:0] after_second = after_first | second_set;
+    string what = $sformatf("ERRORS[%0d] %s, flag %0s before", index, name, (start & mask) != 0 ? "set" : "clear");
+    int failed = errors;
+
+    load(what, start);
+    cycle(first_set, mask);
+    check(what, "after the first cycle of the request", after_first);
+    cycle(second_set, mask);
+    check(what, "after the second cycle of the request", after_second);
+    repeat (3) cycle('0, '0);
+    check(what, "three cycles after the request", after_second);
+    if (errors == failed) begin
+      $display("  ok  %s", what);
+    end
+  endtask
+
+  // Set ERRORS[index] alone and keep it through idle cycles and a clear of the other flags.
+  task automatic sticky_case(int index);
+    logic [3:0] mask = 4'b0001 << index;
+    string what = $sformatf("ERRORS[%0d] set by its event and kept", index);
+    int failed = errors;
+
+    load(what, 4'h0);
+    cycle(mask, '0);
+    repeat (20) cycle('0, '0);
+    check(what, "20 cycles after its event", mask);
+    request(~mask, '0, '0);
+    check(what, "after a clear of the other flags", mask);
+    cycle(mask, '0);
+    cycle('0, '0);
+    check(what, "after a second event", mask);
+    if (errors == failed) begin
+      $display("  ok  %s", what);
+    end
+  endtask
+
+  // Hold rst_n low for cycles clk cycles with every event raised.
+  task automatic reset(int cycles);
+    rst_n = 1'b0;
+    repeat (cycles) cycle(4'hF, '0);
+    rst_n = 1'b1;
+    events = '0;
+  endtask
+
+  initial begin
+    int failed;
+    $display("status_flags_tb: ERRORS flags of the status counters, clear requests of two clk cycles");
+    rst_n = 1'b0;
+    scan_en = 1'b0;
+    slot_done = 1'b0;
+    symbol_sent = 1'b0;
+    offsets_update = 1'b0;
+    step_a = '0;
+    step_b = '0;
+    events = '0;
+    errors_clear = '0;
+    counts_clear = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    check("power-up reset", "after the reset", 4'h0);
+    if (errors == 0) begin
+      $display("  ok  power-up reset clears every flag");
+    end
+
+    // Check each flag alone, ERRORS[3] first
+    for (int index = 3; index >= 0; index--) begin
+      $display("  ERRORS[%0d]", index);
+      sticky_case(index);
+      clear_case("cleared by a request without its event", index, -1, 4'hF);
+      clear_case("kept by its event in the first cycle of a clear", index, 0, 4'hF);
+      clear_case("kept by its event in the first cycle of a clear", index, 0, 4'hF & ~(4'b0001 << index));
+      clear_case("set by its event in the second cycle of a clear", index, 1, 4'hF);
+      clear_case("set by its event in the second cycle of a clear", index, 1, 4'hF & ~(4'b0001 << index));
+    end
+
+    // Clear every flag with one request, two of them meeting their events
+    $display("  all flags");
+    failed = errors;
+    load("clear of every flag", 4'hF);
+    request(4'hF, 4'b1000, 4'b0010);
+    check("clear of every flag, events of ERRORS[3] and ERRORS[1] in its two cycles", "after the request", 4'b1010);
+    if (errors == failed) begin
+      $display("  ok  clear of every flag, events of ERRORS[3] and ERRORS[1] in its two cycles");
+    end
+
+    // Reset with every flag set and every event raised
+    failed = errors;
+    load("reset", 4'hF);
+    reset(4);
+    check("reset with every event raised", "at the end of the reset", 4'h0);
+    cycle('0, '0);
+    check("reset with every event raised", "in the first cycle after the reset", 4'h0);
+    if (errors == failed) begin
+      $display("  ok  reset clears every flag, and events during it are not recorded");
+    end
+
+    // Send an event and a clear in the first cycle after a reset
+    failed = errors;
+    load("first cycle after a reset", 4'hF);
+    reset(4);
+    cycle(4'b1000, '0);
+    check("event of ERRORS[3] in the first cycle after a reset", "after it", 4'b1000);
+    load("first cycle after a reset", 4'hF);
+    reset(4);
+    request(4'hF, 4'b1000, '0);
+    check("clear of every flag in the first cycle after a reset, with the event of ERRORS[3]", "after the request",
+          4'b1000);
+    if (errors == failed) begin
+      $display("  ok  events and a clear in the first cycle after a reset");
+    end
+
+    if (errors == 0) begin
+      $display("PASS status_flags_tb");
+      $finish;
+    end else begin
+      $display("FAIL status_flags_tb: %0d errors", errors);
+      $fatal(1);
+    end
+  end
+
+  // end a hung test
+  initial begin
+    #100us;
+    $display("FAIL status_flags_tb: watchdog");
+    $fatal(1);
+  end
+
+endmodule
