// Copy router with a staging FIFO per quadrant
//
// Each quadrant's FIFO takes the expander lane that names the quadrant and the
// walker copy in the same cycle, and gives the quadrant one copy per cycle from
// its output register, which the quadrant always takes. A copy that finds its
// FIFO empty goes straight to the output register. Both readies come from one
// register that is set while no FIFO is full, because a FIFO that is not full can
// take two copies in the cycle its head leaves.
module mre_copy_router
  import mre_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Expander lanes
  input  logic [1:0]        lane_valid,
  input  copy_t [1:0]       lane,
  output logic              lane_ready,

  // Walker copies
  input  logic              wk_valid,
  output logic              wk_ready,
  input  copy_t             wk,

  // One copy per cycle to each quadrant
  output logic [QUADS-1:0]  stage_valid,
  output copy_t [QUADS-1:0] stage,

  output logic              busy
);

  // Entries behind each output register
  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);

  // The quadrant is implied by the FIFO, so an entry keeps the port within it
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [3:0]       port;
    descriptor_t      desc;
  } entry_t;

  logic             ready;
  logic [QUADS-1:0] room;
  logic [QUADS-1:0] held;

  assign lane_ready = ready;
  assign wk_ready = ready;

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  for (genvar q = 0; q < QUADS; q++) begin : g_fifo
    entry_t               storage [DEPTH];
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W:0]   count;

    // Copies arriving for this quadrant
    logic   lane_hit0;
    logic   lane_hit1;
    logic   lane_in_valid;
    logic   walker_in_valid;
    entry_t lane_in;
    entry_t walker_in;

    assign lane_hit0 = lane_valid[0] && ready && (lane[0].port[5:4] == 2'(q));
    assign lane_hit1 = lane_valid[1] && ready && (lane[1].port[5:4] == 2'(q));
    assign lane_in_valid = lane_hit0 || lane_hit1;
    assign walker_in_valid = wk_valid && ready && (wk.port[5:4] == 2'(q));

    always_comb begin
      if (lane_hit0)
        lane_in = '{tag: lane[0].tag, port: lane[0].port[3:0], desc: lane[0].desc};
      else
        lane_in = '{tag: lane[1].tag, port: lane[1].port[3:0], desc: lane[1].desc};
      walker_in = '{tag: wk.tag, port: wk.port[3:0], desc: wk.desc};
    end

    // The oldest copy goes to the output register, the rest are stored in order
    logic                 write_lane;
    logic                 write_walker;
    logic [POINTER_W-1:0] walker_slot;
    logic [POINTER_W:0]   count_next;
    logic                 head_valid;
    entry_t               head;

    assign held[q] = count != '0;
    assign write_lane = held[q] && lane_in_valid;
    assign write_walker = walker_in_valid && (held[q] || lane_in_valid);
    assign walker_slot = write_pointer + POINTER_W'(write_lane);
    assign count_next = count + (POINTER_W+1)'(write_lane) + (POINTER_W+1)'(write_walker)
                      - (POINTER_W+1)'(held[q]);
    assign room[q] = count_next < (POINTER_W+1)'(DEPTH);
    assign head_valid = held[q] || lane_in_valid || walker_in_valid;

    always_comb begin
      if (held[q])
        head = storage[read_pointer];
      else if (lane_in_valid)
        head = lane_in;
      else
        head = walker_in;
    end

    always_ff @(posedge clk) begin
      if (write_lane)
        storage[write_pointer] <= lane_in;
      if (write_walker)
        storage[walker_slot] <= walker_in;

      if (head_valid)
        stage[q] <= '{tag: head.tag, port: {2'(q), head.port}, desc: head.desc};

      if (rst) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        stage_valid[q] <= 1'b0;
      end else begin
        read_pointer <= read_pointer + POINTER_W'(held[q]);
        write_pointer <= write_pointer + POINTER_W'(write_lane) + POINTER_W'(write_walker);
        count <= count_next;
        stage_valid[q] <= head_valid;
      end
    end

    a_one_lane: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !(lane_hit0 && lane_hit1));
    a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
      count <= (POINTER_W+1)'(DEPTH));
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b1;
    else
      ready <= &room;
  end

  assign busy = (|stage_valid) || (|held);

endmodule
