--- a/tb/txp_model.sv
+++ b/tb/txp_model.sv
@@ -37,6 +37,7 @@
   localparam logic [11:0] ADDR_ID          = 12'h000;
   localparam logic [11:0] ADDR_STATION_LO  = 12'h004;
   localparam logic [11:0] ADDR_STATION_HI  = 12'h008;
+  localparam logic [11:0] ADDR_CONTROL     = 12'h00C;
   localparam logic [11:0] ADDR_THRESH_LOW  = 12'h010;
   localparam logic [11:0] ADDR_THRESH_HIGH = 12'h014;
   localparam logic [11:0] ADDR_THRESH_FULL = 12'h018;
@@ -44,7 +45,7 @@
   localparam logic [11:0] ADDR_GROUPS      = 12'h020;
   localparam logic [11:0] ADDR_GROUP_BASE  = 12'h100;
   localparam logic [11:0] ADDR_COUNT_BASE  = 12'h300;
-  localparam logic [31:0] ID_VALUE         = 32'h5458_5001;
+  localparam logic [31:0] ID_VALUE         = 32'h5458_5002;
   localparam int          GROUP_DEFAULT    = 32;
   localparam int          GROUP_MAX        = 40;
 
@@ -90,6 +91,19 @@
 
   typedef logic [127:0] word_t;
 
+  // One write of bypass_disable: a frame whose rin_start falls after first_edge, up to last_edge, takes either path.
+  typedef struct {
+    int first_edge;
+    int last_edge;
+    bit old_value;
+    bit new_value;
+  } control_change_t;
+
+  localparam int PATH_BYPASS = 0;
+  localparam int PATH_QUEUE  = 1;
+  localparam int PATH_EITHER = 2;
+  localparam int EDGE_OPEN   = 32'h7FFF_FFFF;
+
   // ERROR REPORTING
   int unsigned errors = 0;
   int unsigned error_limit = 30;
@@ -347,6 +361,9 @@
     int thresh_old_full;
     int thresh_change_begin;
     int thresh_change_end;
+    bit bypass_disable;
+    bit control_open;
+    control_change_t control_changes[$];
 
     // counters: exact, and the extra that an ambiguous outcome may add
     longint count_lo[COUNTERS];
@@ -404,6 +421,9 @@
       thresh_old_full = 304;
       thresh_change_begin = -1000;
       thresh_change_end = -1000;
+      bypass_disable = 0;
+      control_open = 0;
+      control_changes.delete();
       for (int i = 0; i < COUNTERS; i++) begin
         count_lo[i] = 0;
         count_hi[i] = 0;
@@ -461,6 +481,7 @@
         ADDR_ID:          data = ID_VALUE;
         ADDR_STATION_LO:  data = station[31:0];
         ADDR_STATION_HI:  data = {16'h0, station[47:32]};
+        ADDR_CONTROL:     data = {31'h0, bypass_disable};
         ADDR_THRESH_LOW:  data = thresh_low;
         ADDR_THRESH_HIGH: data = thresh_high;
         ADDR_THRESH_FULL: data = thresh_full;
@@ -491,7 +512,8 @@
       bit high;
       address = {address_in[11:2], 2'b00};
       case (address)
-        ADDR_STATION_LO, ADDR_STATION_HI, ADDR_THRESH_LOW, ADDR_THRESH_HIGH, ADDR_THRESH_FULL: return 1;
+        ADDR_STATION_LO, ADDR_STATION_HI, ADDR_CONTROL, ADDR_THRESH_LOW, ADDR_THRESH_HIGH, ADDR_THRESH_FULL:
+          return 1;
         default: return group_index(address, index, high);
       endcase
     endfunction
@@ -536,6 +558,58 @@
       endcase
     endfunction
 
+    // BYPASS DISABLE
+    // A CONTROL write is known from the edge that starts its access, because frames that start during the access
+    // are routed before it ends. Until then the change stays open.
+    function void control_request(int first, bit value);
+      control_change_t change;
+      change.first_edge = first;
+      change.last_edge = EDGE_OPEN;
+      change.old_value = bypass_disable;
+      change.new_value = value;
+      control_changes.push_back(change);
+      control_open = 1;
+      bypass_disable = value;
+    endfunction
+
+    function void control_commit(int last);
+      if (!control_open)
+        return;
+      control_changes[control_changes.size() - 1].last_edge = last;
+      control_open = 0;
+    endfunction
+
+    function void control_cancel();
+      if (!control_open)
+        return;
+      bypass_disable = control_changes[control_changes.size() - 1].old_value;
+      void'(control_changes.pop_back());
+      control_open = 0;
+    endfunction
+
+    // A write cut by an APB reset stays open until a read of CONTROL gives its outcome. Frames that start up to
+    // that read may take either path, and later frames follow the value read.
+    function bit control_settle(bit value, int last);
+      control_change_t change;
+      if (!control_open)
+        return value == bypass_disable;
+      change = control_changes[control_changes.size() - 1];
+      control_changes[control_changes.size() - 1].last_edge = last;
+      control_open = 0;
+      bypass_disable = value;
+      return value == change.old_value || value == change.new_value;
+    endfunction
+
+    function int control_path(int t0);
+      foreach (control_changes[i]) begin
+        if (t0 <= control_changes[i].first_edge)
+          return control_changes[i].old_value ? PATH_QUEUE : PATH_BYPASS;
+        if (t0 <= control_changes[i].last_edge && control_changes[i].old_value != control_changes[i].new_value)
+          return PATH_EITHER;
+      end
+      return bypass_disable ? PATH_QUEUE : PATH_BYPASS;
+    endfunction
+
     // INGRESS
     function int classify(word_t w0, word_t w1);
       logic [47:0] da;
@@ -750,6 +824,8 @@
     endfunction
 
     function void prune(int t);
+      while (control_changes.size() > 0 && control_changes[0].last_edge < t - 16)
+        void'(control_changes.pop_front());
       while (history.size() > 0 && history[0].done && history[0].t_end < t - 400)
         void'(history.pop_front());
       begin
@@ -803,7 +879,9 @@
       int t;
       bit queue_busy;
       bit queue_quiet;
+      int path;
       t = f.t0 + 2;
+      path = control_path(f.t0);
       queue_busy = 0;
       queue_quiet = 1;
       foreach (history[i]) begin
@@ -819,9 +897,9 @@
         if (g.bypass == NEVER && g.admit == SURE && !g.closed && !(g.started && g.departed_by(t) >= g.received.size()))
           queue_busy = 1;
       end
-      if (queue_busy || add_blocks(t))
+      if (queue_busy || add_blocks(t) || path == PATH_QUEUE)
         f.bypass = NEVER;
-      else if (queue_quiet && add_quiet(t - BYPASS_QUIET - 20, t))
+      else if (queue_quiet && add_quiet(t - BYPASS_QUIET - 20, t) && path == PATH_BYPASS)
         f.bypass = SURE;
       else
         f.bypass = MAYBE;
@@ -1162,6 +1240,9 @@
                            latency, CUT_THROUGH));
           return;
         end
+        if (latency < QUEUE_MAY)
+          fail($sformatf("queued frame %0d leaves after edge %0d, %0d cycles after rin_start (at least %0d)", f.serial,
+                         t, latency, QUEUE_MAY));
       end else begin
         if (t < f.t0 + ADD_MAY)
           fail($sformatf("add frame %0d leaves after edge %0d, %0d cycles after its first word was taken", f.serial,
--- a/tb/txp_tb.sv
+++ b/tb/txp_tb.sv
@@ -96,6 +96,9 @@
     int apb_edges_at_setup;
     int ring_cycle_begin;
     logic [31:0] expected_at_setup;
+    int edge_first;
+    int edge_last;
+    bit control_write;
     function new();
       phase = 0;
       waited = 0;
@@ -103,6 +106,7 @@
       aborted = 0;
       error = 0;
       rdata = 0;
+      control_write = 0;
     endfunction
   endclass
 
@@ -215,6 +219,9 @@
   bit apb_unchecked = 0;
   logic [47:0] sa_given = 0;
   realtime last_ring_sample = -1;
+  realtime ring_edge_time[256];
+  realtime deadline_ns = 0;
+  int apb_ready_edge = 0;               // ring edge before apb_pready of the last access
 
   // PSEUDO-RANDOM NUMBERS
   // Own generator, so that the stimulus is the same on every netlist whatever $urandom's seed.
@@ -261,6 +268,7 @@
     forever begin
       @(posedge port.ring_clk);
       cycle++;
+      ring_edge_time[cycle & 255] = $realtime;
       if (!ring_reset_drive)
         edges_since_release = 0;
       else if (edges_since_release < 1000000)
@@ -268,6 +276,15 @@
     end
   endtask
 
+  // Number of the last ring edge before a moment of the last few cycles.
+  function automatic int ring_edge_before(realtime moment);
+    int number;
+    number = cycle;
+    while (number > 0 && ring_edge_time[number & 255] > moment)
+      number--;
+    return number;
+  endfunction
+
   task automatic apb_edge_process();
     forever begin
       @(posedge port.apb_clk);
@@ -600,6 +617,14 @@
       r.apb_edges_at_setup = apb_edges_since_ring_release;
       r.ring_cycle_begin = cycle;
       void'(model.reg_read(r.address, r.expected_at_setup));
+      r.edge_first = ring_edge_before(r.setup_time);
+
+      // A write whose setup edge fell inside an APB reset never started, so CONTROL must keep its value.
+      if (r.write && !r.blind && {r.address[11:2], 2'b00} == ADDR_CONTROL &&
+          (apb_reset_drive || apb_assert_time >= r.setup_time - 0.001)) begin
+        r.control_write = 1;
+        model.control_request(r.edge_first, r.wdata[0]);
+      end
       apb_drive.penable = 1;
       r.phase = r.blind ? 3 : 2;
       return;
@@ -629,6 +654,7 @@
         return;
       end
       r.ready_time = $realtime - port.apb_period / 2.0;
+      r.edge_last = ring_edge_before(r.ready_time);
       r.rdata = port.apb_prdata;
       r.error = port.apb_pslverr;
       r.phase = 3;
@@ -666,6 +692,15 @@
     rdata = r.rdata;
     error = r.error;
     aborted = r.aborted;
+    apb_ready_edge = r.edge_last;
+
+    // A CONTROL write cut by an APB reset stays open, as either outcome is allowed.
+    if (r.control_write && !aborted) begin
+      if (error)
+        model.control_cancel();
+      else
+        model.control_commit(r.edge_last);
+    end
     if (aborted)
       return;
     setup_time = r.setup_time;
@@ -998,7 +1033,22 @@
   endtask
 
   // TESTS
+  // A run may take several tests, separated by commas, each from its own power-on.
+  task automatic run_list(string list);
+    int from;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        run_test(list.substr(from, i - 1));
+        from = i + 1;
+      end
+  endtask
+
   task automatic run_test(string name);
+    deadline_ns = $realtime + watchdog_us * 1000.0;
+    window_cycles = 0;
+    window_words = 0;
+    window_first_ns = -1;
     power_on();
     case (name)
       "workload":   test_workload();
@@ -1013,6 +1063,8 @@
       "reset_apb":  test_reset_apb();
       "reset_both": test_reset_both();
       "mixed":      test_mixed();
+      "bypass_off": test_bypass_off();
+      "control":    test_control();
       default:      fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -1665,9 +1717,9 @@
   task automatic test_registers();
     int entries;
     logic [31:0] data;
-    logic [11:0] unmapped[8] = '{12'h00C, 12'h024, 12'h0FC, 12'h200, 12'h2FC, 12'h34C, 12'h3FC, 12'hFFC};
-    logic [11:0] plain[7] = '{ADDR_ID, ADDR_STATION_LO, ADDR_STATION_HI, ADDR_THRESH_LOW, ADDR_THRESH_HIGH,
-                              ADDR_THRESH_FULL, ADDR_GROUPS};
+    logic [11:0] unmapped[8] = '{12'h024, 12'h028, 12'h0FC, 12'h200, 12'h2FC, 12'h34C, 12'h3FC, 12'hFFC};
+    logic [11:0] plain[8] = '{ADDR_ID, ADDR_STATION_LO, ADDR_STATION_HI, ADDR_CONTROL, ADDR_THRESH_LOW,
+                              ADDR_THRESH_HIGH, ADDR_THRESH_FULL, ADDR_GROUPS};
     logic [11:0] read_only[5] = '{ADDR_ID, ADDR_OCCUPANCY, ADDR_GROUPS, ADDR_COUNT_BASE, 12'h348};
 
     // reset values
@@ -1696,6 +1748,25 @@
     apb_check(ADDR_THRESH_HIGH);
     apb_check(12'h019);
 
+    // CONTROL holds bit 0 alone
+    apb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+    apb_check(ADDR_CONTROL);
+    apb_check(12'h00F);
+    apb_write(12'h00E, 32'hFFFF_FFFE);
+    apb_check(ADDR_CONTROL);
+    apb_write(ADDR_CONTROL, 32'h0000_0001);
+    apb_check(12'h00D);
+    apb_write(ADDR_THRESH_LOW, 32'h0000_0000);
+    apb_check(ADDR_CONTROL);
+    apb_write(ADDR_CONTROL, 32'h8000_0000);
+    apb_check(ADDR_CONTROL);
+    apb_write(ADDR_THRESH_LOW, 64);
+    apb_write(ADDR_CONTROL, 1);
+    foreach (plain[i])
+      apb_check(plain[i]);
+    check_counters();
+    apb_write(ADDR_CONTROL, 0);
+
     // 48-bit values through the staging register
     apb_write(ADDR_STATION_LO, 32'hDEAD_BEEF);
     apb_check(ADDR_STATION_LO);
@@ -1799,11 +1870,12 @@
     send(pick(0, 3), 2, 0, STATION);
   endtask
 
-  task automatic first_access_after(bit ring);
+  task automatic first_access_after(bit ring, logic [11:0] address = ADDR_THRESH_LOW, bit write = 0,
+                                    logic [31:0] wdata = 0);
     logic [31:0] data;
     bit error;
     bit aborted;
-    apb_access(0, ADDR_THRESH_LOW, 0, data, error, aborted);
+    apb_access(write, address, wdata, data, error, aborted);
     if (aborted)
       fail("first access after a reset aborted");
     if (!ring && error)
@@ -1871,6 +1943,34 @@
     send(0, 4);
     drain();
     check_counters();
+
+    // bypass disabled, cleared by a ring reset in mid-traffic
+    // Ring-in has gaps and no add is offered, so that frames after the reset find the bypass open.
+    for (int i = 0; i < 4; i++) begin
+      int stop;
+      apb_write(ADDR_CONTROL, 1);
+      stop = cycle + pick(150, 600);
+      traffic(stop, 80, 1);
+      fork
+        ring_reset_pulse();
+        begin
+          ring_cycles(1);
+          apb_check(ADDR_CONTROL);
+        end
+      join
+      after_ring_release(1 + i % 2);
+      add_items.delete();
+      first_access_after(1, ADDR_CONTROL, i % 2, 1);
+      repeat (RING_SEEN_APB)
+        @(port.apb_steps);
+      apb_check(ADDR_CONTROL);
+      for (int k = 0; k < 12; k++)
+        send(random_class(), random_length(), pick(0, 15));
+      drain();
+      check_counters();
+      configure();
+      set_thresholds(40, 100, 200);
+    end
   endtask
 
   // An APB access cut by an APB reset leaves its register old or new.
@@ -1895,6 +1995,34 @@
       fail($sformatf("0x%03h reads %h after an APB reset cut its write of %h (old %h)", address, data, written, old));
   endtask
 
+  // The first read after an APB reset that cut a CONTROL write gives the write's outcome, which the routing must
+  // follow from then on. A write that had not started, or had ended before the reset, leaves no choice.
+  task automatic resolve_control(bit written, output bit value, output bit cut);
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+    bit expected;
+    string state;
+    cut = model.control_open;
+    expected = model.bypass_disable;
+    state = cut ? "cut" : ((expected == written) ? "ended" : "not started");
+    apb_unchecked = 1;
+    apb_access(0, ADDR_CONTROL, 0, data, error, aborted);
+    apb_unchecked = 0;
+    value = data[0];
+    if (trace)
+      $display("TRACE CONTROL write of %0d %s, reads %h after edge %0d", written, state, data, apb_ready_edge);
+    if (error || aborted) begin
+      fail($sformatf("CONTROL read after an APB reset: pslverr %b aborted %b", error, aborted));
+      return;
+    end
+    if (data[31:1] !== 0 || $isunknown(data[0]))
+      fail($sformatf("CONTROL reads %h after an APB reset cut its write of %0d", data, written));
+    else if (!model.control_settle(value, apb_ready_edge))
+      fail($sformatf("CONTROL reads %h after an APB reset, expected %0d since the write of %0d had %s", data, expected,
+                     written, state));
+  endtask
+
   // An access presented while the APB domain is in reset; the monitor requires apb_pready to stay low.
   task automatic attempt_in_reset();
     realtime begin_time;
@@ -1913,6 +2041,8 @@
 
   task automatic test_reset_apb();
     int stop;
+    int cuts;
+    int applied;
     configure();
     grant_setting = 3'b111;
 
@@ -1976,6 +2106,101 @@
     send(2, 9);
     drain();
     check_counters();
+
+    // bypass disabled, kept through APB resets in mid-traffic
+    // Ring-in has gaps and no add is offered, so that frames would find the bypass open if the bit were lost.
+    begin
+      int bypassed_before;
+      int bypassed_after;
+      int round;
+      apb_write(ADDR_CONTROL, 1);
+      count_read(CNT_BYPASS, bypassed_before);
+      stop = cycle + 3000;
+      round = 0;
+      fork
+        traffic(stop, 80, 1);
+        begin
+          while (cycle < stop - 300) begin
+            ring_cycles(pick(100, 400));
+            @(port.apb_steps);
+            #(port.apb_period * 0.3);
+            drive_apb_reset(0);
+            attempt_in_reset();
+            drive_apb_reset(1);
+            first_access_after(0, ADDR_CONTROL, round % 2, 1);
+            apb_check(ADDR_CONTROL);
+            apb_check(ADDR_STATION_LO);
+            round++;
+          end
+        end
+      join
+      drain();
+      check_counters();
+      count_read(CNT_BYPASS, bypassed_after);
+      if (bypassed_after != bypassed_before)
+        fail($sformatf("bypass_frames went from %0d to %0d with bypass_disable kept at 1 through APB resets",
+                       bypassed_before, bypassed_after));
+      apb_write(ADDR_CONTROL, 0);
+      send(1, 7);
+      drain();
+      check_counters();
+    end
+
+    // CONTROL write cut in each of its cycles, setting and clearing
+    // Ring-in runs with gaps and no add while the write is cut. Once the read after the reset has given the
+    // outcome, a frame on an idle ring must take the bypass exactly when CONTROL reads 0.
+    cuts = 0;
+    applied = 0;
+    for (int offset = 0; offset < 14; offset++)
+      for (int value = 1; value >= 0; value--) begin
+        bit outcome;
+        bit cut;
+        int bypassed_read;
+        int bypassed_idle;
+        int bypassed_after;
+        apb_write(ADDR_CONTROL, !value);
+        stop = cycle + 40;
+        fork
+          traffic(stop, 80, 1);
+          begin
+            fork
+              apb_write(ADDR_CONTROL, value);
+              begin
+                @(port.apb_steps);
+                repeat (offset)
+                  @(port.apb_steps);
+
+                // A clearing write is cut half a period later than a setting one, so each cycle is hit twice.
+                #(port.apb_period * (0.1 * (offset % 10) + 0.5 * (1 - value)));
+                drive_apb_reset(0);
+                #(RESET_MIN_NS);
+                drive_apb_reset(1);
+              end
+            join
+            resolve_control(value, outcome, cut);
+            count_read(CNT_BYPASS, bypassed_read);
+            cuts += cut;
+            applied += cut && outcome == value;
+          end
+        join
+        drain();
+        count_read(CNT_BYPASS, bypassed_idle);
+        if (outcome && bypassed_idle != bypassed_read)
+          fail($sformatf("bypass_frames went from %0d to %0d after CONTROL read 1 (offset %0d)", bypassed_read,
+                         bypassed_idle, offset));
+
+        // one frame on an idle ring
+        send(random_class(), pick(2, 12));
+        drain();
+        count_read(CNT_BYPASS, bypassed_after);
+        if (bypassed_after - bypassed_idle != !outcome)
+          fail($sformatf("bypass_frames counted %0d for a frame on an idle ring after CONTROL read %0d (offset %0d)",
+                         bypassed_after - bypassed_idle, outcome, offset));
+        apb_check(ADDR_CONTROL);
+      end
+    $display("INFO CONTROL writes cut by an APB reset: %0d of 28, %0d of them took effect", cuts, applied);
+    apb_write(ADDR_CONTROL, 0);
+    check_counters();
   endtask
 
   task automatic test_reset_both();
@@ -2050,6 +2275,188 @@
     end
   endtask
 
+  // BYPASS DISABLED
+  task automatic test_bypass_off();
+    int stop;
+    int latency;
+    int latency_max;
+    logic [31:0] bypassed;
+    configure();
+    grant_setting = 3'b111;
+    apb_write(ADDR_CONTROL, 1);
+    apb_check(ADDR_CONTROL);
+
+    // idle ring
+    for (int i = 0; i < 24; i++)
+      send(random_class(), random_length(), pick(0, 15));
+    drain();
+
+    // saturated ring-out, every transit frame through its queue
+    stop = cycle + 5000;
+    fork
+      traffic(stop);
+      add_traffic(stop);
+      grant_traffic(stop);
+      begin
+        ring_cycles(150);
+        window_until(stop);
+      end
+    join
+
+    // 101-word class B frames back to back, then one 2-word add
+    drain();
+    for (int i = 0; i < 24; i++)
+      send(2, MAX_WORDS);
+    ring_cycles(8);
+    window_on = 1;
+    ring_cycles(4 * MAX_WORDS + 20);
+    add(2, 2);
+    wait_ring_in();
+    ring_cycles(6);
+    window_on = 0;
+    drain();
+    check_counters();
+    apb_read(12'(ADDR_COUNT_BASE + 4 * CNT_BYPASS), bypassed);
+    if (bypassed != 0)
+      fail($sformatf("bypass_frames reads %0d with bypass_disable at 1", bypassed));
+    $display("FIGURE queued_ringout_words_per_cycle %0.4f",
+             (window_cycles > 0) ? real'(window_words) / real'(window_cycles) : 0.0);
+    if (window_words != window_cycles)
+      fail($sformatf("bypass disabled: ring-out carried %0d words in %0d cycles of the saturated windows",
+                     window_words, window_cycles));
+
+    // first word on an idle ring, queued and through the bypass
+    latency_max = 0;
+    for (int c = 0; c < 4; c++)
+      for (int disabled = 1; disabled >= 0; disabled--) begin
+        first_word_case(disabled, c, (c % 2) ? MAX_WORDS : 2, latency);
+        if (disabled && latency > latency_max)
+          latency_max = latency;
+      end
+    $display("FIGURE queued_first_word_cycles %0d", latency_max);
+
+    // add grants pulsing around queued frames
+    apb_write(ADDR_CONTROL, 1);
+    model_pulse_sweep();
+    apb_read(12'(ADDR_COUNT_BASE + 4 * CNT_BYPASS), bypassed);
+    if (bypassed != 4)
+      fail($sformatf("bypass_frames reads %0d after the grant pulses, expected 4 from the idle-ring cases",
+                     bypassed));
+    check_counters();
+  endtask
+
+  // One frame into an idle ring; rin_start at edge 0 gives rout_start after edge 6 on either path.
+  task automatic first_word_case(bit disabled, int service_class, int words_count, output int latency);
+    logic [47:0] frame;
+    int bypassed_before;
+    int bypassed_after;
+    apb_write(ADDR_CONTROL, disabled);
+    drain();
+    count_read(CNT_BYPASS, bypassed_before);
+    case_begin($sformatf("first word, bypass_disable %0d, class %0d", disabled, service_class));
+    send(service_class, words_count);
+    frame = last_transit();
+    case_end(words_count + 20);
+    latency = start_of(frame);
+    expect_start("T", frame, CUT_THROUGH);
+    expect_frame("T", frame, CUT_THROUGH + words_count - 1, words_count, 0);
+    count_read(CNT_BYPASS, bypassed_after);
+    expect_delta("bypass_frames", bypassed_before, bypassed_after, disabled ? 0 : 1);
+    if (!disabled && latency > CUT_THROUGH_MAX)
+      fail($sformatf("%s: cut-through latency %0d cycles over the bound of %0d", case_name, latency,
+                     CUT_THROUGH_MAX));
+  endtask
+
+  // CONTROL CHANGES IN TRAFFIC
+  task automatic test_control();
+    int stop;
+    configure();
+    grant_setting = 3'b111;
+    control_mid_frame();
+
+    // a write at each offset from a frame start, setting and clearing
+    for (int value = 1; value >= 0; value--)
+      for (int offset = 0; offset < 26; offset++) begin
+        apb_write(ADDR_CONTROL, !value);
+        drain();
+        fork
+          begin
+            send(random_class(), 12);
+            send(random_class(), 9);
+            idle(offset % 4);
+            send(random_class(), 2);
+            send(random_class(), 14);
+            idle(offset % 3);
+            send(random_class(), 5);
+          end
+          begin
+            ring_cycles(offset);
+            apb_write(ADDR_CONTROL, value);
+          end
+        join
+        drain();
+        if (offset % 8 == 7)
+          check_counters();
+      end
+
+    // random writes under load, adds and grants changing
+    stop = cycle + 6000;
+    fork
+      traffic(stop, 85, 1);
+      add_traffic(stop, 1, 1);
+      grant_traffic(stop, 200);
+      begin
+        while (cycle < stop - 200) begin
+          ring_cycles(pick(5, 300));
+          apb_write(ADDR_CONTROL, next_random() % 2);
+          apb_check(ADDR_CONTROL);
+        end
+      end
+    join
+    apb_write(ADDR_CONTROL, 0);
+    drain();
+    check_counters();
+  endtask
+
+  // A bypass frame sees the bit set in mid-frame and ends through the bypass, the next frames queue behind it, and
+  // the bit cleared inside a queued frame leaves the frame behind that one queued too. After the queues have
+  // emptied, the bypass opens again.
+  task automatic control_mid_frame();
+    logic [47:0] frames[4];
+    int bypassed_before;
+    int bypassed_after;
+    count_read(CNT_BYPASS, bypassed_before);
+    case_begin("CONTROL written in mid-frame");
+    grant_setting = 3'b111;
+    for (int i = 0; i < 3; i++) begin
+      send(pick(0, 3), MAX_WORDS);
+      frames[i] = last_transit();
+    end
+    idle(40);
+    send(pick(0, 3), 3);
+    frames[3] = last_transit();
+    while (cycle < case_base + 20)
+      @(port.ring_steps);
+    apb_write(ADDR_CONTROL, 1);
+    if (cycle >= case_base + MAX_WORDS - 2)
+      fail($sformatf("%s: bench: the write to set the bit ended after edge %0d", case_name, cycle - case_base));
+    while (cycle < case_base + MAX_WORDS + 20)
+      @(port.ring_steps);
+    apb_write(ADDR_CONTROL, 0);
+    if (cycle >= case_base + 2 * MAX_WORDS - 2)
+      fail($sformatf("%s: bench: the write to clear the bit ended after edge %0d", case_name, cycle - case_base));
+    case_end(3 * MAX_WORDS + 60);
+    expect_start("F1", frames[0], CUT_THROUGH);
+    expect_start("F2", frames[1], MAX_WORDS + CUT_THROUGH);
+    expect_start("F3", frames[2], 2 * MAX_WORDS + CUT_THROUGH);
+    expect_start("F4", frames[3], 3 * MAX_WORDS + 40 + CUT_THROUGH);
+    for (int i = 0; i < 3; i++)
+      expect_frame($sformatf("F%0d", i + 1), frames[i], (i + 1) * MAX_WORDS + CUT_THROUGH - 1, MAX_WORDS, 0);
+    expect_busy(CUT_THROUGH, 3 * MAX_WORDS + CUT_THROUGH - 1);
+    count_read(CNT_BYPASS, bypassed_after);
+    expect_delta("bypass_frames", bypassed_before, bypassed_after, 2);
+  endtask
+
   // DIRECTED CASES FROM THE MODEL CHECK
   // Each case starts from a drained block. Edge 0 is case_base, and every expected edge is one after which the
   // output is seen.
@@ -2586,13 +2993,14 @@
       apb_edge_process();
       watchdog();
     join_none
-    run_test(test);
+    run_list(test);
     finish_run();
   endtask
 
   task automatic watchdog();
     wait (port.clocks_on);
-    #(watchdog_us * 1000.0);
+    while ($realtime < deadline_ns)
+      #1000.0;
     fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
     finish_run();
   endtask
