// Storm-control masks, one per class, written by the policer
module mre_storm
  import mre_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Policer pins
  input  logic             pol_valid,
  input  logic [65:0]      pol_data,

  output logic [3:0][63:0] storm_mask,

  // Table bus, read only
  input  logic             tbl_valid,
  input  logic             tbl_write,
  input  table_t           tbl_target,
  input  logic [10:0]      tbl_index,
  output logic             tbl_ack,
  output logic [63:0]      tbl_rdata,

  output logic             busy
);

  logic        update_valid;
  logic [65:0] update;
  logic        table_read;

  // Input register
  always_ff @(posedge clk) begin
    update_valid <= pol_valid & !rst;
    if (pol_valid) begin
      update <= pol_data;
    end
  end

  // Masks
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (update_valid && update[65:64] == 2'(c)) begin
        storm_mask[c] <= update[63:0];
      end
    end
    if (rst) begin
      storm_mask <= '0;
    end
  end

  // Table reads; a write is answered and has no effect
  assign table_read = tbl_valid & tbl_target == TBL_STORM;

  always_ff @(posedge clk) begin
    tbl_ack <= table_read & !rst;
    tbl_rdata <= (table_read && !tbl_write && !rst) ? storm_mask[tbl_index[1:0]] : '0;
  end

  assign busy = update_valid | tbl_ack;

endmodule
