// Port-to-LAG map and designated-member masks, written over the table bus
module mre_lag
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  output logic [PORTS-1:0][5:0]  lag_map,
  output logic [15:0][PORTS-1:0] designated,

  // Table bus
  input  logic                   tbl_valid,
  input  logic                   tbl_write,
  input  table_t                 tbl_target,
  input  logic [10:0]            tbl_index,
  input  logic [63:0]            tbl_wdata,
  output logic                   tbl_ack,
  output logic [63:0]            tbl_rdata,

  output logic                   busy
);

  logic map_access;
  logic designated_access;

  assign map_access = tbl_valid & tbl_target == TBL_LAGMAP;
  assign designated_access = tbl_valid & tbl_target == TBL_DESIG;

  // Configuration, no reset
  always_ff @(posedge clk) begin
    if (map_access && tbl_write) begin
      lag_map[tbl_index[5:0]] <= tbl_wdata[5:0];
    end
    if (designated_access && tbl_write) begin
      designated[tbl_index[3:0]] <= tbl_wdata;
    end
  end

  // Answer
  always_ff @(posedge clk) begin
    tbl_ack <= (map_access | designated_access) & !rst;
    tbl_rdata <= '0;
    if (map_access && !tbl_write && !rst) begin
      tbl_rdata <= {58'b0, lag_map[tbl_index[5:0]]};
    end
    if (designated_access && !tbl_write && !rst) begin
      tbl_rdata <= designated[tbl_index[3:0]];
    end
  end

  assign busy = tbl_ack;

endmodule
