// Four-state reset check: no unknown control output after the minimum reset
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [95:0] req_data = '0;
  logic        pol_valid = 1'b0;
  logic [65:0] pol_data = '0;
  logic [15:0] credit [4] = '{default: '0};
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        req_ready;
  logic [3:0]  eg_valid;
  logic [39:0] eg_data [4];
  logic        rel_valid;
  logic [19:0] rel_handle;
  logic [11:0] rel_count;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  mre dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .pol_valid   (pol_valid),
    .pol_data    (pol_data),
    .eg0_valid   (eg_valid[0]),
    .eg0_data    (eg_data[0]),
    .eg0_credit  (credit[0]),
    .eg1_valid   (eg_valid[1]),
    .eg1_data    (eg_data[1]),
    .eg1_credit  (credit[1]),
    .eg2_valid   (eg_valid[2]),
    .eg2_data    (eg_data[2]),
    .eg2_credit  (credit[2]),
    .eg3_valid   (eg_valid[3]),
    .eg3_data    (eg_data[3]),
    .eg3_credit  (credit[3]),
    .rel_valid   (rel_valid),
    .rel_handle  (rel_handle),
    .rel_count   (rel_count),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // Each clock raises its pre-edge strobe 1 ps ahead of the edge, where the
  // outputs are sampled, so that a zero-delay netlist gives no race.
  logic clk_pre = 1'b0;
  logic apb_pre = 1'b0;

  initial begin : core_clock
    #0.5;
    forever begin
      clk_pre = 1'b1;
      #0.001 clk = 1'b1;
      #0.554 clk_pre = 1'b0;
      #0.001 clk = 1'b0;
      #0.555;
    end
  end

  initial begin : apb_clock
    #3.699;
    forever begin
      apb_pre = 1'b1;
      #0.001 apb_clk = 1'b1;
      #4.999 apb_pre = 1'b0;
      #0.001 apb_clk = 1'b0;
      #4.999;
    end
  end

  // Minimum reset: 8 clk and 4 apb_clk rising edges with both resets low
  int clk_edges = 0;
  int apb_edges = 0;
  bit checking = 1'b0;

  always @(posedge clk) clk_edges++;
  always @(posedge apb_clk) apb_edges++;

  // Output checks
  int checked = 0;
  int unknown = 0;
  int copies = 0;
  int releases = 0;

  function automatic void check_outputs(string clock_name, int edge_number);
    logic [7:0] outputs;
    string names [8] = '{"req_ready", "eg0_valid", "eg1_valid", "eg2_valid", "eg3_valid",
                         "rel_valid", "apb_pready", "apb_pslverr"};
    outputs = {apb_pslverr, apb_pready, rel_valid, eg_valid[3], eg_valid[2],
               eg_valid[1], eg_valid[0], req_ready};
    checked++;
    for (int i = 0; i < 8; i++) begin
      if (outputs[i] !== 1'b0 && outputs[i] !== 1'b1) begin
        unknown++;
        if (unknown <= 10)
          $display("XCHECK unknown %s = %b at %0.3f ns, %s edge %0d",
                   names[i], outputs[i], $realtime, clock_name, edge_number);
      end
    end
  endfunction

  always @(posedge clk_pre) if (checking) begin
    check_outputs("clk", clk_edges + 1);
    copies += eg_valid[0] + eg_valid[1] + eg_valid[2] + eg_valid[3];
    releases += rel_valid;
  end

  always @(posedge apb_pre) if (checking) check_outputs("apb_clk", apb_edges + 1);

  // APB master
  task automatic apb_access(bit write, bit [15:0] address, bit [31:0] data, output bit error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do @(posedge apb_pre); while (apb_pready !== 1'b1);
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A write that completes with PSLVERR while the core leaves reset is repeated.
  task automatic apb_write(bit [15:0] address, bit [31:0] data);
    bit error;
    for (int tries = 0; tries < 20; tries++) begin
      apb_access(1'b1, address, data, error);
      if (!error) return;
    end
    $display("XCHECK FAIL: APB write of %04h kept failing", address);
    $finish;
  endtask

  // Table entries of one flood request
  // Domain 5 holds port 20 alone, ingress port 3 is isolated from nothing and
  // in no LAG, and hash bucket 0 designates every port.
  localparam int DOMAIN = 5;
  localparam int INGRESS = 3;
  localparam int PORT = 20;

  initial begin : stimulus
    bit error;
    wait (clk_edges >= 8 && apb_edges >= 4);
    #0.3;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;

    repeat (300) @(negedge clk);

    apb_write(16'h0000 + 16'(8 * DOMAIN), 32'(1 << PORT));
    apb_write(16'h0004 + 16'(8 * DOMAIN), 32'h0);
    apb_write(16'h3800 + 16'(8 * INGRESS), 32'hffff_ffff);
    apb_write(16'h3804 + 16'(8 * INGRESS), 32'hffff_ffff);
    apb_write(16'h3a00 + 16'(4 * INGRESS), 32'h0);
    apb_write(16'h3b00, 32'hffff_ffff);
    apb_write(16'h3b04, 32'hffff_ffff);
    apb_access(1'b0, 16'h3c00, 32'h0, error);
    repeat (16) @(negedge clk);

    // Request: handle 0x5a5a5, class 0, flood, rewrite 0x123
    req_data = '0;
    req_data[19:0] = 20'h5a5a5;
    req_data[32:23] = 10'(DOMAIN);
    req_data[47:42] = 6'(INGRESS);
    req_data[75:64] = 12'h123;
    @(negedge clk);
    req_valid = 1'b1;
    do @(posedge clk_pre); while (req_ready !== 1'b1);
    @(negedge clk);
    req_valid = 1'b0;

    repeat (300) @(negedge clk);
    checking = 1'b0;

    if (unknown > 0)
      $display("XCHECK FAIL: %0d unknown control outputs over %0d edges", unknown, checked);
    else if (copies != 1 || releases != 1)
      $display("XCHECK FAIL: the request gave %0d copies and %0d releases, not 1 and 1", copies, releases);
    else
      $display("XCHECK PASS: %0d edges checked, no unknown control output", checked);
    $finish;
  end

  initial begin : watchdog
    #20us;
    $display("XCHECK FAIL: stimulus stuck at %0.3f ns, %0d unknown control outputs over %0d edges",
             $realtime, unknown, checked);
    $finish;
  end

endmodule
