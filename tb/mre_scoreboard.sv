// Matches every egress copy and release against the expected copies of the accepted requests
package mre_scoreboard_pkg;
  import mre_tb_pkg::*;
  import mre_outcome_pkg::*;
  import mre_model_pkg::*;

  class mre_scoreboard;
    mre_model   model;
    mre_outcome live[int];
    accept_t    pending_accepts[$];
    event_t     pending_events[$];

    // A request is matched three edges after it is accepted, once every policer update
    // that may apply to it has been seen; outputs are matched on the same delayed timeline.
    localparam int DELAY = 3;

    int        next_seq;
    int        outstanding[64];
    longint    last_full[64];
    int        credit[64];
    int        last_bitmap_seq[64];
    int        last_node_seq[longint];
    bit [63:0] drop_ok_mask;
    int        node_use[int];

    int        copies_at_port[64];
    int        copies_on_link[4];
    longint    accepted_total;
    longint    released_total;
    longint    copies_total;
    longint    zero_count_releases;
    longint    drops_seen;
    longint    raced;

    function new(mre_model m);
      model = m;
      next_seq = 1;
      drop_ok_mask = '0;
      accepted_total = 0;
      released_total = 0;
      copies_total = 0;
      zero_count_releases = 0;
      drops_seen = 0;
      raced = 0;
      for (int p = 0; p < 64; p++) begin
        last_bitmap_seq[p] = 0;
        copies_at_port[p] = 0;
      end
      for (int q = 0; q < 4; q++) copies_on_link[q] = 0;
      clear_flight();
    endfunction

    function void clear_flight();
      live.delete();
      node_use.delete();
      pending_accepts.delete();
      pending_events.delete();
      for (int p = 0; p < 64; p++) begin
        outstanding[p] = 0;
        last_full[p] = -1;
        credit[p] = 8;
      end
    endfunction

    // Core reset: what was sampled before it is still matched, then everything in flight is forgotten
    function void core_reset(longint k);
      process_through(k - 1);
      clear_flight();
      model.core_reset(k);
    endfunction

    function void clear_port_counts();
      for (int p = 0; p < 64; p++) copies_at_port[p] = 0;
      for (int q = 0; q < 4; q++) copies_on_link[q] = 0;
    endfunction

    function void accept(bit [95:0] data, longint k);
      accept_t a;
      a.edge_index = k;
      a.data = data;
      pending_accepts.push_back(a);
    endfunction

    // Checks that need no request: parity and credits
    function void link_copy(int link, bit [39:0] data, longint k);
      event_t e;
      int port;
      port = link * 16 + int'(data[35:32]);
      if (data[39:36] != egress_parity(data[31:0]))
        bench_fail($sformatf("link %0d: parity %h of word %010h, expected %h", link, data[39:36], data,
                             egress_parity(data[31:0])));
      credit[port]--;
      if (credit[port] < 0)
        bench_fail($sformatf("port %0d got a copy (handle %05h) with no credit left", port, data[31:12]));
      copies_at_port[port]++;
      copies_on_link[link]++;
      copies_total++;
      e.edge_index = k;
      e.is_release = 0;
      e.link = link;
      e.data = data;
      e.handle = data[31:12];
      e.count = 0;
      pending_events.push_back(e);
    endfunction

    function void credit_return(int port);
      credit[port]++;
      if (credit[port] > 8) bench_fail($sformatf("bench: returned more credits than port %0d was given", port));
    endfunction

    function void release_seen(bit [19:0] handle, int count, longint k);
      event_t e;
      e.edge_index = k;
      e.is_release = 1;
      e.link = 0;
      e.data = '0;
      e.handle = handle;
      e.count = count;
      pending_events.push_back(e);
    endfunction

    function void advance(longint k);
      process_through(k - DELAY);
    endfunction

    function void process_through(longint t);
      while (pending_accepts.size() > 0 && pending_accepts[0].edge_index <= t)
        finalize(pending_accepts.pop_front());
      while (pending_events.size() > 0 && pending_events[0].edge_index <= t)
        handle_event(pending_events.pop_front());
      for (int p = 0; p < 64; p++)
        if (outstanding[p] >= 17) last_full[p] = t;
    endfunction

    function void finalize(accept_t a);
      mre_outcome o;
      o = model.expect_request(a.data, a.edge_index);
      o.seq = next_seq++;
      if (live.exists(int'(o.handle)))
        bench_fail($sformatf("bench: handle %05h reused while in flight", o.handle));
      if (!o.rewrite[11])
        bench_fail("bench: request rewrite indexes must have bit 11 set");
      o.compute_reserve();
      for (int p = 0; p < 64; p++) outstanding[p] += o.reserve[p];
      model.status |= o.status;
      foreach (o.visited[i])
        if (node_use.exists(o.visited[i])) node_use[o.visited[i]]++;
        else node_use[o.visited[i]] = 1;
      live[int'(o.handle)] = o;
      accepted_total++;
    endfunction

    function void handle_event(event_t e);
      mre_outcome o;
      if (!live.exists(int'(e.handle))) begin
        if (e.is_release)
          bench_fail($sformatf("release of handle %05h (count %0d), which is not in flight", e.handle, e.count));
        bench_fail($sformatf("link %0d: copy %010h for port %0d with handle %05h, which is not in flight",
                             e.link, e.data, e.link * 16 + int'(e.data[35:32]), e.handle));
      end
      o = live[int'(e.handle)];
      if (e.is_release) on_release(o, e.count, e.edge_index);
      else on_copy(o, e.link * 16 + int'(e.data[35:32]), e.data[11:0]);
    endfunction

    function void on_copy(mre_outcome o, int port, bit [11:0] rewrite);
      bit [17:0] key;
      longint order_key;
      int visit;
      if (rewrite[11]) begin
        mask_queue_t keep;
        if (rewrite != o.rewrite)
          bench_fail($sformatf("bitmap copy of handle %05h at port %0d has rewrite %03h, expected %03h",
                               o.handle, port, rewrite, o.rewrite));
        if (o.seen_bitmap[port])
          bench_fail($sformatf("second bitmap copy of handle %05h at port %0d", o.handle, port));
        foreach (o.candidates[i])
          if (o.candidates[i][port]) keep.push_back(o.candidates[i]);
        if (keep.size() == 0)
          bench_fail($sformatf("bitmap copy of handle %05h at port %0d was not expected: %s", o.handle, port,
                               o.describe()));
        o.candidates = keep;
        o.seen_bitmap[port] = 1'b1;
        if (o.seq <= last_bitmap_seq[port])
          bench_fail($sformatf("port %0d: bitmap copy of handle %05h left after one of a later request",
                               port, o.handle));
        last_bitmap_seq[port] = o.seq;
      end else begin
        key = {6'(port), rewrite};
        if (!o.list_left.exists(key) || o.list_left[key] == 0)
          bench_fail($sformatf("list copy of handle %05h at port %0d with rewrite %03h was not expected: %s",
                               o.handle, port, rewrite, o.describe()));
        o.list_left[key]--;
        // Walks of one group reach each node at the same steps: the k-th copy that a
        // node sends to a port leaves in request order among them
        visit = o.node_visits.exists(key) ? o.node_visits[key] + 1 : 1;
        o.node_visits[key] = visit;
        order_key = {2'd0, o.group, 12'(visit), key};
        if (last_node_seq.exists(order_key) && o.seq < last_node_seq[order_key])
          bench_fail($sformatf("port %0d: list copy %0d of handle %05h from node rewrite %03h left after one of a later request",
                               port, visit, o.handle, rewrite));
        last_node_seq[order_key] = o.seq;
      end
      o.seen++;
      if (o.reserve[port] > 0) begin
        o.reserve[port]--;
        outstanding[port]--;
      end
      if (o.released) begin
        if (o.seen > o.count)
          bench_fail($sformatf("handle %05h: more copies at egress than its release count %0d", o.handle, o.count));
        if (o.seen == o.count) resolve(o);
      end
    endfunction

    function void on_release(mre_outcome o, int count, longint k);
      if (o.released) bench_fail($sformatf("second release of handle %05h", o.handle));
      o.released = 1;
      o.release_edge = k;
      o.count = count;
      released_total++;
      if (count > o.max_copies())
        bench_fail($sformatf("release of handle %05h counts %0d copies, at most %0d expected: %s",
                             o.handle, count, o.max_copies(), o.describe()));
      if (o.seen > count)
        bench_fail($sformatf("release of handle %05h counts %0d copies, %0d already seen", o.handle, count, o.seen));
      for (int p = 0; p < 64; p++)
        o.drop_ok[p] = drop_ok_mask[p] && last_full[p] >= o.accept_edge;
      if (count == 0) zero_count_releases++;
      if (o.seen == count) resolve(o);
    endfunction

    // All queued copies have left: whatever is still unseen must have been dropped at a full queue
    function void resolve(mre_outcome o);
      bit [63:0] list_ports, unseen;
      int list_quadrant[4], low[4], high[4], n[4];
      bit found;
      list_ports = '0;
      for (int q = 0; q < 4; q++) begin
        list_quadrant[q] = 0;
        low[q] = 1 << 30;
        high[q] = 0;
      end
      foreach (o.list_left[key])
        if (o.list_left[key] > 0) begin
          list_ports[key[17:12]] = 1'b1;
          list_quadrant[key[17:16]] += o.list_left[key];
        end
      found = 0;
      foreach (o.candidates[i]) begin
        unseen = o.candidates[i] & ~o.seen_bitmap;
        if (((unseen | list_ports) & ~o.drop_ok) != 0) continue;
        found = 1;
        for (int q = 0; q < 4; q++) begin
          n[q] = $countones(unseen[16 * q +: 16]) + list_quadrant[q];
          if (n[q] < low[q]) low[q] = n[q];
          if (n[q] > high[q]) high[q] = n[q];
        end
      end
      if (!found)
        bench_fail($sformatf("copies missing at egress, not allowed as drops: %s (drop allowed at %016h)",
                             o.describe(), o.drop_ok));
      model.add_drops(low, high, o.accept_edge, o.release_edge);
      if (o.base_values.size() > 1 || o.iso_values.size() > 1 || o.storm_values.size() > 1) raced++;
      for (int q = 0; q < 4; q++) drops_seen += low[q];
      for (int p = 0; p < 64; p++) outstanding[p] -= o.reserve[p];
      foreach (o.visited[i]) node_use[o.visited[i]]--;
      live.delete(int'(o.handle));
    endfunction

    // A table write has started.  Requests not yet released may see the new value of a
    // membership, group bitmap or isolation entry; the bench races no other table.
    function void table_write_started();
      int id, kind, index;
      bit [63:0] value, previous;
      mre_outcome o;
      if (!model.pend_version) return;
      id = model.pend_id;
      kind = id / 4096;
      index = id % 4096;
      value = model.history[id][model.history[id].size() - 1].value;
      previous = ~value;
      if (model.history[id].size() > 1) previous = model.history[id][model.history[id].size() - 2].value;
      if (kind == T_FLOOD || kind == T_GBITMAP || kind == T_ISO) begin
        foreach (live[h]) begin
          o = live[h];
          if (o.released) continue;
          if (kind == T_ISO && o.iso_id == id) mre_outcome::add_value(o.iso_values, value);
          else if (kind != T_ISO && o.base_id == id) mre_outcome::add_value(o.base_values, value);
          else continue;
          o.rebuild();
          grow_reserve(o);
        end
        return;
      end
      if (value == previous) return;
      if (kind == T_NODE && node_use.exists(index) && node_use[index] > 0)
        bench_fail($sformatf("bench: node %0d rewritten with a new word during a walk", index));
      foreach (live[h]) begin
        if (live[h].released) continue;
        if (kind == T_LAG || kind == T_DESIG || (kind == T_GRECORD && live[h].record_id == id))
          bench_fail($sformatf("bench: %s %0d rewritten while a request that reads it is in flight",
                               mre_model::table_name(kind), index));
      end
    endfunction

    function void grow_reserve(mre_outcome o);
      bit [63:0] any, added;
      any = '0;
      foreach (o.candidates[i]) any |= o.candidates[i];
      added = any & ~o.reserve_bitmap & ~o.seen_bitmap;
      for (int p = 0; p < 64; p++)
        if (added[p]) begin
          o.reserve[p]++;
          outstanding[p]++;
        end
      o.reserve_bitmap |= added;
    endfunction

    // Quadrants in which a request that is not yet resolved may still have dropped a copy
    function bit [3:0] drops_open();
      bit [3:0] open;
      open = '0;
      if (unresolved() > 0)
        for (int q = 0; q < 4; q++) open[q] = drop_ok_mask[16 * q +: 16] != 0;
      return open;
    endfunction

    function bit idle();
      return live.num() == 0 && pending_accepts.size() == 0 && pending_events.size() == 0;
    endfunction

    function int unresolved();
      return live.num() + pending_accepts.size();
    endfunction

    function int unreleased();
      int n;
      n = pending_accepts.size();
      foreach (live[h])
        if (!live[h].released) n++;
      return n;
    endfunction

    function string describe_live(int limit);
      string s;
      int n;
      s = $sformatf("%0d requests unresolved", live.num());
      n = 0;
      foreach (live[h]) begin
        if (n == limit) break;
        s = {s, "; ", live[h].describe()};
        n++;
      end
      return s;
    endfunction
  endclass

endpackage
