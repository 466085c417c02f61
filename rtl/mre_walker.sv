// List walker. Each list job takes one of CONTEXTS walk contexts, which read one node of
// the node memory at a time. We register the memory output in the node register, correct
// its pointer and end bit there, and send the next address to the memory in the same cycle,
// so one context reads a node every two cycles and two or more interleaved contexts read one
// per cycle. The corrected node is registered, its LAG target resolved to a port in the next
// cycle, and the copy queued for the copy router.
module mre_walker
  import mre_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  // List jobs from the resolver
  input  logic                   ls_valid,
  output logic                   ls_ready,
  input  list_job_t              ls,

  // Copies to the copy router
  output logic                   wk_valid,
  input  logic                   wk_ready,
  output copy_t                  wk,

  // Walk ends to the release unit
  output logic                   ls_done_valid,
  output logic [TAG_W-1:0]       ls_done_tag,

  // LAG tables
  input  logic [PORTS-1:0][5:0]  lag_map,
  input  logic [15:0][PORTS-1:0] designated,

  // Table bus
  input  logic                   tbl_valid,
  input  logic                   tbl_write,
  input  table_t                 tbl_target,
  input  logic [10:0]            tbl_index,
  input  logic [63:0]            tbl_wdata,
  input  logic [38:0]            node_flip,
  output logic                   tbl_ack,
  output logic [38:0]            tbl_rdata,

  // Status pulses
  output logic                   double_error,
  output logic                   walk_limit,
  output logic                   corrected,

  output logic                   busy
);

  // Copy queue depth. Issue stops while the reads in flight and the queued entries could
  // fill it, so the queue has to cover the four cycles from issue to hand-over plus the new
  // read for one node per cycle to go on without a stall.
  localparam int SLOTS = 5;

  typedef logic [CONTEXTS-1:0] contexts_t;
  typedef logic [NODE_ADDR_W-1:0] address_t;

  // Age order: order[i][j] set when context i was allocated before context j
  function automatic logic first_older(
    input contexts_t                first,
    input contexts_t                second,
    input logic [CONTEXTS-1:0][CONTEXTS-1:0] order
  );
    logic result;
    result = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      result |= first[i] & |(second & order[i]);
    end
    return result;
  endfunction

  function automatic contexts_t oldest(
    input contexts_t                set,
    input logic [CONTEXTS-1:0][CONTEXTS-1:0] order
  );
    contexts_t result;
    for (int i = 0; i < CONTEXTS; i++) begin
      logic elder;
      elder = 1'b0;
      for (int j = 0; j < CONTEXTS; j++) begin
        elder |= set[j] & order[j][i];
      end
      result[i] = set[i] & ~elder;
    end
    return result;
  endfunction

  function automatic address_t pick_address(input contexts_t select, input address_t values [CONTEXTS]);
    address_t result;
    result = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      result |= values[i] & {NODE_ADDR_W{select[i]}};
    end
    return result;
  endfunction

  // Context state
  contexts_t           active;
  contexts_t           waiting;
  address_t            pointer [CONTEXTS];
  address_t            reads [CONTEXTS];
  logic [TAG_W-1:0]    context_tag [CONTEXTS];
  logic [HANDLE_W-1:0] context_handle [CONTEXTS];
  logic [3:0]          context_bucket [CONTEXTS];

  // Age, one flop for each pair i < j
  localparam int PAIRS = CONTEXTS * (CONTEXTS - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * CONTEXTS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0]                  age;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] order;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (i < j) begin
          order[i][j] = age[pair(i, j)];
        end else if (i > j) begin
          order[i][j] = ~age[pair(j, i)];
        end else begin
          order[i][j] = 1'b0;
        end
      end
    end
  end

  // Read in the memory and node in the node register
  logic       memory_valid;
  contexts_t  memory_context;
  logic       memory_limit;
  logic       memory_table;
  logic       memory_table_read;
  logic       return_valid;
  contexts_t  return_context;
  logic       return_limit;
  logic       return_table;
  logic       return_table_read;
  logic [38:0] node_word;

  // Oldest waiting context
  logic       other_valid;
  contexts_t  other_context;
  address_t   other_pointer;
  logic       other_older;

  // Table access
  logic        table_go;
  logic        table_write;
  address_t    table_index;
  logic [38:0] table_word;

  // Node memory
  logic        memory_enable;
  address_t    memory_address;
  logic [38:0] memory_rdata;

  mre_sram_2048x39 u_nodes (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (table_go & table_write),
    .addr  (memory_address),
    .wdata (table_word),
    .rdata (memory_rdata)
  );

  // Node correction
  logic [31:0] node_data;
  node_t       node;
  logic        node_single;
  logic        node_double;
  logic [6:0]  write_check;

  mre_secded u_secded (
    .encode_data  (tbl_wdata[31:0]),
    .encode_check (write_check),
    .decode_word  (node_word),
    .decode_data  (node_data),
    .single_error (node_single),
    .double_error (node_double)
  );

  assign node = node_t'(node_data);

  // Copy queue state, filled[k] set while entry k holds an event
  typedef struct packed {
    logic  copy;
    logic  done;
    copy_t data;
  } slot_t;

  slot_t            slots [SLOTS];
  logic [SLOTS-1:0] filled;
  logic             word_valid;

  // Issue slot
  logic [2:0] in_flight;
  logic [3:0] queued;
  logic       space;
  logic       slot_free;

  assign in_flight = 3'(memory_valid) + 3'(return_valid) + 3'(word_valid);
  assign queued = 4'($countones(filled));
  assign space = 4'(in_flight) + queued < 4'(SLOTS);
  assign slot_free = ~table_go & space;

  // New job
  contexts_t new_context;
  logic      take;

  always_comb begin
    new_context = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (!active[i]) begin
        new_context = contexts_t'(1) << i;
      end
    end
  end

  assign take = ls_valid & ls_ready;

  // Issue choice, late only in the corrected end bit and double error of the returning node
  logic continues;
  logic other_first;
  logic issue_return;
  logic issue_other;
  logic issue_new;
  logic return_waits;
  logic new_waits;
  logic return_ends;
  address_t early_address;

  assign continues = return_valid & ~return_limit & ~node.last & ~node_double;
  assign other_first = other_valid & other_older;
  assign issue_return = slot_free & continues & ~other_first;
  assign issue_other = slot_free & other_valid & (other_older | ~continues);
  assign issue_new = slot_free & ~other_valid & ~continues & take;
  assign return_waits = continues & ~issue_return;
  assign new_waits = take & ~issue_new;
  assign return_ends = return_valid & ~continues;

  assign early_address = table_go ? table_index : other_valid ? other_pointer : ls.head;
  assign memory_address = issue_return ? node.next : early_address;
  assign memory_enable = issue_return | table_go | slot_free & (other_valid | take);

  // Issued read
  contexts_t issue_context;
  contexts_t at_limit;
  logic      issue_limit;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      at_limit[i] = &reads[i];
    end
  end

  assign issue_context = issue_return ? return_context :
                         issue_other  ? other_context :
                         issue_new    ? new_context : '0;
  assign issue_limit = issue_return ? |(at_limit & return_context) :
                       issue_other  ? |(at_limit & other_context) : 1'b0;

  // Next oldest waiting context: candidates known early, the returning node picks
  typedef struct packed {
    logic      valid;
    contexts_t owner;
    logic      from_node;
    address_t  pointer;
    logic      older;
  } candidate_t;

  contexts_t  second_context;
  logic       second_valid;
  candidate_t keep_other;
  candidate_t second;
  candidate_t returning;
  candidate_t arriving;
  candidate_t if_continues;
  candidate_t if_ends;
  candidate_t next_other;

  assign second_context = oldest(waiting & ~other_context, order);
  assign second_valid = |(waiting & ~other_context);

  assign keep_other = '{valid: other_valid, owner: other_context, from_node: 1'b0,
                        pointer: other_pointer,
                        older: first_older(other_context, memory_context, order)};
  assign second = '{valid: second_valid, owner: second_context, from_node: 1'b0,
                    pointer: pick_address(second_context, pointer),
                    older: first_older(second_context, memory_context, order)};
  assign returning = '{valid: 1'b1, owner: return_context, from_node: 1'b1,
                       pointer: '0,
                       older: first_older(return_context, memory_context, order)};
  assign arriving = '{valid: take, owner: new_context, from_node: 1'b0,
                      pointer: ls.head, older: 1'b0};

  always_comb begin
    if (!slot_free) begin
      if_continues = other_valid && first_older(other_context, return_context, order) ? keep_other : returning;
      if_ends = other_valid ? keep_other : arriving;
    end else if (other_first) begin
      if_continues = second_valid && first_older(second_context, return_context, order) ? second : returning;
      if_ends = second_valid ? second : arriving;
    end else if (other_valid) begin
      if_continues = keep_other;
      if_ends = second_valid ? second : arriving;
    end else begin
      if_continues = arriving;
      if_ends = '0;
    end
  end

  always_comb begin
    next_other = continues ? if_continues : if_ends;
    if (next_other.from_node) begin
      next_other.pointer = node.next;
    end
  end

  // Contexts
  contexts_t active_next;
  contexts_t waiting_next;

  assign active_next = active & ~(return_context & {CONTEXTS{return_ends}}) | new_context & {CONTEXTS{take}};
  assign waiting_next = waiting & ~(other_context & {CONTEXTS{issue_other}})
                      | return_context & {CONTEXTS{return_waits}}
                      | new_context & {CONTEXTS{new_waits}};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      waiting <= '0;
      ls_ready <= 1'b0;
      other_valid <= 1'b0;
    end else begin
      active <= active_next;
      waiting <= waiting_next;
      ls_ready <= ~&active_next;
      other_valid <= next_other.valid;
    end
  end

  always_ff @(posedge clk) begin
    other_context <= next_other.owner;
    other_pointer <= next_other.pointer;
    other_older <= next_other.older;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (return_waits && return_context[i]) begin
        pointer[i] <= node.next;
      end else if (new_waits && new_context[i]) begin
        pointer[i] <= ls.head;
      end

      if (take && new_context[i]) begin
        reads[i] <= issue_new ? address_t'(1) : '0;
        context_tag[i] <= ls.tag;
        context_handle[i] <= ls.handle;
        context_bucket[i] <= ls.bucket;
      end else if (issue_context[i]) begin
        reads[i] <= reads[i] + 1'b1;
      end
    end
  end

  // A new context is younger than every other
  always_ff @(posedge clk) begin
    if (take) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int j = i + 1; j < CONTEXTS; j++) begin
          if (new_context[i]) begin
            age[pair(i, j)] <= 1'b0;
          end else if (new_context[j]) begin
            age[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // Memory and node register stages
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_valid <= 1'b0;
      memory_table <= 1'b0;
      return_valid <= 1'b0;
      return_table <= 1'b0;
    end else begin
      memory_valid <= issue_return | issue_other | issue_new;
      memory_table <= table_go;
      return_valid <= memory_valid;
      return_table <= memory_table;
    end
  end

  always_ff @(posedge clk) begin
    memory_context <= issue_context;
    memory_limit <= issue_limit;
    memory_table_read <= ~table_write;
    return_context <= memory_context;
    return_limit <= memory_limit;
    return_table_read <= memory_table_read;
    if (memory_valid || memory_table) begin
      node_word <= memory_rdata;
    end
  end

  // Table access takes the memory in the cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      table_go <= 1'b0;
    end else begin
      table_go <= tbl_valid & (tbl_target == TBL_NODE);
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_valid && tbl_target == TBL_NODE) begin
      table_write <= tbl_write;
      table_index <= tbl_index;
      table_word <= {write_check, tbl_wdata[31:0]} ^ node_flip;
    end
  end

  assign tbl_ack = return_table;
  assign tbl_rdata = node_word & {39{return_table & return_table_read}};

  // Corrected node word
  logic [6:0]          word_target;
  logic [REWRITE_W-1:0] word_rewrite;
  logic                word_end;
  logic                word_double;
  logic                word_single;
  logic                word_limit;
  logic [TAG_W-1:0]    word_tag;
  logic [HANDLE_W-1:0] word_handle;
  logic [3:0]          word_bucket;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      word_target <= node.target;
      word_rewrite <= node.rewrite;
      word_end <= node.last | node_double | return_limit;
      word_double <= node_double;
      word_single <= node_single;
      word_limit <= return_limit & ~node.last & ~node_double;
      for (int i = 0; i < CONTEXTS; i++) begin
        if (return_context[i]) begin
          word_tag <= context_tag[i];
          word_handle <= context_handle[i];
          word_bucket <= context_bucket[i];
        end
      end
    end
  end

  assign double_error = word_valid & word_double;
  assign corrected = word_valid & word_single;
  assign walk_limit = word_valid & word_limit;

  // LAG pick: lowest designated member of the LAG
  logic [PORTS-1:0] members;
  logic [5:0]       lag_port;
  logic             gives_copy;
  logic             push;
  slot_t            incoming;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      members[p] = lag_map[p][5] & (lag_map[p][4:0] == word_target[4:0]) & designated[word_bucket][p];
    end
  end

  always_comb begin
    lag_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (members[p]) begin
        lag_port = 6'(p);
      end
    end
  end

  assign gives_copy = ~word_double & (~word_target[6] | |members);
  assign push = word_valid & (gives_copy | word_end);

  assign incoming.copy = gives_copy;
  assign incoming.done = word_end;
  assign incoming.data.tag = word_tag;
  assign incoming.data.port = word_target[6] ? lag_port : word_target[5:0];
  assign incoming.data.desc.handle = word_handle;
  assign incoming.data.desc.rewrite = word_rewrite;

  // Copy queue, head in entry 0
  logic             pop;
  logic [SLOTS-1:0] after_pop;
  logic [SLOTS-1:0] write_here;

  assign pop = filled[0] & (~slots[0].copy | wk_ready);
  assign after_pop = pop ? filled >> 1 : filled;

  assign write_here = {SLOTS{push}} & ~after_pop & {after_pop[SLOTS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      filled <= after_pop | write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS - 1; k++) begin
      if (write_here[k]) begin
        slots[k] <= incoming;
      end else if (pop) begin
        slots[k] <= slots[k + 1];
      end
    end
    if (write_here[SLOTS-1]) begin
      slots[SLOTS-1] <= incoming;
    end
  end

  assign wk_valid = filled[0] & slots[0].copy;
  assign wk = slots[0].data;

  // Walk end, a cycle after its last copy left
  always_ff @(posedge clk) begin
    if (rst) begin
      ls_done_valid <= 1'b0;
    end else begin
      ls_done_valid <= pop & slots[0].done;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ls_done_tag <= slots[0].data.tag;
    end
  end

  assign busy = |active | memory_valid | return_valid | word_valid | filled[0]
              | table_go | memory_table | return_table | ls_done_valid;

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !(push && &after_pop));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) (issue_context & (issue_context - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !(table_go && (issue_return || issue_other || issue_new)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !(memory_valid && |(waiting & memory_context)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !(return_valid && |(waiting & return_context)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) other_valid == |waiting);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !other_valid || other_context == oldest(waiting, order));

  address_t stored_other;

  assign stored_other = pick_address(other_context, pointer);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !other_valid || other_pointer == stored_other);

endmodule
