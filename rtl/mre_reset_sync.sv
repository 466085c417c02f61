// Reset synchronizer: asynchronous assertion, synchronous release.
// rst is the synchronous reset of the domain. It passes two more flops after
// the synchronizer, so that its assertion is synchronous too.
// port_open has one flop per port group, placed beside its pins. Each falls as
// soon as rst_n falls, and rises at the edge at which rst is released.
module mre_reset_sync #(
  parameter int PORT_GATES = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [PORT_GATES-1:0] port_open,
  output logic                  rst
);

  logic sync1_n;
  logic sync2_n;
  logic hold1_n;
  logic hold2_n;

  // Asynchronous stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync1_n <= 1'b0;
      sync2_n <= 1'b0;
    end else begin
      sync1_n <= 1'b1;
      sync2_n <= sync1_n;
    end
  end

  // Synchronous stages
  always_ff @(posedge clk) begin
    hold1_n <= sync2_n;
    hold2_n <= hold1_n;
  end

  assign rst = !hold2_n;

  // Port gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= '0;
    end else begin
      port_open <= {PORT_GATES{hold1_n}};
    end
  end

endmodule
