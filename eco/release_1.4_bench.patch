--- a/tb/eci_tb.sv
+++ b/tb/eci_tb.sv
@@ -153,11 +153,12 @@
   reg [31:0] rsp_q[$];
   longint rsp_time[$];
   int rsp_sync_left = 3;
+  longint rsp_last_at = 0;
   int cfg_errors_expected = 0;
 
   // expectations ride in the reserved bits of a queued request word, which are never driven
   localparam reg [31:0] WANT_GRANT = 32'h10000000, WANT_PACE = 32'h18000000;
-  localparam reg [31:0] RATE_PROBE = 32'h20000000, DRAIN = 32'h40000000;
+  localparam reg [31:0] RATE_PROBE = 32'h20000000, DRAIN = 32'h40000000, LEVEL_PROBE = 32'h80000000;
   bit log_on = 0;
   longint acc_log[32][$];
   longint ans_at[32][$], ans_edge[32][$];
@@ -177,6 +178,11 @@
   longint drain_edge[32];
   bit rate_pace_hit[32], rate_grant_hit[32];
 
+  // bucket level after a write of RATE or BURST, as level_base plus level_rate a cycle from the data word of the
+  // write at the most and from the last word of its response at the least
+  longint level_base, level_rate, level_cap, level_early, level_late;
+  int level_pace_hits, level_grant_hits;
+
   longint egr_fall_cyc = 0;
   bit egr_reset_active = 0;
   longint egr_accept_during[32];
@@ -187,7 +193,7 @@
   int samples[16];
 
   // enables seen at the macro pins, and the events that allow them, counted from the last rise of rst_n
-  longint ren_n[MACROS], wen_n[MACROS];
+  longint ren_n[MACROS], wen_n[MACROS], wen_carry[MACROS];
   longint acc_n[32], ans_n[32], pace_n[32], ack_n[32], ack_bank_n[16];
   longint clear_n[8];
   longint release_n;
@@ -319,8 +325,11 @@
     foreach (seen[i]) if (seen[i] != 1) table_fault(i, $sformatf("found %0d times", seen[i]));
   endfunction
 
+  // A sample read in the drain of a short core reset may write its delay bank after the counts restart here, so
+  // the writes still owed are carried over. Outside a sweep a bank is written once for each read.
   function automatic void tables_zero();
     for (int i = 0; i < TABLES * (ports / 4); i++) begin
+      wen_carry[i] = tables_on && i % TABLES >= 8 ? ((ren_n[i] + wen_carry[i] - wen_n[i]) % 128 + 128) % 128 : 0;
       ren_n[i] = 0;
       wen_n[i] = 0;
     end
@@ -354,7 +363,7 @@
       p = 4 * s + t / 2;
       if (t >= 8) begin
         ren_most = ack_bank_n[2 * s + t - 8];
-        wen_most = ren_n[i] + 128;
+        wen_most = ren_n[i] + 128 + wen_carry[i];
       end else begin
         taken = acc_n[p] + (req_valid[p] && s_req_ready[p] === 1'b1);
         ren_most = t % 2 ? taken + ack_n[p] : taken;
@@ -437,9 +446,9 @@
       if (t >= 8) begin
         ren_lo = m.samples_lo[s][t - 8];
         ren_hi = m.samples_hi[s][t - 8];
-        wen_lo = r + 128;
+        wen_lo = r + 128 + wen_carry[i];
         wen_hi = wen_lo;
-        events = "the samples and the sweep";
+        events = $sformatf("the samples, %0d writes owed from the reset and the sweep", wen_carry[i]);
       end else if (t % 2) begin
         ren_lo = ans_n[p] + m.port_acks_lo[p];
         ren_hi = ans_n[p] + m.port_acks_hi[p];
@@ -587,6 +596,7 @@
                      w[27] ? "pace" : "grant", pace ? "pace" : "grant"));
     if (w[29]) rate_probe(p, e, len, pace);
     if (w[30]) drain_edge[p] = e;
+    if (w[31]) level_probe(p, at, e, len, pace);
     if (log_on) begin
       ans_at[p].push_back(at);
       ans_edge[p].push_back(e);
@@ -857,7 +867,7 @@
     rh = rsp_q.pop_front();
     t_response = rsp_time.pop_front();
     rdata = rsp_q.pop_front();
-    void'(rsp_time.pop_front());
+    rsp_last_at = rsp_time.pop_front();
     if (rh[31:16] !== header[31:16] || rh[15:1] !== 0)
       fail($sformatf("response header %h to header %h", rh, header));
     if (rh[0] !== expect_error)
@@ -3122,9 +3132,363 @@
     log_clear();
   endtask
 
-  // watchdog
+  // core reset pulses
+
+  bit churn = 0;
+  bit pressed = 0;
+
+  // every port with nothing pending offers now and then a long or a short sample of one of 24 destinations
+  task automatic churn_acks();
+    while (churn) begin
+      @(posedge egr_clk);
+      #0.1;
+      for (int p = 0; p < ports; p++)
+        if (churn && aq[p].size() == 0 && !ack_valid[p] && urange(1, 4) == 1)
+          ack_delay(p, 10'h180 + urange(0, 23), urange(1, 10) <= 6 ? 16'hc000 : 16'h1000);
+    end
+  endtask
+
+  // every port keeps two acknowledgments waiting, each a sample above AVG_ON for one of 24 destinations, so the
+  // class table stays full and every slice keeps flagging
+  task automatic press_acks();
+    while (pressed) begin
+      @(posedge egr_clk);
+      #0.1;
+      for (int p = 0; p < ports; p++)
+        if (pressed && aq[p].size() < 2) ack_delay(p, 10'h180 + urange(0, 23), 16'hc000);
+    end
+  endtask
+
+  task automatic churn_limits();
+    setup(16'h8000, 16'h4000, 0, 0, 8'hff, 0, 0);
+    wr(8, 5, 12'hfff);
+    wr(15, 1, 12'hfff);
+    send(0, 10'h3ff, 1, 0, 0);
+    wait_answers();
+  endtask
+
+  // rst_n stays low for pulse clk cycles, and at least four cycles of egr_clk. The readies may fall as late as the
+  // 10th edge after rst_n falls, so the checks of a reset held low go on until then.
+  task automatic core_reset_pulse(int pulse);
+    real fell, width;
+    longint rise_at;
+    int rise_edges, rise_egr_edges;
+    core_reset_assert();
+    fell = $realtime;
+    while (fall_edges < pulse || $realtime + period_ns * 0.45 - fell < 4 * 1.333) @(posedge clk);
+    #(period_ns * 0.45);
+    rst_n = 1;
+    width = $realtime - fell;
+    rise_at = cyc;
+    rise_edges = fall_edges;
+    rise_egr_edges = egr_fall_edges;
+    while (fall_edges < 11 || egr_fall_edges < 11) @(posedge clk);
+    core_reset_release();
+    rst_rise_at = rise_at;
+    $display("NOTE core reset pulse of %0.2f ns over %0d clk and %0d egr_clk edges", width, rise_edges,
+             rise_egr_edges);
+    cfg_q.push_back(32'hffffffff);
+    cfg_q.push_back(32'hffffffff);
+    cfg_q.push_back(32'hffffffff);
+  endtask
+
+  // flags taken in order after the reset, and paced on every port
+  task automatic churn_follow();
+    int dest[16];
+    for (int k = 0; k < NB; k++) begin
+      dest[k] = 10'h180 + (5 * k) % 24;
+      ack_delay(4 * (k % 8) + k % 4, dest[k], 16'hc000);
+      wait_cycles(40);
+    end
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    for (int k = 0; k < NB; k++) check_entry(k, 1, dest[k], 1 << (k % 8));
+    for (int p = 0; p < ports; p++) for (int k = 0; k < NB; k++) send_flags(p, dest[k], p % 8, 1, WANT_PACE);
+    wait_answers();
+  endtask
+
+  // A reset pulse meets flags, releases and broadcasts on their way, and must clear the class table, the local
+  // tables and the counters of the top whatever its length.
+  task automatic run_short_reset();
+    int pulses[5];
+    reg [31:0] v;
+    pulses = '{4, 5, 7, 10, 14};
+    wait_run();
+    wait_cycles(30);
+    churn_limits();
+    foreach (pulses[i]) begin
+      int waited;
+      churn = 1;
+      fork
+        churn_acks();
+      join_none
+      wait_cycles(urange(400, 1000));
+
+      // offers end, and the reset falls while their flags are on the way
+      churn = 0;
+      waited = 0;
+      while (waited < 100) begin
+        bit busy;
+        busy = 0;
+        for (int p = 0; p < ports; p++) if (aq[p].size() > 0 || ack_valid[p]) busy = 1;
+        if (!busy) break;
+        @(posedge egr_clk);
+        waited++;
+      end
+
+      // Requests taken in turn with acknowledgments fill every FIFO, and the last of them is taken as rst_n falls.
+      // The lanes then apply an acknowledgment on every cycle until the reset reaches them, so after the shortest
+      // pulse their samples still reach the verdict while the slice drains.
+      pressed = 1;
+      fork
+        press_acks();
+      join_none
+      wait_cycles(20);
+      for (int p = 0; p < ports; p++) send(p, 10'h3ff, 24, 0, 1);
+      waited = 0;
+      while (waited < 200) begin
+        bit busy;
+        busy = 0;
+        for (int p = 0; p < ports; p++) if (rq[p].size() > 0) busy = 1;
+        if (!busy) break;
+        @(posedge clk);
+        waited++;
+      end
+      if (waited == 200) fail("requests before the reset still not taken after 200 cycles");
+      core_reset_pulse(pulses[i]);
+      pressed = 0;
+
+      // an acknowledgment still offered is no longer queued, so its transfer must not take a later entry
+      for (int p = 0; p < ports; p++) if (ack_valid[p]) cur_ack_auto[p] = 1;
+      wait_run();
+      $display("NOTE pulse of %0d cycles: cfg_ready rose %0d and req_ready %0d cycles after rst_n", pulses[i],
+               cfg_rise_at - rst_rise_at, req_rise_at - rst_rise_at);
+
+      for (int k = 0; k < NB; k++) begin
+        wr(15, 2, k);
+        rd(15, 3, v);
+        if (v[31] !== 1'b0)
+          fail($sformatf("CT_ENTRY %0d reads valid, destination %0d mask %h, after a core reset of %0d cycles", k,
+                         v[9:0], v[17:10], pulses[i]));
+      end
+      rd(15, 5, v);
+      if (v !== 0) fail($sformatf("FLAGS reads %0d after a core reset of %0d cycles", v, pulses[i]));
+      rd(15, 6, v);
+      if (v !== 0) fail($sformatf("FLAG_FULL reads %0d after a core reset of %0d cycles", v, pulses[i]));
+      rd(15, 7, v);
+      if (v !== 0) fail($sformatf("CASTS reads %0d after a core reset of %0d cycles", v, pulses[i]));
+
+      churn_limits();
+      churn_follow();
+      if (i == $size(pulses) - 1) check_counters();
+      else for (int k = 0; k < NB; k++) wr(15, 4, k);
+    end
+  endtask
+
+  // bucket levels after a write of RATE or BURST
+
+  function automatic void level_probe(int p, longint at, longint e, int len, bit pace);
+    longint lo, hi;
+    hi = level_base + level_rate * (e - level_early);
+    lo = level_base + level_rate * (at - level_late);
+    if (hi > level_cap) hi = level_cap;
+    if (lo > level_cap) lo = level_cap;
+    if (lo < level_base) lo = level_base;
+    if (pace && longint'(len) * 256 <= lo)
+      fail($sformatf("port %0d length %0d paced %0d cycles after the write's response, with the bucket at %0d to %0d bytes",
+                     p, len, at - level_late, lo / 256, hi / 256));
+    if (!pace && longint'(len) * 256 > hi)
+      fail($sformatf("port %0d length %0d granted %0d cycles after the write's response, with the bucket at %0d to %0d bytes",
+                     p, len, at - level_late, lo / 256, hi / 256));
+    if (pace && len == hi / 256 + 1) level_pace_hits++;
+    if (!pace && len == lo / 256) level_grant_hits++;
+  endfunction
+
+  function automatic longint level_at(longint t, longint from);
+    longint level;
+    level = level_base + level_rate * (t - from);
+    return level > level_cap ? level_cap : level;
+  endfunction
+
+  // Bucket 0 of every port holds base (in 1/256 bytes) when RATE[0] or BURST[0] is written, and gains rate a cycle
+  // up to cap once the new value applies. With stream set, requests one byte above the cap flow on every port
+  // while the write executes. Then every port gets a request just above the highest level that the write allows
+  // and one at the lowest.
+  task automatic level_write(int addr, int data, longint base, longint rate, longint cap, int d, int stream);
+    longint index, first, t;
+    int pace_hits, grant_hits;
+    if (stream > 0) begin
+      for (int p = 0; p < ports; p++) repeat (stream) send_flags(p, d, p % 8, cap / 256 + 1, WANT_PACE);
+      wait_cycles(8);
+    end
+    first = cyc;
+    index = cfg_sent + cfg_q.size() + 1;
+    wr(8, addr, data);
+    level_early = cfg_time[index];
+    level_late = rsp_last_at;
+    level_base = base;
+    level_rate = rate;
+    level_cap = cap;
+    if (stream > 0 && level_late + 8 > first + stream)
+      fail($sformatf("requests at the cap ended before the response of the write to %h", addr));
+    wait_answers();
+
+    // accepted on the second edge from here, answered three edges later
+    while (cyc < level_late + 16) @(posedge clk);
+    t = cyc + 2;
+    pace_hits = level_pace_hits;
+    grant_hits = level_grant_hits;
+    for (int p = 0; p < ports; p++) begin
+      send_flags(p, d, p % 8, level_at(t + 3, level_early) / 256 + 1, LEVEL_PROBE);
+      send_flags(p, d, p % 8, level_at(t + 1, level_late) / 256, LEVEL_PROBE);
+    end
+    wait_answers();
+    if (level_pace_hits - pace_hits != ports || level_grant_hits - grant_hits != ports)
+      fail($sformatf("bucket probes after the write to %h missed the level on %0d and %0d ports", addr,
+                     ports - level_pace_hits + pace_hits, ports - level_grant_hits + grant_hits));
+  endtask
+
+  // A bucket at its cap grows from there when BURST is raised, and a raised RATE never carries one above its cap.
+  task automatic run_bucket_set();
+    int d;
+    d = 77;
+    setup(16'h8000, 16'h4000, 0, 0, 8'hff, 16'h0400, 16'h0100);
+    wait_run();
+    wait_cycles(30);
+    send(0, 10'h3ff, 1, 0, 0);
+    wait_answers();
+    ack_delay(0, d, 16'hc000);
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    check_entry(0, 1, d, 8'h01);
+    wait_cycles(4000);
+
+    // raised from a cap held for long
+    level_write(8'h20, 16'h4000, 256 * 256, 16'h0400, 16'h4000 * 256, d, 0);
+
+    // filled at 0x2000, lowered to 0x0100, then raised
+    wr(8, 8'h20, 16'h2000);
+    wait_cycles(2100);
+    for (int p = 0; p < ports; p++) send_flags(p, d, p % 8, 16'h2001, WANT_PACE);
+    wait_answers();
+    wr(8, 8'h20, 16'h0100);
+    for (int p = 0; p < ports; p++) send_flags(p, d, p % 8, 16'h0101, WANT_PACE);
+    wait_answers();
+    wait_cycles(200);
+    level_write(8'h20, 16'h4000, 256 * 256, 16'h0400, 16'h4000 * 256, d, 0);
+
+    // RATE raised from 0 with the bucket 10 bytes below its cap
+    wr(8, 8'h20, 1000);
+    wait_cycles(300);
+    wr(8, 8'h10, 0);
+    for (int p = 0; p < ports; p++) send_flags(p, d, p % 8, 10, WANT_GRANT);
+    wait_answers();
+    level_write(8'h10, 16'h4000, 990 * 256, 16'h4000, 1000 * 256, d, 80);
+    check_counters();
+  endtask
+
+  // delay averages across a write of SHIFT
+
+  bit sample_flood = 0;
+  int flood_sample_dest = 0, flood_sample_delay = 0;
+
+  // every port keeps an acknowledgment of one destination waiting, so each slice samples it on every cycle
+  task automatic flood_samples();
+    while (sample_flood) begin
+      @(posedge egr_clk);
+      #0.1;
+      for (int p = 0; p < ports; p++)
+        if (sample_flood && aq[p].size() < 2) ack_delay(p, flood_sample_dest, flood_sample_delay);
+    end
+  endtask
+
+  task automatic flood_start(int d, int delay);
+    flood_sample_dest = d;
+    flood_sample_delay = delay;
+    sample_flood = 1;
+    fork
+      flood_samples();
+    join_none
+  endtask
+
+  task automatic flood_stop();
+    sample_flood = 0;
+    wait_acks();
+  endtask
+
+  // Samples equal to the average keep it in place under any SHIFT, so a write of SHIFT while a slice samples one
+  // destination on every cycle must neither flag nor release it. An update that takes x with one SHIFT and a with
+  // the other moves the average by about a half.
+  task automatic run_shift_set();
+    int d, x;
+    reg [31:0] f0[8], f1[8], v;
+    d = 10'h155;
+    x = 16'h8000 - 21;
+    setup(16'ha000, 16'h6000, 0, 1, 8'hff, 0, 0);
+    wr(8, 5, 12'hfff);
+    wr(15, 1, 12'hfff);
+    wait_run();
+    wait_cycles(30);
+    send(0, 10'h3ff, 1, 0, 0);
+    wait_answers();
+    for (int s = 0; s < 8; s++) rd(s, 8'h34, f0[s]);
+
+    // SHIFT 1 to 8, with the averages below AVG_ON
+    flood_start(d, x);
+    wait_cycles(200);
+    wr(8, 3, 8);
+    wait_cycles(200);
+    flood_stop();
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    for (int s = 0; s < 8; s++) begin
+      rd(s, 8'h34, f1[s]);
+      if (f1[s] != f0[s])
+        fail($sformatf("slice %0d sent %0d flags across a write of SHIFT from 1 to 8, while samples of about %h cycles kept the average of destination %0d below AVG_ON %h",
+                       s, f1[s] - f0[s], 16'(x + 20), d, 16'ha000));
+    end
+    for (int k = 0; k < NB; k++) check_entry(k, 0, 0, 0);
+
+    // every slice owns the destination, then SHIFT 8 to 1 with the averages above AVG_OFF
+
+    // AVG_ON is lowered before the samples resume, because a flag decided while the write executes may be
+    // broadcast before its response, and so before the model counts it.
+    wr(8, 0, 16'h7000);
+    flood_start(d, x);
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    check_entry(0, 1, d, 8'hff);
+    wr(8, 0, 16'ha000);
+    wr(8, 3, 1);
+    wait_cycles(200);
+    flood_stop();
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    wr(15, 2, 0);
+    rd(15, 3, v);
+    if (v[31] !== 1'b1 || v[9:0] != d || v[17:10] != 8'hff)
+      fail($sformatf("CT_ENTRY 0 reads valid %b destination %0d mask %h across a write of SHIFT from 8 to 1, while samples of about %h cycles kept every average above AVG_OFF %h",
+                     v[31], v[9:0], v[17:10], 16'(x + 20), 16'h6000));
+    for (int k = 1; k < NB; k++) check_entry(k, 0, 0, 0);
+  endtask
+
+  // tests sharing a run
+
+  // the second test of a run starts behind a core reset, because it expects the class table, FLAG_MASK, the
+  // limits and the counters at their reset values
+  task automatic reset_between();
+    traffic_stop();
+    wait_answers();
+    acks_auto(0, 0);
+    for (int p = 0; p < ports; p++) ack_flood[p] = 0;
+    wait_acks();
+    core_reset_assert();
+    wait_cycles(30);
+    core_reset_release();
+    cfg_q.push_back(32'hffffffff);
+    cfg_q.push_back(32'hffffffff);
+    cfg_q.push_back(32'hffffffff);
+    wait_run();
+  endtask
+
+  // watchdog, above the 68 us that corerst and shortrst take together at 1.25 ns
   initial begin
-    #60000;
+    #80000;
     finish_fail("watchdog: the run did not end");
   end
 
@@ -3165,12 +3529,36 @@
       "incast2": fork run_two_slice_incast(); join
       "saturate": fork run_saturation(); join
       "expire": fork run_expiry(); join
-      "corerst": fork run_core_reset(); join
+      "corerst":
+        fork
+          begin
+            run_core_reset();
+            reset_between();
+            run_short_reset();
+          end
+        join
       "egrrst": fork run_egress_reset(); join
       "config": fork run_config(); join
       "renew": fork run_renewal(); join
-      "pacing": fork run_pacing(); join
-      "delay": fork run_delay(); join
+      "pacing":
+        fork
+          begin
+            run_pacing();
+            reset_between();
+            run_bucket_set();
+          end
+        join
+      "delay":
+        fork
+          begin
+            run_delay();
+            reset_between();
+            run_shift_set();
+          end
+        join
+      "shortrst": fork run_short_reset(); join
+      "bucketset": fork run_bucket_set(); join
+      "shiftset": fork run_shift_set(); join
       default: finish_fail({"unknown test ", test});
     endcase
     check_tables();
