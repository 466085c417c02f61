// Scan shift through every chain of a stitched mre netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int COMPARED = 128;

  logic       clk = 1'b0;
  logic       clk_pre = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Both clocks come from one 100 MHz source in shift mode.
  mre dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (clk),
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

  // Clock, with a strobe 1 ps ahead of each rising edge for sampling
  initial begin : shift_clock
    #2;
    forever begin
      clk_pre = 1'b1;
      #0.001 clk = 1'b1;
      #4.999 clk_pre = 1'b0;
      #0.001 clk = 1'b0;
      #4.999;
    end
  end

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
    scan_en = 1'b1;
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

    // Verdict
    begin
      int failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        if (!used[k]) continue;
        $display("SCAN chain %0d: %s, %0d flops, %0d bits compared, %0d wrong",
                 k, errors[k] == 0 && compared[k] == COMPARED ? "PASS" : "FAIL", flops[k], compared[k], errors[k]);
        if (errors[k] != 0 || compared[k] != COMPARED) failed++;
      end
      if (failed) $display("SCAN FAIL: %0d chains failed", failed);
      else $display("SCAN PASS");
    end
    $finish;
  end

endmodule
