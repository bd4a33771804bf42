A new test, reset_defaults, checks the reset configuration on the first CUs after core_rst_n; +then=reset_defaults runs it after another test.

--- a/tb/axinite_tb.sv
+++ b/tb/axinite_tb.sv
@@ -66,6 +66,7 @@
 
   // Run settings
   string test_name;
+  string then_name;
   int seed;
   real core_period;
   real ref_start;
@@ -1402,6 +1403,147 @@
     wait_idle(8000);
   endtask
 
+  // Queue CUs without configuration packets, each with an exact winner at one distance of the
+  // reset table. A scene is kept only if its result changes when that table is halved or
+  // doubled, or when a configuration sent before the reset is still in force.
+  bit [7:0] default_tags [$];
+  logic [63:0] default_results [$];
+
+  function automatic void submit_default_plans(logic [127:0] stale [$]);
+    configuration defaults;
+    configuration others [$];
+    int winners [4];
+    defaults = new();
+    for (int scale = 0; scale < 2; scale++) begin
+      configuration other;
+      other = defaults.copy();
+      for (int k = 0; k < 4; k++)
+        other.distance[k] = (scale == 0) ? defaults.distance[k] / 2 : 2 * defaults.distance[k];
+      others.push_back(other);
+    end
+    foreach (stale[n])
+      others.push_back(settings_of(stale[n]));
+    $display("reset distances %0d %0d %0d %0d, %0d other configurations to tell apart", defaults.distance[0],
+             defaults.distance[1], defaults.distance[2], defaults.distance[3], others.size());
+
+    winners = '{4 * 6 + 0, 32 + 4 * 1 + 1, 4 * 3 + 2, 32 + 4 * 7 + 3};
+    for (int n = 0; n < 4; n++) begin
+      cu_plan plan;
+      logic [63:0] expected;
+      bit distinct;
+      int attempts;
+      attempts = 0;
+      do begin
+        plan = new_plan(winners[n] >= 32);
+        attempts++;
+        distinct = scene::hypothesis_original(plan, defaults, winners[n], 0, random);
+        expected = arithmetic::evaluate(scene::plan_unit(plan, defaults), plan.window);
+        distinct = distinct && (expected[53:48] == 6'(winners[n]));
+        foreach (others[m])
+          if (distinct && arithmetic::evaluate(scene::plan_unit(plan, others[m]), plan.window) == expected)
+            distinct = 0;
+      end while (!distinct && attempts < 40);
+      if (!distinct)
+        report_error($sformatf("no scene picks hypothesis %0d only under the reset configuration", winners[n]));
+      $display("CU %02h: the reset configuration picks hypothesis %0d at distance %0d", plan.tag, expected[53:48],
+               defaults.distance[winners[n] % 4]);
+      default_tags.push_back(plan.tag);
+      default_results.push_back(expected);
+      submit(plan);
+    end
+  endfunction
+
+  // Compare each such CU's result with the reset configuration's
+  function automatic void check_default_results();
+    int differing;
+    differing = 0;
+    foreach (default_tags[n]) begin
+      int index;
+      index = find_result(default_tags[n]);
+      if (index < 0) begin
+        report_error($sformatf("no result for tag %02h", default_tags[n]));
+      end else if (result_values[index] != default_results[n]) begin
+        $display("tag %02h: result %016h, the reset configuration gives %016h", default_tags[n], result_values[index],
+                 default_results[n]);
+        differing++;
+      end
+    end
+    if (differing > 0)
+      report_error($sformatf("%0d of %0d CUs after the reset differ from the reset configuration", differing,
+                             default_tags.size()));
+    else
+      $display("%0d CUs after the reset match the reset configuration", default_tags.size());
+    default_tags.delete();
+    default_results.delete();
+  endfunction
+
+  // Check the reset configuration on the first CUs after core_rst_n, from power-up and in
+  // mid-traffic with configurations in several slots
+  task automatic run_reset_defaults();
+    cu_plan plans [$];
+    logic [127:0] stale [$];
+    longint start;
+    watchdog_limit = 40000;
+    candidate_stall = 10;
+    original_stall = 10;
+    reference_stall = 10;
+    result_stall = 10;
+
+    $display("phase: both resets at the minimum length from power-up, then CUs without configuration packets");
+    initial_reset(core_reset_minimum());
+    submit_default_plans(stale);
+    wait_idle(12000);
+    check_default_results();
+
+    $display("phase: core_rst_n at the minimum length while CUs run, configurations in two slots");
+    stale.push_back(settings_packet(700, 8'b0011_0110, 4'b0110, 12, 20, 28, 36));
+    stale.push_back(settings_packet(0, 8'hFF, 4'hF, 6, 12, 24, 48));
+    for (int n = 0; n < 4; n++)
+      plans.push_back(new_plan(n == 0));
+    plans[0].leading.push_back(stale[0]);
+    plans[2].leading.push_back(stale[1]);
+    foreach (plans[n])
+      submit(plans[n]);
+    wait_results(results_seen + 1, 4000);
+    core_step(300);
+
+    // Reset with the core streams idle, so that no beat of the earlier CUs is taken after it
+    start = core_edge;
+    while ((candidate_beats.size() > 0 || candidate_valid || original_beats.size() > 0 || original_valid) &&
+           core_edge - start < 2000)
+      core_step(1);
+    if (candidate_valid || original_valid)
+      report_error("candidate or original stream still busy before the reset");
+    $display("[core %0d] %0d CUs without a result", core_edge, model.pending.size());
+    pulse_core_reset(core_reset_minimum());
+    submit_default_plans(stale);
+    wait_idle(12000);
+    check_default_results();
+
+    $display("phase: core_rst_n at the minimum length in mid-traffic, valid held on the candidate and original streams");
+    stale.push_back(settings_packet(90, 8'hFF, 4'b1101, 40, 3, 17, 9));
+    plans.delete();
+    for (int n = 0; n < 3; n++)
+      plans.push_back(new_plan(n == 1));
+    plans[1].leading.push_back(stale[2]);
+    foreach (plans[n])
+      submit(plans[n]);
+    wait_results(results_seen + 1, 4000);
+    core_step(300);
+    $display("[core %0d] %0d CUs without a result", core_edge, model.pending.size());
+    hold_core_streams(new_plan(0));
+
+    // Pause the reference stream over the reset, so that the reset discards no word of the
+    // held CU's window and that CU, the first after the reset, is evaluated too
+    reference_pause = 1;
+    pulse_core_reset(core_reset_minimum());
+    release_holds();
+    reference_pause = 0;
+    submit_default_plans(stale);
+    wait_idle(12000);
+    check_default_results();
+  endtask
+
   // Stop hypotheses late before the winner. After three CUs with a winner left to chance,
   // each lane gets a winner in rounds of both parities from 2 on, after the hypothesis
   // before it in the lane stops on subblock 13, 14 or 15, with the winner's patches at each
@@ -1947,9 +2089,20 @@
       "backpressure": run_backpressure();
       "displacement": run_displacement();
       "edges": run_edges();
+      "reset_defaults": run_reset_defaults();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
 
+    // Run the reset configuration's test after another in the same run,
+    // since the bench has no room for a run of its own
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("then test %s", then_name);
+      if (then_name == "reset_defaults")
+        run_reset_defaults();
+      else
+        report_error($sformatf("unknown test %s", then_name));
+    end
+
     // Check that nothing more comes out
     wait_idle(20000);
     result_force_high = 1;
