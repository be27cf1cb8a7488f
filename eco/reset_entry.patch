diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -67,11 +67,11 @@
       "+test=closes",
       "+test=config",
       "+test=apb",
-      "+test=resets",
+      "+test=resets +then=core_entry",
       "+test=vectors",
       "+test=power_up +verilator+rand+reset+2",
       "+test=power_up +seed=2 +verilator+rand+reset+2",
-      "+test=bridge_resets",
+      "+test=bridge_resets +then=apb_entry",
       "+test=holdoff",
       "+test=holdoff_switch"
     ]
diff -ru a/rtl/narok_tad.sv b/rtl/narok_tad.sv
--- a/rtl/narok_tad.sv
+++ b/rtl/narok_tad.sv
@@ -320,9 +320,9 @@
     .pwrite             (apb_pwrite),
     .paddr              (apb_paddr),
     .pwdata             (apb_pwdata),
-    .prdata             (apb_prdata),
-    .pready             (apb_pready),
-    .pslverr            (apb_pslverr),
+    .port_prdata        (apb_prdata),
+    .port_pready        (apb_pready),
+    .port_pslverr       (apb_pslverr),
     .irq                (irq),
     .request            (request),
     .request_address    (request_address),
diff -ru a/rtl/tad_apb_slave.sv b/rtl/tad_apb_slave.sv
--- a/rtl/tad_apb_slave.sv
+++ b/rtl/tad_apb_slave.sv
@@ -15,9 +15,9 @@
   input  logic        pwrite,
   input  logic [11:0] paddr,
   input  logic [31:0] pwdata,
-  output logic [31:0] prdata,
-  output logic        pready,
-  output logic        pslverr,
+  output logic [31:0] port_prdata,
+  output logic        port_pready,
+  output logic        port_pslverr,
   output logic        irq,
 
   // bridge to the core
@@ -40,14 +40,17 @@
     WAIT
   } state_t;
 
-  state_t state;
-  logic   acknowledge_sync;
-  logic   core_active_sync;
-  logic   core_ready_sync;
-  logic   irq_sync;
-  logic   access;
-  logic   status_access;
-  logic   raise;
+  state_t      state;
+  logic [31:0] prdata;
+  logic        pready;
+  logic        pslverr;
+  logic        acknowledge_sync;
+  logic        core_active_sync;
+  logic        core_ready_sync;
+  logic        irq_sync;
+  logic        access;
+  logic        status_access;
+  logic        raise;
 
   // ==========================================================================
   // Synchronisers
@@ -148,6 +151,13 @@
     end
   end
 
+  // The answer is held low in every cycle in which the synchronised reset is
+  // asserted, from the edge at which it asserts (Interface Specification
+  // 9.3), since its registers clear only at the edge after that one
+  assign port_pready  = pready & rst_n;
+  assign port_pslverr = pslverr & rst_n;
+  assign port_prdata  = prdata & {32{rst_n}};
+
   // ==========================================================================
   // Interrupt
   // ==========================================================================
diff -ru a/rtl/tad_ingress.sv b/rtl/tad_ingress.sv
--- a/rtl/tad_ingress.sv
+++ b/rtl/tad_ingress.sv
@@ -66,7 +66,10 @@
   logic                  force_config_stall;
   logic [2:0]            kind_next;
 
-  assign desc_ready = ready_q;
+  // Ready is held low in every cycle in which the synchronised reset is
+  // asserted, from the edge at which it asserts (Interface Specification
+  // 9.2), since ready_q clears only at the edge after that one
+  assign desc_ready = ready_q & rst_n;
 
   // ==========================================================================
   // Slot selection
diff -ru a/tb/tad_tb.sv b/tb/tad_tb.sv
--- a/tb/tad_tb.sv
+++ b/tb/tad_tb.sv
@@ -107,6 +107,7 @@
   int     run_seed = 1;
   int     error_count = 0;
   string  test_name;
+  string  then_name;
 
   function automatic void report_error(string message);
     error_count++;
@@ -1127,6 +1128,16 @@
     reset_model();
   endfunction
 
+  function automatic void end_core_reset();
+    core_rst_n = 1'b1;
+    core_phase = PHASE_INIT;
+    core_rise_cycle = cycle;
+    core_release_time = $realtime;
+    core_boot = 1'b0;
+    grace_queue.delete();
+    init_flagged = 1'b0;
+  endfunction
+
   function automatic void check_bubbles(longint slot_edge, bit ready, bit valid);
     if (ready) begin
       if (debt_queue.size() > 0 && slot_edge >= debt_queue[0].close_edge + BUBBLE_DELAY && !debt_queue[0].flagged) begin
@@ -1195,13 +1206,7 @@
     else if (core_phase == PHASE_RESET) begin
       core_reset_left--;
       if (core_reset_left <= 0) begin
-        core_rst_n = 1'b1;
-        core_phase = PHASE_INIT;
-        core_rise_cycle = cycle;
-        core_release_time = $realtime;
-        core_boot = 1'b0;
-        grace_queue.delete();
-        init_flagged = 1'b0;
+        end_core_reset();
       end
     end
 
@@ -4073,6 +4078,283 @@
   endtask
 
   // ==========================================================================
+  // Test: core_entry
+  // ==========================================================================
+
+  // Edges that have sampled a reset pin high since one sampled it low. The
+  // synchronised reset is asserted from the first edge that samples the pin
+  // low until the second that samples it high (Interface Specification 9.1).
+  localparam int RELEASE_SAMPLES = 2;
+
+  function automatic int count_high_samples(logic pin, int samples);
+    if (pin !== 1'b1) begin
+      return 0;
+    end
+    return (samples < RELEASE_SAMPLES) ? samples + 1 : samples;
+  endfunction
+
+  int core_high_samples    = RELEASE_SAMPLES;
+  bit core_in_reset        = 1'b0;
+  bit core_entry_watch     = 1'b0;
+  int core_entry_first     = 0;
+  int core_entry_offered   = 0;
+  int core_entry_transfers = 0;
+
+  // A transfer takes the handshake of the cycle before its edge, so one at
+  // the edge that first samples the pin low is taken before the reset holds
+  always @(posedge core_clk) begin
+    core_in_reset = core_high_samples < RELEASE_SAMPLES;
+    if (core_entry_watch && desc_valid === 1'b1) begin
+      if (core_in_reset) begin
+        core_entry_offered++;
+        if (desc_ready !== 1'b0) begin
+          core_entry_transfers++;
+        end
+      end
+      else if (core_rst_n === 1'b0 && desc_ready === 1'b1) begin
+        core_entry_first++;
+      end
+    end
+    core_high_samples = count_high_samples(core_rst_n, core_high_samples);
+  end
+
+  // Core resets at their minimum length under full traffic, the pin falling
+  // at another sixteenth of the core cycle in each trial
+  task automatic test_core_entry(bit fresh);
+    int period_ps;
+    int offset_ps;
+    int first;
+    int offered;
+    int transfers;
+
+    if (fresh) begin
+      power_up();
+    end
+    period_ps = core_high_ps + core_low_ps;
+    flicker_percent = 0;
+    auto_hot_percent = 0;
+    auto_gap_percent = 0;
+    auto_excluded = '0;
+    auto_traffic = 1'b1;
+    core_entry_first = 0;
+    core_entry_offered = 0;
+    core_entry_transfers = 0;
+    core_entry_watch = 1'b1;
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < 8; trial++) begin
+      wait_core(40 + random_below(40));
+      first = core_entry_first;
+      offered = core_entry_offered;
+      transfers = core_entry_transfers;
+      offset_ps = (2 * trial + 1) * period_ps / 16;
+      @(posedge core_clk);
+      #(offset_ps * 1ps);
+
+      // The driver releases the pin only at negedges, so its count is set
+      // past the release made here
+      start_core_reset(2 * core_reset_cycles);
+      #(core_reset_cycles * period_ps * 1ps);
+      end_core_reset();
+      wait_run();
+      $display("core_entry: pin fell %0d ps after edge %0d, %0d transferred at the next edge, %0d offered and %0d in reset",
+               offset_ps, core_fall_cycle, core_entry_first - first, core_entry_offered - offered,
+               core_entry_transfers - transfers);
+      refresh_pools();
+    end
+    core_entry_watch = 1'b0;
+    drain();
+
+    $display("core_entry: 8 core resets, %0d descriptors offered and %0d transferred while the core was in reset",
+             core_entry_offered, core_entry_transfers);
+    if (core_entry_transfers != 0) begin
+      report_error($sformatf("%0d descriptors transferred while the core was in reset", core_entry_transfers));
+    end
+    if (core_entry_offered == 0) begin
+      report_error("stimulus: no descriptor offered while the core was in reset");
+    end
+    wait_status_ready();
+    read_all_registers();
+  endtask
+
+  // ==========================================================================
+  // Test: apb_entry
+  // ==========================================================================
+
+  int          apb_high_samples    = RELEASE_SAMPLES;
+  bit          apb_in_reset        = 1'b0;
+  bit          apb_entry_watch     = 1'b0;
+  int          apb_entry_first     = 0;
+  int          apb_entry_held      = 0;
+  int          apb_entry_answers   = 0;
+  int          apb_entry_outputs   = 0;
+  int          apb_entry_errors    = 0;
+  int          apb_answers         = 0;
+  bit          apb_answer_in_reset = 1'b0;
+  logic [31:0] apb_answer_data;
+  logic        apb_answer_error;
+  bit          entry_reset_done    = 1'b0;
+
+  always @(posedge apb_clk) begin
+    apb_in_reset = apb_high_samples < RELEASE_SAMPLES;
+    if (apb_entry_watch) begin
+      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
+        apb_answers++;
+        apb_answer_in_reset = apb_in_reset;
+        apb_answer_data = apb_prdata;
+        apb_answer_error = apb_pslverr;
+        if (apb_in_reset) begin
+          apb_entry_answers++;
+        end
+        else if (apb_rst_n === 1'b0) begin
+          apb_entry_first++;
+        end
+      end
+      if (apb_in_reset && apb_psel === 1'b1 && apb_penable === 1'b1) begin
+        apb_entry_held++;
+      end
+      if (apb_in_reset && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)) begin
+        apb_entry_outputs++;
+      end
+      if (apb_in_reset && apb_pslverr !== 1'b0) begin
+        apb_entry_errors++;
+      end
+    end
+    apb_high_samples = count_high_samples(apb_rst_n, apb_high_samples);
+  end
+
+  // One access held until it is answered. With offset_ps at 0 or above, the
+  // APB reset pin falls that long after the setup negedge, for the minimum
+  // length. Returns the negedges from setup to the answer.
+  task automatic entry_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                              input logic [31:0] expected, input bit expected_error, input int offset_ps,
+                              output int answer_cycles);
+    string kind;
+    int    answers_before;
+
+    kind = write ? "write" : "read";
+    @(negedge apb_clk);
+    answers_before = apb_answers;
+    entry_reset_done = offset_ps < 0;
+    if (offset_ps >= 0) begin
+      fork
+        begin
+          #(offset_ps * 1ps);
+          apb_rst_n = 1'b0;
+          #(APB_RESET_CYCLES * 10ns);
+          apb_rst_n = 1'b1;
+          entry_reset_done = 1'b1;
+        end
+      join_none
+    end
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = address;
+    apb_pwdata = data;
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    answer_cycles = 1;
+    while (apb_answers == answers_before && answer_cycles < APB_TIMEOUT) begin
+      @(negedge apb_clk);
+      answer_cycles++;
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+
+    if (apb_answers == answers_before) begin
+      report_error($sformatf("%s of 0x%03h was never answered", kind, address));
+    end
+    else if (!apb_answer_in_reset && (apb_answer_error !== expected_error || apb_answer_data !== expected)) begin
+      report_error($sformatf("%s of 0x%03h, reset pin falling at %0d ps: pslverr %b data 0x%08h, expected %b and 0x%08h",
+                             kind, address, offset_ps, apb_answer_error, apb_answer_data, expected_error, expected));
+    end
+    wait (entry_reset_done);
+    wait_apb(3);
+  endtask
+
+  // The pin falls at tenths of an APB cycle, half a tenth off the edges
+  task automatic entry_sweep(bit write, logic [11:0] address, logic [31:0] data, logic [31:0] expected,
+                             bit expected_error, int cycles);
+    string kind;
+    int    first;
+    int    held;
+    int    answers;
+    int    outputs;
+    int    errors;
+    int    answer_cycles;
+
+    kind = write ? "write" : "read";
+    first = apb_entry_first;
+    held = apb_entry_held;
+    answers = apb_entry_answers;
+    outputs = apb_entry_outputs;
+    errors = apb_entry_errors;
+    /* verilator unroll_disable */
+    for (int step = 0; step < 10 * cycles; step++) begin
+      entry_access(write, address, data, expected, expected_error, step * 1000 + 500, answer_cycles);
+    end
+    held = apb_entry_held - held;
+    answers = apb_entry_answers - answers;
+    outputs = apb_entry_outputs - outputs;
+    errors = apb_entry_errors - errors;
+    $display("apb_entry: %s of 0x%03h, %0d falls, %0d answered at the next edge, %0d held, %0d answered, %0d with an output set and %0d with pslverr in reset",
+             kind, address, 10 * cycles, apb_entry_first - first, held, answers, outputs, errors);
+    if (answers != 0 || outputs != 0 || errors != 0) begin
+      report_error($sformatf("%ss of 0x%03h: %0d answered, %0d cycles with an output set and %0d with pslverr while the APB side was in reset",
+                             kind, address, answers, outputs, errors));
+    end
+    if (held == 0) begin
+      report_error($sformatf("stimulus: no access to 0x%03h held while the APB side was in reset", address));
+    end
+  endtask
+
+  // The APB reset swept across a STATUS read, then across a core register
+  // read and a refused write as long as undisturbed ones take, and last
+  // across a read refused at once while the core is held in reset
+  task automatic test_apb_entry(bit fresh);
+    int answer_cycles;
+
+    if (fresh) begin
+      power_up();
+    end
+    auto_hot_percent = 0;
+    auto_gap_percent = 20;
+    auto_excluded = '0;
+    auto_traffic = 1'b1;
+    apb_entry_first = 0;
+    apb_entry_held = 0;
+    apb_entry_answers = 0;
+    apb_entry_outputs = 0;
+    apb_entry_errors = 0;
+    apb_entry_watch = 1'b1;
+    entry_sweep(1'b0, ADDR_STATUS, 32'h0, 32'h3, 1'b0, 4);
+    entry_access(1'b0, ADDR_SEED_LENGTH, 32'h0, model_seeds.length, 1'b0, -1, answer_cycles);
+    entry_sweep(1'b0, ADDR_SEED_LENGTH, 32'h0, model_seeds.length, 1'b0, answer_cycles + 1);
+
+    // Refused by the core for its value
+    entry_access(1'b1, ADDR_WINDOW, 32'd15, 32'h0, 1'b1, -1, answer_cycles);
+    entry_sweep(1'b1, ADDR_WINDOW, 32'd15, 32'h0, 1'b1, answer_cycles + 1);
+    read_expect(ADDR_WINDOW);
+
+    // Refused at once. The test releases the core itself, so the count given
+    // here only has to outlast the sweep.
+    core_reset(1_000_000);
+    wait_apb(int'(RELEASE_EDGES) + 1);
+    entry_access(1'b0, ADDR_SEED_LENGTH, 32'h0, 32'h0, 1'b1, -1, answer_cycles);
+    entry_sweep(1'b0, ADDR_SEED_LENGTH, 32'h0, 32'h0, 1'b1, answer_cycles + 1);
+    end_core_reset();
+    apb_entry_watch = 1'b0;
+
+    $display("apb_entry: %0d accesses answered and %0d cycles with pslverr while the APB side was in reset",
+             apb_entry_answers, apb_entry_errors);
+    wait_run();
+    wait_status_ready();
+    drain();
+    read_all_registers();
+    check_irq();
+  endtask
+
+  // ==========================================================================
   // Test: vectors
   // ==========================================================================
 
@@ -4285,6 +4567,43 @@
     end
   end
 
+  // The entry tests also run after another test, named by +then, from the
+  // state that it leaves
+  bit then_started = 1'b0;
+  bit then_finished = 1'b0;
+
+  initial begin
+    wait (tests_started);
+    if (test_name == "core_entry" || then_name == "core_entry") begin
+      if (test_name != "core_entry") begin
+        wait (then_started);
+      end
+      test_core_entry(test_name == "core_entry");
+      if (test_name == "core_entry") begin
+        tests_finished = 1'b1;
+      end
+      else begin
+        then_finished = 1'b1;
+      end
+    end
+  end
+
+  initial begin
+    wait (tests_started);
+    if (test_name == "apb_entry" || then_name == "apb_entry") begin
+      if (test_name != "apb_entry") begin
+        wait (then_started);
+      end
+      test_apb_entry(test_name == "apb_entry");
+      if (test_name == "apb_entry") begin
+        tests_finished = 1'b1;
+      end
+      else begin
+        then_finished = 1'b1;
+      end
+    end
+  end
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -4313,6 +4632,9 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("then=%s", then_name)) begin
+      then_name = "";
+    end
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
@@ -4336,8 +4658,13 @@
       "vectors": limit_us = 90;
       "bridge_resets": limit_us = 150;
       "holdoff":       limit_us = 120;
+      "apb_entry":     limit_us = 70;
       default:   limit_us = 40;
     endcase
+    case (then_name)
+      "core_entry": limit_us += 10;
+      "apb_entry":  limit_us += 70;
+    endcase
     fork
       begin
         #(limit_us * 1us);
@@ -4347,14 +4674,23 @@
       end
     join_none
 
-    $display("test %s, seed %0d, core period %0d ps", test_name, seed, core_high_ps + core_low_ps);
+    $display("test %s%s, seed %0d, core period %0d ps", test_name, (then_name == "") ? "" : {" then ", then_name}, seed,
+             core_high_ps + core_low_ps);
     if (!(test_name inside {"workload", "hazards", "closes", "config", "apb", "resets", "vectors", "power_up",
-                            "bridge_resets", "holdoff", "holdoff_switch", "holdoff_fault"})) begin
+                            "bridge_resets", "holdoff", "holdoff_switch", "holdoff_fault", "core_entry", "apb_entry"})) begin
       report_error($sformatf("unknown test %s", test_name));
     end
+    else if (!(then_name inside {"", "core_entry", "apb_entry"}) || then_name == test_name) begin
+      report_error($sformatf("unknown test %s to follow %s", then_name, test_name));
+    end
     else begin
       tests_started = 1'b1;
       wait (tests_finished);
+      if (then_name != "") begin
+        $display("%s: done at %0.1f us, then %s", test_name, $realtime / 1us, then_name);
+        then_started = 1'b1;
+        wait (then_finished);
+      end
     end
 
     $display("%s: %0d accepted, %0d verdicts, %0d windows, %0d bubbles, %0d forced slots, %0d lost to resets, latency %0d",
