--- a/tb/eci_ref.sv
+++ b/tb/eci_ref.sv
@@ -49,7 +49,13 @@
     int avg_on[SLICES], avg_off[SLICES], count_on[SLICES], shift[SLICES];
     int pace_mask[SLICES], renew[SLICES];
     int rate[SLICES][NB], burst[SLICES][NB];
-    int lease, ct_index;
+    int lease, ct_index, flag_mask;
+
+    // Flags of the slices in mask_unsure may meet a write of FLAG_MASK, so they are held until the bench has read
+    // the table. The flags that the mask discarded are kept as an interval.
+    int mask_unsure;
+    ack_record mask_held[$];
+    longint discards_lo, discards_hi;
 
     // counts, as intervals
     int cnt_lo[int], cnt_hi[int];
@@ -121,7 +127,8 @@
         clearing[s] = 0;
         for (int b = 0; b < 2; b++) begin samples_lo[s][b] = 0; samples_hi[s][b] = 0; end
       end
-      lease = 64; ct_index = 0;
+      lease = 64; ct_index = 0; flag_mask = 8'hff;
+      mask_unsure = 0; mask_held.delete(); discards_lo = 0; discards_hi = 0;
       cnt_lo.delete(); cnt_hi.delete(); grants_to.delete(); clear_grants.delete();
       avg_lo.delete(); avg_hi.delete();
       track.delete(); wild_noted.delete();
@@ -149,7 +156,7 @@
       if (top) begin
         case (addr)
           0: return 32; 1: return 12; 2: return 4; 3: return 32; 4: return 4;
-          5, 6, 7, 8: return 32;
+          5, 6, 7, 8: return 32; 9: return 8;
           default: return 0;
         endcase
       end
@@ -168,7 +175,7 @@
       if (reg_width(top, addr) == 0) return 0;
       if (top) begin
         case (addr)
-          1, 2: return 3;
+          1, 2, 9: return 3;
           4: return 2;
           default: return 1;
         endcase
@@ -234,10 +241,58 @@
       case (addr)
         1: if ((data & 12'hfff) != 0) lease = data & 12'hfff;
         2: ct_index = data & 4'hf;
+        9: flag_mask = data & 8'hff;
         default: ;
       endcase
     endfunction
 
+    function automatic int top_reg(int addr);
+      case (addr)
+        1: return lease;
+        2: return ct_index;
+        9: return flag_mask;
+        default: return 0;
+      endcase
+    endfunction
+
+    // a flag that a mask write can meet is judged by a value that the bench cannot know, so such writes are
+    // refused unless the slices concerned are in mask_unsure
+    function automatic bit mask_write_safe(int data, longint t_header, output string why);
+      int changed;
+      changed = (flag_mask ^ data) & 8'hff & ~mask_unsure;
+      for (int s = 0; s < SLICES; s++)
+        for (int l = 0; l < 4; l++)
+          if (changed[s] && last_ack_at[s][l] + FLAG_LATENCY >= t_header) begin
+            why = $sformatf("FLAG_MASK written %0d cycles after an acknowledgment of slice %0d, whose flag may be in flight",
+                            t_header - last_ack_at[s][l], s);
+            return 0;
+          end
+      return 1;
+    endfunction
+
+    // a held flag settled from the table
+    function automatic bit mask_settle(int d, bit taken, output string why);
+      foreach (mask_held[i])
+        if (mask_held[i].dest == d) begin
+          ack_record a;
+          a = mask_held[i];
+          mask_held.delete(i);
+          if (taken) table_flag(d, a.port / 4, a.at);
+          else begin
+            discards_lo++;
+            discards_hi++;
+          end
+          return 1;
+        end
+      why = $sformatf("no flag of destination %0d is held", d);
+      return 0;
+    endfunction
+
+    function automatic void discards_add(int n);
+      discards_lo += n;
+      discards_hi += n;
+    endfunction
+
     // bring a bucket up to date before its registers change
     function automatic void settle_bucket(int p, int k);
       refill(p, k, now);
@@ -667,7 +722,13 @@
         bit may, must;
         may = ahi >= avg_on[s] && nhi >= count_on[s];
         must = sure && alo >= avg_on[s] && nlo >= count_on[s];
-        if (must) table_flag(a.dest, s, a.at);
+        if (may && mask_unsure[s]) begin
+          if (must) mask_held.push_back(a);
+          else make_wild(a.dest);
+        end else if (may && !flag_mask[s]) begin
+          discards_hi++;
+          if (must) discards_lo++;
+        end else if (must) table_flag(a.dest, s, a.at);
         else if (may && entry_of(a.dest) < 0 && lowest_free() >= 0) maybe_step(a.dest, lowest_free() + 1, a.at);
         else if (may && entry_of(a.dest) < 0) make_wild(a.dest);
       end else begin
@@ -678,7 +739,9 @@
         else if (may_release && entry_of(a.dest) >= 0 && ct_mask[entry_of(a.dest) & 7] == (1 << s))
           maybe_step(a.dest, 0, a.at);
         else if (may_release) make_wild(a.dest);
-        if (ahi >= avg_off[s]) table_renew(a.dest, s, a.at, sure && alo >= avg_off[s]);
+        // renewals of a masked slice are discarded, and the bench counts them
+        if (ahi >= avg_off[s] && (flag_mask[s] || mask_unsure[s]))
+          table_renew(a.dest, s, a.at, sure && alo >= avg_off[s] && !mask_unsure[s]);
       end
     endfunction
 
--- a/tb/eci_tb.sv
+++ b/tb/eci_tb.sv
@@ -884,10 +884,12 @@
   bit op_flag[$];
   longint ops_issued = 0, ops_done = 0;
   reg [31:0] op_result;
-  longint op_header_at;
+  longint op_header_at, op_response_at;
 
   function automatic void model_write(int target, int addr, int data, longint th, longint tr);
+    string why;
     if (target == 15) begin
+      if (addr == 9 && !m.mask_write_safe(data, th, why)) fail(why);
       m.write_top(addr, data);
       if (addr == 4) m.software_release(data & 15, th, tr);
     end else begin
@@ -905,7 +907,7 @@
   function automatic void model_read(int target, int addr, reg [31:0] data);
     if (m.reg_access(target == 15, addr) == 3) begin
       reg [31:0] want;
-      want = target == 15 ? (addr == 1 ? m.lease : m.ct_index) : m.slice_reg(target, addr);
+      want = target == 15 ? m.top_reg(addr) : m.slice_reg(target, addr);
       if (data !== want) fail($sformatf("register %0d/%h reads %h, expected %h", target, addr, data, want));
     end
     if (target == 15 && addr == 0 && data !== 32'hEC100000 + NB) fail($sformatf("ID reads %h", data));
@@ -931,6 +933,7 @@
       if (!bad && op_kind[0] == OP_READ) model_read(op_target[0], op_addr[0], r);
       op_result = r;
       op_header_at = th;
+      op_response_at = tr;
       void'(op_kind.pop_front());
       void'(op_target.pop_front());
       void'(op_addr.pop_front());
@@ -1083,7 +1086,9 @@
       if (e != g + pc + a) fail($sformatf("slice %0d EVENTS %0d, GRANTS+PACES+ACKS %0d", s, e, g + pc + a));
     end
     rd(15, 5, flags);
-    if (flags != sent) fail($sformatf("FLAGS %0d, sum of FLAGS_SENT %0d", flags, sent));
+    if (flags < sent - m.discards_hi || flags > sent - m.discards_lo)
+      fail($sformatf("FLAGS %0d, sum of FLAGS_SENT %0d with %0d to %0d discarded by FLAG_MASK", flags, sent,
+                     m.discards_lo, m.discards_hi));
     rd_expect(15, 6, m.flag_full, "FLAG_FULL");
     rd_expect(15, 7, m.casts, "CASTS");
     rd_expect(15, 8, cfg_errors_expected, "CFG_ERRORS");
@@ -1394,12 +1399,280 @@
     wait_answers();
     check_entry(0, 1, 420, 1);
     check_counters();
+    mask_renewals();
+    mask_flags();
+    mask_race();
+  endtask
+
+  // FLAG_MASK
+
+  // the renewals of a masked slice are discarded, so its entry runs out with its lease while a neighbour keeps one
+  task automatic mask_renewals();
+    int owner[2], dest[2], port[2];
+    reg [31:0] f0, f1, s0[2], s1[2];
+    release_all();
+    setup(2000, 1000, 1, 0, 8'hff, 0, 0);
+    wr(8, 5, 1);
+    wr(15, 1, 3);
+    owner = '{6, 1};
+    for (int i = 0; i < 2; i++) begin
+      dest[i] = 10'h3c0 + owner[i];
+      port[i] = 4 * owner[i] + 1;
+      send(port[i], dest[i], 1, 0, 0);
+    end
+    wait_answers();
+    for (int i = 0; i < 2; i++) begin
+      ack_delay(port[i], dest[i], 30000);
+      wait_cycles(40);
+    end
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    for (int i = 0; i < 2; i++) check_entry(i, 1, dest[i], 1 << owner[i]);
+    wr(15, 9, 8'hff & ~(1 << owner[0]));
+
+    // samples between AVG_OFF and AVG_ON until the lease runs out, with a renewal due before it can
+    rd(15, 5, f0);
+    for (int i = 0; i < 2; i++) rd(owner[i], 8'h34, s0[i]);
+    sampling = 1;
+    for (int i = 0; i < 2; i++)
+      fork
+        automatic int j = i;
+        while (sampling) begin
+          ack_delay(port[j], dest[j], 1500);
+          wait_cycles(urange(60, 100));
+        end
+      join_none
+    wait_cycles(3 * 1024 + 200);
+    sampling = 0;
+    wait_cycles(FLAG_LATENCY + 20);
+    rd(15, 5, f1);
+    for (int i = 0; i < 2; i++) rd(owner[i], 8'h34, s1[i]);
+    m.discards_add(s1[0] - s0[0]);
+    if (s1[0] == s0[0]) fail($sformatf("masked slice %0d sent no renewal before its entry ran out", owner[0]));
+    if (s1[1] - s0[1] < 2) fail($sformatf("slice %0d sent %0d renewals in a lease", owner[1], s1[1] - s0[1]));
+    if (f1 - f0 != s1[1] - s0[1])
+      fail($sformatf("FLAGS rose by %0d while slice %0d, masked, sent %0d renewals and slice %0d sent %0d", f1 - f0,
+                     owner[0], s1[0] - s0[0], owner[1], s1[1] - s0[1]));
+    check_entry(0, 0, 0, 0);
+    check_entry(1, 1, dest[1], 1 << owner[1]);
+    for (int p = 0; p < ports; p++) begin
+      send_flags(p, dest[0], p % 8, 1, WANT_GRANT);
+      send_flags(p, dest[1], p % 8, 1, WANT_PACE);
+    end
+    wait_answers();
+    wr(15, 9, 8'hff);
+    release_all();
+  endtask
+
+  // Flags of a masked slice never reach the table while every other slice's do, and its release is still taken.
+  // The settings are those that mask_renewals left, with a long lease.
+  task automatic mask_flags();
+    int masked, held, hidden, next;
+    int dest[8];
+    reg [31:0] f0, f1, f2, c0, c1, s0, s1;
+    masked = 3;
+    held = 10'h2f0;
+    hidden = 10'h2f1;
+    release_all();
+    wr(8, 5, 12'hfff);
+    wr(15, 1, 64);
+    send(4 * masked, held, 1, 0, 0);
+    send(4 * masked + 1, hidden, 1, 0, 0);
+    for (int s = 0; s < 8; s++) begin
+      dest[s] = 10'h2f8 + s;
+      if (s != masked) send(4 * s + s % 4, dest[s], 1, 0, 0);
+    end
+    wait_answers();
+    ack_delay(4 * masked, held, 30000);
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    check_entry(0, 1, held, 1 << masked);
+    wr(15, 9, 8'hff & ~(1 << masked));
+
+    // the masked slice flags first, while entries are free
+    rd(15, 5, f0);
+    rd(15, 7, c0);
+    rd(masked, 8'h34, s0);
+    ack_delay(4 * masked + 1, hidden, 30000);
+    wait_cycles(FLAG_LATENCY);
+    next = 1;
+    for (int s = 0; s < 8; s++)
+      if (s != masked && next < NB) begin
+        ack_delay(4 * s + s % 4, dest[s], 30000);
+        wait_cycles(40);
+        next++;
+      end
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    rd(15, 5, f1);
+    rd(15, 7, c1);
+    rd(masked, 8'h34, s1);
+    if (s1 - s0 != 1) fail($sformatf("masked slice %0d sent %0d requests, expected 1", masked, s1 - s0));
+    if (f1 - f0 != next - 1 || c1 - c0 != next - 1)
+      fail($sformatf("FLAGS rose by %0d and CASTS by %0d for %0d flags of unmasked slices", f1 - f0, c1 - c0,
+                     next - 1));
+    next = 1;
+    for (int s = 0; s < 8; s++)
+      if (s != masked && next < NB) begin
+        check_entry(next, 1, dest[s], 1 << s);
+        next++;
+      end
+    for (int k = next; k < NB; k++) check_entry(k, 0, 0, 0);
+    for (int p = 0; p < ports; p++) begin
+      send_flags(p, hidden, p % 8, 1, WANT_GRANT);
+      send_flags(p, held, p % 8, 1, WANT_PACE);
+      for (int s = 0; s < 8; s++)
+        if (s != masked) send_flags(p, dest[s], p % 8, 1, m.entry_of(dest[s]) >= 0 ? WANT_PACE : WANT_GRANT);
+    end
+    wait_answers();
+
+    // its release frees the entry that only it holds, and every port stops pacing the destination
+    ack_delay(4 * masked + 2, held, 10);
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    rd(15, 5, f2);
+    if (f2 - f1 != 1) fail($sformatf("FLAGS rose by %0d for the release of a masked slice", f2 - f1));
+    check_entry(0, 0, 0, 0);
+    for (int p = 0; p < ports; p++) send_flags(p, held, p % 8, 1, WANT_GRANT);
+    wait_answers();
+
+    // unmasked again, the slice repeats its flag with the next sample
+    wr(15, 9, 8'hff);
+    ack_delay(4 * masked + 3, hidden, 30000);
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    check_entry(0, 1, hidden, 1 << masked);
+    for (int p = 0; p < ports; p++) send_flags(p, hidden, p % 8, 1, WANT_PACE);
+    wait_answers();
+    release_all();
+    check_counters();
+  endtask
+
+  // A write of FLAG_MASK meets the flags of a slice that loses its bit and of one that gains it. Each flag is taken
+  // whole or discarded whole, a slice's flags switch once in their order, and flags clear of the write keep the
+  // value of their side.
+  int race_lead = 40;
+
+  task automatic mask_race();
+    int lose, gain, n, owner[8], dest[8], port[8], slot[8];
+    bit taken[8], seen_taken[2], seen_dropped[2];
+    longint at[8], t_header, t_response;
+    reg [31:0] v, f0, f1, c0, c1, s0[2], s1[2], d0[2], d1[2];
+    string why;
+    lose = 2;
+    gain = 5;
+    release_all();
+    wr(15, 9, 8'hff & ~(1 << gain));
+    for (int i = 0; i < 8; i++) begin
+      owner[i] = i % 2 ? gain : lose;
+      dest[i] = 10'h260 + i;
+      port[i] = 4 * owner[i] + 1 + i % 2;
+      send(port[i], dest[i], 1, 0, 0);
+    end
+    wait_answers();
+    rd(15, 5, f0);
+    rd(15, 7, c0);
+    for (int j = 0; j < 2; j++) begin
+      rd(j ? gain : lose, 8'h34, s0[j]);
+      rd(j ? gain : lose, 8'h35, d0[j]);
+    end
+
+    // the slices take turns every 8 cycles, and the write starts race_lead cycles after the first
+    m.mask_unsure = (1 << lose) | (1 << gain);
+    log_clear();
+    log_on = 1;
+    fork
+      for (int i = 0; i < 8; i++) begin
+        ack_delay(port[i], dest[i], 30000);
+        wait_cycles(8);
+      end
+      begin
+        wait_cycles(race_lead);
+        wr(15, 9, 8'hff & ~(1 << lose));
+      end
+    join
+    t_header = op_header_at;
+    t_response = op_response_at;
+    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
+    log_on = 0;
+    for (int i = 0; i < 8; i++) begin
+      if (ack_log[port[i]].size() != 4)
+        fail($sformatf("port %0d took %0d acknowledgments in the race", port[i], ack_log[port[i]].size()));
+      at[i] = ack_log[port[i]].size() > i / 2 ? ack_log[port[i]][i / 2] : 0;
+    end
+    log_clear();
+
+    // the table holds the flags taken, in the lowest entries
+    n = 0;
+    foreach (taken[i]) taken[i] = 0;
+    for (int k = 0; k < NB; k++) begin
+      wr(15, 2, k);
+      rd(15, 3, v);
+      if (v[31]) begin
+        int i;
+        i = -1;
+        foreach (dest[j]) if (dest[j] == v[9:0]) i = j;
+        if (i < 0 || taken[i] || k != n || v[17:10] != 1 << owner[i])
+          fail($sformatf("CT_ENTRY %0d reads destination %0d mask %h after the race", k, v[9:0], v[17:10]));
+        else begin
+          taken[i] = 1;
+          slot[n] = i;
+          n++;
+        end
+      end
+    end
+    for (int k = 0; k < n; k++) if (!m.mask_settle(dest[slot[k]], 1, why)) fail(why);
+    foreach (dest[i]) if (!taken[i] && !m.mask_settle(dest[i], 0, why)) fail(why);
+    m.mask_unsure = 0;
+    for (int k = 0; k < n; k++)
+      if (m.entry_of(dest[slot[k]]) != k) fail($sformatf("model puts destination %0d in entry %0d", dest[slot[k]], k));
+    $display("NOTE FLAG_MASK race: header %0d, response %0d", t_header, t_response);
+    for (int i = 0; i < 8; i++)
+      $display("NOTE FLAG_MASK race: slice %0d acknowledged on edge %0d, %0s", owner[i], at[i],
+               taken[i] ? "taken" : "discarded");
+
+    // old value well before the write, new value after its response, and one switch for each slice
+    seen_taken = '{0, 0};
+    seen_dropped = '{0, 0};
+    for (int i = 0; i < 8; i++) begin
+      int j;
+      bit old_taken;
+      j = owner[i] == gain;
+      old_taken = owner[i] == lose;
+      if (at[i] + FLAG_LATENCY < t_header && taken[i] != old_taken)
+        fail($sformatf("flag of slice %0d acknowledged on edge %0d, before the write of edge %0d, judged by the new mask",
+                       owner[i], at[i], t_header));
+      if (at[i] > t_response && taken[i] == old_taken)
+        fail($sformatf("flag of slice %0d acknowledged on edge %0d, after the response of edge %0d, judged by the old mask",
+                       owner[i], at[i], t_response));
+      if (taken[i] == old_taken && (old_taken ? seen_dropped[j] : seen_taken[j]))
+        fail($sformatf("flags of slice %0d judged by the new mask and then by the old one", owner[i]));
+      if (taken[i]) seen_taken[j] = 1;
+      else seen_dropped[j] = 1;
+    end
+    rd(15, 5, f1);
+    rd(15, 7, c1);
+    for (int j = 0; j < 2; j++) begin
+      rd(j ? gain : lose, 8'h34, s1[j]);
+      rd(j ? gain : lose, 8'h35, d1[j]);
+      if (s1[j] - s0[j] != 4 || d1[j] != d0[j])
+        fail($sformatf("slice %0d sent %0d flags and dropped %0d in the race, expected 4 and 0", j ? gain : lose,
+                       s1[j] - s0[j], d1[j] - d0[j]));
+    end
+    if (f1 - f0 != n || c1 - c0 != n)
+      fail($sformatf("FLAGS rose by %0d and CASTS by %0d for %0d entries taken in the race", f1 - f0, c1 - c0, n));
+
+    // every port paces exactly the destinations taken
+    for (int p = 0; p < ports; p++)
+      foreach (dest[i]) send_flags(p, dest[i], p % 8, 1, taken[i] ? WANT_PACE : WANT_GRANT);
+    wait_answers();
+    wr(15, 9, 8'hff);
+    release_all();
+    check_counters();
   endtask
 
   task automatic run_core_reset();
     reg [31:0] v;
+    rd(15, 9, v);
     wait_run();
     power_up_exact();
+    wr(15, 9, 8'h6c);
+    rd(15, 9, v);
     traffic(60, 512, 600);
     acks_auto(1, 1);
     wait_cycles(500);
@@ -1415,9 +1688,10 @@
     cfg_q.push_back(32'hffffffff);
     cfg_q.push_back(32'hffffffff);
     cfg_q.push_back(32'hffffffff);
-    rd(15, 0, v);
+    rd(15, 9, v);
     if (cfg_time[cfg_sent - 4] != cfg_rise_at + 1)
       fail($sformatf("first sync word taken %0d cycles after cfg_ready rose", cfg_time[cfg_sent - 4] - cfg_rise_at));
+    rd(15, 0, v);
 
     // acknowledgments in the quiet state are dropped
     wait_cycles(1000);
@@ -1438,6 +1712,7 @@
 
   task automatic run_egress_reset();
     setup(0, 0, 20, 3, 8'hff, 0, 0);
+    wr(15, 9, 8'h93);
     traffic(60, 512, 600);
     acks_auto(1, 1);
     wait_run();
@@ -1445,7 +1720,16 @@
     wait_cycles(400);
     ack_first_taken = -1;
     wait_cycles(1);
+
+    // FLAG_MASK read while the egress reset is low and in the first access after it
+    fork
+      begin
+        wait_cycles(4);
+        cfg_op(OP_READ, 15, 9, 0, 0);
+      end
+    join_none
     egress_reset(12);
+    cfg_op(OP_READ, 15, 9, 0, 0);
     wait_cycles(100);
     if (ack_first_taken != 32) fail($sformatf("%0d ports offered an acknowledgment on the first edge of ack_ready", ack_first_taken));
     for (int p = 0; p < ports; p++)
@@ -1459,6 +1743,7 @@
     wr(8, 6, 1);
     wait_status_clear(0);
     for (int s = 0; s < 8; s++) m.clear_end(s);
+    wr(15, 9, 8'hff);
     send(0, 50, 19, 0, 100);
     send(4, 51, 20, 0, 100);
     wait_answers();
@@ -1490,6 +1775,11 @@
 
   task automatic run_config();
     reg [31:0] v;
+    longint th;
+
+    // FLAG_MASK in the first access after the sweep
+    rd_timed(15, 9, v, th);
+    if (th != cfg_rise_at + 4) fail($sformatf("first header taken %0d cycles after cfg_ready rose", th - cfg_rise_at));
     wait_cycles(200);
 
     // reset values
@@ -1500,8 +1790,10 @@
           if (m.reg_access(0, a) == 1 && v !== 0) fail($sformatf("slice %0d register %h reads %h after reset", s, a, v));
         end
     end
-    for (int a = 0; a < 9; a++) if (a != 4) rd(15, a, v);
+    for (int a = 0; a < 10; a++) if (a != 4) rd(15, a, v);
     for (int a = 5; a < 9; a++) rd_expect(15, a, 0, "top counter after reset");
+    wr(15, 9, 32'hffffff5a);
+    rd(15, 9, v);
 
     // every writable register, patterns wider than the fields
     cfg_gap_prob = 30;
@@ -1525,6 +1817,8 @@
     for (int s = 0; s < 8; s++) rd(s, 5, v);
     rd(15, 1, v);
     rd(15, 2, v);
+    wr(15, 4, 32'h000000af);
+    rd(15, 9, v);
 
     // malformed packets, each followed by a good one
     cfg_q.push_back(32'hffffffff);
@@ -1541,7 +1835,7 @@
     bad_packet(32'h10000000 | ((8'h10 + NB) << 16), 0, 0);
     bad_packet(32'h10000000 | ((8'h20 + NB) << 16), 0, 0);
     bad_packet(32'h10360000, 0, 0);
-    bad_packet(32'h1f090000, 0, 0);
+    bad_packet(32'h1f0a0000, 0, 0);
     bad_packet(32'h10060000, 0, 0);
     bad_packet(32'h1f040000, 0, 0);
     bad_packet(32'h20070000, 1, 32'h1);
@@ -1552,6 +1846,17 @@
     bad_packet(32'h29000000, 1, 32'hffffffff);
     bad_packet(32'h2a000000, 1, 32'h2f000000);
     rd(3, 2, v);
+
+    // erroneous packets to address 0x09 leave FLAG_MASK alone
+    bad_packet(32'h2f090001, 1, 32'h000000c3);
+    bad_packet(32'h2f098000, 1, 32'h000000c3);
+    bad_packet(32'h20090000, 1, 32'h000000c3);
+    bad_packet(32'h28090000, 1, 32'h000000c3);
+    bad_packet(32'h2e090000, 1, 32'h000000c3);
+    bad_packet(32'h3f090000, 0, 0);
+    bad_packet(32'h2f0a0000, 1, 32'h000000c3);
+    bad_packet(32'h1f090100, 0, 0);
+    rd(15, 9, v);
     wr(15, 2, NB);
     bad_packet(32'h1f030000, 0, 0);
     wr(15, 2, 0);
@@ -1559,6 +1864,8 @@
     rd(5, 4, v);
     rd_expect(15, 8, cfg_errors_expected, "CFG_ERRORS");
     for (int s = 0; s < 8; s++) rd(s, 0, v);
+    rd(15, 9, v);
+    wr(15, 9, 8'hff);
     cfg_gap_prob = 0;
     rsp_stall_prob = 0;
 
@@ -2845,6 +3152,7 @@
     if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
     if (!$value$plusargs("tc_hi=%d", gen_tc_hi)) gen_tc_hi = 7;
     if (!$value$plusargs("seed=%d", seed)) seed = 7;
+    if (!$value$plusargs("race_lead=%d", race_lead)) race_lead = 40;
     void'($urandom(seed));
     wait_cycles(2);
     pins_enlisted();
