// mre_tables against its abandon mutant, in the table engine's surroundings
module tables_abandon (
  input logic        rst,
  input logic        apb_rst,
  input logic        req_toggle,
  input logic        held_write,
  input logic [15:0] held_addr,
  input logic [31:0] held_wdata,
  input logic        tbl_ack,
  input logic [63:0] tbl_rdata,
  input logic [3:0]  drop,
  input logic        double_error,
  input logic        walk_limit,
  input logic        corrected,
  input logic        other_busy
);

  // Shortest apb_rst pulse and longest table-bus answer, in clk cycles
  parameter integer RESET_CYCLES = 8;
  parameter integer ACK_CYCLES = 3;

  // Core clock, one global step per phase
  reg clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // Inputs change only while clk is low, as they do from registers on clk
  always @($global_clock)
    if (clk) assume ($stable({rst, apb_rst, req_toggle, held_write, held_addr, held_wdata, tbl_ack, tbl_rdata,
                              drop, double_error, walk_limit, corrected, other_busy}));

  // Root gates, one for each copy, opened by the copy's own busy and by the
  // rest of the engine. The latch follows the enable flop while clk is low.
  wire  real_busy;
  wire  mutant_busy;
  reg   real_enable;
  reg   mutant_enable;
  reg   real_open;
  reg   mutant_open;
  wire  real_clk;
  wire  mutant_clk;

  always @(posedge clk) begin
    real_enable <= rst | real_busy | other_busy;
    mutant_enable <= rst | mutant_busy | other_busy;
  end

  always @*
    if (!clk) begin
      real_open = real_enable;
      mutant_open = mutant_enable;
    end

  assign real_clk = clk & real_open;
  assign mutant_clk = clk & mutant_open;

  // The two copies
  wire        real_ack_toggle, mutant_ack_toggle;
  wire [31:0] real_ack_rdata, mutant_ack_rdata;
  wire        real_ack_error, mutant_ack_error;
  wire        real_tbl_valid, mutant_tbl_valid;
  wire        real_tbl_write, mutant_tbl_write;
  wire [3:0]  real_tbl_target, mutant_tbl_target;
  wire [10:0] real_tbl_index, mutant_tbl_index;
  wire [63:0] real_tbl_wdata, mutant_tbl_wdata;
  wire [38:0] real_node_flip, mutant_node_flip;

  mre_tables u_real (
    .clk          (real_clk),
    .clk_free     (clk),
    .rst          (rst),
    .apb_rst      (apb_rst),
    .req_toggle   (req_toggle),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_toggle   (real_ack_toggle),
    .ack_rdata    (real_ack_rdata),
    .ack_error    (real_ack_error),
    .tbl_valid    (real_tbl_valid),
    .tbl_write    (real_tbl_write),
    .tbl_target   (real_tbl_target),
    .tbl_index    (real_tbl_index),
    .tbl_wdata    (real_tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .node_flip    (real_node_flip),
    .drop         (drop),
    .double_error (double_error),
    .walk_limit   (walk_limit),
    .corrected    (corrected),
    .busy         (real_busy)
  );

  mre_tables_mutant u_mutant (
    .clk          (mutant_clk),
    .clk_free     (clk),
    .rst          (rst),
    .apb_rst      (apb_rst),
    .req_toggle   (req_toggle),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_toggle   (mutant_ack_toggle),
    .ack_rdata    (mutant_ack_rdata),
    .ack_error    (mutant_ack_error),
    .tbl_valid    (mutant_tbl_valid),
    .tbl_write    (mutant_tbl_write),
    .tbl_target   (mutant_tbl_target),
    .tbl_index    (mutant_tbl_index),
    .tbl_wdata    (mutant_tbl_wdata),
    .tbl_ack      (tbl_ack),
    .tbl_rdata    (tbl_rdata),
    .node_flip    (mutant_node_flip),
    .drop         (drop),
    .double_error (double_error),
    .walk_limit   (walk_limit),
    .corrected    (corrected),
    .busy         (mutant_busy)
  );

  // Start in reset
  reg first = 1'b1;

  always @(posedge clk) first <= 1'b0;

  always @* if (first) assume (rst);

  // Every apb_rst pulse lasts RESET_CYCLES edges of clk or more
  reg [7:0] reset_length = 8'd0;

  always @(posedge clk)
    if (!apb_rst) reset_length <= 8'd0;
    else if (reset_length != 8'hFF) reset_length <= reset_length + 8'd1;

  always @* if (!apb_rst && reset_length != 8'd0) assume (reset_length >= RESET_CYCLES);

  // Every table-bus request is answered within ACK_CYCLES cycles; a core reset
  // clears the answering units too
  reg       bus_open = 1'b0;
  reg [7:0] bus_age = 8'd0;
  reg       reset_in_access = 1'b0;

  always @(posedge clk)
    if (rst || (bus_open && tbl_ack)) begin
      bus_open <= 1'b0;
      bus_age <= 8'd0;
      reset_in_access <= 1'b0;
    end else if (real_tbl_valid) begin
      bus_open <= 1'b1;
      bus_age <= 8'd1;
    end else if (bus_open) begin
      if (bus_age != 8'hFF) bus_age <= bus_age + 8'd1;
      if (apb_rst) reset_in_access <= 1'b1;
    end

  always @* if (bus_open && bus_age >= ACK_CYCLES) assume (tbl_ack);

  // Every output of the two copies agrees at every step
  always @* begin
    assert (real_ack_toggle == mutant_ack_toggle);
    assert (real_ack_rdata == mutant_ack_rdata);
    assert (real_ack_error == mutant_ack_error);
    assert (real_tbl_valid == mutant_tbl_valid);
    assert (real_tbl_write == mutant_tbl_write);
    assert (real_tbl_target == mutant_tbl_target);
    assert (real_tbl_index == mutant_tbl_index);
    assert (real_tbl_wdata == mutant_tbl_wdata);
    assert (real_node_flip == mutant_node_flip);
    assert (real_busy == mutant_busy);
  end

  // The surroundings allow an answered access, and an APB reset that the core
  // sees while a bus access waits for its answer
  always @* begin
    cover (real_ack_toggle);
    cover (bus_open && tbl_ack && reset_in_access && reset_length >= 3);
  end

endmodule
