--- a/tb/txp_model.sv
+++ b/tb/txp_model.sv
@@ -45,7 +45,7 @@
   localparam logic [11:0] ADDR_GROUPS      = 12'h020;
   localparam logic [11:0] ADDR_GROUP_BASE  = 12'h100;
   localparam logic [11:0] ADDR_COUNT_BASE  = 12'h300;
-  localparam logic [31:0] ID_VALUE         = 32'h5458_5002;
+  localparam logic [31:0] ID_VALUE         = 32'h5458_5003;
   localparam int          GROUP_DEFAULT    = 32;
   localparam int          GROUP_MAX        = 40;
 
@@ -91,18 +91,19 @@
 
   typedef logic [127:0] word_t;
 
-  // One write of bypass_disable: a frame whose rin_start falls after first_edge, up to last_edge, takes either path.
+  // One CONTROL write: between first_edge and last_edge each bit it changes may hold its old or its new value.
   typedef struct {
     int first_edge;
     int last_edge;
-    bit old_value;
-    bit new_value;
+    bit [1:0] old_value;
+    bit [1:0] new_value;
   } control_change_t;
 
   localparam int PATH_BYPASS = 0;
   localparam int PATH_QUEUE  = 1;
   localparam int PATH_EITHER = 2;
   localparam int EDGE_OPEN   = 32'h7FFF_FFFF;
+  localparam int BIT_EITHER  = 2;
 
   // ERROR REPORTING
   int unsigned errors = 0;
@@ -362,6 +363,7 @@
     int thresh_change_begin;
     int thresh_change_end;
     bit bypass_disable;
+    bit add_disable;
     bit control_open;
     control_change_t control_changes[$];
 
@@ -422,6 +424,7 @@
       thresh_change_begin = -1000;
       thresh_change_end = -1000;
       bypass_disable = 0;
+      add_disable = 0;
       control_open = 0;
       control_changes.delete();
       for (int i = 0; i < COUNTERS; i++) begin
@@ -481,7 +484,7 @@
         ADDR_ID:          data = ID_VALUE;
         ADDR_STATION_LO:  data = station[31:0];
         ADDR_STATION_HI:  data = {16'h0, station[47:32]};
-        ADDR_CONTROL:     data = {31'h0, bypass_disable};
+        ADDR_CONTROL:     data = {30'h0, add_disable, bypass_disable};
         ADDR_THRESH_LOW:  data = thresh_low;
         ADDR_THRESH_HIGH: data = thresh_high;
         ADDR_THRESH_FULL: data = thresh_full;
@@ -558,18 +561,18 @@
       endcase
     endfunction
 
-    // BYPASS DISABLE
+    // CONTROL WRITES
     // A CONTROL write is known from the edge that starts its access, because frames that start during the access
     // are routed before it ends. Until then the change stays open.
-    function void control_request(int first, bit value);
+    function void control_request(int first, bit [1:0] value);
       control_change_t change;
       change.first_edge = first;
       change.last_edge = EDGE_OPEN;
-      change.old_value = bypass_disable;
+      change.old_value = {add_disable, bypass_disable};
       change.new_value = value;
       control_changes.push_back(change);
       control_open = 1;
-      bypass_disable = value;
+      {add_disable, bypass_disable} = value;
     endfunction
 
     function void control_commit(int last);
@@ -582,34 +585,53 @@
     function void control_cancel();
       if (!control_open)
         return;
-      bypass_disable = control_changes[control_changes.size() - 1].old_value;
+      {add_disable, bypass_disable} = control_changes[control_changes.size() - 1].old_value;
       void'(control_changes.pop_back());
       control_open = 0;
     endfunction
 
     // A write cut by an APB reset stays open until a read of CONTROL gives its outcome. Frames that start up to
     // that read may take either path, and later frames follow the value read.
-    function bit control_settle(bit value, int last);
+    function bit control_settle(bit [1:0] value, int last);
       control_change_t change;
       if (!control_open)
-        return value == bypass_disable;
+        return value == {add_disable, bypass_disable};
       change = control_changes[control_changes.size() - 1];
       control_changes[control_changes.size() - 1].last_edge = last;
       control_open = 0;
-      bypass_disable = value;
+      {add_disable, bypass_disable} = value;
       return value == change.old_value || value == change.new_value;
     endfunction
 
     function int control_path(int t0);
       foreach (control_changes[i]) begin
         if (t0 <= control_changes[i].first_edge)
-          return control_changes[i].old_value ? PATH_QUEUE : PATH_BYPASS;
-        if (t0 <= control_changes[i].last_edge && control_changes[i].old_value != control_changes[i].new_value)
+          return control_changes[i].old_value[0] ? PATH_QUEUE : PATH_BYPASS;
+        if (t0 <= control_changes[i].last_edge && control_changes[i].old_value[0] != control_changes[i].new_value[0])
           return PATH_EITHER;
       end
       return bypass_disable ? PATH_QUEUE : PATH_BYPASS;
     endfunction
 
+    // ADD DISABLE
+    // Bit 1 at edge t: 0, 1, or BIT_EITHER inside a write that changes it.
+    function int add_disable_at(int t);
+      foreach (control_changes[i]) begin
+        if (t <= control_changes[i].first_edge)
+          return control_changes[i].old_value[1];
+        if (t <= control_changes[i].last_edge && control_changes[i].old_value[1] != control_changes[i].new_value[1])
+          return BIT_EITHER;
+      end
+      return add_disable;
+    endfunction
+
+    function bit add_disable_steady(bit value, int from, int to);
+      for (int k = from; k <= to; k++)
+        if (add_disable_at(k) != value)
+          return 0;
+      return 1;
+    endfunction
+
     // INGRESS
     function int classify(word_t w0, word_t w1);
       logic [47:0] da;
@@ -824,7 +846,7 @@
     endfunction
 
     function void prune(int t);
-      while (control_changes.size() > 0 && control_changes[0].last_edge < t - 16)
+      while (control_changes.size() > 0 && control_changes[0].last_edge < t - 64)
         void'(control_changes.pop_front());
       while (history.size() > 0 && history[0].done && history[0].t_end < t - 400)
         void'(history.pop_front());
@@ -836,17 +858,22 @@
     endfunction
 
     // ROUTE: bypass or queue, admission
+    // An add frame held back by add_disable from its first word or from the window's start is never eligible there.
     function bit add_quiet(int from, int to);
       foreach (history[i]) begin
         frame_c a;
         a = history[i];
-        if (a.is_add && a.t0 <= to && !(a.done && a.t_end < from))
-          return 0;
+        if (!a.is_add || a.t0 > to || (a.done && a.t_end < from))
+          continue;
+        if (!(a.started && a.t_start <= to) && add_disable_steady(1, (a.t0 > from) ? a.t0 : from, to))
+          continue;
+        return 0;
       end
       return 1;
     endfunction
 
-    function bit add_blocks(int t);
+    // The frame of rin_start t0 sees add_disable as it stood at t0.
+    function bit add_blocks(int t, int t0);
       foreach (history[i]) begin
         frame_c a;
         a = history[i];
@@ -855,7 +882,8 @@
         if (a.started && a.t_start <= t - 2 && !(a.done && a.t_end < t + 2))
           return 1;
         if (!a.started && a.t_staged >= 0 && a.t_staged + ADD_MUST <= t - 2 &&
-            grant_steady(grant_bit(a.service_class), t - 2 - ADD_MUST, t))
+            grant_steady(grant_bit(a.service_class), t - 2 - ADD_MUST, t) &&
+            add_disable_steady(0, t - 2 - ADD_MUST, t0))
           return 1;
       end
       return 0;
@@ -897,7 +925,7 @@
         if (g.bypass == NEVER && g.admit == SURE && !g.closed && !(g.started && g.departed_by(t) >= g.received.size()))
           queue_busy = 1;
       end
-      if (queue_busy || add_blocks(t) || path == PATH_QUEUE)
+      if (queue_busy || add_blocks(t, f.t0) || path == PATH_QUEUE)
         f.bypass = NEVER;
       else if (queue_quiet && add_quiet(t - BYPASS_QUIET - 20, t) && path == PATH_BYPASS)
         f.bypass = SURE;
@@ -1089,9 +1117,10 @@
         head_class = f.service_class;
         b = grant_bit(f.service_class);
         if (f.t_staged >= 0 && t >= f.t_staged + ADD_MUST + DECISION_LEAD &&
-            grant_steady(b, t - DECISION_LEAD - ADD_MUST, t - 1))
+            grant_steady(b, t - DECISION_LEAD - ADD_MUST, t - 1) &&
+            add_disable_steady(0, t - DECISION_LEAD - ADD_MUST, t))
           return SURE;
-        if (t >= f.t0 + ADD_MAY && grant_seen(b, t - GRANT_WINDOW, t))
+        if (t >= f.t0 + ADD_MAY && grant_seen(b, t - GRANT_WINDOW, t) && add_disable_at(t) != 1)
           return MAYBE;
         return NEVER;
       end
@@ -1250,6 +1279,9 @@
         if (!grant_seen(grant_bit(f.service_class), t - GRANT_WINDOW, t))
           fail($sformatf("add frame %0d (class %0d) starts after edge %0d with its grant low", f.serial,
                          f.service_class, t));
+        if (add_disable_at(t) == 1)
+          fail($sformatf("add frame %0d (class %0d) starts after edge %0d with add_disable at 1", f.serial,
+                         f.service_class, t));
       end
       check_slot(f, s, t);
     endfunction
@@ -1399,7 +1431,21 @@
       return n;
     endfunction
 
-    function void settle();
+    // Transit frames still to leave, and the frame on ring-out.
+    function int pending_transit();
+      int n;
+      n = 0;
+      for (int s = 0; s < 2; s++)
+        foreach (streams[s].q[i])
+          if (!streams[s].q[i].started && !streams[s].q[i].optional())
+            n++;
+      if (on_ring != null)
+        n++;
+      return n;
+    endfunction
+
+    // With adds held, their frames stay in their streams.
+    function void settle(bit adds = 1);
       for (int s = 0; s < 2; s++) begin
         while (streams[s].q.size() > 0) begin
           frame_c g;
@@ -1414,7 +1460,7 @@
           g.removed = 1;
         end
       end
-      for (int s = 2; s < 4; s++)
+      for (int s = 2; s < 4 && adds; s++)
         foreach (streams[s].q[i])
           if (!streams[s].q[i].started && streams[s].q[i].complete)
             fail($sformatf("%s frame %0d never left on ring-out", source_name(s), streams[s].q[i].serial));
--- a/tb/txp_tb.sv
+++ b/tb/txp_tb.sv
@@ -222,6 +222,7 @@
   realtime ring_edge_time[256];
   realtime deadline_ns = 0;
   int apb_ready_edge = 0;               // ring edge before apb_pready of the last access
+  int apb_setup_edge = 0;               // ring edge before the setup edge of the last access
 
   // PSEUDO-RANDOM NUMBERS
   // Own generator, so that the stimulus is the same on every netlist whatever $urandom's seed.
@@ -623,7 +624,7 @@
       if (r.write && !r.blind && {r.address[11:2], 2'b00} == ADDR_CONTROL &&
           (apb_reset_drive || apb_assert_time >= r.setup_time - 0.001)) begin
         r.control_write = 1;
-        model.control_request(r.edge_first, r.wdata[0]);
+        model.control_request(r.edge_first, r.wdata[1:0]);
       end
       apb_drive.penable = 1;
       r.phase = r.blind ? 3 : 2;
@@ -693,6 +694,7 @@
     error = r.error;
     aborted = r.aborted;
     apb_ready_edge = r.edge_last;
+    apb_setup_edge = r.edge_first;
 
     // A CONTROL write cut by an APB reset stays open, as either outcome is allowed.
     if (r.control_write && !aborted) begin
@@ -978,6 +980,30 @@
     model.settle();
   endtask
 
+  // Transit traffic leaves while add_disable holds the add frames back.
+  task automatic drain_held(int limit = 4000);
+    int quiet;
+    int waited;
+    quiet = 0;
+    waited = 0;
+    while (quiet < 48) begin
+      @(port.ring_steps);
+      waited++;
+      if (rin_queue.size() == 0 && !rout_busy && model.pending_transit() == 0 && port.drop_valid !== 1'b1 &&
+          port.rout_valid !== 1'b1)
+        quiet++;
+      else
+        quiet = 0;
+      if (waited > limit) begin
+        fail($sformatf("drain with adds held: still busy after %0d cycles (%0d frames waiting)", limit,
+                       model.pending_transit()));
+        rin_queue.delete();
+        break;
+      end
+    end
+    model.settle(0);
+  endtask
+
   task automatic check_counters();
     occupancy_quiet = 1;
     apb_check(ADDR_OCCUPANCY);
@@ -1065,6 +1091,9 @@
       "mixed":      test_mixed();
       "bypass_off": test_bypass_off();
       "control":    test_control();
+      "add_off":    test_add_off();
+      "add_control": test_add_control();
+      "control_cut": test_control_cut();
       default:      fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -1748,22 +1777,28 @@
     apb_check(ADDR_THRESH_HIGH);
     apb_check(12'h019);
 
-    // CONTROL holds bit 0 alone
+    // CONTROL holds bits 1:0 alone
     apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
     apb_check(ADDR_CONTROL);
     apb_check(12'h00F);
     apb_write(12'h00E, 32'hFFFF_FFFE);
     apb_check(ADDR_CONTROL);
-    apb_write(ADDR_CONTROL, 32'h0000_0001);
+    apb_write(ADDR_CONTROL, 32'hFFFF_FFFD);
+    apb_check(ADDR_CONTROL);
+    apb_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+    apb_check(ADDR_CONTROL);
+    apb_write(ADDR_CONTROL, 32'h0000_0002);
     apb_check(12'h00D);
     apb_write(ADDR_THRESH_LOW, 32'h0000_0000);
     apb_check(ADDR_CONTROL);
-    apb_write(ADDR_CONTROL, 32'h8000_0000);
+    apb_write(ADDR_CONTROL, 32'h8000_0004);
     apb_check(ADDR_CONTROL);
     apb_write(ADDR_THRESH_LOW, 64);
-    apb_write(ADDR_CONTROL, 1);
-    foreach (plain[i])
-      apb_check(plain[i]);
+    for (int value = 1; value < 4; value++) begin
+      apb_write(ADDR_CONTROL, value);
+      foreach (plain[i])
+        apb_check(plain[i]);
+    end
     check_counters();
     apb_write(ADDR_CONTROL, 0);
 
@@ -1971,6 +2006,44 @@
       configure();
       set_thresholds(40, 100, 200);
     end
+
+    // add_disable set, cleared by a ring reset in mid-traffic
+    // Adds wait staged through the traffic. After the release the bit reads 0, unless the first access, a write of
+    // 1 in odd rounds, has set it again.
+    for (int i = 0; i < 4; i++) begin
+      int stop;
+      int added_before;
+      int added_after;
+      apb_write(ADDR_CONTROL, (i == 3) ? 3 : 2);
+      count_read(CNT_ADD, added_before);
+      stop = cycle + pick(150, 600);
+      fork
+        traffic(stop, 80, 1);
+        add_traffic(stop);
+      join
+      count_read(CNT_ADD, added_after);
+      if (added_after != added_before)
+        fail($sformatf("add_frames went from %0d to %0d with add_disable at 1", added_before, added_after));
+      fork
+        ring_reset_pulse();
+        begin
+          ring_cycles(1);
+          apb_check(ADDR_CONTROL);
+        end
+      join
+      after_ring_release(1 + i % 2);
+      add_items.delete();
+      add(pick(0, 3), pick(2, 30));
+      first_access_after(1, ADDR_CONTROL, i % 2, 2);
+      repeat (RING_SEEN_APB)
+        @(port.apb_steps);
+      apb_check(ADDR_CONTROL);
+      apb_write(ADDR_CONTROL, 0);
+      drain();
+      check_counters();
+      configure();
+      set_thresholds(40, 100, 200);
+    end
   endtask
 
   // An APB access cut by an APB reset leaves its register old or new.
@@ -1997,26 +2070,26 @@
 
   // The first read after an APB reset that cut a CONTROL write gives the write's outcome, which the routing must
   // follow from then on. A write that had not started, or had ended before the reset, leaves no choice.
-  task automatic resolve_control(bit written, output bit value, output bit cut);
+  task automatic resolve_control(logic [1:0] written, output logic [1:0] value, output bit cut);
     logic [31:0] data;
     bit error;
     bit aborted;
-    bit expected;
+    logic [1:0] expected;
     string state;
     cut = model.control_open;
-    expected = model.bypass_disable;
+    expected = {model.add_disable, model.bypass_disable};
     state = cut ? "cut" : ((expected == written) ? "ended" : "not started");
     apb_unchecked = 1;
     apb_access(0, ADDR_CONTROL, 0, data, error, aborted);
     apb_unchecked = 0;
-    value = data[0];
+    value = data[1:0];
     if (trace)
       $display("TRACE CONTROL write of %0d %s, reads %h after edge %0d", written, state, data, apb_ready_edge);
     if (error || aborted) begin
       fail($sformatf("CONTROL read after an APB reset: pslverr %b aborted %b", error, aborted));
       return;
     end
-    if (data[31:1] !== 0 || $isunknown(data[0]))
+    if (data[31:2] !== 0 || $isunknown(data[1:0]))
       fail($sformatf("CONTROL reads %h after an APB reset cut its write of %0d", data, written));
     else if (!model.control_settle(value, apb_ready_edge))
       fail($sformatf("CONTROL reads %h after an APB reset, expected %0d since the write of %0d had %s", data, expected,
@@ -2153,7 +2226,7 @@
     applied = 0;
     for (int offset = 0; offset < 14; offset++)
       for (int value = 1; value >= 0; value--) begin
-        bit outcome;
+        logic [1:0] outcome;
         bit cut;
         int bypassed_read;
         int bypassed_idle;
@@ -2185,7 +2258,7 @@
         join
         drain();
         count_read(CNT_BYPASS, bypassed_idle);
-        if (outcome && bypassed_idle != bypassed_read)
+        if (outcome[0] && bypassed_idle != bypassed_read)
           fail($sformatf("bypass_frames went from %0d to %0d after CONTROL read 1 (offset %0d)", bypassed_read,
                          bypassed_idle, offset));
 
@@ -2193,7 +2266,7 @@
         send(random_class(), pick(2, 12));
         drain();
         count_read(CNT_BYPASS, bypassed_after);
-        if (bypassed_after - bypassed_idle != !outcome)
+        if (bypassed_after - bypassed_idle != !outcome[0])
           fail($sformatf("bypass_frames counted %0d for a frame on an idle ring after CONTROL read %0d (offset %0d)",
                          bypassed_after - bypassed_idle, outcome, offset));
         apb_check(ADDR_CONTROL);
@@ -2201,6 +2274,119 @@
     $display("INFO CONTROL writes cut by an APB reset: %0d of 28, %0d of them took effect", cuts, applied);
     apb_write(ADDR_CONTROL, 0);
     check_counters();
+
+    // add_disable kept through APB resets in mid-traffic
+    // Adds are offered all along, so that one would start if the bit were lost.
+    begin
+      int added_before;
+      int added_after;
+      int round;
+      apb_write(ADDR_CONTROL, 2);
+      count_read(CNT_ADD, added_before);
+      stop = cycle + 1800;
+      round = 0;
+      fork
+        traffic(stop, 80, 1);
+        add_traffic(stop, 2, 2, 40);
+        begin
+          while (cycle < stop - 300) begin
+            ring_cycles(pick(100, 400));
+            @(port.apb_steps);
+            #(port.apb_period * 0.3);
+            drive_apb_reset(0);
+            attempt_in_reset();
+            drive_apb_reset(1);
+            first_access_after(0, ADDR_CONTROL, round % 2, 2);
+            apb_check(ADDR_CONTROL);
+            apb_check(ADDR_STATION_LO);
+            round++;
+          end
+        end
+      join
+      drain_held();
+      check_counters();
+      count_read(CNT_ADD, added_after);
+      if (added_after != added_before)
+        fail($sformatf("add_frames went from %0d to %0d with add_disable kept at 1 through APB resets",
+                       added_before, added_after));
+      apb_write(ADDR_CONTROL, 0);
+      drain();
+      check_counters();
+    end
+  endtask
+
+  // A CONTROL write that swaps the two bits, cut by an APB reset in each of its cycles
+  // The write meets an add offered and ring-in running. From the read after the reset on, a frame on an idle ring
+  // takes the bypass exactly when bit 0 reads 0, and the add leaves exactly when bit 1 does.
+  task automatic test_control_cut();
+    int stop;
+    int cuts;
+    int applied;
+    configure();
+    grant_setting = 3'b111;
+    cuts = 0;
+    applied = 0;
+    for (int offset = 0; offset < 14; offset++)
+      for (int value = 2; value >= 1; value--) begin
+        logic [1:0] outcome;
+        bit cut;
+        int added_idle;
+        int added_after;
+        int bypassed_idle;
+        int bypassed_after;
+        apb_write(ADDR_CONTROL, 3 - value);
+        stop = cycle + 40;
+        fork
+          traffic(stop, 80, 1);
+          begin
+            add(pick(0, 3), pick(2, 8));
+            fork
+              apb_write(ADDR_CONTROL, value);
+              begin
+                @(port.apb_steps);
+                repeat (offset)
+                  @(port.apb_steps);
+                #(port.apb_period * (0.1 * (offset % 10) + 0.5 * (value - 1)));
+                drive_apb_reset(0);
+                #(RESET_MIN_NS);
+                drive_apb_reset(1);
+              end
+            join
+            resolve_control(value, outcome, cut);
+            cuts += cut;
+            applied += cut && outcome == value;
+          end
+        join
+        if (outcome[1])
+          drain_held();
+        else
+          drain();
+        count_read(CNT_BYPASS, bypassed_idle);
+        send(random_class(), pick(2, 12));
+        if (outcome[1])
+          drain_held();
+        else
+          drain();
+        count_read(CNT_BYPASS, bypassed_after);
+        if (bypassed_after - bypassed_idle != !outcome[0])
+          fail($sformatf("bypass_frames counted %0d for a frame on an idle ring after CONTROL read %0d (offset %0d)",
+                         bypassed_after - bypassed_idle, outcome, offset));
+        if (outcome[1]) begin
+          count_read(CNT_ADD, added_idle);
+          add(pick(0, 3), pick(2, 8));
+          ring_cycles(60);
+          count_read(CNT_ADD, added_after);
+          if (added_after != added_idle)
+            fail($sformatf("add_frames went from %0d to %0d after CONTROL read %0d (offset %0d)", added_idle,
+                           added_after, outcome, offset));
+        end
+        apb_check(ADDR_CONTROL);
+        apb_write(ADDR_CONTROL, 0);
+        drain();
+      end
+    $display("INFO CONTROL writes of both bits cut by an APB reset: %0d of 28, %0d of them took effect", cuts,
+             applied);
+    check_counters();
   endtask
 
   task automatic test_reset_both();
@@ -2254,6 +2440,32 @@
     add(2, 3);
     drain();
     check_counters();
+
+    // both bits set, cleared by both resets together in mid-traffic
+    for (int i = 0; i < 2; i++) begin
+      int stop;
+      apb_write(ADDR_CONTROL, 3 - i);
+      stop = cycle + pick(100, 300);
+      fork
+        traffic(stop, 80);
+        add_traffic(stop);
+      join
+      #(pick(0, 19) + 0.13);
+      drive_ring_reset(0);
+      drive_apb_reset(0);
+      #(RESET_MIN_NS + pick(0, 12));
+      release_after_edge(1, 1);
+      after_ring_release(1 + i % 2);
+      add_items.delete();
+      add(pick(0, 3), pick(2, 20));
+      first_access_after(1, ADDR_CONTROL);
+      repeat (RING_SEEN_APB)
+        @(port.apb_steps);
+      apb_check(ADDR_CONTROL);
+      drain();
+      check_counters();
+      configure();
+    end
   endtask
 
   // RANDOM MIX
@@ -2457,6 +2669,403 @@
     expect_delta("bypass_frames", bypassed_before, bypassed_after, 2);
   endtask
 
+  // ADD DISABLED
+  task automatic test_add_off();
+    int stop;
+    int added_before;
+    int added_after;
+    int bypassed_before;
+    int bypassed_after;
+    configure();
+    grant_setting = 3'b111;
+
+    // adds held under ring-in with gaps, grants high
+    apb_write(ADDR_CONTROL, 2);
+    apb_check(ADDR_CONTROL);
+    count_read(CNT_ADD, added_before);
+    count_read(CNT_BYPASS, bypassed_before);
+    stop = cycle + 3000;
+    fork
+      traffic(stop, 85, 1);
+      add_traffic(stop);
+    join
+    drain_held();
+    check_counters();
+    count_read(CNT_ADD, added_after);
+    count_read(CNT_BYPASS, bypassed_after);
+    if (added_after != added_before)
+      fail($sformatf("add_frames went from %0d to %0d with add_disable at 1", added_before, added_after));
+    if (bypassed_after == bypassed_before)
+      fail("no frame took the bypass while add_disable held the adds");
+
+    // both bits at 1
+    apb_write(ADDR_CONTROL, 3);
+    apb_check(ADDR_CONTROL);
+    count_read(CNT_BYPASS, bypassed_before);
+    stop = cycle + 1500;
+    fork
+      traffic(stop, 85, 1);
+      add_traffic(stop);
+    join
+    drain_held();
+    check_counters();
+    count_read(CNT_ADD, added_after);
+    count_read(CNT_BYPASS, bypassed_after);
+    if (added_after != added_before)
+      fail($sformatf("add_frames went from %0d to %0d with both CONTROL bits at 1", added_before, added_after));
+    if (bypassed_after != bypassed_before)
+      fail($sformatf("bypass_frames went from %0d to %0d with both CONTROL bits at 1", bypassed_before,
+                     bypassed_after));
+
+    // the held frames leave once the bit is cleared
+    apb_write(ADDR_CONTROL, 0);
+    drain();
+    check_counters();
+    count_read(CNT_ADD, added_after);
+    if (added_after == added_before)
+      fail("no add frame left after add_disable was cleared");
+
+    for (int c = 0; c < 4; c++)
+      add_buffer_case(c);
+    for (int c = 0; c < 4; c++)
+      first_word_held(c, (c % 2) ? MAX_WORDS : 2);
+    check_counters();
+  endtask
+
+  // With the grant low or with add_disable at 1 alike, the buffer of the frame's group takes words while it has
+  // room and its ready bit then falls, while the other group's bit stays high.
+  task automatic add_buffer_case(int service_class);
+    int group;
+    int taken[2];
+    int added_before;
+    int added_after;
+    add_item_c item;
+    group = service_class >= 2;
+    for (int held = 0; held < 2; held++) begin
+      apb_write(ADDR_CONTROL, held ? 2 : 0);
+      drain();
+      count_read(CNT_ADD, added_before);
+      grant_setting = 3'b111;
+      if (!held)
+        grant_setting[grant_bit(service_class)] = 0;
+      add(service_class, 40);
+      item = last_add();
+      ring_cycles(60);
+      taken[held] = item.sent;
+      if (port.add_ready[group] !== 1'b0 || port.add_ready[1 - group] !== 1'b1)
+        fail($sformatf("add_ready %b with a class %0d frame waiting (%s), expected only bit %0d low", port.add_ready,
+                       service_class, held ? "add_disable at 1" : "grant low", group));
+      count_read(CNT_ADD, added_after);
+      if (added_after != added_before)
+        fail($sformatf("add_frames went from %0d to %0d with a class %0d frame waiting (%s)", added_before,
+                       added_after, service_class, held ? "add_disable at 1" : "grant low"));
+      grant_setting = 3'b111;
+      apb_write(ADDR_CONTROL, 0);
+      drain();
+    end
+    if (taken[1] != taken[0] || taken[0] < 2 || taken[0] >= 40)
+      fail($sformatf("class %0d: the add buffer took %0d words with add_disable at 1 and %0d with the grant low",
+                     service_class, taken[1], taken[0]));
+  endtask
+
+  // A transit frame on an idle ring while an add frame waits with its grant high and add_disable at 1.
+  task automatic first_word_held(int service_class, int words_count);
+    logic [47:0] frame;
+    add_item_c item;
+    int bypassed_before;
+    int bypassed_after;
+    apb_write(ADDR_CONTROL, 2);
+    count_read(CNT_BYPASS, bypassed_before);
+    case_begin($sformatf("first word with an add held, class %0d", service_class), 40, 1);
+    add(pick(0, 3), 30);
+    item = last_add();
+    item.not_before = case_base - 32;
+    send(service_class, words_count);
+    frame = last_transit();
+    while (cycle < case_base)
+      @(port.ring_steps);
+    if (port.add_valid !== 1'b1)
+      fail($sformatf("%s: bench: add_valid low when the transit frame starts", case_name));
+    case_end(words_count + 20, 1);
+    expect_start("T", frame, CUT_THROUGH);
+    expect_frame("T", frame, CUT_THROUGH + words_count - 1, words_count, 0);
+    if (start_of(item.sa) != NOT_SEEN)
+      fail($sformatf("%s: add frame after edge %0d with add_disable at 1", case_name, start_of(item.sa)));
+    count_read(CNT_BYPASS, bypassed_after);
+    expect_delta("bypass_frames", bypassed_before, bypassed_after, 1);
+    apb_write(ADDR_CONTROL, 0);
+    drain();
+  endtask
+
+  // CONTROL BIT 1 AGAINST OTHER REQUESTS
+  task automatic test_add_control();
+    int stop;
+    int outcomes[2][2];
+    configure();
+    grant_setting = 3'b111;
+    add_mid_frame();
+
+    // set around an add's boundary, the write starting at each edge from 0 to 29
+    outcomes = '{'{0, 0}, '{0, 0}};
+    for (int variant = 0; variant < 2; variant++)
+      for (int offset = 0; offset < 30; offset++)
+        add_write_case(variant, offset, outcomes[variant]);
+    for (int variant = 0; variant < 2; variant++) begin
+      $display("INFO add_disable set around a boundary, variant %0d: the add left %0d times and waited %0d times",
+               variant, outcomes[variant][0], outcomes[variant][1]);
+      if (outcomes[variant][0] == 0 || outcomes[variant][1] == 0)
+        fail($sformatf("add_disable around a boundary, variant %0d: the add left %0d times and waited %0d times",
+                       variant, outcomes[variant][0], outcomes[variant][1]));
+    end
+    check_counters();
+
+    add_high_band();
+    control_sequence();
+
+    // random writes of both bits under load, adds and grants changing
+    stop = cycle + 4000;
+    fork
+      traffic(stop, 85, 1);
+      add_traffic(stop, 1, 1);
+      grant_traffic(stop, 200);
+      begin
+        while (cycle < stop - 200) begin
+          ring_cycles(pick(5, 300));
+          apb_write(ADDR_CONTROL, next_random() % 4);
+          apb_check(ADDR_CONTROL);
+        end
+      end
+    join
+    apb_write(ADDR_CONTROL, 0);
+    drain();
+    check_counters();
+  endtask
+
+  // add_disable set while a 101-word add frame is on ring-out. The frame ends whole, add_frames has counted it and
+  // then stays still, the adds behind it wait, a transit frame that arrived during it leaves right after it, and a
+  // transit frame on the idle ring later takes the bypass. Once the bit is cleared, the adds leave.
+  task automatic add_mid_frame();
+    add_item_c first;
+    add_item_c second;
+    add_item_c third;
+    logic [47:0] queued;
+    logic [47:0] bypassed;
+    int added_before;
+    int added_held;
+    int added_late;
+    int set_first;
+    int set_last;
+    int clear_first;
+    count_read(CNT_ADD, added_before);
+    case_begin("add_disable set in mid-frame");
+    grant_setting = 3'b111;
+    add(0, MAX_WORDS);
+    first = last_add();
+    first.not_before = case_base;
+    add(1, 6);
+    second = last_add();
+    second.not_before = case_base;
+    add(2, 8);
+    third = last_add();
+    third.not_before = case_base;
+    while (cycle < case_base + 20)
+      @(port.ring_steps);
+    apb_write(ADDR_CONTROL, 2);
+    set_first = apb_setup_edge - case_base;
+    set_last = apb_ready_edge - case_base;
+    send(pick(0, 3), 5);
+    queued = last_transit();
+    while (cycle < case_base + MAX_WORDS + 40)
+      @(port.ring_steps);
+    count_read(CNT_ADD, added_held);
+    rin_hold_until = case_base + 190;
+    send(pick(0, 3), 4);
+    bypassed = last_transit();
+    while (cycle < case_base + 260)
+      @(port.ring_steps);
+    count_read(CNT_ADD, added_late);
+    apb_write(ADDR_CONTROL, 0);
+    clear_first = apb_setup_edge - case_base;
+    case_end(300);
+    if (set_last >= MAX_WORDS)
+      fail($sformatf("%s: bench: the write to set the bit ended after edge %0d", case_name, set_last));
+    if (start_of(first.sa) >= set_first)
+      fail($sformatf("%s: bench: the add frame started after edge %0d, not before the write", case_name,
+                     start_of(first.sa)));
+    expect_frame("first add", first.sa, start_of(first.sa) + MAX_WORDS - 1, MAX_WORDS, 0);
+    expect_start("T1", queued, end_of(first.sa) + 1);
+    expect_frame("T1", queued, end_of(first.sa) + 5, 5, 0);
+    expect_start("T2", bypassed, 190 + CUT_THROUGH);
+    expect_delta("add_frames", added_before, added_held, 1);
+    expect_delta("add_frames", added_held, added_late, 0);
+    if (start_of(second.sa) <= clear_first || start_of(third.sa) <= clear_first)
+      fail($sformatf("%s: held adds after edges %0d and %0d, the write to clear the bit from edge %0d", case_name,
+                     start_of(second.sa), start_of(third.sa), clear_first));
+    expect_frame("second add", second.sa, -1, 6, 0);
+    expect_frame("third add", third.sa, -1, 8, 0);
+    case_note($sformatf("bit set from edge %0d to %0d, first add after edges %0d to %0d, cleared from edge %0d",
+                        set_first, set_last, start_of(first.sa), end_of(first.sa), clear_first));
+  endtask
+
+  // A 20-word transit frame T1 takes the bypass after edge 6, and a 4-word add staged behind it waits for the
+  // boundary after edge 25. add_disable is set by a write that starts at edge offset. In variant 1 a class B or C
+  // frame T2 follows T1 on ring-in from edge 20 and decides its path while the add is eligible.
+  task automatic add_write_case(int variant, int offset, ref int outcomes[2]);
+    add_item_c item;
+    logic [47:0] first;
+    logic [47:0] second;
+    int set_first;
+    int set_last;
+    int clear_first;
+    int bypassed_before;
+    int bypassed_after;
+    int boundary;
+    boundary = 20 + CUT_THROUGH;
+    count_read(CNT_BYPASS, bypassed_before);
+    case_begin($sformatf("add_disable set from edge %0d, variant %0d", offset, variant));
+    grant_setting = 3'b111;
+    send(pick(0, 3), 20);
+    first = last_transit();
+    second = 0;
+    if (variant) begin
+      send(pick(2, 3), 6);
+      second = last_transit();
+    end
+    add(pick(0, 3), 4);
+    item = last_add();
+    item.not_before = case_base + 4;
+    while (cycle < case_base + offset)
+      @(port.ring_steps);
+    apb_write(ADDR_CONTROL, 2);
+    set_first = apb_setup_edge - case_base;
+    set_last = apb_ready_edge - case_base;
+    while (cycle < case_base + 80)
+      @(port.ring_steps);
+    apb_write(ADDR_CONTROL, 0);
+    clear_first = apb_setup_edge - case_base;
+    case_end(100);
+    count_read(CNT_BYPASS, bypassed_after);
+    expect_frame("T1", first, boundary - 1, 20, 0);
+    expect_frame("add frame", item.sa, -1, 4, 0);
+
+    // the add at the boundary: the old value before the write, either during it, the new one after it
+    if (start_of(item.sa) == boundary)
+      outcomes[0]++;
+    else
+      outcomes[1]++;
+    if (boundary <= set_first)
+      expect_start("add frame", item.sa, boundary);
+    if (start_of(item.sa) > set_last && start_of(item.sa) <= clear_first)
+      fail($sformatf("%s: add frame after edge %0d, the write to set the bit from edge %0d to %0d", case_name,
+                     start_of(item.sa), set_first, set_last));
+
+    // T2 queued when it started before the write, right behind T1 or the add
+    if (variant) begin
+      if (20 <= set_first)
+        expect_delta("bypass_frames", bypassed_before, bypassed_after, 1);
+      expect_start("T2", second, (start_of(item.sa) == boundary) ? boundary + 4 : boundary);
+      expect_frame("T2", second, -1, 6, 0);
+    end
+    case_note($sformatf("bit set from edge %0d to %0d, add after edge %0d, T2 %s", set_first, set_last,
+                        start_of(item.sa), variant ? edge_text(start_of(second)) : "none"));
+  endtask
+
+  // add_disable cleared while the secondary queue holds between its high and full thresholds (band 2) and class B
+  // and C frames keep it there at line rate. The class A add leaves ahead of the secondary frames, and the class B
+  // add waits until ring-in stops and the occupancy falls below high.
+  task automatic add_high_band();
+    add_item_c fill;
+    add_item_c class_a;
+    add_item_c class_b;
+    logic [31:0] occupancy;
+    int stop;
+    int clear_first;
+    set_thresholds(40, 100, 200);
+    case_begin("add_disable cleared in band 2");
+    grant_setting = 3'b111;
+    add(0, MAX_WORDS);
+    fill = last_add();
+    fill.not_before = case_base;
+    add(1, 40);
+    add_items[add_items.size() - 1].not_before = case_base;
+    rin_hold_until = case_base + 12;
+    stop = case_base + 600;
+    class_a = null;
+    class_b = null;
+    fork
+      begin
+        while (cycle < stop) begin
+          if (rin_queue.size() < 30)
+            send(pick(2, 3), pick(10, 30));
+          @(port.ring_steps);
+        end
+      end
+      begin
+        while (cycle < case_base + MAX_WORDS + 10)
+          @(port.ring_steps);
+        apb_write(ADDR_CONTROL, 2);
+        add(0, 10);
+        class_a = last_add();
+        add(2, 10);
+        class_b = last_add();
+        ring_cycles(100);
+        apb_read(ADDR_OCCUPANCY, occupancy);
+        if (occupancy[25:16] < 100 || occupancy[25:16] >= 200)
+          fail($sformatf("%s: bench: secondary occupancy %0d when the bit is cleared", case_name, occupancy[25:16]));
+        apb_write(ADDR_CONTROL, 0);
+        clear_first = apb_setup_edge - case_base;
+      end
+    join
+    case_end(0);
+    if (start_of(class_a.sa) <= clear_first || start_of(class_a.sa) >= stop - case_base)
+      fail($sformatf("%s: class A add after edge %0d, expected between edges %0d and %0d", case_name,
+                     start_of(class_a.sa), clear_first, stop - case_base));
+    if (start_of(class_b.sa) <= stop - case_base)
+      fail($sformatf("%s: class B add after edge %0d, before ring-in stopped after edge %0d", case_name,
+                     start_of(class_b.sa), stop - case_base));
+    case_note($sformatf("cleared from edge %0d, occupancy %0d, class A add after edge %0d, class B after edge %0d",
+                        clear_first, occupancy[25:16], start_of(class_a.sa), start_of(class_b.sa)));
+    set_thresholds(64, 192, 304);
+  endtask
+
+  // Writes that change one bit or both, back to back and with traffic between. Each bit keeps its counter still
+  // from the end of the write that sets it. A counter is read only while its bit holds it, since a read that meets
+  // a count may return either value.
+  task automatic control_sequence();
+    int values[10] = '{1, 3, 2, 0, 3, 1, 2, 3, 0, 2};
+    int stop;
+    int added[2];
+    int bypassed[2];
+    foreach (values[i]) begin
+      apb_write(ADDR_CONTROL, values[i]);
+      for (int k = 0; k < 2; k++) begin
+        if (k == 1) begin
+          stop = cycle + 300;
+          fork
+            traffic(stop, 85, 1);
+            add_traffic(stop, 1, 1, 30);
+          join
+        end
+        if (values[i] >= 2)
+          count_read(CNT_ADD, added[k]);
+        if (values[i] % 2 == 1)
+          count_read(CNT_BYPASS, bypassed[k]);
+      end
+      if (values[i] >= 2 && added[1] != added[0])
+        fail($sformatf("add_frames went from %0d to %0d with CONTROL at %0d", added[0], added[1], values[i]));
+      if (values[i] % 2 == 1 && bypassed[1] != bypassed[0])
+        fail($sformatf("bypass_frames went from %0d to %0d with CONTROL at %0d", bypassed[0], bypassed[1],
+                       values[i]));
+    end
+    apb_write(ADDR_CONTROL, 1);
+    apb_write(ADDR_CONTROL, 3);
+    apb_write(ADDR_CONTROL, 2);
+    apb_write(ADDR_CONTROL, 0);
+    apb_check(ADDR_CONTROL);
+    drain();
+    check_counters();
+  endtask
+
   // DIRECTED CASES FROM THE MODEL CHECK
   // Each case starts from a drained block. Edge 0 is case_base, and every expected edge is one after which the
   // output is seen.
@@ -2483,8 +3092,12 @@
     value = data;
   endtask
 
-  task automatic case_begin(string name, int lead = 8);
-    drain();
+  // With held set, add frames may wait for add_disable, and the grants stay high.
+  task automatic case_begin(string name, int lead = 8, bit held = 0);
+    if (held)
+      drain_held();
+    else
+      drain();
     count_read(CNT_CLOSED, closed_before);
     count_read(CNT_UNDERRUN, underrun_before);
     case_name = name;
@@ -2495,14 +3108,14 @@
     rout_valid_at.delete();
     ready_at.delete();
     grant_plan.delete();
-    grant_setting = 3'b000;
+    grant_setting = held ? 3'b111 : 3'b000;
     case_on = 1;
     case_base = cycle + lead;
     rin_hold_until = case_base;
   endtask
 
   // The planned stimulus runs to edge span, then the grants go back high and everything leaves before the checks.
-  task automatic case_end(int span);
+  task automatic case_end(int span, bit held = 0);
     int give_up;
     give_up = cycle + 2000;
     while ((anchor_offset >= 0 || cycle < case_base + span) && cycle < give_up)
@@ -2512,7 +3125,10 @@
     grant_plan.delete();
     grant_setting = 3'b111;
     prefer_group = -1;
-    drain();
+    if (held)
+      drain_held();
+    else
+      drain();
     count_read(CNT_CLOSED, closed_after);
     count_read(CNT_UNDERRUN, underrun_after);
     case_on = 0;
