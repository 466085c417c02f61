// Flood and multicast replication engine
module mre #(
  parameter int WALKER_CONTEXTS = 8
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Requests from the ingress pipeline
  input  logic         req_valid,
  input  logic [95:0]  req_data,
  output logic         req_ready,

  // Storm-control updates from the policer
  input  logic         pol_valid,
  input  logic [65:0]  pol_data,

  // Egress links, one per quadrant
  output logic         eg0_valid,
  output logic [39:0]  eg0_data,
  input  logic [15:0]  eg0_credit,
  output logic         eg1_valid,
  output logic [39:0]  eg1_data,
  input  logic [15:0]  eg1_credit,
  output logic         eg2_valid,
  output logic [39:0]  eg2_data,
  input  logic [15:0]  eg2_credit,
  output logic         eg3_valid,
  output logic [39:0]  eg3_data,
  input  logic [15:0]  eg3_credit,

  // Releases to the buffer manager
  output logic         rel_valid,
  output logic [19:0]  rel_handle,
  output logic [11:0]  rel_count,

  // Table access
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
