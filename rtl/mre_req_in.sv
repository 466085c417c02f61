// Request input register and skid buffer
//
// A request is taken from the pins into the input register and moves on into
// a two-entry buffer (output register and skid register) that the resolver
// reads. req_ready comes from a flop that is high while at most two of the
// three entries will be full, which leaves an entry for every accepted request.
// Each entry also keeps the storm mask of its class as it stood two edges
// after acceptance. A request held here by a stall is then masked with the
// storm state of its own time, not with later policer updates.
module mre_req_in
  import mre_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             port_open,

  // Request pins
  input  logic             req_valid,
  input  logic [95:0]      req_data,
  output logic             req_ready,

  // Storm masks
  input  logic [3:0][63:0] storm_mask,

  // To the resolver
  output logic             out_valid,
  input  logic             out_ready,
  output request_t         out,
  output logic [63:0]      out_storm,

  output logic             busy
);

  typedef struct packed {
    logic        valid;
    logic        aged;
    logic        sampled;
    logic [63:0] storm;
    request_t    request;
  } entry_t;

  entry_t input_q;
  entry_t output_q;
  entry_t skid_q;
  entry_t input_d;
  entry_t output_d;
  entry_t skid_d;
  logic   ready_q;

  // One more edge in the buffer; the storm mask is taken at the second
  function automatic entry_t step(input entry_t entry, input logic [3:0][63:0] masks);
    entry_t result;
    result = entry;
    result.aged = entry.aged | entry.valid;
    if (entry.valid && entry.aged && !entry.sampled) begin
      result.sampled = 1'b1;
      result.storm = masks[entry.request.cls];
    end
    return result;
  endfunction

  logic   accept;
  logic   pop;
  logic   input_moves;
  entry_t input_next;
  entry_t output_next;
  entry_t skid_next;

  assign accept = req_valid & ready_q & port_open;
  assign pop = output_q.valid & out_ready;
  assign input_moves = !skid_q.valid | pop;

  assign input_next = step(input_q, storm_mask);
  assign output_next = step(output_q, storm_mask);
  assign skid_next = step(skid_q, storm_mask);

  // Output register
  always_comb begin
    output_d = output_next;
    if (!output_q.valid || pop) begin
      if (skid_q.valid) begin
        output_d = skid_next;
      end else if (input_q.valid) begin
        output_d = input_next;
      end else begin
        output_d.valid = 1'b0;
      end
    end
  end

  // Skid register
  always_comb begin
    skid_d = skid_next;
    if (skid_q.valid && pop) begin
      skid_d = input_next;
    end else if (!skid_q.valid && output_q.valid && !pop) begin
      skid_d = input_next;
    end
  end

  // Input register, loaded only when a request arrives
  always_comb begin
    input_d = input_next;
    if (!input_q.valid || input_moves) begin
      input_d.valid = accept;
      input_d.aged = 1'b0;
      input_d.sampled = 1'b0;
      if (accept) begin
        input_d.request = req_data[75:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    input_q <= input_d;
    output_q <= output_d;
    skid_q <= skid_d;
    ready_q <= !(input_d.valid & output_d.valid & skid_d.valid);
    if (rst) begin
      input_q.valid <= 1'b0;
      output_q.valid <= 1'b0;
      skid_q.valid <= 1'b0;
      ready_q <= 1'b1;
    end
  end

  assign req_ready = ready_q;
  assign out_valid = output_q.valid;
  assign out = output_q.request;
  assign out_storm = output_q.sampled ? output_q.storm : storm_mask[output_q.request.cls];
  assign busy = input_q.valid | output_q.valid | skid_q.valid;

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // No request is accepted over one that cannot move
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !accept || !input_q.valid || input_moves);

endmodule
