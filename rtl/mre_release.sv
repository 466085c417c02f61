// Release unit. An accepted request holds one of the TAGS tags from its
// allocation to its release. For each tag we keep the handle, whether the
// bitmap and list parts are still open, the copies handed to the router that
// no quadrant has queued or dropped yet, and the copies kept. A tag whose parts
// are closed and that has no copy in flight is complete. One complete tag per
// cycle is released, picked round robin, and it is freed in the cycle after.
module mre_release
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Tag allocation
  input  logic                         alloc_valid,
  input  logic [TAG_W-1:0]             alloc_tag,
  input  logic [HANDLE_W-1:0]          alloc_handle,
  input  logic                         alloc_bitmap,
  input  logic                         alloc_list,
  output logic                         free_tag_valid,
  output logic [TAG_W-1:0]             free_tag,

  // Copies handed to the router
  input  logic [1:0]                   lane_valid,
  input  logic [1:0][TAG_W-1:0]        lane_tag,
  input  logic                         lane_ready,
  input  logic                         wk_valid,
  input  logic [TAG_W-1:0]             wk_tag,
  input  logic                         wk_ready,

  // Parts closed
  input  logic                         bm_done_valid,
  input  logic [TAG_W-1:0]             bm_done_tag,
  input  logic                         ls_done_valid,
  input  logic [TAG_W-1:0]             ls_done_tag,

  // Quadrant results
  input  logic [QUADS-1:0]             result_valid,
  input  logic [QUADS-1:0][TAG_W-1:0]  result_tag,
  input  logic [QUADS-1:0]             result_kept,

  // Release
  output logic                         rel_valid,
  output logic [HANDLE_W-1:0]          rel_handle,
  output logic [COUNT_W-1:0]           rel_count,

  output logic                         busy
);

  // Copies of one packet between hand-over and result. The router holds at
  // most five per quadrant (four staged and one in its output register), and
  // six bits leave room for deeper staging FIFOs.
  localparam int FLIGHT_W = 6;

  localparam int COPY_PORTS = 3;

  // Entry registers
  logic                            alloc_q;
  logic [TAG_W-1:0]                alloc_tag_q;
  logic [HANDLE_W-1:0]             alloc_handle_q;
  logic                            alloc_bitmap_q;
  logic                            alloc_list_q;
  logic [COPY_PORTS-1:0]           copy_q;
  logic [COPY_PORTS-1:0][TAG_W-1:0] copy_tag_q;
  logic                            bm_done_q;
  logic [TAG_W-1:0]                bm_done_tag_q;
  logic                            ls_done_q;
  logic [TAG_W-1:0]                ls_done_tag_q;
  logic [QUADS-1:0]                result_q;
  logic [QUADS-1:0][TAG_W-1:0]     result_tag_q;
  logic [QUADS-1:0]                result_kept_q;

  logic [COPY_PORTS-1:0]           copy_in;

  assign copy_in = {wk_valid & wk_ready, lane_valid & {2{lane_ready}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= 1'b0;
      copy_q <= '0;
      bm_done_q <= 1'b0;
      ls_done_q <= 1'b0;
      result_q <= '0;
    end else begin
      alloc_q <= alloc_valid;
      copy_q <= copy_in;
      bm_done_q <= bm_done_valid;
      ls_done_q <= ls_done_valid;
      result_q <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      alloc_tag_q <= alloc_tag;
      alloc_handle_q <= alloc_handle;
      alloc_bitmap_q <= alloc_bitmap;
      alloc_list_q <= alloc_list;
    end
    for (int i = 0; i < 2; i++) begin
      if (copy_in[i]) begin
        copy_tag_q[i] <= lane_tag[i];
      end
    end
    if (copy_in[2]) begin
      copy_tag_q[2] <= wk_tag;
    end
    if (bm_done_valid) begin
      bm_done_tag_q <= bm_done_tag;
    end
    if (ls_done_valid) begin
      ls_done_tag_q <= ls_done_tag;
    end
    for (int q = 0; q < QUADS; q++) begin
      if (result_valid[q]) begin
        result_tag_q[q] <= result_tag[q];
        result_kept_q[q] <= result_kept[q];
      end
    end
  end

  // Per-tag state
  logic [TAGS-1:0]                 live;
  logic [TAGS-1:0]                 bitmap_open;
  logic [TAGS-1:0]                 list_open;
  logic [TAGS-1:0][FLIGHT_W-1:0]   in_flight;
  logic [TAGS-1:0][COUNT_W-1:0]    kept;
  logic [TAGS-1:0][HANDLE_W-1:0]   handle;
  logic [TAGS-1:0]                 complete;
  logic [TAGS-1:0]                 pick;

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic                  born;
    logic                  touched;
    logic [COPY_PORTS-1:0] copy_hit;
    logic [QUADS-1:0]      result_hit;
    logic [QUADS-1:0]      kept_hit;
    logic                  bitmap_close;
    logic                  list_close;
    logic [1:0]            arrived;
    logic [2:0]            settled;
    logic [2:0]            queued;
    logic [FLIGHT_W-1:0]   flight_base;
    logic [COUNT_W-1:0]    kept_base;

    always_comb begin
      born = alloc_q & (alloc_tag_q == TAG_W'(t));
      for (int i = 0; i < COPY_PORTS; i++) begin
        copy_hit[i] = copy_q[i] & (copy_tag_q[i] == TAG_W'(t));
      end
      for (int q = 0; q < QUADS; q++) begin
        result_hit[q] = result_q[q] & (result_tag_q[q] == TAG_W'(t));
        kept_hit[q] = result_hit[q] & result_kept_q[q];
      end
      bitmap_close = bm_done_q & (bm_done_tag_q == TAG_W'(t));
      list_close = ls_done_q & (ls_done_tag_q == TAG_W'(t));
      touched = born | (|copy_hit) | (|result_hit) | bitmap_close | list_close;

      arrived = {1'b0, copy_hit[0]} + {1'b0, copy_hit[1]} + {1'b0, copy_hit[2]};
      settled = {2'b0, result_hit[0]} + {2'b0, result_hit[1]}
              + {2'b0, result_hit[2]} + {2'b0, result_hit[3]};
      queued = {2'b0, kept_hit[0]} + {2'b0, kept_hit[1]}
             + {2'b0, kept_hit[2]} + {2'b0, kept_hit[3]};

      flight_base = born ? '0 : in_flight[t];
      kept_base = born ? '0 : kept[t];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        live[t] <= 1'b0;
      end else begin
        live[t] <= born | (live[t] & ~pick[t]);
      end
    end

    // The counters, handle and part flags are written at allocation and read
    // only while the tag is live, so they take no reset.
    always_ff @(posedge clk) begin
      if (touched) begin
        in_flight[t] <= flight_base + FLIGHT_W'(arrived) - FLIGHT_W'(settled);
        kept[t] <= kept_base + COUNT_W'(queued);
        bitmap_open[t] <= (born ? alloc_bitmap_q : bitmap_open[t]) & ~bitmap_close;
        list_open[t] <= (born ? alloc_list_q : list_open[t]) & ~list_close;
      end
      if (born) begin
        handle[t] <= alloc_handle_q;
      end
    end

    assign complete[t] = live[t] & ~bitmap_open[t] & ~list_open[t] & (in_flight[t] == '0);

    // Invariants
    a_born_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
      !born || !live[t]);
    a_event_live: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
      !(|{copy_hit, result_hit, bitmap_close, list_close}) || live[t] || born);
    a_no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
      !(live[t] || born)
      || ({1'b0, flight_base} + (FLIGHT_W+1)'(arrived) >= (FLIGHT_W+1)'(settled)));
    a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
      !(live[t] || born)
      || ({1'b0, flight_base} + (FLIGHT_W+1)'(arrived) - (FLIGHT_W+1)'(settled)
          <= (FLIGHT_W+1)'({FLIGHT_W{1'b1}})));
    a_quiet_release: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
      !pick[t] || !(|{copy_hit, result_hit, bitmap_close, list_close}));
  end

  // Round-robin pick, starting after the tag released last
  logic [TAGS-1:0] last_pick;
  logic [TAGS-1:0] after_last;
  logic [TAGS-1:0] later;
  logic [TAGS-1:0] pick_later;
  logic [TAGS-1:0] pick_any;

  assign after_last = ~((last_pick << 1) - TAGS'(1));
  assign later = complete & after_last;
  assign pick_later = later & (~later + TAGS'(1));
  assign pick_any = complete & (~complete + TAGS'(1));
  assign pick = (|later) ? pick_later : pick_any;

  // Release select
  logic [HANDLE_W-1:0] pick_handle;
  logic [COUNT_W-1:0]  pick_kept;

  always_comb begin
    pick_handle = '0;
    pick_kept = '0;
    for (int t = 0; t < TAGS; t++) begin
      pick_handle = pick_handle | (handle[t] & {HANDLE_W{pick[t]}});
      pick_kept = pick_kept | (kept[t] & {COUNT_W{pick[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid <= 1'b0;
      rel_handle <= '0;
      rel_count <= '0;
      last_pick <= '0;
    end else begin
      rel_valid <= |complete;
      if (|complete) begin
        rel_handle <= pick_handle;
        rel_count <= pick_kept;
        last_pick <= pick;
      end
    end
  end

  // Free tags. The resolver takes free_tag in the cycle of alloc_valid, and
  // alloc_valid comes late, so both outcomes are encoded and it only selects.
  // A released tag comes back in the cycle after its release, which keeps the
  // pick away from the encoders.
  logic [TAGS-1:0]  free;
  logic [TAGS-1:0]  freed;
  logic [TAGS-1:0]  free_kept;
  logic [TAGS-1:0]  free_taken;
  logic [TAG_W-1:0] lowest_kept;
  logic [TAG_W-1:0] lowest_taken;

  assign freed = rel_valid ? last_pick : '0;
  assign free_kept = free | freed;
  assign free_taken = (free & ~(TAGS'(1) << free_tag)) | freed;

  always_comb begin
    lowest_kept = '0;
    lowest_taken = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (free_kept[t]) begin
        lowest_kept = TAG_W'(t);
      end
      if (free_taken[t]) begin
        lowest_taken = TAG_W'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      free_tag_valid <= 1'b1;
      free_tag <= '0;
    end else if (alloc_valid) begin
      free <= free_taken;
      free_tag_valid <= |free_taken;
      free_tag <= lowest_taken;
    end else begin
      free <= free_kept;
      free_tag_valid <= |free_kept;
      free_tag <= lowest_kept;
    end
  end

  assign busy = ~&free;

  a_alloc_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !alloc_valid || (free_tag_valid && (alloc_tag == free_tag)));
  a_live_not_free: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    (live & free) == '0);

endmodule
