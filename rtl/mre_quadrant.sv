// Egress quadrant: 16 port queues, credits and the link scheduler
//
// Copies arrive from the staging FIFO one per cycle. A copy whose port has
// nothing queued or in flight and holds a credit goes straight to the egress
// register, any other copy is written to its port's queue in the register file,
// and a copy for a full queue is dropped. A round robin over the ports with a
// queued copy and a credit reads one copy per cycle, which reaches the egress
// register two edges after the pick.
module mre_quadrant
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  rst,

  // Copies from the staging FIFO
  input  logic                  stage_valid,
  input  copy_t                 stage,

  // Egress link
  input  logic [QUAD_PORTS-1:0] credit_in,
  output logic                  eg_valid,
  output logic [39:0]           eg_data,

  // Outcome of every arriving copy
  output logic                  result_valid,
  output logic [TAG_W-1:0]      result_tag,
  output logic                  result_kept,
  output logic                  drop,

  output logic                  busy
);

  localparam int SLOT_W = $clog2(QUEUE_DEPTH);
  localparam int LENGTH_W = SLOT_W + 1;
  localparam int CREDIT_W = $clog2(CREDIT_DEPTH) + 1;

  function automatic logic [3:0] lowest_index(input logic [QUAD_PORTS-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = QUAD_PORTS - 1; i >= 0; i--) begin
      if (bits[i])
        index = 4'(i);
    end
    return index;
  endfunction

  // Credit returns
  //
  // Both stages run on the free clock. The root gate opens a cycle after busy
  // rises, so busy is raised from the first stage, in time for the counters to
  // take the second. A stage loads only while it or its input holds a credit,
  // which lets synthesis gate its clock while the link is idle.
  logic [QUAD_PORTS-1:0] credit_early;
  logic [QUAD_PORTS-1:0] credit_late;
  logic                  early_load;
  logic                  late_load;

  assign early_load = (|credit_in) | (|credit_early);
  assign late_load = (|credit_early) | (|credit_late);

  always_ff @(posedge clk_free) begin
    if (rst) begin
      credit_early <= '0;
      credit_late <= '0;
    end else begin
      if (early_load) begin
        credit_early <= credit_in;
      end
      if (late_load) begin
        credit_late <= credit_early;
      end
    end
  end

  // Port state
  logic [QUAD_PORTS-1:0][LENGTH_W-1:0] count;
  logic [QUAD_PORTS-1:0][SLOT_W-1:0]   head;
  logic [QUAD_PORTS-1:0][SLOT_W-1:0]   tail;
  logic [QUAD_PORTS-1:0][CREDIT_W-1:0] credit;
  logic [QUAD_PORTS-1:0]               queued;
  logic [QUAD_PORTS-1:0]               credited;

  always_comb begin
    for (int p = 0; p < QUAD_PORTS; p++) begin
      queued[p] = count[p] != '0;
      credited[p] = credit[p] != '0;
    end
  end

  // Read pipeline: address register, then read data, then the egress register
  logic              read_valid;
  logic [3:0]        read_port;
  logic [6:0]        read_address;
  logic              read_half;
  logic              data_valid;
  logic [3:0]        data_port;
  logic              data_half;
  logic [63:0]       read_data;

  // Arriving copy
  logic [3:0] arrival_port;
  logic       arrival_in_flight;
  logic       arrival_full;
  logic       bypass;
  logic       enqueue;

  assign arrival_port = stage.port[3:0];
  assign arrival_in_flight = read_valid && (read_port == arrival_port);

  // A picked copy keeps its slot until the register file has read it, so a new
  // copy never overwrites the half being read in the same cycle.
  assign arrival_full = (count[arrival_port] == LENGTH_W'(QUEUE_DEPTH))
                     || (count[arrival_port] == LENGTH_W'(QUEUE_DEPTH - 1) && arrival_in_flight);

  // A copy that has been picked but has not reached the egress register still
  // holds its port, so that a new copy cannot overtake it.
  assign bypass = stage_valid && !queued[arrival_port] && !arrival_in_flight
               && credited[arrival_port] && !data_valid;
  assign enqueue = stage_valid && !bypass && !arrival_full;

  assign result_valid = stage_valid;
  assign result_tag = stage.tag;
  assign result_kept = !arrival_full;
  assign drop = stage_valid && arrival_full;

  // Round robin from the port after the last one served
  logic [3:0]            last_port;
  logic [QUAD_PORTS-1:0] eligible;
  logic [QUAD_PORTS-1:0] above_last;
  logic [QUAD_PORTS-1:0] eligible_above;
  logic [QUAD_PORTS-1:0] candidates;
  logic [QUAD_PORTS-1:0] grant;
  logic                  pick;
  logic [3:0]            pick_port;

  always_comb begin
    for (int p = 0; p < QUAD_PORTS; p++)
      above_last[p] = 4'(p) > last_port;
    eligible = queued & credited;
    eligible_above = eligible & above_last;
    candidates = (|eligible_above) ? eligible_above : eligible;
    grant = candidates & (~candidates + 1'b1);
    pick = |eligible;
    pick_port = lowest_index(candidates);
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      read_address <= {pick_port, head[pick_port][SLOT_W-1:1]};
      read_half <= head[pick_port][0];
      read_port <= pick_port;
    end
    if (read_valid) begin
      data_port <= read_port;
      data_half <= read_half;
    end

    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      last_port <= 4'd15;
    end else begin
      read_valid <= pick;
      data_valid <= read_valid;
      if (pick)
        last_port <= pick_port;
    end
  end

  // Queues, two copies to a word, port p in words 8p to 8p+7
  logic [6:0]  write_address;
  logic [63:0] write_mask;

  assign write_address = {arrival_port, tail[arrival_port][SLOT_W-1:1]};
  assign write_mask = tail[arrival_port][0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  mre_rf_128x64 u_queues (
    .clk   (clk),
    .ren   (read_valid),
    .raddr (read_address),
    .rdata (read_data),
    .wen   (enqueue),
    .waddr (write_address),
    .wdata ({2{stage.desc}}),
    .wmask (write_mask)
  );

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // Counts, pointers and credits
  for (genvar p = 0; p < QUAD_PORTS; p++) begin : g_port
    logic arrives;
    logic leaves;
    logic returned;

    assign arrives = enqueue && (arrival_port == 4'(p));
    assign leaves = grant[p] || (bypass && arrival_port == 4'(p));
    assign returned = credit_late[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        count[p] <= '0;
        head[p] <= '0;
        tail[p] <= '0;
        credit[p] <= CREDIT_W'(CREDIT_DEPTH);
      end else begin
        count[p] <= count[p] + LENGTH_W'(arrives) - LENGTH_W'(grant[p]);
        head[p] <= head[p] + SLOT_W'(grant[p]);
        tail[p] <= tail[p] + SLOT_W'(arrives);

        // A return beyond the partner's depth is ignored
        if (leaves && !returned)
          credit[p] <= credit[p] - 1'b1;
        else if (returned && !leaves && credit[p] != CREDIT_W'(CREDIT_DEPTH))
          credit[p] <= credit[p] + 1'b1;
      end
    end

    a_credit_held: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !leaves || credited[p]);
    a_count_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
      count[p] <= LENGTH_W'(QUEUE_DEPTH));
  end

  // Egress register
  descriptor_t leaving_desc;
  logic [3:0]  leaving_port;

  always_comb begin
    if (data_valid) begin
      leaving_desc = data_half ? read_data[63:32] : read_data[31:0];
      leaving_port = data_port;
    end else begin
      leaving_desc = stage.desc;
      leaving_port = arrival_port;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid || bypass)
      eg_data <= {byte_parity(leaving_desc), leaving_port, leaving_desc};

    if (rst)
      eg_valid <= 1'b0;
    else
      eg_valid <= data_valid || bypass;
  end

  assign busy = (|queued) || read_valid || data_valid || eg_valid || (|credit_early);

  a_read_not_written: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !(enqueue && read_valid && write_address == read_address
      && write_mask[32] == read_half));

endmodule
