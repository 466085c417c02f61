// Shared types, constants and helper functions of the mre testbench
package mre_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Request word
  typedef struct packed {
    logic [19:0] reserved;
    logic [11:0] rewrite;
    logic [15:0] hash;
    logic [5:0]  ingress;
    logic [8:0]  group_id;
    logic [9:0]  domain;
    logic        group;
    logic [1:0]  klass;
    logic [19:0] handle;
  } request_t;

  // Register map
  localparam bit [15:0] ADDR_FLOOD    = 16'h0000;
  localparam bit [15:0] ADDR_GBITMAP  = 16'h2000;
  localparam bit [15:0] ADDR_GRECORD  = 16'h3000;
  localparam bit [15:0] ADDR_ISO      = 16'h3800;
  localparam bit [15:0] ADDR_LAG      = 16'h3A00;
  localparam bit [15:0] ADDR_DESIG    = 16'h3B00;
  localparam bit [15:0] ADDR_STORM    = 16'h3B80;
  localparam bit [15:0] ADDR_STATUS   = 16'h3C00;
  localparam bit [15:0] ADDR_DROPS    = 16'h3C10;
  localparam bit [15:0] ADDR_FLIP_DATA  = 16'h3C20;
  localparam bit [15:0] ADDR_FLIP_CHECK = 16'h3C24;
  localparam bit [15:0] ADDR_NODE     = 16'h4000;

  // Decoded address kinds
  localparam int T_FLOOD   = 0;
  localparam int T_GBITMAP = 1;
  localparam int T_GRECORD = 2;
  localparam int T_ISO     = 3;
  localparam int T_LAG     = 4;
  localparam int T_DESIG   = 5;
  localparam int T_NODE    = 6;
  localparam int T_STORM   = 7;
  localparam int T_STATUS  = 8;
  localparam int T_DROPS   = 9;
  localparam int T_FLIP_DATA  = 10;
  localparam int T_FLIP_CHECK = 11;
  localparam int T_UNMAPPED   = 12;

  // STATUS bits
  localparam int ST_DOUBLE    = 0;
  localparam int ST_WALK      = 1;
  localparam int ST_CORRECTED = 2;
  localparam int ST_DROPPED   = 3;

  // APB transfer outcomes
  localparam int APB_OK        = 0;
  localparam int APB_ERROR     = 1;
  localparam int APB_ABANDONED = 2;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // One version of a table entry, with the clk edges at which its write started and completed
  typedef struct {
    bit [63:0] value;
    longint    start;
    longint    done;
    int        tag;
  } version_t;

  // Output event waiting for the scoreboard
  typedef struct {
    longint    edge_index;
    bit        is_release;
    int        link;
    bit [39:0] data;
    bit [19:0] handle;
    int        count;
  } event_t;

  // Accepted request waiting for the scoreboard
  typedef struct {
    longint    edge_index;
    bit [95:0] data;
  } accept_t;

  // High through the workload's idle phase, for monitors that are bound into the design
  bit idle_phase = 1'b0;

  // Drops of quadrant q in the cycle in which a STATUS write takes effect, with and without
  // a one in bit 3 + q. Only the monitor of the drop flags, bound into the design in a run
  // by hand, counts them.
  bit meet_watched = 1'b0;
  int clear_meets[4] = '{0, 0, 0, 0};
  int write_meets[4] = '{0, 0, 0, 0};

  // Failure reporting
  function automatic void bench_fail(string msg);
    $display("BENCH FAIL %s (at %0.3f ns)", msg, $realtime);
    $fatal(1, "%s", msg);
  endfunction

  // Decode of an APB byte address
  function automatic int decode_address(bit [15:0] address, output int index, output bit high);
    bit [15:0] a;
    a = {address[15:2], 2'b00};
    index = 0;
    high = a[2];
    if (a < 16'h2000) begin
      index = a >> 3;
      return T_FLOOD;
    end
    if (a < 16'h3000) begin
      index = (a - ADDR_GBITMAP) >> 3;
      return T_GBITMAP;
    end
    if (a < 16'h3800) begin
      index = (a - ADDR_GRECORD) >> 2;
      return T_GRECORD;
    end
    if (a < 16'h3A00) begin
      index = (a - ADDR_ISO) >> 3;
      return T_ISO;
    end
    if (a < 16'h3B00) begin
      index = (a - ADDR_LAG) >> 2;
      return T_LAG;
    end
    if (a < 16'h3B80) begin
      index = (a - ADDR_DESIG) >> 3;
      return T_DESIG;
    end
    if (a < 16'h3BA0) begin
      index = (a - ADDR_STORM) >> 3;
      return T_STORM;
    end
    if (a == ADDR_STATUS) return T_STATUS;
    if (a >= ADDR_DROPS && a < 16'h3C20) begin
      index = (a - ADDR_DROPS) >> 2;
      return T_DROPS;
    end
    if (a == ADDR_FLIP_DATA) return T_FLIP_DATA;
    if (a == ADDR_FLIP_CHECK) return T_FLIP_CHECK;
    if (a >= ADDR_NODE && a < 16'h6000) begin
      index = (a - ADDR_NODE) >> 2;
      return T_NODE;
    end
    return T_UNMAPPED;
  endfunction

  function automatic bit is_wide_table(int kind);
    return kind == T_FLOOD || kind == T_GBITMAP || kind == T_ISO || kind == T_DESIG;
  endfunction

  function automatic bit is_table(int kind);
    return kind <= T_NODE;
  endfunction

  function automatic int entry_id(int kind, int index);
    return kind * 4096 + index;
  endfunction

  // SEC-DED code
  function automatic int data_position(int i);
    if (i == 0) return 3;
    if (i <= 3) return i + 4;
    if (i <= 10) return i + 5;
    if (i <= 25) return i + 6;
    return i + 7;
  endfunction

  function automatic bit [5:0] hamming_bits(bit [31:0] data);
    bit [5:0] c;
    c = '0;
    for (int i = 0; i < 32; i++)
      if (data[i]) c ^= 6'(data_position(i));
    return c;
  endfunction

  function automatic bit [6:0] check_bits(bit [31:0] data);
    bit [5:0] c;
    c = hamming_bits(data);
    return {^data ^ ^c, c};
  endfunction

  // Outcome of a read: 0 clean, 1 corrected, 2 double error (or a syndrome beyond the code)
  function automatic int secded_decode(bit [38:0] word, output bit [31:0] data);
    bit [5:0] syndrome;
    bit parity_error;
    data = word[31:0];
    syndrome = word[37:32] ^ hamming_bits(word[31:0]);
    parity_error = ^word;
    if (!parity_error && syndrome == 0) return 0;
    if (!parity_error) return 2;
    if (syndrome > 38) return 2;
    if (syndrome == 0 || $countones(syndrome) == 1) return 1;
    for (int i = 0; i < 32; i++)
      if (data_position(i) == int'(syndrome)) data[i] = ~data[i];
    return 1;
  endfunction

  function automatic bit [3:0] egress_parity(bit [31:0] word);
    return {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]};
  endfunction

  function automatic bit [3:0] bucket_of(bit [15:0] hash);
    return hash[15:12] ^ hash[11:8] ^ hash[7:4] ^ hash[3:0];
  endfunction

  // Pseudo-random numbers (xorshift), so that a seed gives the same run in every simulator
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
    repeat (8) begin
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
    end
  endfunction

  function automatic bit [31:0] rng32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic bit [63:0] rng64();
    return {rng32(), rng32()};
  endfunction

  function automatic int rng_below(int n);
    if (n <= 1) return 0;
    return int'(rng32() % n);
  endfunction

  function automatic bit rng_percent(int p);
    return rng_below(100) < p;
  endfunction

  // A hash value that falls into the given bucket
  function automatic bit [15:0] hash_for_bucket(bit [3:0] bucket);
    bit [15:0] h;
    h = rng32();
    h[3:0] = bucket ^ h[15:12] ^ h[11:8] ^ h[7:4];
    return h;
  endfunction

  // Request builders
  function automatic bit [95:0] flood_request(bit [19:0] handle, bit [1:0] klass, bit [9:0] domain,
                                              bit [5:0] ingress, bit [15:0] hash, bit [11:0] rewrite);
    request_t r;
    r = request_t'({rng32(), rng64()});
    r.handle = handle;
    r.klass = klass;
    r.group = 1'b0;
    r.domain = domain;
    r.ingress = ingress;
    r.hash = hash;
    r.rewrite = rewrite;
    return r;
  endfunction

  function automatic bit [95:0] group_request(bit [19:0] handle, bit [1:0] klass, bit [8:0] group_id,
                                              bit [5:0] ingress, bit [15:0] hash, bit [11:0] rewrite);
    request_t r;
    r = request_t'({rng32(), rng64()});
    r.handle = handle;
    r.klass = klass;
    r.group = 1'b1;
    r.group_id = group_id;
    r.ingress = ingress;
    r.hash = hash;
    r.rewrite = rewrite;
    return r;
  endfunction

  // Node and record builders
  function automatic bit [31:0] node_word(bit [10:0] next, bit last, bit [6:0] target, bit [11:0] rewrite);
    return {1'b0, rewrite, target, last, next};
  endfunction

  function automatic bit [31:0] record_word(bit [10:0] head, bit list_valid, bit bitmap_valid);
    return {19'h0, bitmap_valid, list_valid, head};
  endfunction

  function automatic bit [6:0] port_target(int port);
    return {1'b0, 6'(port)};
  endfunction

  function automatic bit [6:0] lag_target(int lag);
    return {2'b10, 5'(lag)};
  endfunction

endpackage
