// APB3 slave, the apb_clk side of the table crossing. An access is captured
// into the held registers and announced by flipping req_toggle. It completes
// once the core's synchronized ack_toggle has come to the same level, with the
// core's held answer. While either side is in reset the toggle stays at zero,
// and an access ends at once with PSLVERR when the core is in reset.
module mre_apb (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_rst,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing
  output logic        req_toggle,
  output logic        held_write,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  // Synchronizers
  logic core_down;
  logic ack_seen;
  logic ack_late;

  mre_sync u_core_rst_sync (
    .clk (apb_clk),
    .d   (core_rst),
    .q   (core_down)
  );

  mre_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  // The core clears ack_toggle one clk cycle after its reset rises, and the two
  // synchronizers can resolve a cycle apart. The ack is compared one cycle
  // late so that the reset is always seen first, and a reset never looks like
  // an answer.
  always_ff @(posedge apb_clk) begin
    ack_late <= ack_seen;
  end

  // Access control. An access starts on any selected cycle that has no access
  // open, which is its setup phase, or the access phase of one that was held
  // through the APB reset.
  logic pending;
  logic start;
  logic answered;

  assign start = apb_psel & ~pending & ~apb_pready;
  assign answered = pending & (ack_late == req_toggle);

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      req_toggle <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (core_down) begin
      req_toggle <= 1'b0;
      pending <= 1'b0;
      apb_pready <= start | pending;
      apb_pslverr <= 1'b1;
      apb_prdata <= '0;
    end else begin
      apb_pready <= answered;
      if (start) begin
        req_toggle <= ~req_toggle;
        pending <= 1'b1;
      end
      if (answered) begin
        pending <= 1'b0;
        apb_pslverr <= ack_error;
        apb_prdata <= ack_rdata;
      end
    end
  end

  // Held access, stable until the answer; no reset, so that a reset of
  // either side never changes what the core may still be reading
  always_ff @(posedge apb_clk) begin
    if (start & ~apb_rst & ~core_down) begin
      held_write <= apb_pwrite;
      held_addr <= apb_paddr;
      held_wdata <= apb_pwdata;
    end
  end

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      checked <= 1'b1;
    end
  end

  a_single_cycle_ready: assert property (@(posedge apb_clk) disable iff (apb_rst !== 1'b0 || !checked)
    !(apb_pready && $past(apb_pready)));

endmodule
