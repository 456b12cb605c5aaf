--- a/tb/attn_tb_pkg.sv
+++ b/tb/attn_tb_pkg.sv
@@ -270,11 +270,21 @@
   // Pass parameters
   // ===========================================================================
 
+  // From release 1.2 an element is kept when its draw is at most
+  // DROP_THRESHOLD, so 255 keeps every element, as 0 did in release 1.1
+  localparam logic [7:0] KEEP_ALL = 8'd255;
+
+  // The threshold of release 1.2 that keeps the share of elements that
+  // `threshold` kept in release 1.1: (256 - T) / 256 there, (T + 1) / 256 here
+  function automatic logic [7:0] threshold_of_11(input int threshold);
+    return 8'(255 - threshold);
+  endfunction
+
   function automatic pass_params_t random_params(input int keys, input int rows);
     pass_params_t params;
     params.scale     = {1'b0, 8'($urandom_range(126, 122)), 23'($urandom)};
     params.factor    = 32'h3F800000;
-    params.threshold = 8'd0;
+    params.threshold = KEEP_ALL;
     params.seed_lo   = $urandom;
     params.seed_hi   = $urandom;
     params.head      = 15'($urandom);
@@ -295,6 +305,87 @@
   endfunction
 
   // ===========================================================================
+  // Keep rule of release 1.2 at its edge
+  // ===========================================================================
+
+  // The specification keeps an element when its mask draw is at most
+  // DROP_THRESHOLD. The bench works the rule out itself, from the draws of
+  // section 2.6, and does not take it from the model. An element is at the
+  // edge when its draw equals the threshold (kept) or the threshold plus
+  // one (dropped); a comparison that is off by one changes it.
+  typedef struct packed {
+    logic [11:0] kept;      // positions with a draw equal to the threshold
+    logic [11:0] dropped;   // positions with a draw one above it
+  } edge_draws_t;
+
+  // Positions below ROWS whose draws over the pass's keys meet the edge
+  function automatic edge_draws_t edge_draws(input pass_params_t params);
+    edge_draws_t found;
+    logic [7:0]  draw;
+    found = '0;
+    for (int position = 0; position < 12 && position < int'(params.rows); position++) begin
+      for (int key = 0; key < int'(params.keys); key++) begin
+        draw = mask_draw(params, position, key);
+        found.kept[position] |= draw == params.threshold;
+        found.dropped[position] |= params.threshold != 8'd255 && draw == params.threshold + 8'd1;
+      end
+    end
+    return found;
+  endfunction
+
+  // Random parameters whose draws reach both sides of the edge at one of
+  // `positions` (the kept side alone at 255, which has no dropped side).
+  // Each try is a new seed and key base.
+  function automatic pass_params_t edge_params(input int keys, input int rows,
+                                               input logic [7:0] threshold,
+                                               input logic [11:0] positions);
+    pass_params_t params;
+    edge_draws_t  found;
+    for (int tries = 0; tries < 100000; tries++) begin
+      params = random_params(keys, rows);
+      params.threshold = threshold;
+      found = edge_draws(params);
+      if ((found.kept & positions) != 0
+          && (threshold == 8'd255 || (found.dropped & positions) != 0)) begin
+        return params;
+      end
+    end
+    $fatal(1, "attn_tb_pkg: no parameters put %0d keys on the edge of threshold %0d", keys,
+           threshold);
+    return params;
+  endfunction
+
+  // Edge elements checked at the ports in the whole run, by threshold
+  int          edge_kept_count [256];
+  int          edge_dropped_count [256];
+  logic [11:0] edge_kept_positions = '0;
+  logic [11:0] edge_dropped_positions = '0;
+  int          edge_mismatches = 0;
+
+  function automatic string edge_summary();
+    string text;
+    int    kept;
+    int    dropped;
+    kept = 0;
+    dropped = 0;
+    foreach (edge_kept_count[threshold]) begin
+      kept += edge_kept_count[threshold];
+      dropped += edge_dropped_count[threshold];
+    end
+    text = $sformatf("keep rule: %0d elements kept at draw = threshold, %0d dropped at draw = threshold + 1",
+                     kept, dropped);
+    text = {text, $sformatf(" (positions %03h and %03h);", edge_kept_positions,
+                            edge_dropped_positions)};
+    foreach (edge_kept_count[threshold]) begin
+      if (edge_kept_count[threshold] > 0 || edge_dropped_count[threshold] > 0) begin
+        text = {text, $sformatf(" T=%0d: %0d/%0d", threshold, edge_kept_count[threshold],
+                                edge_dropped_count[threshold])};
+      end
+    end
+    return text;
+  endfunction
+
+  // ===========================================================================
   // One pass with its stimulus, model and progress
   // ===========================================================================
 
@@ -322,6 +413,12 @@
     longint         end_cycle;
     real            end_ns;
 
+    // Edge elements of the keep rule whose dS was checked at a port, and
+    // whether the pass must have both sides of the edge checked
+    int             edge_kept;
+    int             edge_dropped;
+    bit             edge_required;
+
     function new(input pass_params_t pass_params, input int pass_number);
       params = pass_params;
       keys = int'(pass_params.keys);
@@ -340,6 +437,94 @@
       first_query_cycle = -1;
       end_cycle = -1;
       end_ns = 0.0;
+      edge_kept = 0;
+      edge_dropped = 0;
+      edge_required = 1'b0;
+    endfunction
+
+    // dS of one element as the specification gives it with keep chosen
+    function logic [15:0] ds_with_keep(input int key, input int position, input logic keep);
+      logic [15:0] ds_value;
+      logic [15:0] pp_value;
+      scalar(params, position, dot_fp32(model.q[position], k_key[key]),
+             dot_fp32(model.dout[position], v_key[key]), model.l[position], model.d[position],
+             keep, ds_value, pp_value);
+      return ds_value;
+    endfunction
+
+    // Judges a dS value seen at a port against the keep rule of release 1.2,
+    // worked out here from the draw: an element is kept when its draw is at
+    // most DROP_THRESHOLD. Elements at the edge whose dS depends on keep are
+    // counted. Returns an empty string, or what was wrong.
+    function string edge_check(input int key, input int position, input logic [15:0] seen);
+      logic [7:0]  draw;
+      logic        kept;
+      logic [15:0] ds_kept;
+      logic [15:0] ds_dropped;
+      if (position >= rows) begin
+        return "";
+      end
+      draw = mask_draw(params, position, key);
+      if (draw != params.threshold && (params.threshold == 8'd255 || draw != params.threshold + 8'd1)) begin
+        return "";
+      end
+      ds_kept = ds_with_keep(key, position, 1'b1);
+      ds_dropped = ds_with_keep(key, position, 1'b0);
+      if (ds_kept === ds_dropped) begin
+        return "";
+      end
+      kept = draw <= params.threshold;
+      if (seen !== (kept ? ds_kept : ds_dropped)) begin
+        edge_mismatches++;
+        return $sformatf("keep rule: pass %0d key %0d position %0d, draw %0d, threshold %0d: dS %h, expected %h (%s), %h if %s",
+                         number, key, position, draw, params.threshold, seen,
+                         kept ? ds_kept : ds_dropped, kept ? "kept" : "dropped",
+                         kept ? ds_dropped : ds_kept, kept ? "dropped" : "kept");
+      end
+      if (kept) begin
+        edge_kept++;
+        edge_kept_count[params.threshold]++;
+        edge_kept_positions[position] = 1'b1;
+      end
+      else begin
+        edge_dropped++;
+        edge_dropped_count[params.threshold]++;
+        edge_dropped_positions[position] = 1'b1;
+      end
+      return "";
+    endfunction
+
+    // Positions among `positions` with an element on each side of the edge
+    // whose dS depends on keep, so that the pass can show the edge
+    function edge_draws_t edge_visible(input logic [11:0] positions);
+      edge_draws_t visible;
+      logic [7:0]  draw;
+      visible = '0;
+      for (int position = 0; position < 12 && position < rows; position++) begin
+        if (positions[position]) begin
+          for (int key = 0; key < keys; key++) begin
+            draw = mask_draw(params, position, key);
+            if ((draw == params.threshold || params.threshold != 8'd255
+                 && draw == params.threshold + 8'd1)
+                && ds_with_keep(key, position, 1'b1) !== ds_with_keep(key, position, 1'b0)) begin
+              visible.kept[position] |= draw == params.threshold;
+              visible.dropped[position] |= draw != params.threshold;
+            end
+          end
+        end
+      end
+      return visible;
+    endfunction
+
+    function bit edge_ready(input logic [11:0] positions);
+      edge_draws_t visible;
+      visible = edge_visible(positions);
+      return visible.kept != 0 && (params.threshold == 8'd255 || visible.dropped != 0);
+    endfunction
+
+    // Both sides of the edge were checked, the kept side alone at 255
+    function bit edge_met();
+      return edge_kept > 0 && (params.threshold == 8'd255 || edge_dropped > 0);
     endfunction
 
     // Rows first, since set_key works out every position's results
--- a/tb/attn_tile_tb.sv
+++ b/tb/attn_tile_tb.sv
@@ -148,6 +148,7 @@
     logic [15:0] value;
     int          key;
     int          pass;
+    attn_tb_pass source;
   } own_t;
 
   feed_t       feed [$];
@@ -321,6 +322,7 @@
         value.value = current.model.ds(driven_beat / 16, position);
         value.key = driven_beat / 16;
         value.pass = current.number;
+        value.source = current;
         own.push_back(value);
         keys_seen++;
       end
@@ -381,6 +383,7 @@
     sample_t previous;
     own_t    value;
     bit      near;
+    string   edge_error;
     if (!checking || cycle < 2) begin
       return;
     end
@@ -410,6 +413,10 @@
     value = own.pop_front();
     expect_equal({dsout_tag, dsout_data}, {4'(position), value.value},
                  $sformatf("own dS of pass %0d key %0d", value.pass, value.key));
+    edge_error = value.source.edge_check(value.key, position, dsout_data);
+    if (edge_error != "") begin
+      fail(edge_error);
+    end
   endfunction
 
   // The stream registers load kin_kv and the lane results at every edge of
@@ -496,6 +503,21 @@
     return make_pass(random_params(keys, rows), MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
   endfunction
 
+  // A pass of this threshold with an element on each side of the keep
+  // rule's edge at this tile's position, whose dS shows which side it is on
+  function automatic attn_tb_pass edge_pass(input int keys, input logic [7:0] threshold,
+                                            input logic [31:0] factor);
+    pass_params_t params;
+    attn_tb_pass  pass;
+    do begin
+      params = edge_params(keys, 12, threshold, 12'(1) << position);
+      params.factor = factor;
+      pass = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
+    end while (!pass.edge_ready(12'(1) << position));
+    pass.edge_required = 1'b1;
+    return pass;
+  endfunction
+
   task automatic clk_cycles(input int count);
     repeat (count) @(posedge clk);
   endtask
@@ -530,9 +552,19 @@
     feed_pass(pass, bubble_pct, gap);
   endtask
 
+  // A pass that must show the keep rule's edge fails without both sides checked
+  function automatic void expect_edge(input attn_tb_pass pass, input string when);
+    checks++;
+    if (pass.edge_required && !pass.edge_met()) begin
+      fail($sformatf("%s: pass %0d with threshold %0d checked %0d kept and %0d dropped elements at the keep rule's edge, both sides expected",
+                     when, pass.number, pass.params.threshold, pass.edge_kept, pass.edge_dropped));
+    end
+  endfunction
+
   task automatic run_pass(input attn_tb_pass pass, input int bubble_pct, input int gap);
     start_feed(pass, bubble_pct, gap);
     drain($sformatf("pass %0d", pass.number));
+    expect_edge(pass, $sformatf("pass %0d", pass.number));
     half_cycle();
     kin_wake = 1'b0;
   endtask
@@ -589,6 +621,78 @@
       params.factor = factors[index];
       run_pass(make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN), 5, 2);
     end
+    run_keep_edges();
+  endtask
+
+  // Release 1.2 keeps an element when its draw is at most DROP_THRESHOLD.
+  // Thresholds 0, 1, 254 and 255 each get a pass with draws on both sides
+  // of the edge at this position. Then one seed and key base, with draws
+  // 0, 1, 2, 254 and 255 among its keys, runs with thresholds 254, 1, 0 and
+  // 255, each loaded with the parameter words of its pass, the last two
+  // passes back to back.
+  task automatic run_keep_edges();
+    logic [7:0]   edges [4] = '{8'd0, 8'd1, 8'd254, 8'd255};
+    logic [7:0]   changes [4] = '{8'd254, 8'd1, 8'd0, 8'd255};
+    logic [31:0]  factors [4] = '{32'h3FC00000, 32'h40800000, 32'h3F800000, 32'h3F8CCCCD};
+    logic [7:0]   needed [5] = '{8'd0, 8'd1, 8'd2, 8'd254, 8'd255};
+    pass_params_t params;
+    attn_tb_pass  pass;
+    attn_tb_pass  list [4];
+    bit           present [5];
+    bit           all_present;
+    logic [7:0]   draw;
+    int           tries;
+
+    foreach (edges[index]) begin
+      run_pass(edge_pass(16, edges[index], factors[index]), 5, 2);
+    end
+
+    tries = 0;
+    do begin
+      params = random_params(48, 12);
+      present = '{default: 1'b0};
+      for (int key = 0; key < 48; key++) begin
+        draw = mask_draw(params, position, key);
+        foreach (needed[value]) begin
+          present[value] |= draw == needed[value];
+        end
+      end
+      all_present = 1'b1;
+      foreach (present[value]) begin
+        all_present &= present[value];
+      end
+
+      // Each pass draws its own values, which must let the edge show
+      if (all_present) begin
+        foreach (changes[index]) begin
+          params.threshold = changes[index];
+          list[index] = make_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
+          list[index].edge_required = 1'b1;
+          all_present &= list[index].edge_ready(12'(1) << position);
+        end
+      end
+      tries++;
+    end while (!all_present && tries < 200000);
+    run_pass(list[0], 5, 2);
+    run_pass(list[1], 0, 2);
+    start_feed(list[2], 0, 2);
+    start_feed(list[3], 0, 2);
+    drain("passes of thresholds 0 and 255 back to back");
+    expect_edge(list[2], "threshold 0 loaded after a pass");
+    expect_edge(list[3], "threshold 255 loaded right behind a pass");
+    half_cycle();
+    kin_wake = 1'b0;
+
+    // Every threshold of the edge was seen on both of its sides
+    foreach (edges[index]) begin
+      checks++;
+      if (edge_kept_count[edges[index]] == 0
+          || edges[index] != 8'd255 && edge_dropped_count[edges[index]] == 0) begin
+        fail($sformatf("threshold %0d: %0d kept and %0d dropped elements at the edge were checked",
+                       edges[index], edge_kept_count[edges[index]],
+                       edge_dropped_count[edges[index]]));
+      end
+    end
   endtask
 
   // Positions at and above ROWS have no row, and subnormal running values still flush
@@ -617,7 +721,7 @@
     mixed = '{special: 10, subnormal: 10, nan: 2};
     acc_mixed = '{special: 10, subnormal: 15, nan: 3};
     params = random_params(12, 12);
-    params.threshold = 8'd30;
+    params.threshold = threshold_of_11(30);
     run_pass(make_pass(params, mixed, mixed, acc_mixed, '{special: 10, subnormal: 10, nan: 5}),
              10, 2);
 
@@ -640,12 +744,12 @@
     params = random_params(4, 12);
     params.scale = 32'hFF800000;
     params.factor = 32'h7F800000;
-    params.threshold = 8'd100;
+    params.threshold = threshold_of_11(100);
     run_pass(make_pass(params, mixed, MIX_PLAIN, acc_mixed, MIX_PLAIN), 0, 2);
     params = random_params(4, 12);
     params.scale = 32'h00400000;
     params.factor = 32'h80000000;
-    params.threshold = 8'd40;
+    params.threshold = threshold_of_11(40);
     run_pass(make_pass(params, MIX_PLAIN, mixed, acc_mixed, mixed), 0, 2);
 
     // p near 2^120 overflows dS and p', and a factor of 2^120 overflows dp' - D
@@ -743,9 +847,12 @@
     end
   endtask
 
-  // kin_reset while keys stream, while rows load and while dS waits to leave
+  // kin_reset while keys stream, while rows load and while dS waits to leave.
+  // The first pass after each reset has draws on both sides of the keep
+  // rule's edge at the tile's new position.
   task automatic run_reset();
     attn_tb_pass pass;
+    logic [7:0]  edges [3] = '{8'd1, 8'd254, 8'd0};
     chain_load = 1;
     for (int stage = 0; stage < 3; stage++) begin
       pass = plain_pass(10, 12);
@@ -759,7 +866,7 @@
       half_cycle();
       kin_wake = 1'b0;
       clk_cycles(20);
-      run_pass(plain_pass(5, 12), 5, 2);
+      run_pass(edge_pass(5, edges[stage], 32'h3FA00000), 5, 2);
     end
   endtask
 
@@ -813,7 +920,8 @@
   // ===========================================================================
 
   function automatic void finish_run();
-    $display("test %s: %0d checks, %0d mismatches", test_name, checks, errors);
+    $display("%s", edge_summary());
+    $display("test %s: %0d checks, %0d mismatches, %0d cycles", test_name, checks, errors, cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
     end
--- a/tb/attn_grad_tb.sv
+++ b/tb/attn_grad_tb.sv
@@ -247,6 +247,31 @@
     return new_pass(random_params(keys, rows), MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
   endfunction
 
+  // Thresholds at the ends of the range, in turn
+  logic [7:0] edge_thresholds [4] = '{8'd0, 8'd1, 8'd254, 8'd255};
+  int         edge_turn = 0;
+  int         edge_passes = 0;
+
+  function automatic logic [7:0] next_edge_threshold();
+    edge_turn++;
+    return edge_thresholds[(edge_turn - 1) % 4];
+  endfunction
+
+  // A pass with elements on both sides of the keep rule's edge (draw equal
+  // to the threshold, kept, and one above it, dropped), whose dS shows the
+  // side. The pass fails when it ends without both sides checked.
+  function automatic attn_tb_pass edge_pass(input int keys, input int rows,
+                                            input logic [7:0] threshold);
+    pass_params_t params;
+    attn_tb_pass  pass;
+    do begin
+      params = edge_params(keys, rows, threshold, 12'hFFF);
+      pass = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
+    end while (!pass.edge_ready(12'hFFF));
+    pass.edge_required = 1'b1;
+    return pass;
+  endfunction
+
   function automatic bit pass_done(input attn_tb_pass pass);
     return pass.key_taken == pass.beats() && pass.out_seen == pass.beats()
            && pass.ds_seen == 6 * pass.keys;
@@ -303,6 +328,7 @@
     attn_tb_pass pass;
     int          key;
     int          beat;
+    string       edge_error;
 
     if (ds_valid === 1'b0 || !checking) begin
       return;
@@ -337,6 +363,12 @@
     expect_equal(ds_data, pass.ds_beat(key, beat),
                  $sformatf("pass %0d key %0d dS beat %0d (rows %0d, %0d)", pass.number, key,
                            beat, 2 * beat, 2 * beat + 1));
+    for (int half = 0; half < 2; half++) begin
+      edge_error = pass.edge_check(key, 2 * beat + half, ds_data[16*half +: 16]);
+      if (edge_error != "") begin
+        fail(edge_error);
+      end
+    end
     pass.ds_seen++;
   endfunction
 
@@ -346,6 +378,14 @@
       pass = passes.pop_front();
       pass.end_cycle = cycle;
       pass.end_ns = now_ns();
+      if (pass.edge_required) begin
+        checks++;
+        edge_passes++;
+        if (!pass.edge_met()) begin
+          fail($sformatf("pass %0d with threshold %0d checked %0d kept and %0d dropped elements at the keep rule's edge, both sides expected",
+                         pass.number, pass.params.threshold, pass.edge_kept, pass.edge_dropped));
+        end
+      end
       last_done = pass;
       key_window_cycles += pass.last_key_cycle - pass.first_key_cycle + 1;
       key_window_scores += 12 * pass.keys;
@@ -845,7 +885,7 @@
 
     foreach (sizes[index]) begin
       params = random_params(sizes[index], 12);
-      params.threshold = 8'(16 * index);
+      params.threshold = threshold_of_11(16 * index);
       params.factor = 32'h3F880000;
       list.push_back(new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN));
     end
@@ -936,8 +976,129 @@
       run_pass(new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN));
       wait_idle("after a dropout pass");
     end
+    run_keep_edges();
+    run_threshold_writes();
+    expect_edges_seen();
   endtask
 
+  // Release 1.2 keeps an element when its draw is at most DROP_THRESHOLD.
+  // Passes of thresholds 0, 1, 254 and 255 in turn, each with elements on
+  // both sides of the edge, chosen among many seeds and key bases for the
+  // positions whose sides were not yet seen, until every tile has shown
+  // both sides
+  task automatic run_keep_edges();
+    logic [11:0]  kept_left;
+    logic [11:0]  dropped_left;
+    logic [7:0]   threshold;
+    pass_params_t params;
+    pass_params_t best;
+    edge_draws_t  found;
+    edge_draws_t  visible;
+    attn_tb_pass  pass;
+    int           score;
+    int           best_score;
+    int           count;
+
+    kept_left = '1;
+    dropped_left = '1;
+    count = 0;
+    while ((kept_left | dropped_left) != 0 && count < 40) begin
+      threshold = next_edge_threshold();
+      do begin
+        best_score = -1;
+        for (int candidate = 0; candidate < 256; candidate++) begin
+          params = edge_params(32, 12, threshold, 12'hFFF);
+          found = edge_draws(params);
+          score = $countones(found.kept & kept_left) + $countones(found.dropped & dropped_left);
+          if (score > best_score) begin
+            best = params;
+            best_score = score;
+          end
+        end
+        pass = new_pass(best, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
+        visible = pass.edge_visible(12'hFFF);
+      end while (!pass.edge_ready(12'hFFF));
+      pass.edge_required = 1'b1;
+      kept_left &= ~visible.kept;
+      dropped_left &= ~visible.dropped;
+      run_pass(pass);
+      count++;
+    end
+    wait_idle("after the passes on the keep rule's edge");
+    $display("keep rule: %0d passes on the edge, positions left %03h kept and %03h dropped", count,
+             kept_left, dropped_left);
+  endtask
+
+  // DROP_THRESHOLD written through the register port between passes of one
+  // seed and key base, whose draws put elements on both sides of the edges
+  // of 254, 1, 0 and 255. The threshold of the pending pass is written while
+  // the one before runs, a write while that pass is pending has no effect,
+  // and the last two thresholds are written alone between idle passes.
+  task automatic run_threshold_writes();
+    logic [7:0]   changes [4] = '{8'd254, 8'd1, 8'd0, 8'd255};
+    pass_params_t params;
+    attn_tb_pass  list [4];
+    bit           ready;
+    logic [31:0]  status;
+
+    do begin
+      params = edge_params(32, 12, 8'd254, 12'hFFF);
+      ready = 1'b1;
+      foreach (changes[index]) begin
+        params.threshold = changes[index];
+        list[index] = new_pass(params, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN, MIX_PLAIN);
+        list[index].edge_required = 1'b1;
+        ready &= list[index].edge_ready(12'hFFF);
+      end
+    end while (!ready);
+
+    program_pass(list[0]);
+    start_pass(list[0]);
+    do begin
+      read_status(status);
+    end while (status[STATUS_PENDING] !== 1'b0);
+    reg_write_word(ADDR_THRESHOLD, 32'(list[1].params.threshold));
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after writing DROP_THRESHOLD while a pass runs");
+    reg_expect(ADDR_THRESHOLD, 32'(list[1].params.threshold), "DROP_THRESHOLD written while a pass runs");
+    start_pass(list[1]);
+    reg_write_word(ADDR_THRESHOLD, 32'd77);
+    reg_expect(ADDR_STATUS, 32'hB, "STATUS after writing DROP_THRESHOLD while a pass is pending");
+    reg_expect(ADDR_THRESHOLD, 32'(list[1].params.threshold), "DROP_THRESHOLD after a write while a pass is pending");
+    reg_write_word(ADDR_STATUS, 32'h8);
+    if (!expected(list[0])) begin
+      fail("the pass of threshold 254 ended before the threshold of the next was written");
+    end
+    wait_pass(list[0]);
+    wait_pass(list[1]);
+    wait_idle("after the threshold written while a pass ran");
+
+    for (int index = 2; index < 4; index++) begin
+      reg_write_word(ADDR_THRESHOLD, 32'(list[index].params.threshold));
+      start_pass(list[index]);
+      wait_pass(list[index]);
+      wait_idle($sformatf("after the threshold %0d written alone", list[index].params.threshold));
+    end
+  endtask
+
+  // Every threshold at an end of the range was seen on both sides of its
+  // edge, the kept side alone at 255, and so was every position
+  function automatic void expect_edges_seen();
+    foreach (edge_thresholds[index]) begin
+      checks++;
+      if (edge_kept_count[edge_thresholds[index]] == 0
+          || edge_thresholds[index] != 8'd255 && edge_dropped_count[edge_thresholds[index]] == 0) begin
+        fail($sformatf("threshold %0d: %0d kept and %0d dropped elements at the edge were checked",
+                       edge_thresholds[index], edge_kept_count[edge_thresholds[index]],
+                       edge_dropped_count[edge_thresholds[index]]));
+      end
+    end
+    checks++;
+    if (edge_kept_positions != 12'hFFF || edge_dropped_positions != 12'hFFF) begin
+      fail($sformatf("positions %03h kept and %03h dropped an element at the keep rule's edge, every one expected",
+                     edge_kept_positions, edge_dropped_positions));
+    end
+  endfunction
+
   // Every position takes the same rows, so a fault in any one tile shows
   function automatic void same_rows(input attn_tb_pass pass, input logic [511:0] q,
                                     input logic [511:0] dout, input logic [31:0] l,
@@ -1113,7 +1274,7 @@
     mixed = '{special: 10, subnormal: 10, nan: 2};
     acc_mixed = '{special: 10, subnormal: 15, nan: 3};
     params = random_params(8, 12);
-    params.threshold = 8'd30;
+    params.threshold = threshold_of_11(30);
     run_pass(new_pass(params, mixed, mixed, acc_mixed, '{special: 10, subnormal: 10, nan: 5}));
 
     // Products of 448 by 448 fill the dot-product range
@@ -1136,12 +1297,12 @@
     params = random_params(4, 9);
     params.scale = 32'hFF800000;
     params.factor = 32'h7F800000;
-    params.threshold = 8'd100;
+    params.threshold = threshold_of_11(100);
     run_pass(new_pass(params, mixed, MIX_PLAIN, acc_mixed, MIX_PLAIN));
     params = random_params(4, 12);
     params.scale = 32'h00400000;
     params.factor = 32'h80000000;
-    params.threshold = 8'd40;
+    params.threshold = threshold_of_11(40);
     run_pass(new_pass(params, MIX_PLAIN, mixed, acc_mixed, mixed));
 
     // p near 2^120 overflows dS and p', and a factor of 2^120 overflows dp' - D
@@ -1233,7 +1394,7 @@
       read_status(status);
       wait_notice_clear("after a core reset");
       wait_idle("after a core reset");
-      run_pass(plain_pass(3, 12));
+      run_pass(edge_pass(3, 12, next_edge_threshold()));
       wait_idle("after the pass that follows a core reset");
     end
 
@@ -1251,7 +1412,7 @@
       clk_cycles(100);
       wait_notice_clear("after a 1.2 ns core reset");
       wait_idle("after a 1.2 ns core reset");
-      run_pass(plain_pass(2, 12));
+      run_pass(edge_pass(2, 12, next_edge_threshold()));
       wait_idle("after the pass that follows a 1.2 ns core reset");
     end
   endtask
@@ -1264,7 +1425,7 @@
     logic [31:0] status;
     real         phases [10] = '{0.0, 1.1, 2.5, 4.0, 6.3, 8.8, 11.0, 13.7, 16.2, 20.0};
 
-    pass = plain_pass(4, 12);
+    pass = edge_pass(4, 12, next_edge_threshold());
     program_pass(pass);
     #(0.4ns);
     core_reset_low();
@@ -1329,7 +1490,7 @@
     wait_notice_clear("after a 2 ns core reset");
     clk_cycles(300);
     wait_idle("after a 2 ns core reset");
-    run_pass(plain_pass(3, 12));
+    run_pass(edge_pass(3, 12, next_edge_threshold()));
     wait_idle("after the pass that follows a 2 ns core reset");
 
     // A 1.2 ns core reset just after a cfg_clk edge, over with a pending pass,
@@ -1354,7 +1515,7 @@
       wait_notice_clear("after a 1.2 ns core reset with a pass pending");
       wait_idle("after a 1.2 ns core reset with a pass pending");
     end
-    run_pass(plain_pass(3, 12));
+    run_pass(edge_pass(3, 12, next_edge_threshold()));
     wait_idle("after the pass that follows the 1.2 ns core resets");
 
     // The request of a pass shorter than its handshake stays high after the
@@ -1380,7 +1541,7 @@
     real         phases [9] = '{0.4, 5.0, 8.5, 9.3, 9.9, 10.3, 10.8, 11.8, 14.0};
     int          waited;
 
-    pass = plain_pass(24, 12);
+    pass = edge_pass(24, 12, next_edge_threshold());
     program_pass(pass);
     start_pass(pass);
     do begin
@@ -1423,7 +1584,7 @@
     wait_idle("after the configuration reset mid-pass");
 
     // A pending pass behind a running one is dropped
-    pass = plain_pass(16, 12);
+    pass = edge_pass(16, 12, next_edge_threshold());
     second = plain_pass(4, 12);
     program_pass(pass);
     start_pass(pass);
@@ -1447,7 +1608,7 @@
 
     // START on an idle core runs or is dropped, and BUSY tells which
     foreach (phases[index]) begin
-      pass = plain_pass(24, 12);
+      pass = edge_pass(24, 12, next_edge_threshold());
       program_pass(pass);
       passes.push_back(pass);
       start_cut(phases[index]);
@@ -1478,6 +1639,21 @@
       clk_cycles(200);
       wait_idle("after the configuration reset against START");
     end
+
+    // Configuration reset alone on an idle block, then a pass on the keep
+    // rule's edge written and started afresh
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      @(posedge cfg_clk);
+      #(3.1ns);
+      cfg_rst_n = 1'b0;
+      cfg_cycles(2);
+      #(1.9ns);
+      cfg_rst_n = 1'b1;
+      cfg_cycles(6);
+      reg_expect(ADDR_STATUS, 32'h0, "STATUS after a configuration reset of an idle block");
+      run_pass(edge_pass(4, 12, next_edge_threshold()));
+      wait_idle("after the pass that follows a configuration reset of an idle block");
+    end
   endtask
 
   // Register outcomes one by one
@@ -1613,7 +1789,7 @@
     wait_notice_clear("after a core reset of an idle block");
     wait_idle("after a core reset of an idle block");
     gates_stop(release_edge, 200, "after a core reset of an idle block");
-    run_pass(plain_pass(4, 12));
+    run_pass(edge_pass(4, 12, next_edge_threshold()));
     wait_idle("after the pass that follows a core reset of an idle block");
     gates_stop(last_done.end_cycle, 200, "after the last pass");
   endtask
@@ -1653,7 +1829,9 @@
       fail($sformatf("%0d passes still expected at the end", passes.size()));
     end
     check_order();
-    $display("test %s: %0d checks, %0d mismatches", test_name, checks, errors);
+    $display("%s", edge_summary());
+    $display("keep rule: %0d passes checked on both sides of the edge", edge_passes);
+    $display("test %s: %0d checks, %0d mismatches, %0d cycles", test_name, checks, errors, cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
     end
@@ -1686,7 +1864,7 @@
     case (test_name)
       "workload":    begin deadline_ns = 40000.0; run_workload(); end
       "stall":       begin deadline_ns = 20000.0; run_stall(); end
-      "dropout":     begin deadline_ns = 20000.0; run_dropout(); end
+      "dropout":     begin deadline_ns = 80000.0; run_dropout(); end
       "special":     begin deadline_ns = 40000.0; run_special(); end
       "rows":        begin deadline_ns = 20000.0; run_rows(); end
       "core_reset":  begin deadline_ns = 60000.0; run_core_reset(); end
