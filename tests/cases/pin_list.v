// Ports of a cut-down mre for the pin list
module mre (clk,
    eg3_valid,
    req_data);
 input clk;
 output eg3_valid;
 input [1:0] req_data;

endmodule
