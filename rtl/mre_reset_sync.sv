// Reset synchronizer: asynchronous assertion, synchronous release.
// port_open falls as soon as rst_n falls and closes the port handshakes.
// rst is the synchronous reset of the domain; it passes two more flops so
// that its assertion is synchronous too, and port_open stays low until it
// has been released.
module mre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_open,
  output logic rst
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
  assign port_open = sync2_n & hold2_n;

endmodule
