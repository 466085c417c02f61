// Bitmap expander
//
// We hold the current masked bitmap and the next one, and move up to two copies a
// cycle into the lane registers, each in a quadrant of its own. A priority encoder
// per quadrant finds the lowest port left, and a round robin over the quadrants
// picks which two go, which drains the quadrants evenly so that back-to-back
// floods keep both lanes full. The second lane may borrow from the next bitmap,
// but only in a quadrant the current one has finished, so bitmap copies reach
// each port in request order.
module mre_expander
  import mre_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Masked bitmaps from the resolver
  input  logic             bm_valid,
  output logic             bm_ready,
  input  bitmap_job_t      bm,

  // Copies to the copy router
  output logic [1:0]       lane_valid,
  output copy_t [1:0]      lane,
  input  logic             lane_ready,

  // Bitmap finished, to the release unit
  output logic             bm_done_valid,
  output logic [TAG_W-1:0] bm_done_tag,

  output logic             busy
);

  // Current and next bitmap
  logic             current_valid;
  logic [PORTS-1:0] current_bitmap;
  logic [TAG_W-1:0] current_tag;
  descriptor_t      current_desc;

  logic             next_valid;
  logic [PORTS-1:0] next_bitmap;
  logic [TAG_W-1:0] next_tag;
  descriptor_t      next_desc;

  logic [1:0]       quadrant_pointer;

  // Lane registers and the bitmap that each lane finished
  logic [1:0]       lane_last;
  logic             advance;

  assign advance = !(|lane_valid) || lane_ready;

  // At most one job arrives per cycle, so a free next slot is all it needs
  assign bm_ready = !next_valid;

  // Lowest port left in each quadrant
  function automatic logic [3:0] lowest_index(input logic [QUAD_PORTS-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = QUAD_PORTS - 1; i >= 0; i--) begin
      if (bits[i])
        index = 4'(i);
    end
    return index;
  endfunction

  logic [QUADS-1:0]      current_any;
  logic [QUADS-1:0]      current_single;
  logic [QUADS-1:0]      next_any;
  logic [QUADS-1:0]      next_single;
  logic [QUAD_PORTS-1:0] current_lowest [QUADS];
  logic [QUAD_PORTS-1:0] next_lowest [QUADS];
  logic [3:0]            current_index [QUADS];
  logic [3:0]            next_index [QUADS];

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      logic [QUAD_PORTS-1:0] current_part;
      logic [QUAD_PORTS-1:0] next_part;
      current_part = current_bitmap[q*QUAD_PORTS +: QUAD_PORTS];
      next_part = next_bitmap[q*QUAD_PORTS +: QUAD_PORTS];
      current_lowest[q] = current_part & (~current_part + 1'b1);
      next_lowest[q] = next_part & (~next_part + 1'b1);
      current_any[q] = current_valid && (|current_part);
      next_any[q] = next_valid && (|next_part);
      current_single[q] = !(|(current_part & ~current_lowest[q]));
      next_single[q] = !(|(next_part & ~next_lowest[q]));
      current_index[q] = lowest_index(current_part);
      next_index[q] = lowest_index(next_part);
    end
  end

  // Quadrant choice, in round-robin order from the pointer
  logic [QUADS-1:0] first_pick;
  logic [QUADS-1:0] second_pick;
  logic [QUADS-1:0] borrow_pick;
  logic [1:0]       first_quadrant;
  logic [1:0]       second_quadrant;
  logic [3:0]       second_index;
  logic             have_first;
  logic             have_second;
  logic             have_borrow;

  always_comb begin
    first_pick = '0;
    second_pick = '0;
    borrow_pick = '0;
    first_quadrant = '0;
    second_quadrant = '0;
    have_first = 1'b0;
    have_second = 1'b0;
    have_borrow = 1'b0;
    for (int step = 0; step < QUADS; step++) begin
      logic [1:0] q;
      q = quadrant_pointer + 2'(step);
      if (current_any[q] && have_first && !have_second) begin
        second_pick[q] = 1'b1;
        second_quadrant = q;
        have_second = 1'b1;
      end
      if (current_any[q] && !have_first) begin
        first_pick[q] = 1'b1;
        first_quadrant = q;
        have_first = 1'b1;
      end
    end
    for (int step = 0; step < QUADS; step++) begin
      logic [1:0] q;
      q = quadrant_pointer + 2'(step);
      if (next_any[q] && !current_any[q] && !have_borrow && !have_second) begin
        borrow_pick[q] = 1'b1;
        second_quadrant = q;
        have_borrow = 1'b1;
      end
    end
    second_index = have_second ? current_index[second_quadrant] : next_index[second_quadrant];
  end

  // Bits taken and what is left
  logic [PORTS-1:0] current_taken;
  logic [PORTS-1:0] next_taken;
  logic             current_ends;
  logic             next_ends;

  always_comb begin
    current_ends = 1'b1;
    next_ends = 1'b1;
    for (int q = 0; q < QUADS; q++) begin
      current_taken[q*QUAD_PORTS +: QUAD_PORTS] =
        current_lowest[q] & {QUAD_PORTS{first_pick[q] | second_pick[q]}};
      next_taken[q*QUAD_PORTS +: QUAD_PORTS] = next_lowest[q] & {QUAD_PORTS{borrow_pick[q]}};
      if (current_any[q] && !(current_single[q] && (first_pick[q] || second_pick[q])))
        current_ends = 1'b0;
      if (next_any[q] && !(next_single[q] && borrow_pick[q]))
        next_ends = 1'b0;
    end
  end

  // Slots after this edge, in order: current, next, incoming
  logic current_stays;
  logic next_stays;
  logic transfer;

  assign current_stays = current_valid && !(advance && current_ends);
  assign next_stays = next_valid && !(advance && next_ends);
  assign transfer = bm_valid && bm_ready;

  logic [PORTS-1:0] current_left;
  logic [PORTS-1:0] next_left;

  assign current_left = advance ? current_bitmap & ~current_taken : current_bitmap;
  assign next_left = advance ? next_bitmap & ~next_taken : next_bitmap;

  always_ff @(posedge clk) begin
    if (current_stays) begin
      current_bitmap <= current_left;
    end else if (next_stays) begin
      current_bitmap <= next_left;
      current_tag <= next_tag;
      current_desc <= next_desc;
    end else begin
      current_bitmap <= bm.bitmap;
      current_tag <= bm.tag;
      current_desc <= bm.desc;
    end

    if (current_stays && next_stays) begin
      next_bitmap <= next_left;
    end else begin
      next_bitmap <= bm.bitmap;
      next_tag <= bm.tag;
      next_desc <= bm.desc;
    end

    if (rst) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      current_valid <= current_stays || next_stays || transfer;
      next_valid <= (current_stays && next_stays) || (transfer && (current_stays || next_stays));
    end
  end

  // Lane registers
  always_ff @(posedge clk) begin
    if (advance) begin
      lane[0].tag <= current_tag;
      lane[0].port <= {first_quadrant, current_index[first_quadrant]};
      lane[0].desc <= current_desc;
      lane[1].tag <= have_second ? current_tag : next_tag;
      lane[1].port <= {second_quadrant, second_index};
      lane[1].desc <= have_second ? current_desc : next_desc;
      lane_last[0] <= current_ends;
      lane_last[1] <= have_borrow && next_ends;
    end

    if (rst) begin
      lane_valid <= '0;
      quadrant_pointer <= '0;
    end else if (advance) begin
      lane_valid <= {have_second || have_borrow, have_first};
      if (have_second || have_borrow)
        quadrant_pointer <= second_quadrant + 2'd1;
      else if (have_first)
        quadrant_pointer <= first_quadrant + 2'd1;
    end
  end

  // Finished bitmaps, at most two per hand-over
  //
  // Two bitmaps finish together only when the next one ends on a borrowed copy.
  // That empties the next slot, which is refilled only at a pick that finishes
  // nothing, so the spare entry behind the output register drains before the next
  // pair can come and one entry is enough.
  logic             spare_valid;
  logic [TAG_W-1:0] spare_tag;
  logic [1:0]       finished;

  assign finished = lane_valid & lane_last & {2{lane_ready}};

  always_ff @(posedge clk) begin
    if (spare_valid)
      bm_done_tag <= spare_tag;
    else if (finished[0])
      bm_done_tag <= lane[0].tag;
    else
      bm_done_tag <= lane[1].tag;

    if (spare_valid && finished[0])
      spare_tag <= lane[0].tag;
    else
      spare_tag <= lane[1].tag;

    if (rst) begin
      bm_done_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      bm_done_valid <= spare_valid || (|finished);
      spare_valid <= (spare_valid && (|finished)) || (&finished);
    end
  end

  assign busy = current_valid || next_valid || (|lane_valid) || bm_done_valid || spare_valid;

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // Invariants
  a_bitmap_not_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !bm_valid || (|bm.bitmap));
  a_lanes_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !(&lane_valid) || (lane[0].port[5:4] != lane[1].port[5:4]));
  a_second_needs_first: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !lane_valid[1] || lane_valid[0]);
  a_done_fits: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !(spare_valid && (&finished)));

endmodule
