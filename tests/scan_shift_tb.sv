// Scan shift through every chain of a stitched mre netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int COMPARED = 128;

  logic       clk = 1'b0;
  logic       apb_clk = 1'b0;
  logic       clk_pre = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Both clocks come from one 100 MHz source in shift mode.
  mre dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (rst_n),
    .req_valid   (1'b0),
    .req_data    (96'h0),
    .req_ready   (),
    .pol_valid   (1'b0),
    .pol_data    (66'h0),
    .eg0_valid   (),
    .eg0_data    (),
    .eg0_credit  (16'h0),
    .eg1_valid   (),
    .eg1_data    (),
    .eg1_credit  (16'h0),
    .eg2_valid   (),
    .eg2_data    (),
    .eg2_credit  (16'h0),
    .eg3_valid   (),
    .eg3_data    (),
    .eg3_credit  (16'h0),
    .rel_valid   (),
    .rel_handle  (),
    .rel_count   (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, with a strobe 1 ps ahead of each rising edge for sampling
  localparam realtime PERIOD = 10ns;

  initial begin : shift_clock
    #2;
    forever begin
      clk_pre = 1'b1;
      #0.001 {clk, apb_clk} = 2'b11;
      #4.999 clk_pre = 1'b0;
      #0.001 {clk, apb_clk} = 2'b00;
      #4.999;
    end
  end

  // scan_en protocol
  // The layout times scan_en into both clock domains as a two-cycle path of
  // the 1111 ps core clock, so no rising edge of clk or apb_clk may come
  // within 2222 ps after scan_en changes. A change in the same time step as
  // an edge is a race, and fails as well.
  localparam realtime SCAN_EN_SETTLE = 2222ps;
  localparam int SCAN_EN_CHANGES = 3;

  realtime scan_en_changed;
  realtime last_edge = -1.0;
  string last_edge_clock;
  int scan_en_changes = 0;
  int protocol_errors = 0;

  function automatic void protocol_error(realtime margin, string clock);
    protocol_errors++;
    $display("SCAN FAIL: scan_en changed %0.0f ps before a rising edge of %s at %0.3f ns",
             margin / 1ps, clock, $realtime);
  endfunction

  function automatic void check_edge(string clock);
    if (scan_en_changes > 0 && $realtime - scan_en_changed < SCAN_EN_SETTLE)
      protocol_error($realtime - scan_en_changed, clock);
    last_edge = $realtime;
    last_edge_clock = clock;
  endfunction

  always @(posedge clk) check_edge("clk");
  always @(posedge apb_clk) check_edge("apb_clk");

  always @(scan_en) begin
    if ($realtime > 0) begin
      scan_en_changes++;
      scan_en_changed = $realtime;
      if (last_edge == $realtime) protocol_error(0, last_edge_clock);
    end
  end

  // The tester changes scan_en margin_ps ahead of the next rising edge, by
  // default at the falling edge. +scan_en_margin_ps=N moves the change.
  int margin_ps = 5000;

  initial begin : margin_plusarg
    if ($value$plusargs("scan_en_margin_ps=%d", margin_ps) && (margin_ps < 0 || margin_ps >= PERIOD / 1ps)) begin
      $display("SCAN FAIL: +scan_en_margin_ps=%0d outside 0 to %0.0f", margin_ps, PERIOD / 1ps - 1);
      $finish;
    end
  end

  task automatic change_scan_en(logic value);
    @(posedge clk);
    #(PERIOD - margin_ps * 1ps);
    scan_en = value;
  endtask

  // Chains, each given as +chainK=IN,OUT,FLOPS,INVERT: its scan_in and
  // scan_out bits, its flop count, and 1 when it inverts
  int in_bit [CHAINS];
  int out_bit [CHAINS];
  int flops [CHAINS];
  int invert [CHAINS];
  bit used [CHAINS];
  int longest = 0;

  initial begin : chains
    string text;
    for (int k = 0; k < CHAINS; k++) begin
      used[k] = $value$plusargs($sformatf("chain%0d=%%s", k), text);
      if (used[k]) begin
        if ($sscanf(text, "%d,%d,%d,%d", in_bit[k], out_bit[k], flops[k], invert[k]) != 4) begin
          $display("SCAN FAIL: +chain%0d=%s not read", k, text);
          $finish;
        end
        if (flops[k] > longest) longest = flops[k];
      end
    end
    if (longest == 0) begin
      $display("SCAN FAIL: no chain given");
      $finish;
    end
  end

  // Patterns
  // Each chain shifts its own 16-bit LFSR sequence, so that a chain that
  // is one flop short or long, or crossed with another, shows a mismatch.
  logic [15:0] lfsr [CHAINS];
  logic sent [CHAINS][$];
  int edges = 0;
  int errors [CHAINS] = '{default: 0};
  int compared [CHAINS] = '{default: 0};

  function automatic logic next_bit(int k);
    logic bit_out;
    bit_out = lfsr[k][0];
    lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
    return bit_out;
  endfunction

  initial begin : stimulus
    for (int k = 0; k < CHAINS; k++) lfsr[k] = 16'hace1 ^ 16'(k * 16'h1235);

    // Reset, then release and shift
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    change_scan_en(1'b1);
    edges = 0;
    repeat (longest + COMPARED) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (used[k]) begin
          sent[k].push_back(next_bit(k));
          scan_in[in_bit[k]] = sent[k][$];
        end
      end
      @(posedge clk_pre);
      for (int k = 0; k < CHAINS; k++) begin
        if (used[k] && edges >= flops[k] && compared[k] < COMPARED) begin
          logic expected;
          expected = sent[k][edges - flops[k]] ^ invert[k][0];
          compared[k]++;
          if (scan_out[out_bit[k]] !== expected) begin
            errors[k]++;
            if (errors[k] <= 3)
              $display("SCAN chain %0d: scan_out[%0d] = %b at shift %0d, expected %b",
                       k, out_bit[k], scan_out[out_bit[k]], edges, expected);
          end
        end
      end
      @(negedge clk);
      edges++;
    end

    // Capture and shift again
    // One capture edge on both clocks between two changes of scan_en. The
    // chains are not compared after it.
    change_scan_en(1'b0);
    change_scan_en(1'b1);
    repeat (4) @(posedge clk);

    // Verdict
    begin
      int failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (!used[k]) continue;
        $display("SCAN chain %0d: %s, %0d flops, %0d bits compared, %0d wrong",
                 k, errors[k] == 0 && compared[k] == COMPARED ? "PASS" : "FAIL", flops[k], compared[k], errors[k]);
        if (errors[k] != 0 || compared[k] != COMPARED) failed++;
      end
      if (scan_en_changes != SCAN_EN_CHANGES)
        $display("SCAN FAIL: scan_en changed %0d times, %0d expected", scan_en_changes, SCAN_EN_CHANGES);
      if (protocol_errors)
        $display("SCAN FAIL: %0d clock edges within 2222 ps of a scan_en change", protocol_errors);
      if (failed)
        $display("SCAN FAIL: %0d chains failed", failed);
      if (!failed && !protocol_errors && scan_en_changes == SCAN_EN_CHANGES)
        $display("SCAN PASS");
    end
    $finish;
  end

endmodule
