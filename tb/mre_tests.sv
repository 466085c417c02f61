// Tests of mre, selected by +test
package mre_tests_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import mre_tb_pkg::*;
  import mre_outcome_pkg::*;
  import mre_model_pkg::*;
  import mre_scoreboard_pkg::*;
  import mre_env_pkg::*;

  class mre_tests extends mre_env;
    function new(virtual mre_tb_if vif, real period_ns);
      super.new(vif, period_ns);
    endfunction

    // One test: resets, the test itself, then a drain and the closing checks
    task run(string name, int unsigned seed);
      bit minimum;
      rng_seed(seed + 7919 * name.len());
      salt = 11'(rng32());
      minimum = name == "reset_min";
      $display("NOTE test %s seed %0d clk period %0.3f ns", name, seed, period_ns);
      start();
      start_resets(minimum);
      if (!minimum) wait_apb_ready();
      case (name)
        "workload":    test_workload();
        "random":      test_random();
        "order":       test_order();
        "credits": begin
          test_credits();
          test_rotation();
        end
        "ecc":         test_ecc();
        "lag":         test_lag();
        "apb": begin
          test_apb();
          test_status();
        end
        "status":      test_status();
        "rotation":    test_rotation();
        "reset_core":  test_reset_core();
        "reset_apb":   test_reset_apb();
        "reset_min":   test_reset_min();
        "reset_phase": test_reset_phase();
        default:       bench_fail($sformatf("unknown test %s", name));
      endcase
      set_credits(100);
      wait_drain(30000);
      wait_cycles(64);
      if (!sb.idle()) bench_fail($sformatf("traffic left at the end: %s", sb.describe_live(4)));
      $display("NOTE %0d requests accepted, %0d released (%0d with count 0, %0d raced by a table write or policer update), %0d copies, %0d dropped",
               sb.accepted_total, sb.released_total, sb.zero_count_releases, sb.raced, sb.copies_total, sb.drops_seen);
      if (sb.accepted_total == 0) bench_fail("no request was accepted");
    endtask

    // Workload: the figures
    function int workload_single_port(int domain);
      return (domain % 4) * 16 + 4 + domain / 4;
    endfunction

    function int workload_chain_port(int node);
      return (node % 4) * 16 + 4 + (node / 4) % 12;
    endfunction

    task test_workload();
      int lengths[16] = '{1, 2, 3, 4, 6, 8, 12, 16, 20, 24, 32, 40, 48, 56, 63, 64};
      int lone_domains[6] = '{0, 1, 2, 3, 4, 7};
      int lone_groups[4] = '{0, 1, 7, 15};
      int blocked, ingress;
      real request_rate, copy_rate, copy_rate_random, node_rate, request_rate_blocked, node_rate_blocked;
      real load_start, load_end, idle_start, idle_end;
      longint latency, copies_before;

      ingress = 63;
      blocked = 4;
      load_plain();
      write_isolation(ingress, '1);
      for (int d = 0; d < 16; d++) write_flood(d, 64'b1 << workload_single_port(d));
      write_flood(16, '1);
      for (int d = 17; d < 25; d++) write_flood(d, rng64() | rng64());
      for (int i = 0; i < 64; i++)
        write_node(i, node_word(11'(i + 1), i == 63, port_target(workload_chain_port(i)), node_rewrite(i)));
      for (int g = 0; g < 16; g++) write_record(g, record_word(11'(64 - lengths[g]), 1'b1, 1'b0));
      wait_cycles(16);

      // Lone requests
      stats_reset();
      stats_on = 1'b1;
      foreach (lone_domains[i]) begin
        send_flood(rng_below(4), lone_domains[i], ingress, rng32());
        wait_drain();
      end
      send_flood(rng_below(4), 16, ingress, rng32());
      wait_drain();
      foreach (lone_groups[i]) begin
        send_group(rng_below(4), lone_groups[i], ingress, rng32());
        wait_drain();
      end
      latency = latency_now();

      // Single-copy requests
      stats_reset();
      for (int i = 0; i < 4096; i++) send_flood(i % 4, i % 16, ingress, rng32());
      wait_sent();
      request_rate = rate(st_acc_count, st_acc_first, st_acc_last);
      wait_drain();

      // Full load: floods, random floods and walks together
      stats_reset();
      for (int i = 0; i < 384; i++)
        case (i % 4)
          0: send_flood(rng_below(4), 16, ingress, rng32());
          1: send_group(rng_below(4), 7, ingress, rng32());
          2: send_flood(rng_below(4), 17 + rng_below(8), ingress, rng32());
          default: send_group(rng_below(4), rng_below(16), ingress, rng32());
        endcase
      wait_sent();
      load_start = st_acc_first_ns;
      load_end = st_acc_last_ns;
      wait_drain();

      // Floods to all ports
      stats_reset();
      for (int i = 0; i < 1024; i++) send_flood(i % 4, 16, ingress, rng32());
      wait_drain(60000);
      copy_rate = rate(st_bm_count, st_bm_first, st_bm_last);

      stats_reset();
      for (int i = 0; i < 256; i++) send_flood(i % 4, 17 + rng_below(8), ingress, rng32());
      wait_drain(30000);
      copy_rate_random = rate(st_bm_count, st_bm_first, st_bm_last);

      // Walks
      stats_reset();
      for (int i = 0; i < 256; i++) send_group(i % 4, rng_below(16), ingress, rng32());
      wait_drain(30000);
      node_rate = node_rate_now();

      // The same loads while one port returns no credits
      credit_percent[blocked] = 0;
      sb.drop_ok_mask = 64'b1 << blocked;
      stats_reset();
      for (int i = 0; i < 4096; i++) send_flood(i % 4, i % 16, ingress, rng32());
      wait_sent();
      request_rate_blocked = rate(st_acc_count, st_acc_first, st_acc_last);
      wait_released();
      stats_reset();
      for (int i = 0; i < 256; i++) send_group(i % 4, rng_below(16), ingress, rng32());
      wait_released(30000);
      wait_cycles(64);
      node_rate_blocked = node_rate_now();
      stats_on = 1'b0;
      credit_percent[blocked] = 100;
      wait_drain();
      check_drops();
      clear_drops();
      sb.drop_ok_mask = '0;

      // Idle: nothing pending
      wait_cycles(64);
      idle_start = $realtime;
      copies_before = sb.copies_total;
      idle_phase = 1'b1;
      wait_cycles(3000);
      idle_phase = 1'b0;
      idle_end = $realtime;
      if (sb.copies_total != copies_before) bench_fail("copies left during the idle phase");

      $display("FIGURE request_rate %0.4f", request_rate);
      $display("FIGURE copy_rate %0.4f", copy_rate);
      $display("FIGURE node_rate %0.4f", node_rate);
      $display("FIGURE first_copy_latency %0d", latency);
      $display("FIGURE copy_rate_random %0.4f", copy_rate_random);
      $display("FIGURE request_rate_blocked %0.4f", request_rate_blocked);
      $display("FIGURE node_rate_blocked %0.4f", node_rate_blocked);
      $display("FIGURE load_start_ns %0.3f", load_start);
      $display("FIGURE load_end_ns %0.3f", load_end);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);
    endtask

    // Random traffic over LAGs, isolation, storm updates and APB writes

    task random_policer();
      bg_running++;
      while (!bg_stop) begin
        bit [63:0] mask;
        wait_cycles(20 + rng_below(200));
        mask = '0;
        if (!rng_percent(25))
          for (int p = 0; p < 64; p++) mask[p] = rng_percent(12);
        pol_send(rng_below(4), mask);
      end
      bg_running--;
    endtask

    task random_apb_writer();
      bit [31:0] data;
      int n;
      bg_running++;
      while (!bg_stop) begin
        wait_cycles(rng_below(120));
        case (rng_below(10))
          0, 1, 2: write_flood(rng_below(12), rng64() & (rng64() | rng64()));
          3, 4:    write_gbitmap(rng_below(12), rng64() | rng64());
          5:       write_isolation(rnd_ingress[rng_below(6)], ~(64'b1 << rng_below(64)));
          6:       write_node(1000 + rng_below(32), rng32());
          7: begin
            n = rng_below(64);
            write_node(n, rnd_node[n]);
          end
          8:       write_flood(16 + rng_below(16), rng64());
          default: begin
            case (rng_below(3))
              0: check64(ADDR_FLOOD + 16'(8 * rng_below(12)));
              1: apb_check(ADDR_GRECORD + 16'(4 * rng_below(12)));
              default: apb_check(ADDR_NODE + 16'(4 * rng_below(64)));
            endcase
          end
        endcase
      end
      bg_running--;
    endtask

    task test_random();
      bit [5:0] map[64];
      bit [63:0] masks[16];
      int perm[64], lag_id[5], lag_start[6], members;
      bit [6:0] target;
      bit [31:0] record;

      // LAGs of 2, 2, 3, 3 and 4 ports
      for (int p = 0; p < 64; p++) perm[p] = p;
      for (int p = 63; p > 0; p--) begin
        int j, t;
        j = rng_below(p + 1);
        t = perm[p];
        perm[p] = perm[j];
        perm[j] = t;
      end
      lag_start = '{0, 2, 4, 7, 10, 14};
      for (int l = 0; l < 5; l++) lag_id[l] = l * 6 + rng_below(6);
      foreach (map[p]) map[p] = '0;
      for (int l = 0; l < 5; l++)
        for (int i = lag_start[l]; i < lag_start[l + 1]; i++) map[perm[i]] = {1'b1, 5'(lag_id[l])};
      for (int b = 0; b < 16; b++) begin
        masks[b] = '1;
        for (int i = 0; i < 14; i++) masks[b][perm[i]] = 1'b0;
        for (int l = 0; l < 5; l++) begin
          members = lag_start[l + 1] - lag_start[l];
          masks[b][perm[lag_start[l] + rng_below(members)]] = 1'b1;
        end
      end
      load_lag_map(map);
      load_designated(masks);

      // Ingress ports: two in LAGs, four in none
      rnd_ingress = '{perm[0], perm[7], perm[14], perm[15], perm[16], perm[17]};
      foreach (rnd_ingress[i]) begin
        bit [63:0] row;
        row = '1;
        repeat (rng_below(4)) row[rng_below(64)] = 1'b0;
        write_isolation(rnd_ingress[i], row);
      end

      for (int d = 0; d < 12; d++)
        case (d % 4)
          0: write_flood(d, '1);
          1: write_flood(d, rng64());
          2: write_flood(d, (64'b1 << rng_below(64)) | (64'b1 << rng_below(64)) | (64'b1 << rng_below(64)));
          default: write_flood(d, 64'(16'hFFFF) << (16 * rng_below(4)));
        endcase

      // Two chains of 40 and 24 nodes, with a few early ends
      for (int i = 0; i < 64; i++) begin
        if (rng_percent(70)) target = port_target(rng_below(64));
        else if (rng_percent(85)) target = lag_target(lag_id[rng_below(5)]);
        else target = lag_target(31);
        rnd_node[i] = node_word(11'(i + 1), i == 39 || i == 63 || rng_percent(6), target, node_rewrite(i));
        write_node(i, rnd_node[i]);
      end
      for (int g = 0; g < 12; g++) begin
        record = record_word(11'(rng_below(64)), rng_percent(70), rng_percent(70));
        record[31:13] = rng32();
        if (g == 11) record[12:11] = 2'b00;
        write_record(g, record);
        write_gbitmap(g, rng64() | rng64());
      end
      wait_cycles(16);

      sb.drop_ok_mask = '1;
      for (int phase = 0; phase < 4; phase++) begin
        int blocked;
        case (phase)
          0: set_credits(100);
          1: for (int p = 0; p < 64; p++) credit_percent[p] = 40 + rng_below(61);
          2: begin
            set_credits(100);
            repeat (8) credit_percent[rng_below(64)] = 3 + rng_below(8);
          end
          default: begin
            for (int p = 0; p < 64; p++) credit_percent[p] = 50 + rng_below(51);
            blocked = rng_below(64);
            credit_percent[blocked] = 0;
          end
        endcase
        for (int i = 0; i < 400; i++) begin
          int gap;
          bit [95:0] data;
          gap = rng_percent(70) ? 0 : rng_below(6);
          if (rng_percent(50))
            data = flood_request(take_handle(), 2'(rng_below(4)), 10'(rng_below(12)), 6'(rnd_ingress[rng_below(6)]),
                                 rng32(), request_rewrite());
          else
            data = group_request(take_handle(), 2'(rng_below(4)), 9'(rng_below(12)), 6'(rnd_ingress[rng_below(6)]),
                                 rng32(), request_rewrite());
          send(data, gap, rng_percent(3));
        end
        bg_stop = 1'b0;
        fork
          random_policer();
          random_apb_writer();
        join_none
        wait_sent();
        bg_stop = 1'b1;
        wait (bg_running == 0);
        set_credits(100);
        wait_drain(30000);
        check_drops();
        clear_drops();
        // The drop flags against the model, then cleared for the next phase. The clear takes
        // no random draw, which keeps each phase's traffic as it would be without it.
        apb_check(ADDR_STATUS);
        apb_write(ADDR_STATUS, 32'h0000_0078);
      end
      expect_flags(4'b0000, "a clear of every drop flag with no traffic");
    endtask

    // Per-port order
    task node_rewriter(int first, int count);
      bg_running++;
      while (!bg_stop) begin
        for (int i = 0; i < count && !bg_stop; i++) begin
          write_node(first + i, rnd_node[first + i]);
          if (rng_percent(30)) write_node(600 + rng_below(8), rng32());
        end
      end
      bg_running--;
    endtask

    task test_order();
      int ingress, port;
      ingress = 40;
      load_plain();
      write_isolation(ingress, '1);

      // 30-node list ending at port 5
      for (int i = 0; i < 30; i++) begin
        port = (i * 7 + 16) % 64;
        if (port == 5) port = 6;
        if (i == 29) port = 5;
        rnd_node[100 + i] = node_word(11'(101 + i), i == 29, port_target(port), node_rewrite(100 + i));
        write_node(100 + i, rnd_node[100 + i]);
      end
      // List visiting port 5 twice
      rnd_node[140] = node_word(11'd141, 1'b0, port_target(5), node_rewrite(140));
      rnd_node[141] = node_word(11'd142, 1'b0, port_target(5), node_rewrite(141));
      rnd_node[142] = node_word(11'd0, 1'b1, port_target(22), node_rewrite(142));
      for (int i = 140; i < 143; i++) write_node(i, rnd_node[i]);
      // 64-node list, port 5 at every eighth node
      for (int i = 0; i < 64; i++) begin
        port = (i % 8 == 0) ? 5 : (i * 11 + 3) % 64;
        if (i % 8 != 0 && port == 5) port = 13;
        rnd_node[300 + i] = node_word(11'(301 + i), i == 63, port_target(port), node_rewrite(300 + i));
        write_node(300 + i, rnd_node[300 + i]);
      end
      write_gbitmap(1, (64'b1 << 5) | (64'b1 << 20) | (64'b1 << 37) | (64'b1 << 54));
      write_record(1, record_word(11'd100, 1'b1, 1'b1));
      write_gbitmap(2, 64'b1 << 5);
      write_record(2, record_word(11'd140, 1'b1, 1'b1));
      write_gbitmap(3, (64'b1 << 5) | (64'b1 << 9) | (64'b1 << 41));
      write_record(3, record_word(11'd300, 1'b1, 1'b1));
      write_record(4, record_word(11'd300, 1'b1, 1'b0));
      write_flood(0, (64'b1 << 5) | (64'b1 << 12) | (64'b1 << 28) | (64'b1 << 44) | (64'b1 << 60));
      wait_cycles(16);

      // Bitmap copy and last list copy at port 5, two packets one cycle apart
      for (int round = 0; round < 6; round++) begin
        send_group(rng_below(4), 1, ingress, rng32());
        send_group(rng_below(4), 1, ingress, rng32(), round % 3);
        wait_drain();
      end

      // A list that visits port 5 twice
      for (int round = 0; round < 4; round++) begin
        send_group(rng_below(4), 2, ingress, rng32());
        send_group(rng_below(4), 2, ingress, rng32());
        if (round >= 2) send_group(rng_below(4), 2, ingress, rng32());
        wait_drain();
      end

      // Walks of one list while node writes take memory cycles
      bg_stop = 1'b0;
      fork
        node_rewriter(300, 64);
      join_none
      for (int i = 0; i < 12; i++) send_group(rng_below(4), (i % 2) ? 4 : 3, ingress, rng32());
      wait_released();
      for (int i = 0; i < 6; i++) send_group(rng_below(4), 3, ingress, rng32(), i % 2);
      wait_released();
      bg_stop = 1'b1;
      wait (bg_running == 0);
      wait_drain();

      // Port 5 slow, so that its queue holds copies of many requests
      credit_percent[5] = 20;
      sb.drop_ok_mask = 64'b1 << 5;
      bg_stop = 1'b0;
      fork
        node_rewriter(100, 30);
      join_none
      for (int i = 0; i < 24; i++)
        case (i % 4)
          0: send_group(rng_below(4), 1, ingress, rng32());
          1: send_group(rng_below(4), 2, ingress, rng32());
          2: send_group(rng_below(4), 3, ingress, rng32());
          default: send_flood(rng_below(4), 0, ingress, rng32());
        endcase
      wait_released();
      bg_stop = 1'b1;
      wait (bg_running == 0);
      credit_percent[5] = 100;
      wait_drain();
      sb.drop_ok_mask = '0;
      check_drops();

      // Walks of one group close together while floods fill the staging buffers of quadrant 0,
      // so that the walks wait for room and for node writes
      write_flood(1, '1);
      for (int i = 0; i < 24; i++) begin
        rnd_node[400 + i] = node_word(11'(401 + i), i == 23, port_target(i % 16), node_rewrite(400 + i));
        write_node(400 + i, rnd_node[400 + i]);
      end
      write_record(5, record_word(11'd400, 1'b1, 1'b0));
      for (int i = 0; i < 6; i++) begin
        rnd_node[430 + i] = node_word(11'(431 + i), i == 5, port_target(16 + 5 * i), node_rewrite(430 + i));
        write_node(430 + i, rnd_node[430 + i]);
      end
      write_record(6, record_word(11'd430, 1'b1, 1'b0));
      wait_cycles(16);
      sb.drop_ok_mask = 64'hFFFF;
      bg_stop = 1'b0;
      fork
        node_rewriter(400, 24);
      join_none
      // Short walks first, so that the two walks of the long list start in later contexts
      for (int round = 0; round < 48; round++) begin
        for (int i = 0; i < 2 + round % 3; i++) send_flood(rng_below(4), 1, ingress, rng32());
        for (int i = 0; i < round % 12; i++) send_group(rng_below(4), 6, ingress, rng32());
        for (int i = 0; i < 2 + round % 2; i++) send_group(rng_below(4), 5, ingress, rng32());
        for (int i = 0; i < 4; i++) send_flood(rng_below(4), 1, ingress, rng32());
        wait_released();
      end
      bg_stop = 1'b1;
      wait (bg_running == 0);
      wait_drain();
      sb.drop_ok_mask = '0;
      check_drops();
    endtask

    // Credits and full queues
    task test_credits();
      int blocked, ingress, q1_ports[$], start_zero;
      real link_rate, blocked_request_rate, blocked_node_rate;
      blocked = 21;
      ingress = 62;
      load_plain();
      write_isolation(ingress, '1);
      write_flood(0, '1);
      write_flood(1, 64'b1 << blocked);
      for (int p = 16; p < 32; p++)
        if (p != blocked) q1_ports.push_back(p);
      foreach (q1_ports[j]) write_flood(2 + j, 64'b1 << q1_ports[j]);
      for (int j = 0; j < 16; j++) write_flood(17 + j, 64'b1 << ((j % 4) * 16 + (j / 4) * 3 + 2));
      for (int i = 0; i < 64; i++)
        write_node(i, node_word(11'(i + 1), i == 63, port_target((i % 4) * 16 + (i / 4) % 16), node_rewrite(i)));
      for (int g = 0; g < 8; g++) write_record(g, record_word(11'(56 - 8 * g), 1'b1, 1'b0));
      wait_cycles(16);

      // One port returns no credits: 8 copies leave, 16 wait in its queue, the rest are dropped
      credit_percent[blocked] = 0;
      sb.drop_ok_mask = 64'b1 << blocked;
      sb.clear_port_counts();
      for (int i = 0; i < 40; i++) send_flood(i % 4, 0, ingress, rng32());
      wait_released();
      wait_cycles(300);
      if (sb.copies_at_port[blocked] != 8)
        bench_fail($sformatf("blocked port %0d got %0d copies, not its 8 credits", blocked, sb.copies_at_port[blocked]));
      for (int p = 0; p < 64; p++)
        if (p != blocked && p != ingress && sb.copies_at_port[p] != 40)
          bench_fail($sformatf("port %0d got %0d of 40 flood copies while port %0d was blocked", p,
                               sb.copies_at_port[p], blocked));

      // Copies to a full queue alone: release count 0
      start_zero = sb.zero_count_releases;
      for (int i = 0; i < 4; i++) send_flood(rng_below(4), 1, ingress, rng32());
      wait_released();
      if (sb.zero_count_releases - start_zero != 4) bench_fail("requests dropped whole did not release with count 0");

      // The blocked port's link keeps serving its other ports
      stats_reset();
      stats_on = 1'b1;
      for (int i = 0; i < 600; i++) send_flood(i % 4, 2 + i % 15, ingress, rng32());
      wait_released();
      stats_on = 1'b0;
      link_rate = rate(st_link_count[1], st_link_first[1], st_link_last[1]);
      $display("NOTE link 1 carried %0.3f copies per cycle while port %0d was blocked", link_rate, blocked);
      if (link_rate < 0.25) bench_fail($sformatf("link 1 stalled behind blocked port %0d (%0.3f copies per cycle)",
                                                 blocked, link_rate));
      wait_cycles(100);
      check_drops();

      // Credits returned at once: the 16 queued copies leave
      sb.clear_port_counts();
      credit_percent[blocked] = 100;
      wait_drain();
      if (sb.copies_at_port[blocked] != 16)
        bench_fail($sformatf("blocked port %0d sent %0d queued copies after its credits returned, not 16", blocked,
                             sb.copies_at_port[blocked]));
      check_drops();
      clear_drops();

      // Request and node rates while one port is blocked
      credit_percent[blocked] = 0;
      stats_reset();
      stats_on = 1'b1;
      for (int i = 0; i < 1024; i++) send_flood(i % 4, 17 + i % 16, ingress, rng32());
      wait_sent();
      blocked_request_rate = rate(st_acc_count, st_acc_first, st_acc_last);
      wait_released();
      stats_reset();
      for (int i = 0; i < 96; i++) send_group(i % 4, rng_below(8), ingress, rng32());
      wait_released();
      wait_cycles(64);
      blocked_node_rate = node_rate_now();
      stats_on = 1'b0;
      $display("NOTE while port %0d was blocked: %0.3f requests and %0.3f list copies per cycle", blocked,
               blocked_request_rate, blocked_node_rate);
      if (blocked_request_rate < 0.25 || blocked_node_rate < 0.25)
        bench_fail($sformatf("traffic was held up by blocked port %0d", blocked));
      check_drops();
      credit_percent[blocked] = 100;
      wait_drain();
      check_drops();

      // DROPS saturates: quadrant 1 returns no credits while floods and walks fill it
      for (int i = 0; i < 64; i++)
        write_node(100 + i, node_word(11'(101 + i), i == 63, port_target(16 + i % 16), node_rewrite(100 + i)));
      write_record(9, record_word(11'd100, 1'b1, 1'b0));
      write_flood(40, 64'hFFFF << 16);
      clear_drops();
      wait_cycles(16);
      for (int p = 16; p < 32; p++) credit_percent[p] = 0;
      sb.drop_ok_mask = 64'hFFFF << 16;
      for (int i = 0; i < 2100; i++) begin
        send_flood(i % 4, 40, ingress, rng32());
        if (i % 4 == 0) send_group(i % 4, 9, ingress, rng32());
      end
      wait_released(80000);
      wait_cycles(100);
      check_drops();
      clear_drops();
      set_credits(100);
      wait_drain();
      check_drops();
      sb.drop_ok_mask = '0;
    endtask

    // Round robin of the links
    bit rotation_watch;
    int rotation_ports[4][$];

    // Ports of the copies on each link while rotation_watch is high
    task rotation_monitor();
      logic [3:0] valid;
      logic [39:0] word;
      forever begin
        @(posedge vif.clk_pre);
        if (!rotation_watch) continue;
        valid = eg_valid();
        for (int q = 0; q < 4; q++)
          if (valid[q] === 1'b1) begin
            word = eg_word(q);
            rotation_ports[q].push_back(int'(word[35:32]));
          end
      end
    endtask

    function bit owed_all(bit [63:0] ports, int count);
      for (int p = 0; p < 64; p++)
        if (ports[p] && owed[p] != count) return 1'b0;
      return 1'b1;
    endfunction

    function bit rotation_seen(int count);
      for (int q = 0; q < 4; q++)
        if (rotation_ports[q].size() < count) return 1'b0;
      return 1'b1;
    endfunction

    // The port served after last, among the ports with copies left
    function int rotation_next(int last, int left[16]);
      for (int step = 1; step <= 16; step++)
        if (left[(last + step) % 16] > 0) return (last + step) % 16;
      return -1;
    endfunction

    // One eligibility pattern on all four links. Each port of the pattern uses up its 8
    // credits and then queues further copies, and all its credits come back at the same
    // edges. The ports then become eligible in the same cycle and stay eligible until their
    // queues are empty, because a credit returns in every cycle until the partner owes none.
    task rotation_pattern(bit [15:0] mask, int domain, int lone_domain, int queued);
      bit [63:0] members;
      int ingress, left[16], expected, waited, port, prev, next;
      members = {4{mask}};
      ingress = mask[7] ? 8 : 7;
      for (int p = 0; p < 64; p++)
        if (members[p]) credit_percent[p] = 0;

      // Port 8 is pruned as the ingress of the pattern of every port, so there it takes its
      // copies from a flood of its own
      for (int i = 0; i < 8 + queued; i++) begin
        send_flood(rng_below(4), domain, ingress, rng32());
        if (mask[ingress]) send_flood(rng_below(4), lone_domain, 7, rng32());
      end
      wait_released();
      waited = 0;
      while (!owed_all(members, 8)) begin
        @(posedge vif.clk_pre);
        if (++waited > 4000)
          bench_fail($sformatf("pattern %04h: ports did not use up their 8 credits", mask));
      end
      wait_cycles(16);

      // Credits back to every port of the pattern at once
      for (int q = 0; q < 4; q++) rotation_ports[q].delete();
      rotation_watch = 1'b1;
      for (int p = 0; p < 64; p++)
        if (members[p]) credit_percent[p] = 100;
      expected = queued * $countones(mask);
      waited = 0;
      while (!rotation_seen(expected)) begin
        @(posedge vif.clk_pre);
        if (++waited > 2000)
          bench_fail($sformatf("pattern %04h: queued copies did not leave after their credits returned", mask));
      end
      wait_cycles(16);
      rotation_watch = 1'b0;

      // The first copy may come from any port of the pattern, then the round robin fixes the rest
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 16; i++) left[i] = mask[i] ? queued : 0;
        prev = -1;
        for (int j = 0; j < rotation_ports[q].size(); j++) begin
          port = rotation_ports[q][j];
          if (left[port] == 0)
            bench_fail($sformatf("pattern %04h: link %0d sent copy %0d to port %0d, which had none queued",
                                 mask, q, j, port));
          if (prev >= 0) begin
            next = rotation_next(prev, left);
            if (port != next)
              bench_fail($sformatf("pattern %04h: link %0d sent copy %0d to port %0d after port %0d, where the round robin gives port %0d",
                                   mask, q, j, port, prev, next));
          end
          left[port]--;
          prev = port;
        end
        if (rotation_ports[q].size() != expected)
          bench_fail($sformatf("pattern %04h: link %0d sent %0d copies, not the %0d queued", mask, q,
                               rotation_ports[q].size(), expected));
      end

      waited = 0;
      while (!owed_all(members, 0)) begin
        @(posedge vif.clk_pre);
        if (++waited > 2000) bench_fail($sformatf("pattern %04h: credits were not returned", mask));
      end
      wait_drain();
      wait_cycles(16);
    endtask

    // Every port, each port with port 15 and with port 0, and port 15 alone, in every quadrant
    task test_rotation();
      bit [15:0] patterns[$];
      int first, lone;
      first = 200;
      lone = 199;
      patterns.push_back(16'hFFFF);
      for (int c = 0; c < 15; c++) patterns.push_back(16'h8000 | (16'h1 << c));
      patterns.push_back(16'h8000);
      for (int c = 1; c < 15; c++) patterns.push_back(16'h0001 | (16'h1 << c));
      load_plain();
      write_isolation(7, '1);
      write_isolation(8, '1);
      write_flood(lone, 64'b1 << 8);
      foreach (patterns[i]) write_flood(first + i, {4{patterns[i]}});
      wait_cycles(16);

      rotation_watch = 1'b0;
      fork
        rotation_monitor();
      join_none
      foreach (patterns[i]) rotation_pattern(patterns[i], first + i, lone, patterns[i] == 16'hFFFF ? 3 : 4);
      $display("NOTE round robin held in %0d patterns on every link", patterns.size());
    endtask

    // SEC-DED
    task test_ecc();
      bit [5:0] map[64];
      bit [63:0] masks[16];
      bit [31:0] flips_data[5] = '{32'h8000_0001, 32'h0, 32'h0000_1000, 32'h0000_0C00, 32'h0};
      bit [6:0] flips_check[5] = '{7'h00, 7'h41, 7'h08, 7'h00, 7'h03};
      bit [6:0] target;
      int ingress, base, start_zero;
      ingress = 50;
      foreach (map[p]) map[p] = '0;
      map[10] = {1'b1, 5'd3};
      map[26] = {1'b1, 5'd3};
      for (int b = 0; b < 16; b++) begin
        masks[b] = '1;
        masks[b][b % 2 ? 10 : 26] = 1'b0;
      end
      load_lag_map(map);
      load_designated(masks);
      write_isolation(ingress, '1);

      // 39 nodes, each written with one flipped bit: 32 data bits, then 7 check bits
      for (int i = 0; i < 39; i++) begin
        target = (i == 7 || i == 30) ? lag_target(3) : port_target((i * 5 + 1) % 64);
        if (i < 32) apb_write(ADDR_FLIP_DATA, 32'b1 << i);
        else begin
          if (i == 32) apb_write(ADDR_FLIP_DATA, '0);
          apb_write(ADDR_FLIP_CHECK, 32'b1 << (i - 32));
        end
        write_node(i, node_word(11'(i + 1), i == 38, target, node_rewrite(i)));
      end
      apb_check(ADDR_FLIP_CHECK);
      apb_write(ADDR_FLIP_CHECK, '0);
      for (int i = 0; i < 39; i += 3) apb_check(ADDR_NODE + 16'(4 * i));
      apb_check(ADDR_NODE + 16'(4 * 38));
      apb_check(ADDR_STATUS);
      write_record(1, record_word(11'd0, 1'b1, 1'b0));
      wait_cycles(16);
      send_group(0, 1, ingress, hash_for_bucket(4'd2));
      send_group(1, 1, ingress, hash_for_bucket(4'd7));
      wait_drain();
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'h0000_0003);
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'h0000_0004);
      apb_check(ADDR_STATUS);

      // Double errors at the third node of four-node lists
      for (int v = 0; v < 5; v++) begin
        base = 40 + 4 * v;
        write_node(base, node_word(11'(base + 1), 1'b0, port_target(v * 3 + 1), node_rewrite(base)));
        write_node(base + 1, node_word(11'(base + 2), 1'b0, lag_target(3), node_rewrite(base + 1)));
        apb_write(ADDR_FLIP_DATA, flips_data[v]);
        apb_write(ADDR_FLIP_CHECK, {25'h0, flips_check[v]});
        write_node(base + 2, node_word(11'(base + 3), 1'b0, port_target(v * 3 + 33), node_rewrite(base + 2)));
        apb_write(ADDR_FLIP_DATA, '0);
        apb_write(ADDR_FLIP_CHECK, '0);
        write_node(base + 3, node_word(11'(0), 1'b1, port_target(v * 3 + 17), node_rewrite(base + 3)));
        apb_check(ADDR_NODE + 16'(4 * (base + 2)));
        write_record(2 + v, record_word(11'(base), 1'b1, 1'b0));
      end
      // Double error in the first node, with and without bitmap copies
      write_record(7, record_word(11'd42, 1'b1, 1'b0));
      write_gbitmap(8, (64'b1 << 1) | (64'b1 << 17) | (64'b1 << 33) | (64'b1 << 49));
      write_record(8, record_word(11'd42, 1'b1, 1'b1));
      // Neither flag: no copies at all
      write_record(9, 32'hFFFF_E7FF);
      wait_cycles(16);
      start_zero = sb.zero_count_releases;
      for (int v = 0; v < 5; v++) begin
        send_group(rng_below(4), 2 + v, ingress, rng32());
        wait_drain();
      end
      send_group(rng_below(4), 7, ingress, rng32());
      send_group(rng_below(4), 8, ingress, rng32());
      send_group(rng_below(4), 9, ingress, rng32());
      wait_drain();
      if (sb.zero_count_releases - start_zero != 2) bench_fail("zero-copy requests did not release with count 0");
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
      apb_check(ADDR_STATUS);

      // A loop of eight nodes, one of them with a corrected error, cut at 2,048 nodes
      for (int i = 0; i < 8; i++) begin
        if (i == 3) apb_write(ADDR_FLIP_DATA, 32'b1 << 20);
        write_node(80 + i, node_word(11'(80 + (i + 1) % 8), 1'b0, port_target((i % 4) * 16 + 2 * (i / 4)),
                                     node_rewrite(80 + i)));
        if (i == 3) apb_write(ADDR_FLIP_DATA, '0);
      end
      write_record(10, record_word(11'd80, 1'b1, 1'b0));
      wait_cycles(16);
      send_group(rng_below(4), 10, ingress, rng32());
      wait_drain(20000);
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'h0000_0002);
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'h0000_0004);
      apb_check(ADDR_STATUS);

      // Sixteen walks of the loop at once, more than the walk contexts of any accepted size,
      // so that every context meets the limit
      for (int i = 0; i < 16; i++) send_group(rng_below(4), 10, ingress, rng32());
      wait_drain(60000);
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'h0000_0006);
      apb_check(ADDR_STATUS);
      apb_check(ADDR_FLIP_DATA);
      apb_check(ADDR_FLIP_CHECK);
    endtask

    // LAGs
    task test_lag();
      bit [5:0] map[64];
      bit [63:0] masks[16];
      int lag1[4] = '{2, 18, 34, 50};
      int lag5[3] = '{7, 8, 9};
      int lag30[2] = '{40, 63};
      int lag0[2] = '{11, 27};
      int ingresses[6] = '{2, 8, 60, 13, 40, 27};
      int start_zero;
      bit [63:0] row;

      foreach (map[p]) map[p] = '0;
      foreach (lag1[i]) map[lag1[i]] = {1'b1, 5'd1};
      foreach (lag5[i]) map[lag5[i]] = {1'b1, 5'd5};
      foreach (lag30[i]) map[lag30[i]] = {1'b1, 5'd30};
      foreach (lag0[i]) map[lag0[i]] = {1'b1, 5'd0};
      map[60] = {1'b1, 5'd17};
      for (int b = 0; b < 16; b++) begin
        masks[b] = '1;
        for (int p = 0; p < 64; p++)
          if (map[p][5]) masks[b][p] = 1'b0;
        masks[b][lag1[b % 4]] = 1'b1;
        masks[b][lag5[b % 3]] = 1'b1;
        masks[b][lag30[b % 2]] = 1'b1;
        masks[b][lag0[(b / 2) % 2]] = 1'b1;
        masks[b][60] = 1'b1;
      end
      // Software errors that the engine does not check
      masks[14][7] = 1'b0;
      masks[14][8] = 1'b0;
      masks[14][9] = 1'b0;
      masks[15][2] = 1'b1;
      masks[13][40] = 1'b0;
      masks[13][63] = 1'b0;
      masks[13][60] = 1'b0;
      load_lag_map(map);
      load_designated(masks);
      foreach (ingresses[i]) begin
        row = '1;
        if (ingresses[i] == 13) row &= ~((64'b1 << 3) | (64'b1 << 44));
        if (ingresses[i] == 40) row &= ~(64'b1 << 18);
        write_isolation(ingresses[i], row);
      end
      write_flood(0, '1);
      write_flood(1, 64'b1 << 60);
      write_flood(2, rng64() | rng64());
      write_gbitmap(0, '1);
      write_record(0, record_word(11'd0, 1'b0, 1'b1));
      write_node(200, node_word(11'd201, 1'b0, lag_target(1), node_rewrite(200)));
      write_node(201, node_word(11'd202, 1'b0, lag_target(5), node_rewrite(201)));
      write_node(202, node_word(11'd203, 1'b0, lag_target(12), node_rewrite(202)));
      write_node(203, node_word(11'd204, 1'b0, lag_target(30), node_rewrite(203)));
      write_node(204, node_word(11'd205, 1'b0, port_target(3), node_rewrite(204)));
      write_node(205, node_word(11'd206, 1'b0, lag_target(0), node_rewrite(205)));
      write_node(206, node_word(11'd207, 1'b0, {2'b11, 5'd17}, node_rewrite(206)));
      write_node(207, node_word(11'd0, 1'b1, port_target(60), node_rewrite(207)));
      write_record(1, record_word(11'd200, 1'b1, 1'b0));
      write_gbitmap(2, rng64() | rng64());
      write_record(2, record_word(11'd203, 1'b1, 1'b1));
      write_record(3, 32'h0000_0000);
      pol_send(2, (64'b1 << 18) | (64'b1 << 63) | (64'b1 << 27));
      wait_cycles(16);

      start_zero = sb.zero_count_releases;
      for (int b = 0; b < 16; b++) begin
        foreach (ingresses[i]) begin
          send_flood(rng_below(4), 0, ingresses[i], hash_for_bucket(4'(b)));
          send_group(rng_below(4), 1, ingresses[i], hash_for_bucket(4'(b)));
          send_group(rng_below(4), 2, ingresses[i], hash_for_bucket(4'(b)));
          send_flood(rng_below(4), 2, ingresses[i], hash_for_bucket(4'(b)));
          if (b % 4 == 0) send_group(rng_below(4), 0, ingresses[i], hash_for_bucket(4'(b)));
        end
        send_flood(rng_below(4), 1, 60, hash_for_bucket(4'(b)));
        if (b % 8 == 0) send_group(rng_below(4), 3, 13, hash_for_bucket(4'(b)));
        wait_drain();
      end
      // Everything masked by storm control
      pol_send(1, '1);
      wait_cycles(8);
      send_flood(1, 0, 13, rng32());
      send_group(1, 0, 2, rng32());
      wait_drain();
      pol_send(1, '0);
      wait_cycles(8);
      if (sb.zero_count_releases - start_zero < 20) bench_fail("zero-copy requests did not release with count 0");
      check_drops();

      // Every port in a LAG of two: port p with port p + 32, as LAG p % 32. Buckets 0 to 13
      // designate the members in turn, 14 designates both and 15 neither.
      foreach (map[p]) map[p] = {1'b1, 5'(p % 32)};
      for (int b = 0; b < 16; b++)
        for (int p = 0; p < 64; p++)
          masks[b][p] = b == 14 || (b < 14 && (p / 32) == (b + p % 32) % 2);
      load_lag_map(map);
      load_designated(masks);
      for (int p = 0; p < 64; p++) write_isolation(p, '1);
      for (int l = 0; l < 32; l++)
        write_node(300 + l, node_word(11'(301 + l), l == 31, {1'b1, 1'(rng32()), 5'(l)}, node_rewrite(300 + l)));
      write_record(4, record_word(11'd300, 1'b1, 1'b0));
      wait_cycles(16);
      for (int p = 0; p < 64; p++) begin
        send_flood(rng_below(4), 0, p, hash_for_bucket(4'(2 * rng_below(7))));
        send_flood(rng_below(4), 0, p, hash_for_bucket(4'(2 * rng_below(7) + 1)));
        if (p % 8 == 0) begin
          send_group(rng_below(4), 4, p, hash_for_bucket(4'(p / 8)));
          send_group(rng_below(4), 4, p, hash_for_bucket(4'(14 + (p / 8) % 2)));
          send_flood(rng_below(4), 0, p, hash_for_bucket(4'(14 + (p / 8) % 2)));
        end
        if (p % 4 == 3) wait_drain();
      end
      check_drops();
    endtask

    // Register map
    task test_apb();
      bit [15:0] unmapped[12] = '{16'h3BA0, 16'h3BFC, 16'h3C04, 16'h3C08, 16'h3C0C, 16'h3C28,
                                  16'h3FFC, 16'h6000, 16'h7FFC, 16'h8000, 16'hC000, 16'hFFFC};
      bit [31:0] data;
      int start_zero, ingress;
      ingress = 33;

      // Every table kind, written and read back, with address bits 1:0 set on some accesses
      write_flood(0, 64'h0123_4567_89AB_CDEF);
      write_flood(1023, 64'hFEDC_BA98_7654_3210);
      write_flood(517, 64'hA5A5_5A5A_0F0F_F0F0);
      write_gbitmap(0, 64'h1111_2222_3333_4444);
      write_gbitmap(511, 64'h8000_0000_0000_0001);
      write_record(0, 32'hFFFF_FFFF);
      write_record(511, 32'hA5A5_5A5A);
      write_isolation(0, 64'hDEAD_BEEF_CAFE_F00D);
      write_isolation(63, 64'h0000_FFFF_FFFF_0000);
      apb_write(ADDR_LAG, 32'hFFFF_FFFF);
      apb_write(ADDR_LAG + 16'd252 + 16'd3, 32'h0000_0125);
      write_designated(0, 64'h0F0F_0F0F_0F0F_0F0F);
      write_designated(15, 64'hFFFF_0000_0000_FFFF);
      write_node(0, 32'hFFFF_FFFF);
      write_node(2047, 32'h8000_0001);
      write_node(1000, 32'h1234_5678);
      apb_write(ADDR_FLIP_DATA, 32'h1234_5678);
      apb_write(ADDR_FLIP_CHECK, 32'hFFFF_FFFF);
      check64(ADDR_FLOOD);
      check64(ADDR_FLOOD + 16'(8 * 1023));
      apb_check(ADDR_FLOOD + 16'(8 * 517) + 16'd1);
      apb_check(ADDR_FLOOD + 16'(8 * 517) + 16'd7);
      check64(ADDR_GBITMAP);
      check64(ADDR_GBITMAP + 16'(8 * 511));
      apb_check(ADDR_GRECORD);
      apb_check(ADDR_GRECORD + 16'(4 * 511) + 16'd2);
      check64(ADDR_ISO);
      check64(ADDR_ISO + 16'(8 * 63));
      apb_check(ADDR_LAG);
      apb_check(ADDR_LAG + 16'd252);
      check64(ADDR_DESIG);
      check64(ADDR_DESIG + 16'(8 * 15));
      apb_check(ADDR_NODE);
      apb_check(ADDR_NODE + 16'(4 * 2047));
      apb_check(ADDR_NODE + 16'(4 * 1000) + 16'd3);
      apb_check(ADDR_FLIP_DATA);
      apb_check(ADDR_FLIP_CHECK);
      apb_write(ADDR_FLIP_DATA, '0);
      apb_write(ADDR_FLIP_CHECK, '0);
      apb_check(ADDR_FLIP_DATA);
      apb_check(ADDR_FLIP_CHECK);
      for (int c = 0; c < 4; c++) check64(ADDR_STORM + 16'(8 * c));
      apb_check(ADDR_STATUS);
      check_drops();

      // A low word is held until the high word writes the entry
      apb_write(ADDR_FLOOD + 16'(8 * 5), 32'h0BAD_F00D);
      check64(ADDR_FLOOD + 16'(8 * 1023));
      apb_write(ADDR_FLOOD + 16'(8 * 5) + 16'd4, 32'h600D_CAFE);
      check64(ADDR_FLOOD + 16'(8 * 5));
      apb_write(ADDR_GBITMAP + 16'(8 * 7), 32'h1357_9BDF);
      apb_check(ADDR_GBITMAP);
      apb_check(ADDR_GRECORD);
      apb_write(ADDR_GBITMAP + 16'(8 * 7) + 16'd4, 32'h2468_ACE0);
      check64(ADDR_GBITMAP + 16'(8 * 7));
      // One hold register serves every 64-bit table
      apb_write(ADDR_FLOOD + 16'(8 * 9), 32'h7777_1111);
      apb_write(ADDR_DESIG + 16'(8 * 3) + 16'd4, 32'h3333_9999);
      check64(ADDR_DESIG + 16'(8 * 3));
      apb_write(ADDR_ISO + 16'(8 * 12) + 16'd4, 32'h0000_0001);
      check64(ADDR_ISO + 16'(8 * 12));

      // Unmapped addresses: PSLVERR, no effect, read 0
      foreach (unmapped[i]) begin
        apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
        apb_expect_error(1'b0, unmapped[i], '0);
      end
      check64(ADDR_FLOOD);
      apb_check(ADDR_NODE);
      apb_check(ADDR_FLIP_DATA);
      apb_check(ADDR_FLIP_CHECK);
      apb_check(ADDR_STATUS);
      for (int c = 0; c < 4; c++) check64(ADDR_STORM + 16'(8 * c));

      // Storm masks: written by the policer only
      pol_send(0, 64'h0000_0000_0000_00F0);
      pol_send(1, 64'h8000_0000_0000_0001);
      pol_send(2, 64'hFFFF_FFFF_0000_0000);
      pol_send(3, 64'h0123_4567_89AB_CDEF);
      wait_cycles(20);
      for (int c = 0; c < 4; c++) check64(ADDR_STORM + 16'(8 * c));
      apb_write(ADDR_STORM + 16'd8, 32'h5555_5555);
      apb_write(ADDR_STORM + 16'd12, 32'hAAAA_AAAA);
      for (int c = 0; c < 4; c++) check64(ADDR_STORM + 16'(8 * c));
      for (int c = 0; c < 4; c++) pol_send(c, '0);
      wait_cycles(20);

      // STATUS: set by walks, cleared by writing ones
      load_plain();
      write_isolation(ingress, '1);
      apb_write(ADDR_FLIP_DATA, 32'h0000_0201);
      write_node(10, node_word(11'd0, 1'b1, port_target(4), node_rewrite(10)));
      apb_write(ADDR_FLIP_DATA, 32'h0000_0004);
      write_node(16, node_word(11'd0, 1'b1, port_target(20), node_rewrite(16)));
      apb_write(ADDR_FLIP_DATA, '0);
      for (int i = 0; i < 4; i++)
        write_node(12 + i, node_word(11'(12 + (i + 1) % 4), 1'b0, port_target(16 * i + 1), node_rewrite(12 + i)));
      write_record(10, record_word(11'd10, 1'b1, 1'b0));
      write_record(11, record_word(11'd12, 1'b1, 1'b0));
      write_record(12, record_word(11'd16, 1'b1, 1'b0));
      wait_cycles(16);
      start_zero = sb.zero_count_releases;
      send_group(0, 10, ingress, rng32());
      send_group(0, 11, ingress, rng32());
      send_group(0, 12, ingress, rng32());
      wait_drain(20000);
      if (sb.zero_count_releases - start_zero != 1) bench_fail("a walk stopped at its first node did not release 0");
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'h0000_0002);
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'h0000_0000);
      apb_check(ADDR_STATUS);
      apb_write(ADDR_STATUS, 32'h0000_0005);
      apb_check(ADDR_STATUS);

      // DROPS: a blocked port, then a write of any value clears the count
      write_flood(3, 64'b1 << 3);
      wait_cycles(16);
      credit_percent[3] = 0;
      sb.drop_ok_mask = 64'b1 << 3;
      for (int i = 0; i < 30; i++) send_flood(i % 4, 3, ingress, rng32());
      wait_released();
      wait_cycles(50);
      check_drops();
      apb_write(ADDR_DROPS + 16'd8, 32'h1234_5678);
      check_drops();
      apb_write(ADDR_DROPS, 32'h0000_0000);
      check_drops();
      credit_percent[3] = 100;
      wait_drain();
      check_drops();
      sb.drop_ok_mask = '0;

      // PSLVERR while the core is in reset, and no effect
      vif.rst_n = 1'b0;
      repeat (5) @(posedge vif.apb_clk);
      apb_expect_error(1'b1, ADDR_FLOOD, 32'h0);
      apb_expect_error(1'b1, ADDR_FLOOD + 16'd4, 32'h0);
      apb_expect_error(1'b0, ADDR_FLOOD, '0);
      apb_expect_error(1'b1, ADDR_FLIP_DATA, 32'hFFFF_FFFF);
      apb_expect_error(1'b0, ADDR_STATUS, '0);
      @(negedge vif.clk);
      vif.rst_n = 1'b1;
      apb_check(ADDR_FLOOD);
      check64(ADDR_FLOOD);
      apb_check(ADDR_FLIP_DATA);
      for (int c = 0; c < 4; c++) check64(ADDR_STORM + 16'(8 * c));
      apb_check(ADDR_STATUS);
      check_drops();
      apb_read(ADDR_GRECORD + 16'(4 * 511), data);
    endtask

    // Drop flags of STATUS
    task expect_flags(bit [3:0] flags, string after);
      bit [31:0] data;
      apb_read(ADDR_STATUS, data);
      if (data[ST_DROPPED +: 4] != flags)
        bench_fail($sformatf("STATUS drop flags %b after %s, expected %b", data[ST_DROPPED +: 4], after, flags));
    endtask

    function bit [31:0] flag_bit(int q);
      return 32'b1 << (ST_DROPPED + q);
    endfunction

    // One copy for the full queue of quadrant q, presented offset clk cycles after a falling
    // apb_clk edge, and a STATUS write whose setup phase starts 30 ns (27 clk cycles) after
    // that edge. The write clears the flag of q, or writes ones to every other bit.
    task meet_trial(int q, int ingress, bit clearing, int offset, output bit flag, output bit met);
      bit [31:0] data;
      int meets_before;
      meets_before = clearing ? clear_meets[q] : write_meets[q];
      @(negedge vif.apb_clk);
      fork
        begin
          repeat (3) @(posedge vif.apb_clk);
          apb_write(ADDR_STATUS, clearing ? flag_bit(q) : 32'h7F & ~flag_bit(q));
        end
        begin
          repeat (offset) @(negedge vif.clk);
          send_flood(rng_below(4), 40 + q, ingress, rng32());
        end
      join
      wait_released();
      apb_read(ADDR_STATUS, data);
      flag = data[ST_DROPPED + q];
      met = (clearing ? clear_meets[q] : write_meets[q]) != meets_before;
      if (met && !flag)
        bench_fail($sformatf("quadrant %0d dropped a copy in the cycle in which a STATUS write of %0s took effect, and its flag is clear",
                             q, clearing ? "its flag" : "the other bits"));
    endtask

    task test_status();
      // At 1.111 ns the drop meets the write at offset 26
      localparam int FIRST_OFFSET = 18;
      localparam int OFFSETS = 16;
      int ingress, blocked[4], order[4];
      bit [3:0] left;
      bit [63:0] blocked_mask;
      bit flag, met;
      string outcome;
      int cleared, kept, meets;

      ingress = 62;
      load_plain();
      write_isolation(ingress, '1);
      blocked_mask = '0;
      for (int q = 0; q < 4; q++) begin
        blocked[q] = 16 * q + 9;
        blocked_mask[blocked[q]] = 1'b1;
        write_flood(40 + q, 64'b1 << blocked[q]);
      end
      wait_cycles(16);
      wait_drain();
      apb_write(ADDR_STATUS, 32'h0000_007F);
      expect_flags(4'b0000, "a write of ones to every flag");

      // Each quadrant alone: 8 copies leave on credits, 16 wait and the rest are dropped
      for (int q = 0; q < 4; q++) begin
        credit_percent[blocked[q]] = 0;
        sb.drop_ok_mask = 64'b1 << blocked[q];
        for (int i = 0; i < 28; i++) send_flood(rng_below(4), 40 + q, ingress, rng32());
        wait_released();
        expect_flags(4'b1 << q, $sformatf("drops at port %0d only", blocked[q]));
        check_drops();
        credit_percent[blocked[q]] = 100;
        wait_drain();
        sb.drop_ok_mask = '0;
        expect_flags(4'b1 << q, "the queue drained");
        apb_write(ADDR_STATUS, flag_bit(q));
        expect_flags(4'b0000, $sformatf("a write of one to the flag of quadrant %0d", q));
      end

      // Every flag set, then cleared one at a time while the queues stay full
      set_credits(100);
      foreach (blocked[q]) credit_percent[blocked[q]] = 0;
      sb.drop_ok_mask = blocked_mask;
      for (int i = 0; i < 26; i++)
        for (int q = 0; q < 4; q++) send_flood(rng_below(4), 40 + q, ingress, rng32());
      wait_released();
      expect_flags(4'b1111, "drops in every quadrant");
      clear_drops();
      expect_flags(4'b1111, "a write to every DROPS counter");
      apb_write(ADDR_STATUS, 32'h0000_0007);
      apb_write(ADDR_STATUS, 32'h0000_0000);
      expect_flags(4'b1111, "writes of zeros to the drop flags");
      order = '{2, 0, 3, 1};
      left = 4'b1111;
      foreach (order[i]) begin
        apb_write(ADDR_STATUS, flag_bit(order[i]) | (rng32() & 32'hFFFF_FF80));
        left[order[i]] = 1'b0;
        expect_flags(left, $sformatf("a write of one to the flag of quadrant %0d", order[i]));
      end
      check_drops();

      // A drop in the cycle in which a STATUS write takes effect. The copy's request is
      // presented one clk cycle later in each trial, so that the drop moves across the cycle
      // in which the write lands. Only the monitor bound in by hand sees that cycle; without
      // it the sweep must at least show both outcomes of a clear.
      for (int q = 0; q < 4; q++) begin
        outcome = "";
        cleared = 0;
        kept = 0;
        meets = 0;
        for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
          meet_trial(q, ingress, 1'b1, offset, flag, met);
          outcome = {outcome, met ? (flag ? "M" : "m") : (flag ? "1" : "0")};
          if (flag) kept++;
          else cleared++;
          if (met) meets++;
        end
        $display("NOTE quadrant %0d, clearing write, flag after offsets %0d to %0d: %s", q, FIRST_OFFSET,
                 FIRST_OFFSET + OFFSETS - 1, outcome);
        if (cleared == 0 || kept == 0)
          bench_fail($sformatf("the drops of quadrant %0d did not move across the cycle of the clearing write (%s)",
                               q, outcome));
        if (meet_watched && meets == 0)
          bench_fail($sformatf("no drop of quadrant %0d met the clearing write", q));
      end

      // The same with a write of ones to every other bit: the flag must not lose the drop
      for (int q = 0; q < 4; q++) begin
        outcome = "";
        meets = 0;
        for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
          apb_write(ADDR_STATUS, flag_bit(q));
          meet_trial(q, ingress, 1'b0, offset, flag, met);
          outcome = {outcome, met ? (flag ? "M" : "m") : (flag ? "1" : "0")};
          if (met) meets++;
        end
        $display("NOTE quadrant %0d, write of the other bits, flag after offsets %0d to %0d: %s", q, FIRST_OFFSET,
                 FIRST_OFFSET + OFFSETS - 1, outcome);
        if (meet_watched && meets == 0)
          bench_fail($sformatf("no drop of quadrant %0d met a write of the other bits", q));
      end
      if (!meet_watched)
        $display("NOTE the cycle in which a STATUS write takes effect is not seen without the monitor of the drop flags");

      check_drops();
      set_credits(100);
      wait_drain();
      sb.drop_ok_mask = '0;
      apb_write(ADDR_STATUS, 32'h0000_007F);
      expect_flags(4'b0000, "the last clear");
    endtask

    // Core reset in mid-traffic
    task reset_traffic(int ingress, int count);
      for (int i = 0; i < count; i++)
        case (rng_below(5))
          0, 1: send_flood(rng_below(4), 0, ingress, rng32());
          2: send_flood(rng_below(4), 1, ingress, rng32());
          3: send_group(rng_below(4), 1 + rng_below(2), ingress, rng32());
          default: send_group(rng_below(4), 2, ingress, rng32());
        endcase
    endtask

    task reset_setup(int ingress_a, int ingress_b);
      bit [5:0] map[64];
      bit [63:0] masks[16];
      foreach (map[p]) map[p] = '0;
      map[6] = {1'b1, 5'd2};
      map[22] = {1'b1, 5'd2};
      for (int b = 0; b < 16; b++) begin
        masks[b] = '1;
        masks[b][b % 2 ? 6 : 22] = 1'b0;
      end
      load_lag_map(map);
      load_designated(masks);
      write_isolation(ingress_a, '1);
      write_isolation(ingress_b, '1);
      write_flood(0, '1);
      write_flood(1, rng64());
      for (int i = 0; i < 20; i++) begin
        rnd_node[i] = node_word(11'(i + 1), i == 19, i == 4 ? lag_target(2) : port_target((i * 13) % 64),
                                node_rewrite(i));
        write_node(i, rnd_node[i]);
      end
      write_gbitmap(1, rng64());
      write_record(1, record_word(11'd0, 1'b1, 1'b1));
      write_record(2, record_word(11'd10, 1'b1, 1'b0));
    endtask

    task test_reset_core();
      int ingress_a, ingress_b, quadrant_busy, tries;
      bit [31:0] data;
      ingress_a = 30;
      ingress_b = 31;
      reset_setup(ingress_a, ingress_b);
      apb_write(ADDR_FLIP_DATA, 32'h0000_0008);
      write_node(20, node_word(11'd0, 1'b1, port_target(9), node_rewrite(20)));
      write_record(3, record_word(11'd20, 1'b1, 1'b0));
      apb_write(ADDR_FLIP_CHECK, 32'h0000_0011);
      wait_cycles(16);
      pol_send(0, 64'hFFFF_0000_FFFF_0000);
      pol_send(3, 64'h0000_00FF_0000_0000);
      wait_cycles(8);

      for (int round = 0; round < 2; round++) begin
        // Slow credits, so that every link has copies waiting
        sb.drop_ok_mask = '1;
        set_credits(round == 0 ? 15 : 40);
        reset_traffic(round ? ingress_b : ingress_a, 240);

        // One port of each quadrant returns no credits, so that every drop flag is set before
        // rst_n falls. The walk with a flipped node is sent only after these reads, because
        // the model sets its STATUS bit at acceptance.
        for (int q = 0; q < 4; q++) credit_percent[16 * q + 3 + round] = 0;
        tries = 0;
        do begin
          apb_read(ADDR_STATUS, data);
          if (++tries > 40)
            bench_fail($sformatf("drop flags %b: not every quadrant dropped a copy in the traffic before rst_n",
                                 data[ST_DROPPED +: 4]));
        end while (data[ST_DROPPED +: 4] != 4'b1111);
        send_group(1, 3, ingress_a, rng32());
        tries = 0;
        do begin
          wait_cycles(8);
          if (++tries > 2000) bench_fail("the links never all held waiting copies");
          quadrant_busy = 0;
          for (int q = 0; q < 4; q++) begin
            int waiting;
            waiting = 0;
            for (int i = 0; i < 16; i++) waiting += sb.outstanding[16 * q + i];
            if (waiting >= 4 && sb.copies_on_link[q] > 0) quadrant_busy++;
          end
        end while (quadrant_busy < 4 || sb.accepted_total < 40);
        repeat (rng_below(8)) @(posedge vif.clk);
        #(period_ns * (0.1 + 0.1 * rng_below(8)));

        // rst_n alone; the request driver keeps presenting throughout
        vif.rst_n = 1'b0;
        withdraw_request = 1'b1;
        repeat (2) @(posedge vif.clk_pre);
        send_q.delete();
        presenting = 1'b0;
        set_credits(0);
        sb.clear_port_counts();
        for (int i = 0; i < 20; i++)
          send_flood(i % 2 ? 0 : 1, 0, i % 2 ? ingress_a : ingress_b, hash_for_bucket(4'((i / 2) % 2)));
        pol_send(1, '1);
        pol_send(2, 64'h0000_0000_FFFF_FFFF);
        repeat (5) @(posedge vif.apb_clk);
        apb_expect_error(1'b0, ADDR_STATUS, '0);
        apb_expect_error(1'b1, ADDR_FLIP_DATA, 32'hFFFF_FFFF);
        repeat (2) @(posedge vif.apb_clk);
        #(period_ns * 0.4);
        vif.rst_n = 1'b1;

        // Credits restart at 8: with no credits returned, each port gets exactly 8 copies
        wait_released();
        wait_cycles(200);
        for (int p = 0; p < 64; p++)
          if (sb.copies_at_port[p] != 8)
            bench_fail($sformatf("port %0d sent %0d copies after a core reset with no credits returned, not 8", p,
                                 sb.copies_at_port[p]));
        for (int c = 0; c < 4; c++) check64(ADDR_STORM + 16'(8 * c));
        apb_check(ADDR_STATUS);
        expect_flags(4'b0000, "rst_n with every drop flag set, and no drop since");
        apb_check(ADDR_FLIP_DATA);
        apb_check(ADDR_FLIP_CHECK);
        check_drops();
        set_credits(100);
        wait_drain();
        check_drops();

        // Tables kept
        check64(ADDR_FLOOD);
        check64(ADDR_FLOOD + 16'd8);
        apb_check(ADDR_GRECORD + 16'd4);
        apb_check(ADDR_NODE + 16'd20);
        apb_check(ADDR_NODE + 16'd80);
        check64(ADDR_DESIG + 16'd8);
        apb_check(ADDR_LAG + 16'd24);

        // Traffic again
        sb.drop_ok_mask = '0;
        reset_traffic(ingress_a, 80);
        send_group(1, 3, ingress_a, rng32());
        wait_drain();
      end
      write_node(21, node_word(11'd0, 1'b1, port_target(11), node_rewrite(21)));
      apb_check(ADDR_NODE + 16'(4 * 21));
      write_record(4, record_word(11'd21, 1'b1, 1'b0));
      wait_cycles(16);
      send_group(0, 4, ingress_a, rng32());
      wait_drain();
      apb_check(ADDR_STATUS);
    endtask

    // APB reset in mid-access and mid-traffic
    task background_traffic(int ingress);
      bg_running++;
      while (!bg_stop) begin
        if (send_q.size() < 6) reset_traffic(ingress, 4);
        wait_cycles(4);
      end
      bg_running--;
    endtask

    task interrupted_write(bit [15:0] address, bit [31:0] data, int cycles, real offset_ns);
      bit [31:0] rdata;
      int outcome;
      fork
        apb_xfer(1'b1, address, data, rdata, outcome);
      join_none
      wait (vif.apb_psel === 1'b1);
      @(posedge vif.apb_clk);
      repeat (cycles) @(posedge vif.apb_clk);
      #(offset_ns);
    endtask

    task test_reset_apb();
      int ingress, outcome;
      longint c0, a0;
      bit [31:0] data;
      ingress = 30;
      reset_setup(ingress, 31);
      for (int j = 0; j < 10; j++) write_record(100 + j, 32'h0001_0000 * j);
      for (int j = 0; j < 10; j++) write_record(200 + j, 32'h0);
      apb_check(ADDR_GRECORD + 16'(4 * 100));
      // A corrected error sets STATUS, which the APB resets must leave alone
      apb_write(ADDR_FLIP_DATA, 32'h0000_0020);
      write_node(30, node_word(11'd0, 1'b1, port_target(3), node_rewrite(30)));
      apb_write(ADDR_FLIP_DATA, '0);
      write_record(7, record_word(11'd30, 1'b1, 1'b0));
      wait_cycles(16);
      send_group(0, 7, ingress, rng32());
      wait_drain();
      apb_check(ADDR_STATUS);
      for (int p = 0; p < 64; p++) credit_percent[p] = 60 + rng_below(41);
      sb.drop_ok_mask = '1;
      bg_stop = 1'b0;
      fork
        background_traffic(ingress);
      join_none
      wait_cycles(200);

      for (int j = 0; j < 10; j++) begin
        // Writes cut at each cycle of the transfer; the last two cut a read and an idle bus
        if (j < 8) interrupted_write(ADDR_GRECORD + 16'(4 * (100 + j)), 32'hC0DE_0000 + j, j, 1.0 + 2.0 * (j % 4));
        else if (j == 8) begin
          fork
            apb_xfer(1'b0, ADDR_GRECORD + 16'(4 * 100), 32'h0, data, outcome);
          join_none
          wait (vif.apb_psel === 1'b1);
          repeat (2) @(posedge vif.apb_clk);
          #3.0;
        end else begin
          wait (!apb_lock);
          #4.0;
        end
        vif.apb_rst_n = 1'b0;
        c0 = vif.clk_edges;
        a0 = vif.apb_edges;
        hold_minimum(c0, a0, j % 3);
        wait (!apb_lock);
        if (j % 2) @(negedge vif.apb_clk);
        else #(0.5 + 0.9 * j);
        vif.apb_rst_n = 1'b1;
        apb_write(ADDR_GRECORD + 16'(4 * (200 + j)), 32'h5A00_0000 + j);
        apb_check(ADDR_GRECORD + 16'(4 * (200 + j)));
        apb_check(ADDR_GRECORD + 16'(4 * (100 + j)));
        wait_cycles(rng_below(100));
      end

      // An access in the first cycle after apb_rst_n rises
      for (int j = 0; j < 3; j++) begin
        @(negedge vif.apb_clk);
        vif.apb_rst_n = 1'b0;
        c0 = vif.clk_edges;
        a0 = vif.apb_edges;
        hold_minimum(c0, a0, 0);
        @(posedge vif.apb_clk);
        #(1.0 + 3.0 * j);
        vif.apb_rst_n = 1'b1;
        apb_xfer(1'b1, ADDR_GRECORD + 16'(4 * (210 + j)), 32'h0F00_0000 + j, data, outcome, 1'b1);
        if (outcome != APB_OK) bench_fail("the first access after apb_rst_n rose did not complete normally");
        apb_xfer(1'b0, ADDR_GRECORD + 16'(4 * (210 + j)), 32'h0, data, outcome);
        if (outcome != APB_OK) bench_fail("the second access after apb_rst_n rose did not complete normally");
      end

      bg_stop = 1'b1;
      wait (bg_running == 0);
      set_credits(100);
      wait_drain();
      check_drops();
      apb_check(ADDR_STATUS);
    endtask

    // Minimum-length resets from a random start
    task min_request_check(int ingress);
      send_flood(rng_below(4), 0, ingress, rng32());
      send_group(rng_below(4), 300, ingress, rng32());
      wait_drain();
    endtask

    task test_reset_min();
      int ingress, outcome;
      longint c0, a0;
      bit [31:0] data, value;
      ingress = 20;

      // Both resets have just been released after their minimum length: access at once
      apb_xfer(1'b1, ADDR_FLIP_DATA, 32'h0, data, outcome, 1'b1);
      load_plain();
      write_isolation(ingress, '1);
      write_flood(0, rng64());
      for (int i = 0; i < 4; i++)
        write_node(i, node_word(11'(i + 1), i == 3, port_target(rng_below(64)), node_rewrite(i)));
      write_gbitmap(300, rng64());
      write_record(300, record_word(11'd0, 1'b1, 1'b1));
      wait_cycles(16);
      min_request_check(ingress);

      // Each reset alone and both together, with accesses in the first cycle after
      for (int mode = 0; mode < 3; mode++) begin
        send_flood(rng_below(4), 0, ingress, rng32());
        wait_cycles(rng_below(6));
        #(period_ns * 0.3);
        if (mode != 1) vif.rst_n = 1'b0;
        if (mode != 0) vif.apb_rst_n = 1'b0;
        c0 = vif.clk_edges;
        a0 = vif.apb_edges;
        // Presented during the reset, so from the first cycle after it
        if (mode != 1) begin
          withdraw_request = 1'b1;
          send_flood(rng_below(4), 0, ingress, rng32());
          send_group(rng_below(4), 300, ingress, rng32());
        end
        hold_minimum(c0, a0, 0);
        vif.rst_n = 1'b1;
        vif.apb_rst_n = 1'b1;
        apb_xfer(1'b0, ADDR_GRECORD + 16'(4 * 300), 32'h0, data, outcome, 1'b1);
        if (mode == 1 && outcome != APB_OK) bench_fail("the first access after apb_rst_n rose failed");
        wait_drain();
        min_request_check(ingress);
      end

      // A reset in each cycle of an APB write: APB alone, both, then the core alone in clk steps
      for (int mode = 0; mode < 3; mode++) begin
        int steps;
        steps = mode == 2 ? 24 : 9;
        for (int j = 0; j < steps; j++) begin
          value = record_word(11'(rng_below(4)), 1'b1, 1'(j % 2));
          value[31:13] = 19'(mode * 64 + j + 1);
          fork
            apb_xfer(1'b1, ADDR_GRECORD + 16'(4 * 300), value, data, outcome);
          join_none
          wait (vif.apb_psel === 1'b1);
          @(posedge vif.apb_clk);
          if (mode == 2) begin
            repeat (3 * j) @(posedge vif.clk);
            #(period_ns * 0.3);
          end else begin
            repeat (j) @(posedge vif.apb_clk);
            #(1.5 + 1.0 * (j % 7));
          end
          if (mode != 0) vif.rst_n = 1'b0;
          if (mode != 2) vif.apb_rst_n = 1'b0;
          c0 = vif.clk_edges;
          a0 = vif.apb_edges;
          if (mode != 0) begin
            withdraw_request = 1'b1;
            send_flood(rng_below(4), 0, ingress, rng32());
          end
          hold_minimum(c0, a0, 0);
          vif.rst_n = 1'b1;
          wait (!apb_lock);
          vif.apb_rst_n = 1'b1;
          apb_check(ADDR_GRECORD + 16'(4 * 300));
          wait_cycles(16);
          min_request_check(ingress);
        end
      end
    endtask

    // rst_n falling in each phase of a request transfer and of egress and release cycles
    function bit phase_hit(int condition);
      case (condition)
        0: return vif.req_valid === 1'b1 && vif.req_ready === 1'b1;
        1: return vif.rel_valid === 1'b1;
        2: return vif.eg0_valid === 1'b1;
        3: return vif.eg1_valid === 1'b1;
        4: return vif.eg2_valid === 1'b1;
        5: return vif.eg3_valid === 1'b1;
        default: return vif.req_valid === 1'b1 && vif.req_ready === 1'b0;
      endcase
    endfunction

    task test_reset_phase();
      real fractions[3] = '{0.15, 0.42, 0.85};
      int ingress, missed;
      longint c0, a0;
      bit hit;
      ingress = 30;
      reset_setup(ingress, 31);
      for (int i = 20; i < 84; i++) begin
        rnd_node[i] = node_word(11'(i + 1), i == 83, port_target((i * 5) % 64), node_rewrite(i));
        write_node(i, rnd_node[i]);
      end
      write_record(5, record_word(11'd20, 1'b1, 1'b0));
      wait_cycles(16);
      missed = 0;
      for (int condition = 0; condition < 7; condition++)
        foreach (fractions[f]) begin
          sb.drop_ok_mask = '0;
          if (condition == 6) for (int i = 0; i < 24; i++) send_group(rng_below(4), 5, ingress, rng32());
          else reset_traffic(ingress, 40);
          hit = 1'b0;
          for (int n = 0; n < 3000 && !hit; n++) begin
            @(posedge vif.clk);
            #(period_ns * fractions[f]);
            if (n > 4 && phase_hit(condition)) hit = 1'b1;
          end
          if (!hit) begin
            missed++;
            $display("NOTE reset phase %0d at %0.2f of the cycle was not reached", condition, fractions[f]);
            wait_drain(20000);
            continue;
          end
          vif.rst_n = 1'b0;
          withdraw_request = 1'b1;
          c0 = vif.clk_edges;
          a0 = vif.apb_edges;
          repeat (2) @(posedge vif.clk_pre);
          send_q.delete();
          presenting = 1'b0;
          send_flood(rng_below(4), 0, ingress, rng32());
          send_group(rng_below(4), 1, ingress, rng32());
          hold_minimum(c0, a0, rng_below(2));
          #(period_ns * 0.1 * rng_below(10));
          vif.rst_n = 1'b1;
          wait_drain(20000);
        end
      if (missed > 3) bench_fail($sformatf("%0d reset phases were never reached", missed));
    endtask
  endclass

endpackage
