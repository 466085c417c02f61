// Request resolver: bank reads, masks, tag allocation and job hand-off
//
// A request taken from mre_req_in reads its flood or group bitmap, its group
// record and its ingress port's isolation row at the same edge. At the next
// edge the selected bitmap is masked and written into a three-entry result
// queue with the record. The head of the queue takes a tag and hands its jobs
// over, the list job straight from the head register (the walker sends the
// list head to the node memory at once) and the bitmap job through a two-entry
// output buffer, which keeps the expander's ready away from the tag and walker
// handshakes.
module mre_resolver
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Requests
  input  logic                         in_valid,
  output logic                         in_ready,
  input  request_t                     in,
  input  logic [63:0]                  in_storm,

  // LAG map and designated members
  input  logic [PORTS-1:0][5:0]        lag_map,
  input  logic [15:0][PORTS-1:0]       designated,

  // Tags
  output logic                         alloc_valid,
  output logic [TAG_W-1:0]             alloc_tag,
  output logic [HANDLE_W-1:0]          alloc_handle,
  output logic                         alloc_bitmap,
  output logic                         alloc_list,
  input  logic                         free_tag_valid,
  input  logic [TAG_W-1:0]             free_tag,

  // Bitmap jobs
  output logic                         bm_valid,
  input  logic                         bm_ready,
  output bitmap_job_t                  bm,

  // List jobs
  output logic                         ls_valid,
  input  logic                         ls_ready,
  output list_job_t                    ls,

  // Table bus
  input  logic                         tbl_valid,
  input  logic                         tbl_write,
  input  table_t                       tbl_target,
  input  logic [10:0]                  tbl_index,
  input  logic [63:0]                  tbl_wdata,
  output logic                         tbl_ack,
  output logic [63:0]                  tbl_rdata,

  output logic                         busy
);

  typedef struct packed {
    logic                   valid;
    logic                   need_bitmap;
    logic                   need_list;
    logic [NODE_ADDR_W-1:0] head;
    logic [HANDLE_W-1:0]    handle;
    logic [REWRITE_W-1:0]   rewrite;
    logic [3:0]             bucket;
    logic [PORTS-1:0]       bitmap;
  } result_t;

  // Table access
  logic                   table_pending;
  logic                   table_write;
  table_t                 table_target;
  logic [9:0]             table_index;
  logic [63:0]            table_wdata;
  logic                   table_read_wait;
  logic                   table_ack_q;
  logic [63:0]            table_rdata_q;
  logic                   table_mine;
  logic                   table_bank;

  assign table_mine = tbl_valid
                    & (tbl_target == TBL_FLOOD
                     | tbl_target == TBL_GBITMAP
                     | tbl_target == TBL_GRECORD
                     | tbl_target == TBL_ISOLATION);

  always_ff @(posedge clk) begin
    if (table_mine) begin
      table_write <= tbl_write;
      table_target <= tbl_target;
      table_index <= tbl_index[9:0];
      table_wdata <= tbl_wdata;
    end
  end

  // Read stage
  logic                   read_valid;
  logic [5:0]             read_select;
  logic                   read_is_group;
  logic [HANDLE_W-1:0]    read_handle;
  logic [REWRITE_W-1:0]   read_rewrite;
  logic [3:0]             read_bucket;
  logic [PORTS-1:0]       read_premask;
  logic                   request_read;
  result_t [2:0]          queue;

  // in_ready comes from registers alone. A read started now lands in the
  // queue at the next edge even if nothing leaves it, and the read already in
  // flight needs its entry too.
  assign in_ready = !table_bank & !queue[2].valid & !(queue[1].valid & read_valid);
  assign request_read = in_valid & in_ready;

  // Prune and designated masks, ahead of the banks
  logic [3:0]             bucket;
  logic [5:0]             ingress_lag;
  logic [PORTS-1:0]       prune;
  logic [PORTS-1:0]       premask;
  logic [5:0]             select;

  assign bucket = hash_bucket(in.hash);
  assign ingress_lag = lag_map[in.port];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      prune[p] = (in.port == 6'(p)) | (ingress_lag[5] & (lag_map[p] == ingress_lag));
    end
  end

  assign premask = designated[bucket] & ~prune & ~in_storm;

  always_comb begin
    select[3:0] = in.is_group ? 4'b0 : 4'b1 << in.domain[9:8];
    select[4] = in.is_group & !in.group[8];
    select[5] = in.is_group & in.group[8];
  end

  always_ff @(posedge clk) begin
    if (request_read) begin
      read_select <= select;
      read_is_group <= in.is_group;
      read_handle <= in.handle;
      read_rewrite <= in.rewrite;
      read_bucket <= bucket;
      read_premask <= premask;
    end
  end

  // Banks
  logic [3:0]             flood_ce;
  logic [1:0]             bitmap_ce;
  logic [1:0]             record_ce;
  logic [7:0]             flood_addr;
  logic [7:0]             group_addr;
  logic [5:0]             isolation_raddr;
  logic                   isolation_ren;
  logic                   isolation_wen;
  logic [3:0][63:0]       flood_rdata;
  logic [1:0][63:0]       bitmap_rdata;
  logic [1:0][31:0]       record_rdata;
  logic [63:0]            isolation_rdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      flood_ce[b] = (request_read & select[b])
                  | (table_bank & table_target == TBL_FLOOD & table_index[9:8] == 2'(b));
    end
    for (int g = 0; g < 2; g++) begin
      bitmap_ce[g] = (request_read & select[4 + g])
                   | (table_bank & table_target == TBL_GBITMAP & table_index[8] == 1'(g));
      record_ce[g] = (request_read & select[4 + g])
                   | (table_bank & table_target == TBL_GRECORD & table_index[8] == 1'(g));
    end
  end

  assign flood_addr = table_bank ? table_index[7:0] : in.domain[7:0];
  assign group_addr = table_bank ? table_index[7:0] : in.group[7:0];
  assign isolation_ren = request_read | (table_bank & table_target == TBL_ISOLATION);
  assign isolation_raddr = table_bank ? table_index[5:0] : in.port;
  assign isolation_wen = table_pending & !table_bank;

  for (genvar b = 0; b < 4; b++) begin : g_flood
    mre_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (flood_ce[b]),
      .we    (table_bank & table_write),
      .addr  (flood_addr),
      .wdata (table_wdata),
      .rdata (flood_rdata[b])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    mre_sram_256x64 u_bitmap (
      .clk   (clk),
      .ce    (bitmap_ce[g]),
      .we    (table_bank & table_write),
      .addr  (group_addr),
      .wdata (table_wdata),
      .rdata (bitmap_rdata[g])
    );

    mre_sram_256x32 u_record (
      .clk   (clk),
      .ce    (record_ce[g]),
      .we    (table_bank & table_write),
      .addr  (group_addr),
      .wdata (table_wdata[31:0]),
      .rdata (record_rdata[g])
    );
  end

  mre_rf_64x64 u_isolation (
    .clk   (clk),
    .ren   (isolation_ren),
    .raddr (isolation_raddr),
    .rdata (isolation_rdata),
    .wen   (isolation_wen),
    .waddr (table_index[5:0]),
    .wdata (table_wdata),
    .wmask ('1)
  );

  // Bank select and masks
  logic [PORTS-1:0]       bank_bitmap;
  group_record_t          record;
  logic                   use_bitmap;
  result_t                arrival;

  always_comb begin
    bank_bitmap = '0;
    for (int b = 0; b < 4; b++) begin
      bank_bitmap |= {PORTS{read_select[b]}} & flood_rdata[b];
    end
    for (int g = 0; g < 2; g++) begin
      bank_bitmap |= {PORTS{read_select[4 + g]}} & bitmap_rdata[g];
    end
    record = ({32{read_select[4]}} & record_rdata[0]) | ({32{read_select[5]}} & record_rdata[1]);
  end

  assign use_bitmap = !read_is_group | record.bitmap_valid;

  always_comb begin
    arrival.valid = read_valid;
    arrival.bitmap = bank_bitmap & isolation_rdata & read_premask & {PORTS{use_bitmap}};
    arrival.need_bitmap = |arrival.bitmap;
    arrival.need_list = read_is_group & record.list_valid;
    arrival.head = record.head;
    arrival.handle = read_handle;
    arrival.rewrite = read_rewrite;
    arrival.bucket = read_bucket;
  end

  // Hand-off from the head of the queue
  logic                   bm_skid_valid;
  bitmap_job_t            bm_skid;
  logic                   bm_main_valid;
  bitmap_job_t            bm_main;
  logic                   bitmap_room;
  logic                   advance;
  bitmap_job_t            job;

  assign bitmap_room = !queue[0].need_bitmap | !bm_skid_valid;
  assign advance = queue[0].valid & free_tag_valid & bitmap_room & (!queue[0].need_list | ls_ready);

  assign alloc_valid = advance;
  assign alloc_tag = free_tag;
  assign alloc_handle = queue[0].handle;
  assign alloc_bitmap = queue[0].need_bitmap;
  assign alloc_list = queue[0].need_list;

  assign ls_valid = queue[0].valid & queue[0].need_list & free_tag_valid & bitmap_room;
  assign ls.tag = free_tag;
  assign ls.handle = queue[0].handle;
  assign ls.bucket = queue[0].bucket;
  assign ls.head = queue[0].head;

  assign job.tag = free_tag;
  assign job.desc.handle = queue[0].handle;
  assign job.desc.rewrite = queue[0].rewrite;
  assign job.bitmap = queue[0].bitmap;

  // Result queue, kept packed towards its head
  result_t [2:0]          shifted;
  result_t [2:0]          queue_d;

  always_comb begin
    shifted[0] = advance ? queue[1] : queue[0];
    shifted[1] = advance ? queue[2] : queue[1];
    shifted[2] = queue[2];
    if (advance) begin
      shifted[2].valid = 1'b0;
    end
    queue_d = shifted;
    if (read_valid && !shifted[0].valid) begin
      queue_d[0] = arrival;
    end
    for (int i = 1; i < 3; i++) begin
      if (read_valid && !shifted[i].valid && shifted[i - 1].valid) begin
        queue_d[i] = arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_d;
    read_valid <= request_read;
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        queue[i].valid <= 1'b0;
      end
      read_valid <= 1'b0;
    end
  end

  // Bitmap output buffer
  logic                   bm_pop;
  logic                   bm_push;

  assign bm_pop = bm_main_valid & bm_ready;
  assign bm_push = advance & queue[0].need_bitmap;

  always_ff @(posedge clk) begin
    if (!bm_main_valid || bm_pop) begin
      if (bm_skid_valid) begin
        bm_main <= bm_skid;
      end else if (bm_push) begin
        bm_main <= job;
      end
      bm_main_valid <= bm_skid_valid | bm_push;
      bm_skid_valid <= 1'b0;
    end else if (bm_push) begin
      bm_skid <= job;
      bm_skid_valid <= 1'b1;
    end
    if (rst) begin
      bm_main_valid <= 1'b0;
      bm_skid_valid <= 1'b0;
    end
  end

  assign bm_valid = bm_main_valid;
  assign bm = bm_main;

  // Table sequence: capture, one bank cycle, read data, answer
  logic [63:0]            table_read_data;

  always_comb begin
    case (table_target)
      TBL_FLOOD:     table_read_data = flood_rdata[table_index[9:8]];
      TBL_GBITMAP:   table_read_data = bitmap_rdata[table_index[8]];
      TBL_GRECORD:   table_read_data = {32'b0, record_rdata[table_index[8]]};
      default:       table_read_data = isolation_rdata;
    endcase
  end

  // Isolation writes use the write port of the register file and leave the
  // banks to the requests. Every other access takes the banks for one cycle.
  always_ff @(posedge clk) begin
    table_pending <= table_mine;
    table_bank <= table_mine & !(tbl_write & tbl_target == TBL_ISOLATION);
    table_read_wait <= table_pending & !table_write;
    table_ack_q <= table_read_wait | (table_pending & table_write);
    table_rdata_q <= table_read_wait ? table_read_data : '0;
    if (rst) begin
      table_pending <= 1'b0;
      table_bank <= 1'b0;
      table_read_wait <= 1'b0;
      table_ack_q <= 1'b0;
      table_rdata_q <= '0;
    end
  end

  assign tbl_ack = table_ack_q;
  assign tbl_rdata = table_rdata_q;

  assign busy = read_valid | queue[0].valid | bm_main_valid | bm_skid_valid
              | table_pending | table_read_wait | table_ack_q;

  // Assertions hold from the first reset on, so a random start state can't trip them
  bit checked = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !read_valid || !queue[2].valid || advance);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !bm_push || !bm_skid_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !bm_valid || bm.bitmap != '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checked) !(table_mine && (table_pending || table_read_wait)));

endmodule
