// Drivers, monitors, APB master and helpers that the tests of mre are built from
package mre_env_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import mre_tb_pkg::*;
  import mre_outcome_pkg::*;
  import mre_model_pkg::*;
  import mre_scoreboard_pkg::*;

  typedef struct {
    bit [95:0] data;
    int        gap;
    bit        withdraw;
  } send_t;

  class mre_env;
    virtual mre_tb_if vif;
    real           period_ns;
    mre_model      model;
    mre_scoreboard sb;

    // Reset bookkeeping of the core-side monitor
    bit            judging;
    bit            core_in_reset;
    int            ready_wait;
    int            ready_limit;
    bit            accepted_now;

    bit [10:0]     salt;
    bit [19:0]     next_handle;

    // Credit partners: copies received and not yet returned, and how eagerly each port returns them
    int            owed[64];
    int            credit_percent[64];

    // Request driver
    send_t         send_q[$];
    bit            presenting;
    bit            withdraw_request;
    int            stall_cycles;

    bit            apb_lock;

    // Background processes of a test
    bit            bg_stop;
    int            bg_running;
    int            rnd_ingress[6];
    bit [31:0]     rnd_node[int];

    // Figures
    bit            stats_on;
    longint        st_acc_count, st_acc_first, st_acc_last;
    real           st_acc_first_ns, st_acc_last_ns;
    longint        st_bm_count, st_bm_first, st_bm_last;
    longint        st_link_count[4], st_link_first[4], st_link_last[4];
    longint        st_accept_edge[int];
    longint        st_first_copy[int];
    longint        st_list_first[int];
    longint        st_list_last[int];
    int            st_list_at[longint];

    function new(virtual mre_tb_if vif, real period_ns);
      this.vif = vif;
      this.period_ns = period_ns;
      model = new();
      sb = new(model);
      judging = 1'b0;
      core_in_reset = 1'b0;
      ready_wait = 0;
      ready_limit = 5;
      accepted_now = 1'b0;
      salt = '0;
      next_handle = 20'h1;
      presenting = 1'b0;
      withdraw_request = 1'b0;
      stall_cycles = 0;
      apb_lock = 1'b0;
      bg_stop = 1'b0;
      bg_running = 0;
      stats_on = 1'b0;
      for (int p = 0; p < 64; p++) begin
        owed[p] = 0;
        credit_percent[p] = 100;
      end
      stats_reset();
    endfunction

    task start();
      fork
        core_monitor();
        apb_monitor();
        request_driver();
        credit_partner();
        apb_idle();
      join_none
    endtask

    function logic [3:0] eg_valid();
      return {vif.eg3_valid, vif.eg2_valid, vif.eg1_valid, vif.eg0_valid};
    endfunction

    function logic [39:0] eg_word(int q);
      case (q)
        0: return vif.eg0_data;
        1: return vif.eg1_data;
        2: return vif.eg2_data;
        default: return vif.eg3_data;
      endcase
    endfunction

    function logic [15:0] eg_credit(int q);
      case (q)
        0: return vif.eg0_credit;
        1: return vif.eg1_credit;
        2: return vif.eg2_credit;
        default: return vif.eg3_credit;
      endcase
    endfunction

    // Core-side monitor, sampling 1 ps ahead of each clk edge
    task core_monitor();
      longint k;
      logic [39:0] word;
      logic [3:0] valid;
      forever begin
        @(posedge vif.clk_pre);
        k = vif.clk_edges + 1;
        valid = eg_valid();
        accepted_now = 1'b0;
        if (!judging) continue;
        if (vif.rst_n !== 1'b1) begin
          if (!core_in_reset) begin
            core_in_reset = 1'b1;
            sb.core_reset(k);
            for (int p = 0; p < 64; p++) owed[p] = 0;
          end
          if (vif.req_ready !== 1'b0 || valid !== 4'b0000 || vif.rel_valid !== 1'b0)
            bench_fail($sformatf("at an edge with rst_n low: req_ready %b, egress valid %b, rel_valid %b",
                                 vif.req_ready, valid, vif.rel_valid));
          ready_wait = 0;
          continue;
        end
        if (core_in_reset) begin
          core_in_reset = 1'b0;
          ready_wait = 1;
          ready_limit = apb_lock ? 8 : 5;
        end
        if ($isunknown({vif.req_ready, valid, vif.rel_valid}))
          bench_fail($sformatf("unknown output after reset: req_ready %b, egress valid %b, rel_valid %b",
                               vif.req_ready, valid, vif.rel_valid));
        if (ready_wait > 0) begin
          if (valid != 4'b0000 || vif.rel_valid)
            bench_fail("egress or release valid after a core reset, before any request");
          if (vif.req_ready) ready_wait = 0;
          else if (ready_wait >= ready_limit)
            bench_fail($sformatf("req_ready did not rise within %0d clk edges after rst_n rose", ready_limit - 1));
          else ready_wait++;
        end
        for (int q = 0; q < 4; q++)
          if (valid[q]) begin
            word = eg_word(q);
            if ($isunknown(word)) bench_fail($sformatf("link %0d: unknown bits in egress word %h", q, word));
            sb.link_copy(q, word, k);
            owed[q * 16 + int'(word[35:32])]++;
            if (stats_on) stats_copy(q, word, k);
          end
        for (int q = 0; q < 4; q++) begin
          logic [15:0] bits;
          bits = eg_credit(q);
          for (int i = 0; i < 16; i++)
            if (bits[i]) sb.credit_return(q * 16 + i);
        end
        if (vif.pol_valid === 1'b1) model.storm_update(int'(vif.pol_data[65:64]), vif.pol_data[63:0], k);
        if (vif.req_valid === 1'b1 && vif.req_ready === 1'b1) begin
          sb.accept(vif.req_data, k);
          accepted_now = 1'b1;
          if (stats_on) stats_accept(vif.req_data, k);
        end
        if (vif.rel_valid) begin
          if ($isunknown({vif.rel_handle, vif.rel_count}))
            bench_fail($sformatf("unknown bits in release %h %h", vif.rel_handle, vif.rel_count));
          sb.release_seen(vif.rel_handle, int'(vif.rel_count), k);
        end
        sb.advance(k);
      end
    endtask

    // APB-side monitor. PSLVERR is left alone outside the completing cycle, because the
    // slave holds its last value there and APB3 only samples it together with PREADY.
    task apb_monitor();
      forever begin
        @(posedge vif.apb_pre);
        if (!judging) continue;
        if (vif.apb_rst_n !== 1'b1 && vif.apb_pready !== 1'b0)
          bench_fail($sformatf("apb_pready is %b while apb_rst_n is low", vif.apb_pready));
        if (vif.apb_pready !== 1'b0 && !(vif.apb_psel === 1'b1 && vif.apb_penable === 1'b1))
          bench_fail($sformatf("apb_pready is %b outside an access phase (psel %b, penable %b, rst_n %b)",
                               vif.apb_pready, vif.apb_psel, vif.apb_penable, vif.rst_n));
      end
    endtask

    task request_driver();
      forever begin
        @(negedge vif.clk);
        if (presenting && (accepted_now || send_q[0].withdraw || withdraw_request)) begin
          presenting = 1'b0;
          void'(send_q.pop_front());
        end
        withdraw_request = 1'b0;
        if (!presenting && send_q.size() > 0) begin
          if (send_q[0].gap > 0) send_q[0].gap--;
          else presenting = 1'b1;
        end
        if (presenting) begin
          vif.req_valid = 1'b1;
          vif.req_data = send_q[0].data;
          stall_cycles++;
          if (stall_cycles > 20000) bench_fail("a request waited 20000 cycles for req_ready");
        end else begin
          vif.req_valid = 1'b0;
          vif.req_data = {rng32(), rng64()};
          stall_cycles = 0;
        end
        if (accepted_now) stall_cycles = 0;
      end
    endtask

    task credit_partner();
      logic [15:0] bits[4];
      forever begin
        @(negedge vif.clk);
        for (int q = 0; q < 4; q++) bits[q] = '0;
        if (vif.rst_n === 1'b1)
          for (int p = 0; p < 64; p++)
            if (owed[p] > 0 && (credit_percent[p] >= 100 ||
                                (credit_percent[p] > 0 && rng_percent(credit_percent[p])))) begin
              bits[p / 16][p % 16] = 1'b1;
              owed[p]--;
            end
        vif.eg0_credit = bits[0];
        vif.eg1_credit = bits[1];
        vif.eg2_credit = bits[2];
        vif.eg3_credit = bits[3];
      end
    endtask

    // The APB master returns to idle when no access follows
    task apb_idle();
      forever begin
        @(negedge vif.apb_clk);
        if (!apb_lock) begin
          vif.apb_psel = 1'b0;
          vif.apb_penable = 1'b0;
        end
      end
    endtask

    // Figure collection
    function void stats_reset();
      st_acc_count = 0;
      st_acc_first = -1;
      st_acc_last = -1;
      st_bm_count = 0;
      st_bm_first = -1;
      st_bm_last = -1;
      for (int q = 0; q < 4; q++) begin
        st_link_count[q] = 0;
        st_link_first[q] = -1;
        st_link_last[q] = -1;
      end
      st_accept_edge.delete();
      st_first_copy.delete();
      st_list_first.delete();
      st_list_last.delete();
      st_list_at.delete();
    endfunction

    function void stats_accept(bit [95:0] data, longint k);
      if (st_acc_count == 0) begin
        st_acc_first = k;
        st_acc_first_ns = $realtime;
      end
      st_acc_count++;
      st_acc_last = k;
      st_acc_last_ns = $realtime;
      st_accept_edge[int'(data[19:0])] = k;
    endfunction

    function void stats_copy(int q, bit [39:0] word, longint k);
      int h;
      h = int'(word[31:12]);
      if (!st_first_copy.exists(h)) st_first_copy[h] = k;
      if (st_link_count[q] == 0) st_link_first[q] = k;
      st_link_count[q]++;
      st_link_last[q] = k;
      if (word[11]) begin
        if (st_bm_count == 0) st_bm_first = k;
        st_bm_count++;
        st_bm_last = k;
      end else begin
        if (!st_list_first.exists(h)) st_list_first[h] = k;
        st_list_last[h] = k;
        if (st_list_at.exists(k)) st_list_at[k]++;
        else st_list_at[k] = 1;
      end
    endfunction

    function real rate(longint count, longint first, longint last);
      if (last <= first) return 0.0;
      return real'(count) / real'(last - first);
    endfunction

    function real node_rate_now();
      int diff[longint];
      longint low, high, cycles, copies;
      int active;
      low = -1;
      high = -1;
      foreach (st_list_first[h]) begin
        if (low < 0 || st_list_first[h] < low) low = st_list_first[h];
        if (st_list_last[h] > high) high = st_list_last[h];
        if (diff.exists(st_list_first[h])) diff[st_list_first[h]]++;
        else diff[st_list_first[h]] = 1;
        if (diff.exists(st_list_last[h] + 1)) diff[st_list_last[h] + 1]--;
        else diff[st_list_last[h] + 1] = -1;
      end
      active = 0;
      cycles = 0;
      copies = 0;
      if (low < 0) return 0.0;
      for (longint e = low; e <= high; e++) begin
        if (diff.exists(e)) active += diff[e];
        if (active >= 2) begin
          cycles++;
          if (st_list_at.exists(e)) copies += st_list_at[e];
        end
      end
      if (cycles == 0) return 0.0;
      return real'(copies) / real'(cycles);
    endfunction

    function longint latency_now();
      longint worst;
      worst = -1;
      foreach (st_accept_edge[h])
        if (st_first_copy.exists(h) && st_first_copy[h] - 1 - st_accept_edge[h] > worst)
          worst = st_first_copy[h] - 1 - st_accept_edge[h];
      return worst;
    endfunction

    // APB transfer.  at_once drives the setup phase at once, for an access in the first
    // cycle after apb_rst_n rises.
    task apb_xfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                  output bit [31:0] rdata, output int outcome, input bit at_once = 1'b0);
      longint setup_apb, done_apb, start_edge, done_edge;
      int waits, kind, index;
      bit high, err, mapped, must_err, must_ok, maybe_done, begun;
      while (apb_lock) @(posedge vif.apb_pre);
      apb_lock = 1'b1;
      if (!at_once) @(negedge vif.apb_clk);
      if (vif.apb_rst_n !== 1'b1) bench_fail("bench: APB access started while apb_rst_n is low");
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = write;
      vif.apb_paddr = address;
      vif.apb_pwdata = write ? wdata : rng32();
      rdata = '0;
      outcome = APB_OK;
      begun = 1'b0;
      maybe_done = 1'b0;
      @(posedge vif.apb_pre);
      if (vif.apb_rst_n !== 1'b1) begin
        outcome = APB_ABANDONED;
      end else begin
        setup_apb = vif.apb_edges + 1;
        start_edge = vif.clk_edges;
        model.apb_begin(write, address, wdata, start_edge);
        sb.table_write_started();
        begun = 1'b1;
        @(negedge vif.apb_clk);
        if (vif.apb_rst_n === 1'b1) vif.apb_penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge vif.apb_pre);
          if (vif.apb_rst_n !== 1'b1) begin
            outcome = APB_ABANDONED;
            break;
          end
          if (vif.apb_pready === 1'b1) break;
          if (vif.apb_pready !== 1'b0) bench_fail($sformatf("apb_pready is %b in an access phase", vif.apb_pready));
          waits++;
          if (waits > 100) bench_fail($sformatf("APB access to %04h did not complete in 100 cycles", address));
        end
      end
      if (outcome == APB_OK) begin
        done_apb = vif.apb_edges + 1;
        done_edge = vif.clk_edges;
        if ($isunknown(vif.apb_pslverr)) bench_fail("apb_pslverr unknown at the end of an access");
        err = vif.apb_pslverr;
        rdata = vif.apb_prdata;
        if (!write && !err && $isunknown(vif.apb_prdata))
          bench_fail($sformatf("read of %04h returned unknown bits %h", address, vif.apb_prdata));
        kind = decode_address(address, index, high);
        mapped = kind != T_UNMAPPED;
        must_err = vif.rst_n !== 1'b1 && vif.rst_fall_apb > vif.rst_rise_apb && setup_apb >= vif.rst_fall_apb + 4;
        must_ok = mapped && vif.rst_n === 1'b1 && vif.rst_fall_apb < vif.rst_rise_apb && setup_apb > vif.rst_rise_apb &&
                  done_apb >= vif.rst_rise_apb + 5;
        if (!mapped && !err)
          bench_fail($sformatf("access to unmapped address %04h completed without PSLVERR", address));
        if (must_err && !err)
          bench_fail($sformatf("access to %04h while rst_n is low completed without PSLVERR", address));
        if (must_ok && err)
          bench_fail($sformatf("%s of %04h completed with PSLVERR", write ? "write" : "read", address));
        if (err) begin
          outcome = APB_ERROR;
          maybe_done = write && vif.rst_fall_apb >= setup_apb - 1 && vif.rst_fall_apb < done_apb;
        end
      end else begin
        done_edge = vif.clk_edges;
      end
      if (begun) begin
        model.drops_open = sb.drops_open();
        model.apb_end(outcome, maybe_done, done_edge, rdata);
      end
      apb_lock = 1'b0;
    endtask

    task apb_write(bit [15:0] address, bit [31:0] data);
      bit [31:0] rdata;
      int outcome;
      for (int tries = 0; tries < 40; tries++) begin
        apb_xfer(1'b1, address, data, rdata, outcome);
        if (outcome == APB_OK) return;
        if (outcome == APB_ABANDONED) bench_fail("bench: APB write abandoned outside a reset test");
      end
      bench_fail($sformatf("write of %04h kept failing with PSLVERR", address));
    endtask

    task apb_read(bit [15:0] address, output bit [31:0] data);
      int outcome;
      for (int tries = 0; tries < 40; tries++) begin
        apb_xfer(1'b0, address, '0, data, outcome);
        if (outcome == APB_OK) return;
        if (outcome == APB_ABANDONED) bench_fail("bench: APB read abandoned outside a reset test");
      end
      bench_fail($sformatf("read of %04h kept failing with PSLVERR", address));
    endtask

    task apb_check(bit [15:0] address);
      bit [31:0] data;
      apb_read(address, data);
    endtask

    task apb_expect_error(bit write, bit [15:0] address, bit [31:0] wdata);
      bit [31:0] rdata;
      int outcome;
      apb_xfer(write, address, wdata, rdata, outcome);
      if (outcome != APB_ERROR)
        bench_fail($sformatf("%s of %04h did not complete with PSLVERR", write ? "write" : "read", address));
    endtask

    // Tables
    task write64(bit [15:0] address, bit [63:0] value);
      apb_write(address, value[31:0]);
      apb_write(address + 16'd4, value[63:32]);
    endtask

    task check64(bit [15:0] address);
      apb_check(address);
      apb_check(address + 16'd4);
    endtask

    task write_flood(int domain, bit [63:0] members);
      write64(ADDR_FLOOD + 16'(8 * domain), members);
    endtask

    task write_gbitmap(int group, bit [63:0] bitmap);
      write64(ADDR_GBITMAP + 16'(8 * group), bitmap);
    endtask

    task write_record(int group, bit [31:0] record);
      apb_write(ADDR_GRECORD + 16'(4 * group), record);
    endtask

    task write_isolation(int row, bit [63:0] mask);
      write64(ADDR_ISO + 16'(8 * row), mask);
    endtask

    task write_lag(int port, bit [5:0] value);
      apb_write(ADDR_LAG + 16'(4 * port), {26'h0, value});
    endtask

    task write_designated(int bucket, bit [63:0] mask);
      write64(ADDR_DESIG + 16'(8 * bucket), mask);
    endtask

    task write_node(int address, bit [31:0] node);
      apb_write(ADDR_NODE + 16'(4 * address), node);
    endtask

    task load_lag_map(bit [5:0] map[64]);
      for (int p = 0; p < 64; p++) write_lag(p, map[p]);
    endtask

    task load_designated(bit [63:0] masks[16]);
      for (int b = 0; b < 16; b++) write_designated(b, masks[b]);
    endtask

    // No LAGs, every port designated
    task load_plain();
      bit [5:0] map[64];
      bit [63:0] masks[16];
      foreach (map[p]) map[p] = '0;
      foreach (masks[b]) masks[b] = '1;
      load_lag_map(map);
      load_designated(masks);
    endtask

    task check_drops();
      for (int q = 0; q < 4; q++) apb_check(ADDR_DROPS + 16'(4 * q));
    endtask

    task clear_drops();
      for (int q = 0; q < 4; q++) apb_write(ADDR_DROPS + 16'(4 * q), rng32());
      check_drops();
    endtask

    // Policer
    task pol_send(int klass, bit [63:0] mask);
      @(negedge vif.clk);
      vif.pol_valid = 1'b1;
      vif.pol_data = {2'(klass), mask};
      @(negedge vif.clk);
      vif.pol_valid = 1'b0;
      vif.pol_data = {rng32(), rng64()};
    endtask

    // Requests
    function bit [19:0] take_handle();
      bit [19:0] h;
      h = next_handle;
      next_handle = next_handle + 1;
      if (next_handle == 0) next_handle = 1;
      return h;
    endfunction

    function bit [11:0] request_rewrite();
      bit [31:0] r;
      r = rng32();
      return {1'b1, r[10:0]};
    endfunction

    function bit [11:0] node_rewrite(int address);
      return {1'b0, 11'(address) ^ salt};
    endfunction

    function void send(bit [95:0] data, int gap = 0, bit withdraw = 1'b0);
      send_t s;
      s.data = data;
      s.gap = gap;
      s.withdraw = withdraw;
      send_q.push_back(s);
    endfunction

    function void send_flood(int klass, int domain, int ingress, bit [15:0] hash, int gap = 0);
      send(flood_request(take_handle(), 2'(klass), 10'(domain), 6'(ingress), hash, request_rewrite()), gap);
    endfunction

    function void send_group(int klass, int group, int ingress, bit [15:0] hash, int gap = 0);
      send(group_request(take_handle(), 2'(klass), 9'(group), 6'(ingress), hash, request_rewrite()), gap);
    endfunction

    // Waiting
    task wait_cycles(int n);
      repeat (n) @(posedge vif.clk_pre);
    endtask

    task wait_sent();
      while (send_q.size() > 0 || presenting) @(posedge vif.clk_pre);
    endtask

    task wait_released(int limit = 20000);
      int n;
      wait_sent();
      n = 0;
      while (sb.unreleased() > 0) begin
        @(posedge vif.clk_pre);
        n++;
        if (n > limit) bench_fail($sformatf("releases missing after %0d cycles: %s", limit, sb.describe_live(4)));
      end
    endtask

    task wait_drain(int limit = 12000);
      int n, quiet;
      n = 0;
      quiet = 0;
      while (quiet < 24) begin
        @(posedge vif.clk_pre);
        if (send_q.size() == 0 && !presenting && sb.idle()) quiet++;
        else quiet = 0;
        n++;
        if (n > limit) bench_fail($sformatf("traffic did not drain in %0d cycles: %s", limit, sb.describe_live(4)));
      end
    endtask

    function void set_credits(int percent);
      for (int p = 0; p < 64; p++) credit_percent[p] = percent;
    endfunction

    // Resets
    task hold_minimum(longint clk_start, longint apb_start, int extra_apb = 0);
      while (vif.clk_edges < clk_start + 8 || vif.apb_edges < apb_start + 4 + extra_apb)
        @(posedge vif.clk or posedge vif.apb_clk);
      #0.05;
    endtask

    task start_resets(bit minimum);
      longint c0, a0;
      #0.2;
      vif.rst_n = 1'b0;
      vif.apb_rst_n = 1'b0;
      c0 = vif.clk_edges;
      a0 = vif.apb_edges;
      hold_minimum(c0, a0, minimum ? 0 : 2);
      sb.core_reset(vif.clk_edges + 1);
      core_in_reset = 1'b1;
      judging = 1'b1;
      if (!minimum) begin
        @(posedge vif.clk_pre);
        #0.3;
      end
      vif.rst_n = 1'b1;
      vif.apb_rst_n = 1'b1;
    endtask

    // Waits out the window after rst_n rises in which APB accesses may still fail
    task wait_apb_ready();
      repeat (6) @(posedge vif.apb_clk);
    endtask
  endclass

endpackage
