// Merge table: folds misses on one resolution key into one merge id.
module mcl_merge_table
  import mcl_pkg::*;
#(
  parameter int ENTRIES = MERGE_ENTRIES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // MISSES FROM THE PAIR STATIONS
  input  logic [3:0]         miss_valid,
  input  logic [3:0][1:0]    miss_kind,
  input  logic [3:0]         miss_slice,
  input  logic [3:0][7:0]    miss_net,
  input  logic [3:0][31:0]   miss_addr,

  // REPLIES AND RELEASES TO THE PAIR STATIONS
  output logic [3:0]         reply_valid,
  output logic [3:0]         reply_slice,
  output logic [3:0][1:0]    reply_status,
  output logic [3:0][4:0]    reply_id,
  output logic               release_out_valid,
  output logic [4:0]         release_out_id,
  output logic [7:0]         release_out_net,
  output logic [23:0]        release_out_prefix,

  // DRAINED REPORTS, BY SLICE
  input  logic [7:0]         done_valid,
  input  logic [7:0][4:0]    done_id,

  // RELEASE FROM THE INSTALL ENGINE
  input  logic               release_valid,
  input  logic [4:0]         release_id,
  input  logic [7:0]         release_net,
  input  logic [23:0]        release_prefix,

  // REQUEST STREAM
  output logic               req_valid,
  output logic [63:0]        req_data,
  input  logic               req_ready,
  input  logic               taken_valid,       // the control plane took a word, a cycle ago
  input  logic               taken_notice,
  input  logic [4:0]         taken_id,

  // SCANNER AND REGISTER FILE
  output logic               scan_answer,
  output logic               notice_queued,
  output logic               stale_increment,
  output logic [5:0]         live_count,
  output logic [5:0]         queue_count
);

  localparam int PAIRS      = PAIR_COUNT;
  localparam int SLICES     = SLICE_COUNT;
  localparam int RANK_STEPS = $clog2(ENTRIES);
  localparam int ID_BITS    = $clog2(ENTRIES);
  localparam int LIVE_BITS  = $clog2(ENTRIES + 1);

  // ENTRIES
  logic [ENTRIES-1:0]        entry_live;
  logic [ENTRIES-1:0]        entry_free;
  logic [ENTRIES-1:0]        entry_draining;
  logic [ENTRIES-1:0]        entry_queued;      // its request word has not been taken yet
  logic [ENTRIES-1:0][7:0]   entry_drained;     // slices that reported the id
  logic [ENTRIES-1:0][7:0]   entry_net;
  logic [ENTRIES-1:0][31:0]  entry_addr;        // full address of the allocating miss
  logic [ENTRIES-1:0][31:0]  entry_key;
  logic [ENTRIES-1:0][3:0]   alloc_last;        // request of the last batch that took the entry

  for (genvar e = 0; e < ENTRIES; e++) begin : g_key
    assign entry_key[e] = {entry_net[e], entry_addr[e][31:8]};
  end

  assign entry_draining = ~entry_live & ~entry_free;

  // BATCH IN THE SECOND CYCLE
  logic [3:0]                batch_valid;
  logic [3:0][1:0]           batch_kind;
  logic [3:0]                batch_slice;
  logic [3:0][7:0]           batch_net;
  logic [3:0][31:0]          batch_addr;
  logic [3:0][31:0]          batch_key;
  logic [3:0][ENTRIES-1:0]   batch_entry_match;
  logic [3:0][3:0]           batch_prior_match;   // key of each request of the batch ahead
  logic [3:0][3:0]           batch_earlier;       // first earlier miss of the batch with this key
  logic [3:0]                batch_release_same;
  logic                      batch_release_valid;
  logic [4:0]                batch_release_id;
  logic [7:0]                batch_release_net;
  logic [23:0]               batch_release_prefix;
  logic                      batch_release_match;
  logic [3:0]                batch_release_prior;

  for (genvar p = 0; p < PAIRS; p++) begin : g_batch_key
    assign batch_key[p] = {batch_net[p], batch_addr[p][31:8]};
  end

  // FIRST CYCLE: KEY COMPARE
  // The arbiter outputs are compared with the table and with the batch in the
  // second cycle, and the results are registered with the misses at P+3.
  logic [3:0][31:0]          miss_key;
  logic [3:0]                miss_fold;
  logic [31:0]               release_key;
  logic [31:0]               release_entry_key;
  logic [3:0][ENTRIES-1:0]   entry_match;
  logic [3:0][3:0]           prior_match;
  logic [3:0]                release_same;
  logic [3:0]                release_prior;
  logic                      release_match;

  for (genvar p = 0; p < PAIRS; p++) begin : g_miss_key
    assign miss_key[p]  = {miss_net[p], miss_addr[p][31:8]};
    assign miss_fold[p] = miss_valid[p] && miss_kind[p] == MREQ_MISS;
  end

  assign release_key = {release_net, release_prefix};

  always_comb begin
    release_entry_key = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (release_id == 5'(e)) begin
        release_entry_key = entry_key[e];
      end
    end
  end

  assign release_match = release_key == release_entry_key;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_match[p][e] = miss_key[p] == entry_key[e];
      end
      for (int j = 0; j < PAIRS; j++) begin
        prior_match[p][j] = miss_key[p] == batch_key[j];
      end
      release_same[p]  = release_key == miss_key[p];
      release_prior[p] = release_key == batch_key[p];
    end
  end

  // FIRST CYCLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid         <= '0;
      batch_release_valid <= 1'b0;
    end else begin
      batch_valid         <= miss_valid;
      batch_release_valid <= release_valid;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_batch
    logic               batch_clk;
    logic [1:0]         kind_q;
    logic               slice_q;
    logic [7:0]         net_q;
    logic [31:0]        addr_q;
    logic [ENTRIES-1:0] entry_match_q;
    logic [3:0]         prior_match_q;
    logic               release_same_q;

    mcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (miss_valid[p]),
      .test_enable (test_enable),
      .gated_clk   (batch_clk)
    );

    always_ff @(posedge batch_clk) begin
      kind_q         <= miss_kind[p];
      slice_q        <= miss_slice[p];
      net_q          <= miss_net[p];
      addr_q         <= miss_addr[p];
      entry_match_q  <= entry_match[p];
      prior_match_q  <= prior_match[p];
      release_same_q <= release_same[p];
    end

    assign batch_kind[p]         = kind_q;
    assign batch_slice[p]        = slice_q;
    assign batch_net[p]          = net_q;
    assign batch_addr[p]         = addr_q;
    assign batch_entry_match[p]  = entry_match_q;
    assign batch_prior_match[p]  = prior_match_q;
    assign batch_release_same[p] = release_same_q;

    // Only misses ahead of pair p can come earlier.
    if (p == 0) begin : g_first
      assign batch_earlier[p] = '0;
    end else begin : g_later
      logic [p-1:0] earlier_match;
      logic [p-1:0] earlier_q;

      always_comb begin
        earlier_match = '0;
        for (int q = p - 1; q >= 0; q--) begin
          if (miss_fold[q] && miss_key[p] == miss_key[q]) begin
            earlier_match = '0;
            earlier_match[q] = 1'b1;
          end
        end
      end

      always_ff @(posedge batch_clk) begin
        earlier_q <= earlier_match;
      end

      assign batch_earlier[p] = 4'(earlier_q);
    end
  end

  logic release_clk;

  mcl_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_valid),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    batch_release_id     <= release_id;
    batch_release_net    <= release_net;
    batch_release_prefix <= release_prefix;
    batch_release_match  <= release_match;
    batch_release_prior  <= release_prior;
  end

  // FREE ENTRY RANKS
  // A log-depth prefix count of free entries, saturated at four, gives the
  // four lowest free entries at once instead of four chained priority encoders.
  function automatic logic [4:1] count_sum(input logic [4:1] left, input logic [4:1] right);
    logic [4:0] left_ge;
    logic [4:0] right_ge;
    left_ge  = {left, 1'b1};
    right_ge = {right, 1'b1};
    for (int m = 1; m <= 4; m++) begin
      count_sum[m] = 1'b0;
      for (int i = 0; i <= m; i++) begin
        count_sum[m] = count_sum[m] | (left_ge[i] & right_ge[m-i]);
      end
    end
  endfunction

  function automatic logic [ID_BITS-1:0] entry_index(input logic [ENTRIES-1:0] onehot);
    entry_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        entry_index = entry_index | ID_BITS'(e);
      end
    end
  endfunction

  // Kogge-Stone steps: after step s each place holds the count over 2^(s+1) places.
  function automatic logic [ENTRIES-1:0][4:1] free_prefix_count(input logic [ENTRIES-1:0] free);
    logic [ENTRIES-1:0][4:1] step_in;
    logic [ENTRIES-1:0][4:1] step_out;
    for (int e = 0; e < ENTRIES; e++) begin
      step_in[e] = {3'b000, free[e]};
    end
    for (int s = 0; s < RANK_STEPS; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (e >= (1 << s)) begin
          step_out[e] = count_sum(step_in[e], step_in[e - (1 << s)]);
        end else begin
          step_out[e] = step_in[e];
        end
      end
      step_in = step_out;
    end
    return step_in;
  endfunction

  logic [ENTRIES-1:0][4:1]   free_prefix;                  // free entries 0 to e, thermometer
  logic [ENTRIES-1:0][4:0]   free_below;
  logic [3:0][ENTRIES-1:0]   rank_entry;                   // k-th lowest free entry, one-hot
  logic [3:0][ID_BITS-1:0]   rank_id;
  logic [3:0]                free_enough;                  // more than k entries free

  assign free_prefix = free_prefix_count(entry_free);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (e == 0) begin
        free_below[e] = 5'b00001;
      end else begin
        free_below[e] = {free_prefix[e-1], 1'b1};
      end
      for (int k = 0; k < 4; k++) begin
        rank_entry[k][e] = entry_free[e] & free_below[e][k] & ~free_below[e][k+1];
      end
    end
    for (int k = 0; k < 4; k++) begin
      rank_id[k]     = entry_index(rank_entry[k]);
      free_enough[k] = free_prefix[ENTRIES-1][k+1];
    end
  end

  // SECOND CYCLE: CORRECTION
  // The first compare saw the keys from before the last allocation. An entry
  // taken at the last edge is matched through the request that took it.
  logic [ENTRIES-1:0]        alloc_any;
  logic [3:0][ENTRIES-1:0]   key_match;
  logic [3:0][ENTRIES-1:0]   live_match;
  logic [ENTRIES-1:0]        release_onehot;
  logic [ENTRIES-1:0]        release_key_ok;
  logic                      release_accept;
  logic [ENTRIES-1:0]        release_kill;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      alloc_any[e] = |alloc_last[e];
      for (int p = 0; p < PAIRS; p++) begin
        if (alloc_any[e]) begin
          key_match[p][e] = |(alloc_last[e] & batch_prior_match[p]);
        end else begin
          key_match[p][e] = batch_entry_match[p][e];
        end
        live_match[p][e] = key_match[p][e] & entry_live[e];
      end
      if (alloc_any[e]) begin
        release_key_ok[e] = |(alloc_last[e] & batch_release_prior);
      end else begin
        release_key_ok[e] = batch_release_match;
      end
      release_onehot[e] = batch_release_valid && batch_release_id == 5'(e);
    end
  end

  assign release_accept = |(release_onehot & entry_live & release_key_ok);
  assign release_kill   = release_accept ? release_onehot : '0;

  // SECOND CYCLE: RESOLVE IN TABLE ORDER
  // The release goes first. A miss on its key cannot fold into it, and since
  // live keys are unique the released entry is the only one it could match.
  logic [3:0]                batch_fold;
  logic [3:0]                live_hit;
  logic [3:0]                follows;            // an earlier miss of the batch has this key
  logic [3:0]                allocator;
  logic [3:0][3:0]           alloc_rank;         // one-hot rank among the allocators
  logic [4:0]                alloc_total;        // one-hot count of allocators
  logic [3:0]                granted;
  logic [3:0][ID_BITS-1:0]   alloc_id;
  logic [3:0][ID_BITS-1:0]   merge_id;
  logic [3:0][1:0]           resolve_status;
  logic [3:0][ID_BITS-1:0]   resolve_id;
  logic [ENTRIES-1:0][3:0]   alloc_next;
  logic [ENTRIES-1:0]        alloc_entry;
  logic [3:0]                queue_resolve;
  logic                      batch_notice;
  logic                      batch_scan;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      batch_fold[p] = batch_valid[p] && batch_kind[p] == MREQ_MISS;
      live_hit[p]   = batch_fold[p] & (|live_match[p]) & ~(release_accept & batch_release_same[p]);
      follows[p]    = |batch_earlier[p];
      allocator[p]  = batch_fold[p] & ~live_hit[p] & ~follows[p];
      merge_id[p]   = entry_index(live_match[p]);
    end
  end

  always_comb begin
    alloc_total = 5'b00001;
    for (int p = 0; p < PAIRS; p++) begin
      alloc_rank[p] = alloc_total[3:0];
      if (allocator[p]) begin
        alloc_total = alloc_total << 1;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      granted[p]  = allocator[p] & |(alloc_rank[p] & free_enough);
      alloc_id[p] = '0;
      for (int k = 0; k < 4; k++) begin
        if (alloc_rank[p][k]) begin
          alloc_id[p] = alloc_id[p] | rank_id[k];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      if (live_hit[p]) begin
        resolve_status[p] = MRSP_MERGED;
        resolve_id[p]     = merge_id[p];
      end else if (follows[p]) begin
        resolve_status[p] = |(batch_earlier[p] & granted) ? MRSP_MERGED : MRSP_FULL;
        resolve_id[p]     = '0;
        for (int q = 0; q < PAIRS; q++) begin
          if (batch_earlier[p][q]) begin
            resolve_id[p] = resolve_id[p] | alloc_id[q];
          end
        end
      end else begin
        resolve_status[p] = granted[p] ? MRSP_NEW : MRSP_FULL;
        resolve_id[p]     = alloc_id[p];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < PAIRS; p++) begin
        alloc_next[e][p] = allocator[p] & |(alloc_rank[p] & {rank_entry[3][e], rank_entry[2][e], rank_entry[1][e], rank_entry[0][e]});
      end
      alloc_entry[e] = |alloc_next[e];
    end
  end

  // Resolution words leave in table order, which is rank order.
  for (genvar k = 0; k < 4; k++) begin : g_queue_resolve
    assign queue_resolve[k] = (|alloc_total[4:k+1]) & free_enough[k];
  end

  // Only slice 0 answers scan slots, so a scan result comes first in its batch.
  assign batch_scan   = batch_valid[0] && (batch_kind[0] == MREQ_EXPIRED || batch_kind[0] == MREQ_LIVE);
  assign batch_notice = batch_valid[0] && batch_kind[0] == MREQ_EXPIRED;

  // DRAINED REPORTS
  logic [ENTRIES-1:0][7:0]   done_hit;
  logic [ENTRIES-1:0][7:0]   drained_next;
  logic [ENTRIES-1:0]        entry_freeing;
  logic                      sent_valid;
  logic [4:0]                sent_id;

  // An entry whose request word has not been taken by the control plane
  // stays draining. This keeps the resolution words between the table and
  // the port at or below MERGE_ENTRIES, and one merge id queued once at most,
  // even when a release comes before its word was taken.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int s = 0; s < SLICES; s++) begin
        done_hit[e][s] = done_valid[s] && done_id[s] == 5'(e);
      end
      drained_next[e]  = entry_drained[e] | done_hit[e];
      entry_freeing[e] = entry_draining[e] & (&drained_next[e]) & ~entry_queued[e];
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_live   <= '0;
      entry_free   <= '1;
      entry_queued <= '0;
      alloc_last   <= '0;
    end else begin
      entry_live <= (entry_live & ~release_kill) | alloc_entry;
      entry_free <= (entry_free & ~alloc_entry) | entry_freeing;
      alloc_last <= alloc_next;
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_entry[e]) begin
          entry_queued[e] <= 1'b1;
        end else if (sent_valid && sent_id == 5'(e)) begin
          entry_queued[e] <= 1'b0;
        end
      end
    end
  end

  // Cleared by the release, so the mask needs no reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (release_kill[e]) begin
        entry_drained[e] <= '0;
      end else if (entry_draining[e]) begin
        entry_drained[e] <= drained_next[e];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  net_q;
    logic [31:0] addr_q;

    mcl_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_entry[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      net_q  <= '0;
      addr_q <= '0;
      for (int p = 0; p < PAIRS; p++) begin
        if (alloc_next[e][p]) begin
          net_q  <= batch_net[p];
          addr_q <= batch_addr[p];
        end
      end
    end

    assign entry_net[e]  = net_q;
    assign entry_addr[e] = addr_q;
  end

  // REPLIES AND RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid       <= '0;
      release_out_valid <= 1'b0;
      stale_increment   <= 1'b0;
      scan_answer       <= 1'b0;
    end else begin
      reply_valid       <= batch_fold;
      release_out_valid <= release_accept;
      stale_increment   <= batch_release_valid & ~release_accept;
      scan_answer       <= batch_scan;
    end
  end

  logic [3:0][ID_BITS-1:0] reply_index;

  always_ff @(posedge clk) begin
    reply_slice  <= batch_slice;
    reply_status <= resolve_status;
    reply_index  <= resolve_id;
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_reply_id
    assign reply_id[p] = 5'(reply_index[p]);
  end

  logic release_out_clk;

  mcl_clock_gate u_release_out_gate (
    .clk         (clk),
    .enable      (batch_release_valid),
    .test_enable (test_enable),
    .gated_clk   (release_out_clk)
  );

  always_ff @(posedge release_out_clk) begin
    release_out_id     <= batch_release_id;
    release_out_net    <= batch_release_net;
    release_out_prefix <= batch_release_prefix;
  end

  // REQUEST QUEUE
  logic [ID_BITS-1:0]  lookup_id;
  logic [7:0]          lookup_net;
  logic [31:0]         lookup_addr;

  always_comb begin
    lookup_net  = '0;
    lookup_addr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lookup_id == ID_BITS'(e)) begin
        lookup_net  = entry_net[e];
        lookup_addr = entry_addr[e];
      end
    end
  end

  mcl_request_queue #(
    .DEPTH (ENTRIES)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .notice_valid  (batch_notice),
    .notice_data   (batch_addr[0][25:0]),
    .resolve_valid (queue_resolve),
    .resolve_id    (rank_id),
    .lookup_id     (lookup_id),
    .lookup_net    (lookup_net),
    .lookup_addr   (lookup_addr),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .taken_valid   (taken_valid),
    .taken_notice  (taken_notice),
    .taken_id      (taken_id),
    .sent_valid    (sent_valid),
    .sent_id       (sent_id),
    .notice_queued (notice_queued),
    .queue_count   (queue_count)
  );

  // LIVE COUNT
  localparam int LEAVES = 1 << RANK_STEPS;

  logic [RANK_STEPS:0][LEAVES-1:0][LIVE_BITS-1:0] busy_sum;
  logic [LIVE_BITS-1:0]                           live_total;

  always_comb begin
    busy_sum = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      busy_sum[0][e][0] = ~entry_free[e];
    end
    for (int level = 1; level <= RANK_STEPS; level++) begin
      for (int i = 0; i < (LEAVES >> level); i++) begin
        busy_sum[level][i] = busy_sum[level-1][2*i] + busy_sum[level-1][2*i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_total <= '0;
    end else begin
      live_total <= busy_sum[RANK_STEPS][0];
    end
  end

  assign live_count = 6'(live_total);

  // ASSERTIONS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check_entry
    for (genvar f = e + 1; f < ENTRIES; f++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(entry_live[e] && entry_live[f] && entry_key[e] == entry_key[f]))
        else $error("entries %0d and %0d are live with one key", e, f);
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      !(entry_live[e] && entry_free[e]))
      else $error("entry %0d live and free", e);

    assert property (@(posedge clk) disable iff (!rst_n)
      (done_hit[e] & ~({8{entry_draining[e]}} & ~entry_drained[e])) == '0)
      else $error("drained report for entry %0d out of turn", e);
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_check_pair
    assert property (@(posedge clk) disable iff (!rst_n)
      reply_valid[p] == $past(miss_valid[p] && miss_kind[p] == MREQ_MISS, 2)
      && (!reply_valid[p] || reply_slice[p] == $past(miss_slice[p], 2)))
      else $error("pair %0d reply does not match its miss", p);

    if (p > 0) begin : g_scan_pair
      assert property (@(posedge clk) disable iff (!rst_n)
        !(miss_valid[p] && miss_kind[p] != MREQ_MISS))
        else $error("scan result on pair %0d", p);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !(miss_valid[0] && miss_kind[0] == MREQ_EXPIRED && (notice_queued || batch_notice)))
    else $error("second expiry notice while one waits");

  assert property (@(posedge clk) disable iff (!rst_n)
    sent_valid |-> sent_id < 5'(ENTRIES) && entry_queued[ID_BITS'(sent_id)])
    else $error("request word taken for merge id %0d, which has no word queued", sent_id);

endmodule
