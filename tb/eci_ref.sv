`ifndef ECI_REF_SV
`define ECI_REF_SV
`include "eci_defs.vh"

package eci_ref_pkg;

  localparam int PORTS = 32;
  localparam int SLICES = 8;
  localparam int NB = `ECI_BUCKETS;

  // assumed bound from an acknowledgment transfer to the broadcast leaving the table
  localparam int FLAG_LATENCY = 100;
  localparam int CAST_SETTLE = 16;
  localparam int ACK_APPLY_MIN = 2;
  localparam int ACK_APPLY_MAX = 40;
  localparam int SAMPLE_GUARD = 12;
  localparam longint NEVER = 64'h7fffffffffffffff;

  // classes that one destination passes through in one slice
  class class_track;
    int cls[$];
    longint open_at[$];
    longint due_at[$];
    bit wild;
    function new();
      cls.push_back(0);
      open_at.push_back(0);
      due_at.push_back(0);
      wild = 0;
    endfunction
  endclass

  class ack_record;
    int port;
    int dest;
    int stamp;
    int count;
    longint at;
    longint grants_before;
    bit maybe_lost;
    // sample measured by the bench, held back until it is known
    bit hold;
    int sample;
  endclass

  class eci_ref;

    // registers
    int avg_on[SLICES], avg_off[SLICES], count_on[SLICES], shift[SLICES];
    int pace_mask[SLICES], renew[SLICES];
    int rate[SLICES][NB], burst[SLICES][NB];
    int lease, ct_index;

    // counts, as intervals
    int cnt_lo[int], cnt_hi[int];
    longint grants_to[int];
    int clear_grants[int];
    bit clearing[SLICES];

    // delay averages, as intervals
    int avg_lo[int], avg_hi[int];

    // buckets, as intervals at time bkt_at
    longint bkt_lo[PORTS][NB], bkt_hi[PORTS][NB], bkt_at[PORTS][NB];
    int fill_state[PORTS][NB];
    longint fill_due[PORTS][NB];

    // throttle classes per slice and destination
    class_track track[int];

    // class table of the top
    bit ct_valid[NB];
    int ct_dest[NB], ct_mask[NB];
    longint ct_start_lo[NB], ct_start_hi[NB];
    bit ct_expiring[NB];
    longint ct_free_at[NB];

    // local tables of the slices
    bit lt_valid[SLICES][NB], lt_own[SLICES][NB];
    int lt_dest[SLICES][NB];

    // acknowledgments waiting for evaluation
    ack_record acks[$];
    longint last_ack_at[SLICES][4];

    // counters
    longint grants[SLICES], paces[SLICES], acks_lo[SLICES], acks_hi[SLICES];
    int casts, flag_full, uncertain;

    // applied acknowledgments of each port and samples of each delay bank, as intervals
    longint port_acks_lo[PORTS], port_acks_hi[PORTS];
    longint samples_lo[SLICES][2], samples_hi[SLICES][2];
    int casts_maybe;
    bit wild_noted[int];

    // stamp offset (answer edge minus stamp)
    bit stamp_known;
    longint stamp_offset;

    longint now;

    function new();
      reset(0);
    endfunction

    function void note(string msg);
      $display("NOTE %0d: %s", now, msg);
    endfunction

    function void reset(longint t);
      now = t;
      for (int s = 0; s < SLICES; s++) begin
        avg_on[s] = 16'h1000; avg_off[s] = 16'h0800; count_on[s] = 32; shift[s] = 3;
        pace_mask[s] = 8'hff; renew[s] = 32;
        for (int k = 0; k < NB; k++) begin
          rate[s][k] = 16'h0400; burst[s][k] = 16'h2000;
          lt_valid[s][k] = 0; lt_own[s][k] = 0; lt_dest[s][k] = 0;
        end
        for (int l = 0; l < 4; l++) last_ack_at[s][l] = -1000;
        grants[s] = 0; paces[s] = 0; acks_lo[s] = 0; acks_hi[s] = 0;
        clearing[s] = 0;
        for (int b = 0; b < 2; b++) begin samples_lo[s][b] = 0; samples_hi[s][b] = 0; end
      end
      lease = 64; ct_index = 0;
      cnt_lo.delete(); cnt_hi.delete(); grants_to.delete(); clear_grants.delete();
      avg_lo.delete(); avg_hi.delete();
      track.delete(); wild_noted.delete();
      for (int p = 0; p < PORTS; p++) begin
        port_acks_lo[p] = 0;
        port_acks_hi[p] = 0;
      end
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < NB; k++) begin
          bkt_lo[p][k] = longint'(16'h2000) * 256; bkt_hi[p][k] = bkt_lo[p][k];
          bkt_at[p][k] = t; fill_state[p][k] = 0; fill_due[p][k] = 0;
        end
      for (int k = 0; k < NB; k++) begin
        ct_valid[k] = 0; ct_dest[k] = 0; ct_mask[k] = 0; ct_expiring[k] = 0;
        ct_start_lo[k] = 0; ct_start_hi[k] = 0; ct_free_at[k] = 0;
      end
      acks.delete();
      casts = 0; casts_maybe = 0; flag_full = 0; uncertain = 0;
      stamp_known = 0; stamp_offset = 0;
    endfunction

    // registers

    function automatic int reg_width(bit top, int addr);
      if (top) begin
        case (addr)
          0: return 32; 1: return 12; 2: return 4; 3: return 32; 4: return 4;
          5, 6, 7, 8: return 32;
          default: return 0;
        endcase
      end
      if (addr >= 8'h10 && addr < 8'h10 + NB) return 16;
      if (addr >= 8'h20 && addr < 8'h20 + NB) return 16;
      case (addr)
        0, 1: return 16; 2: return 8; 3: return 4; 4: return 8; 5: return 12;
        6, 7: return 1;
        8'h30, 8'h31, 8'h32, 8'h33, 8'h34, 8'h35: return 32;
        default: return 0;
      endcase
    endfunction

    // 0 none, 1 RO, 2 WO, 3 RW
    function automatic int reg_access(bit top, int addr);
      if (reg_width(top, addr) == 0) return 0;
      if (top) begin
        case (addr)
          1, 2: return 3;
          4: return 2;
          default: return 1;
        endcase
      end
      if (addr == 6) return 2;
      if (addr == 7 || addr >= 8'h30) return 1;
      return 3;
    endfunction

    // header check: 0 good, 1 error
    function automatic bit header_error(int word);
      int op, target, addr, acc;
      op = word[31:28]; target = word[27:24]; addr = word[23:16];
      if (word[15:0] != 0) return 1;
      if (op != 1 && op != 2) return 1;
      if (!(target <= 8 || target == 15)) return 1;
      if (op == 1 && target == 8) return 1;
      acc = reg_access(target == 15, addr);
      if (acc == 0) return 1;
      if (op == 1 && acc == 2) return 1;
      if (op == 2 && acc == 1) return 1;
      if (op == 1 && target == 15 && addr == 3 && ct_index >= NB) return 1;
      return 0;
    endfunction

    function automatic int slice_reg(int s, int addr);
      if (addr >= 8'h10 && addr < 8'h10 + NB) return rate[s][addr - 8'h10];
      if (addr >= 8'h20 && addr < 8'h20 + NB) return burst[s][addr - 8'h20];
      case (addr)
        0: return avg_on[s]; 1: return avg_off[s]; 2: return count_on[s];
        3: return shift[s]; 4: return pace_mask[s]; 5: return renew[s];
        default: return 0;
      endcase
    endfunction

    function automatic void write_slice(int s, int addr, int data);
      int w;
      w = reg_width(0, addr);
      data = (w == 32) ? data : data & ((1 << w) - 1);
      if (addr >= 8'h10 && addr < 8'h10 + NB) begin
        for (int p = 4 * s; p < 4 * s + 4; p++) settle_bucket(p, addr - 8'h10);
        rate[s][addr - 8'h10] = data;
        return;
      end
      if (addr >= 8'h20 && addr < 8'h20 + NB) begin
        for (int p = 4 * s; p < 4 * s + 4; p++) settle_bucket(p, addr - 8'h20);
        burst[s][addr - 8'h20] = data;
        for (int p = 4 * s; p < 4 * s + 4; p++) begin
          if (bkt_hi[p][addr - 8'h20] > longint'(data) * 256) bkt_hi[p][addr - 8'h20] = longint'(data) * 256;
          if (bkt_lo[p][addr - 8'h20] > longint'(data) * 256) bkt_lo[p][addr - 8'h20] = longint'(data) * 256;
        end
        return;
      end
      case (addr)
        0: avg_on[s] = data; 1: avg_off[s] = data; 2: count_on[s] = data;
        3: shift[s] = data; 4: pace_mask[s] = data;
        5: if (data != 0) renew[s] = data;
        default: ;
      endcase
    endfunction

    function automatic void write_top(int addr, int data);
      case (addr)
        1: if ((data & 12'hfff) != 0) lease = data & 12'hfff;
        2: ct_index = data & 4'hf;
        default: ;
      endcase
    endfunction

    // bring a bucket up to date before its registers change
    function automatic void settle_bucket(int p, int k);
      refill(p, k, now);
    endfunction

    // buckets

    function automatic longint full(int p, int k);
      return longint'(burst[p / 4][k]) * 256;
    endfunction

    function automatic void refill(int p, int k, longint t);
      longint dt, f;
      dt = t - bkt_at[p][k];
      if (dt <= 0) return;
      f = full(p, k);
      bkt_lo[p][k] = bkt_lo[p][k] + longint'(rate[p / 4][k]) * dt;
      bkt_hi[p][k] = bkt_hi[p][k] + longint'(rate[p / 4][k]) * dt;
      if (bkt_lo[p][k] > f) bkt_lo[p][k] = f;
      if (bkt_hi[p][k] > f) bkt_hi[p][k] = f;
      bkt_at[p][k] = t;
    endfunction

    function automatic void fill_begin(int p, int k, longint due);
      refill(p, k, now);
      bkt_hi[p][k] = full(p, k);
      fill_state[p][k] = 1;
      fill_due[p][k] = due;
    endfunction

    // classes

    function automatic class_track get_track(int s, int d);
      int key;
      key = s * 1024 + d;
      if (!track.exists(key)) track[key] = new();
      return track[key];
    endfunction

    function automatic void make_wild(int d);
      for (int s = 0; s < SLICES; s++) begin
        class_track tr;
        tr = get_track(s, d);
        tr.wild = 1;
      end
      if (!wild_noted.exists(d)) begin
        wild_noted[d] = 1;
        uncertain++;
        note($sformatf("verdict for destination %0d cannot be predicted, its classes go unchecked", d));
      end
    endfunction

    // a verdict that may or may not have been taken: the class may change from then on
    function automatic void maybe_step(int d, int c, longint t);
      casts_maybe++;
      for (int s = 0; s < SLICES; s++) begin
        class_track tr;
        int n;
        tr = get_track(s, d);
        n = tr.cls.size();
        if (tr.cls[n - 1] == c) continue;
        tr.cls.push_back(c);
        tr.open_at.push_back(t);
        tr.due_at.push_back(NEVER);
        if (c > 0)
          for (int p = 4 * s; p < 4 * s + 4; p++) begin
            refill(p, c - 1, now);
            bkt_hi[p][c - 1] = full(p, c - 1);
          end
      end
    endfunction

    function automatic int lowest_free();
      for (int k = 0; k < NB; k++) if (!ct_valid[k]) return k;
      return -1;
    endfunction

    function automatic void broadcast(int d, int c, int src, longint open_at, longint due_at);
      casts++;
      for (int s = 0; s < SLICES; s++) begin
        class_track tr;
        int n;
        tr = get_track(s, d);
        n = tr.cls.size();
        if (n > 1 && tr.cls[n - 1] == c && tr.due_at[n - 1] == NEVER) begin
          tr.due_at[n - 1] = due_at;
        end else begin
          tr.cls.push_back(c);
          tr.open_at.push_back(open_at);
          tr.due_at.push_back(due_at);
        end
        if (c > 0) begin
          bit had;
          had = lt_valid[s][c - 1] && lt_dest[s][c - 1] == d;
          if (!had)
            for (int p = 4 * s; p < 4 * s + 4; p++) fill_begin(p, c - 1, due_at);
          lt_own[s][c - 1] = (s == src) || (had && lt_own[s][c - 1]);
          lt_valid[s][c - 1] = 1;
          lt_dest[s][c - 1] = d;
        end else begin
          for (int k = 0; k < NB; k++)
            if (lt_valid[s][k] && lt_dest[s][k] == d) begin
              lt_valid[s][k] = 0;
              lt_own[s][k] = 0;
            end
        end
      end
    endfunction

    // class table

    function automatic int entry_of(int d);
      for (int k = 0; k < NB; k++)
        if (ct_valid[k] && ct_dest[k] == d) return k;
      return -1;
    endfunction

    function automatic void table_flag(int d, int s, longint t);
      int k;
      k = entry_of(d);
      if (k >= 0) begin
        if (ct_expiring[k]) begin
          note($sformatf("flag of destination %0d meets its lease expiry", d));
          make_wild(d);
          return;
        end
        ct_start_lo[k] = t + 1;
        ct_start_hi[k] = t + FLAG_LATENCY;
        if (!ct_mask[k][s]) begin
          ct_mask[k] |= 1 << s;
          broadcast(d, k + 1, s, t, t + FLAG_LATENCY + CAST_SETTLE);
        end
        return;
      end
      for (k = 0; k < NB; k++)
        if (!ct_valid[k]) begin
          ct_valid[k] = 1; ct_dest[k] = d; ct_mask[k] = 1 << s; ct_expiring[k] = 0;
          ct_start_lo[k] = t + 1; ct_start_hi[k] = t + FLAG_LATENCY;
          broadcast(d, k + 1, s, t, t + FLAG_LATENCY + CAST_SETTLE);
          return;
        end
      flag_full++;
    endfunction

    function automatic void table_release(int d, int s, longint t);
      int k;
      k = entry_of(d);
      if (k < 0 || ct_expiring[k]) return;
      ct_mask[k] &= ~(1 << s);
      if (ct_mask[k] == 0) begin
        ct_valid[k] = 0;
        broadcast(d, 0, s, t, t + FLAG_LATENCY + CAST_SETTLE);
      end
    endfunction

    // renewal is due once a period, so a steady owner restarts the lease within the last period
    function automatic void table_renew(int d, int s, longint t, bit sure);
      int k;
      k = entry_of(d);
      if (k < 0 || ct_expiring[k]) return;
      if (t + FLAG_LATENCY > ct_start_hi[k]) ct_start_hi[k] = t + FLAG_LATENCY;
      if (sure && t - longint'(renew[s]) * 1024 > ct_start_lo[k]) ct_start_lo[k] = t - longint'(renew[s]) * 1024;
    endfunction

    function automatic void software_release(int k, longint t_header, longint t_response);
      if (k >= NB || !ct_valid[k] || ct_expiring[k]) return;
      ct_valid[k] = 0;
      broadcast(ct_dest[k], 0, 0, t_header, t_response + 8 + CAST_SETTLE);
    endfunction

    // expiry and pending bucket fills, once a cycle
    function automatic void tick(longint t);
      now = t;
      for (int k = 0; k < NB; k++) begin
        if (ct_valid[k] && !ct_expiring[k] &&
            t >= ct_start_lo[k] + longint'(lease - 1) * 1024 + 1) begin
          ct_expiring[k] = 1;
          ct_free_at[k] = ct_start_hi[k] + longint'(lease) * 1024 + 8;
          broadcast(ct_dest[k], 0, 0, t, ct_free_at[k] + CAST_SETTLE);
        end
        if (ct_valid[k] && ct_expiring[k] && t >= ct_free_at[k]) begin
          ct_valid[k] = 0;
          ct_expiring[k] = 0;
        end
      end
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < NB; k++)
          if (fill_state[p][k] != 0 && t >= fill_due[p][k] + 8) begin
            if (fill_state[p][k] == 1) begin
              bkt_lo[p][k] = full(p, k);
              bkt_hi[p][k] = full(p, k);
              bkt_at[p][k] = t;
            end
            fill_state[p][k] = 0;
          end
      while (acks.size() > 0 && !acks[0].hold && acks[0].at + SAMPLE_GUARD <= t) begin
        ack_record a;
        a = acks.pop_front();
        evaluate_ack(a);
      end
    endfunction

    // answers

    // returns 1 when the answer is allowed
    function automatic bit answer(int p, int d, int tc, int len, longint accepted, longint e, bit pace,
                                  output string why);
      class_track tr;
      int s, imin, imax, n, chosen, first;
      int ok_idx[$];
      int eff_bucket[$];
      bit eff_take[$];
      bit same;
      s = p / 4;
      tr = get_track(s, d);
      n = tr.cls.size();
      why = "";

      if (tr.wild) begin
        for (int k = 0; k < NB; k++) begin
          refill(p, k, e);
          if (!pace) bkt_lo[p][k] = 0;
        end
        count_answer(p, d, pace);
        return 1;
      end

      imin = 0;
      for (int i = 1; i < n; i++) if (accepted >= tr.due_at[i]) imin = i;
      imax = 0;
      for (int i = 1; i < n; i++) if (e >= tr.open_at[i]) imax = i;
      if (imax < imin) imax = imin;

      for (int i = imin; i <= imax; i++) begin
        int c, k;
        bit can_pace, can_grant;
        c = tr.cls[i];
        if (c == 0 || !pace_mask[s][tc]) begin
          if (!pace) begin
            ok_idx.push_back(i); eff_bucket.push_back(-1); eff_take.push_back(0);
          end
        end else begin
          longint lo, hi;
          k = c - 1;
          refill(p, k, e);
          lo = bkt_lo[p][k]; hi = bkt_hi[p][k];
          if (fill_state[p][k] == 1) begin
            lo = full(p, k); hi = lo;
          end
          can_pace = lo < longint'(len) * 256;
          can_grant = hi >= longint'(len) * 256;
          if ((pace && can_pace) || (!pace && can_grant)) begin
            ok_idx.push_back(i); eff_bucket.push_back(k); eff_take.push_back(!pace);
          end
        end
        why = {why, $sformatf(" class %0d", c)};
        if (c > 0 && pace_mask[s][tc]) why = {why, $sformatf(" (bucket %0d in [%0d,%0d], length %0d)",
                                                          c - 1, bkt_lo[p][c - 1] >> 8, bkt_hi[p][c - 1] >> 8, len)};
      end

      if (ok_idx.size() == 0) begin
        why = $sformatf("port %0d destination %0d tc %0d: expected%s, seen %s", p, d, tc, why,
                        pace ? "pace" : "grant");
        count_answer(p, d, pace);
        return 0;
      end

      // classes move forward only
      first = ok_idx[0];
      repeat (first) begin
        void'(tr.cls.pop_front());
        void'(tr.open_at.pop_front());
        void'(tr.due_at.pop_front());
      end

      same = 1;
      foreach (ok_idx[j]) if (eff_bucket[j] != eff_bucket[0] || eff_take[j] != eff_take[0]) same = 0;

      foreach (ok_idx[j]) begin
        int k;
        k = eff_bucket[j];
        if (k < 0) continue;
        if (j > 0 && eff_bucket[j - 1] == k && eff_take[j - 1] == eff_take[j]) continue;
        if (same) begin
          if (fill_state[p][k] == 1) begin
            bkt_lo[p][k] = full(p, k); bkt_hi[p][k] = full(p, k); fill_state[p][k] = 0;
          end
          if (eff_take[j]) begin
            if (bkt_lo[p][k] < longint'(len) * 256) bkt_lo[p][k] = longint'(len) * 256;
            bkt_lo[p][k] -= longint'(len) * 256;
            bkt_hi[p][k] -= longint'(len) * 256;
          end else if (bkt_hi[p][k] > longint'(len) * 256 - 1) begin
            bkt_hi[p][k] = longint'(len) * 256 - 1;
          end
        end else begin
          if (fill_state[p][k] == 1) begin
            bkt_hi[p][k] = full(p, k); fill_state[p][k] = 2;
          end
          if (eff_take[j]) begin
            bkt_lo[p][k] -= longint'(len) * 256;
            if (bkt_lo[p][k] < 0) bkt_lo[p][k] = 0;
          end
        end
      end

      // one cycle of refill after the decision
      for (int k = 0; k < NB; k++)
        if (bkt_at[p][k] == e) begin
          longint f;
          f = full(p, k);
          bkt_lo[p][k] += rate[s][k]; bkt_hi[p][k] += rate[s][k];
          if (bkt_lo[p][k] > f) bkt_lo[p][k] = f;
          if (bkt_hi[p][k] > f) bkt_hi[p][k] = f;
          bkt_at[p][k] = e + 1;
        end

      count_answer(p, d, pace);
      return 1;
    endfunction

    function automatic void count_answer(int p, int d, bit pace);
      int key;
      key = p * 1024 + d;
      if (pace) begin
        paces[p / 4]++;
        return;
      end
      grants[p / 4]++;
      if (!cnt_lo.exists(key)) begin cnt_lo[key] = 0; cnt_hi[key] = 0; grants_to[key] = 0; end
      grants_to[key]++;
      if (clearing[p / 4]) begin
        if (!clear_grants.exists(key)) clear_grants[key] = 0;
        clear_grants[key]++;
        if (cnt_hi[key] < 255) cnt_hi[key]++;
        return;
      end
      if (cnt_lo[key] < 255) cnt_lo[key]++;
      if (cnt_hi[key] < 255) cnt_hi[key]++;
    endfunction

    // acknowledgments

    function automatic ack_record ack_sent(int p, int d, int stamp, int count, longint t, bit maybe_lost);
      ack_record a;
      int key;
      key = p * 1024 + d;
      a = new();
      a.port = p; a.dest = d; a.stamp = stamp; a.count = count; a.at = t; a.maybe_lost = maybe_lost;
      a.hold = 0; a.sample = -1;
      a.grants_before = grants_to.exists(key) ? grants_to[key] : 0;
      acks.push_back(a);
      last_ack_at[p / 4][p % 4] = t;
      return a;
    endfunction

    // acknowledgments in the FIFOs at an egress reset may be lost
    function automatic void acks_maybe_lost(longint since);
      foreach (acks[i]) if (acks[i].at >= since) acks[i].maybe_lost = 1;
    endfunction

    function automatic int age(int a, int sh);
      return a - (a >> sh);
    endfunction

    function automatic void evaluate_ack(ack_record a);
      int s, l, key, akey, k_new, nlo, nhi, xlo, xhi, alo, ahi, e;
      bit sure, in_table, own;
      s = a.port / 4; l = a.port % 4;
      key = a.port * 1024 + a.dest;
      akey = s * 1024 + a.dest;
      if (!cnt_lo.exists(key)) begin cnt_lo[key] = 0; cnt_hi[key] = 0; grants_to[key] = 0; end
      k_new = grants_to[key] - a.grants_before;

      if (!a.maybe_lost) acks_lo[s]++;
      acks_hi[s]++;

      // count left by this acknowledgment
      nlo = cnt_lo[key] - k_new - a.count; if (nlo < 0) nlo = 0;
      nhi = cnt_hi[key] - a.count; if (nhi < 0) nhi = 0;
      if (a.maybe_lost || clearing[s]) begin
        cnt_lo[key] = cnt_lo[key] - a.count; if (cnt_lo[key] < 0) cnt_lo[key] = 0;
        nhi = cnt_hi[key];
      end else begin
        cnt_lo[key] = cnt_lo[key] - a.count; if (cnt_lo[key] < 0) cnt_lo[key] = 0;
        cnt_hi[key] = (cnt_hi[key] - a.count > k_new) ? cnt_hi[key] - a.count : k_new;
        if (cnt_hi[key] > 255) cnt_hi[key] = 255;
      end

      // sampled for sure only when no other lane of the slice applies one nearby
      sure = !a.maybe_lost;
      for (int j = 0; j < 4; j++)
        if (j != l && last_ack_at[s][j] > a.at - SAMPLE_GUARD && last_ack_at[s][j] < a.at + SAMPLE_GUARD) sure = 0;
      foreach (acks[i])
        if (acks[i].port / 4 == s && acks[i].port % 4 != l && acks[i].at < a.at + SAMPLE_GUARD) sure = 0;

      if (!a.maybe_lost) port_acks_lo[a.port]++;
      port_acks_hi[a.port]++;
      if (sure) samples_lo[s][a.dest[9]]++;
      samples_hi[s][a.dest[9]]++;

      if (!avg_lo.exists(akey)) begin avg_lo[akey] = 0; avg_hi[akey] = 0; end
      if (a.sample >= 0) begin
        xlo = a.sample; xhi = a.sample;
      end else if (!stamp_known) begin
        xlo = 0; xhi = 65535;
      end else begin
        longint base;
        base = a.at + ACK_APPLY_MIN - stamp_offset - a.stamp;
        base = base % 65536; if (base < 0) base += 65536;
        xlo = base;
        xhi = base + ACK_APPLY_MAX;
        if (xhi > 65535) begin xlo = 0; xhi = 65535; end
      end
      alo = age(avg_lo[akey], shift[s]) + (xlo >> shift[s]);
      ahi = age(avg_hi[akey], shift[s]) + (xhi >> shift[s]);
      if (!sure) begin
        if (avg_lo[akey] < alo) alo = avg_lo[akey];
        if (avg_hi[akey] > ahi) ahi = avg_hi[akey];
      end
      avg_lo[akey] = alo; avg_hi[akey] = ahi;

      in_table = 0; own = 0;
      for (int k = 0; k < NB; k++)
        if (lt_valid[s][k] && lt_dest[s][k] == a.dest) begin in_table = 1; own = lt_own[s][k]; end

      if (!(in_table && own)) begin
        bit may, must;
        may = ahi >= avg_on[s] && nhi >= count_on[s];
        must = sure && alo >= avg_on[s] && nlo >= count_on[s];
        if (must) table_flag(a.dest, s, a.at);
        else if (may && entry_of(a.dest) < 0 && lowest_free() >= 0) maybe_step(a.dest, lowest_free() + 1, a.at);
        else if (may && entry_of(a.dest) < 0) make_wild(a.dest);
      end else begin
        bit may_release, must_release;
        may_release = alo < avg_off[s];
        must_release = sure && ahi < avg_off[s];
        if (must_release) table_release(a.dest, s, a.at);
        else if (may_release && entry_of(a.dest) >= 0 && ct_mask[entry_of(a.dest) & 7] == (1 << s))
          maybe_step(a.dest, 0, a.at);
        else if (may_release) make_wild(a.dest);
        if (ahi >= avg_off[s]) table_renew(a.dest, s, a.at, sure && alo >= avg_off[s]);
      end
    endfunction

    // count clear

    function automatic void clear_begin(int s);
      int key;
      clearing[s] = 1;
      if (cnt_lo.first(key))
        do if (key / 1024 / 4 == s) begin cnt_lo[key] = 0; clear_grants[key] = 0; end
        while (cnt_lo.next(key));
    endfunction

    function automatic void clear_end(int s);
      int key;
      clearing[s] = 0;
      if (cnt_lo.first(key))
        do if (key / 1024 / 4 == s) begin
          cnt_lo[key] = 0;
          cnt_hi[key] = clear_grants.exists(key) ? clear_grants[key] : 0;
          if (cnt_hi[key] > 255) cnt_hi[key] = 255;
        end
        while (cnt_lo.next(key));
    endfunction

    function automatic int count_hi(int p, int d);
      return cnt_hi.exists(p * 1024 + d) ? cnt_hi[p * 1024 + d] : 0;
    endfunction

    function automatic int count_lo(int p, int d);
      return cnt_lo.exists(p * 1024 + d) ? cnt_lo[p * 1024 + d] : 0;
    endfunction

  endclass

endpackage

`endif
