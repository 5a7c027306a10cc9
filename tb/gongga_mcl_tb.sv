module gongga_mcl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcl_pkg::*;
  import mcl_ref_model::*;

  // PORTS
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic         lkp_req_valid [8];
  logic [7:0]   lkp_req_net [8];
  logic [31:0]  lkp_req_addr [8];
  logic [15:0]  lkp_req_handle [8];
  logic         lkp_req_ready [8];
  logic         lkp_rsp_valid [8];
  logic [15:0]  lkp_rsp_handle [8];
  logic [1:0]   lkp_rsp_status [8];
  logic [127:0] lkp_rsp_record [8];
  logic [15:0]  scan_out_slice [8];
  logic [15:0]  scan_out_spine;

  logic         cp_ins_valid = 1'b0;
  logic         cp_ins_ready;
  logic [143:0] cp_ins_data = '0;
  logic         cp_req_valid;
  logic         cp_req_ready = 1'b0;
  logic [63:0]  cp_req_data;

  logic         rp_req = 1'b0;
  logic         rp_ack;
  logic         rp_write = 1'b0;
  logic [7:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic [31:0]  rp_rdata;

  gongga_mcl dut (
    .core_clk        (core_clk),
    .reg_clk         (reg_clk),
    .core_rst_n      (core_rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .lkp0_req_valid  (lkp_req_valid[0]),
    .lkp0_req_net    (lkp_req_net[0]),
    .lkp0_req_addr   (lkp_req_addr[0]),
    .lkp0_req_handle (lkp_req_handle[0]),
    .lkp0_req_ready  (lkp_req_ready[0]),
    .lkp0_rsp_valid  (lkp_rsp_valid[0]),
    .lkp0_rsp_handle (lkp_rsp_handle[0]),
    .lkp0_rsp_status (lkp_rsp_status[0]),
    .lkp0_rsp_record (lkp_rsp_record[0]),
    .scan_in_s0      (16'h0),
    .scan_out_s0     (scan_out_slice[0]),
    .lkp1_req_valid  (lkp_req_valid[1]),
    .lkp1_req_net    (lkp_req_net[1]),
    .lkp1_req_addr   (lkp_req_addr[1]),
    .lkp1_req_handle (lkp_req_handle[1]),
    .lkp1_req_ready  (lkp_req_ready[1]),
    .lkp1_rsp_valid  (lkp_rsp_valid[1]),
    .lkp1_rsp_handle (lkp_rsp_handle[1]),
    .lkp1_rsp_status (lkp_rsp_status[1]),
    .lkp1_rsp_record (lkp_rsp_record[1]),
    .scan_in_s1      (16'h0),
    .scan_out_s1     (scan_out_slice[1]),
    .lkp2_req_valid  (lkp_req_valid[2]),
    .lkp2_req_net    (lkp_req_net[2]),
    .lkp2_req_addr   (lkp_req_addr[2]),
    .lkp2_req_handle (lkp_req_handle[2]),
    .lkp2_req_ready  (lkp_req_ready[2]),
    .lkp2_rsp_valid  (lkp_rsp_valid[2]),
    .lkp2_rsp_handle (lkp_rsp_handle[2]),
    .lkp2_rsp_status (lkp_rsp_status[2]),
    .lkp2_rsp_record (lkp_rsp_record[2]),
    .scan_in_s2      (16'h0),
    .scan_out_s2     (scan_out_slice[2]),
    .lkp3_req_valid  (lkp_req_valid[3]),
    .lkp3_req_net    (lkp_req_net[3]),
    .lkp3_req_addr   (lkp_req_addr[3]),
    .lkp3_req_handle (lkp_req_handle[3]),
    .lkp3_req_ready  (lkp_req_ready[3]),
    .lkp3_rsp_valid  (lkp_rsp_valid[3]),
    .lkp3_rsp_handle (lkp_rsp_handle[3]),
    .lkp3_rsp_status (lkp_rsp_status[3]),
    .lkp3_rsp_record (lkp_rsp_record[3]),
    .scan_in_s3      (16'h0),
    .scan_out_s3     (scan_out_slice[3]),
    .lkp4_req_valid  (lkp_req_valid[4]),
    .lkp4_req_net    (lkp_req_net[4]),
    .lkp4_req_addr   (lkp_req_addr[4]),
    .lkp4_req_handle (lkp_req_handle[4]),
    .lkp4_req_ready  (lkp_req_ready[4]),
    .lkp4_rsp_valid  (lkp_rsp_valid[4]),
    .lkp4_rsp_handle (lkp_rsp_handle[4]),
    .lkp4_rsp_status (lkp_rsp_status[4]),
    .lkp4_rsp_record (lkp_rsp_record[4]),
    .scan_in_s4      (16'h0),
    .scan_out_s4     (scan_out_slice[4]),
    .lkp5_req_valid  (lkp_req_valid[5]),
    .lkp5_req_net    (lkp_req_net[5]),
    .lkp5_req_addr   (lkp_req_addr[5]),
    .lkp5_req_handle (lkp_req_handle[5]),
    .lkp5_req_ready  (lkp_req_ready[5]),
    .lkp5_rsp_valid  (lkp_rsp_valid[5]),
    .lkp5_rsp_handle (lkp_rsp_handle[5]),
    .lkp5_rsp_status (lkp_rsp_status[5]),
    .lkp5_rsp_record (lkp_rsp_record[5]),
    .scan_in_s5      (16'h0),
    .scan_out_s5     (scan_out_slice[5]),
    .lkp6_req_valid  (lkp_req_valid[6]),
    .lkp6_req_net    (lkp_req_net[6]),
    .lkp6_req_addr   (lkp_req_addr[6]),
    .lkp6_req_handle (lkp_req_handle[6]),
    .lkp6_req_ready  (lkp_req_ready[6]),
    .lkp6_rsp_valid  (lkp_rsp_valid[6]),
    .lkp6_rsp_handle (lkp_rsp_handle[6]),
    .lkp6_rsp_status (lkp_rsp_status[6]),
    .lkp6_rsp_record (lkp_rsp_record[6]),
    .scan_in_s6      (16'h0),
    .scan_out_s6     (scan_out_slice[6]),
    .lkp7_req_valid  (lkp_req_valid[7]),
    .lkp7_req_net    (lkp_req_net[7]),
    .lkp7_req_addr   (lkp_req_addr[7]),
    .lkp7_req_handle (lkp_req_handle[7]),
    .lkp7_req_ready  (lkp_req_ready[7]),
    .lkp7_rsp_valid  (lkp_rsp_valid[7]),
    .lkp7_rsp_handle (lkp_rsp_handle[7]),
    .lkp7_rsp_status (lkp_rsp_status[7]),
    .lkp7_rsp_record (lkp_rsp_record[7]),
    .scan_in_s7      (16'h0),
    .scan_out_s7     (scan_out_slice[7]),
    .cp_ins_valid    (cp_ins_valid),
    .cp_ins_ready    (cp_ins_ready),
    .cp_ins_data     (cp_ins_data),
    .cp_req_valid    (cp_req_valid),
    .cp_req_ready    (cp_req_ready),
    .cp_req_data     (cp_req_data),
    .rp_req          (rp_req),
    .rp_ack          (rp_ack),
    .rp_write        (rp_write),
    .rp_addr         (rp_addr),
    .rp_wdata        (rp_wdata),
    .rp_rdata        (rp_rdata),
    .scan_in_sp      (16'h0),
    .scan_out_sp     (scan_out_spine)
  );

  // RUN SETTINGS
  string        test_name;
  int           seed;
  random_source random;
  longint       watchdog_edges;
  int           errors = 0;
  bit           finished = 0;
  bit           trace = 0;

  // CLOCKS
  real core_period_ns;
  int  core_high_ps;
  int  core_low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.889;
    core_high_ps = int'(core_period_ns * 500.0);
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #(core_high_ps * 1ps) core_clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset so the two clocks drift. A test that sets
  // reg_phase_want stretches one low phase of reg_clk, so that its next rise lands that many
  // picoseconds after a rise of core_clk, and reg_aligned_edge holds the core edge of that rise.
  // The low phase lasts at least 1 ns. Phases are set from 1 ps up, so that the rise never meets
  // the core edge itself.
  int     reg_phase_want = -1;
  longint reg_aligned_edge;

  initial begin
    #1.37ns;
    forever begin
      #2ns reg_clk = ~reg_clk;
      if (!reg_clk && reg_phase_want >= 0) begin
        #1ns;
        @(posedge core_clk);
        #(reg_phase_want * 1ps);
        reg_aligned_edge = core_edge;
        reg_phase_want = -1;
        reg_clk = 1'b1;
      end
    end
  end

  longint core_edge = 0;
  always @(posedge core_clk)
    core_edge <= core_edge + 1;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s (edge %0d)", message, core_edge + 1);
    if (errors == 40)
      $display("BENCH FAIL too many errors, later ones not shown");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_edge, message);
  endfunction

  // MODEL STATE
  map_image     image;
  map_database  map;
  merge_tracker tracker;

  // packets
  typedef enum int { QUEUED, IN_FLIGHT, WAITING, ANSWERED, DROPPED } packet_state_t;

  typedef struct {
    int            pipe;
    logic [15:0]   handle;
    logic [7:0]    net;
    logic [31:0]   address;
    longint        not_before;
    longint        accepted;
    longint        miss_edge;
    longint        table_low;
    longint        table_high;
    int            misses;
    int            slots_seen;
    packet_state_t state;
    logic [1:0]    status;
    logic [127:0]  record;
    longint        answered;
    longint        injected_at;
    longint        reply_high;
    bit            allocated;
    int            tag;
  } packet_t;

  packet_t packets [$];
  int      presented [8];
  int      pipe_queue [8][$];
  int      handle_owner [int];
  int      waiting [8][$];
  int      next_handle [8];
  typedef struct {
    int     packet;
    longint miss_edge;
    longint table_low;
    longint table_high;
    int     slice;
  } miss_t;

  miss_t   unmatched_misses [$];
  int      open_packets = 0;
  int      packets_of_key [resolution_key_t][$];

  // pipeline, one flight per stage and slice
  typedef enum int { EMPTY, LOOKUP, INJECTED } flight_kind_t;

  flight_kind_t flight_kind [8][64];
  int           flight_packet [8][64];
  longint       flight_entered [8][64];
  longint       advance_count = 0;
  int           presented_last [8];
  longint       advance_edge [1024];
  int           inject_in_flight [8];

  flight_kind_t launch_kind [8];
  int           launch_packet [8];
  longint       launch_entered [8];
  longint       launch_reads [8][9];

  // misses awaiting a merge reply
  typedef struct {
    longint miss_edge;
    longint reply_low;
    longint reply_high;
  } pending_t;

  pending_t pending [8][$];
  longint   last_reply_low [8];
  longint   last_reply_high [8];
  longint   pair_next [4];
  longint   slice_next [8];
  longint   slice_table_low [8];

  // unparked responses checked once every request word is known
  typedef struct {
    int     packet;
    longint miss_edge;
    longint table_low;
    longint table_high;
    bit     slots_short;
  } token_t;

  token_t tokens [$];

  // releases sent
  typedef struct {
    resolution_key_t key;
    int              id;
    longint          accepted;
    longint          table_low;
    longint          table_high;
    longint          writes_before;
    bit              expected;
  } release_t;

  release_t releases [$];
  int       releases_by_key [resolution_key_t][$];

  // install stream
  typedef struct {
    logic [143:0] word;
    longint       not_before;
  } install_item_t;

  install_item_t install_queue [$];
  bit            install_offered = 0;

  typedef struct {
    logic [3:0]   opcode;
    logic [3:0]   select;
    logic [7:0]   address;
    logic [127:0] data;
    longint       accepted;
    longint       slice_edge;    // edge at which it reaches the slices, -1 unknown
    longint       earliest;
    longint       latest;
    longint       fence_write;   // last write ahead of the FENCE it follows
  } stream_word_t;

  stream_word_t stream [$];
  longint       chain_edge;       // slice edge of the last word, -1 unknown
  longint       chain_earliest;
  longint       chain_latest;
  bit           chain_fence;      // last word was a FENCE
  longint       chain_fence_write;
  longint       last_write_edge;
  longint       last_write_earliest = -1;
  longint       last_install_accepted = -1;
  longint       ins_low_until;    // cp_ins_ready may be low up to this edge
  longint       fence_low_from = -1000;
  int           words_accepted = 0;
  int           writes_done = 0;
  longint       fence_gap_min = 0;
  longint       fence_gap_max = 0;

  // scan
  typedef struct {
    int          index;
    logic [15:0] stamp;
    bit          definite;
    longint      slot;
  } notice_t;

  bit      scan_possible = 0;
  bit      scan_steady = 0;       // interval and enable unchanged since the last slot
  longint  last_notice_taken = -1;
  longint  scan_last_slot = -1;
  int      scan_interval_low = 64;
  int      scan_pointer = 0;
  int      scan_slots = 0;
  notice_t notices [$];
  int      notices_seen = 0;

  // request stream
  typedef struct {
    int              id;
    resolution_key_t key;
    logic [31:0]     address;
    longint          taken;
    longint          due;
  } request_t;

  request_t    requests [$];        // waiting for the control plane
  request_t    request_log [$];     // every resolution request taken
  bit          request_held = 0;
  logic [63:0] request_held_data;
  int          req_ready_mode = 1;  // 0 low, 1 high, 2 random
  int          request_words = 0;
  logic [63:0] word_log [$];

  // time base
  longint time_origin_low;
  longint time_origin_high;
  int     time_base_low;
  int     time_base_high;
  int     tick_div = 1024;

  // resets
  bit     in_reset = 1;
  bit     core_reset_want = 1;
  longint reset_edge = 1;
  int     reset_margin = 3;
  longint release_edge = -1;
  realtime core_release_time = 0;
  realtime core_reset_time = 0;
  bit     slice_open [8];
  bit     ins_open = 0;

  // sampled outputs
  logic         sample_ready [8];
  logic         sample_rsp_valid [8];
  logic [15:0]  sample_rsp_handle [8];
  logic [1:0]   sample_rsp_status [8];
  logic [127:0] sample_rsp_record [8];
  logic         sample_ins_ready;
  logic         sample_req_valid;
  logic [63:0]  sample_req_data;

  // figures and counters
  bit     window_on = 0;
  longint window_cycles = 0;
  longint window_accepted = 0;
  longint window_holds = 0;
  longint window_injections = 0;
  int     hit_latency_max [8];
  int     hit_latency_min [8];
  int     hit_latency_seen [8];
  int     merge_latency [8];
  int     merge_latency_contended = 0;
  int     lookups_accepted = 0;
  int     hits_seen = 0;
  int     misses_seen = 0;
  int     unparked_seen = 0;
  int     inplace_seen = 0;
  int     drained_seen = 0;

  // install latency probe
  bit          probe_on = 0;
  int          probe_memory;
  logic [127:0] probe_new_record;
  longint      probe_old_read [8];
  longint      probe_new_read [8];

  // control plane
  typedef enum int { CP_MANUAL, CP_ROUTE, CP_HOST } cp_mode_t;

  cp_mode_t cp_mode = CP_MANUAL;
  int       cp_delay_low = 20;
  int       cp_delay_high = 60;
  int       cp_negative_percent = 0;
  int       cp_fences = 0;
  logic [7:0] record_version = 8'h01;

  // traffic
  typedef enum int { TRAFFIC_OFF, TRAFFIC_FIXED, TRAFFIC_ROUTES, TRAFFIC_LIST } traffic_t;

  traffic_t    traffic [8];
  int          traffic_percent [8];
  logic [7:0]  fixed_net [8];
  logic [31:0] fixed_address [8];
  bit          fixed_spread [8];
  logic [7:0]  traffic_nets [$];
  logic [7:0]  list_net [8][$];
  logic [31:0] list_address [8][$];
  int          traffic_tag = 0;

  // merge table counters
  merge_counters counters;
  int          burst_round = 0;
  int          table_words = 0;
  bit          preset_hook = 0;   // set by a wrapper that can deposit into the counters
  bit          preset_asked = 0;
  bit          preset_done = 0;
  int          preset_target;     // 0 FULL_REPLIES, 1 FULL_CYCLES
  logic [31:0] preset_value;

  // freeze
  freeze_model freeze;
  logic [1:0]  shadow_control = 2'b00;
  longint      train_slice_edge [8];
  longint      train_pair_edge [4];
  int          train_pair_packet [4];
  bit          train_exact [int];

  // registers seen by the bench
  logic [31:0] shadow_tick_div;
  logic [31:0] shadow_scan_interval;
  int          stale_cleared = 0;

  // INITIAL STATE
  function automatic void clear_pipeline();
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 64; j++) begin
        flight_kind[s][j] = EMPTY;
        flight_packet[s][j] = -1;
        flight_entered[s][j] = 0;
      end
      launch_kind[s] = EMPTY;
      launch_packet[s] = -1;
      inject_in_flight[s] = 0;
      pending[s].delete();
      waiting[s].delete();
      last_reply_low[s] = 0;
      last_reply_high[s] = 0;
      slice_next[s] = 0;
      slice_table_low[s] = 0;
    end
    for (int q = 0; q < 4; q++)
      pair_next[q] = 0;
  endfunction

  function automatic void init_bench();
    image = new();
    map = new();
    tracker = new();
    counters = new();
    freeze = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    random = new(32'h9e3779b9 ^ seed);
    for (int s = 0; s < 8; s++) begin
      lkp_req_valid[s] = 1'b0;
      lkp_req_net[s] = '0;
      lkp_req_addr[s] = '0;
      lkp_req_handle[s] = '0;
      presented[s] = -1;
      next_handle[s] = 0;
      slice_open[s] = 0;
      traffic[s] = TRAFFIC_OFF;
      traffic_percent[s] = 100;
      fixed_spread[s] = 0;
      hit_latency_max[s] = 0;
      hit_latency_min[s] = 1000;
      hit_latency_seen[s] = 0;
      merge_latency[s] = -1;
      probe_old_read[s] = -1;
      probe_new_read[s] = -1;
    end
    for (int i = 0; i < 1024; i++)
      advance_edge[i] = 0;
    clear_pipeline();
    reset_registers_shadow();
    chain_edge = 0;
    chain_earliest = 0;
    chain_latest = 0;
    chain_fence = 0;
    chain_fence_write = -1;
    last_write_edge = -1;
    last_write_earliest = -1;
    ins_low_until = 0;
    time_origin_low = 0;
    time_origin_high = 8;
    time_base_low = 0;
    time_base_high = 0;
  endfunction

  function automatic void reset_registers_shadow();
    shadow_tick_div = 32'd1024;
    shadow_scan_interval = 32'd64;
    shadow_control = 2'b00;
    if (freeze != null)
      freeze.core_reset();
    tick_div = 1024;
    scan_interval_low = 64;
    scan_possible = 0;
  endfunction

  // TIME BASE
  function automatic void engine_time(longint at, output int low, output int high);
    low = time_base_low + ((at > time_origin_high) ? int'((at - time_origin_high) / tick_div) : 0);
    high = time_base_high + ((at > time_origin_low) ? int'((at - time_origin_low) / tick_div) : 0);
  endfunction

  // A lookup compares with a stamp that may be up to eight cycles behind.
  function automatic void slice_time(longint at, output int low, output int high);
    int unused;
    engine_time(at - 9, low, unused);
    engine_time(at + 1, unused, high);
  endfunction

  function automatic logic [15:0] time_now_high();
    int low;
    int high;
    engine_time(core_edge, low, high);
    return 16'(high);
  endfunction

  function automatic logic [15:0] time_now_low();
    int low;
    int high;
    engine_time(core_edge, low, high);
    return 16'(low);
  endfunction

  function automatic void tick_div_changed(longint from_edge, longint to_edge, int divider);
    int low;
    int high;
    int unused;
    engine_time(from_edge, low, unused);
    engine_time(to_edge, unused, high);
    time_base_low = low;
    time_base_high = high + 1;
    tick_div = divider;
    time_origin_low = from_edge - divider;
    time_origin_high = to_edge + 8;
  endfunction

  // LOOKUP OUTCOME
  typedef enum int { OUT_MISS, OUT_HIT, OUT_EITHER } outcome_t;

  function automatic outcome_t classify(walk_t result, longint at);
    int low;
    int high;
    bit expired = 0;
    bit live = 0;
    if (!result.matched || !result.record[127])
      return OUT_MISS;
    slice_time(at, low, high);
    if (high - low > 64)
      return OUT_EITHER;
    for (int t = low; t <= high; t++)
      if (stamp_expired(16'(t), result.record[111:96]))
        expired = 1;
      else
        live = 1;
    if (expired && live)
      return OUT_EITHER;
    return expired ? OUT_MISS : OUT_HIT;
  endfunction

  function automatic walk_t walk_for(int n, int s);
    longint reads [9];
    for (int i = 0; i < 9; i++)
      reads[i] = launch_reads[s][i];
    return walk(image, packets[n].net, packets[n].address, reads);
  endfunction

  // PACKETS
  function automatic int handle_key(int pipe, logic [15:0] handle);
    return (pipe << 16) | int'(handle);
  endfunction

  function automatic logic [15:0] take_handle(int pipe);
    for (int tries = 0; tries < 65536; tries++) begin
      logic [15:0] handle = 16'(next_handle[pipe]);
      next_handle[pipe] = (next_handle[pipe] + 1) % 65536;
      if (!handle_owner.exists(handle_key(pipe, handle)))
        return handle;
    end
    fail("bench ran out of handles");
    return '0;
  endfunction

  function automatic int lookup(int pipe, logic [7:0] net, logic [31:0] address,
                                int handle = -1, longint not_before = 0, int tag = 0);
    packet_t p;
    int n;
    if (handle < 0)
      p.handle = take_handle(pipe);
    else begin
      p.handle = 16'(handle);
      if (handle_owner.exists(handle_key(pipe, p.handle)))
        fail($sformatf("bench reused handle %h on pipe %0d", p.handle, pipe));
    end
    p.pipe = pipe;
    p.net = net;
    p.address = address;
    p.not_before = not_before;
    p.accepted = -1;
    p.miss_edge = -1;
    p.table_low = 0;
    p.table_high = 0;
    p.misses = 0;
    p.slots_seen = 0;
    p.state = QUEUED;
    p.status = 2'b11;
    p.record = '0;
    p.answered = -1;
    p.injected_at = -1;
    p.reply_high = 0;
    p.allocated = 0;
    p.tag = tag;
    packets.push_back(p);
    n = packets.size() - 1;
    open_packets++;
    packets_of_key[key_of(net, address)].push_back(n);
    handle_owner[handle_key(pipe, p.handle)] = n;
    pipe_queue[pipe].push_back(n);
    return n;
  endfunction

  function automatic void answer(int n, logic [1:0] status, logic [127:0] record, longint at);
    open_packets--;
    packets[n].state = ANSWERED;
    packets[n].status = status;
    packets[n].record = record;
    packets[n].answered = at;
    handle_owner.delete(handle_key(packets[n].pipe, packets[n].handle));
    for (int i = 0; i < waiting[packets[n].pipe].size(); i++)
      if (waiting[packets[n].pipe][i] == n) begin
        waiting[packets[n].pipe].delete(i);
        break;
      end
  endfunction

  // A parked packet comes back as an unparked token soon after its reply, or once
  // a release of its key has reached the slices.
  function automatic bit may_inject(int n, longint at);
    if (packets[n].miss_edge + 7 > at)
      return 0;
    if (at <= packets[n].reply_high + 64)
      return 1;
    return drain_release(n, at) >= 0;
  endfunction

  function automatic int injectable(int s, longint at);
    int count = 0;
    for (int i = 0; i < waiting[s].size(); i++)
      count += int'(may_inject(waiting[s][i], at));
    return count;
  endfunction

  // Nothing left that the slice could put into its pipeline.
  function automatic bit quiet(int s, longint at);
    return slice_open[s] && injectable(s, at) <= inject_in_flight[s];
  endfunction

  // MISS BOOKKEEPING
  function automatic int pending_possible(int s, longint at);
    int count = 0;
    for (int i = 0; i < pending[s].size(); i++)
      if (pending[s][i].miss_edge < at && pending[s][i].reply_high >= at)
        count++;
    return count;
  endfunction

  function automatic int pending_definite(int s, longint at);
    int count = 0;
    for (int i = 0; i < pending[s].size(); i++)
      if (pending[s][i].miss_edge < at && pending[s][i].reply_low > at)
        count++;
    return count;
  endfunction

  function automatic void register_miss(int n, int s, longint at);
    pending_t entry;
    int q = s / 2;
    longint serve;
    int keys [resolution_key_t];

    packets[n].miss_edge = at;
    packets[n].misses++;
    packets[n].state = WAITING;
    packets[n].allocated = 0;

    // The pair takes one miss per cycle, and a slice alone is served at that rate, so the
    // table edge is bounded by a slow service of the pair. Misses of one slice keep their order.
    serve = at + 3;
    if (pair_next[q] > serve)
      serve = pair_next[q];
    if (slice_next[s] > serve)
      serve = slice_next[s];
    if (serve > at + 3 + 3 * PENDING_DEPTH)
      serve = at + 3 + 3 * PENDING_DEPTH;
    pair_next[q] = serve + 1;
    slice_next[s] = serve + 1;
    packets[n].table_low = (at + 3 > slice_table_low[s] + 1) ? at + 3 : slice_table_low[s] + 1;
    slice_table_low[s] = packets[n].table_low;
    packets[n].table_high = serve + ((s == 0 && scan_possible) ? 4 : 0) + 1;
    if (packets[n].table_high < packets[n].table_low)
      packets[n].table_high = packets[n].table_low;

    entry.miss_edge = at;
    entry.reply_low = (at + 6 > last_reply_low[s] + 1) ? at + 6 : last_reply_low[s] + 1;
    entry.reply_high = packets[n].table_high + 4;
    if (entry.reply_high < last_reply_high[s] + 1)
      entry.reply_high = last_reply_high[s] + 1;
    last_reply_low[s] = entry.reply_low;
    last_reply_high[s] = entry.reply_high;
    packets[n].reply_high = entry.reply_high;
    while (pending[s].size() > 0 && pending[s][0].reply_high < at - 4)
      void'(pending[s].pop_front());
    pending[s].push_back(entry);

    waiting[s].push_back(n);
    for (int i = 0; i < waiting[s].size(); i++)
      keys[key_of(packets[waiting[s][i]].net, packets[waiting[s][i]].address)] = 1;
    packets[n].slots_seen = waiting[s].size() + keys.num();
    begin
      miss_t miss;
      miss.packet = n;
      miss.miss_edge = at;
      miss.table_low = packets[n].table_low;
      miss.table_high = packets[n].table_high;
      miss.slice = s;
      unmatched_misses.push_back(miss);
      while (unmatched_misses.size() > 0 && unmatched_misses[0].miss_edge < at - 20000)
        void'(unmatched_misses.pop_front());
    end
    misses_seen++;
    if (packets[n].tag == 4)
      train_miss(n, s, at);
    if (trace)
      note($sformatf("miss pipe %0d handle %h net %0d addr %h at %0d table %0d to %0d",
                     s, packets[n].handle, packets[n].net, packets[n].address, at,
                     packets[n].table_low, packets[n].table_high));
  endfunction

  // A train miss has its FULL reply counted exactly FULL_COUNT_DELAY edges later when its pair took
  // no other miss at that edge and its slice none at the edge before.
  function automatic void train_miss(int n, int s, longint at);
    int q = s / 2;
    train_exact[n] = train_slice_edge[s] < at - 1 && train_pair_edge[q] < at;
    if (train_pair_edge[q] == at && train_pair_packet[q] >= 0)
      train_exact[train_pair_packet[q]] = 0;
    train_slice_edge[s] = at;
    train_pair_edge[q] = at;
    train_pair_packet[q] = n;
  endfunction

  // Otherwise its count edge is known only up to the latest table edge.
  function automatic void train_reply(int n);
    longint first = packets[n].miss_edge + FULL_COUNT_DELAY;
    bit exact = train_exact.exists(n) && train_exact[n];
    freeze.reply(first, exact ? first : packets[n].table_high + 3);
    train_exact.delete(n);
  endfunction

  // A drained packet needs an accepted release of its key that reached the table
  // after the packet's own miss did.
  function automatic int drain_release(int n, longint at);
    resolution_key_t key = key_of(packets[n].net, packets[n].address);
    if (!releases_by_key.exists(key))
      return -1;
    for (int i = 0; i < releases_by_key[key].size(); i++) begin
      int r = releases_by_key[key][i];
      if (releases[r].expected && releases[r].accepted + 6 <= at &&
          releases[r].table_high >= packets[n].table_low)
        return r;
    end
    return -1;
  endfunction

  // RESPONSES
  function automatic void check_record(int n, walk_t result, logic [1:0] status,
                                       logic [127:0] record, string what);
    if (status != {1'b0, result.record[126]} || record !== result.record)
      fail($sformatf("%s pipe %0d handle %h net %0d addr %h: got status %0d record %h, model %0d %h",
                     what, packets[n].pipe, packets[n].handle, packets[n].net, packets[n].address,
                     status, record, result.record[126], result.record));
    if (record_net(record) != packets[n].net)
      fail($sformatf("%s pipe %0d handle %h: record of network %0d for a lookup of network %0d",
                     what, packets[n].pipe, packets[n].handle, record_net(record), packets[n].net));
  endfunction

  function automatic void check_first_attempt(int s, longint at);
    int n = launch_packet[s];
    walk_t result = walk_for(n, s);
    outcome_t outcome;
    bit valid = sample_rsp_valid[s];

    if (!result.known) begin
      fail($sformatf("bench: lookup net %0d addr %h read a word that was never written (index %0d levels %0d, reads %0d %0d %0d %0d %0d %0d %0d %0d %0d)",
                     packets[n].net, packets[n].address, result.index, result.levels, launch_reads[s][0], launch_reads[s][1], launch_reads[s][2], launch_reads[s][3], launch_reads[s][4], launch_reads[s][5], launch_reads[s][6], launch_reads[s][7], launch_reads[s][8]));
      if (valid)
        answer(n, sample_rsp_status[s], sample_rsp_record[s], at);
      else
        register_miss(n, s, at);
      return;
    end
    outcome = classify(result, at);

    if (valid && sample_rsp_handle[s] != packets[n].handle) begin
      fail($sformatf("pipe %0d returned handle %h where %h was due", s, sample_rsp_handle[s],
                     packets[n].handle));
      return;
    end

    if (valid && sample_rsp_status[s] != RSP_UNPARKED) begin
      if (outcome == OUT_MISS)
        fail($sformatf("pipe %0d handle %h net %0d addr %h: hit (status %0d) where the model misses",
                       s, packets[n].handle, packets[n].net, packets[n].address,
                       sample_rsp_status[s]));
      else
        check_record(n, result, sample_rsp_status[s], sample_rsp_record[s], "hit");
      if (sample_rsp_status[s] == 2'd3)
        fail($sformatf("pipe %0d status 3", s));
      answer(n, sample_rsp_status[s], sample_rsp_record[s], at);
      hits_seen++;
      if (window_on) begin
        int latency = int'(at - packets[n].accepted);
        if (latency > hit_latency_max[s])
          hit_latency_max[s] = latency;
        if (latency < hit_latency_min[s])
          hit_latency_min[s] = latency;
        hit_latency_seen[s]++;
      end
      if (probe_on && packets[n].tag == 1)
        probe_sample(s, n, sample_rsp_record[s]);
      return;
    end

    if (valid) begin
      // unparked in its own place, so the pending queue must have been full
      if (outcome == OUT_HIT)
        fail($sformatf("pipe %0d handle %h unparked where the model hits", s, packets[n].handle));
      if (sample_rsp_record[s] != '0)
        fail($sformatf("pipe %0d unparked response with a nonzero record", s));
      if (pending_possible(s, at) < PENDING_DEPTH)
        fail($sformatf("pipe %0d handle %h unparked at once with only %0d misses awaiting a reply",
                       s, packets[n].handle, pending_possible(s, at)));
      answer(n, RSP_UNPARKED, '0, at);
      inplace_seen++;
      return;
    end

    if (outcome == OUT_HIT)
      fail($sformatf("pipe %0d handle %h net %0d addr %h: no response where the model hits (record %h)",
                     s, packets[n].handle, packets[n].net, packets[n].address, result.record));
    if (outcome != OUT_HIT && pending_definite(s, at) >= PENDING_DEPTH)
      fail($sformatf("pipe %0d handle %h parked with %0d misses awaiting a reply", s,
                     packets[n].handle, pending_definite(s, at)));
    register_miss(n, s, at);
  endfunction

  function automatic void check_injected(int s, longint at);
    longint entered = launch_entered[s];
    inject_in_flight[s]--;

    if (sample_rsp_valid[s]) begin
      int key = handle_key(s, sample_rsp_handle[s]);
      int n;
      if (!handle_owner.exists(key)) begin
        fail($sformatf("pipe %0d returned unknown handle %h", s, sample_rsp_handle[s]));
        return;
      end
      n = handle_owner[key];
      if (packets[n].state != WAITING || packets[n].pipe != s) begin
        fail($sformatf("pipe %0d returned handle %h, which is not parked", s, sample_rsp_handle[s]));
        return;
      end
      if (packets[n].miss_edge + 7 > entered)
        fail($sformatf("pipe %0d injected handle %h %0d edges after its miss", s,
                       sample_rsp_handle[s], entered - packets[n].miss_edge));

      if (sample_rsp_status[s] == RSP_UNPARKED) begin
        token_t token;
        if (sample_rsp_record[s] != '0)
          fail($sformatf("pipe %0d unparked response with a nonzero record", s));
        token.packet = n;
        token.miss_edge = packets[n].miss_edge;
        token.table_low = packets[n].table_low;
        token.table_high = packets[n].table_high;
        token.slots_short = packets[n].slots_seen + 2 > 256 - 8;
        // a repeated lookup that missed with the pending queue full is also unparked in place
        if (!(drain_release(n, entered) >= 0 && pending_possible(s, at) >= PENDING_DEPTH))
          tokens.push_back(token);
        if (packets[n].tag == 2 && merge_latency[s] < 0)
          merge_latency[s] = int'(entered - 1 - packets[n].miss_edge);
        if (packets[n].tag == 4)
          train_reply(n);
        if (packets[n].tag == 3)
          if (int'(entered - 1 - packets[n].miss_edge) > merge_latency_contended)
            merge_latency_contended = int'(entered - 1 - packets[n].miss_edge);
        answer(n, RSP_UNPARKED, '0, at);
        packets[n].injected_at = entered;
        unparked_seen++;
        return;
      end

      begin
        walk_t result = walk_for(n, s);
        outcome_t outcome;
        int r = drain_release(n, entered);
        if (!result.known) begin
          fail("bench: repeated lookup read a word that was never written");
          answer(n, sample_rsp_status[s], sample_rsp_record[s], at);
          return;
        end
        outcome = classify(result, at);
        if (r < 0)
          fail($sformatf("pipe %0d handle %h key %h repeated with no release that could drain it",
                         s, packets[n].handle, key_of(packets[n].net, packets[n].address)));
        else if (entered < releases[r].writes_before + 2)
          fail($sformatf("pipe %0d repeated handle %h at edge %0d, before the writes ahead of its release (%0d) were two cycles old",
                         s, packets[n].handle, entered, releases[r].writes_before));
        if (outcome == OUT_MISS)
          fail($sformatf("pipe %0d repeated handle %h hits where the model misses", s,
                         packets[n].handle));
        else
          check_record(n, result, sample_rsp_status[s], sample_rsp_record[s], "repeated hit");
        answer(n, sample_rsp_status[s], sample_rsp_record[s], at);
        packets[n].injected_at = entered;
        drained_seen++;
      end
      return;
    end

    // no response: a repeated lookup missed and was parked again
    begin
      int chosen = -1;
      for (int i = 0; i < waiting[s].size(); i++) begin
        int n = waiting[s][i];
        walk_t result;
        if (packets[n].miss_edge + 7 > entered || drain_release(n, entered) < 0)
          continue;
        result = walk_for(n, s);
        if (result.known && classify(result, at) != OUT_HIT) begin
          chosen = n;
          break;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("slice %0d injected at edge %0d a lookup that left no response and no parked packet could have missed",
                       s, entered));
        return;
      end
      for (int i = 0; i < waiting[s].size(); i++)
        if (waiting[s][i] == chosen) begin
          waiting[s].delete(i);
          break;
        end
      register_miss(chosen, s, at);
    end
  endfunction

  function automatic void check_responses(longint at);
    for (int s = 0; s < 8; s++) begin
      if (launch_kind[s] == LOOKUP)
        check_first_attempt(s, at);
      else if (launch_kind[s] == INJECTED)
        check_injected(s, at);
      else if (sample_rsp_valid[s] === 1'b1)
        fail($sformatf("pipe %0d response (handle %h) with no lookup due at this edge", s,
                       sample_rsp_handle[s]));
      else if (sample_rsp_valid[s] !== 1'b0 && !in_reset)
        fail($sformatf("pipe %0d response valid is unknown", s));
      launch_kind[s] = EMPTY;
    end
  endfunction

  // INSTALL LATENCY PROBE
  function automatic void probe_sample(int s, int n, logic [127:0] record);
    longint read = (probe_memory < 8) ? launch_reads[s][probe_memory] : launch_reads[s][8];
    if (record == probe_new_record) begin
      if (probe_new_read[s] < 0 || read < probe_new_read[s])
        probe_new_read[s] = read;
    end else if (read > probe_old_read[s])
      probe_old_read[s] = read;
  endfunction

  // INSTALL STREAM
  function automatic void accept_install(logic [143:0] word, longint at);
    stream_word_t entry;
    entry.opcode = word[143:140];
    entry.select = word[139:136];
    entry.address = word[135:128];
    entry.data = word[127:0];
    entry.accepted = at;
    entry.fence_write = chain_fence_write;
    words_accepted++;

    // a word that comes after the engine has certainly resumed is on time again
    if (chain_fence && at + WRITE_LATENCY > chain_latest + FENCE_CLEAR + 6) begin
      chain_fence = 0;
      chain_edge = chain_latest + FENCE_CLEAR + 6;
    end else if (!chain_fence && chain_edge < 0 && at + WRITE_LATENCY > chain_latest + 1)
      chain_edge = chain_latest;

    if (chain_fence) begin
      entry.slice_edge = -1;
      entry.earliest = at + WRITE_LATENCY;
      if (chain_fence_write + FENCE_CLEAR + 1 > entry.earliest)
        entry.earliest = chain_fence_write + FENCE_CLEAR + 1;
      if (fence_low_from - 1 + 2 + FENCE_CLEAR + 3 > entry.earliest)
        entry.earliest = fence_low_from - 1 + 2 + FENCE_CLEAR + 3;
      if (chain_earliest + 1 > entry.earliest)
        entry.earliest = chain_earliest + 1;
      entry.latest = (at + WRITE_LATENCY > chain_latest + FENCE_CLEAR + 6) ?
                     at + WRITE_LATENCY : chain_latest + FENCE_CLEAR + 6;
    end else if (chain_edge < 0) begin
      entry.slice_edge = -1;
      entry.earliest = (at + WRITE_LATENCY > chain_earliest + 1) ? at + WRITE_LATENCY : chain_earliest + 1;
      entry.latest = (at + WRITE_LATENCY > chain_latest + 1) ? at + WRITE_LATENCY : chain_latest + 1;
    end else begin
      entry.slice_edge = (at + WRITE_LATENCY > chain_edge + 1) ? at + WRITE_LATENCY : chain_edge + 1;
      entry.earliest = entry.slice_edge;
      entry.latest = entry.slice_edge;
    end
    chain_edge = entry.slice_edge;
    chain_earliest = entry.earliest;
    chain_latest = entry.latest;
    chain_fence = 0;

    // A select of 12 to 15 names no memory, so no port is taken and no edge held.
    if (entry.opcode == OP_WRITE && entry.select >= 4'd12)
      entry.opcode = 4'h0;
    if (entry.opcode == OP_WRITE) begin
      last_write_edge = entry.latest;
      last_write_earliest = entry.earliest;
    end
    last_install_accepted = at;

    if (entry.opcode == OP_FENCE) begin
      fence_low_from = at + 1;
      if (trace)
        note($sformatf("fence accepted at %0d, slice edge %0d (%0d to %0d), last write %0d", at,
                       entry.slice_edge, entry.earliest, entry.latest, last_write_edge));
      chain_fence = 1;
      chain_fence_write = last_write_edge;
      cp_fences++;
      if (ins_low_until < at + FENCE_CLEAR + 12)
        ins_low_until = at + FENCE_CLEAR + 12;
    end

    if (entry.opcode == OP_RELEASE) begin
      release_t item;
      item.key = entry.data[31:0];
      item.id = int'(entry.address[4:0]);
      item.accepted = at;
      item.table_low = entry.earliest - 2;
      item.table_high = entry.latest + 1;
      item.writes_before = last_write_earliest;
      item.expected = tracker.release_entry(item.id, item.key, item.table_low, item.table_high, 600);
      releases.push_back(item);
      if (trace)
        note($sformatf("release id %0d key %h accepted, expected %0d", item.id, item.key, item.expected));
      releases_by_key[item.key].push_back(releases.size() - 1);
    end

    stream.push_back(entry);
    if (trace)
      note($sformatf("word %h accepted at %0d, slice edge %0d (%0d to %0d)", {entry.opcode, entry.select, entry.address}, at,
                     entry.slice_edge, entry.earliest, entry.latest));
  endfunction

  function automatic void resolve_stream(int first, longint at);
    longint previous = at;
    stream[first].slice_edge = at;
    for (int i = first + 1; i < stream.size(); i++) begin
      if (stream[i].slice_edge >= 0)
        break;
      if (stream[i - 1].opcode == OP_FENCE)
        break;
      stream[i].slice_edge = (stream[i].accepted + WRITE_LATENCY > previous + 1) ?
                             stream[i].accepted + WRITE_LATENCY : previous + 1;
      stream[i].earliest = stream[i].slice_edge;
      stream[i].latest = stream[i].slice_edge;
      previous = stream[i].slice_edge;
      if (i == stream.size() - 1) begin
        chain_edge = previous;
        chain_earliest = previous;
        chain_latest = previous;
      end
    end
    if (first == stream.size() - 1 && !chain_fence) begin
      chain_edge = at;
      chain_earliest = at;
      chain_latest = at;
    end
  endfunction

  function automatic void apply_write(int i, longint at);
    if (stream[i].select < 4'd12)
      image.write(int'(stream[i].select), int'(stream[i].address), stream[i].data, at);
    writes_done++;
  endfunction

  // HOLD EDGES
  // A write edge is known from the stream, except behind a FENCE, where the first
  // hold seen in a slice that has nothing to inject gives it. A scan slot shows
  // the same way while the scan may be on.
  function automatic bit decide_hold(longint at, output int write_index, output bit scan_slot);
    bit any_quiet = 0;
    bit quiet_low = 0;
    bit quiet_high = 0;
    int unknown_write = -1;
    write_index = -1;
    scan_slot = 0;

    for (int s = 0; s < 8; s++)
      if (quiet(s, at)) begin
        any_quiet = 1;
        if (sample_ready[s] === 1'b1)
          quiet_high = 1;
        else
          quiet_low = 1;
      end
    if (quiet_low && quiet_high)
      fail("ready differs between slices with nothing to inject");

    foreach (stream[i])
      if (stream[i].slice_edge == at && stream[i].opcode == OP_WRITE) begin
        write_index = i;
        return 1;
      end

    foreach (stream[i])
      if (stream[i].slice_edge < 0 && stream[i].opcode == OP_WRITE) begin
        unknown_write = i;
        break;
      end

    if (unknown_write >= 0 && stream[unknown_write].earliest <= at) begin
      if (!any_quiet) begin
        fail("bench cannot tell a write behind a FENCE from injections (no quiet slice)");
        return 0;
      end
      if (quiet_low) begin
        if (at > stream[unknown_write].latest)
          fail($sformatf("write behind a FENCE landed at edge %0d, later than %0d",
                         at, stream[unknown_write].latest));
        if (stream[unknown_write].fence_write >= 0) begin
          longint gap = at - stream[unknown_write].fence_write;
          if (gap < FENCE_CLEAR + 1)
            fail($sformatf("word after a FENCE written %0d edges after the last word before it",
                           gap));
          if (fence_gap_min == 0 || gap < fence_gap_min)
            fence_gap_min = gap;
          if (gap > fence_gap_max)
            fence_gap_max = gap;
        end
        if (trace)
          note($sformatf("write behind a FENCE seen at %0d (accepted %0d, %0d to %0d)", at,
                         stream[unknown_write].accepted, stream[unknown_write].earliest,
                         stream[unknown_write].latest));
        resolve_stream(unknown_write, at);
        write_index = unknown_write;
        return 1;
      end
      if (at >= stream[unknown_write].latest)
        fail($sformatf("write behind a FENCE not seen by edge %0d", at));
    end

    if (scan_possible && any_quiet && quiet_low) begin
      scan_slot = 1;
      return 1;
    end
    return 0;
  endfunction

  // SCAN SLOTS
  function automatic void scan_slot_seen(longint at);
    logic [127:0] record;
    bit known;
    notice_t notice;
    int low;
    int high;
    bit expired = 0;
    bit live = 0;

    if (scan_last_slot >= 0 && at - scan_last_slot < scan_interval_low)
      fail($sformatf("scan slots %0d edges apart, interval %0d", at - scan_last_slot,
                     scan_interval_low));
    // with nothing in its way the scan keeps to its interval
    if (scan_last_slot >= 0 && scan_steady && last_install_accepted < scan_last_slot - 4 &&
        last_notice_taken < scan_last_slot && at - scan_last_slot > int'(shadow_scan_interval) + 12)
      fail($sformatf("scan slots %0d edges apart, interval %0d", at - scan_last_slot,
                     shadow_scan_interval));
    scan_steady = 1;
    foreach (notices[i])
      if (notices[i].definite)
        fail($sformatf("scan slot at edge %0d while the notice for record %0d waits", at,
                       notices[i].index));
    // The engine takes the FENCE two edges after acceptance and then issues nothing
    // for FENCE_CYCLES, and a slot holds the slices three edges after its issue.
    if (at > fence_low_from + 3 && at < fence_low_from - 1 + 2 + FENCE_CLEAR + 3)
      fail($sformatf("scan slot %0d edges after a FENCE was accepted", at - fence_low_from + 1));
    scan_last_slot = at;
    scan_slots++;

    known = image.read(8 + scan_pointer / 256, scan_pointer % 256, at, record);
    if (!known)
      fail($sformatf("bench: scan read record %0d, which was never written", scan_pointer));
    else if (record[127]) begin
      int unused;
      engine_time(at - 2, low, unused);
      engine_time(at + 4, unused, high);
      for (int t = low; t <= high; t++)
        if (stamp_expired(16'(t), record[111:96]))
          expired = 1;
        else
          live = 1;
      if (expired) begin
        notice.index = scan_pointer;
        notice.stamp = record[111:96];
        notice.definite = !live;
        notice.slot = at;
        notices.push_back(notice);
      end
    end
    scan_pointer = (scan_pointer + 1) % RECORD_COUNT;
  endfunction

  // Once a slot has come with the scan on, the next must follow within its interval
  // unless an install word, a FENCE or a waiting notice holds it back. A slot whose
  // answer never returns stops the scan for good.
  function automatic void check_scan_running(longint now);
    longint since = scan_last_slot;
    if (!scan_possible || !scan_steady || scan_last_slot < 0 || notices.size() > 0)
      return;
    if (last_install_accepted > since)
      since = last_install_accepted;
    if (last_notice_taken > since)
      since = last_notice_taken;
    if (now - since == longint'(shadow_scan_interval) + 60)
      fail($sformatf("scan stopped: no slot since edge %0d, interval %0d", scan_last_slot,
                     shadow_scan_interval));
  endfunction

  // REQUEST WORDS
  function automatic void take_request(logic [63:0] word, longint at);
    if (trace)
      note($sformatf("request word %h", word));
    request_words++;
    word_log.push_back(word);
    if (word[63:62] == REQ_RESOLVE)
      take_resolution(word, at);
    else if (word[63:62] == REQ_EXPIRED)
      take_notice(word, at);
    else
      fail($sformatf("request word of kind %0d: %h", word[63:62], word));
  endfunction

  function automatic void take_notice(logic [63:0] word, longint at);
    int index = int'(word[41:32]);
    logic [15:0] stamp = word[15:0];
    notices_seen++;
    last_notice_taken = at;
    if (word[61:42] != '0 || word[31:16] != '0)
      fail($sformatf("expiry notice with nonzero unused fields: %h", word));
    while (notices.size() > 0) begin
      notice_t head = notices.pop_front();
      if (head.index == index && head.stamp == stamp)
        return;
      if (head.definite)
        fail($sformatf("expiry notice for record %0d stamp %h, where record %0d stamp %h was due",
                       index, stamp, head.index, head.stamp));
    end
    fail($sformatf("expiry notice for record %0d stamp %h that no scan slot found", index, stamp));
  endfunction

  function automatic void place_allocation(int id, resolution_key_t key, logic [7:0] net,
                                           logic [31:0] address, longint at);
    int allocator = -1;
    int holder = -1;
    longint released_from = -1;

    // The earliest miss of that address that did not fold into a live entry. A miss
    // whose packet was since repeated by a release cannot have allocated, because
    // that release needed the word first, and neither can one that reached the
    // table before the last release of the key.
    if (releases_by_key.exists(key))
      for (int i = 0; i < releases_by_key[key].size(); i++)
        if (releases[releases_by_key[key][i]].expected)
          released_from = releases[releases_by_key[key][i]].table_low;
    for (int i = 0; i < unmatched_misses.size(); i++) begin
      miss_t miss = unmatched_misses[i];
      int n = miss.packet;
      if (packets[n].net != net || packets[n].address != address)
        continue;
      if (packets[n].miss_edge != miss.miss_edge || miss.table_high < released_from ||
          (packets[n].state == ANSWERED && packets[n].status != RSP_UNPARKED)) begin
        unmatched_misses.delete(i);
        i--;
        continue;
      end
      holder = tracker.live_with_key(key, miss.table_low, miss.table_high, miss.slice, miss.miss_edge);
      if (holder >= 0) begin
        unmatched_misses.delete(i);
        i--;
        continue;
      end
      // a packet still parked is taken before one that came back unparked
      if (packets[n].state == ANSWERED) begin
        if (allocator < 0)
          allocator = i;
        continue;
      end
      allocator = i;
      break;
    end

    if (allocator < 0) begin
      if (holder >= 0)
        fail($sformatf("key %h allocated entry %0d while entry %0d held it", key, id, holder));
      else
        fail($sformatf("resolution request id %0d net %0d address %h matches no miss", id, net,
                       address));
    end else begin
      // Which of several misses of one address allocated is not always known, so
      // the allocation is only placed between that miss and the word.
      miss_t miss = unmatched_misses[allocator];
      longint low = miss.table_low;
      longint high = at;
      longint latest = miss.table_high;
      int previous = tracker.current(id);
      foreach (unmatched_misses[i])
        if (packets[unmatched_misses[i].packet].net == net &&
            packets[unmatched_misses[i].packet].address == address &&
            unmatched_misses[i].table_high > latest)
          latest = unmatched_misses[i].table_high;
      // every miss that could have allocated reached the table while the id's last word still waited
      if (previous >= 0 && tracker.history[id].items[previous].word_taken > latest)
        fail($sformatf("entry %0d allocated for key %h (miss at %0d, table by %0d) while the request word of its last use (key %h) waited until edge %0d",
                       id, key, miss.miss_edge, latest, tracker.history[id].items[previous].key,
                       tracker.history[id].items[previous].word_taken));
      unmatched_misses.delete(allocator);
      packets[miss.packet].allocated = 1;
      if (tracker.definitely_busy(id, low, high, miss.slice, miss.miss_edge)) begin
        allocation_t last = tracker.history[id].items[tracker.history[id].items.size() - 1];
        fail($sformatf("entry %0d allocated for key %h (miss at %0d, table %0d to %0d) before it was free (key %h allocated %0d to %0d, released %0d at %0d)",
                       id, key, miss.miss_edge, low, high, last.key, last.alloc_low, last.alloc_high,
                       last.released, last.release_low));
      end
      for (int lower = 0; lower < id; lower++)
        if (!tracker.ever_used(lower))
          fail($sformatf("entry %0d allocated while entry %0d was never used", id, lower));
        else if (certainly_free(lower, low))
          fail($sformatf("entry %0d allocated while entry %0d had been free since edge %0d", id,
                         lower, free_since(lower)));
      check_reuse(id, high);
      tracker.allocate(id, key, address, low, high, miss.slice, miss.miss_edge);
    end
  endfunction

  // The word of an allocation that the test announced stands for the first miss
  // of its address still on record.
  function automatic void forget_first_miss(logic [7:0] net, logic [31:0] address);
    foreach (unmatched_misses[i])
      if (packets[unmatched_misses[i].packet].net == net &&
          packets[unmatched_misses[i].packet].address == address) begin
        unmatched_misses.delete(i);
        return;
      end
  endfunction

  function automatic void take_resolution(logic [63:0] word, longint at);
    int id = int'(word[52:48]);
    logic [7:0] net = word[47:40];
    logic [31:0] address = word[31:0];
    resolution_key_t key = key_of(net, address);
    request_t request;

    if (word[61:53] != '0 || word[39:32] != '0)
      fail($sformatf("resolution request with nonzero unused fields: %h", word));
    if (id >= MERGE_ENTRIES) begin
      fail($sformatf("resolution request with merge id %0d", id));
      return;
    end

    if (tracker.word_of_announced(id, key, at))
      forget_first_miss(net, address);
    else
      place_allocation(id, key, net, address, at);

    request.id = id;
    request.key = key;
    request.address = address;
    request.taken = at;
    request.due = at + random.range(cp_delay_low, cp_delay_high);
    requests.push_back(request);
    request_log.push_back(request);
  endfunction

  // An entry released long ago is free once no slice has had anything to repeat
  // for a while, because each slice reports it at once or after its last packet.
  longint last_injection = -1;

  function automatic longint free_since(int id);
    int a = tracker.current(id);
    allocation_t entry;
    longint since;
    if (a < 0)
      return -1;
    entry = tracker.history[id].items[a];
    if (!entry.released || entry.word_taken == NEVER)
      return NEVER;
    since = entry.release_high + 40;
    if (entry.word_taken + WORD_FREE_BOUND > since)
      since = entry.word_taken + WORD_FREE_BOUND;
    for (int i = 0; i < packets_of_key[entry.key].size(); i++) begin
      int n = packets_of_key[entry.key][i];
      if (packets[n].table_low > entry.release_high || packets[n].state == ANSWERED &&
          packets[n].answered < entry.alloc_low)
        continue;
      if (packets[n].state != ANSWERED)
        return NEVER;
      if (packets[n].injected_at + 40 > since)
        since = packets[n].injected_at + 40;
    end
    return since;
  endfunction

  function automatic bit certainly_free(int id, longint at);
    longint since = free_since(id);
    return since >= 0 && since < at && last_injection + 40 < at;
  endfunction

  // An entry may be given out again only after every slice repeated the packets
  // parked on its last use.
  typedef struct {
    int          id;
    allocation_t previous;
    longint      table_high;
  } reuse_t;

  reuse_t reuses [$];

  function automatic void check_reuse(int id, longint table_high);
    int a = tracker.current(id);
    reuse_t reuse;
    if (a < 0 || !tracker.history[id].items[a].released)
      return;
    reuse.id = id;
    reuse.previous = tracker.history[id].items[a];
    reuse.table_high = table_high;
    reuses.push_back(reuse);
  endfunction

  // Packets folded into the previous use must all have been repeated before the
  // entry was allocated again.
  function automatic void check_reuses();
    foreach (reuses[r])
      for (int i = 0; i < packets_of_key[reuses[r].previous.key].size(); i++) begin
        int n = packets_of_key[reuses[r].previous.key][i];
        if (packets[n].state == ANSWERED && packets[n].injected_at >= 0 &&
            packets[n].table_low > reuses[r].previous.alloc_high &&
            packets[n].table_high < reuses[r].previous.release_low &&
            packets[n].injected_at > reuses[r].table_high)
          fail($sformatf("entry %0d given to a new key (table by %0d) before pipe %0d repeated handle %h (at edge %0d, miss table %0d to %0d) from its last use (allocated by %0d, released from %0d)",
                         reuses[r].id, reuses[r].table_high, packets[n].pipe, packets[n].handle, packets[n].injected_at,
                         packets[n].table_low, packets[n].table_high, reuses[r].previous.alloc_high,
                         reuses[r].previous.release_low));
      end
  endfunction

  // CORE STEP
  // Runs between edges: checks what the last edge launched and drives the next.
  always @(negedge core_clk)
    if (!finished)
      core_step();

  function automatic void sample_outputs();
    for (int s = 0; s < 8; s++) begin
      sample_ready[s] = lkp_req_ready[s];
      sample_rsp_valid[s] = lkp_rsp_valid[s];
      sample_rsp_handle[s] = lkp_rsp_handle[s];
      sample_rsp_status[s] = lkp_rsp_status[s];
      sample_rsp_record[s] = lkp_rsp_record[s];
    end
    sample_ins_ready = cp_ins_ready;
    sample_req_valid = cp_req_valid;
    sample_req_data = cp_req_data;
  endfunction

  function automatic void core_step();
    longint now = core_edge + 1;
    bit hold;
    bit scan_slot;
    int write_index;
    bit accepted [8];
    bit injected [8];

    sample_outputs();
    if (!in_reset)
      check_responses(now - 1);
    else
      for (int s = 0; s < 8; s++)
        launch_kind[s] = EMPTY;

    // resets asked for by the test
    if (core_reset_want && !in_reset)
      enter_core_reset(now);
    else if (!core_reset_want && in_reset)
      leave_core_reset(now);

    if (in_reset) begin
      check_reset_outputs(now);
      drive_lookups(now, 0);
      cp_ins_valid = 1'b0;
      install_offered = 0;
      cp_req_ready = 1'b0;
      request_held = 0;
      return;
    end

    check_openings(now);
    check_request_stream(now);
    check_scan_running(now);

    // inputs for this edge
    traffic_step(now);
    drive_lookups(now, 1);
    drive_install(now);
    drive_request_ready(now);
    note_request_held();

    // transfers at this edge
    if (cp_req_valid_taken(now))
      take_request(sample_req_data, now);
    if (install_offered && sample_ins_ready === 1'b1) begin
      accept_install(cp_ins_data, now);
      void'(install_queue.pop_front());
      install_offered = 0;
    end

    hold = decide_hold(now, write_index, scan_slot);
    if (hold) begin
      if (write_index >= 0)
        apply_write(write_index, now);
      if (trace)
        note($sformatf("hold at %0d: write %0d scan %0d%s", now, write_index, scan_slot,
                       (write_index >= 0) ? $sformatf(" select %0d", stream[write_index].select) : ""));
      if (scan_slot)
        scan_slot_seen(now);
      for (int s = 0; s < 8; s++)
        if (slice_open[s] && sample_ready[s] !== 1'b0)
          fail($sformatf("pipe %0d ready at hold edge %0d", s, now));
      if (window_on)
        window_holds++;
    end

    for (int s = 0; s < 8; s++) begin
      accepted[s] = 0;
      injected[s] = 0;
      if (!slice_open[s] || hold)
        continue;
      if (sample_ready[s] === 1'b1) begin
        if (lkp_req_valid[s]) begin
          accepted[s] = 1;
          accept_lookup(s, now);
        end
      end else begin
        injected[s] = 1;
        last_injection = now;
        if (injectable(s, now) <= inject_in_flight[s])
          fail($sformatf("pipe %0d ready low at edge %0d with nothing to inject", s, now));
        inject_in_flight[s]++;
        if (window_on)
          window_injections++;
      end
    end

    if (!hold)
      advance(now, accepted, injected);

    // words whose edge has passed leave the stream
    while (stream.size() > 0 &&
           ((stream[0].slice_edge >= 0 && stream[0].slice_edge <= now) ||
            (stream[0].slice_edge < 0 && stream[0].opcode != OP_WRITE && stream[0].latest < now)))
      void'(stream.pop_front());

    if (window_on) begin
      window_cycles++;
      for (int s = 0; s < 8; s++)
        window_accepted += longint'(accepted[s]);
    end

    control_plane_step(now);
  endfunction

  function automatic void advance(longint now, bit accepted [8], bit injected [8]);
    advance_count++;
    advance_edge[advance_count % 1024] = now;
    for (int s = 0; s < 8; s++) begin
      longint start = advance_count - RESPONSE_STAGE;
      int slot = int'(start % 64);
      int fresh = int'(advance_count % 64);
      if (start >= 0 && flight_kind[s][slot] != EMPTY) begin
        launch_kind[s] = flight_kind[s][slot];
        launch_packet[s] = flight_packet[s][slot];
        launch_entered[s] = flight_entered[s][slot];
        for (int k = 0; k < 8; k++)
          launch_reads[s][k] = advance_edge[(start + 1 + 2 * k) % 1024];
        launch_reads[s][8] = advance_edge[(start + RECORD_STAGE) % 1024];
      end
      flight_kind[s][slot] = EMPTY;
      if (accepted[s]) begin
        flight_kind[s][fresh] = LOOKUP;
        flight_packet[s][fresh] = presented_last[s];
        flight_entered[s][fresh] = now;
      end else if (injected[s]) begin
        flight_kind[s][fresh] = INJECTED;
        flight_packet[s][fresh] = -1;
        flight_entered[s][fresh] = now;
      end else
        flight_kind[s][fresh] = EMPTY;
    end
  endfunction

  function automatic void accept_lookup(int s, longint now);
    int n = presented[s];
    packets[n].state = IN_FLIGHT;
    packets[n].accepted = now;
    presented_last[s] = n;
    presented[s] = -1;
    lookups_accepted++;
  endfunction

  function automatic void drive_lookups(longint now, bit allowed);
    for (int s = 0; s < 8; s++) begin
      if (allowed && presented[s] < 0 && pipe_queue[s].size() > 0 &&
          packets[pipe_queue[s][0]].not_before <= now)
        presented[s] = pipe_queue[s].pop_front();
      lkp_req_valid[s] = presented[s] >= 0;
      if (presented[s] >= 0) begin
        lkp_req_net[s] = packets[presented[s]].net;
        lkp_req_addr[s] = packets[presented[s]].address;
        lkp_req_handle[s] = packets[presented[s]].handle;
      end else begin
        lkp_req_net[s] = 8'(random.next());
        lkp_req_addr[s] = random.next();
        lkp_req_handle[s] = 16'(random.next());
      end
    end
  endfunction

  function automatic void drive_install(longint now);
    if (!install_offered && install_queue.size() > 0 && install_queue[0].not_before <= now)
      install_offered = 1;
    cp_ins_valid = install_offered;
    cp_ins_data = install_offered ? install_queue[0].word : {random.next(), 112'h0};
  endfunction

  function automatic void drive_request_ready(longint now);
    case (req_ready_mode)
      0: cp_req_ready = 1'b0;
      1: cp_req_ready = 1'b1;
      default: cp_req_ready = random.chance(60);
    endcase
  endfunction

  function automatic bit cp_req_valid_taken(longint now);
    return sample_req_valid === 1'b1 && cp_req_ready;
  endfunction

  // The engine keeps a word until it is taken.
  function automatic void check_request_stream(longint now);
    if (request_held) begin
      if (sample_req_valid !== 1'b1)
        fail("request word withdrawn before it was taken");
      else if (sample_req_data !== request_held_data)
        fail($sformatf("request word changed from %h to %h before it was taken", request_held_data,
                       sample_req_data));
    end
    if (sample_req_valid !== 1'b0 && sample_req_valid !== 1'b1)
      fail("cp_req_valid is unknown");
    request_held = 0;
  endfunction

  function automatic void note_request_held();
    if (sample_req_valid === 1'b1 && !cp_req_ready) begin
      request_held = 1;
      request_held_data = sample_req_data;
    end
  endfunction

  // RESETS
  function automatic void enter_core_reset(longint now);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    in_reset = 1;
    reset_edge = now;
    reset_margin = 1;

    // words not yet written may land in some slices only
    foreach (stream[i])
      if (stream[i].opcode == OP_WRITE && stream[i].select < 4'd12 &&
          (stream[i].slice_edge < 0 || stream[i].slice_edge >= now - 1))
        image.forget(int'(stream[i].select), int'(stream[i].address), now - 1);
    stream.delete();
    install_queue.delete();
    install_offered = 0;
    chain_edge = 0;
    chain_earliest = 0;
    chain_latest = 0;
    chain_fence = 0;
    chain_fence_write = -1;
    last_write_edge = -1;
    last_write_earliest = -1;
    fence_low_from = -1000;

    // lookups, parked packets and merge entries are dropped
    for (int s = 0; s < 8; s++) begin
      for (int i = 0; i < waiting[s].size(); i++)
        drop_packet(waiting[s][i]);
      for (int j = 0; j < 64; j++)
        if (flight_kind[s][j] == LOOKUP)
          drop_packet(flight_packet[s][j]);
    end
    clear_pipeline();
    unmatched_misses.delete();
    tokens.delete();
    tracker.reset();
    foreach (releases[r])
      releases[r].expected = 0;
    requests.delete();
    notices.delete();
    scan_steady = 0;
    scan_last_slot = -1;
    scan_pointer = 0;
    reset_registers_shadow();
    map.reset();
    for (int s = 0; s < 8; s++)
      slice_open[s] = 0;
    ins_open = 0;
  endfunction

  function automatic void drop_packet(int n);
    if (packets[n].state == ANSWERED || packets[n].state == DROPPED)
      return;
    open_packets--;
    packets[n].state = DROPPED;
    handle_owner.delete(handle_key(packets[n].pipe, packets[n].handle));
  endfunction

  function automatic void leave_core_reset(longint now);
    core_rst_n = 1'b1;
    in_reset = 0;
    release_edge = now;
    core_release_time = $realtime;
    image.clear_level0(now);
    time_origin_low = now - 2;
    time_origin_high = now + 6;
    time_base_low = 0;
    time_base_high = 0;
    tick_div = 1024;
    for (int s = 0; s < 8; s++)
      slice_open[s] = 0;
    ins_open = 0;
  endfunction

  function automatic void check_reset_outputs(longint now);
    if (now - 1 < reset_edge + reset_margin)
      return;
    for (int s = 0; s < 8; s++) begin
      if (sample_ready[s] !== 1'b0)
        fail($sformatf("pipe %0d ready during core reset", s));
      if (sample_rsp_valid[s] !== 1'b0)
        fail($sformatf("pipe %0d response during core reset", s));
    end
    if (sample_ins_ready !== 1'b0)
      fail("cp_ins_ready high during core reset");
    if (sample_req_valid !== 1'b0)
      fail("cp_req_valid high during core reset");
  endfunction

  // After a reset the slices clear level 0 and the spine waits READY_DELAY.
  function automatic void check_openings(longint now);
    for (int s = 0; s < 8; s++)
      if (!slice_open[s]) begin
        if (sample_ready[s] === 1'b1) begin
          if (now <= release_edge + CLEAR_CYCLES)
            fail($sformatf("pipe %0d ready %0d edges after the reset, before the level 0 clear",
                           s, now - release_edge));
          slice_open[s] = 1;
        end else if (now > release_edge + CLEAR_CYCLES + 12)
          fail($sformatf("pipe %0d still not ready %0d edges after the reset", s, now - release_edge));
        else if (sample_rsp_valid[s] !== 1'b0)
          fail($sformatf("pipe %0d response during the level 0 clear", s));
      end

    if (!ins_open) begin
      if (sample_ins_ready === 1'b1) begin
        if (now <= release_edge + READY_DELAY)
          fail($sformatf("cp_ins_ready high %0d edges after the reset", now - release_edge));
        ins_open = 1;
      end else if (now > release_edge + READY_DELAY + 8)
        fail($sformatf("cp_ins_ready still low %0d edges after the reset", now - release_edge));
      if (sample_req_valid !== 1'b0 && now <= release_edge + 2)
        fail("request word right after a reset");
    end else if (sample_ins_ready !== 1'b1 && now > ins_low_until)
      fail("cp_ins_ready low with no FENCE in force");
    // the engine stops for FENCE_CYCLES once the FENCE reaches it
    if (ins_open && sample_ins_ready !== 1'b0 && now >= fence_low_from &&
        now < fence_low_from + FENCE_CLEAR - 2)
      fail($sformatf("cp_ins_ready high %0d edges after a FENCE was accepted", now - fence_low_from + 1));
    if (sample_ins_ready !== 1'b1) begin
      foreach (stream[i])
        if (stream[i].slice_edge < 0 && ins_low_until < stream[i].latest + 4)
          ins_low_until = stream[i].latest + 4;
    end
  endfunction

  // TRAFFIC
  function automatic void traffic_step(longint now);
    for (int s = 0; s < 8; s++) begin
      logic [7:0] net;
      logic [31:0] address;
      if (traffic[s] == TRAFFIC_OFF || pipe_queue[s].size() > 0 || presented[s] >= 0)
        continue;
      if (!random.chance(traffic_percent[s]))
        continue;
      case (traffic[s])
        TRAFFIC_FIXED: begin
          net = fixed_net[s];
          address = fixed_address[s];
          if (fixed_spread[s])
            address[7:0] = 8'(random.next());
        end
        TRAFFIC_LIST: begin
          int pick = random.below(list_net[s].size());
          net = list_net[s][pick];
          address = list_address[s][pick];
        end
        default: begin
          int r;
          net = traffic_nets[random.below(traffic_nets.size())];
          if (map.routes[net].items.size() == 0) begin
            address = random.next();
          end else begin
            r = random.below(map.routes[net].items.size());
            address = map.routes[net].items[r].value |
                      (random.next() & ~prefix_mask(map.routes[net].items[r].length));
          end
        end
      endcase
      void'(lookup(s, net, address, -1, 0, traffic_tag));
      presented[s] = pipe_queue[s].pop_front();
    end
  endfunction

  // CONTROL PLANE MODEL
  bit junk_fields = 0;

  // Unused fields of words entering the engine are filled with noise in some runs.
  function automatic logic [143:0] dress(logic [143:0] word);
    logic [127:0] noise = {random.next(), random.next(), random.next(), random.next()};
    if (!junk_fields)
      return word;
    case (word[143:140])
      OP_WRITE:
        if (word[139:136] < 4'd7)
          word[127:49] = noise[127:49];
        else if (word[139:136] == 4'd7)
          word[127:41] = noise[127:41];
      OP_RELEASE: begin
        word[139:136] = noise[3:0];
        word[135:133] = noise[6:4];
        word[127:32] = noise[127:32];
      end
      OP_FENCE:
        word[139:0] = {noise[11:0], noise};
      default: ;
    endcase
    return word;
  endfunction

  function automatic void send(logic [143:0] word, longint not_before = 0);
    install_item_t item;
    word = dress(word);
    item.word = word;
    item.not_before = not_before;
    install_queue.push_back(item);
  endfunction

  function automatic void send_writes(map_write_t writes [$]);
    foreach (writes[w])
      send(install_word(OP_WRITE, 4'(writes[w].memory), 8'(writes[w].address), writes[w].data));
  endfunction

  function automatic logic [127:0] live_record(logic [7:0] net, logic [31:0] value, int length,
                                               bit negative = 0);
    return route_record(net, value, length, 1, negative, time_now_high() + 16'h2000, record_version);
  endfunction

  function automatic void add_route(logic [7:0] net, logic [31:0] value, int length,
                                    bit valid = 1, bit negative = 0, int stamp = -1);
    logic [15:0] stamp_value = (stamp < 0) ? time_now_high() + 16'h2000 : 16'(stamp);
    void'(map.set_route(net, value, length,
                        route_record(net, value, length, valid, negative, stamp_value, record_version)));
  endfunction

  function automatic bit publish(logic [7:0] net);
    map_write_t writes [$];
    bit retired = map.retired.size() > 0 || map.layouts[net] != null;
    if (!map.rebuild(net, writes)) begin
      if (map.retired.size() > 0) begin
        send(fence_word());
        map.release_retired();
        if (!map.rebuild(net, writes)) begin
          fail($sformatf("bench: no room to lay out network %0d", net));
          return 0;
        end
      end else begin
        fail($sformatf("bench: no room to lay out network %0d", net));
        return 0;
      end
    end
    send_writes(writes);
    return retired;
  endfunction

  function automatic void control_plane_step(longint now);
    request_t due [$];
    if (cp_mode == CP_MANUAL)
      return;
    while (requests.size() > 0 && requests[0].due <= now)
      due.push_back(requests.pop_front());
    if (due.size() > 0)
      resolve(due, cp_mode);
  endfunction

  function automatic void resolve(request_t due [$], cp_mode_t mode);
    bit rebuild [256];
    foreach (due[d]) begin
      logic [7:0] net = due[d].key[31:24];
      case (mode)
        CP_HOST: begin
          add_route(net, due[d].address, 32);
          rebuild[net] = 1;
        end
        CP_ROUTE: begin
          int r = map.longest(net, due[d].address);
          if (r >= 0 && map.routes[net].items[r].index >= 0) begin
            logic [127:0] record = map.routes[net].items[r].record;
            if (!record[127] || stamp_expired(time_now_low(), record[111:96]) ||
                stamp_expired(time_now_high(), record[111:96])) begin
              map_write_t write;
              record = live_record(net, map.routes[net].items[r].value, map.routes[net].items[r].length,
                                   random.chance(cp_negative_percent));
              write = map.record_write(net, r, record);
              send(install_word(OP_WRITE, 4'(write.memory), 8'(write.address), write.data));
            end
          end else begin
            add_route(net, due[d].address & 32'hffffff00, 24, 1, random.chance(cp_negative_percent));
            rebuild[net] = 1;
          end
        end
        default: ;
      endcase
    end

    begin
      bit fence_needed = 0;
      for (int net = 0; net < 256; net++)
        if (rebuild[net])
          fence_needed |= publish(8'(net));
      foreach (due[d])
        send(release_word(due[d].id, due[d].key));
      if (fence_needed) begin
        send(fence_word());
        map.release_retired();
      end
    end
  endfunction

  // REGISTER PORT
  typedef enum int { RP_IDLE, RP_REQUEST, RP_ACKED, RP_DROPPED } rp_phase_t;

  logic   rp_last_req = 1'b0;
  logic   rp_last_ack = 1'b0;
  logic   rp_last_core_down = 1'b1;      // core reset at or before the last reg_clk edge
  logic   core_reset_began = 1'b0;       // since the last reg_clk edge, however short
  logic   rp_last_core_settling = 1'b1;  // or within three core cycles of its end
  logic   rp_last_write = 1'b0;
  logic [31:0] rp_last_rdata = '0;
  longint reg_reset_edge = 0;

  always @(negedge core_rst_n)
    core_reset_began = 1'b1;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (rp_ack !== 1'b0 && reg_reset_edge > 2 && !finished)
        fail("rp_ack high during register port reset");
      reg_reset_edge = reg_reset_edge + 1;
    end else begin
      reg_reset_edge = 0;
      if (rp_ack === 1'b1 && rp_last_ack !== 1'b1) begin
        if (rp_last_req !== 1'b1)
          fail("rp_ack rose without a request");
        // rp_ack is launched at the edge before the one that shows it
        if (rp_last_core_settling)
          fail("rp_ack rose while the core was in reset");
      end
      if (rp_ack === 1'b0 && rp_last_ack === 1'b1 && rp_last_req !== 1'b0 && !rp_last_core_down)
        fail("rp_ack fell while the request was still high");
      if (rp_ack === 1'b1 && rp_last_ack === 1'b1 && !rp_last_write && rp_last_req === 1'b1 &&
          rp_rdata !== rp_last_rdata)
        fail("rp_rdata changed while rp_ack was high");
      if (rp_ack !== 1'b0 && rp_ack !== 1'b1)
        fail("rp_ack is unknown");
    end
    rp_last_req = rp_req;
    rp_last_ack = rp_ack;
    rp_last_core_down = !core_rst_n || core_reset_began;
    rp_last_core_settling = rp_last_core_down || $realtime < core_release_time + 3 * core_period_ns * 1ns;
    core_reset_began = 1'b0;
    rp_last_write = rp_write;
    rp_last_rdata = rp_rdata;
  end

  longint  reg_request_edge;
  longint  reg_ack_edge;
  longint  reg_ack_rise_edge;     // last core edge before rp_ack rose

  always @(posedge rp_ack)
    reg_ack_rise_edge = core_edge;
  realtime reg_ack_seen;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int cycles = 0;
    completed = 0;
    read_data = '0;
    @(negedge reg_clk);
    rp_write = write;
    rp_addr = address;
    rp_wdata = data;
    rp_req = 1'b1;
    reg_request_edge = core_edge;
    while (rp_ack !== 1'b1) begin
      @(negedge reg_clk);
      cycles++;
      if (!reg_rst_n) begin
        rp_req = 1'b0;
        return;
      end
      if (cycles > 2000) begin
        fail($sformatf("register access to %h not acknowledged", address));
        rp_req = 1'b0;
        return;
      end
    end
    read_data = rp_rdata;
    reg_ack_edge = core_edge;
    reg_ack_seen = $realtime;
    @(negedge reg_clk);
    rp_req = 1'b0;
    rp_wdata = random.next();
    while (rp_ack !== 1'b0) begin
      @(negedge reg_clk);
      if (!reg_rst_n)
        return;
    end
    completed = 1;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1, address, data, unused, completed);
    if (completed)
      register_written(address, data, reg_request_edge, reg_ack_edge);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_access(0, address, '0, data, completed);
    if (!completed)
      fail($sformatf("register read of %h cut off", address));
  endtask

  function automatic void register_written(logic [7:0] address, logic [31:0] data,
                                           longint from_edge, longint to_edge);
    case (address)
      8'h04: begin
        scan_steady = 0;
        if (data[0])
          scan_possible = 1;
        shadow_control = data[1:0];
        freeze.control(data[1], reg_request_edge + 1, reg_ack_rise_edge);
      end
      8'h24: freeze.written(0);
      8'h28: freeze.written(1);
      8'h2C: freeze.written(2);
      8'h08: begin
        shadow_tick_div = (data[23:0] < 24'd16) ? 32'd16 : {8'h0, data[23:0]};
        tick_div_changed(from_edge, to_edge, int'(shadow_tick_div));
      end
      8'h0C: begin
        scan_steady = 0;
        shadow_scan_interval = (data[7:0] < 8'd16) ? 32'd16 : {24'h0, data[7:0]};
        if (int'(shadow_scan_interval) < scan_interval_low || !scan_possible)
          scan_interval_low = int'(shadow_scan_interval);
      end
      8'h14: stale_cleared = tracker.stale_expected;
      default: ;
    endcase
  endfunction

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h %s reads %h, expected %h", address, what, value, expected));
  endtask

  task automatic check_time_register();
    logic [31:0] value;
    int low;
    int high;
    int unused;
    reg_read(8'h10, value);
    engine_time(reg_request_edge - 4, low, unused);
    engine_time(reg_ack_edge + 4, unused, high);
    if (value[31:16] != 0 || !(16'(value[15:0] - 16'(low)) <= 16'(high - low)))
      fail($sformatf("TIME reads %h, expected %0d to %0d", value, low, high));
  endtask

  task automatic check_scan_pointer();
    logic [31:0] value;
    int first = scan_pointer;
    reg_read(8'h1C, value);
    if (value[31:10] != 0 ||
        !(((int'(value[9:0]) - first + RECORD_COUNT) % RECORD_COUNT) <=
          ((scan_pointer + 1 - first + RECORD_COUNT) % RECORD_COUNT)))
      fail($sformatf("SCAN_POINTER reads %h, expected %0d to %0d", value, first, scan_pointer + 1));
  endtask

  task automatic check_stale_count();
    int count = tracker.stale_expected - stale_cleared;
    expect_register(8'h14, 32'((count > 65535) ? 65535 : count), "(STALE_RELEASES)");
  endtask

  task automatic check_merge_status(input int live, input int words);
    expect_register(8'h18, {18'h0, 6'(words), 2'b00, 6'(live)}, "(MERGE_STATUS)");
  endtask

  task automatic set_scan(input bit enable, input int interval = -1);
    if (interval >= 0)
      reg_write(8'h0C, 32'(interval));
    if (enable)
      scan_possible = 1;
    reg_write(8'h04, {31'h0, enable});
    if (!enable) begin
      repeat (64) @(posedge core_clk);
      scan_possible = 0;
    end
  endtask

  // SEQUENCING
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    int limit = 0;
    while (in_reset || !ins_open || !slice_open[0] || !slice_open[7]) begin
      @(posedge core_clk);
      if (++limit > 2000) begin
        fail("engine never came out of reset");
        return;
      end
    end
  endtask

  task automatic wait_installs(input int limit = 20000);
    int count = 0;
    while (install_queue.size() > 0 || stream.size() > 0) begin
      @(posedge core_clk);
      if (++count > limit) begin
        fail($sformatf("install stream stuck with %0d words queued and %0d in flight",
                       install_queue.size(), stream.size()));
        return;
      end
    end
  endtask

  function automatic int outstanding();
    return open_packets;
  endfunction

  task automatic wait_quiet(input int limit = 20000);
    int count = 0;
    while (outstanding() > 0 || install_queue.size() > 0 || stream.size() > 0 ||
           (cp_mode != CP_MANUAL && requests.size() > 0)) begin
      @(posedge core_clk);
      if (++count > limit) begin
        fail($sformatf("not quiet: %0d lookups open, %0d words, %0d requests", outstanding(),
                       install_queue.size() + stream.size(), requests.size()));
        report_open();
        return;
      end
    end
    cycles(24);
  endtask

  task automatic wait_words(input int count, input int limit = 4000);
    int waited = 0;
    while (request_words < count) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("only %0d of %0d request words arrived", request_words, count));
        return;
      end
    end
  endtask

  function automatic void report_open();
    int shown = 0;
    foreach (packets[n])
      if ((packets[n].state == WAITING || packets[n].state == IN_FLIGHT) && shown < 8) begin
        $display("  open: pipe %0d handle %h net %0d addr %h state %0d misses %0d last miss %0d",
                 packets[n].pipe, packets[n].handle, packets[n].net, packets[n].address,
                 packets[n].state, packets[n].misses, packets[n].miss_edge);
        shown++;
      end
  endfunction

  function automatic void all_traffic(traffic_t kind, int percent = 100);
    for (int s = 0; s < 8; s++) begin
      traffic[s] = kind;
      traffic_percent[s] = percent;
    end
  endfunction

  task automatic start_engine();
    core_reset_want = 1;
    reg_rst_n = 1'b0;
    cycles(24);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cycles(4);
    core_reset_want = 0;
    wait_ready();
  endtask

  task automatic core_reset_pulse(input int length);
    core_reset_want = 1;
    cycles(length);
    core_reset_want = 0;
    @(posedge core_clk);
  endtask

  // Every record written, so the scan never reads an undefined word.
  function automatic void fill_records(logic [127:0] value = '0);
    for (int index = 0; index < RECORD_COUNT; index++)
      send(install_word(OP_WRITE, 4'(8 + index / 256), 8'(index % 256), value));
  endfunction

  // FINAL CHECKS
  task automatic finish_run();
    final_checks();
    $display("summary: %0d lookups, %0d first hits, %0d misses, %0d repeated hits, %0d unparked, %0d unparked at once",
             lookups_accepted, hits_seen, misses_seen, drained_seen, unparked_seen, inplace_seen);
    $display("summary: %0d install words, %0d writes, %0d fences, %0d request words, %0d notices, %0d scan slots, %0d stale releases",
             words_accepted, writes_done, cp_fences, request_words, notices_seen, scan_slots,
             tracker.stale_expected);
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  task automatic final_checks();
    cycles(8);
    check_reuses();
    foreach (tokens[t]) begin
      int n = tokens[t].packet;
      resolution_key_t key = key_of(packets[n].net, packets[n].address);
      bit full = tracker.possibly_full(tokens[t].table_low, tokens[t].table_high) &&
                 tracker.live_with_key(key, tokens[t].table_low, tokens[t].table_high,
                                       packets[n].pipe, tokens[t].miss_edge) < 0;
      if (!full && !tokens[t].slots_short)
        fail($sformatf("pipe %0d handle %h key %h unparked with the table not full and list slots free",
                       packets[n].pipe, packets[n].handle, key));
    end
    foreach (packets[n])
      if (packets[n].state == WAITING || packets[n].state == IN_FLIGHT ||
          packets[n].state == QUEUED) begin
        fail($sformatf("pipe %0d handle %h net %0d addr %h never answered", packets[n].pipe,
                       packets[n].handle, packets[n].net, packets[n].address));
        break;
      end
  endtask

  // Both resets fall 1 ps into the run, ahead of the first clock edge, so the reset
  // synchronizers clear at once from whatever state the registers start in.
  initial begin
    #1ps;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  initial begin : watchdog
    cycles(10);
    while (1) begin
      @(posedge core_clk);
      if (core_edge > watchdog_edges && !finished) begin
        fail($sformatf("watchdog: %s still running after %0d edges", test_name, core_edge));
        report_open();
        finished = 1;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // TESTS
  function automatic route_t make_route(logic [7:0] net, logic [31:0] value, int length,
                                        logic [127:0] record);
    route_t route;
    route.net = net;
    route.value = value & prefix_mask(length);
    route.length = length;
    route.record = record;
    route.index = -1;
    return route;
  endfunction

  function automatic logic [31:0] ip(int a, int b, int c, int d);
    return {8'(a), 8'(b), 8'(c), 8'(d)};
  endfunction

  function automatic request_t take_request_for(resolution_key_t key);
    request_t none;
    foreach (requests[i])
      if (requests[i].key == key) begin
        request_t found = requests[i];
        requests.delete(i);
        return found;
      end
    fail($sformatf("no resolution request for key %h", key));
    none.id = -1;
    none.key = key;
    return none;
  endfunction

  task automatic resolve_waiting(input cp_mode_t mode);
    request_t due [$];
    while (requests.size() > 0)
      due.push_back(requests.pop_front());
    if (due.size() > 0)
      resolve(due, mode);
  endtask

  // Nested routes along one address give every prefix length a bit in some node.
  function automatic void chain_routes(logic [7:0] net, logic [31:0] base, int step);
    for (int length = 0; length <= 32; length += step)
      add_route(net, base, length);
  endfunction

  function automatic void standard_routes(logic [7:0] net);
    chain_routes(net, ip(10, net, 3, 77), 1);
    add_route(net, ip(172, 16, 0, 0), 12);
    add_route(net, ip(192, 168, net, 0), 24, 1, 1);
    for (int third = 8; third < 16; third++)
      add_route(net, ip(10, net, third, 0), 24, third % 3 != 0);
    add_route(net, ip(10, net, 9, 128), 25);
    add_route(net, ip(10, net, 10, 64), 26, 1, 1);
    add_route(net, ip(10, net, 11, 16), 28);
    add_route(net, ip(10, net, 11, 200), 30);
    add_route(net, ip(10, net, 12, 99), 32);
  endfunction

  function automatic void set_list(int pipe, logic [7:0] net, logic [31:0] address);
    list_net[pipe].push_back(net);
    list_address[pipe].push_back(address);
    traffic[pipe] = TRAFFIC_LIST;
  endfunction

  function automatic void print_figure(string name, string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  // WORKLOAD
  function automatic void churn(int stage);
    logic [7:0] net = traffic_nets[random.below(traffic_nets.size())];
    int candidates [$];
    for (int r = 0; r < map.routes[net].items.size(); r++)
      if (map.routes[net].items[r].length == 24 && map.routes[net].items[r].index >= 0 &&
          map.routes[net].items[r].record[127] && map.routes[net].items[r].value[31:24] == 8'd10 &&
          map.routes[net].items[r].value[15:8] >= 8'd8)
        candidates.push_back(r);
    if (candidates.size() > 0) begin
      int r = candidates[random.below(candidates.size())];
      logic [127:0] record = map.routes[net].items[r].record;
      map_write_t write;
      if (random.chance(50))
        record[127] = 1'b0;
      else
        record[111:96] = time_now_low() - 16'd300;
      write = map.record_write(net, r, record);
      send(install_word(OP_WRITE, 4'(write.memory), 8'(write.address), write.data));
    end
    if (stage % 5 == 4) begin
      int pipe = random.below(7);
      void'(lookup(pipe, 8'(40 + stage), ip(10, 40 + stage, random.below(4), random.below(256))));
    end
  endfunction

  task automatic test_workload();
    int window_length = 600;
    junk_fields = 1;
    for (int net = 1; net <= 6; net++) begin
      traffic_nets.push_back(8'(net));
      standard_routes(8'(net));
      void'(publish(8'(net)));
    end
    wait_installs();

    // the control plane takes request words when it has time
    cp_mode = CP_ROUTE;
    cp_delay_low = 30;
    cp_delay_high = 120;
    cp_negative_percent = 20;
    req_ready_mode = 2;
    for (int s = 0; s < 7; s++)
      traffic[s] = TRAFFIC_ROUTES;
    // pipe 7 stays on routes that never change, so holds stay visible
    for (int i = 0; i < 12; i++)
      set_list(7, 8'(1 + i % 6), ip(10, 1 + i % 6, 3, random.below(256)));

    for (int stage = 0; stage < 16; stage++) begin
      cycles(150);
      churn(stage);
    end

    // quiet, then a window with every port busy and no holds
    all_traffic(TRAFFIC_OFF);
    req_ready_mode = 1;
    wait_quiet();
    for (int i = 0; i < 3; i++) begin
      logic [7:0] net = 8'(1 + i);
      int r = map.find(net, ip(10, net, 8 + i, 0), 24);
      logic [127:0] record = map.routes[net].items[r].record;
      map_write_t write;
      record[127] = 1'b0;
      write = map.record_write(net, r, record);
      send(install_word(OP_WRITE, 4'(write.memory), 8'(write.address), write.data));
    end
    wait_installs();
    cp_mode = CP_MANUAL;
    for (int s = 0; s < 8; s++)
      traffic[s] = (s == 7) ? TRAFFIC_LIST : TRAFFIC_ROUTES;
    cycles(40);
    window_on = 1;
    cycles(window_length);
    window_on = 0;

    all_traffic(TRAFFIC_OFF);
    cp_mode = CP_ROUTE;
    wait_quiet();

    begin
      int latency_max = 0;
      int latency_low = 1000;
      int latency_high = 0;
      for (int s = 0; s < 8; s++) begin
        if (hit_latency_seen[s] == 0)
          fail($sformatf("no hit measured on pipe %0d", s));
        if (hit_latency_max[s] > latency_max)
          latency_max = hit_latency_max[s];
        if (hit_latency_max[s] < latency_low)
          latency_low = hit_latency_max[s];
        if (hit_latency_max[s] > latency_high)
          latency_high = hit_latency_max[s];
        if (hit_latency_min[s] != hit_latency_max[s])
          fail($sformatf("hit latency on pipe %0d varies from %0d to %0d", s, hit_latency_min[s],
                         hit_latency_max[s]));
      end
      if (window_holds != 0 || window_injections != 0)
        fail($sformatf("measurement window had %0d holds and %0d injections", window_holds,
                       window_injections));
      print_figure("lookups_per_cycle", $sformatf("%0.2f", real'(window_accepted) / real'(window_cycles)));
      print_figure("hit_latency_cycles", $sformatf("%0d", latency_max));
      print_figure("hit_latency_spread_cycles", $sformatf("%0d", latency_high - latency_low));
      print_figure("cycles", $sformatf("%0d", core_edge));
    end
  endtask

  // PROBE LAYOUTS
  // Networks 1 to 4 each hold a host route in two layouts, A live and B written
  // beside it, with the host record of network b in bank b-1.
  network_layout probe_a [5];
  network_layout probe_b [5];
  logic [31:0]   probe_host [5];

  function automatic void build_probe_layouts();
    for (int net = 1; net <= 4; net++) begin
      route_t routes_a [$];
      route_t routes_b [$];
      probe_host[net] = ip(10, net, 20, 40 + net);
      routes_a.push_back(make_route(8'(net), 0, 0, route_record(8'(net), 0, 0, 1, 0, 16'h4000, 8'h0a)));
      routes_a.push_back(make_route(8'(net), probe_host[net], 32,
                                    route_record(8'(net), probe_host[net], 32, 1, 0, 16'h4000, 8'h0a)));
      routes_b.push_back(make_route(8'(net), 0, 0, route_record(8'(net), 0, 0, 1, 1, 16'h4000, 8'h0b)));
      routes_b.push_back(make_route(8'(net), probe_host[net], 32,
                                    route_record(8'(net), probe_host[net], 32, 1, 0, 16'h4100, 8'h0b)));
      probe_a[net] = new();
      probe_b[net] = new();
      map.space.record_start = (net - 1) * 256 + 16;
      void'(probe_a[net].build(8'(net), routes_a, map.space));
      map.space.record_start = (net - 1) * 256 + 128;
      void'(probe_b[net].build(8'(net), routes_b, map.space));
      for (int w = 0; w < probe_a[net].writes.size(); w++)
        send(install_word(OP_WRITE, 4'(probe_a[net].writes[w].memory),
                          8'(probe_a[net].writes[w].address), probe_a[net].writes[w].data));
      // B without its root, which would link it
      for (int w = 0; w < probe_b[net].writes.size() - 1; w++)
        send(install_word(OP_WRITE, 4'(probe_b[net].writes[w].memory),
                          8'(probe_b[net].writes[w].address), probe_b[net].writes[w].data));
    end
  endfunction

  // The word that switches the probe path of a memory, and the record then seen.
  function automatic void probe_word(int memory, bit to_b, output logic [143:0] word,
                                     output logic [127:0] record);
    if (memory < 8) begin
      int node_a = probe_a[1].node_at(memory, probe_host[1]);
      int node_b = probe_b[1].node_at(memory, probe_host[1]);
      logic [63:0] data = to_b ? probe_b[1].word_of(node_b) : probe_a[1].word_of(node_a);
      word = install_word(OP_WRITE, 4'(memory), 8'(probe_a[1].nodes[node_a].address), {64'h0, data});
      record = to_b ? probe_b[1].routes[1].record : probe_a[1].routes[1].record;
    end else begin
      int net = memory - 7;
      int index = probe_a[net].routes[1].index;
      record = to_b ? route_record(8'(net), probe_host[net], 32, 1, 0, 16'h4200, 8'h0c)
                    : probe_a[net].routes[1].record;
      word = install_word(OP_WRITE, 4'(8 + index / 256), 8'(index % 256), record);
    end
  endfunction

  function automatic logic [7:0] probe_net(int memory);
    return (memory < 8) ? 8'd1 : 8'(memory - 7);
  endfunction

  // LATENCY
  task automatic test_latency();
    int install_max = 0;
    int skew_max = 0;
    int merge_max = 0;
    request_t due [$];

    build_probe_layouts();
    wait_installs();

    for (int memory = 0; memory < 12; memory++) begin
      logic [143:0] word;
      logic [127:0] record;
      longint accepted_edge;
      int first = 1000000;
      int last = -1;
      probe_word(memory, 1, word, record);
      probe_memory = memory;
      probe_new_record = record;
      for (int s = 0; s < 8; s++) begin
        probe_old_read[s] = -1;
        probe_new_read[s] = -1;
        traffic[s] = TRAFFIC_FIXED;
        fixed_net[s] = probe_net(memory);
        fixed_address[s] = probe_host[probe_net(memory)];
      end
      traffic_tag = 1;
      probe_on = 1;
      cycles(30);
      send(word);
      wait_installs();
      accepted_edge = last_install_accepted;
      cycles(40);
      all_traffic(TRAFFIC_OFF);
      wait_quiet();
      probe_on = 0;
      traffic_tag = 0;

      for (int s = 0; s < 8; s++) begin
        longint written = probe_old_read[s] + 1;
        if (probe_old_read[s] < 0 || probe_new_read[s] < 0)
          fail($sformatf("memory %0d: pipe %0d saw no change of path", memory, s));
        else begin
          int latency = int'(written - accepted_edge);
          if (probe_new_read[s] != probe_old_read[s] + 2)
            fail($sformatf("memory %0d pipe %0d: last old read at %0d, first new read at %0d",
                           memory, s, probe_old_read[s], probe_new_read[s]));
          if (latency != WRITE_LATENCY)
            fail($sformatf("memory %0d pipe %0d: install latency %0d", memory, s, latency));
          if (latency > install_max)
            install_max = latency;
          if (written < first)
            first = int'(written);
          if (written > last)
            last = int'(written);
        end
      end
      if (last - first > skew_max)
        skew_max = last - first;
      if (last != first)
        fail($sformatf("memory %0d written %0d edges apart in different slices", memory, last - first));

      probe_word(memory, 0, word, record);
      send(word);
      wait_installs();
    end

    // merge latency from FULL replies
    cp_mode = CP_MANUAL;
    for (int key = 0; key < MERGE_ENTRIES; key++) begin
      void'(lookup(key % 8, 8'd5, ip(10, 5, key, 1)));
      cycles(2);
    end
    wait_words(MERGE_ENTRIES);
    cycles(20);
    for (int s = 0; s < 8; s++) begin
      void'(lookup(s, 8'd5, ip(10, 5, 100 + s, 1), -1, 0, 2));
      cycles(70);
    end
    for (int pair = 0; pair < 4; pair++) begin
      longint start = core_edge + 4;
      void'(lookup(2 * pair, 8'd5, ip(10, 5, 120 + 2 * pair, 1), -1, start, 3));
      void'(lookup(2 * pair + 1, 8'd5, ip(10, 5, 121 + 2 * pair, 1), -1, start, 3));
      cycles(70);
    end
    resolve_waiting(CP_ROUTE);
    cp_mode = CP_ROUTE;
    wait_quiet();

    for (int s = 0; s < 8; s++) begin
      if (merge_latency[s] < 0)
        fail($sformatf("no merge latency measured on pipe %0d", s));
      else if (merge_latency[s] != MERGE_LATENCY)
        fail($sformatf("merge latency %0d on pipe %0d", merge_latency[s], s));
      if (merge_latency[s] > merge_max)
        merge_max = merge_latency[s];
    end
    if (merge_latency_contended > MERGE_LATENCY + 1)
      fail($sformatf("merge latency %0d with both slices of a pair missing", merge_latency_contended));
    $display("merge latency with both slices of a pair missing: %0d", merge_latency_contended);
    print_figure("install_latency_cycles", $sformatf("%0d", install_max));
    print_figure("install_skew_cycles", $sformatf("%0d", skew_max));
    print_figure("merge_latency_cycles", $sformatf("%0d", merge_max));
  endtask

  // HOLD
  task automatic test_hold();
    longint next_edge;
    logic [127:0] expired_record = route_record(8'd8, ip(10, 8, 0, 0), 24, 1, 0, 16'hffff, 8'h01);
    junk_fields = 1;
    fill_records();
    send(install_word(OP_WRITE, 4'd8, 8'd7, expired_record));
    build_probe_layouts();
    wait_installs();
    set_scan(1, 16);

    // pipes 0 to 3 walk the level path, pipes 4 to 7 the four record banks
    for (int s = 0; s < 8; s++) begin
      traffic[s] = TRAFFIC_FIXED;
      fixed_net[s] = (s < 4) ? 8'd1 : 8'(s - 3);
      fixed_address[s] = probe_host[fixed_net[s]];
    end
    cycles(30);

    next_edge = core_edge + 10;
    for (int memory = 0; memory < 12; memory++) begin
      for (int i = 0; i < 24; i++) begin
        logic [143:0] word;
        logic [127:0] record;
        int gap = (i < 6) ? 1 : ((i < 8) ? 2 : random.range(1, 23));
        probe_word(memory, i % 2 == 0, word, record);
        send(word, next_edge);
        // a second memory written on the next edge
        if (i % 7 == 3) begin
          probe_word((memory + 1) % 12, 1, word, record);
          send(word, next_edge + 1);
          probe_word((memory + 1) % 12, 0, word, record);
          send(word, next_edge + 2);
          gap += 2;
        end
        next_edge += gap;
      end
    end
    wait_installs(40000);
    cycles(40);
    check_scan_pointer();
    set_scan(0);

    // words the engine drops cause no hold and change nothing
    send(install_word(4'h0, 4'h0, 8'h01, '1));
    send(install_word(OP_SCAN, 4'h8, 8'h07, '1));
    send(install_word(4'h7, 4'h9, 8'h10, '1));
    send(install_word(4'hf, 4'h1, 8'h00, '1));
    send(install_word(OP_WRITE, 4'hc, 8'h01, '1));
    send(install_word(OP_WRITE, 4'hf, 8'h02, '1));
    cycles(60);
    all_traffic(TRAFFIC_OFF);
    wait_quiet();
    if (notices_seen == 0)
      fail("the scan never reported the expired record");
  endtask

  // TABLE FULL
  task automatic test_table_full();
    request_t chosen [$];
    req_ready_mode = 0;
    cp_mode = CP_MANUAL;

    for (int key = 0; key < MERGE_ENTRIES; key++) begin
      int pipe = key % 8;
      void'(lookup(pipe, 8'd2, ip(10, 2, key, 1 + pipe)));
      void'(lookup((pipe + 3) % 8, 8'd2, ip(10, 2, key, 200 + pipe), -1, core_edge + 2));
      cycles(3);
    end
    cycles(60);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES);

    // a seventeenth key from every pipe at once
    for (int s = 0; s < 8; s++)
      void'(lookup(s, 8'd2, ip(10, 2, 16, 10 + s), -1, core_edge + 6));
    cycles(100);

    // one slice keeps missing on a live key until its list memory runs out
    traffic[0] = TRAFFIC_FIXED;
    fixed_net[0] = 8'd2;
    fixed_address[0] = ip(10, 2, 3, 0);
    fixed_spread[0] = 1;
    cycles(900);
    all_traffic(TRAFFIC_OFF);
    fixed_spread[0] = 0;
    cycles(100);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES);

    // read the words, answer one entry, then the seventeenth key gets its place
    req_ready_mode = 1;
    wait_words(MERGE_ENTRIES);
    chosen.push_back(take_request_for(key_of(8'd2, ip(10, 2, 3, 0))));
    resolve(chosen, CP_ROUTE);
    wait_installs();
    cycles(400);
    for (int s = 0; s < 8; s++)
      void'(lookup(s, 8'd2, ip(10, 2, 16, 20 + s), -1, core_edge + 6));
    cycles(60);

    cp_mode = CP_ROUTE;
    cp_delay_low = 10;
    cp_delay_high = 40;
    wait_quiet(40000);
    check_merge_status(0, 0);
  endtask

  // RELEASE SWEEP
  task automatic test_release_sweep();
    cp_mode = CP_MANUAL;
    for (int offset = -4; offset <= 4; offset++) begin
      int step = offset + 4;
      logic [31:0] base = ip(10, 3, 10 + step, 0);
      logic [31:0] other = ip(10, 3, 40 + step, 0);
      request_t first;
      longint release_at;
      int words = request_words;

      void'(lookup(0, 8'd3, base | 32'd1));
      wait_words(words + 1);
      first = take_request_for(key_of(8'd3, base));
      wait_installs();
      cycles(4);

      // The release meets misses of every pair in the table at this offset. Pipe 7
      // stays idle so that holds remain visible while the other slices drain.
      release_at = core_edge + 40;
      send(release_word(first.id, first.key), release_at);
      for (int s = 0; s < 7; s++)
        void'(lookup(s, 8'd3, base | 32'(16 + s), -1, release_at - 19 + offset));
      void'(lookup(5, 8'd3, other | 32'd1, -1, release_at + 12));
      cycles(120);

      resolve_waiting(CP_ROUTE);
      cp_mode = CP_ROUTE;
      cp_delay_low = 5;
      cp_delay_high = 15;
      wait_quiet();
      cp_mode = CP_MANUAL;
    end
  endtask

  // CORE RESET
  task automatic test_core_reset();
    request_t earlier [$];
    logic [31:0] value;
    for (int net = 1; net <= 2; net++) begin
      traffic_nets.push_back(8'(net));
      standard_routes(8'(net));
      void'(publish(8'(net)));
    end
    wait_installs();
    reg_write(8'h08, 32'd2000);
    cp_mode = CP_MANUAL;
    for (int s = 0; s < 6; s++)
      traffic[s] = TRAFFIC_ROUTES;
    for (int key = 0; key < 20; key++) begin
      void'(lookup(6 + key % 2, 8'd4, ip(10, 4, key, 1)));
      cycles(2);
    end
    wait_words(MERGE_ENTRIES);
    cycles(30);
    while (requests.size() > 0)
      earlier.push_back(requests.pop_front());

    // writes in flight when the reset comes
    for (int i = 0; i < 6; i++)
      send(install_word(OP_WRITE, 4'(8 + i % 4), 8'(250 + i), '1));
    cycles(3);
    fork
      begin
        cycles(6);
        reg_read(8'h00, value);
        if (value !== ID_VALUE)
          fail($sformatf("ID read across a core reset gave %h", value));
      end
    join_none
    core_reset_pulse(24);

    // the map comes back through the install stream as soon as it opens
    for (int net = 1; net <= 2; net++) begin
      standard_routes(8'(net));
      void'(publish(8'(net)));
    end
    cycles(600);
    expect_register(8'h08, 32'd1024, "(TICK_DIV after a core reset)");
    expect_register(8'h04, 32'd0, "(CONTROL after a core reset)");

    // late releases for requests of before the reset are stale
    foreach (earlier[i])
      send(release_word(earlier[i].id, earlier[i].key));
    cycles(200);
    cp_mode = CP_ROUTE;
    cp_delay_low = 20;
    cp_delay_high = 60;
    cycles(1500);
    all_traffic(TRAFFIC_OFF);
    wait_quiet();

    // a release sent twice is dropped the second time
    if (request_log.size() > 0)
      send(release_word(request_log[$].id, request_log[$].key));
    cycles(40);
    check_stale_count();
    reg_write(8'h14, 32'h0);
    expect_register(8'h14, 32'h0, "(STALE_RELEASES after clear)");
    check_merge_status(0, 0);

  endtask

  // OVERWRITE
  task automatic test_overwrite();
    logic [31:0] host = ip(10, 6, 3, 77);
    logic [127:0] heavy = {1'b1, 1'b1, 14'h3fff, 16'h7fff, 48'hffff_ffff_ffff, 32'hffff_ffff, 8'h06, 8'hff};
    logic [127:0] light = {1'b1, 1'b0, 14'h0, 16'h4001, 48'h0, 32'h0000_0001, 8'h06, 8'h00};
    int r;
    int node;
    request_t due [$];

    // stamps around both ends of the expiry window, while the time stamp is still 0
    begin
      logic [15:0] stamps [6] = '{16'h0000, 16'hffff, 16'h8001, 16'h8000, 16'h7fff, 16'h0001};
      for (int i = 0; i < 6; i++) begin
        add_route(8'd13, ip(10, 13, 1, i), 32, 1, i % 2, int'(stamps[i]));
        for (int s = 0; s < 8; s++)
          set_list(s, 8'd13, ip(10, 13, 1, i));
      end
      void'(publish(8'd13));
      wait_installs();
      cp_mode = CP_MANUAL;
      cycles(80);
      all_traffic(TRAFFIC_OFF);
      for (int s = 0; s < 8; s++) begin
        list_net[s].delete();
        list_address[s].delete();
      end
      cycles(40);
      if (time_now_high() != 16'd0)
        fail("bench: expiry boundaries were looked up after the first tick");
      resolve_waiting(CP_ROUTE);
      cp_mode = CP_ROUTE;
      wait_quiet();
    end

    add_route(8'd6, ip(10, 6, 0, 0), 16);
    for (int third = 0; third < 16; third++)
      add_route(8'd6, ip(10, 6, third, 0), 24);
    void'(map.set_route(8'd6, host, 32, heavy));
    void'(publish(8'd6));
    wait_installs();

    for (int s = 0; s < 4; s++) begin
      traffic[s] = TRAFFIC_FIXED;
      fixed_net[s] = 8'd6;
      fixed_address[s] = host;
    end
    for (int s = 4; s < 8; s++) begin
      traffic[s] = TRAFFIC_FIXED;
      fixed_net[s] = 8'd6;
      fixed_address[s] = ip(10, 6, 3 + (s - 4) * 4, 9);
    end
    cycles(40);

    // record with fewer ones than before
    r = map.find(8'd6, host, 32);
    begin
      map_write_t write = map.record_write(8'd6, r, light);
      send(install_word(OP_WRITE, 4'(write.memory), 8'(write.address), write.data));
    end
    cycles(40);

    // node with fewer ones than before: level 5 keeps one child
    node = map.layouts[6].node_at(5, host);
    begin
      int child = map.layouts[6].node_at(6, host);
      logic [63:0] word = node_word(16'h0008, 15'h0, 8'(map.layouts[6].nodes[child].address), 10'h0);
      send(install_word(OP_WRITE, 4'd5, 8'(map.layouts[6].nodes[node].address), {64'h0, word}));
    end
    // a select that names no memory still holds the pipeline
    send(install_word(OP_WRITE, 4'hc, 8'h03, '1), core_edge + 20);
    cycles(60);
    all_traffic(TRAFFIC_OFF);
    wait_quiet();

    // list slots reused after a drain, with fewer ones in handle and low byte
    // spaced so that every miss is parked rather than answered at once
    cp_mode = CP_MANUAL;
    for (int i = 0; i < 32; i++)
      void'(lookup(0, 8'd7, ip(10, 7, 1, 255), 16'hffe0 + i, core_edge + 4 + 3 * i));
    cycles(4 + 3 * 32 + 40);
    resolve_waiting(CP_ROUTE);
    wait_quiet();
    for (int i = 0; i < 32; i++)
      void'(lookup(0, 8'd7, ip(10, 7, 2, 0), 16'h0001 + i, core_edge + 4 + 3 * i));
    cycles(4 + 3 * 32 + 40);
    resolve_waiting(CP_ROUTE);
    wait_quiet();
    foreach (packets[n])
      if (packets[n].net == 8'd7 && packets[n].state == ANSWERED && packets[n].status != RSP_HIT)
        fail($sformatf("handle %h not answered with its record after the list drained",
                       packets[n].handle));
  endtask

  // QUEUE AND EXPIRY
  task automatic test_queue_expiry();
    logic [127:0] expired = route_record(8'd8, ip(10, 8, 0, 0), 24, 1, 0, 16'hffff, 8'h02);
    int words_before;
    fill_records();
    send(install_word(OP_WRITE, 4'd8, 8'd2, expired));
    send(install_word(OP_WRITE, 4'd8, 8'd6, expired));
    map.space.records.claim(0, 64);
    wait_installs();

    req_ready_mode = 0;
    cp_mode = CP_MANUAL;
    for (int key = 0; key < MERGE_ENTRIES; key++) begin
      int pipe = (key % 3 == 0) ? 0 : key % 6;
      void'(lookup(pipe, 8'd8, ip(10, 8, key, 1 + pipe)));
      cycles(3);
    end
    cycles(60);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES);

    set_scan(1, 16);
    // slice 0 keeps missing on live keys while it answers scan slots
    for (int i = 0; i < 40; i++) begin
      void'(lookup(0, 8'd8, ip(10, 8, (i * 3) % MERGE_ENTRIES, 100 + i)));
      cycles(5);
    end
    cycles(100);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES + 1);
    check_scan_pointer();

    words_before = request_words;
    req_ready_mode = 1;
    wait_words(words_before + MERGE_ENTRIES + 1);
    if (word_log[words_before + MERGE_ENTRIES][63:62] != REQ_EXPIRED ||
        word_log[words_before + MERGE_ENTRIES][41:32] != 10'd2)
      fail($sformatf("seventeenth word is %h, not the notice for record 2",
                     word_log[words_before + MERGE_ENTRIES]));
    for (int i = 0; i < MERGE_ENTRIES; i++)
      if (word_log[words_before + i][52:48] != 5'(i))
        fail($sformatf("word %0d carries merge id %0d", i, word_log[words_before + i][52:48]));

    cycles(200);
    cp_mode = CP_ROUTE;
    cp_delay_low = 10;
    cp_delay_high = 30;
    wait_quiet();
    cycles(100);
    if (notices_seen < 2)
      fail($sformatf("%0d expiry notices seen, 2 expected", notices_seen));
    set_scan(0);

    // the reset brings the scan pointer back to record 0
    core_reset_pulse(8);
    wait_ready();
    repeat_release_held_queue();
  endtask

  // HOSTS
  task automatic test_hosts();
    int resolutions;
    add_route(8'd9, ip(10, 9, 0, 0), 16, 0);
    void'(publish(8'd9));
    wait_installs();
    cp_mode = CP_HOST;
    cp_delay_low = 20;
    cp_delay_high = 40;

    resolutions = request_log.size();
    for (int host = 1; host <= 4; host++)
      void'(lookup(host - 1, 8'd9, ip(10, 9, 1, host), -1, core_edge + 4));
    wait_quiet();
    if (request_log.size() - resolutions > 4)
      fail($sformatf("four hosts of one /24 took %0d resolutions", request_log.size() - resolutions));

    resolutions = request_log.size();
    // pipe 7 stays idle so that holds behind a FENCE remain visible
    for (int round = 0; round < 3; round++)
      for (int s = 0; s < 7; s++)
        void'(lookup(s, 8'd9, ip(10, 9, 2, 10 + s), -1, core_edge + 4 + 9 * round));
    wait_quiet();
    if (request_log.size() - resolutions > 7)
      fail($sformatf("seven hosts of one /24 took %0d resolutions", request_log.size() - resolutions));

    foreach (packets[n])
      if (packets[n].state == ANSWERED && packets[n].status != RSP_UNPARKED &&
          packets[n].record[47:16] != packets[n].address)
        fail($sformatf("host %h answered with the record of %h", packets[n].address,
                       packets[n].record[47:16]));
  endtask

  // REGISTER PORT RESET
  task automatic test_reg_reset();
    logic [31:0] value;
    bit completed;

    // reset values
    expect_register(8'h00, ID_VALUE, "(ID)");
    expect_register(8'h04, 32'h0, "(CONTROL)");
    expect_register(8'h08, 32'd1024, "(TICK_DIV)");
    expect_register(8'h0C, 32'd64, "(SCAN_INTERVAL)");
    check_time_register();
    expect_register(8'h14, 32'h0, "(STALE_RELEASES)");
    check_merge_status(0, 0);
    expect_register(8'h1C, 32'h0, "(SCAN_POINTER)");
    expect_register(8'h20, 32'(MERGE_ENTRIES), "(PARAMS)");
    expect_register(REG_FULL_REPLIES, 32'h0, "(FULL_REPLIES)");
    expect_register(REG_FULL_CYCLES, 32'h0, "(FULL_CYCLES)");
    expect_register(REG_MERGE_PEAK, 32'h0, "(MERGE_PEAK)");
    expect_register(8'h30, 32'h0, "(unused)");
    expect_register(8'h80, 32'h0, "(unused)");
    expect_register(8'hfc, 32'h0, "(unused)");
    expect_register(8'h05, 32'h0, "(unaligned)");

    // writes, clamps and read-only registers
    reg_write(8'h04, 32'hffff_fffe);
    expect_register(8'h04, 32'h2, "(CONTROL bit 0 clear, freeze set)");
    reg_write(8'h08, 32'd5);
    expect_register(8'h08, 32'd16, "(TICK_DIV clamped)");
    reg_write(8'h08, 32'hffff_ffff);
    expect_register(8'h08, 32'h00ff_ffff, "(TICK_DIV width)");
    reg_write(8'h08, 32'd32);
    expect_register(8'h08, 32'd32);
    reg_write(8'h0C, 32'd3);
    expect_register(8'h0C, 32'd16, "(SCAN_INTERVAL clamped)");
    reg_write(8'h0C, 32'h1ff);
    expect_register(8'h0C, 32'hff, "(SCAN_INTERVAL width)");
    reg_write(8'h0C, 32'd20);
    reg_write(8'h00, 32'h0);
    expect_register(8'h00, ID_VALUE, "(ID after a write)");
    reg_write(8'h20, 32'h0);
    expect_register(8'h20, 32'(MERGE_ENTRIES), "(PARAMS after a write)");
    reg_write(8'h1C, 32'h3ff);
    expect_register(8'h1C, 32'h0, "(SCAN_POINTER after a write)");
    reg_write(8'h18, 32'hffff);
    check_merge_status(0, 0);
    reg_write(8'h30, 32'hffff_ffff);
    expect_register(8'h30, 32'h0, "(unused after a write)");
    reg_write(8'h05, 32'h1);
    expect_register(8'h04, 32'h2, "(CONTROL after a write to 0x05)");
    check_time_register();

    // traffic, installs and the scan run on through a register port reset
    fill_records();
    map.space.records.claim(0, 64);
    for (int net = 1; net <= 2; net++) begin
      traffic_nets.push_back(8'(net));
      standard_routes(8'(net));
      void'(publish(8'(net)));
    end
    wait_installs();
    for (int s = 0; s < 4; s++)
      traffic[s] = TRAFFIC_ROUTES;
    for (int s = 4; s < 6; s++)
      for (int key = 0; key < 6; key++)
        set_list(s, 8'd3, ip(10, 3, key, s));
    cp_mode = CP_ROUTE;
    set_scan(1);

    // a host record a few ticks from expiry, looked up until it has expired
    add_route(8'd14, ip(10, 14, 0, 1), 32, 1, 0, int'(time_now_high()) + 3);
    void'(publish(8'd14));
    traffic[6] = TRAFFIC_FIXED;
    fixed_net[6] = 8'd14;
    fixed_address[6] = ip(10, 14, 0, 1);
    cycles(200);
    check_time_register();
    for (int i = 0; i < 40; i++)
      send(install_word(OP_WRITE, 4'd7, 8'(200 + i), '0), core_edge + 20 + 3 * i);

    fork
      reg_access(1, 8'h0C, 32'd40, value, completed);
      begin
        repeat (2) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        scan_steady = 0;
        repeat (6) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    if (completed)
      fail("register access completed through a register port reset");
    // an access in the first cycle after the reset
    expect_register(8'h00, ID_VALUE, "(ID right after a register port reset)");
    reg_read(8'h0C, value);
    if (value != 32'd20 && value != 32'd40)
      fail($sformatf("SCAN_INTERVAL reads %h after an access cut off by a reset", value));
    shadow_scan_interval = value;
    expect_register(8'h04, 32'h1, "(CONTROL after a register port reset)");
    expect_register(8'h08, 32'd32, "(TICK_DIV after a register port reset)");
    cycles(300);
    check_time_register();
    check_scan_pointer();

    // releases the table must drop
    send(release_word(9, key_of(8'd1, ip(10, 1, 99, 0))));
    send(release_word(10, key_of(8'd1, ip(10, 1, 98, 0))));
    send(release_word(31, key_of(8'd1, ip(10, 1, 97, 0))));
    cycles(100);
    all_traffic(TRAFFIC_OFF);
    wait_quiet();
    cycles(60);
    begin
      resolution_key_t key = key_of(8'd14, ip(10, 14, 0, 1));
      int misses = 0;
      for (int i = 0; i < packets_of_key[key].size(); i++)
        misses += int'(packets[packets_of_key[key][i]].misses > 0);
      if (misses == 0)
        fail("bench: the expiring record never missed");
    end
    check_stale_count();
    reg_write(8'h14, 32'h1234);
    expect_register(8'h14, 32'h0, "(STALE_RELEASES after clear)");
    set_scan(0);

    // a core reset during a register access holds its acknowledge back
    fork
      begin
        reg_read(8'h08, value);
        if (value != 32'd1024)
          fail($sformatf("TICK_DIV read across a core reset gave %h, not its reset value", value));
      end
      begin
        repeat (2) @(negedge reg_clk);
        core_reset_pulse(40);
      end
    join
    expect_register(8'h08, 32'd1024, "(TICK_DIV after a core reset)");
    expect_register(8'h0C, 32'd64, "(SCAN_INTERVAL after a core reset)");
    expect_register(8'h04, 32'h0, "(CONTROL after a core reset)");
    expect_register(8'h1C, 32'h0, "(SCAN_POINTER after a core reset)");

    // Accesses cut by a core reset are carried out again once it ends. The offsets
    // reach from the request to the acknowledge on its way back.
    for (int step = 0; step < 8; step++) begin
      int offset = 3 * step;
      logic [7:0] address = (step % 3 == 0) ? 8'h00 : ((step % 3 == 1) ? 8'h0C : 8'h08);
      logic [31:0] data = (step % 3 == 1) ? 32'(48 + step) : 32'(1000 + step);
      wait_ready();
      fork
        begin
          if (step % 3 == 0) begin
            reg_read(address, value);
            if (value !== ID_VALUE)
              fail($sformatf("ID read across a core reset gave %h", value));
          end else
            reg_write(address, data);
        end
        begin
          repeat (offset) @(negedge core_clk);
          core_reset_pulse(3);
        end
      join
      // A write whose acknowledge had not risen when the reset began is carried out
      // again, and one the host had sampled is undone by the reset. Between the rise
      // of the acknowledge and the host's sample either outcome is allowed. The
      // acknowledge rose at the rising edge half a cycle before the bench saw it, and
      // the host samples it at the next one.
      if (step % 3 != 0) begin
        logic [31:0] reset_value = (address == 8'h0C) ? 32'd64 : 32'd1024;
        realtime ack_seen = reg_ack_seen - 2ns;
        realtime sampled = reg_ack_seen + 2ns;
        longint requested = reg_request_edge;
        wait_ready();
        reg_read(address, value);
        if (trace)
          note($sformatf("write %h across a core reset: reset at %0.1f ns, acknowledge rose at %0.1f ns, sampled at %0.1f ns, reads %h",
                         address, core_reset_time, ack_seen, sampled, value));
        if (core_reset_time < ack_seen && value !== data)
          fail($sformatf("register %h written across a core reset reads %h, expected %h (request at edge %0d, core reset at %0.1f ns, acknowledge rose at %0.1f ns)",
                         address, value, data, requested, core_reset_time, ack_seen));
        else if (core_reset_time > sampled && value !== reset_value)
          fail($sformatf("register %h written before a core reset reads %h, expected %h",
                         address, value, reset_value));
        else if (value !== data && value !== reset_value)
          fail($sformatf("register %h reads %h after a write near a core reset", address, value));
      end
    end
    wait_ready();
    for (int net = 1; net <= 2; net++) begin
      standard_routes(8'(net));
      void'(publish(8'(net)));
    end
    wait_installs();
    for (int s = 0; s < 4; s++)
      traffic[s] = TRAFFIC_ROUTES;
    cycles(300);
    all_traffic(TRAFFIC_OFF);
    wait_quiet();

    // stale releases counted past bit 13
    reg_write(8'h14, 32'h0);
    send_stale_releases(8200);
    check_stale_count();
    reg_write(8'h14, 32'h0);
    expect_register(8'h14, 32'h0, "(STALE_RELEASES after clear)");
    send_stale_releases(3);
    check_stale_count();
  endtask

  // DRAIN AND REUSE
  task automatic park_on_every_id(logic [31:0] keys [MERGE_ENTRIES], int first_round, int parity);
    for (int round = first_round; round < first_round + 2; round++)
      for (int id = 0; id < MERGE_ENTRIES; id++) begin
        if (parity == 2 && id % 2 == 1)
          continue;
        for (int s = 0; s < 8; s++)
          void'(lookup(s, 8'd15, keys[id] | 32'(2 + 8 * round + s)));
        cycles(4);
      end
    cycles(60);
  endtask

  // Every pipe misses on the live entries of network 20 for a while.
  task automatic park_many(input int length);
    for (int s = 0; s < 8; s++) begin
      list_net[s].delete();
      list_address[s].delete();
      for (int k = 0; k < MERGE_ENTRIES; k++)
        set_list(s, 8'd20, ip(10, 20, k, 200 + s));
    end
    all_traffic(TRAFFIC_LIST, 40);
    cycles(length);
    all_traffic(TRAFFIC_OFF);
  endtask

  task automatic test_drain_reuse();
    cp_mode = CP_MANUAL;
    for (int round = 0; round < 2; round++) begin
      logic [31:0] long_key = ip(10, 10, 1 + 3 * round, 0);
      logic [31:0] short_key = ip(10, 10, 2 + 3 * round, 0);
      logic [31:0] late_key = ip(10, 10, 3 + 3 * round, 0);
      int words = request_words;
      int length = 40 + 40 * round;
      request_t due [$];
      longint released;

      for (int i = 0; i < length; i++) begin
        void'(lookup(0, 8'd10, long_key | 32'(i)));
        cycles(1);
      end
      void'(lookup(0, 8'd10, short_key | 32'd5));
      if (round == 1)
        void'(lookup(3, 8'd10, short_key | 32'd6));
      wait_words(words + 2);
      cycles(30);
      due.push_back(take_request_for(key_of(8'd10, long_key)));
      due.push_back(take_request_for(key_of(8'd10, short_key)));
      resolve(due, CP_ROUTE);
      wait_installs();
      released = core_edge;

      // another key wants an entry while slice 0 still drains the long list
      void'(lookup(5, 8'd10, late_key | 32'd1, -1, released + 4));
      cp_mode = CP_ROUTE;
      cp_delay_low = 2;
      cp_delay_high = 4;
      wait_quiet();
      cp_mode = CP_MANUAL;
    end

    // A list on every merge id in every slice, on keys spread over the address
    // space. Half the ids are answered first, so the next parks take list slots
    // from a scattered free map.
    begin
      logic [31:0] keys [MERGE_ENTRIES];
      int words = request_words;
      request_t due [$];
      for (int id = 0; id < MERGE_ENTRIES; id++) begin
        keys[id] = random.next() & 32'hffffff00;
        void'(lookup(id % 8, 8'd15, keys[id] | 32'd1));
        cycles(3);
      end
      wait_words(words + MERGE_ENTRIES);
      park_on_every_id(keys, 0, 0);
      for (int id = 1; id < MERGE_ENTRIES; id += 2)
        due.push_back(take_request_for(key_of(8'd15, keys[id])));
      resolve(due, CP_ROUTE);
      wait_installs();
      cycles(300);
      park_on_every_id(keys, 1, 2);
      resolve_waiting(CP_ROUTE);
      cp_mode = CP_ROUTE;
      wait_quiet();
      cp_mode = CP_MANUAL;
    end

    // Misses of four pairs in one cycle take the lowest free entries in pair order,
    // with the free entries scattered differently each time. In some rounds every
    // slice parks on the live entries before and after, twice by the hundred, so
    // its list slots scatter too.
    for (int k = 0; k < MERGE_ENTRIES + 4; k++)
      add_route(8'd20, ip(10, 20, k, 0), 24, 0);
    void'(publish(8'd20));
    wait_installs();
    for (int pattern = 0; pattern < 20; pattern++) begin
      int freed [$];
      bit released [MERGE_ENTRIES];
      int words = request_words;
      request_t due [$];
      longint start;

      if (pattern > 0) begin
        for (int k = 0; k < MERGE_ENTRIES + 4; k++) begin
          int r = map.find(8'd20, ip(10, 20, k, 0), 24);
          logic [127:0] record = map.routes[20].items[r].record;
          map_write_t write;
          record[127] = 1'b0;
          write = map.record_write(8'd20, r, record);
          send(install_word(OP_WRITE, 4'(write.memory), 8'(write.address), write.data));
        end
        wait_installs();
      end
      for (int k = 0; k < MERGE_ENTRIES; k++) begin
        void'(lookup(k % 8, 8'd20, ip(10, 20, k, 1)));
        cycles(3);
      end
      wait_words(words + MERGE_ENTRIES);
      if (pattern % 4 == 0)
        for (int k = 0; k < MERGE_ENTRIES; k++) begin
          for (int s = 0; s < 8; s++)
            void'(lookup(s, 8'd20, ip(10, 20, k, 16 + 8 * (pattern % 8) + s)));
          cycles(3);
        end
      if (pattern % 10 == 0)
        park_many(250);
      cycles(60);

      begin
        int count = 0;
        for (int k = 0; k < MERGE_ENTRIES; k++) begin
          released[k] = random.chance(25 + 15 * (pattern % 4));
          count += int'(released[k]);
        end
        for (int k = pattern % MERGE_ENTRIES; count < 4; k = (k + 3) % MERGE_ENTRIES)
          if (!released[k]) begin
            released[k] = 1;
            count++;
          end
      end
      for (int k = 0; k < MERGE_ENTRIES; k++)
        if (released[k]) begin
          request_t request = take_request_for(key_of(8'd20, ip(10, 20, k, 0)));
          due.push_back(request);
          freed.push_back(request.id);
        end
      freed.sort();
      resolve(due, CP_ROUTE);
      wait_installs();
      cycles(100);
      if (pattern % 10 == 0) begin
        for (int s = 0; s < 8; s++) begin
          list_net[s].delete();
          list_address[s].delete();
          for (int k = 0; k < MERGE_ENTRIES; k++)
            if (!released[k])
              set_list(s, 8'd20, ip(10, 20, k, 200 + s));
        end
        all_traffic(TRAFFIC_LIST, 40);
        cycles(120);
        all_traffic(TRAFFIC_OFF);
        cycles(60);
      end

      words = request_words;
      start = core_edge + 4;
      for (int pair = 0; pair < 4; pair++)
        void'(lookup(2 * pair + pattern % 2, 8'd20, ip(10, 20, MERGE_ENTRIES + pair, 9), -1, start));
      if (pattern % 4 == 0)
        for (int k = 0; k < MERGE_ENTRIES; k++)
          if (!released[k])
            for (int s = 0; s < 8; s++)
              void'(lookup(s, 8'd20, ip(10, 20, k, 100 + 8 * (pattern % 8) + s), -1, start + 8));
      wait_words(words + 4);
      for (int i = 0; i < 4; i++)
        if (word_log[words + i][52:48] != 5'(freed[i]))
          fail($sformatf("miss of pair %0d took merge id %0d, the lowest free was %0d", i,
                         word_log[words + i][52:48], freed[i]));
      cycles(60);
      resolve_waiting(CP_ROUTE);
      cp_mode = CP_ROUTE;
      wait_quiet();
      cp_mode = CP_MANUAL;
    end
    free_rank_patterns();
  endtask

  // FENCE
  task automatic test_fence();
    logic [31:0] first = ip(10, 11, 1, 0);
    logic [31:0] second = ip(10, 12, 1, 0);
    add_route(8'd11, 0, 0);
    add_route(8'd11, first, 24);
    add_route(8'd12, 0, 0);
    add_route(8'd12, second, 24);
    void'(publish(8'd11));
    void'(publish(8'd12));
    wait_installs();

    for (int s = 0; s < 8; s++) begin
      traffic[s] = TRAFFIC_FIXED;
      fixed_net[s] = (s < 4) ? 8'd11 : 8'd12;
      fixed_address[s] = (s < 4) ? first : second;
      fixed_spread[s] = 1;
    end
    cycles(40);

    for (int round = 0; round < 4; round++) begin
      int lowest = RECORD_COUNT;
      record_version++;
      // network 11 moves to new blocks, and its old ones go to network 12 after a FENCE
      add_route(8'd11, first, 24);
      add_route(8'd11, 0, 0);
      void'(publish(8'd11));
      foreach (map.retired[b])
        if (map.retired[b].memory == 8 && map.retired[b].base < lowest)
          lowest = map.retired[b].base;
      send(fence_word());
      map.release_retired();
      map.space.record_start = lowest;
      add_route(8'd12, second, 24);
      add_route(8'd12, 0, 0);
      void'(publish(8'd12));
      send(fence_word());
      map.release_retired();
      wait_installs();
      cycles(50);

      // a word long after the FENCE is written on time
      begin
        int r = map.find(8'd12, second, 24);
        map_write_t write = map.record_write(8'd12, r, map.routes[12].items[r].record);
        send(install_word(OP_WRITE, 4'(write.memory), 8'(write.address), write.data));
      end
      wait_installs();
      cycles(20);
    end
    all_traffic(TRAFFIC_OFF);
    wait_quiet();

    // a FENCE with the scan running and no word behind it
    fill_records();
    wait_installs();
    set_scan(1, 16);
    for (int i = 0; i < 4; i++) begin
      cycles(7 + 5 * i);
      send(fence_word());
      cycles(60);
    end
    set_scan(0);
    $display("writes after a FENCE came %0d to %0d edges after the last write before it",
             fence_gap_min, fence_gap_max);
    if (fence_gap_min == 0)
      fail("no write after a FENCE was measured");
  endtask

  // Releases that name no live entry
  task automatic send_stale_releases(input int count);
    for (int done = 0; done < count; done += 1024) begin
      for (int i = done; i < done + 1024 && i < count; i++)
        send(release_word(i % 32, key_of(8'd99, ip(10, 99, i % 256, 0))));
      wait_installs(4000);
    end
    cycles(20);
  endtask

  // FREE ENTRY RANKS
  // The table gives the four lowest free entries from a prefix count of free entries.
  // Each pattern frees a set of entries in which some terms of that count decide
  // which entries the next four misses take. The first has one free entry among
  // 3 to 6, two among 7 to 10 and entry 11 free. The keys of network 20 must be laid
  // out with invalid records.
  task automatic allocation_burst(input int round, input logic [14:0] free);
    int words = request_words;
    int freed [$];
    request_t due [$];
    longint start;

    if (round > 0) begin
      for (int k = 0; k < MERGE_ENTRIES + 4; k++) begin
        int r = map.find(8'd20, ip(10, 20, k, 0), 24);
        logic [127:0] record = map.routes[20].items[r].record;
        map_write_t write;
        record[127] = 1'b0;
        write = map.record_write(8'd20, r, record);
        send(install_word(OP_WRITE, 4'(write.memory), 8'(write.address), write.data));
      end
      wait_installs();
    end
    for (int k = 0; k < MERGE_ENTRIES; k++) begin
      void'(lookup(k % 8, 8'd20, ip(10, 20, k, 1)));
      cycles(3);
    end
    wait_words(words + MERGE_ENTRIES);

    for (int i = requests.size() - 1; i >= 0; i--)
      if (requests[i].key[31:24] == 8'd20 && free[requests[i].id]) begin
        due.push_front(requests[i]);
        freed.push_back(requests[i].id);
        requests.delete(i);
      end
    freed.sort();
    if (freed.size() != $countones(free))
      fail($sformatf("bench: %0d of the entries of pattern %h were live", freed.size(), free));
    resolve(due, CP_ROUTE);
    wait_installs();
    cycles(100);

    words = request_words;
    start = core_edge + 4;
    for (int pair = 0; pair < 4; pair++)
      void'(lookup(2 * pair + round % 2, 8'd20, ip(10, 20, MERGE_ENTRIES + pair, 9), -1, start));
    wait_words(words + 4);
    for (int i = 0; i < 4; i++)
      if (word_log[words + i][52:48] != 5'(freed[i]))
        fail($sformatf("free entries %h: miss of pair %0d took merge id %0d, the lowest free was %0d",
                       free, i, word_log[words + i][52:48], freed[i]));
    cycles(20);
    resolve_waiting(CP_ROUTE);
    cp_mode = CP_ROUTE;
    wait_quiet();
    cp_mode = CP_MANUAL;
  endtask

  task automatic free_rank_patterns();
    logic [14:0] patterns [12] = '{15'h7d40, 15'h7010, 15'h7a00, 15'h5282, 15'h6005, 15'h1fa0,
                                   15'h4498, 15'h410c, 15'h27f0, 15'h7401, 15'h2186, 15'h2838};
    cp_mode = CP_MANUAL;
    cp_delay_low = 2;
    cp_delay_high = 6;
    // A wrong allocation leaves the table in a state the next patterns cannot rely on.
    foreach (patterns[i]) begin
      allocation_burst(i + 1, patterns[i]);
      if (errors > 0)
        break;
    end
  endtask

  // REPEATED RELEASE WITH THE QUEUE HELD
  // Key A keeps missing on a record that has expired. Its entry is released, taken
  // again by A's next miss, and released three more times while that request word
  // waits behind fourteen others and a notice with cp_req_ready low. Needs every
  // entry free, the scan pointer at 0 and records 0 to 63 written, with record 2
  // expired.
  task automatic repeat_release_held_queue();
    logic [31:0] address = ip(10, 21, 1, 1);
    resolution_key_t key = key_of(8'd21, address);
    logic [15:0] passed;
    request_t first;
    int words;
    int order [$];

    map.space.records.claim(0, 64);
    passed = time_now_low() - 16'd200;
    add_route(8'd21, address, 24, 1, 0, int'(passed));
    void'(publish(8'd21));
    wait_installs();

    cp_mode = CP_MANUAL;
    req_ready_mode = 1;
    words = request_words;
    void'(lookup(0, 8'd21, address));
    wait_words(words + 1);
    first = take_request_for(key);
    req_ready_mode = 0;

    // fourteen other keys take the other entries
    for (int k = 1; k < MERGE_ENTRIES; k++) begin
      void'(lookup(k % 7 + 1, 8'd21, ip(10, 21, 10 + k, 1)));
      cycles(3);
    end
    cycles(60);
    set_scan(1, 16);
    traffic[0] = TRAFFIC_FIXED;
    fixed_net[0] = 8'd21;
    fixed_address[0] = address;
    traffic_percent[0] = 30;

    // A's next miss finds entry 0 the only free one
    send(release_word(first.id, first.key));
    wait_installs();
    cycles(100);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES + 1);
    tracker.announce(first.id, key, address, releases[releases.size() - 1].table_low, core_edge);

    for (int i = 0; i < 3; i++) begin
      send(release_word(first.id, first.key));
      wait_installs();
      cycles(100);
      check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES + 1);
    end
    all_traffic(TRAFFIC_OFF);
    cycles(60);

    words = request_words;
    req_ready_mode = 1;
    wait_words(words + MERGE_ENTRIES + 1);
    for (int i = words; i < request_words; i++)
      if (word_log[i][63:62] == REQ_RESOLVE)
        order.push_back(int'(word_log[i][52:48]));
    foreach (order[i])
      if (order[i] != (i + 1) % MERGE_ENTRIES)
        fail($sformatf("request word %0d after the queue opened carries merge id %0d", i, order[i]));
    if (order.size() != MERGE_ENTRIES)
      fail($sformatf("%0d resolution words left the queue, %0d expected", order.size(), MERGE_ENTRIES));
    set_scan(0);

    cp_mode = CP_ROUTE;
    cp_delay_low = 10;
    cp_delay_high = 30;
    wait_quiet();
    cycles(60);
    check_stale_count();
    check_merge_status(0, 0);
  endtask

  // MERGE TABLE COUNTERS
  // Every merge entry taken by a key of its own network, with the request
  // words held, so no entry frees until the test answers it.
  task automatic fill_table(input logic [7:0] net);
    table_words = request_words + MERGE_ENTRIES;
    req_ready_mode = 0;
    cp_mode = CP_MANUAL;
    for (int key = 0; key < MERGE_ENTRIES; key++) begin
      void'(lookup(key % 8, net, ip(10, net, key, 1)));
      cycles(3);
    end
    cycles(60);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES);
  endtask

  // One miss from each of the first count pairs, accepted at one edge and so
  // answered FULL in one table cycle.
  task automatic full_burst(input logic [7:0] net, input int count, ref int burst [$]);
    longint start = core_edge + 4;
    int first = burst.size();
    for (int pair = 0; pair < count; pair++) begin
      int pipe = 2 * pair + (burst_round % 2);
      burst.push_back(lookup(pipe, net, ip(10, net, 32 + burst_round % 200, 16 * pair + 1), -1,
                             start, 2));
    end
    burst_round++;
    wait_answered(burst);
    for (int i = first; i < burst.size(); i++) begin
      if (packets[burst[i]].accepted != packets[burst[first]].accepted)
        fail($sformatf("burst of %0d split: pipe %0d accepted at %0d, pipe %0d at %0d", count,
                       packets[burst[first]].pipe, packets[burst[first]].accepted,
                       packets[burst[i]].pipe, packets[burst[i]].accepted));
      if (packets[burst[i]].status != RSP_UNPARKED)
        fail($sformatf("pipe %0d handle %h answered %0d with the table full", packets[burst[i]].pipe,
                       packets[burst[i]].handle, packets[burst[i]].status));
    end
    counters.full(count);
  endtask

  task automatic wait_answered(ref int list [$], input int limit = 4000);
    int waited = 0;
    foreach (list[i])
      while (packets[list[i]].state != ANSWERED && packets[list[i]].state != DROPPED) begin
        @(posedge core_clk);
        if (++waited > limit) begin
          fail($sformatf("pipe %0d handle %h not answered after %0d edges", packets[list[i]].pipe,
                         packets[list[i]].handle, limit));
          return;
        end
      end
    cycles(4);
  endtask

  task automatic read_window(input logic [7:0] address, output logic [31:0] value,
                             output longint low, output longint high);
    reg_read(address, value);
    low = reg_request_edge;
    high = reg_ack_edge;
  endtask

  task automatic expect_counters(input logic [31:0] replies, input logic [31:0] full_cycles,
                                 input int peak, input string what);
    expect_register(REG_FULL_REPLIES, replies, {"(FULL_REPLIES ", what, ")"});
    expect_register(REG_FULL_CYCLES, full_cycles, {"(FULL_CYCLES ", what, ")"});
    expect_register(REG_MERGE_PEAK, 32'(peak), {"(MERGE_PEAK ", what, ")"});
  endtask

  // FULL_CYCLES counts one for every cycle between two reads while the table stays full.
  task automatic check_full_cycles_rate(input int gap);
    logic [31:0] first;
    logic [31:0] second;
    longint first_low, first_high, second_low, second_high, low, high;
    read_window(REG_FULL_CYCLES, first, first_low, first_high);
    cycles(gap);
    read_window(REG_FULL_CYCLES, second, second_low, second_high);
    counters.cycles_between(first_low, first_high, second_low, second_high, low, high);
    if (first == 0 || longint'(second - first) < low || longint'(second - first) > high)
      fail($sformatf("FULL_CYCLES read %0d then %0d, a change of %0d where %0d to %0d cycles passed",
                     first, second, second - first, low, high));
  endtask

  task automatic check_full_cycles_still(input int gap);
    logic [31:0] first;
    logic [31:0] second;
    reg_read(REG_FULL_CYCLES, first);
    cycles(gap);
    reg_read(REG_FULL_CYCLES, second);
    if (second != first)
      fail($sformatf("FULL_CYCLES moved from %0d to %0d with entries free", first, second));
  endtask

  task automatic check_merge_latency(input logic [7:0] pipes);
    for (int s = 0; s < 8; s++)
      if (pipes[s] && merge_latency[s] != MERGE_LATENCY)
        fail($sformatf("merge latency %0d on pipe %0d", merge_latency[s], s));
  endtask

  // A /0 route on a network of its own: the record at index record_index and
  // the network's root, so every address of the network hits.
  function automatic void default_route(logic [7:0] net, int record_index);
    logic [127:0] record = live_record(net, 32'h0, 0);
    send(install_word(OP_WRITE, 4'(8 + record_index / 256), 8'(record_index % 256), record));
    send(install_word(OP_WRITE, 4'd0, net, {64'h0, node_word(16'h0, 15'h1, 8'h0, 10'(record_index))}));
  endfunction

  // A hit with no hold edge near it takes exactly the hit latency.
  task automatic check_hit_latency(input int pipe, input logic [7:0] net, input logic [31:0] address);
    int probe [$];
    wait_installs();
    cycles(30);
    probe.push_back(lookup(pipe, net, address));
    wait_answered(probe);
    if (packets[probe[0]].status == RSP_UNPARKED ||
        packets[probe[0]].answered - packets[probe[0]].accepted != RESPONSE_STAGE)
      fail($sformatf("hit on pipe %0d took %0d edges (status %0d)", pipe,
                     packets[probe[0]].answered - packets[probe[0]].accepted, packets[probe[0]].status));
  endtask

  // Every waiting key answered, and the table empty again.
  task automatic answer_all();
    req_ready_mode = 1;
    cycles(40);
    resolve_waiting(CP_ROUTE);
    cp_mode = CP_ROUTE;
    cp_delay_low = 10;
    cp_delay_high = 40;
    wait_quiet(40000);
    check_merge_status(0, 0);
  endtask

  task automatic core_reset_then_ready();
    core_reset_pulse(24);
    wait_ready();
    cycles(20);
  endtask

  // COUNTERS AT ZERO
  task automatic test_counter_zero();
    int burst [$];
    logic [127:0] expired_record = route_record(8'd3, ip(10, 3, 0, 0), 24, 1, 0, 16'hffff, 8'h01);
    int words;
    logic [31:0] value;

    cp_mode = CP_MANUAL;
    req_ready_mode = 1;
    expect_counters(0, 0, 0, "after a core reset");
    cycles(400);
    expect_counters(0, 0, 0, "after idle cycles");

    // NEW and MERGED replies on three keys from every pipe
    words = request_words;
    for (int key = 0; key < 3; key++) begin
      for (int s = 0; s < 8; s++)
        void'(lookup(s, 8'd3, ip(10, 3, key, 1 + s)));
      cycles(3);
    end
    wait_words(words + 3);
    cycles(40);
    expect_counters(0, 0, 3, "after NEW and MERGED replies");

    // expiry notices
    fill_records();
    send(install_word(OP_WRITE, 4'd8, 8'd5, expired_record));
    wait_installs();
    set_scan(1, 16);
    begin
      int waited = 0;
      while (notices_seen == 0 && waited < 4000) begin
        cycles(1);
        waited++;
      end
    end
    if (notices_seen == 0)
      fail("the scan never reported the expired record");
    cycles(40);
    expect_counters(0, 0, 3, "after expiry notices");
    set_scan(0);

    // the three keys answered, then hits at the hit latency
    resolve_waiting(CP_ROUTE);
    wait_quiet();
    expect_counters(0, 0, 3, "after releases");
    check_hit_latency(2, 8'd3, ip(10, 3, 1, 77));

    // counts taken away from zero, kept through a register port reset
    fill_table(8'd4);
    full_burst(8'd4, 2, burst);
    check_merge_latency(8'b0000_0101);
    expect_register(REG_FULL_REPLIES, 32'd2, "(FULL_REPLIES before the resets)");
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES), "(MERGE_PEAK before the resets)");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    cycles(20);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cycles(10);
    expect_register(REG_FULL_REPLIES, 32'd2, "(FULL_REPLIES after a register port reset)");
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES), "(MERGE_PEAK after a register port reset)");
    check_full_cycles_rate(200);

    // a core reset clears all three, and the level 0 clear counts nothing
    core_reset_pulse(24);
    counters.reset();
    expect_counters(0, 0, 0, "right after a core reset");
    cycles(100);
    expect_counters(0, 0, 0, "during the level 0 clear");
    wait_ready();
    cycles(200);
    expect_counters(0, 0, 0, "after the level 0 clear");
    req_ready_mode = 1;
  endtask

  // FULL REPLIES AND PEAK
  task automatic test_counter_full();
    int burst [$];
    logic [31:0] value;

    fill_table(8'd2);
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES), "(MERGE_PEAK with the table full)");
    expect_register(REG_FULL_REPLIES, 32'd0, "(FULL_REPLIES before any FULL reply)");
    check_full_cycles_rate(300);

    // adds of one to four FULL replies in one cycle
    for (int round = 0; round < 8; round++) begin
      int count = (round < 4) ? 4 - round : 1 + round % 4;
      full_burst(8'd2, count, burst);
      expect_register(REG_FULL_REPLIES, counters.full_replies,
                      $sformatf("(FULL_REPLIES after an add of %0d)", count));
    end
    check_merge_latency(8'hff);
    check_full_cycles_rate(200);

    // a write to MERGE_PEAK loads the count of the cycle
    reg_write(REG_MERGE_PEAK, random.next());
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES), "(MERGE_PEAK loaded with the table full)");

    // three entries answered: the peak holds until the next write
    begin
      request_t chosen [$];
      req_ready_mode = 1;
      wait_words(table_words);
      cycles(40);
      for (int key = 0; key < 3; key++)
        chosen.push_back(take_request_for(key_of(8'd2, ip(10, 2, key, 1))));
      resolve(chosen, CP_ROUTE);
      wait_installs();
      cycles(600);
    end
    check_merge_status(MERGE_ENTRIES - 3, 0);
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES), "(MERGE_PEAK after three entries freed)");
    check_full_cycles_still(300);
    reg_write(REG_MERGE_PEAK, 32'hffff_ffff);
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES - 3), "(MERGE_PEAK loaded with three entries free)");
    begin
      int words = request_words;
      void'(lookup(5, 8'd2, ip(10, 2, 20, 1)));
      wait_words(words + 1);
      cycles(20);
    end
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES - 2), "(MERGE_PEAK after one more entry)");

    // writes clear both counts when nothing is added
    expect_register(REG_FULL_REPLIES, counters.full_replies, "(FULL_REPLIES ahead of a write)");
    reg_write(REG_FULL_REPLIES, 32'hffff_ffff);
    counters.written(0);
    expect_register(REG_FULL_REPLIES, 32'h0, "(FULL_REPLIES after a write)");
    reg_write(REG_FULL_CYCLES, 32'h1);
    expect_register(REG_FULL_CYCLES, 32'h0, "(FULL_CYCLES after a write with entries free)");

    answer_all();
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES - 2), "(MERGE_PEAK with the table empty)");
    reg_write(REG_MERGE_PEAK, 32'h0);
    expect_counters(0, 0, 0, "with the table empty after writes");
    check_hit_latency(4, 8'd2, ip(10, 2, 1, 9));
  endtask

  // WRITE MEETING AN INCREMENT
  // The register port places a write only within a window of some core cycles,
  // so the FULL replies of a trial come at offsets swept across that window.
  // Each trial must read either zero (the replies came before the write) or
  // exactly the replies of the trial (with or after the write), never the
  // count from before the write plus them.
  task automatic test_counter_write();
    int burst [$];
    int seen_zero = 0;
    int seen_count = 0;

    fill_table(8'd6);
    for (int trial = 0; trial < 16; trial++) begin
      int count = 1 + trial % 4;
      int lead = 2 * trial;
      logic [31:0] value;
      full_burst(8'd6, 4, burst);
      expect_register(REG_FULL_REPLIES, counters.full_replies, "(FULL_REPLIES ahead of a write)");
      fork
        begin
          cycles(lead);
          reg_write(REG_FULL_REPLIES, random.next());
        end
        full_burst(8'd6, count, burst);
      join
      cycles(20);
      reg_read(REG_FULL_REPLIES, value);
      if (value == 0)
        seen_zero++;
      else if (value == 32'(count))
        seen_count++;
      else
        fail($sformatf("FULL_REPLIES reads %0d after a write meeting an add of %0d (before: %0d)",
                       value, count, counters.full_replies - count));
      counters.written(int'(value));
    end
    $display("write against an add: %0d trials read zero, %0d read the add", seen_zero, seen_count);
    if (seen_zero == 0 || seen_count == 0)
      fail("the trials did not reach both sides of the write");

    // FULL_CYCLES written with the table full holds the cycles since the write
    begin
      logic [31:0] value;
      longint write_low, write_high, read_low, read_high;
      reg_write(REG_FULL_CYCLES, 32'h0);
      write_low = reg_request_edge;
      write_high = reg_ack_edge;
      read_window(REG_FULL_CYCLES, value, read_low, read_high);
      if (longint'(value) < read_low - write_high || longint'(value) > read_high - write_low + 1)
        fail($sformatf("FULL_CYCLES reads %0d after a write with the table full, expected %0d to %0d",
                       value, read_low - write_high, read_high - write_low + 1));
    end
    check_merge_latency(8'hff);
    answer_all();
  endtask

  // SATURATION
  // A preset needs a deposit into the RTL's counters, which the bench never
  // makes itself. A wrapper that can make it sets preset_hook.
  task automatic preset_counter(input int target, input logic [31:0] value, output bit made);
    int waited = 0;
    made = 0;
    if (!preset_hook)
      return;
    preset_target = target;
    preset_value = value;
    preset_done = 0;
    preset_asked = 1;
    while (!preset_done && waited < 100) begin
      cycles(1);
      waited++;
    end
    preset_asked = 0;
    made = preset_done;
    if (!made)
      fail("the preset hook did not answer");
    cycles(2);
  endtask

  task automatic test_counter_saturation();
    int burst [$];
    bit made;
    int presets [9][2] = '{'{3, 1}, '{3, 2}, '{3, 3}, '{3, 4}, '{2, 4}, '{1, 4}, '{0, 1}, '{4, 4},
                           '{2, 3}};

    fill_table(8'd7);
    preset_counter(0, COUNT_LIMIT - 3, made);
    if (!made) begin
      $display("NOTE counter_saturation: no preset hook in this run, so the counters start from zero and 2^32 - 1 is not reached");
      for (int count = 1; count <= 4; count++) begin
        full_burst(8'd7, count, burst);
        expect_register(REG_FULL_REPLIES, counters.full_replies,
                        $sformatf("(FULL_REPLIES after an add of %0d)", count));
      end
    end else begin
      foreach (presets[c]) begin
        logic [31:0] start = COUNT_LIMIT - 32'(presets[c][0]);
        if (c > 0)
          preset_counter(0, start, made);
        counters.full_replies = start;
        expect_register(REG_FULL_REPLIES, start, "(FULL_REPLIES preset)");
        full_burst(8'd7, presets[c][1], burst);
        expect_register(REG_FULL_REPLIES, counters.full_replies,
                        $sformatf("(FULL_REPLIES from 2^32 - 1 - %0d after an add of %0d)",
                                  presets[c][0], presets[c][1]));
      end
      full_burst(8'd7, 4, burst);
      expect_register(REG_FULL_REPLIES, COUNT_LIMIT, "(FULL_REPLIES held at 2^32 - 1)");

      // FULL_CYCLES runs into its limit with the table full
      begin
        logic [31:0] value;
        longint preset_edge;
        longint read_low, read_high;
        preset_counter(1, COUNT_LIMIT - 400, made);
        preset_edge = core_edge;
        read_window(REG_FULL_CYCLES, value, read_low, read_high);
        if (value < COUNT_LIMIT - 400 + 32'(read_low - preset_edge - 2) ||
            value > COUNT_LIMIT - 400 + 32'(read_high - preset_edge + 2))
          fail($sformatf("FULL_CYCLES reads %h after a preset to 2^32 - 401", value));
        cycles(500);
        expect_register(REG_FULL_CYCLES, COUNT_LIMIT, "(FULL_CYCLES held at 2^32 - 1)");
        cycles(100);
        expect_register(REG_FULL_CYCLES, COUNT_LIMIT, "(FULL_CYCLES still at 2^32 - 1)");
        preset_counter(1, COUNT_LIMIT - 1, made);
        cycles(10);
        expect_register(REG_FULL_CYCLES, COUNT_LIMIT, "(FULL_CYCLES from 2^32 - 2)");
      end
      $display("counter_saturation: presets made, both counts held at 2^32 - 1");
    end
    check_merge_latency(8'b0000_1111);
    answer_all();
  endtask

  // REVISION
  task automatic test_revision();
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value !== ID_VALUE || value[7:0] !== 8'h04)
      fail($sformatf("ID reads %h, expected %h with revision 04", value, ID_VALUE));
    reg_write(REG_ID, ~ID_VALUE);
    expect_register(REG_ID, ID_VALUE, "(ID after a write)");
    core_reset_then_ready();
    expect_register(REG_ID, ID_VALUE, "(ID after a core reset)");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    cycles(20);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cycles(4);
    expect_register(REG_ID, ID_VALUE, "(ID after a register port reset)");
  endtask

  // LIST WALK
  // Slice 0 keeps one list open whose tail takes the highest free slot of the
  // list memory in every round. In each round a new key is parked twice (the
  // first park takes both spares, so the refill reads the highest free slot),
  // the open list takes that slot, and the new key is answered and drained.
  // The highest free slot so steps down through the list memory.
  task automatic test_list_walk();
    logic [7:0] hold_net = 8'd250;
    int words = request_words;
    request_t held;
    int rounds = 250;

    cp_mode = CP_MANUAL;
    req_ready_mode = 1;
    void'($value$plusargs("walk_rounds=%d", rounds));
    void'(lookup(0, hold_net, ip(10, 0, 0, 0)));
    wait_words(words + 1);
    held = take_request_for(key_of(hold_net, ip(10, 0, 0, 0)));

    for (int round = 0; round < rounds; round++) begin
      logic [7:0] net = 8'(round);
      int pair [$];
      request_t due;
      words = request_words;
      pair.push_back(lookup(0, net, ip(10, 0, 0, 1)));
      pair.push_back(lookup(0, net, ip(10, 0, 0, 2)));
      void'(lookup(0, hold_net, ip(10, 0, 0, 1 + round)));
      wait_words(words + 1);
      due = take_request_for(key_of(net, ip(10, 0, 0, 1)));
      default_route(net, round);
      send(release_word(due.id, due.key));
      wait_answered(pair);
    end

    default_route(hold_net, 255);
    send(release_word(held.id, held.key));
    wait_quiet(40000);
    if (unparked_seen > 0)
      $display("list walk: %0d packets unparked once the list memory was short", unparked_seen);
    check_hit_latency(1, 8'd7, ip(10, 0, 0, 9));
  endtask

  // MISS BURST
  // Eight new keys from one pipe at eight consecutive edges, with the table full and the other
  // slice of the pair idle. Every miss is on its own at the table, so each FULL reply comes back
  // at the merge latency and each unparked response 47 edges after acceptance.
  task automatic miss_burst(input int pipe, input logic [7:0] net, input int round);
    int full_response = RESPONSE_STAGE + MERGE_LATENCY + 21;
    int burst [$];
    longint start = core_edge + 4;

    for (int i = 0; i < 8; i++)
      burst.push_back(lookup(pipe, net, ip(10, net, 100 + 8 * round + i, 1), -1, start));
    wait_answered(burst);

    foreach (burst[i]) begin
      int n = burst[i];
      if (packets[n].accepted != packets[burst[0]].accepted + i)
        fail($sformatf("burst on pipe %0d: lookup %0d accepted at edge %0d, %0d edges after the first",
                       pipe, i, packets[n].accepted, packets[n].accepted - packets[burst[0]].accepted));
      if (packets[n].status != RSP_UNPARKED)
        fail($sformatf("burst on pipe %0d: lookup %0d answered %0d with the table full", pipe, i,
                       packets[n].status));
      else if (packets[n].answered - packets[n].accepted != full_response)
        fail($sformatf("burst on pipe %0d: lookup %0d unparked %0d edges after acceptance, not %0d",
                       pipe, i, packets[n].answered - packets[n].accepted, full_response));
    end
  endtask

  task automatic test_miss_burst();
    logic [7:0] net = 8'd30;
    logic [7:0] live_net = 8'd31;
    logic [31:0] live_address = ip(10, 31, 7, 0);
    int pipes [4] = '{4, 1, 6, 3};
    int words;
    int parked [$];

    // table full, request words held
    req_ready_mode = 0;
    cp_mode = CP_MANUAL;
    for (int key = 0; key < MERGE_ENTRIES; key++) begin
      void'(lookup((3 * key) % 8, net, ip(10, net, key, 1)));
      cycles(3);
    end
    cycles(60);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES);

    // one burst in each pair, west and east slices
    foreach (pipes[i]) begin
      miss_burst(pipes[i], net, i);
      cycles(40);
    end
    answer_all();

    // one live key, then forty lookups on it at consecutive edges
    cp_mode = CP_MANUAL;
    words = request_words;
    void'(lookup(0, live_net, live_address));
    wait_words(words + 1);
    cycles(20);
    begin
      longint start = core_edge + 4;
      for (int i = 0; i < 40; i++)
        parked.push_back(lookup(4, live_net, live_address | 32'(i + 1), -1, start));
    end
    cycles(120);
    check_merge_status(1, 0);

    resolve_waiting(CP_ROUTE);
    cp_mode = CP_ROUTE;
    wait_answered(parked);
    foreach (parked[i]) begin
      int n = parked[i];
      if (packets[n].accepted != packets[parked[0]].accepted + i)
        fail($sformatf("lookup %0d on the live key accepted %0d edges after the first", i,
                       packets[n].accepted - packets[parked[0]].accepted));
      if (packets[n].answered == packets[n].accepted + RESPONSE_STAGE)
        fail($sformatf("lookup %0d on the live key answered %0d at acceptance + %0d instead of parked",
                       i, packets[n].status, RESPONSE_STAGE));
    end
    wait_quiet();
    check_merge_status(0, 0);
  endtask

  // QUEUE HOLD
  // An entry stays draining until its request word is taken at the port, and a notice that waits
  // at the port holds back the next scan slot. cp_req_ready stays low until the end of each part.
  task automatic check_words(input int first, input int count, input int notice_at,
                             input logic [9:0] notice_index, input string what);
    int expected_id = 0;
    bit in_order = 1;
    bit seen [MERGE_ENTRIES];
    if (request_words - first < count)
      fail($sformatf("%s: %0d words left the queue, %0d expected", what, request_words - first, count));
    for (int i = first; i < request_words && i < first + count; i++) begin
      logic [63:0] word = word_log[i];
      if (i - first == notice_at) begin
        if (word[63:62] != REQ_EXPIRED || word[41:32] != notice_index)
          fail($sformatf("%s: word %0d is %h, not the notice for record %0d", what, i - first, word,
                         notice_index));
        continue;
      end
      if (word[63:62] != REQ_RESOLVE) begin
        fail($sformatf("%s: word %0d is %h, not a resolution request", what, i - first, word));
        continue;
      end
      if (int'(word[52:48]) < MERGE_ENTRIES && seen[word[52:48]])
        fail($sformatf("%s: merge id %0d queued twice", what, word[52:48]));
      else if (int'(word[52:48]) < MERGE_ENTRIES)
        seen[word[52:48]] = 1;
      if (in_order && int'(word[52:48]) != expected_id) begin
        fail($sformatf("%s: word %0d carries merge id %0d, not %0d", what, i - first, word[52:48],
                       expected_id));
        in_order = 0;
      end
      expected_id++;
    end
  endtask

  task automatic test_queue_hold();
    logic [7:0] net = 8'd22;
    logic [31:0] address = ip(10, 22, 1, 1);
    resolution_key_t key = key_of(net, address);
    logic [127:0] expired = route_record(8'd8, ip(10, 8, 0, 0), 24, 1, 0, 16'hffff, 8'h03);
    logic [15:0] passed;
    int first;
    int words;

    // the core reset ahead of the test cleared STALE_RELEASES
    stale_cleared = tracker.stale_expected;
    fill_records();
    send(install_word(OP_WRITE, 4'd8, 8'd2, expired));
    map.space.records.claim(0, 64);
    passed = time_now_low() - 16'd200;
    add_route(net, address, 24, 1, 0, int'(passed));
    void'(publish(net));
    wait_installs();

    // entry 0's word waits at the port while its release overtakes it
    req_ready_mode = 0;
    cp_mode = CP_MANUAL;
    first = lookup(0, net, address);
    cycles(60);
    check_merge_status(1, 1);
    tracker.announce(0, key, address, packets[first].table_low, core_edge);
    send(release_word(0, key));
    wait_installs();
    cycles(80);
    check_merge_status(2, 2);

    // fourteen other keys, the last one answered FULL
    for (int k = 1; k <= 14; k++) begin
      void'(lookup(1 + (k - 1) % 6, net, ip(10, 22, 10 + k, 1)));
      cycles(3);
    end
    cycles(60);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES);

    set_scan(1, 16);
    cycles(200);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES + 1);
    set_scan(0);

    words = request_words;
    req_ready_mode = 1;
    cycles(100);
    if (request_words - words != MERGE_ENTRIES + 1)
      fail($sformatf("%0d words left the queue with entry 0 held at the port, %0d expected",
                     request_words - words, MERGE_ENTRIES + 1));
    check_words(words, MERGE_ENTRIES + 1, MERGE_ENTRIES, 10'd2, "entry held at the port");
    cp_mode = CP_ROUTE;
    cp_delay_low = 10;
    cp_delay_high = 30;
    wait_quiet();
    cycles(60);
    check_stale_count();
    check_merge_status(0, 0);

    // notices with the queue held
    core_reset_pulse(8);
    wait_ready();
    map.space.records.claim(0, 64);
    for (int index = 0; index < 24; index++)
      send(install_word(OP_WRITE, 4'd8, 8'(index), expired));
    wait_installs();
    req_ready_mode = 0;
    cp_mode = CP_MANUAL;
    set_scan(1, 16);
    cycles(1500);
    check_merge_status(0, 1);
    check_scan_pointer();

    for (int k = 0; k < MERGE_ENTRIES; k++) begin
      void'(lookup(k % 8, 8'd23, ip(10, 23, k, 1)));
      cycles(3);
    end
    cycles(60);
    check_merge_status(MERGE_ENTRIES, MERGE_ENTRIES + 1);

    words = request_words;
    req_ready_mode = 1;
    wait_words(words + MERGE_ENTRIES + 1);
    cycles(100);
    set_scan(0);
    check_words(words, MERGE_ENTRIES + 1, 0, 10'd0, "notice held at the port");
    answer_all();
  endtask

  // FREEZE
  task automatic set_control(input bit scan, input bit frozen, input int interval = -1);
    if (interval >= 0)
      reg_write(8'h0C, 32'(interval));
    if (scan)
      scan_possible = 1;
    reg_write(REG_CONTROL, (random.next() & 32'hffff_fffc) | {30'h0, frozen, scan});
    if (!scan) begin
      repeat (64) @(posedge core_clk);
      scan_possible = 0;
    end
  endtask

  task automatic phase_write(input int phase_ps, input logic [7:0] address, input logic [31:0] data);
    reg_phase_want = phase_ps;
    wait (reg_phase_want < 0);
    reg_write(address, data);
  endtask

  // All three counters read while frozen, and judged together.
  task automatic check_frozen(input string what);
    logic [31:0] value [FREEZE_COUNTERS];
    reg_read(REG_FULL_REPLIES, value[0]);
    reg_read(REG_FULL_CYCLES, value[1]);
    reg_read(REG_MERGE_PEAK, value[2]);
    if (!freeze.explains(value))
      fail($sformatf("freeze boundary: FULL_REPLIES %0d, FULL_CYCLES %0d and MERGE_PEAK %0d %s fit no common start edge in %0d to %0d and stop edge in %0d to %0d",
                     value[0], value[1], value[2], what, freeze.start.low, freeze.start.high,
                     freeze.stop.low, freeze.stop.high));
  endtask

  // Writes while frozen clear FULL_REPLIES and FULL_CYCLES and load MERGE_PEAK with the live count.
  task automatic write_frozen(input string what);
    reg_write(REG_FULL_REPLIES, random.next());
    reg_write(REG_FULL_CYCLES, random.next());
    reg_write(REG_MERGE_PEAK, random.next());
    check_frozen(what);
  endtask

  // Misses of one key at every edge from each pair, the two slices of a pair taking turns, so that an
  // edge counts four FULL replies. Every third edge leaves out some pairs by a fixed pattern, so that
  // the count of a stretch tells where it starts and stops.
  function automatic void train_start();
    for (int s = 0; s < 8; s++)
      train_slice_edge[s] = -100;
    for (int q = 0; q < 4; q++) begin
      train_pair_edge[q] = -100;
      train_pair_packet[q] = -1;
    end
  endfunction

  task automatic queue_train(input logic [7:0] net, input int length, input longint first,
                             ref int train [$]);
    train_start();
    for (int k = 0; k < length; k++)
      for (int pair = 0; pair < 4; pair++)
        if (k % 3 != 1 || !((k * 7 + 3) % 16 & (1 << pair)))
          train.push_back(lookup(2 * pair + k % 2, net, ip(10, net, 32 + k % 200, 16 * pair + 1), -1,
                                 first + k, 4));
  endtask

  // FREEZE AT EVERY PHASE
  // Freeze is cleared and set again at phases stepped through one core period, with the table full
  // and a train of FULL replies running across both writes.
  task automatic test_freeze_phase();
    int steps = 16;
    int period = core_low_ps + core_high_ps;
    logic [7:0] net = 8'd9;

    fill_table(net);
    freeze.steady(MERGE_ENTRIES);
    set_control(0, 1);
    write_frozen("(written while frozen)");
    for (int step = 0; step < steps; step++) begin
      int train [$];
      int phase = 1 + step * period / steps;
      longint clear_request, freeze_request;
      queue_train(net, 120, core_edge + 8, train);
      cycles(12);
      phase_write(phase, REG_CONTROL, 32'h0);
      clear_request = reg_request_edge;
      phase_write(phase, REG_CONTROL, 32'h2);
      freeze_request = reg_request_edge;
      wait_answered(train);
      check_frozen($sformatf("(phase %0d ps)", phase));
      $display("freeze phase %0d ps: counted from request + %0d of the clear, stops that fit request + %0d to %0d of the freeze",
               phase, freeze.found_start - clear_request, freeze.first_stop - freeze_request,
               freeze.last_stop - freeze_request);
      write_frozen($sformatf("(written while frozen after phase %0d ps)", phase));
    end
    answer_all();
  endtask

  // WRITES WHILE FROZEN
  task automatic test_freeze_write();
    int train [$];
    request_t chosen [$];
    logic [7:0] net = 8'd11;

    fill_table(net);
    freeze.steady(MERGE_ENTRIES);
    set_control(0, 1);
    queue_train(net, 80, core_edge + 8, train);
    cycles(10);
    write_frozen("(written while frozen with FULL replies arriving)");
    wait_answered(train);
    check_frozen("(frozen after FULL replies)");
    cycles(300);
    check_frozen("(frozen through 300 full cycles)");

    // one entry answered while frozen, then MERGE_PEAK loads the live count
    req_ready_mode = 1;
    wait_words(table_words);
    cycles(40);
    chosen.push_back(take_request_for(key_of(net, ip(10, net, 0, 1))));
    resolve(chosen, CP_ROUTE);
    wait_installs();
    cycles(600);
    check_merge_status(MERGE_ENTRIES - 1, 0);
    freeze.steady(MERGE_ENTRIES - 1);
    write_frozen("(written with one entry free)");

    // a new key fills the table, and neither MERGE_PEAK nor FULL_CYCLES follows
    begin
      int words = request_words;
      void'(lookup(3, net, ip(10, net, 40, 1)));
      wait_words(words + 1);
      cycles(20);
    end
    check_merge_status(MERGE_ENTRIES, 0);
    freeze.steady(MERGE_ENTRIES);
    check_frozen("(frozen while the table filled)");
    cycles(200);
    check_frozen("(frozen with the table full again)");

    // cleared and set again: all three count over one stretch
    reg_write(REG_CONTROL, 32'h0);
    cycles(150);
    reg_write(REG_CONTROL, 32'h2);
    check_frozen("(counted between a clear and a freeze)");
    answer_all();
  endtask

  // PEAK AT THE STOP EDGE
  // With one entry free and MERGE_PEAK loaded with 14, the freeze write meets a burst of four new
  // keys, one from each pair: one takes the entry and three are answered FULL. The live count and
  // those three replies reach the counters at one edge, and FULL replies from a train one edge
  // later, so a stop at that edge leaves out the peak's rise and the replies together. The burst is
  // placed from the request's edge, which the aligned register clock lets the bench tell in advance.
  task automatic test_freeze_peak();
    logic [7:0] net = 8'd13;
    int period = core_low_ps + core_high_ps;
    int at_stop = 0;
    request_t chosen [$];
    resolution_key_t free_key = key_of(net, ip(10, net, 0, 1));

    fill_table(net);
    req_ready_mode = 1;
    wait_words(table_words);
    cycles(40);
    set_control(0, 1);
    for (int trial = 0; trial < 24; trial++) begin
      int phase = 1 + (trial / 6) * period / 4;
      int lead = 4 + trial % 6;
      int burst [$];
      int train [$];
      longint request, miss;
      logic [31:0] status;

      // one entry freed, and the counters written while frozen
      chosen.delete();
      chosen.push_back(take_request_for(free_key));
      resolve(chosen, CP_ROUTE);
      wait_installs();
      for (int poll = 0; poll < 20; poll++) begin
        reg_read(8'h18, status);
        if (status[5:0] == 6'(MERGE_ENTRIES - 1))
          break;
        cycles(50);
      end
      check_merge_status(MERGE_ENTRIES - 1, 0);
      freeze.steady(MERGE_ENTRIES - 1);
      write_frozen($sformatf("(written with one entry free, trial %0d)", trial));
      reg_write(REG_CONTROL, 32'h0);
      cycles(30);

      // the burst counted lead edges after the freeze's request, which comes at the seventh fall
      // of reg_clk after the aligned rise
      reg_phase_want = phase;
      wait (reg_phase_want < 0);
      request = reg_aligned_edge + (phase + 2000 + 4000 * 6) / period;
      miss = request + lead - FULL_COUNT_DELAY;
      train_start();
      for (int pair = 0; pair < 4; pair++)
        burst.push_back(lookup(2 * pair, net, ip(10, net, 64 + 4 * trial + pair, 1), -1,
                               miss - RESPONSE_STAGE, 4));
      for (int k = 1; k < 8; k++)
        for (int pair = 0; pair < 4; pair++)
          train.push_back(lookup(2 * pair + k % 2, net, ip(10, net, 32 + k, 16 * pair + 1), -1,
                                 miss - RESPONSE_STAGE + k, 4));
      repeat (6) @(negedge reg_clk);
      reg_write(REG_CONTROL, 32'h2);
      // A request off its place moves the burst against the stop edge, which the sweep of leads
      // still spans, so the trial goes on from the request seen.
      if (reg_request_edge != request)
        $display("NOTE freeze_peak: freeze request at edge %0d, placed for %0d", reg_request_edge, request);
      request = reg_request_edge;
      lead = int'(miss + FULL_COUNT_DELAY - request);
      wait_answered(train);
      cycles(40);
      foreach (burst[b])
        if (packets[burst[b]].miss_edge != miss)
          fail($sformatf("bench: burst miss at edge %0d, placed for %0d", packets[burst[b]].miss_edge, miss));
      freeze.step(miss + ALLOC_DELAY, MERGE_ENTRIES);
      check_frozen($sformatf("(burst counted %0d edges after the request, phase %0d ps)", lead, phase));
      $display("freeze peak trial %0d: burst counted at request + %0d, stops that fit request + %0d to %0d",
               trial, lead, freeze.first_stop - request, freeze.last_stop - request);
      if (freeze.last_stop == miss + FULL_COUNT_DELAY)
        at_stop++;

      // the key that took the entry is the next one freed
      free_key = '0;
      foreach (burst[b])
        if (packets[burst[b]].state == WAITING)
          free_key = key_of(net, packets[burst[b]].address);
      wait_words(table_words + trial + 1);
    end
    $display("freeze peak: %0d of 24 trials left out a burst counted at the last edge that fits", at_stop);
    if (at_stop == 0)
      fail("bench: no burst met the stop edge");
    answer_all();
  endtask

  // CONTROL
  // Both bits read back, and the scan runs from bit 0 whatever freeze is.
  task automatic test_freeze_control();
    logic [127:0] expired_record = route_record(8'd3, ip(10, 3, 0, 0), 24, 1, 0, 16'hffff, 8'h01);
    logic [31:0] first;
    logic [31:0] second;

    fill_records();
    send(install_word(OP_WRITE, 4'd8, 8'd5, expired_record));
    wait_installs();
    for (int value = 0; value < 4; value++) begin
      set_control(value[0], value[1]);
      expect_register(REG_CONTROL, 32'(value), $sformatf("(CONTROL after a write of %0d)", value));
    end
    set_control(0, 0);
    set_control(1, 1, 16);
    expect_register(REG_CONTROL, 32'h3, "(CONTROL with scan and freeze)");
    begin
      int waited = 0;
      while (notices_seen == 0 && waited < 4000) begin
        cycles(1);
        waited++;
      end
    end
    if (notices_seen == 0)
      fail("the scan never reported the expired record with freeze set");
    check_scan_pointer();
    reg_read(8'h1C, first);
    cycles(200);
    reg_read(8'h1C, second);
    if (first == second)
      fail($sformatf("SCAN_POINTER stood at %0d with scan and freeze set", first));

    set_control(0, 1);
    reg_read(8'h1C, first);
    cycles(200);
    reg_read(8'h1C, second);
    if (first != second)
      fail($sformatf("SCAN_POINTER moved from %0d to %0d with scan clear and freeze set", first, second));

    set_control(1, 0);
    reg_read(8'h1C, first);
    cycles(200);
    reg_read(8'h1C, second);
    if (first == second)
      fail($sformatf("SCAN_POINTER stood at %0d with scan set and freeze clear", first));
    check_scan_pointer();
    set_control(0, 0);
  endtask

  // RESETS WITH FREEZE SET
  // A register port reset leaves freeze set, and a core reset clears it.
  task automatic test_freeze_reset();
    logic [7:0] net = 8'd12;

    fill_table(net);
    freeze.steady(MERGE_ENTRIES);
    set_control(0, 1);
    write_frozen("(written before the resets)");
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    cycles(20);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cycles(10);
    expect_register(REG_CONTROL, 32'h2, "(CONTROL after a register port reset)");
    cycles(200);
    check_frozen("(frozen through a register port reset)");

    core_reset_then_ready();
    counters.reset();
    expect_register(REG_CONTROL, 32'h0, "(CONTROL after a core reset)");
    fill_table(net);
    expect_register(REG_MERGE_PEAK, 32'(MERGE_ENTRIES), "(MERGE_PEAK after a core reset and a fill)");
    check_full_cycles_rate(200);
    answer_all();
  endtask

  // RUN
  // Tests that share a run follow one another after a core reset, each from
  // the bench's defaults.
  task automatic between_tests();
    all_traffic(TRAFFIC_OFF);
    wait_quiet(40000);
    final_checks();
    cp_mode = CP_MANUAL;
    cp_delay_low = 20;
    cp_delay_high = 60;
    req_ready_mode = 1;
    junk_fields = 0;
    burst_round = 0;
    for (int s = 0; s < 8; s++) begin
      merge_latency[s] = -1;
      fixed_spread[s] = 0;
    end
    core_reset_then_ready();
    counters.reset();
  endtask

  task automatic run_tests(input string names);
    int start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == "+") begin
        if (start > 0)
          between_tests();
        $display("test %s", names.substr(start, i - 1));
        run_test(names.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "hold": test_hold();
      "table_full": test_table_full();
      "release_sweep": test_release_sweep();
      "core_reset": test_core_reset();
      "overwrite": test_overwrite();
      "queue_expiry": test_queue_expiry();
      "hosts": test_hosts();
      "reg_reset": test_reg_reset();
      "drain_reuse": test_drain_reuse();
      "fence": test_fence();
      "counter_zero": test_counter_zero();
      "counter_full": test_counter_full();
      "counter_saturation": test_counter_saturation();
      "counter_write": test_counter_write();
      "revision": test_revision();
      "list_walk": test_list_walk();
      "freeze_phase": test_freeze_phase();
      "freeze_write": test_freeze_write();
      "freeze_control": test_freeze_control();
      "freeze_reset": test_freeze_reset();
      "freeze_peak": test_freeze_peak();
      "miss_burst": test_miss_burst();
      "queue_hold": test_queue_hold();
      default: fail({"unknown test ", name});
    endcase
  endtask

  initial begin : main
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_edges = 200000;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
    start_engine();
    run_tests(test_name);
    finish_run();
  end

endmodule

