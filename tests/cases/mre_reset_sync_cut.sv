// Bad input of the four-state reset check: mre_reset_sync with the
// asynchronous clear of its synchronizer cut, so rst is never asserted.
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

  always_ff @(posedge clk) begin
    sync1_n <= 1'b1;
    sync2_n <= sync1_n;
  end

  always_ff @(posedge clk) begin
    hold1_n <= sync2_n;
    hold2_n <= hold1_n;
  end

  assign rst = !hold2_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= '0;
    end else begin
      port_open <= {PORT_GATES{hold1_n}};
    end
  end

endmodule
