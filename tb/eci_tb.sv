`timescale 1ns/1ps
`include "eci_ref.sv"
`include "eci_tables.sv"

module eci_tb;
  import eci_ref_pkg::*;
  import eci_tables_pkg::*;

  real period_ns = 1.25;
  string test = "workload";

  reg clk = 0;
  reg egr_clk = 0;
  reg rst_n = 0;
  reg egr_rst_n = 0;
  reg [31:0] req_valid = 0;
  reg [1023:0] req_data = 0;
  wire [31:0] req_ready, gnt_valid, gnt_pace;
  wire [319:0] gnt_dest;
  wire [511:0] gnt_stamp;
  reg [31:0] ack_valid = 0;
  reg [1023:0] ack_data = 0;
  wire [31:0] ack_ready;
  reg cfg_valid = 0;
  reg [31:0] cfg_data = 0;
  wire cfg_ready, rsp_valid;
  wire [31:0] rsp_data;
  reg rsp_ready = 1;
  reg scan_en = 0;
  reg [42:0] scan_in = 0;
  wire [42:0] scan_out;

  eci dut (
    .clk(clk), .egr_clk(egr_clk), .rst_n(rst_n), .egr_rst_n(egr_rst_n),
    .req_valid(req_valid), .req_data(req_data), .req_ready(req_ready),
    .gnt_valid(gnt_valid), .gnt_pace(gnt_pace), .gnt_dest(gnt_dest), .gnt_stamp(gnt_stamp),
    .ack_valid(ack_valid), .ack_data(ack_data), .ack_ready(ack_ready),
    .cfg_valid(cfg_valid), .cfg_data(cfg_data), .cfg_ready(cfg_ready),
    .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_ready(rsp_ready),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  eci_ref m = new();

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  initial begin
    #0.31;
    forever begin
      egr_clk = 1;
      #0.667;
      egr_clk = 0;
      #0.666;
    end
  end

  // the scripts loop over ports up to a variable set at run time, so that Verilator keeps those loops rolled
  // instead of unrolling them into C++ that takes many minutes to compile
  int ports;

  // errors
  int errors = 0;
  int trace_port = -1;
  int seed = 7;
  int max_errors = 20;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR %0d: %s", cyc, msg);
    if (errors >= max_errors) finish_fail("too many errors");
  endfunction

  function automatic void finish_fail(string why);
    $display("%s", why);
    $display("BENCH FAIL");
    $error("bench failed");
    $finish;
  endfunction

  // state seen by the clk and egr_clk processes
  longint cyc = 0;
  longint ecyc = 0;

  reg [31:0] s_req_ready = 0, s_gnt_valid = 0, s_gnt_pace = 0;
  reg [319:0] s_gnt_dest = 0;
  reg [511:0] s_gnt_stamp = 0;
  reg s_cfg_ready = 0, s_rsp_valid = 0;
  reg [31:0] s_rsp_data = 0;
  reg [31:0] s_ack_ready = 0;

  // reset phases: 0 run, 1 reset held, 2 waiting for cfg_ready, 3 waiting for req_ready
  int phase = 1;
  bit reset_seen = 0;
  longint judge_from = 1000000;
  longint rst_fall_at = 0, rst_rise_at = 0, cfg_rise_at = 0, req_rise_at = 0;
  int fall_edges = 0;
  longint ready_fall_at[32];
  bit quiet = 1;
  int egr_phase = 0;
  int egr_fall_edges = 0;
  int egr_rise_edges = 0;
  longint ack_rise_at = -1;
  longint cfg_rise_ecyc = 0;
  bit ack_all_ready = 0;
  bit ack_first_edge = 0;
  int ack_first_taken = 0;

  // requests
  reg [31:0] rq[32][$];
  reg [31:0] pend_word[32][$];
  longint pend_at[32][$];
  reg [31:0] cur_req[32];
  int gen_prob[32];
  int gen_lo = 512, gen_hi = 575, gen_hot = -1, gen_hot_prob = 0;
  int gen_len_lo = 40, gen_len_hi = 1500;
  int gen_tc_lo = 0, gen_tc_hi = 7;
  longint accepted[32];
  longint first_accept[32];
  longint answers_total = 0;
  int max_latency = 0;
  int latency_limit = 4;
  longint latency_relax_until = 0;

  // grants waiting for an acknowledgment
  int auto_lo = 512, auto_hi = 1023;
  reg [25:0] outst[32][$];
  reg [25:0] held[32][$];
  reg [25:0] last_grant[32];
  bit have_last[32];

  // acknowledgments
  reg [31:0] aq[32][$];
  bit auto_ack[32];
  bit dummy_ack[32];
  bit ack_hold = 0;
  reg [31:0] cur_ack[32];
  bit cur_ack_auto[32];

  // configuration
  reg [31:0] cfg_q[$];
  longint cfg_sent = 0;
  longint cfg_time[longint];
  int cfg_gap_prob = 0;
  int rsp_stall_prob = 0;
  reg [31:0] rsp_q[$];
  longint rsp_time[$];
  int rsp_sync_left = 3;
  int cfg_errors_expected = 0;

  // expectations ride in the reserved bits of a queued request word, which are never driven
  localparam reg [31:0] WANT_GRANT = 32'h10000000, WANT_PACE = 32'h18000000;
  localparam reg [31:0] RATE_PROBE = 32'h20000000, DRAIN = 32'h40000000;
  bit log_on = 0;
  longint acc_log[32][$];
  longint ans_at[32][$], ans_edge[32][$];
  longint ack_log[32][$], ready_low[32][$];
  int ans_stamp[32][$];
  bit stream_watch[32];
  bit have_stamp[32];
  int last_stamp[32];
  reg [31:0] probe_q[32][$];
  bit cur_probe[32];
  ack_record probe_rec[32][$];
  int probe_x[32][$];
  int probe_lead[32];
  bit ack_flood[32];
  int flood_dest = 0;
  int flood_prob = 100;
  longint drain_edge[32];
  bit rate_pace_hit[32], rate_grant_hit[32];

  longint egr_fall_cyc = 0;
  bit egr_reset_active = 0;
  longint egr_accept_during[32];

  // in Verilator a forked process gets copies of the automatic variables of its task, so the flag that stops
  // the samplers of the renewal checks, and their sample counts, are module variables
  bit sampling = 0;
  int samples[16];

  // enables seen at the macro pins, and the events that allow them, counted from the last rise of rst_n
  longint ren_n[MACROS], wen_n[MACROS];
  longint acc_n[32], ans_n[32], pace_n[32], ack_n[32], ack_bank_n[16];
  longint clear_n[8];
  longint release_n;
  bit tables_on = 0;
  bit pins_watched = 0;

  function automatic int urange(int lo, int hi);
    return lo + ($urandom % (hi - lo + 1));
  endfunction

  function automatic reg [31:0] req_word(int d, int tc, int len);
    return {5'd0, len[13:0], tc[2:0], d[9:0]};
  endfunction

  function automatic reg [31:0] ack_word(int d, int stamp, int n);
    return {n[5:0], stamp[15:0], d[9:0]};
  endfunction

  // snapshots of the outputs before the next edge
  always @(negedge clk) begin
    s_req_ready = req_ready;
    s_gnt_valid = gnt_valid;
    s_gnt_pace = gnt_pace;
    s_gnt_dest = gnt_dest;
    s_gnt_stamp = gnt_stamp;
    s_cfg_ready = cfg_ready;
    s_rsp_valid = rsp_valid;
    s_rsp_data = rsp_data;
    if (cyc > judge_from && $isunknown({req_ready, cfg_ready, rsp_valid}))
      fail($sformatf("unknown ready or valid: req_ready %h cfg_ready %b rsp_valid %b", req_ready, cfg_ready, rsp_valid));
    if (phase == 1 && fall_edges >= 30 && $isunknown({gnt_valid, gnt_pace, rsp_valid}))
      fail($sformatf("unknown gnt_valid %h, gnt_pace %h or rsp_valid %b on edge %0d after rst_n fell", gnt_valid,
                     gnt_pace, rsp_valid, fall_edges));
    reset_checks();
    tables_edge();
  end

  always @(negedge egr_clk) begin
    s_ack_ready = ack_ready;
    if (cyc > judge_from && $isunknown(ack_ready)) fail($sformatf("unknown ack_ready %h", ack_ready));
    if (ack_ready === 32'hffffffff && !ack_all_ready) ack_first_edge = 1;
    ack_all_ready = ack_ready === 32'hffffffff;
    egr_checks();
  end

  function automatic void reset_checks();
    if (phase == 1) begin
      if (fall_edges >= 10) begin
        if (req_ready !== 32'h0) fail($sformatf("req_ready %h on edge %0d after rst_n fell", req_ready, fall_edges));
        if (cfg_ready !== 1'b0) fail($sformatf("cfg_ready high on edge %0d after rst_n fell", fall_edges));
        if (rsp_valid !== 1'b0) fail("rsp_valid high during the reset");
      end
      for (int p = 0; p < 32; p++)
        if (req_ready[p] === 1'b1) ready_fall_at[p] = -1;
        else if (ready_fall_at[p] < 0) ready_fall_at[p] = cyc;
    end else if (phase == 2) begin
      if (req_ready !== 32'h0) fail("req_ready high before the sweep ended");
      if (cfg_ready === 1'b1) begin
        cfg_rise_at = cyc;
        cfg_rise_ecyc = ecyc;
        if (cyc - rst_rise_at > 150) fail($sformatf("cfg_ready rose %0d cycles after rst_n", cyc - rst_rise_at));
        phase = 3;
      end else if (cyc - rst_rise_at > 160) begin
        fail("cfg_ready still low 160 cycles after rst_n rose");
        phase = 3;
      end
    end else if (phase == 3) begin
      if (req_ready !== 32'h0 && req_ready !== 32'hffffffff)
        fail($sformatf("req_ready rose unevenly: %h", req_ready));
      if (req_ready === 32'hffffffff) begin
        sweep_check();
        req_rise_at = cyc;
        if (cyc - rst_rise_at > 4250) fail($sformatf("req_ready rose %0d cycles after rst_n", cyc - rst_rise_at));
        if (cyc - cfg_rise_at < 4096 - 8 || cyc - cfg_rise_at > 4096 + 8)
          fail($sformatf("req_ready rose %0d cycles after cfg_ready, expected 4096", cyc - cfg_rise_at));
        phase = 0;
        quiet = 0;
      end else if (cyc - rst_rise_at > 4300) begin
        fail("req_ready still low 4300 cycles after rst_n rose");
        phase = 0;
        quiet = 0;
      end
    end
  endfunction

  function automatic void egr_checks();
    if (phase == 1 && egr_fall_edges >= 10 && ack_ready !== 32'h0)
      fail($sformatf("ack_ready %h on egr_clk edge %0d after rst_n fell", ack_ready, egr_fall_edges));
    if (phase == 2 && ack_ready !== 32'h0 && cyc < rst_rise_at + 128)
      fail($sformatf("ack_ready high %0d cycles after rst_n rose, before the sweep ended", cyc - rst_rise_at));
    if ((phase == 3 || phase == 0) && ack_rise_at < 0 && reset_seen) begin
      if (ack_ready === 32'hffffffff) begin
        ack_rise_at = cyc;
        if (phase == 3 && ecyc - cfg_rise_ecyc > 40)
          fail($sformatf("ack_ready rose %0d egr_clk cycles after the sweep", ecyc - cfg_rise_ecyc));
      end else if (phase == 3 && ecyc - cfg_rise_ecyc > 40) begin
        fail($sformatf("ack_ready %h 40 egr_clk cycles after the sweep", ack_ready));
        ack_rise_at = cyc;
      end
    end
    if (egr_phase == 1 && egr_fall_edges >= 10 && ack_ready !== 32'h0)
      fail($sformatf("ack_ready %h on egr_clk edge %0d after egr_rst_n fell", ack_ready, egr_fall_edges));
    if (egr_phase == 2) begin
      if (ack_ready === 32'hffffffff) egr_phase = 0;
      else if (egr_rise_edges > 40) begin
        fail($sformatf("ack_ready %h 40 egr_clk cycles after egr_rst_n rose", ack_ready));
        egr_phase = 0;
      end
    end
  endfunction

  // table enables

  function automatic void table_fault(int i, string text);
    fail({table_name(i), " ", text});
  endfunction

  // the sign-off bench may not reach inside the design, so only a build that binds the pins checks them
  function automatic void pins_enlisted();
    int seen[MACROS];
    pins_watched = enlisted.size() > 0 || strays.size() > 0;
    if (!pins_watched) begin
      $display("NOTE table enables unchecked: this build binds no register file pins");
      return;
    end
    foreach (seen[i]) seen[i] = 0;
    foreach (enlisted[i]) seen[enlisted[i]]++;
    foreach (strays[i]) fail({"register file outside the known tables: ", strays[i]});
    foreach (seen[i]) if (seen[i] != 1) table_fault(i, $sformatf("found %0d times", seen[i]));
  endfunction

  function automatic void tables_zero();
    for (int i = 0; i < TABLES * (ports / 4); i++) begin
      ren_n[i] = 0;
      wen_n[i] = 0;
    end
    for (int p = 0; p < ports; p++) begin
      acc_n[p] = 0;
      ans_n[p] = 0;
      pace_n[p] = 0;
      ack_n[p] = 0;
    end
    for (int i = 0; i < ports / 2; i++) ack_bank_n[i] = 0;
    for (int s = 0; s < ports / 4; s++) clear_n[s] = 0;
    release_n = 0;
    tables_on = 1;
  endfunction

  // on every edge each table has been read and written no more often than the events offered so far allow,
  // and never in a core reset once it has acted; the allowances only grow, so a table is judged only when an
  // enable is high
  function automatic void tables_edge();
    longint casts_most;
    if (!pins_watched) return;
    casts_most = m.uncertain > 0 ? NEVER : 128 + m.casts + m.casts_maybe + release_n;
    for (int i = 0; i < TABLES * (ports / 4); i++) begin
      int s, t, p;
      longint taken, ren_most, wen_most;
      if (pins[i] === 2'b00) continue;
      if (pins[i][1] === 1'b1) ren_n[i]++;
      if (pins[i][0] === 1'b1) wen_n[i]++;
      s = i / TABLES;
      t = i % TABLES;
      p = 4 * s + t / 2;
      if (t >= 8) begin
        ren_most = ack_bank_n[2 * s + t - 8];
        wen_most = ren_n[i] + 128;
      end else begin
        taken = acc_n[p] + (req_valid[p] && s_req_ready[p] === 1'b1);
        ren_most = t % 2 ? taken + ack_n[p] : taken;
        wen_most = t % 2 ? ren_n[i] + 128 * (1 + clear_n[s]) : casts_most;
      end
      if (phase == 1 && fall_edges > 30 && pins[i] !== 2'b00)
        table_fault(i, $sformatf("enables %b on edge %0d after rst_n fell", pins[i], fall_edges));
      else if (cyc > judge_from && $isunknown(pins[i]))
        table_fault(i, $sformatf("enables unknown (%b)", pins[i]));
      else if (tables_on && (ren_n[i] > ren_most || wen_n[i] > wen_most))
        table_fault(i, $sformatf("read in %0d and written in %0d cycles, %0d and %0d allowed by the events so far",
                                 ren_n[i], wen_n[i], ren_most, wen_most));
    end
  endfunction

  // when requests may first be taken, the sweep has written every table 128 times and the quiet time none
  function automatic void sweep_check();
    if (!pins_watched) return;
    for (int i = 0; i < TABLES * (ports / 4); i++)
      if (i % TABLES < 8 && i % 2 == 0 ? ren_n[i] != 0 || wen_n[i] != 128 : wen_n[i] < 128)
        table_fault(i, $sformatf("read in %0d cycles and written in %0d by the end of the quiet time", ren_n[i],
                                 wen_n[i]));
  endfunction

  function automatic bit unit_idle();
    if (phase != 0 || sampling || m.acks.size() > 0) return 0;
    for (int p = 0; p < ports; p++)
      if (rq[p].size() > 0 || pend_word[p].size() > 0 || aq[p].size() > 0 || probe_q[p].size() > 0 || ack_valid[p] ||
          ack_flood[p] || dummy_ack[p] || (auto_ack[p] && outst[p].size() > 0))
        return 0;
    return 1;
  endfunction

  // at a quiet point the totals are exact: a read for every request and applied acknowledgment, a count
  // written for every grant and applied acknowledgment, a class for every broadcast, a delay for every sample
  longint ren_at[MACROS], wen_at[MACROS];
  longint tables_asked = 0, tables_done = 0;

  // one process serves every check, so that callers stay small
  task automatic check_tables();
    longint id;
    if (!pins_watched) return;
    id = ++tables_asked;
    while (tables_done < id) @(posedge clk);
  endtask

  initial begin
    forever begin
      reg [31:0] c0, c1;
      int waited;
      while (tables_done >= tables_asked) @(posedge clk);
      waited = 0;
      while (!unit_idle() && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(ACK_APPLY_MAX);
      rd(15, 7, c0);
      wait_cycles(CAST_SETTLE + 8);
      ren_at = ren_n;
      wen_at = wen_n;
      rd(15, 7, c1);
      if (!unit_idle()) fail("the unit did not go idle for the check of the table accesses");
      else tables_compare(c0, c1);
      tables_done++;
    end
  end

  // broadcasts may still reach the slices between the two reads of CASTS
  function automatic void tables_compare(longint c0, longint c1);
    for (int i = 0; i < TABLES * (ports / 4); i++) begin
      int s, t, p;
      longint r, w, ren_lo, ren_hi, wen_lo, wen_hi;
      string events;
      s = i / TABLES;
      t = i % TABLES;
      p = 4 * s + t / 2;
      r = ren_at[i];
      w = wen_at[i];
      if (t >= 8) begin
        ren_lo = m.samples_lo[s][t - 8];
        ren_hi = m.samples_hi[s][t - 8];
        wen_lo = r + 128;
        wen_hi = wen_lo;
        events = "the samples and the sweep";
      end else if (t % 2) begin
        ren_lo = ans_n[p] + m.port_acks_lo[p];
        ren_hi = ans_n[p] + m.port_acks_hi[p];
        wen_lo = r - pace_n[p] + 128 * (1 + clear_n[s]);
        wen_hi = wen_lo;
        events = $sformatf("%0d requests, %0d paced, %0d to %0d acknowledgments, %0d count clears and the sweep",
                           ans_n[p], pace_n[p], m.port_acks_lo[p], m.port_acks_hi[p], clear_n[s]);
      end else begin
        ren_lo = ans_n[p];
        ren_hi = ren_lo;
        wen_lo = 128 + c0;
        wen_hi = 128 + c1;
        events = $sformatf("%0d requests, %0d to %0d broadcasts and the sweep", ans_n[p], c0, c1);
      end
      if (r < ren_lo || r > ren_hi || w < wen_lo || w > wen_hi)
        table_fault(i, $sformatf("read in %0d and written in %0d cycles, expected %0d to %0d and %0d to %0d for %s",
                                 r, w, ren_lo, ren_hi, wen_lo, wen_hi, events));
    end
  endfunction

  // clk side: transfers, answers and drivers
  always @(posedge clk) begin
    reg [31:0] nv;
    reg [1023:0] nd;
    cyc++;
    if (phase == 1) fall_edges++;
    m.tick(cyc);

    // answers count once the drain of the reset has ended
    if (cyc > judge_from)
      for (int p = 0; p < 32; p++)
        if (s_gnt_valid[p] === 1'b1) check_answer(p, cyc - 1);
        else if (s_gnt_valid[p] !== 1'b0) fail($sformatf("gnt_valid[%0d] unknown", p));

    // request transfers
    nv = req_valid;
    nd = req_data;
    for (int p = 0; p < 32; p++) begin
      bit take;
      take = req_valid[p] && s_req_ready[p] === 1'b1;
      if (log_on && s_req_ready[p] !== 1'b1) ready_low[p].push_back(cyc);
      if (take) begin
        if (phase >= 2 || (phase == 1 && fall_edges > 10))
          fail($sformatf("port %0d accepted a request while in reset (phase %0d, ready fell at %0d)", p, phase, ready_fall_at[p]));
        pend_word[p].push_back(cur_req[p]);
        pend_at[p].push_back(cyc);
        acc_n[p]++;
        if (log_on) acc_log[p].push_back(cyc);
        accepted[p]++;
        if (phase == 0 && first_accept[p] < 0) first_accept[p] = cyc;
        if (egr_reset_active) egr_accept_during[p]++;
        void'(rq[p].pop_front());
      end
      if (!req_valid[p] || take) begin
        if (rq[p].size() == 0 && gen_prob[p] > 0 && urange(1, 100) <= gen_prob[p]) begin
          int d;
          d = urange(gen_lo, gen_hi);
          if (gen_hot >= 0 && urange(1, 100) <= gen_hot_prob) d = gen_hot;
          rq[p].push_back(req_word(d, urange(gen_tc_lo, gen_tc_hi), urange(gen_len_lo, gen_len_hi)));
        end
        if (rq[p].size() > 0) begin
          cur_req[p] = rq[p][0];
          nv[p] = 1;
          nd[32 * p +: 32] = rq[p][0] & 32'h07ffffff;
        end else begin
          nv[p] = 0;
        end
      end
    end
    req_valid <= nv;
    req_data <= nd;

    // configuration words
    if (cfg_valid && s_cfg_ready === 1'b1) begin
      cfg_time[cfg_sent] = cyc;
      cfg_sent++;
      void'(cfg_q.pop_front());
    end
    if (cfg_q.size() > 0 && !(cfg_valid == 0 && cfg_gap_prob > 0 && urange(1, 100) <= cfg_gap_prob)) begin
      cfg_valid <= 1;
      cfg_data <= cfg_q[0];
    end else begin
      cfg_valid <= 0;
    end

    // responses
    if (s_rsp_valid === 1'b1 && rsp_ready && phase != 1) begin
      if (rsp_sync_left > 0) begin
        if (s_rsp_data !== 32'hffffffff) fail($sformatf("response word %h where a sync word was due", s_rsp_data));
        rsp_sync_left--;
      end else begin
        rsp_q.push_back(s_rsp_data);
        rsp_time.push_back(cyc);
      end
    end
    rsp_ready <= !(rsp_stall_prob > 0 && urange(1, 100) <= rsp_stall_prob);
  end

  function automatic void check_answer(int p, longint e);
    reg [31:0] w;
    longint at;
    int d, tc, len, stamp, lat;
    bit pace;
    string why;
    if (pend_word[p].size() == 0) begin
      fail($sformatf("port %0d answer with no request outstanding (destination %0d)", p, s_gnt_dest[10 * p +: 10]));
      return;
    end
    w = pend_word[p].pop_front();
    at = pend_at[p].pop_front();
    d = w[9:0]; tc = w[12:10]; len = w[26:13];
    pace = s_gnt_pace[p];
    stamp = s_gnt_stamp[16 * p +: 16];
    answers_total++;
    ans_n[p]++;
    if (pace) pace_n[p]++;
    if (^{s_gnt_pace[p], s_gnt_dest[10 * p +: 10], s_gnt_stamp[16 * p +: 16]} === 1'bx)
      fail($sformatf("port %0d answer has unknown bits", p));
    if (s_gnt_dest[10 * p +: 10] != d)
      fail($sformatf("port %0d answer destination %0d, expected %0d", p, s_gnt_dest[10 * p +: 10], d));

    // latency
    lat = e - at;
    if (lat > max_latency && phase == 0 && e > latency_relax_until) max_latency = lat;
    if (lat < 3) fail($sformatf("port %0d answered %0d cycles after the request", p, lat));
    if (phase == 0 && e > latency_relax_until && lat > latency_limit)
      fail($sformatf("port %0d answered %0d cycles after the request, limit %0d", p, lat, latency_limit));
    if (phase == 1 && ready_fall_at[p] >= 0 && e > ready_fall_at[p] + 12)
      fail($sformatf("port %0d answered %0d cycles after req_ready fell", p, e - ready_fall_at[p]));

    // stamp
    if (!m.stamp_known) begin
      m.stamp_known = 1;
      m.stamp_offset = e - stamp;
      if (reset_seen && (m.stamp_offset < rst_rise_at || m.stamp_offset > rst_rise_at + 200))
        fail($sformatf("stamp counter started %0d cycles after rst_n rose", m.stamp_offset - rst_rise_at));
    end else if (((e - m.stamp_offset - stamp) % 65536) != 0)
      fail($sformatf("port %0d stamp %0d, expected %0d", p, stamp, (e - m.stamp_offset) % 65536));

    if (p == trace_port || (trace_port == 99 && d == 5))
      $display("TRACE %0d port %0d dest %0d tc %0d len %0d accepted %0d %s stamp %0d buckets0 [%0d,%0d]", e, p, d, tc, len,
               at, pace ? "pace" : "grant", stamp, m.bkt_lo[p][0], m.bkt_hi[p][0]);
    if (w[28] && pace != w[27])
      fail($sformatf("port %0d destination %0d length %0d: expected %s, seen %s", p, d, len,
                     w[27] ? "pace" : "grant", pace ? "pace" : "grant"));
    if (w[29]) rate_probe(p, e, len, pace);
    if (w[30]) drain_edge[p] = e;
    if (log_on) begin
      ans_at[p].push_back(at);
      ans_edge[p].push_back(e);
      ans_stamp[p].push_back(stamp);
    end
    if (stream_watch[p]) watch_stamp(p, stamp);
    if (!m.answer(p, d, tc, len, at, e, pace, why)) fail(why);

    if (!pace) begin
      last_grant[p] = {d[9:0], stamp[15:0]};
      have_last[p] = 1;
      if (d >= auto_lo && d <= auto_hi) outst[p].push_back({d[9:0], stamp[15:0]});
      else held[p].push_back({d[9:0], stamp[15:0]});
    end
  endfunction

  // with requests on every cycle, the cycle that an acknowledgment takes shows as a missing stamp
  function automatic void watch_stamp(int p, int stamp);
    int step;
    if (have_stamp[p]) begin
      step = (stamp - last_stamp[p]) & 16'hffff;
      if (step == 2 && probe_rec[p].size() > 0) begin
        ack_record a;
        a = probe_rec[p].pop_front();
        a.sample = (last_stamp[p] + 1 - a.stamp) & 16'hffff;
        a.hold = 0;
        probe_x[p].push_back(a.sample);
      end else if (step != 1)
        fail($sformatf("port %0d answer stamps step from %0d to %0d, %0d acknowledgments awaited", p, last_stamp[p],
                       stamp, probe_rec[p].size()));
    end
    have_stamp[p] = 1;
    last_stamp[p] = stamp;
  endfunction

  // bucket 1 refills from zero after the drain grant
  function automatic void rate_probe(int p, longint e, int len, bit pace);
    longint n, level;
    int s;
    s = p / 4;
    n = e - drain_edge[p];
    level = n * m.rate[s][1] / 256;
    if (level > m.burst[s][1]) level = m.burst[s][1];
    if (pace != (level < len))
      fail($sformatf("port %0d bucket 1 at %0d bytes after %0d cycles of RATE %h: length %0d %s", p, level, n,
                     m.rate[s][1], len, pace ? "paced" : "granted"));
    if (pace && len == level + 1) rate_pace_hit[p] = 1;
    if (!pace && len == level) rate_grant_hit[p] = 1;
  endfunction

  // egr_clk side: acknowledgments
  always @(posedge egr_clk) begin
    reg [31:0] nv;
    reg [1023:0] nd;
    ecyc++;
    if (phase == 1) egr_fall_edges++;
    if (egr_phase == 1) egr_fall_edges++;
    if (egr_phase == 2) egr_rise_edges++;
    nv = ack_valid;
    nd = ack_data;
    if (ack_first_edge && ack_first_taken < 0) ack_first_taken = $countones(ack_valid);
    ack_first_edge = 0;
    for (int p = 0; p < 32; p++) begin
      bit take;
      take = ack_valid[p] && s_ack_ready[p] === 1'b1;
      if (take) begin
        reg [31:0] w;
        ack_record rec;
        w = cur_ack[p];
        if (phase == 1 && egr_fall_edges >= 10) fail($sformatf("port %0d took an acknowledgment in reset", p));
        // until the quiet time acknowledgments may still be applied, and from near its end again
        if (phase != 2 && !(phase == 3 && cyc <= cfg_rise_at + 4096 - 40)) begin
          ack_n[p]++;
          ack_bank_n[2 * (p / 4) + w[9]]++;
        end
        if (egr_phase == 1 && egr_fall_edges >= 10) fail($sformatf("port %0d took an acknowledgment in egress reset", p));
        // the end of the quiet state is seen through synchronizers, so acknowledgments near it may count
        rec = null;
        if (!quiet) rec = m.ack_sent(p, w[9:0], w[25:10], w[31:26], cyc, reset_seen && cyc < req_rise_at + 20);
        else if (phase == 3 && cyc > cfg_rise_at + 4096 - 40) rec = m.ack_sent(p, w[9:0], w[25:10], w[31:26], cyc, 1);
        if (!cur_ack_auto[p]) void'(aq[p].pop_front());
        if (log_on) ack_log[p].push_back(cyc);
        if (cur_probe[p]) begin
          void'(probe_q[p].pop_front());
          if (rec != null) begin
            rec.hold = 1;
            probe_rec[p].push_back(rec);
          end
        end
      end
      if (!ack_valid[p] || take) begin
        cur_ack_auto[p] = 0;
        cur_probe[p] = 0;
        if (aq[p].size() > 0) begin
          cur_ack[p] = aq[p][0];
        end else if (probe_q[p].size() > 0) begin
          cur_ack[p] = probe_q[p][0];
          cur_ack_auto[p] = 1;
          cur_probe[p] = 1;
        end else if (ack_flood[p] && urange(1, 100) <= flood_prob) begin
          cur_ack[p] = ack_word(flood_dest, 0, 0);
          cur_ack_auto[p] = 1;
        end else if (auto_ack[p] && !ack_hold && outst[p].size() > 0) begin
          reg [25:0] g;
          g = outst[p].pop_front();
          cur_ack[p] = ack_word(g[25:16], g[15:0], 1);
          cur_ack_auto[p] = 1;
        end else if (dummy_ack[p] && !ack_hold && (have_last[p] || quiet)) begin
          reg [25:0] g;
          g = have_last[p] && last_grant[p][25:16] >= auto_lo ? last_grant[p] : {10'd1023, 16'd0};
          cur_ack[p] = ack_word(g[25:16], g[15:0], 0);
          cur_ack_auto[p] = 1;
        end else begin
          nv[p] = 0;
          continue;
        end
        nv[p] = 1;
        nd[32 * p +: 32] = cur_ack[p];
      end
    end
    ack_valid <= nv;
    ack_data <= nd;
  end

  // waiting

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_answers(int limit = 2000);
    int n;
    n = 0;
    while (n < limit) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < ports; p++) if (rq[p].size() > 0 || pend_word[p].size() > 0) busy = 1;
      if (!busy) return;
      @(posedge clk);
      n++;
    end
    fail("requests still unanswered");
  endtask

  task automatic wait_acks(int limit = 2000);
    int n;
    n = 0;
    while (n < limit) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < ports; p++) if (aq[p].size() > 0 || ack_valid[p]) busy = 1;
      if (!busy) begin
        wait_cycles(ACK_APPLY_MAX + 8);
        return;
      end
      @(posedge clk);
      n++;
    end
    fail("acknowledgments still not taken");
  endtask

  // resets

  task automatic core_reset_assert();
    #(period_ns * 0.3);
    rst_n = 0;
    rst_fall_at = cyc;
    fall_edges = 0;
    egr_fall_edges = 0;
    for (int p = 0; p < ports; p++) ready_fall_at[p] = -1;
    phase = 1;
    quiet = 1;
    ack_rise_at = -1;
    cfg_q.delete();
  endtask

  task automatic core_reset_release();
    #(period_ns * 0.45);
    for (int p = 0; p < ports; p++)
      if (pend_word[p].size() != 0) begin
        fail($sformatf("port %0d has %0d requests unanswered at the end of the reset", p, pend_word[p].size()));
        pend_word[p].delete();
        pend_at[p].delete();
      end
    rst_n = 1;
    rst_rise_at = cyc;
    reset_seen = 1;
    m.reset(cyc);
    tables_zero();
    rsp_q.delete();
    rsp_time.delete();
    rsp_sync_left = 3;
    cfg_errors_expected = 0;
    for (int p = 0; p < ports; p++) begin
      outst[p].delete();
      held[p].delete();
      aq[p].delete();
      have_last[p] = 0;
    end
    phase = 2;
  endtask

  // both resets have been low since time 0, and are released after 40 edges of each clock, the power-up minimum
  task automatic bring_up();
    for (int p = 0; p < ports; p++) ready_fall_at[p] = -1;
    rst_n = 0;
    egr_rst_n = 0;
    judge_from = rst_fall_at + 30;
    while (fall_edges < 40 || egr_fall_edges < 40) @(posedge clk);
    egr_rst_n = 1;
    core_reset_release();
    cfg_q.push_back(32'hffffffff);
    cfg_q.push_back(32'hffffffff);
    cfg_q.push_back(32'hffffffff);
  endtask

  task automatic wait_run();
    while (phase != 0) @(posedge clk);
    wait_cycles(2);
  endtask

  task automatic egress_reset(int egr_cycles);
    @(posedge egr_clk);
    #0.2;
    egr_rst_n = 0;
    egr_phase = 1;
    egr_fall_edges = 0;
    egr_fall_cyc = cyc;
    egr_reset_active = 1;
    for (int p = 0; p < ports; p++) egr_accept_during[p] = 0;
    m.acks_maybe_lost(cyc - 80);
    repeat (egr_cycles) @(posedge egr_clk);
    #0.3;
    egr_rst_n = 1;
    egr_rise_edges = 0;
    egr_phase = 2;
    // acknowledgments taken until the reset is seen may still be lost
    fork
      begin
        wait_cycles(20);
        m.acks_maybe_lost(egr_fall_cyc - 80);
      end
    join_none
  endtask

  // configuration access

  task automatic cfg_packet(reg [31:0] header, bit with_data, reg [31:0] data, bit expect_error,
                            output reg [31:0] rdata, output longint t_header, output longint t_response);
    longint index, waited;
    reg [31:0] rh;
    index = cfg_sent + cfg_q.size();
    cfg_q.push_back(header);
    if (with_data) cfg_q.push_back(data);
    waited = 0;
    while (rsp_q.size() < 2 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (rsp_q.size() < 2) begin
      fail($sformatf("no response to header %h", header));
      rdata = 0;
      t_header = 0;
      t_response = cyc;
      return;
    end
    t_header = cfg_time[index];
    rh = rsp_q.pop_front();
    t_response = rsp_time.pop_front();
    rdata = rsp_q.pop_front();
    void'(rsp_time.pop_front());
    if (rh[31:16] !== header[31:16] || rh[15:1] !== 0)
      fail($sformatf("response header %h to header %h", rh, header));
    if (rh[0] !== expect_error)
      fail($sformatf("response to header %h has error flag %b, expected %b", header, rh[0], expect_error));
    if ((rh[0] || header[31:28] != 1) && rdata !== 0)
      fail($sformatf("response to header %h carries data %h, expected 0", header, rdata));
    if (expect_error) cfg_errors_expected++;
  endtask

  function automatic reg [31:0] header(int op, int target, int addr);
    return {op[3:0], target[3:0], addr[7:0], 16'h0000};
  endfunction

  function automatic void allow_write(int target, int addr, reg [31:0] data);
    if (target == 15 && addr == 4) release_n++;
    if (phase == 0 && target <= 8 && addr == 6 && data[0])
      for (int s = 0; s < ports / 4; s++) if (target == 8 || target == s) clear_n[s]++;
  endfunction

  // one process serves every access, so callers stay small
  localparam int OP_WRITE = 0, OP_READ = 1, OP_BAD = 2;
  int op_kind[$], op_target[$], op_addr[$];
  reg [31:0] op_data[$];
  bit op_flag[$];
  longint ops_issued = 0, ops_done = 0;
  reg [31:0] op_result;
  longint op_header_at;

  function automatic void model_write(int target, int addr, int data, longint th, longint tr);
    if (target == 15) begin
      m.write_top(addr, data);
      if (addr == 4) m.software_release(data & 15, th, tr);
    end else begin
      for (int s = 0; s < 8; s++)
        if (target == 8 || target == s) begin
          m.write_slice(s, addr, data);
          if (addr == 6 && data[0]) begin
            m.clear_begin(s);
            latency_relax_until = tr + 200;
          end
        end
    end
  endfunction

  function automatic void model_read(int target, int addr, reg [31:0] data);
    if (m.reg_access(target == 15, addr) == 3) begin
      reg [31:0] want;
      want = target == 15 ? (addr == 1 ? m.lease : m.ct_index) : m.slice_reg(target, addr);
      if (data !== want) fail($sformatf("register %0d/%h reads %h, expected %h", target, addr, data, want));
    end
    if (target == 15 && addr == 0 && data !== 32'hEC100000 + NB) fail($sformatf("ID reads %h", data));
  endfunction

  initial begin
    forever begin
      reg [31:0] h, r;
      longint th, tr;
      bit bad;
      while (op_kind.size() == 0) @(posedge clk);
      if (op_kind[0] == OP_BAD) begin
        h = op_addr[0];
        bad = 1;
      end else begin
        h = header(op_kind[0] == OP_WRITE ? 2 : 1, op_target[0], op_addr[0]);
        bad = m.header_error(h);
      end
      // a count clear or a software release may act before its response, so it is allowed from here on
      if (!bad && op_kind[0] == OP_WRITE) allow_write(op_target[0], op_addr[0], op_data[0]);
      cfg_packet(h, op_kind[0] == OP_WRITE || op_flag[0], op_data[0], bad, r, th, tr);
      if (!bad && op_kind[0] == OP_WRITE) model_write(op_target[0], op_addr[0], op_data[0], th, tr);
      if (!bad && op_kind[0] == OP_READ) model_read(op_target[0], op_addr[0], r);
      op_result = r;
      op_header_at = th;
      void'(op_kind.pop_front());
      void'(op_target.pop_front());
      void'(op_addr.pop_front());
      void'(op_data.pop_front());
      void'(op_flag.pop_front());
      ops_done++;
    end
  end

  task automatic cfg_op(int kind, int target, int addr, reg [31:0] data, bit flag);
    longint id;
    id = ops_issued++;
    op_kind.push_back(kind);
    op_target.push_back(target);
    op_addr.push_back(addr);
    op_data.push_back(data);
    op_flag.push_back(flag);
    while (ops_done <= id) @(posedge clk);
  endtask

  task automatic wr(int target, int addr, int data);
    cfg_op(OP_WRITE, target, addr, data, 0);
  endtask

  task automatic rd(int target, int addr, output reg [31:0] data);
    cfg_op(OP_READ, target, addr, 0, 0);
    data = op_result;
  endtask

  task automatic rd_timed(int target, int addr, output reg [31:0] data, output longint th);
    cfg_op(OP_READ, target, addr, 0, 0);
    data = op_result;
    th = op_header_at;
  endtask

  task automatic rd_expect(int target, int addr, reg [31:0] want, string what);
    cfg_op(OP_READ, target, addr, 0, 0);
    if (op_result !== want) fail($sformatf("%s reads %0d (%h), expected %0d", what, op_result, op_result, want));
  endtask

  task automatic bad_packet(reg [31:0] h, bit with_data, reg [31:0] data);
    cfg_op(OP_BAD, 0, h, data, with_data);
  endtask

  // common settings of all slices
  task automatic setup(int avg_on, int avg_off, int count_on, int shift_value, int mask,
                       int rate_value, int burst_value);
    wr(8, 0, avg_on);
    wr(8, 1, avg_off);
    wr(8, 2, count_on);
    wr(8, 3, shift_value);
    wr(8, 4, mask);
    for (int k = 0; k < NB; k++) begin
      wr(8, 8'h10 + k, rate_value);
      wr(8, 8'h20 + k, burst_value);
    end
  endtask

  // class table entry
  task automatic check_entry(int k, bit valid, int d, int mask);
    reg [31:0] v;
    wr(15, 2, k);
    rd(15, 3, v);
    if (v[31] !== valid || (valid && (v[9:0] != d || v[17:10] != mask)))
      fail($sformatf("CT_ENTRY %0d reads valid %b destination %0d mask %h, expected %b %0d %h",
                     k, v[31], v[9:0], v[17:10], valid, d, mask));
    if (valid && (v[29:18] > m.lease || v[29:18] == 0))
      fail($sformatf("CT_ENTRY %0d lease left %0d with LEASE %0d", k, v[29:18], m.lease));
  endtask

  // scripted traffic

  function automatic void send(int p, int d, int n, int tc = 0, int len = 100);
    repeat (n) rq[p].push_back(req_word(d, tc, len));
  endfunction

  // acknowledge the oldest held grant of d; count 0 keeps it held
  function automatic void ack_held(int p, int d, int n, bit newest = 0);
    int idx;
    reg [25:0] g;
    idx = -1;
    for (int i = 0; i < held[p].size(); i++)
      if (held[p][i][25:16] == d && (idx < 0 || newest)) idx = i;
    if (idx < 0) begin
      fail($sformatf("no grant of destination %0d held on port %0d", d, p));
      return;
    end
    g = held[p][idx];
    aq[p].push_back(ack_word(d, g[15:0], n));
    if (n > 0) held[p].delete(idx);
    for (int j = 1; j < n; j++) begin
      idx = -1;
      for (int i = 0; i < held[p].size(); i++) if (held[p][i][25:16] == d && idx < 0) idx = i;
      if (idx >= 0) held[p].delete(idx);
    end
  endfunction

  function automatic void traffic(int prob, int lo, int hi);
    gen_lo = lo;
    gen_hi = hi;
    for (int p = 0; p < ports; p++) gen_prob[p] = prob;
  endfunction

  function automatic void traffic_stop();
    for (int p = 0; p < ports; p++) gen_prob[p] = 0;
  endfunction

  function automatic void acks_auto(bit on, bit dummy);
    for (int p = 0; p < ports; p++) begin
      auto_ack[p] = on;
      dummy_ack[p] = dummy;
    end
  endfunction

  task automatic drain();
    traffic_stop();
    wait_answers();
    for (int p = 0; p < ports; p++) dummy_ack[p] = 0;
    begin
      int n;
      n = 0;
      while (n < 3000) begin
        bit busy;
        busy = 0;
        for (int p = 0; p < ports; p++) if (outst[p].size() > 0 || aq[p].size() > 0 || ack_valid[p]) busy = 1;
        if (!busy) break;
        @(posedge clk);
        n++;
      end
    end
    wait_cycles(ACK_APPLY_MAX + 40);
  endtask

  // counters of every slice against the model, with the unit idle
  task automatic check_counters();
    reg [31:0] g, pc, a, e, fs, flags;
    longint sent;
    sent = 0;
    for (int s = 0; s < 8; s++) begin
      rd(s, 8'h31, g);
      rd(s, 8'h32, pc);
      rd(s, 8'h33, a);
      rd(s, 8'h30, e);
      rd(s, 8'h34, fs);
      sent += fs;
      if (g != m.grants[s]) fail($sformatf("slice %0d GRANTS %0d, expected %0d", s, g, m.grants[s]));
      if (pc != m.paces[s]) fail($sformatf("slice %0d PACES %0d, expected %0d", s, pc, m.paces[s]));
      if (a < m.acks_lo[s] || a > m.acks_hi[s])
        fail($sformatf("slice %0d ACKS %0d, expected %0d to %0d", s, a, m.acks_lo[s], m.acks_hi[s]));
      if (e != g + pc + a) fail($sformatf("slice %0d EVENTS %0d, GRANTS+PACES+ACKS %0d", s, e, g + pc + a));
    end
    rd(15, 5, flags);
    if (flags != sent) fail($sformatf("FLAGS %0d, sum of FLAGS_SENT %0d", flags, sent));
    rd_expect(15, 6, m.flag_full, "FLAG_FULL");
    rd_expect(15, 7, m.casts, "CASTS");
    rd_expect(15, 8, cfg_errors_expected, "CFG_ERRORS");
    check_tables();
  endtask

  // tests

  task automatic run_workload();
    reg [31:0] e1, e2;
    longint t1, t2;
    int hot;
    real rate;
    hot = 5;
    setup(0, 0, 48, 3, 8'hf0, 16'h0040, 1024);
    wait_run();

    // one congested destination
    for (int i = 0; i < 60; i++) rq[0].push_back(req_word(hot, 4 + i % 4, 64));
    wait_answers();
    ack_held(0, hot, 1);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE + 40);

    // sustained traffic on every port
    gen_hot = hot;
    gen_hot_prob = 12;
    traffic(100, 512, 575);
    acks_auto(1, 1);
    wait_cycles(1500);
    rd_timed(0, 8'h30, e1, t1);
    wait_cycles(1000);
    rd_timed(0, 8'h30, e2, t2);
    rate = real'(e2 - e1) / real'(t2 - t1);
    $display("FIGURE slice_gevents_per_s %0.3f", rate / period_ns);
    if (e2 - e1 != 4 * (t2 - t1))
      fail($sformatf("slice 0 applied %0d events in %0d cycles, expected 4 a cycle", e2 - e1, t2 - t1));
    wait_cycles(300);
    $display("FIGURE grant_latency_cycles %0d", max_latency);
    if (max_latency > 5) fail($sformatf("grant latency %0d cycles, limit 5", max_latency));
    drain();
    gen_hot = -1;
    check_counters();
    check_entry(0, 1, hot, 8'h01);
  endtask

  task automatic run_back_to_back();
    setup(0, 0, 40, 3, 8'hff, 0, 0);
    wait_run();
    for (int l = 0; l < 4; l++) begin
      int da[8], dc[8];
      for (int s = 0; s < 8; s++) begin
        int p;
        p = 4 * s + l;
        da[s] = p * 16 + 2;
        dc[s] = p * 16 + 3;

        // one count word, alternating on consecutive cycles
        for (int i = 0; i < 20; i++) begin
          send(p, da[s], 1, i % 8, 64);
          send(p, dc[s], 1, i % 8, 64);
        end
      end
      wait_answers();
      for (int s = 0; s < 8; s++) begin
        int p;
        p = 4 * s + l;
        ack_held(p, da[s], 2);
        ack_held(p, da[s], 1);
        ack_held(p, dc[s], 2);
        ack_held(p, dc[s], 1);
        ack_held(p, da[s], 2);
      end
      wait_acks();
      // da 15, dc 17, then up to 40 and 39
      for (int s = 0; s < 8; s++) begin
        int p;
        p = 4 * s + l;
        for (int i = 0; i < 22; i++) begin
          send(p, da[s], 1, 0, 64);
          send(p, dc[s], 1, 0, 64);
        end
        send(p, da[s], 3, 0, 64);
      end
      wait_answers();
      for (int s = 0; s < 8; s++) begin
        int p;
        p = 4 * s + l;
        if (m.count_lo(p, da[s]) != 40 || m.count_hi(p, dc[s]) != 39)
          fail($sformatf("model counts %0d and %0d on port %0d", m.count_lo(p, da[s]), m.count_hi(p, dc[s]), p));
        ack_held(p, dc[s], 0);
        wait_cycles(40);
        ack_held(p, da[s], 0);
        wait_cycles(40);
      end
      wait_cycles(FLAG_LATENCY + CAST_SETTLE);
      for (int s = 0; s < 8; s++) begin
        send(4 * s + l, da[s], 2, 1, 100);
        send(4 * s + l, dc[s], 2, 1, 100);
        send((4 * s + l + 1) % 32, da[s], 1, 2, 100);
      end
      wait_answers();
      for (int k = 0; k < 8; k++) check_entry(k, 1, da[k], 1 << k);
      for (int k = 0; k < 8; k++) wr(15, 4, k);
      wait_cycles(40);
      for (int s = 0; s < 8; s++) send(4 * s + l, da[s], 2, 1, 100);
      wait_answers();
    end
    check_counters();
  endtask

  task automatic run_class_change();
    int d;
    d = 100;
    setup(0, 0, 20, 3, 8'h0f, 0, 300);
    wait_run();
    send(0, d, 25, 4, 100);
    wait_answers();

    // requests to d flow on lanes 1 and 2 of every slice
    gen_lo = d;
    gen_hi = d;
    gen_len_lo = 100;
    gen_len_hi = 100;
    for (int p = 0; p < ports; p++) if (p % 4 == 1 || p % 4 == 2) gen_prob[p] = 50;
    wait_cycles(100);
    ack_held(0, d, 0);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE + 20);

    // lane 3 starts after the change: three grants from a full bucket, then paces
    for (int p = 3; p < ports; p += 4) send(p, d, 5, 0, 100);
    wait_cycles(100);
    check_entry(0, 1, d, 1);

    // a grant outside PACE_MASK leaves the bucket alone
    for (int s = 1; s < 8; s++) begin
      send(4 * s, d, 1, 4 + s % 4, 100);
      send(4 * s, d, 4, s % 4, 100);
    end
    wait_cycles(60);

    // software release in mid-traffic
    wr(15, 4, 0);
    wait_cycles(60);
    for (int p = 3; p < ports; p += 4) send(p, d, 3, 0, 100);
    wait_cycles(100);

    // flag again: the bucket is filled once more
    ack_held(0, d, 0);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE + 20);
    for (int p = 3; p < ports; p += 4) send(p, d, 5, 1, 100);
    wait_cycles(200);
    traffic_stop();
    wait_answers();
    check_counters();
    neighbour_casts();
    bit4_neighbours();
  endtask

  task automatic run_two_slice_incast();
    int d;
    d = 200;
    setup(600, 300, 20, 1, 8'h7f, 16'h0010, 0);
    wr(8, 5, 1);
    wr(15, 1, 3);
    wait_run();
    send(0, d, 25, 0, 100);
    send(4, d, 25, 0, 100);
    wait_answers();

    // slice 1 sees short delays from the start
    fork
      for (int i = 0; i < 120; i++) begin
        send(4, d, 1, 7, 100);
        wait_cycles(20);
        ack_held(4, d, 1, 1);
        wait_cycles(30);
      end
    join_none
    wait_cycles(1000);

    // slice 0 sees long delays and flags d
    fork
      for (int i = 0; i < 60; i++) begin
        ack_held(0, d, 0);
        wait_cycles(100);
      end
    join_none
    wait_cycles(400);

    // other slices see d paced for more than a lease
    for (int i = 0; i < 55; i++) begin
      for (int s = 2; s < 8; s++) send(4 * s + 1, d, 1, i % 7, 50);
      wait_cycles(100);
    end
    check_entry(0, 1, d, 8'h01);
    rd_expect(1, 8'h34, 0, "FLAGS_SENT of the cold slice");
    wait_answers();
    wait fork;
    paced_counts();
  endtask

  // lanes of slices 0 to 6 pace a destination that slice 7 owns; a pace that counted would let their samples
  // pass COUNT_ON and flag it
  task automatic paced_counts();
    int d;
    reg [31:0] f0[8], f1[8];
    d = 10'h2b7;
    release_all();
    setup(2000, 1000, 20, 0, 8'hff, 0, 0);
    wr(8, 5, 12'hfff);
    wr(15, 1, 64);
    send(28, d, 25, 0, 100);
    wait_answers();
    ack_delay(28, d, 30000);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    check_entry(0, 1, d, 8'h80);
    for (int s = 0; s < 8; s++) rd(s, 8'h34, f0[s]);

    // paces back to back, then one sample on each lane once it is idle
    for (int p = 0; p < 28; p++) repeat (40) send_flags(p, d, p % 8, 100, WANT_PACE);
    wait_answers();
    wait_cycles(20);
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 7; s++) ack_delay(4 * s + l, d, 30000);
      wait_cycles(40);
    end

    // paces and samples taking turns on each lane
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 7; s++) begin
        repeat (40) send_flags(4 * s + l, d, l, 100, WANT_PACE);
        repeat (12) ack_delay(4 * s + l, d, 30000);
      end
      wait_answers();
      wait_acks();
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int s = 0; s < 8; s++) begin
      rd(s, 8'h34, f1[s]);
      if (f1[s] != f0[s])
        fail($sformatf("slice %0d sent %0d flags for samples of destination %0d, which its lanes only paced", s,
                       f1[s] - f0[s], d));
    end
    check_entry(0, 1, d, 8'h80);
    check_counters();
  endtask

  task automatic run_saturation();
    setup(0, 0, 255, 3, 8'hff, 0, 0);
    wait_run();
    for (int s = 0; s < 8; s++)
      for (int i = 0; i < 300; i++) begin
        send(4 * s, 300 + s, 1, 0, 10);
        send(4 * s, 310 + s, 1, 0, 10);
      end
    wait_answers(3000);
    for (int s = 0; s < 8; s++) begin
      if (m.count_lo(4 * s, 300 + s) != 255) fail("model count does not saturate");
      ack_held(4 * s, 310 + s, 1);
      wait_cycles(40);
      ack_held(4 * s, 300 + s, 0);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int s = 0; s < 8; s++) begin
      send(4 * s + 2, 300 + s, 2, 3, 10);
      send(4 * s + 2, 310 + s, 2, 3, 10);
    end
    wait_answers();
    for (int k = 0; k < 8; k++) check_entry(k, 1, 300 + k, 1 << k);
    check_counters();
    bucket_refills();
    bucket_reassign();
  endtask

  task automatic run_expiry();
    setup(0, 0, 20, 3, 8'hff, 0, 0);
    wr(8, 5, 1);
    wr(15, 1, 2);
    wait_run();
    for (int i = 0; i < NB; i++) send(4 * (i % 8) + 2 * (i / 8), 400 + i, 25, 0, 100);
    send(1, 420, 25, 0, 100);
    wait_answers();
    for (int i = 0; i < NB; i++) begin
      ack_held(4 * (i % 8) + 2 * (i / 8), 400 + i, 0);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY);

    // the table is full: one more destination is dropped
    ack_held(1, 420, 0);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int k = 0; k < NB; k++) check_entry(k, 1, 400 + k, 1 << (k % 8));
    rd_expect(15, 6, 1, "FLAG_FULL");

    // requests flow while the leases run out
    for (int i = 0; i < 26; i++) begin
      for (int s = 0; s < 8; s++) send(4 * s + 2, 400 + (s + i) % NB, 1, i % 8, 100);
      send(3, 420, 1, 0, 100);
      wait_cycles(100);
    end
    for (int k = 0; k < NB; k++) check_entry(k, 0, 0, 0);

    // that destination then takes entry 0
    ack_held(1, 420, 0);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int s = 0; s < 8; s++) send(4 * s + 3, 420, 2, 0, 100);
    wait_answers();
    check_entry(0, 1, 420, 1);
    check_counters();
  endtask

  task automatic run_core_reset();
    reg [31:0] v;
    wait_run();
    power_up_exact();
    traffic(60, 512, 600);
    acks_auto(1, 1);
    wait_cycles(500);

    // a write packet cut after its header
    cfg_q.push_back(header(2, 0, 0));
    while (cfg_q.size() > 0) @(posedge clk);
    wait_cycles(3);
    ack_first_taken = -1;
    core_reset_assert();
    wait_cycles(30);
    core_reset_release();
    cfg_q.push_back(32'hffffffff);
    cfg_q.push_back(32'hffffffff);
    cfg_q.push_back(32'hffffffff);
    rd(15, 0, v);
    if (cfg_time[cfg_sent - 4] != cfg_rise_at + 1)
      fail($sformatf("first sync word taken %0d cycles after cfg_ready rose", cfg_time[cfg_sent - 4] - cfg_rise_at));

    // acknowledgments in the quiet state are dropped
    wait_cycles(1000);
    for (int s = 0; s < 8; s++) begin
      rd_expect(s, 8'h33, 0, "ACKS in the quiet state");
      rd_expect(s, 8'h30, 0, "EVENTS in the quiet state");
    end
    for (int p = 0; p < ports; p++) first_accept[p] = -1;
    wait_run();
    if (ack_first_taken != 32) fail($sformatf("%0d ports offered an acknowledgment on the first edge of ack_ready", ack_first_taken));
    for (int p = 0; p < ports; p++)
      if (first_accept[p] != req_rise_at + 1)
        fail($sformatf("port %0d first request after reset taken %0d cycles after req_ready rose", p, first_accept[p] - req_rise_at));
    wait_cycles(400);
    drain();
    check_counters();
  endtask

  task automatic run_egress_reset();
    setup(0, 0, 20, 3, 8'hff, 0, 0);
    traffic(60, 512, 600);
    acks_auto(1, 1);
    wait_run();
    send(0, 50, 15, 0, 100);
    wait_cycles(400);
    ack_first_taken = -1;
    wait_cycles(1);
    egress_reset(12);
    wait_cycles(100);
    if (ack_first_taken != 32) fail($sformatf("%0d ports offered an acknowledgment on the first edge of ack_ready", ack_first_taken));
    for (int p = 0; p < ports; p++)
      if (egr_accept_during[p] == 0) fail($sformatf("port %0d took no request during the egress reset", p));
    egr_reset_active = 0;
    wait_cycles(200);

    // counts restored by a clear, then shown by a flag
    drain();
    acks_auto(0, 0);
    wr(8, 6, 1);
    wait_status_clear(0);
    for (int s = 0; s < 8; s++) m.clear_end(s);
    send(0, 50, 19, 0, 100);
    send(4, 51, 20, 0, 100);
    wait_answers();
    ack_held(0, 50, 0);
    wait_cycles(40);
    ack_held(4, 51, 0);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    send(1, 50, 2, 0, 100);
    send(5, 51, 2, 0, 100);
    wait_answers();
    check_entry(0, 1, 51, 8'h02);
    check_counters();
    reset_exact();
  endtask

  task automatic wait_status_clear(int s);
    reg [31:0] v;
    longint t_command, th;
    t_command = op_header_at;
    rd(s, 7, v);
    if (v !== 1) fail($sformatf("STATUS %h right after the count clear", v));
    while (v != 0 && cyc - t_command < 400) begin
      rd_timed(s, 7, v, th);
      if (v != 0 && th > t_command + 136 + 16)
        fail($sformatf("count clear still running %0d cycles after its command", th - t_command));
    end
    if (v != 0) fail("count clear does not end");
  endtask

  task automatic run_config();
    reg [31:0] v;
    wait_cycles(200);

    // reset values
    for (int s = 0; s < 8; s++) begin
      for (int a = 0; a < 8'h36; a++)
        if (m.reg_access(0, a) != 0 && m.reg_access(0, a) != 2) begin
          rd(s, a, v);
          if (m.reg_access(0, a) == 1 && v !== 0) fail($sformatf("slice %0d register %h reads %h after reset", s, a, v));
        end
    end
    for (int a = 0; a < 9; a++) if (a != 4) rd(15, a, v);
    for (int a = 5; a < 9; a++) rd_expect(15, a, 0, "top counter after reset");

    // every writable register, patterns wider than the fields
    cfg_gap_prob = 30;
    rsp_stall_prob = 30;
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 8'h20 + NB; a++)
        if (m.reg_access(0, a) == 3) begin
          wr(s, a, $urandom | 1);
          rd(s, a, v);
        end
    wr(8, 2, 8'h5a);
    wr(8, 8'h13, 16'h1234);
    for (int s = 0; s < 8; s++) begin
      rd(s, 2, v);
      rd(s, 8'h13, v);
    end
    wr(8, 5, 0);
    wr(15, 1, 0);
    wr(15, 1, 32'h12345);
    wr(15, 2, 32'h7);
    for (int s = 0; s < 8; s++) rd(s, 5, v);
    rd(15, 1, v);
    rd(15, 2, v);

    // malformed packets, each followed by a good one
    cfg_q.push_back(32'hffffffff);
    bad_packet(32'h30000000, 0, 0);
    rd(15, 0, v);
    bad_packet(32'h00000000, 0, 0);
    bad_packet(32'h19000000, 0, 0);
    rd(0, 0, v);
    bad_packet(32'h1e000000, 0, 0);
    bad_packet(32'h10000001, 0, 0);
    bad_packet(32'h20008000, 1, 32'hffffffff);
    rd(0, 0, v);
    bad_packet(32'h10080000, 0, 0);
    bad_packet(32'h10000000 | ((8'h10 + NB) << 16), 0, 0);
    bad_packet(32'h10000000 | ((8'h20 + NB) << 16), 0, 0);
    bad_packet(32'h10360000, 0, 0);
    bad_packet(32'h1f090000, 0, 0);
    bad_packet(32'h10060000, 0, 0);
    bad_packet(32'h1f040000, 0, 0);
    bad_packet(32'h20070000, 1, 32'h1);
    bad_packet(32'h20300000, 1, 32'hffffffff);
    bad_packet(32'h2f000000, 1, 32'h0);
    bad_packet(32'h2f030000, 1, 32'hffffffff);
    bad_packet(32'h18000000, 0, 0);
    bad_packet(32'h29000000, 1, 32'hffffffff);
    bad_packet(32'h2a000000, 1, 32'h2f000000);
    rd(3, 2, v);
    wr(15, 2, NB);
    bad_packet(32'h1f030000, 0, 0);
    wr(15, 2, 0);
    cfg_q.push_back(32'hffffffff);
    rd(5, 4, v);
    rd_expect(15, 8, cfg_errors_expected, "CFG_ERRORS");
    for (int s = 0; s < 8; s++) rd(s, 0, v);
    cfg_gap_prob = 0;
    rsp_stall_prob = 0;

    // count clear during traffic
    setup(0, 0, 20, 3, 8'hff, 0, 0);
    wr(8, 5, 32);
    wait_run();
    traffic(50, 512, 600);
    acks_auto(1, 0);
    send(0, 60, 25, 0, 100);
    send(4, 61, 25, 0, 100);
    wait_cycles(300);
    wr(0, 6, 1);
    wait_status_clear(0);
    m.clear_end(0);
    wait_cycles(100);
    send(0, 60, 10, 0, 100);
    send(4, 61, 10, 0, 100);
    wait_cycles(100);
    ack_hold = 1;
    wait_cycles(60);
    ack_held(0, 60, 0);
    ack_held(4, 61, 0);
    wait_cycles(60);
    ack_hold = 0;
    wait_cycles(200);
    send(0, 60, 12, 0, 100);
    wait_cycles(100);
    ack_hold = 1;
    wait_cycles(60);
    ack_held(0, 60, 0);
    wait_cycles(60);
    ack_hold = 0;
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    send(1, 60, 2, 0, 100);
    send(5, 61, 2, 0, 100);
    wait_cycles(100);
    check_entry(0, 1, 61, 8'h02);
    check_entry(1, 1, 60, 8'h01);
    drain();
    check_counters();
  endtask

  task automatic run_renewal();
    int dr, dx;
    dr = 300;
    dx = 301;
    setup(600, 300, 20, 1, 8'h7f, 0, 0);
    wr(8, 5, 1);
    wr(15, 1, 3);
    wait_run();
    send(0, dr, 25, 0, 100);
    send(4, dx, 25, 0, 100);
    wait_answers();
    wait_cycles(1000);

    // long delays flag both; the count of dr then falls below COUNT_ON
    fork
      for (int i = 0; i < 75; i++) begin
        ack_held(0, dr, i < 8 ? 1 : 0);
        wait_cycles(100);
      end
      begin
        wait_cycles(50);
        for (int i = 0; i < 10; i++) begin
          ack_held(4, dx, 1);
          wait_cycles(100);
        end
        // then short delays release dx
        for (int i = 0; i < 10; i++) begin
          send(4, dx, 1, 7, 100);
          wait_cycles(20);
          ack_held(4, dx, 1, 1);
          wait_cycles(80);
        end
      end
      for (int i = 0; i < 70; i++) begin
        for (int s = 2; s < 8; s++) begin
          send(4 * s + 1, dr, 1, i % 7, 50);
          send(4 * s + 2, dx, 1, i % 7, 50);
        end
        wait_cycles(100);
      end
    join
    check_entry(0, 1, dr, 8'h01);
    check_entry(1, 0, 0, 0);
    wait_answers();
    renewal_sparse();
    renewal_steady();
  endtask

  // exact pacing and lane timing

  function automatic int stamp_now();
    return (cyc - m.stamp_offset) & 16'hffff;
  endfunction

  function automatic void send_flags(int p, int d, int tc, int len, reg [31:0] flags);
    rq[p].push_back(req_word(d, tc, len) | flags);
  endfunction

  // an acknowledgment of count 0 whose sample is about delay cycles
  function automatic void ack_delay(int p, int d, int delay);
    aq[p].push_back(ack_word(d, (stamp_now() - delay) & 16'hffff, 0));
  endfunction

  // acceptance steps, latencies and stamp steps of every port in a window
  function automatic void check_rhythm(longint t0, longint t1, int step, int lat_lo, int lat_hi, string what);
    for (int p = 0; p < ports; p++) begin
      longint prev;
      int n, prev_stamp;
      bit have;
      prev = -1;
      n = 0;
      for (int i = 0; i < acc_log[p].size(); i++)
        if (acc_log[p][i] >= t0 && acc_log[p][i] <= t1) begin
          if (prev >= 0 && acc_log[p][i] - prev != step)
            fail($sformatf("%s: port %0d accepted requests on edges %0d and %0d, expected a step of %0d", what, p, prev,
                           acc_log[p][i], step));
          prev = acc_log[p][i];
          n++;
        end
      if (n < (t1 - t0) / step - 1) fail($sformatf("%s: port %0d accepted %0d requests in %0d cycles", what, p, n, t1 - t0));
      have = 0;
      for (int i = 0; i < ans_edge[p].size(); i++)
        if (ans_at[p][i] >= t0 && ans_edge[p][i] <= t1) begin
          longint lat;
          lat = ans_edge[p][i] - ans_at[p][i];
          if (lat < lat_lo || lat > lat_hi)
            fail($sformatf("%s: port %0d request of edge %0d answered on edge %0d, expected %0d to %0d later", what, p,
                           ans_at[p][i], ans_edge[p][i], lat_lo, lat_hi));
          if (have && ((ans_stamp[p][i] - prev_stamp) & 16'hffff) != step)
            fail($sformatf("%s: port %0d answer stamps %0d then %0d, expected a step of %0d", what, p, prev_stamp,
                           ans_stamp[p][i], step));
          have = 1;
          prev_stamp = ans_stamp[p][i];
        end
    end
  endfunction

  function automatic void log_clear();
    for (int p = 0; p < ports; p++) begin
      acc_log[p].delete();
      ack_log[p].delete();
      ready_low[p].delete();
      ans_at[p].delete();
      ans_edge[p].delete();
      ans_stamp[p].delete();
    end
  endfunction

  function automatic void stream(int d, int len);
    gen_lo = d;
    gen_hi = d;
    gen_len_lo = len;
    gen_len_hi = len;
    for (int p = 0; p < ports; p++) gen_prob[p] = 100;
  endfunction

  task automatic run_pacing();
    int dj, df, dg, d1, d2, ds;
    int bursts[5];
    int rates[8];
    longint t0, t1, t2, t3, t4, t5;
    dj = 10'h0a5;
    df = dj ^ 10'h010;
    dg = dj ^ 10'h001;
    d1 = dj ^ 10'h040;
    d2 = dj ^ 10'h200;
    ds = dj ^ 10'h100;
    flood_dest = dj ^ 10'h002;
    setup(2000, 1000, 1, 0, 8'hff, 0, 1000);
    wr(8, 5, 12'hfff);
    wait_run();
    wait_cycles(30);

    // entries 0 to 3 owned by slice 0
    send(0, df, 1, 0, 0);
    send(0, dg, 1, 0, 0);
    send(0, d1, 1, 0, 0);
    send(0, dj, 1, 0, 0);
    wait_answers();
    ack_delay(0, df, 30000);
    wait_cycles(40);
    ack_delay(0, dg, 30000);
    wait_cycles(40);
    ack_delay(0, d1, 30000);
    wait_cycles(40);
    ack_delay(0, dj, 30000);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    check_entry(0, 1, df, 8'h01);
    check_entry(1, 1, dg, 8'h01);
    check_entry(2, 1, d1, 8'h01);
    check_entry(3, 1, dj, 8'h01);

    // slice 3 joins dj, so bucket 3 keeps 700 bytes and slice 0 its own bit
    for (int p = 0; p < ports; p++) send_flags(p, dj, p % 8, 300, WANT_GRANT);
    wait_answers();
    ack_delay(12, dj, 30000);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    check_entry(3, 1, dj, 8'h09);
    for (int p = 0; p < ports; p++) begin
      send_flags(p, dj, p % 8, 701, WANT_PACE);
      send_flags(p, dj, p % 8, 700, WANT_GRANT);
      send_flags(p, dj, p % 8, 1, WANT_PACE);
    end
    wait_answers();

    // short delays, where slice 5 holds no own bit and slice 0 releases once
    ack_delay(20, dj, 10);
    wait_cycles(40);
    ack_delay(0, dj, 10);
    wait_cycles(40);
    ack_delay(1, dj, 10);
    wait_cycles(FLAG_LATENCY);
    check_entry(3, 1, dj, 8'h08);

    // bucket 2 drained, entry 2 freed, then d2 takes it while requests flow
    for (int p = 0; p < ports; p++) send_flags(p, d1, p % 8, 1000, WANT_GRANT);
    wait_answers();
    wr(15, 4, 2);
    wr(8, 8'h22, 16'h3fff);
    wait_cycles(60);
    check_entry(2, 0, 0, 0);
    gen_tc_lo = 0;
    gen_tc_hi = 7;
    stream(d2, 16'h2000);
    wait_cycles(30);
    ack_delay(4, d2, 30000);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE + 60);
    traffic_stop();
    wait_answers();
    check_entry(2, 1, d2, 8'h02);
    // the grant that met the refill left 0x1fff bytes
    for (int p = 0; p < ports; p++) begin
      send_flags(p, d2, p % 8, 16'h2000, WANT_PACE);
      send_flags(p, d2, p % 8, 16'h0aaa, WANT_GRANT);
      send_flags(p, d2, p % 8, 16'h1556, WANT_PACE);
      send_flags(p, d2, p % 8, 16'h1555, WANT_GRANT);
      send_flags(p, d2, p % 8, 1, WANT_PACE);
    end
    wait_answers();

    // lane rhythm without, with and after acknowledgments, with full buckets deciding lengths meanwhile
    wr(8, 8'h10, 16'hffff);
    stream(ds, 64);
    log_clear();
    log_on = 1;
    wait_cycles(20);
    t0 = cyc;
    wait_cycles(200);
    t1 = cyc;
    for (int p = 0; p < ports; p++) ack_flood[p] = 1;
    wait_cycles(60);
    t2 = cyc;
    bursts = '{16'h3ffe, 16'h0000, 16'h1555, 16'h2aaa, 16'h1fff};
    foreach (bursts[i]) begin
      wr(8, 8'h20, bursts[i]);
      wait_cycles(80);
      for (int p = 0; p < ports; p++) begin
        send_flags(p, df, (p + i) % 8, bursts[i] + 1, WANT_PACE);
        send_flags(p, df, (p + i) % 8, bursts[i], WANT_GRANT);
      end
      wait_cycles(20);
    end
    t3 = cyc;
    for (int p = 0; p < ports; p++) ack_flood[p] = 0;
    wait_cycles(80);
    t4 = cyc;
    wait_cycles(200);
    t5 = cyc;
    traffic_stop();
    wait_answers();
    log_on = 0;
    check_rhythm(t0, t1, 1, 3, 3, "no acknowledgments");
    check_rhythm(t2, t3, 2, 3, 4, "acknowledgments waiting");
    check_rhythm(t4, t5, 1, 3, 3, "acknowledgments ended");
    log_clear();

    // back-to-back requests behind acknowledgments at random
    flood_prob = 40;
    for (int p = 0; p < ports; p++) ack_flood[p] = 1;
    bursts = '{16'h3ffe, 16'h0000, 16'h1555, 16'h2aaa, 16'h1fff};
    foreach (bursts[i]) begin
      wr(8, 8'h20, bursts[i]);
      wait_cycles(80);
      for (int p = 0; p < ports; p++) begin
        repeat (24) send_flags(p, df, (p + i) % 8, i == 1 ? 0 : bursts[i] + 1, i == 1 ? WANT_GRANT : WANT_PACE);
        send_flags(p, df, p % 8, bursts[i], WANT_GRANT);
      end
      wait_answers();
    end
    for (int p = 0; p < ports; p++) ack_flood[p] = 0;
    flood_prob = 100;
    wait_cycles(60);

    // requests queued behind a count clear
    bursts[0] = 16'h3ffe;
    bursts[1] = 16'h0000;
    for (int i = 0; i < 2; i++) begin
      wr(8, 8'h20, bursts[i]);
      wait_cycles(80);
      for (int p = 0; p < ports; p++)
        repeat (60) send_flags(p, df, p % 8, i == 1 ? 0 : 16'h3fff, i == 1 ? WANT_GRANT : WANT_PACE);
      wait_cycles(10);
      wr(8, 6, 1);
      wait_status_clear(0);
      for (int s = 0; s < 8; s++) m.clear_end(s);
      wait_answers();
    end

    // fraction bits of RATE, with bucket 1 refilling from zero
    rates = '{16'h0081, 16'h007f, 16'h00ff, 16'h0101, 16'h0055, 16'h00aa, 16'h0181, 16'h0003};
    for (int s = 0; s < 8; s++) wr(s, 8'h11, rates[s]);
    wait_cycles(20);
    for (int p = 0; p < ports; p++) send_flags(p, dg, 0, 1000, WANT_GRANT | DRAIN);
    wait_answers();
    wait_cycles(600);
    for (int p = 0; p < ports; p++) begin
      longint n;
      n = cyc + 5 - drain_edge[p];
      send_flags(p, dg, p % 8, n * rates[p / 4] / 256 + 1, RATE_PROBE);
      send_flags(p, dg, p % 8, (n + 1) * rates[p / 4] / 256, RATE_PROBE);
    end
    wait_answers();
    for (int p = 0; p < ports; p++)
      if (!rate_pace_hit[p] || !rate_grant_hit[p])
        fail($sformatf("port %0d bucket 1 probes missed the level (pace %b grant %b)", p, rate_pace_hit[p], rate_grant_hit[p]));

    // owners release, dj first while df, which differs in bit 4 only, still holds entry 0
    ack_delay(12, dj, 10);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    ack_delay(0, df, 10);
    wait_cycles(40);
    ack_delay(0, dg, 10);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    check_entry(0, 0, 0, 0);
    check_entry(1, 0, 0, 0);
    check_entry(2, 1, d2, 8'h02);
    check_entry(3, 0, 0, 0);

    // a released destination flagged again refills its bucket, so the release cleared every local entry
    begin
      int dn, k;
      dn = dg ^ 10'h3ff;
      send(0, dn, 1, 0, 0);
      wait_answers();
      ack_delay(0, dn, 30000);
      wait_cycles(FLAG_LATENCY + CAST_SETTLE);
      k = m.entry_of(dn);
      check_entry(0, 1, dn, 8'h01);
      wr(15, 4, 0);
      wait_cycles(60);
      foreach (rates[s]) rates[s] = 0;
      wr(8, 8'h10, 0);
      wr(8, 8'h11, 0);
      wr(8, 8'h20, 0);
      wr(8, 8'h21, 0);
      wr(8, 8'h20, 1000);
      wr(8, 8'h21, 1000);
      wait_cycles(10);
      ack_delay(0, dn, 30000);
      wait_cycles(40);
      ack_delay(0, dg, 30000);
      wait_cycles(FLAG_LATENCY + CAST_SETTLE);
      check_entry(0, 1, dn, 8'h01);
      check_entry(1, 1, dg, 8'h01);
      for (int p = 0; p < ports; p++) begin
        send_flags(p, dn, p % 8, 1000, WANT_GRANT);
        send_flags(p, dn, p % 8, 1, WANT_PACE);
        send_flags(p, dg, p % 8, 1000, WANT_GRANT);
        send_flags(p, dg, p % 8, 1, WANT_PACE);
      end
      wait_answers();
    end
    flood_dest = 0;
    check_counters();
  endtask

  // delay averages measured exactly

  // pushes at one phase of egr_clk see one crossing delay, which the probes learn
  function automatic bit egr_window(real t);
    real ph;
    ph = t - 0.31;
    ph = ph - $floor(ph / 1.333) * 1.333;
    return ph >= 0.45 && ph < 0.65;
  endfunction

  function automatic longint next_window(longint c);
    while (!egr_window($realtime + (c - cyc) * period_ns)) c++;
    return c;
  endfunction

  // the sample x of the acknowledgment is read from the answer stamps
  task automatic probe(int p, int d, int x_target, output int echoed, output int x);
    int waited, pushed;
    while (!egr_window($realtime)) @(posedge clk);
    pushed = stamp_now();
    echoed = (pushed + probe_lead[p] - x_target) & 16'hffff;
    probe_q[p].push_back(ack_word(d, echoed, 0));
    waited = 0;
    while (probe_x[p].size() == 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (probe_x[p].size() == 0) begin
      fail($sformatf("port %0d acknowledgment of destination %0d not seen in the answer stamps", p, d));
      x = -1;
      return;
    end
    x = probe_x[p].pop_front();
    probe_lead[p] = (echoed + x - pushed) & 16'hffff;
  endtask

  function automatic int probe_port(int s);
    return 4 * s + s % 4;
  endfunction

  // with SHIFT 0, AVG_ON is written so that the first lane probed sees echoed stamp 0xffff below it or 0 at it
  task automatic stamp_bits(int s);
    int di, flags_expected;
    reg [15:0] below_ones[4], at_zeros[4];
    reg [31:0] f;
    bit done;
    di = 0;
    for (int l = 0; l < 4; l++) begin
      below_ones[l] = 0;
      at_zeros[l] = 0;
    end
    rd(s, 8'h34, f);
    flags_expected = f;
    done = 0;
    for (int r = 0; r < 32 && !done; r++) begin
      bit below;
      int first, limit, x;
      longint t_push;
      below = r % 2 == 0;
      first = (r / 2) % 4;
      t_push = next_window(cyc + 500);
      limit = (t_push - m.stamp_offset + probe_lead[4 * s + first] + (below ? 2 : 0)) & 16'hffff;
      wr(s, 0, limit);
      if (cyc >= t_push) fail($sformatf("slice %0d AVG_ON written too late for its probe", s));
      while (cyc < t_push) @(posedge clk);
      for (int j = 0; j < 4; j++) begin
        int l, p, echoed, x_target;
        l = (first + j) % 4;
        p = 4 * s + l;
        x_target = (j == 0 && !below) ? limit : limit - 1;
        probe(p, 10'h140 + di, x_target, echoed, x);
        if (x == limit - 1) below_ones[l] |= echoed;
        if (x == limit) at_zeros[l] |= ~echoed;
        if (x >= limit) begin
          flags_expected++;
          di++;
        end
      end
      wait_cycles(30);
      rd(s, 8'h34, f);
      if (f != flags_expected)
        fail($sformatf("slice %0d round %0d with AVG_ON %0d: FLAGS_SENT %0d, expected %0d", s, r, limit, f, flags_expected));
      done = 1;
      for (int l = 0; l < 4; l++) if (below_ones[l] !== 16'hffff || at_zeros[l] !== 16'hffff) done = 0;
    end
    for (int l = 0; l < 4; l++)
      if (below_ones[l] !== 16'hffff || at_zeros[l] !== 16'hffff)
        fail($sformatf("port %0d echoed stamp bits not tried at AVG_ON: ones below %h, zeros at %h", 4 * s + l,
                       below_ones[l], at_zeros[l]));
  endtask

  // with SHIFT 2, four destinations in both banks are sampled 100 cycles apart up to AVG_ON - 1 and then AVG_ON
  task automatic average_steps(int s, int limit);
    int p, x, flags_expected;
    int dest[4], avg[4], targets[4];
    reg [31:0] f;
    p = probe_port(s);
    dest = '{10'h0cc, 10'h0cd, 10'h2cc, 10'h2ce};
    avg = '{0, 0, 0, 0};
    targets = '{1500, 2400, limit - 1, limit};
    rd(s, 8'h34, f);
    flags_expected = f;
    for (int step = 0; step < 4; step++) begin
      for (int j = 0; j < 4; j++) begin
        int q, x_target, a, echoed;
        q = targets[step] - avg[j] + (avg[j] >> 2);
        x_target = 4 * q + 1;
        probe(p, dest[j], x_target, echoed, x);
        a = avg[j] - (avg[j] >> 2) + (x >> 2);
        if (a != targets[step])
          fail($sformatf("slice %0d destination %0d sample %0d makes average %0d, aimed at %0d", s, dest[j], x, a,
                         targets[step]));
        if (a >= limit && avg[j] < limit) flags_expected++;
        avg[j] = a;
        wait_cycles(25);
      end
      wait_cycles(20);
      rd(s, 8'h34, f);
      if (f != flags_expected)
        fail($sformatf("slice %0d after averages %0d %0d %0d %0d with AVG_ON %0d: FLAGS_SENT %0d, expected %0d", s,
                       avg[0], avg[1], avg[2], avg[3], limit, f, flags_expected));
    end
  endtask

  int slices_done;

  task automatic run_delay();
    int dc[4];
    reg [31:0] f[8];
    setup(16'hffff, 0, 1, 0, 8'h00, 0, 0);
    wr(8, 5, 12'hfff);
    wait_run();
    wait_cycles(30);

    // one grant of each probed destination on the probe port of every slice
    for (int p = 0; p < ports; p++) for (int i = 0; i < 24; i++) send(p, 10'h140 + i, 1, 0, 64);
    for (int s = 0; s < 8; s++) begin
      send(probe_port(s), 10'h0cc, 1, 0, 64);
      send(probe_port(s), 10'h0cd, 1, 0, 64);
      send(probe_port(s), 10'h2cc, 1, 0, 64);
      send(probe_port(s), 10'h2ce, 1, 0, 64);
    end
    wait_answers();

    // requests on every cycle of the probe ports
    gen_lo = 1000;
    gen_hi = 1000;
    gen_len_lo = 64;
    gen_len_hi = 64;
    for (int p = 0; p < ports; p++) begin
      gen_prob[p] = 100;
      stream_watch[p] = 1;
    end
    wait_cycles(20);
    for (int p = 0; p < ports; p++) begin
      int x, echoed;
      probe(p, 10'h3f0, 100, echoed, x);
      probe(p, 10'h3f0, 100, echoed, x);
    end

    slices_done = 0;
    for (int s = 0; s < 8; s++)
      fork
        automatic int sl = s;
        begin
          stamp_bits(sl);
          slices_done++;
        end
      join_none
    while (slices_done < 8) @(posedge clk);
    for (int k = 0; k < NB; k++) wr(15, 4, k);
    wait_cycles(60);

    wr(8, 0, 3000);
    wr(8, 3, 2);
    slices_done = 0;
    for (int s = 0; s < 8; s++)
      fork
        automatic int sl = s;
        begin
          average_steps(sl, 3000);
          slices_done++;
        end
      join_none
    while (slices_done < 8) @(posedge clk);
    for (int k = 0; k < NB; k++) wr(15, 4, k);
    traffic_stop();
    wait_answers();
    for (int p = 0; p < ports; p++) stream_watch[p] = 0;
    wait_cycles(60);

    // slices 0 to 3 clear a count of 4, and slices 4 to 7 get writes that must not clear it
    wr(8, 3, 0);
    wr(8, 2, 5);
    for (int l = 0; l < 4; l++) dc[l] = 10'h3a0 + 16 * l;
    for (int p = 0; p < ports; p++) send(p, dc[p % 4], 4, 0, 64);
    wait_answers();
    wr(4, 7, 1);
    wr(4, 5, 12'hfff);
    wr(5, 4, 1);
    wr(5, 2, 5);
    wr(5, 6, 2);
    wr(6, 8'h0e, 1);
    wr(6, 8'h16, 1);
    wr(7, 8'h26, 1);
    wr(7, 8'h46, 1);
    wr(7, 8'h86, 1);
    wr(8, 7, 1);
    for (int s = 0; s < 4; s++) begin
      wr(s, 6, 1);
      wait_status_clear(s);
      m.clear_end(s);
    end
    for (int p = 0; p < ports; p++) send(p, dc[p % 4], 1, 0, 64);
    wait_answers();
    for (int s = 0; s < 8; s++) rd(s, 8'h34, f[s]);
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 8; s++) ack_delay(4 * s + l, dc[l], 20000);
      wait_cycles(20);
    end
    wait_cycles(FLAG_LATENCY);
    for (int s = 0; s < 8; s++) begin
      reg [31:0] v;
      rd(s, 8'h34, v);
      if (v - f[s] != (s < 4 ? 0 : 4))
        fail($sformatf("slice %0d sent %0d flags for counts of %0d, expected %0d", s, v - f[s], s < 4 ? 1 : 5,
                       s < 4 ? 0 : 4));
    end
    for (int l = 0; l < 4; l++) check_entry(l, 1, dc[l], 8'hf0);
    check_counters();
    alternation();
  endtask

  // an acknowledgment whose sample is about delay cycles, with a packet count
  function automatic void ack_delay_count(int p, int d, int delay, int n);
    aq[p].push_back(ack_word(d, (stamp_now() - delay) & 16'hffff, n));
  endfunction

  task automatic release_all();
    for (int k = 0; k < NB; k++) wr(15, 4, k);
    wait_cycles(60);
    for (int k = 0; k < NB; k++) check_entry(k, 0, 0, 0);
  endtask

  task automatic read_counts(output reg [31:0] acks[8], output reg [31:0] events[8]);
    for (int s = 0; s < 8; s++) begin
      rd(s, 8'h33, acks[s]);
      rd(s, 8'h30, events[s]);
    end
  endtask

  // counts of lane destinations shown by flags: none at COUNT_ON = n + 1, every lane of every slice at n
  task automatic flags_at_count(int dest[4], int n);
    reg [31:0] f0[8], f1[8];
    for (int round = 0; round < 2; round++) begin
      wr(8, 2, round == 0 ? n + 1 : n);
      for (int s = 0; s < 8; s++) rd(s, 8'h34, f0[s]);
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 8; s++) ack_delay(4 * s + l, dest[l], 30000);
        wait_cycles(60);
      end
      wait_cycles(FLAG_LATENCY + CAST_SETTLE);
      for (int s = 0; s < 8; s++) begin
        rd(s, 8'h34, f1[s]);
        if (f1[s] - f0[s] != (round == 0 ? 0 : 4))
          fail($sformatf("slice %0d sent %0d flags for lane counts of %0d at COUNT_ON %0d, expected %0d", s,
                         f1[s] - f0[s], n, round == 0 ? n + 1 : n, round == 0 ? 0 : 4));
      end
    end
    for (int l = 0; l < 4; l++) check_entry(l, 1, dest[l], 8'hff);
  endtask

  // after the power-up every lane applies exactly the acknowledgments that it is sent, and its counts show it
  task automatic power_up_exact();
    int dest[4];
    for (int l = 0; l < 4; l++) dest[l] = 10'h0c4 + l;
    setup(2000, 1000, 255, 0, 8'hff, 0, 1000);
    wr(8, 5, 12'hfff);
    for (int p = 0; p < ports; p++) send(p, dest[p % 4], 12, 0, 0);
    wait_answers();
    for (int p = 0; p < ports; p++) begin
      ack_held(p, dest[p % 4], 1);
      ack_held(p, dest[p % 4], 2);
      ack_held(p, dest[p % 4], 0);
    end
    wait_acks();
    check_counters();
    flags_at_count(dest, 9);
    release_all();
    for (int p = 0; p < ports; p++) held[p].delete();
    setup(16'h1000, 16'h0800, 32, 3, 8'hff, 16'h0400, 16'h2000);
    wr(8, 5, 32);
  endtask

  // after an egress reset and after a core reset the lanes apply exactly the acknowledgments sent since
  task automatic reset_exact();
    int dest[4];
    reg [31:0] a0[8], e0[8], a1[8], e1[8];
    for (int l = 0; l < 4; l++) dest[l] = 10'h0c0 + l;
    release_all();
    setup(2000, 1000, 255, 0, 8'hff, 0, 1000);
    wr(8, 5, 12'hfff);

    for (int cut = 0; cut < 2; cut++) begin
      int grants_each, left_before, left_after;
      grants_each = cut == 0 ? 40 : 12;
      for (int p = 0; p < ports; p++) send(p, dest[p % 4], grants_each, 0, 0);
      wait_answers();

      // every FIFO word holds an acknowledgment of count 1 just before the reset
      for (int p = 0; p < ports; p++) ack_held(p, dest[p % 4], 1);
      wait_acks();
      for (int i = 0; i < 8; i++) for (int p = 0; p < ports; p++) ack_held(p, dest[p % 4], 1);
      wait_acks();
      left_before = grants_each - 9;
      read_counts(a0, e0);

      if (cut == 0) begin
        egress_reset(6);
        while (egr_phase != 0) @(posedge clk);
        egr_reset_active = 0;
      end else begin
        core_reset_assert();
        wait_cycles(20);
        core_reset_release();
        cfg_q.push_back(32'hffffffff);
        cfg_q.push_back(32'hffffffff);
        cfg_q.push_back(32'hffffffff);
        wait_run();
        setup(2000, 1000, 255, 0, 8'hff, 0, 1000);
        wr(8, 5, 12'hfff);
        for (int s = 0; s < 8; s++) begin
          a0[s] = 0;
          e0[s] = 0;
        end
        // counts and stamps are gone, so fresh grants follow
        left_before = 5;
        for (int p = 0; p < ports; p++) send(p, dest[p % 4], left_before, 0, 0);
        wait_answers();
        for (int s = 0; s < 8; s++) e0[s] = 4 * left_before;
      end
      wait_cycles(200);

      // three acknowledgments of known counts on every port
      for (int p = 0; p < ports; p++) begin
        ack_held(p, dest[p % 4], 1);
        ack_held(p, dest[p % 4], 2);
        ack_held(p, dest[p % 4], 0);
      end
      wait_acks();
      left_after = left_before - 3;
      read_counts(a1, e1);
      for (int s = 0; s < 8; s++) begin
        if (a1[s] - a0[s] != 12)
          fail($sformatf("slice %0d applied %0d acknowledgments after the %s reset, 12 were sent", s, a1[s] - a0[s],
                         cut == 0 ? "egress" : "core"));
        if (e1[s] - e0[s] != 12)
          fail($sformatf("slice %0d applied %0d events after the %s reset, 12 acknowledgments were sent", s,
                         e1[s] - e0[s], cut == 0 ? "egress" : "core"));
      end
      flags_at_count(dest, left_after);
      release_all();
      wr(8, 2, 255);
      for (int p = 0; p < ports; p++) held[p].delete();
      drain();
    end
    check_counters();
  endtask

  // renewal stays due until a sample of the owned destination uses it, and foreign samples touch no entry
  task automatic renewal_sparse();
    int own[8], other[8];
    reg [31:0] f0[8], f1[8];
    longint t0[8], t1[8];
    release_all();
    setup(2000, 1000, 3, 0, 8'hff, 0, 1000);
    wr(8, 5, 1);
    wr(15, 1, 3);
    for (int s = 0; s < 8; s++) begin
      own[s] = 10'h1c0 + s;
      other[s] = 10'h1d0 + s;
      send(4 * s + s % 4, own[s], 3, 0, 0);
    end
    wait_answers();
    for (int s = 0; s < 8; s++) begin
      ack_delay(4 * s + s % 4, own[s], 30000);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int s = 0; s < 8; s++) check_entry(s, 1, own[s], 1 << s);

    // counts fall below COUNT_ON, then samples of an unflagged destination send nothing
    for (int s = 0; s < 8; s++) ack_delay_count(4 * s + s % 4, own[s], 1500, 3);
    wait_cycles(40);
    for (int s = 0; s < 8; s++) rd(s, 8'h34, f0[s]);
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 8; s++) ack_delay(4 * s + i % 4, other[s], i < 4 ? 100 : 30000);
      wait_cycles(20);
    end
    wait_cycles(FLAG_LATENCY);
    for (int s = 0; s < 8; s++) begin
      rd(s, 8'h34, f1[s]);
      if (f1[s] != f0[s])
        fail($sformatf("slice %0d sent %0d requests for samples of unflagged destination %0d", s, f1[s] - f0[s],
                       other[s]));
    end

    // sparse samples between AVG_OFF and AVG_ON renew once a period over three leases
    sampling = 1;
    for (int s = 0; s < 8; s++)
      fork
        automatic int sl = s;
        begin
          int i;
          i = 0;
          while (sampling) begin
            ack_delay(4 * sl + i % 4, own[sl], 1500);
            i++;
            wait_cycles(urange(37, 100));
          end
        end
      join_none
    wait_cycles(300);
    for (int s = 0; s < 8; s++) rd_timed(s, 8'h34, f0[s], t0[s]);
    for (int lease_count = 0; lease_count < 3; lease_count++) begin
      wait_cycles(3 * 1024);
      for (int s = 0; s < 8; s++) check_entry(s, 1, own[s], 1 << s);
    end
    for (int s = 0; s < 8; s++) rd_timed(s, 8'h34, f1[s], t1[s]);
    sampling = 0;
    wait_cycles(120);
    for (int s = 0; s < 8; s++) begin
      longint periods;
      periods = (t1[s] - t0[s]) / 1024;
      if (f1[s] - f0[s] + 1 < periods || f1[s] - f0[s] > periods + 1)
        fail($sformatf("slice %0d renewed %0d times in %0d cycles of RENEW 1", s, f1[s] - f0[s], t1[s] - t0[s]));
    end

    // owners release
    for (int s = 0; s < 8; s++) begin
      ack_delay(4 * s + (s + 1) % 4, own[s], 10);
      wait_cycles(20);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int k = 0; k < NB; k++) check_entry(k, 0, 0, 0);
  endtask

  // a steady owner renews every entry it owns once a RENEW period, whether its samples and counts are above the
  // on-limits or not
  task automatic renewal_steady();
    reg [31:0] id, c0, c1;
    int entries, own[16], port[16], delay[16], owned[8];
    bit low_count[16];
    reg [31:0] f0[8], f1[8];
    longint t0[8], t1[8];
    rd(15, 0, id);
    entries = id[7:0];
    release_all();
    setup(2000, 1000, 20, 0, 8'hff, 0, 0);
    wr(15, 1, 4);
    for (int s = 0; s < 8; s++) begin
      wr(s, 5, 1 + s / 4);
      owned[s] = 0;
    end

    // slice k mod 8 owns entry k, on another lane for its second entry
    for (int k = 0; k < entries; k++) begin
      own[k] = 10'h0d0 + k;
      port[k] = 4 * (k % 8) + (k < 8 ? k % 4 : (k + 2) % 4);
      owned[k % 8]++;
      // samples between AVG_OFF and AVG_ON or above AVG_ON, counts below COUNT_ON or not, with both cases of each
      // on the slices that own two entries
      delay[k] = (k + k / 8) % 2 == 0 ? 1500 : 30000;
      low_count[k] = (k % 4 < 2) != (k >= 8);
      send(port[k], own[k], 24, 0, 0);
    end
    wait_answers();
    for (int k = 0; k < entries; k++) begin
      ack_delay(port[k], own[k], 30000);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int k = 0; k < entries; k++) check_entry(k, 1, own[k], 1 << (k % 8));
    for (int k = 0; k < entries; k++) if (low_count[k]) ack_delay_count(port[k], own[k], 1500, 20);
    wait_cycles(40);

    // A slice takes its entries in turn, at least 14 cycles apart, because the model can predict a sample only when
    // no other lane of the slice applies an acknowledgment near it.
    sampling = 1;
    for (int s = 0; s < 8; s++)
      if (owned[s] > 0)
        fork
          automatic int sl = s;
          begin
            int i;
            i = 0;
            while (sampling) begin
              int k;
              k = sl + 8 * (i % owned[sl]);
              ack_delay(port[k], own[k], delay[k]);
              samples[k]++;
              i++;
              wait_cycles(urange(14, 26));
            end
          end
        join_none
    wait_cycles(2500);
    rd(15, 7, c0);
    for (int s = 0; s < 8; s++) rd_timed(s, 8'h34, f0[s], t0[s]);
    for (int k = 0; k < entries; k++) samples[k] = 0;
    wait_cycles(6 * 1024);
    for (int s = 0; s < 8; s++) rd_timed(s, 8'h34, f1[s], t1[s]);
    rd(15, 7, c1);
    sampling = 0;
    wait_cycles(120);

    // each entry falls due at a phase of its own and is sent after the next sample finds the slot free, so it
    // adds one renewal more or less than the whole periods of the window
    for (int s = 0; s < 8; s++) begin
      longint periods, sent;
      string seen;
      periods = (t1[s] - t0[s]) / (1024 * (1 + s / 4));
      sent = f1[s] - f0[s];
      seen = "";
      for (int k = s; k < entries; k += 8) seen = {seen, $sformatf(" %0d of entry %0d", samples[k], k)};
      if (sent + owned[s] < owned[s] * periods || sent > owned[s] * (periods + 1))
        fail($sformatf("slice %0d sent %0d requests in %0d cycles of RENEW %0d with samples%s, expected %0d renewals for each of %0d entries",
                       s, sent, t1[s] - t0[s], 1 + s / 4, seen, periods, owned[s]));
    end
    for (int k = 0; k < entries; k++) check_entry(k, 1, own[k], 1 << (k % 8));
    if (c1 != c0) fail($sformatf("renewals of owned entries sent %0d broadcasts", c1 - c0));

    // owners release
    for (int k = 0; k < entries; k++) begin
      ack_delay(port[k], own[k], 10);
      wait_cycles(20);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int k = 0; k < NB; k++) check_entry(k, 0, 0, 0);
    check_counters();
  endtask

  // a new class refills every bucket of every port, and the grant that meets the refill takes from the burst
  task automatic bucket_refills();
    reg [31:0] id;
    int buckets, burst_value, len;
    rd(15, 0, id);
    buckets = id[7:0];
    if (buckets != NB) fail($sformatf("ID reads %h, with %0d buckets expected", id, NB));
    burst_value = 16'h3fff;
    len = 16'h2000;
    // RATE and BURST were 0, so every bucket starts empty
    release_all();
    setup(2000, 1000, 1, 0, 8'hff, 0, burst_value);
    wr(8, 5, 12'hfff);
    for (int k = 0; k < buckets; k++) begin
      int d, p;
      d = 10'h1e0 + k;
      p = 4 * (k % 8) + k % 4;
      gen_tc_lo = 0;
      gen_tc_hi = 7;
      stream(d, len);
      wait_cycles(20);
      ack_delay(p, d, 30000);
      wait_cycles(FLAG_LATENCY + CAST_SETTLE + 40);
      traffic_stop();
      wait_answers();
      check_entry(k, 1, d, 1 << (p / 4));
      for (int q = 0; q < ports; q++) begin
        send_flags(q, d, (q + k) % 8, burst_value - len + 1, WANT_PACE);
        send_flags(q, d, (q + k) % 8, burst_value - len, WANT_GRANT);
        send_flags(q, d, (q + k) % 8, 1, WANT_PACE);
      end
      wait_answers();
    end
    release_all();
    check_counters();
  endtask

  // a destination that takes a freed entry refills that entry's bucket on every port, whichever entry it is
  task automatic bucket_reassign();
    reg [31:0] id;
    int buckets;
    int first[16], second[16], bursts[16];
    rd(15, 0, id);
    buckets = id[7:0];
    release_all();
    // RATE and BURST of 0 empty every bucket, so only a broadcast can fill one
    setup(2000, 1000, 1, 0, 8'hff, 0, 0);
    wr(8, 5, 12'hfff);
    for (int k = 0; k < buckets; k++) begin
      first[k] = 10'h2c0 + k;
      second[k] = 10'h2e0 + k;
      bursts[k] = 500 + 61 * k;
      wr(8, 8'h20 + k, bursts[k]);
      send(4 * (k % 8) + k % 4, first[k], 1, 0, 0);
      send(4 * ((k + 3) % 8) + (k + 1) % 4, second[k], 1, 0, 0);
    end
    wait_answers();

    // entries taken in order, then every bucket emptied by one grant of its burst
    for (int k = 0; k < buckets; k++) begin
      ack_delay(4 * (k % 8) + k % 4, first[k], 30000);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int k = 0; k < buckets; k++) check_entry(k, 1, first[k], 1 << (k % 8));
    for (int q = 0; q < ports; q++)
      for (int k = 0; k < buckets; k++) begin
        send_flags(q, first[k], (q + k) % 8, bursts[k], WANT_GRANT);
        send_flags(q, first[k], (q + k) % 8, 1, WANT_PACE);
      end
    wait_answers();

    // entry k freed by software or by its owner, then taken by a new destination while the others stay
    for (int k = 0; k < buckets; k++) begin
      if (k % 2 == 0) begin
        wr(15, 4, k);
        wait_cycles(60);
      end else begin
        ack_delay(4 * (k % 8) + (k + 2) % 4, first[k], 10);
        wait_cycles(FLAG_LATENCY + CAST_SETTLE);
      end
      check_entry(k, 0, 0, 0);
      ack_delay(4 * ((k + 3) % 8) + (k + 1) % 4, second[k], 30000);
      wait_cycles(FLAG_LATENCY + CAST_SETTLE);
      check_entry(k, 1, second[k], 1 << ((k + 3) % 8));
      for (int q = 0; q < ports; q++) begin
        send_flags(q, second[k], (q + k) % 8, bursts[k] - 100, WANT_GRANT);
        send_flags(q, second[k], (q + k) % 8, 101, WANT_PACE);
        send_flags(q, second[k], (q + k) % 8, 100, WANT_GRANT);
        send_flags(q, second[k], (q + k) % 8, 1, WANT_PACE);
      end
      wait_answers();
    end
    release_all();
    check_counters();
  endtask

  // a broadcast for a destination already held keeps its entry when other entries differ from it in one bit
  task automatic neighbour_casts();
    int d, bits;
    int dest[11], owner[11], joiner[11];
    bits = NB - 1 < 10 ? NB - 1 : 10;
    d = 10'h2a5;
    dest[0] = d;
    owner[0] = 0;
    joiner[0] = 3;
    for (int b = 0; b < bits; b++) begin
      dest[b + 1] = d ^ (1 << b);
      owner[b + 1] = (b + 1) % 8;
      joiner[b + 1] = (b + 5) % 8;
    end
    release_all();
    setup(2000, 1000, 1, 0, 8'hff, 0, 1000);
    wr(8, 5, 12'hfff);
    for (int p = 0; p < ports; p++) for (int i = 0; i <= bits; i++) send(p, dest[i], 1, 0, 0);
    wait_answers();
    for (int i = 0; i <= bits; i++) begin
      ack_delay(4 * owner[i] + i % 4, dest[i], 30000);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int i = 0; i <= bits; i++) check_entry(i, 1, dest[i], 1 << owner[i]);
    for (int p = 0; p < ports; p++) for (int i = 0; i <= bits; i++) send_flags(p, dest[i], p % 8, 300, WANT_GRANT);
    wait_answers();

    // a second slice joins d: no refill
    ack_delay(4 * joiner[0] + 1, d, 30000);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    check_entry(0, 1, d, (1 << owner[0]) | (1 << joiner[0]));
    for (int p = 0; p < ports; p++) begin
      send_flags(p, d, p % 8, 701, WANT_PACE);
      send_flags(p, d, p % 8, 700, WANT_GRANT);
      send_flags(p, d, p % 8, 1, WANT_PACE);
    end
    wait_answers();

    // both release d, the owner first, which shows that it kept its own bit
    ack_delay(4 * owner[0] + 2, d, 10);
    wait_cycles(FLAG_LATENCY);
    check_entry(0, 1, d, 1 << joiner[0]);
    ack_delay(4 * joiner[0] + 3, d, 10);
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    check_entry(0, 0, 0, 0);
    for (int p = 0; p < ports; p++) send_flags(p, d, p % 8, 5000, WANT_GRANT);
    wait_answers();

    // the neighbours kept their entries: joins refill nothing and owners still release
    for (int i = 1; i <= bits; i++) begin
      ack_delay(4 * joiner[i] + (i + 1) % 4, dest[i], 30000);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int i = 1; i <= bits; i++) check_entry(i, 1, dest[i], (1 << owner[i]) | (1 << joiner[i]));
    for (int p = 0; p < ports; p++)
      for (int i = 1; i <= bits; i++) begin
        send_flags(p, dest[i], p % 8, 701, WANT_PACE);
        send_flags(p, dest[i], p % 8, 700, WANT_GRANT);
        send_flags(p, dest[i], p % 8, 1, WANT_PACE);
      end
    wait_answers();
    for (int i = 1; i <= bits; i++) begin
      ack_delay(4 * owner[i] + (i + 2) % 4, dest[i], 10);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY);
    for (int i = 1; i <= bits; i++) check_entry(i, 1, dest[i], 1 << joiner[i]);
    for (int i = 1; i <= bits; i++) begin
      ack_delay(4 * joiner[i] + (i + 3) % 4, dest[i], 10);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int k = 0; k < NB; k++) check_entry(k, 0, 0, 0);
    check_counters();
  endtask

  // slice 0 flags the destinations one by one into entries 0 upwards
  task automatic flag_in_order(int dest[16]);
    for (int k = 0; k < NB; k++) begin
      ack_delay(k % 4, dest[k], 30000);
      wait_cycles(40);
    end
    wait_cycles(FLAG_LATENCY + CAST_SETTLE);
    for (int k = 0; k < NB; k++) check_entry(k, 1, dest[k], 8'h01);
  endtask

  // every bucket of every port full, then emptied by one grant of the burst
  task automatic buckets_full(int dest[16]);
    for (int p = 0; p < ports; p++)
      for (int k = 0; k < NB; k++) begin
        send_flags(p, dest[k], (p + k) % 8, 1000, WANT_GRANT);
        send_flags(p, dest[k], (p + k) % 8, 1, WANT_PACE);
      end
    wait_answers();
  endtask

  // A freed destination clears the local entry that holds it and leaves the one that holds its neighbour in bit 4.
  // Every entry of the table takes a destination with bit 4 set in one half and one with bit 4 clear in the other.
  task automatic bit4_neighbours();
    int dest[16], first;
    first = (NB + 1) / 2;
    release_all();
    setup(2000, 1000, 1, 0, 8'hff, 0, 1000);
    wr(8, 5, 12'hfff);
    wr(15, 1, 12'hfff);
    for (int half = 0; half < 2; half++) begin
      for (int k = 0; k < NB; k++) begin
        int i;
        i = k < first ? k : k - first;
        dest[k] = 10'h20a + 32 * i + ((k < first) == (half == 0) ? 16 : 0);
      end
      for (int p = 0; p < ports; p++) for (int k = 0; k < NB; k++) send(p, dest[k], 1, 0, 0);
      wait_answers();
      flag_in_order(dest);
      buckets_full(dest);

      // software frees the low ones, then slice 0 still owns the high ones and releases them
      for (int k = 0; k < NB; k++) if (!dest[k][4]) wr(15, 4, k);
      wait_cycles(60);
      for (int k = 0; k < NB; k++)
        if (dest[k][4]) begin
          ack_delay(k % 4, dest[k], 10);
          wait_cycles(40);
        end
      wait_cycles(FLAG_LATENCY + CAST_SETTLE);
      for (int k = 0; k < NB; k++) check_entry(k, 0, 0, 0);
      for (int p = 0; p < ports; p++) for (int k = 0; k < NB; k++) send_flags(p, dest[k], p % 8, 5000, WANT_GRANT);
      wait_answers();

      // flagged again into the same entries, every bucket refills because slice 0 no longer holds them
      flag_in_order(dest);
      buckets_full(dest);
      release_all();
    end
    check_counters();
  endtask

  // An acknowledgment is applied about seven cycles after its transfer (write register, two synchronizer flops,
  // selection and the count stage), so twelve cycles leave margin.
  localparam int ACK_APPLIED_BY = 12;
  int ready_checked[32];

  // a lane whose last event was an acknowledgment serves a request that meets the next one first
  task automatic alternation();
    int dz, gaps[6];
    dz = 10'h390;
    gaps = '{1, 2, 3, 6, 12, 30};
    wr(8, 0, 16'hffff);
    wr(8, 2, 255);
    for (int p = 0; p < ports; p++) ready_checked[p] = 0;
    foreach (gaps[g]) begin
      int met[32];
      for (int p = 0; p < ports; p++) met[p] = 0;

      // the request is pushed 1.5 to 5.5 clk cycles after the acknowledgment in quarter cycles, then 8, 16 and 24
      // cycles after it, when the acknowledgment has been applied alone
      for (int trial = 0; trial < 20; trial++)
        for (int last_ack = 1; last_ack >= 0; last_ack--) begin
          int quarter, lat[32];
          bit settled[32];
          quarter = trial < 17 ? trial + 6 : 32 * (trial - 16);
          lane_trial(last_ack, gaps[g], quarter, dz, lat, settled);
          for (int p = 0; p < ports; p++) begin
            if ((last_ack || settled[p]) && lat[p] != 3)
              fail($sformatf("port %0d: %s, %0d egr_clk cycles, then request and acknowledgment %0d quarter cycles apart: request answered %0d cycles after acceptance, expected 3",
                             p, last_ack ? "acknowledgment" : "request", gaps[g], quarter, lat[p]));
            if (!last_ack && lat[p] != 3 && lat[p] != 4)
              fail($sformatf("port %0d: request, %0d egr_clk cycles, then request and acknowledgment %0d quarter cycles apart: request answered %0d cycles after acceptance",
                             p, gaps[g], quarter, lat[p]));
            if (!last_ack && lat[p] == 4) met[p]++;
          end
        end

      // the same timing after a request shows that the sweep made them meet
      for (int p = 0; p < ports; p++)
        if (met[p] == 0)
          fail($sformatf("port %0d: no request met the acknowledgment %0d egr_clk cycles after the last event", p,
                         gaps[g]));
    end
    for (int p = 0; p < ports; p++)
      if (ready_checked[p] == 0) fail($sformatf("port %0d: req_ready never checked after an applied acknowledgment", p));
  endtask

  // an earlier acknowledgment comes first, so that a request meeting the first event also follows one
  task automatic lane_trial(bit last_ack, int gap, int quarter, int dz, output int lat[32], output bit settled[32]);
    for (int p = 0; p < ports; p++) ack_delay(p, dz, 100);
    wait_cycles(20 + urange(0, 15));
    log_clear();
    log_on = 1;

    // the last event alone, then the acknowledgment gap egr_clk cycles later and the request after it
    @(posedge egr_clk);
    #0.1;
    for (int p = 0; p < ports; p++)
      if (last_ack) ack_delay(p, dz, 100);
      else send(p, dz, 1, 0, 64);
    repeat (gap) @(posedge egr_clk);
    #0.1;
    for (int p = 0; p < ports; p++) ack_delay(p, dz, 100);
    #(quarter * period_ns / 4.0);
    @(posedge clk);
    #0.2;
    for (int p = 0; p < ports; p++) send(p, dz, 1, 0, 64);
    wait_cycles(24);
    log_on = 0;

    for (int p = 0; p < ports; p++) begin
      int n;
      longint from, to;
      n = ans_edge[p].size();
      lat[p] = n == 2 - last_ack ? ans_edge[p][n - 1] - ans_at[p][n - 1] : -1;
      if (ack_log[p].size() != 2 - !last_ack || acc_log[p].size() != 2 - last_ack) begin
        fail($sformatf("port %0d: %0d acknowledgments and %0d requests taken in a trial", p, ack_log[p].size(),
                       acc_log[p].size()));
        settled[p] = 0;
        continue;
      end
      settled[p] = acc_log[p][$] >= ack_log[p][$] + ACK_APPLIED_BY;

      // req_ready stays high from the first acknowledgment applied until the next request is taken
      from = ack_log[p][0] + ACK_APPLIED_BY;
      to = -1;
      foreach (acc_log[p][i]) if (to < 0 && acc_log[p][i] >= from) to = acc_log[p][i];
      if (to < 0) continue;
      ready_checked[p] += to - from + 1;
      foreach (ready_low[p][i])
        if (ready_low[p][i] >= from && ready_low[p][i] <= to) begin
          fail($sformatf("port %0d: req_ready low in cycle %0d, %0d cycles after the first acknowledgment of the trial was taken and before the request taken in cycle %0d (%s, %0d egr_clk cycles, then request and acknowledgment %0d quarter cycles apart)",
                         p, ready_low[p][i], ready_low[p][i] - ack_log[p][0], to,
                         last_ack ? "acknowledgment" : "request", gap, quarter));
          break;
        end
    end
    log_clear();
  endtask

  // watchdog
  initial begin
    #60000;
    finish_fail("watchdog: the run did not end");
  end

  initial begin
    ports = PORTS;
    for (int p = 0; p < ports; p++) begin
      gen_prob[p] = 0;
      auto_ack[p] = 0;
      dummy_ack[p] = 0;
      have_last[p] = 0;
      accepted[p] = 0;
      first_accept[p] = -1;
      cur_ack_auto[p] = 0;
      ready_fall_at[p] = -1;
      stream_watch[p] = 0;
      have_stamp[p] = 0;
      cur_probe[p] = 0;
      probe_lead[p] = 12;
      ack_flood[p] = 0;
      drain_edge[p] = 0;
      rate_pace_hit[p] = 0;
      rate_grant_hit[p] = 0;
    end
    if (!$value$plusargs("trace_port=%d", trace_port)) trace_port = -1;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    if (!$value$plusargs("tc_hi=%d", gen_tc_hi)) gen_tc_hi = 7;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    void'($urandom(seed));
    wait_cycles(2);
    pins_enlisted();
    bring_up();
    // a process for each test keeps the generated coroutines small
    case (test)
      "workload": fork run_workload(); join
      "b2b": fork run_back_to_back(); join
      "classchg": fork run_class_change(); join
      "incast2": fork run_two_slice_incast(); join
      "saturate": fork run_saturation(); join
      "expire": fork run_expiry(); join
      "corerst": fork run_core_reset(); join
      "egrrst": fork run_egress_reset(); join
      "config": fork run_config(); join
      "renew": fork run_renewal(); join
      "pacing": fork run_pacing(); join
      "delay": fork run_delay(); join
      default: finish_fail({"unknown test ", test});
    endcase
    check_tables();
    wait_cycles(20);
    $display("FIGURE cycles %0d", cyc);
    if (m.uncertain > 0) $display("NOTE %0d destinations went unchecked", m.uncertain);
    if (errors > 0) finish_fail($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
