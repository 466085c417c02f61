// Expected and observed copies of one accepted request
package mre_outcome_pkg;
  import mre_tb_pkg::*;

  class mre_outcome;
    bit [19:0] handle;
    int        seq;
    longint    accept_edge;
    bit [11:0] rewrite;

    // Candidate bitmap copy masks; more than one only when a table write or a policer
    // update races with the request.  They are built from the values that the request
    // may see in each table it reads.
    bit [63:0] candidates[$];
    bit        has_bitmap;
    bit [63:0] base_values[$];
    bit [63:0] storm_values[$];
    bit [63:0] iso_values[$];
    bit [63:0] prune;
    bit [63:0] designated;
    int        base_id;
    int        iso_id;
    int        record_id;
    bit [10:0] head;
    bit [8:0]  group;
    int        node_visits[bit [17:0]];
    bit [63:0] reserve_bitmap;
    int        visited[$];

    // List copies still expected, keyed by {port, rewrite}
    int        list_left[bit [17:0]];
    int        list_total;
    int        nodes_read;
    bit [2:0]  status;

    // Observation
    bit [63:0] seen_bitmap;
    int        seen;
    int        reserve[64];
    bit        released;
    longint    release_edge;
    int        count;
    bit [63:0] drop_ok;

    function new();
      seen_bitmap = '0;
      seen = 0;
      released = 0;
      count = 0;
      drop_ok = '0;
      list_total = 0;
      nodes_read = 0;
      status = '0;
      has_bitmap = 0;
      base_id = -1;
      iso_id = -1;
      record_id = -1;
      head = '0;
      group = '0;
      prune = '0;
      designated = '0;
      reserve_bitmap = '0;
      foreach (reserve[p]) reserve[p] = 0;
    endfunction

    static function void add_value(ref bit [63:0] q[$], input bit [63:0] value);
      foreach (q[i])
        if (q[i] == value) return;
      q.push_back(value);
    endfunction

    // Candidates from every combination of the values seen so far, less those that
    // lack a copy already seen
    function void rebuild();
      bit [63:0] mask;
      candidates.delete();
      if (!has_bitmap) begin
        candidates.push_back('0);
        return;
      end
      foreach (base_values[b])
        foreach (storm_values[s])
          foreach (iso_values[i]) begin
            mask = base_values[b] & ~storm_values[s] & iso_values[i] & ~prune & designated;
            if ((mask & seen_bitmap) == seen_bitmap) add_value(candidates, mask);
          end
    endfunction

    function void add_list_copy(int port, bit [11:0] node_rewrite);
      bit [17:0] key;
      key = {6'(port), node_rewrite};
      if (list_left.exists(key)) list_left[key]++;
      else list_left[key] = 1;
      list_total++;
    endfunction

    // Copies reserved at each port: the most that any candidate can send there
    function void compute_reserve();
      bit [63:0] any;
      any = '0;
      foreach (candidates[i]) any |= candidates[i];
      for (int p = 0; p < 64; p++) reserve[p] = any[p];
      reserve_bitmap = any;
      foreach (list_left[key]) reserve[key[17:12]] += list_left[key];
    endfunction

    function int max_copies();
      int best;
      best = 0;
      foreach (candidates[i])
        if ($countones(candidates[i]) > best) best = $countones(candidates[i]);
      return best + list_total;
    endfunction

    function string describe();
      string s;
      s = $sformatf("handle %05h seq %0d accepted at edge %0d, seen %0d", handle, seq, accept_edge, seen);
      if (released) s = {s, $sformatf(", released with count %0d", count)};
      else s = {s, ", not released"};
      foreach (candidates[i])
        s = {s, $sformatf(", bitmap candidate %016h (unseen %016h)", candidates[i], candidates[i] & ~seen_bitmap)};
      foreach (list_left[key])
        if (list_left[key] > 0) s = {s, $sformatf(", list copy port %0d rewrite %03h x%0d unseen", key[17:12], key[11:0], list_left[key])};
      return s;
    endfunction
  endclass

endpackage
