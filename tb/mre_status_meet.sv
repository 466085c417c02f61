// Drops that meet a STATUS write in the table engine, bound into the design for a run by hand
module mre_status_meet (
  input wire        clk,
  input wire        local_write,
  input wire        hit_status,
  input wire [31:0] command_wdata,
  input wire [3:0]  drop
);
  import mre_tb_pkg::*;

  initial meet_watched = 1'b1;

  // The write takes effect at the edge at which local_write and hit_status are high
  always @(posedge clk)
    if (local_write && hit_status)
      for (int q = 0; q < 4; q++)
        if (drop[q]) begin
          if (command_wdata[ST_DROPPED + q]) clear_meets[q]++;
          else write_meets[q]++;
        end
endmodule

bind mre_tables mre_status_meet u_status_meet (
  .clk           (clk),
  .local_write   (local_write),
  .hit_status    (hit_status),
  .command_wdata (command_wdata),
  .drop          (drop)
);
