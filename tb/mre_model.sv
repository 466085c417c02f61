// Shadow of the tables and registers, and the copies that a request must give
package mre_model_pkg;
  import mre_tb_pkg::*;
  import mre_outcome_pkg::*;

  typedef bit [63:0] mask_queue_t[$];

  // Drops of one request in one quadrant, at clk edges after first and up to last. A certain
  // record has at least one drop; a record that a clearing write may have met is no longer
  // certain.
  typedef struct {
    longint first;
    longint last;
    bit     certain;
  } drop_record_t;

  // A clearing STATUS write, taking effect at a clk edge after start and up to done
  typedef struct {
    longint start;
    longint done;
  } clear_window_t;

  class mre_model;
    // Versions of each table entry, oldest first
    version_t  history[int][$];

    // Entries whose last write was interrupted by a reset: the old or the new value
    bit [63:0] unsettled[int][$];

    bit [31:0] held_low;
    bit        held_low_known;
    bit [31:0] flip_data;
    bit [6:0]  flip_check;
    bit [2:0]  status;
    int        drops_min[4];
    int        drops_max[4];

    // Drop flags: drops since the last core reset that no clear certainly removed, the
    // clears of each flag, and the quadrants of requests still in flight
    drop_record_t  flag_drops[4][$];
    clear_window_t flag_clears[4][$];
    bit [3:0]      drops_open;

    bit [63:0] storm_mask[4][$];
    longint    storm_edge[4][$];

    bit [5:0]  lag_cache[64];
    bit        lag_cache_valid;

    int        next_tag;

    // APB access in progress
    bit        pend_write;
    longint    pend_start;
    bit [15:0] pend_address;
    bit [31:0] pend_wdata;
    int        pend_kind;
    int        pend_index;
    bit        pend_high;
    bit        pend_version;
    bit        pend_blind;
    int        pend_id;
    int        pend_tag;

    function new();
      held_low = '0;
      held_low_known = 0;
      flip_data = '0;
      flip_check = '0;
      status = '0;
      drops_open = '0;
      next_tag = 1;
      lag_cache_valid = 0;
      pend_version = 0;
      for (int q = 0; q < 4; q++) begin
        drops_min[q] = 0;
        drops_max[q] = 0;
      end
      core_reset(0);
    endfunction

    function void core_reset(longint edge_index);
      for (int c = 0; c < 4; c++) begin
        storm_mask[c].delete();
        storm_edge[c].delete();
        storm_mask[c].push_back('0);
        storm_edge[c].push_back(edge_index);
      end
      flip_data = '0;
      flip_check = '0;
      status = '0;
      for (int q = 0; q < 4; q++) begin
        drops_min[q] = 0;
        drops_max[q] = 0;
        flag_drops[q].delete();
        flag_clears[q].delete();
      end
    endfunction

    // Policer
    function void storm_update(int klass, bit [63:0] mask, longint edge_index);
      storm_mask[klass].push_back(mask);
      storm_edge[klass].push_back(edge_index);
    endfunction

    // The mask in force at edge k, and those of updates at k + 1 to k + 3, which may apply too
    function mask_queue_t storm_candidates(int klass, longint k);
      mask_queue_t out;
      int last;
      last = 0;
      for (int i = 0; i < storm_edge[klass].size(); i++)
        if (storm_edge[klass][i] <= k) last = i;
      out.push_back(storm_mask[klass][last]);
      for (int i = last + 1; i < storm_edge[klass].size(); i++)
        if (storm_edge[klass][i] <= k + 3) add_unique(out, storm_mask[klass][i]);
      for (int i = 0; i < last; i++) begin
        storm_mask[klass].pop_front();
        storm_edge[klass].pop_front();
      end
      return out;
    endfunction

    static function void add_unique(ref mask_queue_t q, input bit [63:0] value);
      foreach (q[i])
        if (q[i] == value) return;
      q.push_back(value);
    endfunction

    static function string table_name(int kind);
      case (kind)
        T_FLOOD:   return "flood membership";
        T_GBITMAP: return "group bitmap";
        T_GRECORD: return "group record";
        T_ISO:     return "port isolation";
        T_LAG:     return "port-to-LAG map";
        T_DESIG:   return "designated mask";
        T_NODE:    return "list node";
        default:   return "register";
      endcase
    endfunction

    // Values that a request accepted at edge k may see in an entry: the one written 8 or more
    // cycles before k, and any written since.  Writes that start later are added by the
    // scoreboard while the request is not yet released.
    function mask_queue_t table_candidates(int id, longint k);
      mask_queue_t out;
      int last;
      if (unsettled.exists(id))
        bench_fail($sformatf("bench: a request read %s %0d before its interrupted write was read back",
                             table_name(id / 4096), id % 4096));
      if (!history.exists(id) || history[id].size() == 0)
        bench_fail($sformatf("bench: a request read %s %0d, which was never written",
                             table_name(id / 4096), id % 4096));
      last = -1;
      for (int i = 0; i < history[id].size(); i++)
        if (k >= history[id][i].done + 8) last = i;
      if (last < 0)
        bench_fail($sformatf("bench: a request read %s %0d within 8 cycles of its first write",
                             table_name(id / 4096), id % 4096));
      out.push_back(history[id][last].value);
      for (int i = last + 1; i < history[id].size(); i++) add_unique(out, history[id][i].value);
      for (int i = 0; i < last; i++) history[id].pop_front();
      return out;
    endfunction

    function bit [63:0] table_single(int id, longint k);
      mask_queue_t c;
      c = table_candidates(id, k);
      if (c.size() != 1)
        bench_fail($sformatf("bench: a write to %s %0d races with a request, which the bench does not model",
                             table_name(id / 4096), id % 4096));
      return c[0];
    endfunction

    function bit [63:0] latest(int id);
      if (!history.exists(id) || history[id].size() == 0)
        bench_fail($sformatf("bench: %s %0d read back before it was written", table_name(id / 4096), id % 4096));
      return history[id][history[id].size() - 1].value;
    endfunction

    function bit written(int id);
      return history.exists(id) && history[id].size() > 0;
    endfunction

    function void load_lag_cache(longint k);
      if (lag_cache_valid) return;
      for (int p = 0; p < 64; p++) lag_cache[p] = 6'(table_single(entry_id(T_LAG, p), k));
      lag_cache_valid = 1;
    endfunction

    // APB access: begin at the edge that samples the setup phase
    function void apb_begin(bit write, bit [15:0] address, bit [31:0] wdata, longint start_edge);
      bit [63:0] value;
      version_t v;
      pend_write = write;
      pend_start = start_edge;
      pend_address = address;
      pend_wdata = wdata;
      pend_kind = decode_address(address, pend_index, pend_high);
      pend_version = 0;
      pend_blind = 0;
      if (!write || !is_table(pend_kind)) return;
      if (is_wide_table(pend_kind)) begin
        if (!pend_high) return;
        // Only a write that fails (as during a core reset) may follow an unknown low word
        if (!held_low_known) begin
          pend_blind = 1;
          return;
        end
        value = {wdata, held_low};
      end else if (pend_kind == T_LAG) begin
        value = 64'(wdata[5:0]);
      end else if (pend_kind == T_NODE) begin
        value = 64'({check_bits(wdata) ^ flip_check, wdata ^ flip_data});
      end else begin
        value = 64'(wdata);
      end
      pend_id = entry_id(pend_kind, pend_index);
      if (unsettled.exists(pend_id)) begin
        unsettled.delete(pend_id);
        history[pend_id].delete();
      end
      v.value = value;
      v.start = start_edge;
      v.done = NEVER;
      v.tag = next_tag++;
      history[pend_id].push_back(v);
      pend_tag = v.tag;
      pend_version = 1;
      if (pend_kind == T_LAG) lag_cache_valid = 0;
    endfunction

    // APB access: end.  maybe_done marks a write whose effect is unknown because a reset cut it short.
    function void apb_end(int outcome, bit maybe_done, longint done_edge, bit [31:0] rdata);
      if (!pend_write) begin
        if (outcome == APB_OK) check_read(rdata, done_edge);
        else if (outcome == APB_ERROR && rdata != 0)
          bench_fail($sformatf("read of %04h completed with PSLVERR and data %08h, not 0", pend_address, rdata));
        return;
      end
      if (pend_blind) begin
        if (outcome != APB_ERROR)
          bench_fail($sformatf("bench: high word of %04h written with no known low word", pend_address));
        return;
      end
      if (outcome == APB_OK) commit_write(done_edge);
      else if (outcome == APB_ABANDONED || maybe_done) unsettle_write();
      else revert_write();
      if (pend_kind == T_LAG) lag_cache_valid = 0;
    endfunction

    function int find_pending();
      for (int i = 0; i < history[pend_id].size(); i++)
        if (history[pend_id][i].tag == pend_tag) return i;
      bench_fail("bench: lost the pending table version");
      return 0;
    endfunction

    function void commit_write(longint done_edge);
      case (pend_kind)
        T_STATUS: begin
          status &= ~pend_wdata[2:0];
          for (int q = 0; q < 4; q++)
            if (pend_wdata[ST_DROPPED + q]) clear_flag(q, pend_start, done_edge);
        end
        T_DROPS: begin
          drops_min[pend_index] = 0;
          drops_max[pend_index] = 0;
        end
        T_FLIP_DATA:  flip_data = pend_wdata;
        T_FLIP_CHECK: flip_check = pend_wdata[6:0];
        default: ;
      endcase
      if (is_table(pend_kind)) begin
        if (is_wide_table(pend_kind) && !pend_high) begin
          held_low = pend_wdata;
          held_low_known = 1;
        end else begin
          history[pend_id][find_pending()].done = done_edge;
        end
      end
    endfunction

    function void revert_write();
      if (pend_version) history[pend_id].delete(find_pending());
    endfunction

    function void unsettle_write();
      int i;
      bit [63:0] fresh;
      if (is_wide_table(pend_kind) && !pend_high) begin
        held_low_known = 0;
        return;
      end
      if (!is_table(pend_kind))
        bench_fail($sformatf("bench: a reset cut short a register write to %04h, which the bench does not model",
                             pend_address));
      i = find_pending();
      fresh = history[pend_id][i].value;
      history[pend_id].delete(i);
      if (history[pend_id].size() == 0)
        bench_fail($sformatf("bench: interrupted write to %04h had no earlier value", pend_address));
      unsettled[pend_id].delete();
      unsettled[pend_id].push_back(history[pend_id][history[pend_id].size() - 1].value);
      if (fresh != unsettled[pend_id][0]) unsettled[pend_id].push_back(fresh);
      if (unsettled[pend_id].size() == 1) settle(pend_id, unsettled[pend_id][0]);
    endfunction

    function void settle(int id, bit [63:0] value);
      version_t v;
      unsettled.delete(id);
      history[id].delete();
      v.value = value;
      v.start = 0;
      v.done = 0;
      v.tag = next_tag++;
      history[id].push_back(v);
    endfunction

    // The 32-bit word that a read of a table entry returns
    function bit [31:0] read_word(int kind, bit high, bit [63:0] value);
      if (is_wide_table(kind)) return high ? value[63:32] : value[31:0];
      if (kind == T_LAG) return {26'h0, value[5:0]};
      return value[31:0];
    endfunction

    function void check_read(bit [31:0] rdata, longint done_edge);
      bit [31:0] expected;
      int id;
      if (is_table(pend_kind)) begin
        id = entry_id(pend_kind, pend_index);
        if (unsettled.exists(id)) begin
          mask_queue_t keep, options;
          options = unsettled[id];
          foreach (options[i])
            if (read_word(pend_kind, pend_high, options[i]) == rdata) keep.push_back(options[i]);
          if (keep.size() == 0)
            bench_fail($sformatf("read of %04h after an interrupted write returned %08h, neither the old nor the new word",
                                 pend_address, rdata));
          if (keep.size() == 1) settle(id, keep[0]);
          else unsettled[id] = keep;
          return;
        end
        expected = read_word(pend_kind, pend_high, latest(id));
      end else begin
        case (pend_kind)
          T_STORM:      expected = pend_high ? storm_mask[pend_index][storm_mask[pend_index].size() - 1][63:32]
                                             : storm_mask[pend_index][storm_mask[pend_index].size() - 1][31:0];
          T_STATUS: begin
            check_flags(rdata[ST_DROPPED +: 4], done_edge);
            expected = {25'h0, rdata[ST_DROPPED +: 4], status};
          end
          T_FLIP_DATA:  expected = flip_data;
          T_FLIP_CHECK: expected = {25'h0, flip_check};
          T_DROPS: begin
            int low, high;
            low = drops_min[pend_index] > 65535 ? 65535 : drops_min[pend_index];
            high = drops_max[pend_index] > 65535 ? 65535 : drops_max[pend_index];
            if (int'(rdata) < low || int'(rdata) > high)
              bench_fail($sformatf("DROPS %0d read %0d, expected %0d to %0d", pend_index, rdata, low, high));
            return;
          end
          default:      expected = '0;
        endcase
      end
      if (rdata != expected)
        bench_fail($sformatf("read of %04h returned %08h, expected %08h", pend_address, rdata, expected));
    endfunction

    // Drops of a request accepted at edge first and released at edge last
    function void add_drops(int low[4], int high[4], longint first, longint last);
      drop_record_t r;
      bit cleared;
      for (int q = 0; q < 4; q++) begin
        drops_min[q] += low[q];
        drops_max[q] += high[q];
        if (high[q] == 0) continue;
        r.first = first;
        r.last = last;
        r.certain = low[q] > 0;
        cleared = 0;
        foreach (flag_clears[q][i]) begin
          if (r.last <= flag_clears[q][i].start) cleared = 1;
          else if (r.first + 1 < flag_clears[q][i].done) r.certain = 0;
        end
        if (!cleared) flag_drops[q].push_back(r);
      end
    endfunction

    // A write with a one in bit 3 + q. A drop at the edge at which it takes effect stays
    // flagged, so a drop is lost only when it certainly came before that edge.
    function void clear_flag(int q, longint start, longint done);
      drop_record_t keep[$];
      clear_window_t c;
      c.start = start;
      c.done = done;
      flag_clears[q].push_back(c);
      foreach (flag_drops[q][i]) begin
        if (flag_drops[q][i].last <= start) continue;
        keep.push_back(flag_drops[q][i]);
        if (flag_drops[q][i].first + 1 < done) keep[keep.size() - 1].certain = 0;
      end
      flag_drops[q] = keep;
    endfunction

    // A read samples the flags at an edge after pend_start and up to done_edge
    function void check_flags(bit [3:0] flags, longint done_edge);
      bit [3:0] must, may;
      must = '0;
      may = drops_open;
      for (int q = 0; q < 4; q++)
        foreach (flag_drops[q][i]) begin
          if (flag_drops[q][i].certain && flag_drops[q][i].last <= pend_start) must[q] = 1'b1;
          if (flag_drops[q][i].first < done_edge) may[q] = 1'b1;
        end
      for (int q = 0; q < 4; q++) begin
        if (must[q] && !flags[q])
          bench_fail($sformatf("STATUS read %b in the drop flags: quadrant %0d dropped a copy since its last clear, and its flag is clear",
                               flags, q));
        if (!may[q] && flags[q])
          bench_fail($sformatf("STATUS read %b in the drop flags: the flag of quadrant %0d is set with no drop since its last clear",
                               flags, q));
      end
    endfunction

    // Expected copies of a request accepted at edge k
    function mre_outcome expect_request(bit [95:0] data, longint k);
      request_t r;
      mre_outcome o;
      bit [3:0] bucket;
      bit [63:0] designated, prune;
      bit [31:0] record;
      bit walk;

      r = request_t'(data);
      o = new();
      o.handle = r.handle;
      o.rewrite = r.rewrite;
      o.accept_edge = k;
      bucket = bucket_of(r.hash);
      designated = table_single(entry_id(T_DESIG, int'(bucket)), k);
      load_lag_cache(k);

      prune = '0;
      prune[r.ingress] = 1'b1;
      if (lag_cache[r.ingress][5])
        for (int p = 0; p < 64; p++)
          if (lag_cache[p] == lag_cache[r.ingress]) prune[p] = 1'b1;

      walk = 0;
      if (!r.group) begin
        o.base_id = entry_id(T_FLOOD, int'(r.domain));
        o.has_bitmap = 1;
      end else begin
        o.record_id = entry_id(T_GRECORD, int'(r.group_id));
        o.group = r.group_id;
        record = 32'(table_single(o.record_id, k));
        if (record[12]) begin
          o.base_id = entry_id(T_GBITMAP, int'(r.group_id));
          o.has_bitmap = 1;
        end
        walk = record[11];
      end

      if (o.has_bitmap) begin
        o.base_values = table_candidates(o.base_id, k);
        o.iso_id = entry_id(T_ISO, int'(r.ingress));
        o.iso_values = table_candidates(o.iso_id, k);
        o.storm_values = storm_candidates(int'(r.klass), k);
        o.prune = prune;
        o.designated = designated;
      end
      o.rebuild();

      if (walk) begin
        o.head = record[10:0];
        walk_list(o, record[10:0], designated, k);
      end
      return o;
    endfunction

    function void walk_list(mre_outcome o, bit [10:0] head, bit [63:0] designated, longint k);
      bit [10:0] address;
      bit [38:0] word;
      bit [31:0] node;
      bit [6:0] target;
      int result, n;
      address = head;
      n = 0;
      forever begin
        word = 39'(table_single(entry_id(T_NODE, int'(address)), k));
        result = secded_decode(word, node);
        o.visited.push_back(int'(address));
        n++;
        if (result == 2) begin
          o.status[ST_DOUBLE] = 1'b1;
          break;
        end
        if (result == 1) o.status[ST_CORRECTED] = 1'b1;
        target = node[18:12];
        if (!target[6]) begin
          o.add_list_copy(int'(target[5:0]), node[30:19]);
        end else begin
          for (int p = 0; p < 64; p++)
            if (lag_cache[p] == {1'b1, target[4:0]} && designated[p]) begin
              o.add_list_copy(p, node[30:19]);
              break;
            end
        end
        if (node[11]) break;
        if (n == 2048) begin
          o.status[ST_WALK] = 1'b1;
          break;
        end
        address = node[10:0];
      end
      o.nodes_read = n;
    endfunction
  endclass

endpackage
