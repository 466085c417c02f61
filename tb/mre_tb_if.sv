// Signals between the testbench and mre, and edge counts for the checks
interface mre_tb_if;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks, each with a copy that rises 1 ps ahead for sampling
  logic        clk = 1'b0;
  logic        clk_pre = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_pre = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;

  logic        req_valid = 1'b0;
  logic [95:0] req_data = '0;
  logic        req_ready;
  logic        pol_valid = 1'b0;
  logic [65:0] pol_data = '0;

  logic        eg0_valid, eg1_valid, eg2_valid, eg3_valid;
  logic [39:0] eg0_data, eg1_data, eg2_data, eg3_data;
  logic [15:0] eg0_credit = '0;
  logic [15:0] eg1_credit = '0;
  logic [15:0] eg2_credit = '0;
  logic [15:0] eg3_credit = '0;

  logic        rel_valid;
  logic [19:0] rel_handle;
  logic [11:0] rel_count;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // Edge counts, and the APB edge counts at which rst_n last fell and rose
  longint      clk_edges = 0;
  longint      apb_edges = 0;
  longint      rst_fall_apb = -100;
  longint      rst_rise_apb = -100;

  always @(posedge clk) clk_edges++;
  always @(posedge apb_clk) apb_edges++;
  always @(negedge rst_n) rst_fall_apb = apb_edges;
  always @(posedge rst_n) rst_rise_apb = apb_edges;

  // The APB master drops the bus as soon as its reset falls
  always @(negedge apb_rst_n) begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

endinterface
