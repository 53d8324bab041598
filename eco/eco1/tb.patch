diff -ruN a/tb/l2s_tb.sv b/tb/l2s_tb.sv
--- a/tb/l2s_tb.sv
+++ b/tb/l2s_tb.sv
@@ -137,6 +137,7 @@
   // ==========================================================================
 
   string  test_name;
+  string  case_folder;
   int     seed;
   int     errors = 0;
   bit     finished = 1'b0;
diff -ruN a/tb/l2s_tb_env.svh b/tb/l2s_tb_env.svh
--- a/tb/l2s_tb_env.svh
+++ b/tb/l2s_tb_env.svh
@@ -6,7 +6,7 @@
   // System state seen by the bench
   // ==========================================================================
 
-  localparam int MAX_LINES = 320;
+  localparam int MAX_LINES = 512;
   localparam int SOUTH_IDS = 128;
   localparam int REMOTE_ID_BASE = 128;
 
@@ -144,6 +144,7 @@
   logic [5:0]   south_epoch = '0;
   logic [5:0]   epoch_floor = '0;
   bit           south_hold = 1'b0;
+  bit           filter_off_sent = 1'b0;
   int           latency_worst = 0;
   int           read_latency_last = 0;
   longint       walk_accept_cycle = 0;
@@ -446,7 +447,7 @@
               lower_snapshot_valid = 1'b0;
             end
           end
-          CFG_SEEDS, CFG_WAY_DISABLE: ;
+          CFG_SEEDS, CFG_WAY_DISABLE, CFG_FILTER_OFF: ;
           default: track.expect_error = 1'b1;
         endcase
       end
@@ -1036,6 +1037,7 @@
     south_own_known = 1'b0;
     south_epoch = '0;
     epoch_floor = '0;
+    filter_off_sent = 1'b0;
     walk_open = 1'b0;
     lower_snapshot_valid = 1'b0;
     restart_histories();
@@ -1321,6 +1323,26 @@
     wait_id(id);
   endtask
 
+  // The bit in wdata[8]; every other payload bit is ignored
+  function automatic line_t filter_off_payload(bit value);
+    line_t payload;
+    payload = random_line();
+    payload[3:0] = 4'(CFG_FILTER_OFF);
+    payload[8]   = value;
+    return payload;
+  endfunction
+
+  task automatic send_filter_off(bit value, output int id);
+    send_config(CFG_FILTER_OFF, filter_off_payload(value), id);
+    filter_off_sent = value;
+  endtask
+
+  task automatic filter_off_and_wait(bit value);
+    int id;
+    send_filter_off(value, id);
+    wait_id(id);
+  endtask
+
   line_t seeds_payload;
 
   function automatic line_t random_seeds();
diff -ruN a/tb/l2s_tb_pkg.sv b/tb/l2s_tb_pkg.sv
--- a/tb/l2s_tb_pkg.sv
+++ b/tb/l2s_tb_pkg.sv
@@ -29,6 +29,7 @@
   localparam int CFG_SEEDS       = 2;
   localparam int CFG_WAY_DISABLE = 3;
   localparam int CFG_WALK_START  = 4;
+  localparam int CFG_FILTER_OFF  = 5;
 
   localparam int OUT_READ  = 0;
   localparam int OUT_WRITE = 1;
diff -ruN a/tb/l2s_tb_tests.svh b/tb/l2s_tb_tests.svh
--- a/tb/l2s_tb_tests.svh
+++ b/tb/l2s_tb_tests.svh
@@ -55,6 +55,7 @@
   int  weight_seeds = 1;
   int  weight_disable = 1;
   int  weight_error = 1;
+  int  weight_filter = 0;
   int  outstanding_limit = 48;
   int  gap_limit = 2;
   int  walk_interval = 3000;
@@ -118,7 +119,7 @@
     request_in_q.push_back(item);
   endtask
 
-  // A write performed at the home by another chiplet, with its notice
+  // A write performed at the home by another chiplet, with its notice unless the link drops it
   task automatic other_write(int index);
     line_t  data;
     mask_t  mask;
@@ -128,10 +129,46 @@
     mask = urange(0, 1) ? '1 : random_partial_mask();
     home_mem[addr] = merge_line(home_value(addr), data, mask);
     hist_push(index, home_mem[addr]);
-    if (rst_notice_n) notice_q.push_back('{addr: addr, epoch: system_epoch[0]});
+    if (rst_notice_n && !link_faulty) notice_q.push_back('{addr: addr, epoch: system_epoch[0]});
     else notices_dropped++;
   endtask
 
+  // ==========================================================================
+  // Notice link faults
+  // ==========================================================================
+
+  // The bench as the system: FILTER_OFF set enters the request queue before the first notice is lost,
+  // again after every core reset, and is cleared only once the link is good. Slot order then puts
+  // every walk of an epoch with lost notices behind the set bit or within the two clear-all walks
+  // that follow its clearing, so reads after each boundary must see every write made elsewhere.
+  bit link_faulty = 1'b0;
+  int link_faults = 0;
+
+  task automatic link_fault_start();
+    int id;
+    send_filter_off(1'b1, id);
+    link_faulty = 1'b1;
+    link_faults++;
+  endtask
+
+  task automatic link_fault_end();
+    int id;
+    link_faulty = 1'b0;
+    send_filter_off(1'b0, id);
+  endtask
+
+  task automatic filter_off_step();
+    int id;
+    if (link_faulty) begin
+      if (urange(0, 1) == 0) link_fault_end();
+      else send_filter_off(1'b1, id);
+    end else if (urange(0, 1) == 0) begin
+      link_fault_start();
+    end else begin
+      send_filter_off(1'(urange(0, 1)), id);
+    end
+  endtask
+
   // Kernel boundary: writes of the epoch done, notices delivered, then walk-start
   task automatic boundary(bit wait_done);
     int id;
@@ -139,6 +176,7 @@
     while (south_writes_open != 0 || notice_q.size() != 0 || remote_writes_open != 0) @(negedge clk_core);
     for (int k = 0; k < line_count; k++) lower_snapshot[k] = line_class[k] == CLASS_OTHER ? hist_len(k) - 1 : lower[k];
     lower_snapshot_valid = 1'b1;
+    if (link_faulty && !filter_off_sent) fail("bench: walk-start with the link faulty and no FILTER_OFF set");
     send_config(CFG_WALK_START, config_payload(CFG_WALK_START, 8'($urandom)), id);
     system_epoch = system_epoch + 6'd1;
     if (wait_done) wait_id(id, 60000);
@@ -150,7 +188,7 @@
     int index;
     int id;
     total = weight_read + weight_write + weight_remote_read + weight_remote_write + weight_other + weight_seeds +
-            weight_disable + weight_error;
+            weight_disable + weight_filter + weight_error;
     choice = urange(0, total - 1);
     if (choice < weight_read) begin
       index = urange(0, line_count - 1);
@@ -193,11 +231,16 @@
       send_config(CFG_WAY_DISABLE, config_payload(CFG_WAY_DISABLE, 8'(disable_mask)), id);
       return;
     end
+    choice -= weight_disable;
+    if (choice < weight_filter) begin
+      filter_off_step();
+      return;
+    end
     if (urange(0, 1) == 0) begin
       index = urange(0, line_count - 1);
       send_south(OP_RESERVED, line_addr[index], line_home[index], random_partial_mask(), random_line(), id);
     end else begin
-      send_config(urange(5, 15), config_payload(urange(5, 15), 8'($urandom)), id);
+      send_config(urange(6, 15), config_payload(urange(6, 15), 8'($urandom)), id);
       south_track[id].config_kind = int'(south_q[$].data[3:0]);
     end
   endtask
@@ -369,6 +412,17 @@
       if (walk_cycles_last > walk_worst) walk_worst = walk_cycles_last;
     end
 
+    // The same with FILTER_OFF set, every line read again before each walk
+    filter_off_and_wait(1'b1);
+    for (int n = 0; n < 2; n++) begin
+      load_lines();
+      wait_cycles(600);
+      boundary(1'b1);
+      note($sformatf("unloaded walk with FILTER_OFF set %0d: %0d cycles", n + 1, walk_cycles_last));
+      if (walk_cycles_last > walk_worst) walk_worst = walk_cycles_last;
+    end
+    filter_off_and_wait(1'b0);
+
     // Mixed traffic for activity
     build_mixed_lines(0, 0);
     weight_other = 0;
@@ -585,6 +639,20 @@
       if (walk_cycles_last > 530) fail($sformatf("unloaded walk took %0d cycles, limit 530", walk_cycles_last));
     end
 
+    // Unloaded walks with FILTER_OFF set, each invalidating every line
+    filter_off_and_wait(1'b1);
+    for (int n = 0; n < 3; n++) begin
+      load_lines();
+      wait_cycles(700);
+      boundary(1'b1);
+      note($sformatf("unloaded walk with FILTER_OFF set %0d: %0d cycles from acceptance to DONE", n + 1, walk_cycles_last));
+      if (walk_cycles_last > 530)
+        fail($sformatf("unloaded walk with FILTER_OFF set took %0d cycles, limit 530", walk_cycles_last));
+    end
+    case_filter_off_behind_walk(1'b0);
+    case_filter_off_behind_walk(1'b1);
+    filter_off_and_wait(1'b0);
+
     // Walk-start right after a walk: waits for the previous walk and its clear
     wait_cycles(700);
     boundary(1'b0);
@@ -603,9 +671,100 @@
     end
     drain();
     note($sformatf("loaded walk: %0d cycles", walk_cycles_last));
+    case_walks_keep_lines();
     finish_run();
   endtask
 
+  // Every set holds lines of the ending epoch. The filter has taken no notice since its clear and
+  // reports nothing, so each walk keeps every line, and no READ after it may send a fill request.
+  // The first walk runs alone and writes every set. The second runs under bursts of READs, in which
+  // the walker yields every other slot and its set results queue up, with gaps between the bursts
+  // in which it has every slot.
+  task automatic case_walks_keep_lines();
+    int     id;
+    int     lost;
+    longint since;
+    case_name = "walks keep a line in every set";
+    note($sformatf("case %s", case_name));
+    for (int set = 0; set < 256; set++) begin
+      if (set % 4 != 0) void'(add_line(make_line(21'($urandom), 8'(set)), set % 3 == 0 ? own : other_chiplet(), CLASS_SOUTH));
+    end
+    load_lines();
+    for (int loaded = 0; loaded < 2; loaded++) begin
+      wait_cycles(700);
+      boundary(1'(!loaded));
+      if (loaded) begin
+        for (int n = 0; n < 1200; n++) begin
+          int index;
+          while (south_q.size() > 3) @(negedge clk_core);
+          if (n % 24 == 23) begin
+            while (south_q.size() != 0) @(negedge clk_core);
+            wait_cycles(urange(4, 16));
+          end
+          index = urange(0, line_count - 1);
+          send_south(OP_READ, line_addr[index], line_home[index], '0, '0, id);
+        end
+      end
+      drain();
+      if (!loaded && walk_cycles_last > 530)
+        fail($sformatf("unloaded walk writing every set took %0d cycles, limit 530", walk_cycles_last));
+      since = cyc;
+      for (int index = 0; index < line_count; index++) send_south(OP_READ, line_addr[index], line_home[index], '0, '0, id);
+      drain();
+      lost = 0;
+      for (int index = 0; index < line_count; index++) if (line_request_last[index] >= since) lost++;
+      note($sformatf("%0s walk writing every set: %0d cycles, %0d of %0d lines refetched after it", loaded ? "loaded" : "unloaded",
+                     walk_cycles_last, lost, line_count));
+      if (lost != 0) fail($sformatf("case '%s': %0d of %0d lines lost by a walk that keeps every line", case_name, lost, line_count));
+    end
+  endtask
+
+  // Every line read, one way of each set at a time
+  task automatic load_lines();
+    int id;
+    for (int way = 0; way < 4; way++) begin
+      for (int index = 0; index < line_count; index++) begin
+        if (index % 4 == way) send_south(OP_READ, line_addr[index], line_home[index], '0, '0, id);
+      end
+      drain();
+    end
+  endtask
+
+  // FILTER_OFF right behind a WALK_START, and a READ behind it. The walker reads at most one set a
+  // cycle, so a walk ends at least 256 cycles after its acceptance, and neither the DONE of
+  // FILTER_OFF nor the READ's DATA may come before then. The order of the two DONEs is free.
+  localparam int WALK_CYCLES_LEAST = 256;
+
+  task automatic case_filter_off_behind_walk(bit value);
+    int     id_walk;
+    int     id_filter;
+    int     id_read;
+    int     index;
+    longint walk_accepted;
+    case_name = $sformatf("FILTER_OFF %0d behind WALK_START", value);
+    note($sformatf("case %s", case_name));
+    wait_cycles(700);
+    index = urange(0, line_count - 1);
+    boundary(1'b0);
+    id_walk = south_q[$].id;
+    send_filter_off(value, id_filter);
+    send_south(OP_READ, line_addr[index], line_home[index], '0, '0, id_read);
+    wait_id(id_walk, 4000);
+    wait_id(id_filter, 4000);
+    wait_id(id_read, 4000);
+    walk_accepted = south_track[id_walk].accept_cycle;
+    $display("FILTER_OFF %0d behind WALK_START: walk DONE at +%0d, FILTER_OFF DONE at +%0d, READ behind it answered at +%0d cycles",
+             value, south_track[id_walk].first_valid - walk_accepted, south_track[id_filter].first_valid - walk_accepted,
+             south_track[id_read].first_valid - walk_accepted);
+    if (south_track[id_filter].first_valid < walk_accepted + WALK_CYCLES_LEAST)
+      fail($sformatf("case '%s': FILTER_OFF answered %0d cycles after the walk started, before the walk could end", case_name,
+                     south_track[id_filter].first_valid - walk_accepted));
+    if (south_track[id_read].first_valid < walk_accepted + WALK_CYCLES_LEAST)
+      fail($sformatf("case '%s': READ behind FILTER_OFF answered %0d cycles after the walk started, before the walk could end",
+                     case_name, south_track[id_read].first_valid - walk_accepted));
+    drain();
+  endtask
+
   // ==========================================================================
   // Run: reset_core
   // ==========================================================================
@@ -641,12 +800,14 @@
     wait_cycles(20);
     start_up();
     sync_epoch();
+    if (link_faulty) filter_off_and_wait(1'b1);
   endtask
 
   task automatic test_reset_core();
     build_mixed_lines(8, 6);
     build_resident_lines(8);
     start_up();
+    link_fault_start();
     walk_interval = 1500;
     next_walk = cyc + 500;
     for (int round = 0; round < 4; round++) begin
@@ -674,7 +835,9 @@
     fork
       random_traffic(1500);
     join
+    link_fault_end();
     drain();
+    note($sformatf("%0d notices lost while FILTER_OFF was set", notices_dropped));
     case_forwarded_read_reset();
     case_errors_before_own();
     case_epoch_after_reset();
@@ -725,7 +888,8 @@
     after_core_reset();
   endtask
 
-  // A5: ERRORs before OWN_CHIPLET with the response port held, then op 3 and configuration kinds 5 to 15
+  // A5: ERRORs before OWN_CHIPLET with the response port held, then op 3, FILTER_OFF and configuration
+  // kinds 6 to 15
   task automatic case_errors_before_own();
     int id;
     int ids [$];
@@ -764,7 +928,9 @@
       responses_before = rsp_count;
       hold_until[3] = cyc + 200;
       ids.delete();
-      for (int kind = 5; kind <= 15; kind++) begin
+      send_filter_off(1'(urange(0, 1)), id);
+      ids.push_back(id);
+      for (int kind = 6; kind <= 15; kind++) begin
         send_config(kind, config_payload(kind, 8'($urandom)), id);
         ids.push_back(id);
       end
@@ -775,7 +941,7 @@
         ids.push_back(id);
       end
       foreach (ids[n]) wait_id(ids[n], 2000);
-      $display("A5 op 3 and configuration kinds 5 to 15 %0s OWN_CHIPLET: %0d responses to %0d requests",
+      $display("A5 op 3, FILTER_OFF and configuration kinds 6 to 15 %0s OWN_CHIPLET: %0d responses to %0d requests",
                round == 0 ? "before" : "after", rsp_count - responses_before, ids.size());
       if (rsp_count - responses_before != ids.size())
         fail($sformatf("case '%s': %0d responses to %0d requests", case_name, rsp_count - responses_before, ids.size()));
@@ -1095,13 +1261,14 @@
 
   task automatic test_reset_notice();
     int id;
-    play_case_file("tests/cases/reset_notice.hex");
+    play_case_file({case_folder, "/reset_notice.hex"});
     restart_histories();
     build_mixed_lines(8, 6);
     config_and_wait(CFG_SEEDS, random_seeds());
     system_epoch = south_epoch;
     walk_interval = 1200;
     next_walk = cyc + 300;
+    weight_filter = 1;
 
     // Pulses in mid-traffic, during a walk and during the clear after it
     for (int round = 0; round < 3; round++) begin
@@ -1143,6 +1310,7 @@
     fork
       random_traffic(2500);
     join
+    note($sformatf("%0d notice link faults covered by FILTER_OFF, %0d notices lost", link_faults, notices_dropped));
     finish_run();
   endtask
 
@@ -1151,7 +1319,7 @@
   // ==========================================================================
 
   task automatic test_cases(string name, bit random_part);
-    play_case_file({"tests/cases/", name, ".hex"});
+    play_case_file({case_folder, "/", name, ".hex"});
     if (random_part) begin
       restart_histories();
       build_mixed_lines(6, 6);
@@ -1182,6 +1350,7 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if ($test$plusargs("verbose")) verbose = 1'b1;
     if ($test$plusargs("memory_writes_late")) memory_writes_late = 1'b1;
+    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "build/eco1/src/tests/cases";
     void'($urandom(seed));
     own = 3'(urange(0, 7));
     slice_select = 5'(urange(1, 31));
