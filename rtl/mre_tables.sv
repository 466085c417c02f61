// Table engine, the clk side of the APB crossing. When the synchronized
// req_toggle differs from ack_toggle we copy the held access, decode it, and
// either serve it from our own registers or pass it to the owning unit on the
// table bus. The answer is held for the APB side and ack_toggle is flipped.
// A reset of either side clears ack_toggle. After a core reset we wait until
// the APB side has brought its toggle back to zero before taking an access.
module mre_tables
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   clk_free,
  input  logic                   rst,
  input  logic                   apb_rst,

  // Crossing
  input  logic                   req_toggle,
  input  logic                   held_write,
  input  logic [15:0]            held_addr,
  input  logic [31:0]            held_wdata,
  output logic                   ack_toggle,
  output logic [31:0]            ack_rdata,
  output logic                   ack_error,

  // Table bus
  output logic                   tbl_valid,
  output logic                   tbl_write,
  output table_t                 tbl_target,
  output logic [NODE_ADDR_W-1:0] tbl_index,
  output logic [63:0]            tbl_wdata,
  input  logic                   tbl_ack,
  input  logic [63:0]            tbl_rdata,
  output logic [38:0]            node_flip,

  // Status events
  input  logic [QUADS-1:0]       drop,
  input  logic                   double_error,
  input  logic                   walk_limit,
  input  logic                   corrected,

  output logic                   busy
);

  // Synchronizers, on the free clock so that a toggle can open the gate
  logic req_seen;
  logic apb_down;

  mre_sync u_req_sync (
    .clk (clk_free),
    .d   (req_toggle),
    .q   (req_seen)
  );

  mre_sync u_apb_rst_sync (
    .clk (clk_free),
    .d   (apb_rst),
    .q   (apb_down)
  );

  // Access sequence
  logic armed;
  logic abandon;
  logic active;
  logic decoding;
  logic waiting;
  logic start;
  logic finish;
  logic needs_bus;

  assign start = armed & ~apb_down & ~active & (req_seen != ack_toggle);
  assign finish = (decoding & ~needs_bus) | (waiting & tbl_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      decoding <= 1'b0;
      waiting <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      tbl_valid <= decoding & needs_bus;
      if (start) begin
        active <= 1'b1;
        decoding <= 1'b1;
      end
      if (decoding) begin
        decoding <= 1'b0;
        waiting <= needs_bus;
      end
      if (finish) begin
        active <= 1'b0;
        waiting <= 1'b0;
      end
    end
  end

  // After a core reset the APB side may still show the toggle of an access
  // from before it, until it has seen the reset itself and cleared the toggle.
  // We take no access until the toggle has read zero once.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (~req_seen) begin
      armed <= 1'b1;
    end
  end

  // An access that was taken before an APB reset still completes, but it is
  // not answered, because the APB side has restarted its toggle at zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      abandon <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (finish) begin
        abandon <= 1'b0;
      end else if (apb_down & active) begin
        abandon <= 1'b1;
      end
      if (apb_down) begin
        ack_toggle <= 1'b0;
      end else if (finish & ~abandon) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Access copied from the held bus once its toggle has been seen
  logic        command_write;
  logic [15:2] command_addr;
  logic [31:0] command_wdata;

  always_ff @(posedge clk) begin
    if (start) begin
      command_write <= held_write;
      command_addr <= held_addr[15:2];
      command_wdata <= held_wdata;
    end
  end

  // Address decode
  logic hit_flood;
  logic hit_group_bitmap;
  logic hit_group_record;
  logic hit_isolation;
  logic hit_lag_map;
  logic hit_designated;
  logic hit_storm;
  logic hit_node;
  logic hit_status;
  logic hit_drops;
  logic hit_flip_data;
  logic hit_flip_check;
  logic wide;
  logic upper;
  logic table_hit;
  logic mapped;

  assign hit_flood = command_addr[15:13] == 3'b000;
  assign hit_group_bitmap = command_addr[15:12] == 4'h2;
  assign hit_group_record = command_addr[15:11] == 5'b00110;
  assign hit_isolation = command_addr[15:9] == 7'b0011100;
  assign hit_lag_map = command_addr[15:8] == 8'h3A;
  assign hit_designated = command_addr[15:7] == 9'b0011_1011_0;
  assign hit_storm = command_addr[15:5] == 11'b0011_1011_100;
  assign hit_node = command_addr[15:13] == 3'b010;
  assign hit_status = command_addr[15:2] == 14'h0F00;
  assign hit_drops = command_addr[15:4] == 12'h3C1;
  assign hit_flip_data = command_addr[15:2] == 14'h0F08;
  assign hit_flip_check = command_addr[15:2] == 14'h0F09;

  assign wide = hit_flood | hit_group_bitmap | hit_isolation | hit_designated | hit_storm;
  assign upper = command_addr[2];
  assign table_hit = wide | hit_group_record | hit_lag_map | hit_node;
  assign mapped = table_hit | hit_status | hit_drops | hit_flip_data | hit_flip_check;

  // Reads of every table, and writes that store a whole entry. A low-word
  // write is only held, and writes to the storm masks are dropped.
  assign needs_bus = table_hit & (~command_write | ~wide | (upper & ~hit_storm));

  // Table bus request
  table_t                 target;
  logic [NODE_ADDR_W-1:0] index;
  logic [31:0]            low_word;

  always_comb begin
    target = TBL_NODE;
    index = command_addr[12:2];
    if (hit_flood) begin
      target = TBL_FLOOD;
      index = {1'b0, command_addr[12:3]};
    end else if (hit_group_bitmap) begin
      target = TBL_GBITMAP;
      index = {2'b0, command_addr[11:3]};
    end else if (hit_group_record) begin
      target = TBL_GRECORD;
      index = {2'b0, command_addr[10:2]};
    end else if (hit_isolation) begin
      target = TBL_ISOLATION;
      index = {5'b0, command_addr[8:3]};
    end else if (hit_lag_map) begin
      target = TBL_LAGMAP;
      index = {5'b0, command_addr[7:2]};
    end else if (hit_designated) begin
      target = TBL_DESIG;
      index = {7'b0, command_addr[6:3]};
    end else if (hit_storm) begin
      target = TBL_STORM;
      index = {9'b0, command_addr[4:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (decoding & needs_bus) begin
      tbl_write <= command_write;
      tbl_target <= target;
      tbl_index <= index;
      tbl_wdata <= wide ? {command_wdata, low_word} : {32'b0, command_wdata};
    end
  end

  // Local registers
  logic                   local_write;
  logic [2:0]             status;
  logic [QUADS-1:0]       dropped;
  logic [QUADS-1:0][15:0] drops;
  logic [31:0]            flip_data;
  logic [6:0]             flip_check;

  assign local_write = decoding & command_write & ~needs_bus;

  // The status events are sampled on the gated clock, which the top keeps
  // running while the walker or a quadrant is busy. An event in the cycle of
  // a clearing write still counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      low_word <= '0;
      status <= '0;
      dropped <= '0;
      drops <= '0;
      flip_data <= '0;
      flip_check <= '0;
    end else begin
      if (local_write & wide & ~upper & ~hit_storm) begin
        low_word <= command_wdata;
      end
      if (local_write & hit_status) begin
        status <= (status & ~command_wdata[2:0]) | {corrected, walk_limit, double_error};
        dropped <= (dropped & ~command_wdata[6:3]) | drop;
      end else begin
        status <= status | {corrected, walk_limit, double_error};
        dropped <= dropped | drop;
      end
      for (int q = 0; q < QUADS; q++) begin
        if (local_write & hit_drops & (command_addr[3:2] == 2'(q))) begin
          drops[q] <= {15'b0, drop[q]};
        end else if (drop[q] & ~&drops[q]) begin
          drops[q] <= drops[q] + 16'd1;
        end
      end
      if (local_write & hit_flip_data) begin
        flip_data <= command_wdata;
      end
      if (local_write & hit_flip_check) begin
        flip_check <= command_wdata[6:0];
      end
    end
  end

  assign node_flip = {flip_check, flip_data};

  // Answers
  logic [31:0] local_rdata;
  logic [31:0] bus_rdata;

  always_comb begin
    local_rdata = '0;
    if (~command_write) begin
      if (hit_status) begin
        local_rdata = {25'b0, dropped, status};
      end else if (hit_drops) begin
        local_rdata = {16'b0, drops[command_addr[3:2]]};
      end else if (hit_flip_data) begin
        local_rdata = flip_data;
      end else if (hit_flip_check) begin
        local_rdata = {25'b0, flip_check};
      end
    end
  end

  always_comb begin
    bus_rdata = tbl_rdata[31:0];
    if (command_write) begin
      bus_rdata = '0;
    end else if (wide & upper) begin
      bus_rdata = tbl_rdata[63:32];
    end else if (hit_lag_map) begin
      bus_rdata = {26'b0, tbl_rdata[5:0]};
    end
  end

  // The answer takes no reset: the APB side may still sample it after a core
  // reset, and it must then read the answer of the access that was performed.
  always_ff @(posedge clk) begin
    if (finish) begin
      ack_rdata <= decoding ? local_rdata : bus_rdata;
      ack_error <= decoding & ~mapped;
    end
  end

  // Wake for a new toggle, for arming, for clearing the toggle in an APB
  // reset, and while an access is in progress
  assign busy = active
              | (armed & ~apb_down & (req_seen != ack_toggle))
              | (~armed & ~req_seen)
              | (apb_down & ack_toggle);

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  a_disarmed_quiet: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    armed || !ack_toggle);
  a_single_access: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked)
    !tbl_valid || waiting);

endmodule
