// Lookup slice: one pipe's copy of the map cache, its lookup pipeline and miss path.
module mcl_slice
  import mcl_pkg::*;
  import mcl_slice_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [2:0]   slice_id,

  input  logic         lkp_req_valid,
  input  logic [7:0]   lkp_req_net,
  input  logic [31:0]  lkp_req_addr,
  input  logic [15:0]  lkp_req_handle,
  output logic         lkp_req_ready,

  output logic         lkp_rsp_valid,
  output logic [15:0]  lkp_rsp_handle,
  output logic [1:0]   lkp_rsp_status,
  output logic [127:0] lkp_rsp_record,

  input  logic         ins_valid,
  input  logic [143:0] ins_word,
  input  logic         ins_tick,

  output logic         mreq_valid,
  output logic [1:0]   mreq_kind,
  output logic [7:0]   mreq_net,
  output logic [31:0]  mreq_addr,
  input  logic         mreq_credit,

  input  logic         mrsp_valid,
  input  logic [1:0]   mrsp_status,
  input  logic [4:0]   mrsp_id,

  input  logic         mrel_valid,
  input  logic [4:0]   mrel_id,
  input  logic [7:0]   mrel_net,
  input  logic [23:0]  mrel_prefix,

  output logic         mdone_valid,
  output logic [4:0]   mdone_id
);

  logic              rst_n;

  logic              hold_next;
  logic              held;
  logic              first_hold;
  logic              advance;
  logic              scan_read;
  logic [7:0]        target_node;
  logic [3:0]        target_record;
  logic              target_write;
  logic [1:0]        target_bank;
  logic [7:0]        target_address;
  logic [127:0]      target_data;
  logic [15:0]       now;

  logic              clear_active;
  logic              clear_next;
  logic [7:0]        clear_address;
  logic              clearing;

  logic              chain_valid [9];
  key_t              chain_key [9];
  logic              chain_read [8];
  logic [7:0]        chain_address [8];
  logic              chain_found [1:8];
  logic [9:0]        chain_best [1:8];

  logic [63:0]       node_data [8];
  logic              node_enable [8];
  logic              node_write [8];
  logic [7:0]        node_address [8];
  logic [63:0]       node_write_data [8];

  logic [3:0]        record_read;
  logic [7:0]        record_address;
  logic [3:0][127:0] record_data;
  logic [3:0]        record_enable;
  logic [3:0]        record_write;
  logic [7:0]        record_port_address [4];

  logic              pending_full;
  logic              miss_push;
  logic [7:0]        miss_net;
  logic [31:0]       miss_addr;
  logic [15:0]       miss_handle;
  logic              reply_pop;
  logic [15:0]       reply_handle;
  logic [7:0]        reply_low;
  logic              token_push;
  logic [15:0]       token_handle;

  logic              scan_pending;
  logic [9:0]        scan_index;
  logic [15:0]       scan_stamp;
  logic              scan_record_valid;
  logic              scan_taken;

  logic              list_enable;
  logic              list_write;
  logic [7:0]        list_address;
  logic [31:0]       list_write_data;
  logic [31:0]       list_read_data;

  logic              drain_pop;
  logic              drain_waiting;
  logic              drain_waiting_next;
  key_t              drain_key;

  // RESET AND TEST
  mcl_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  assign scan_out = '0;

  // INSTALL BUS AND HOLD
  mcl_slice_install u_install (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .ins_valid      (ins_valid),
    .ins_word       (ins_word),
    .ins_tick       (ins_tick),
    .hold_next      (hold_next),
    .held           (held),
    .first_hold     (first_hold),
    .advance        (advance),
    .scan_read      (scan_read),
    .target_node    (target_node),
    .target_record  (target_record),
    .target_write   (target_write),
    .target_bank    (target_bank),
    .target_address (target_address),
    .target_data    (target_data),
    .now            (now)
  );

  // LEVEL 0 CLEAR
  mcl_slice_clear u_clear (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .clear_active  (clear_active),
    .clear_next    (clear_next),
    .clear_address (clear_address)
  );

  assign clearing = clear_active & rst_n;

  // STAGE 0
  mcl_slice_input u_input (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .hold_next          (hold_next),
    .clear_next         (clear_next),
    .lkp_req_valid      (lkp_req_valid),
    .lkp_req_net        (lkp_req_net),
    .lkp_req_addr       (lkp_req_addr),
    .lkp_req_handle     (lkp_req_handle),
    .lkp_req_ready      (lkp_req_ready),
    .token_push         (token_push),
    .token_handle       (token_handle),
    .drain_waiting      (drain_waiting),
    .drain_waiting_next (drain_waiting_next),
    .drain_key          (drain_key),
    .drain_pop          (drain_pop),
    .stage_valid        (chain_valid[0]),
    .stage_key          (chain_key[0])
  );

  assign chain_read[0]    = chain_valid[0] & ~chain_key[0].token;
  assign chain_address[0] = chain_key[0].net;

  // TRIE WALK
  mcl_slice_root u_root (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .first_hold   (first_hold),
    .held         (held),
    .up_valid     (chain_valid[0]),
    .up_key       (chain_key[0]),
    .node_data    (node_data[0]),
    .down_valid   (chain_valid[1]),
    .down_key     (chain_key[1]),
    .next_read    (chain_read[1]),
    .next_address (chain_address[1]),
    .next_found   (chain_found[1]),
    .next_best    (chain_best[1])
  );

  for (genvar k = 1; k < 7; k++) begin : g_level
    mcl_slice_level #(
      .LEVEL (k)
    ) u_level (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .advance      (advance),
      .first_hold   (first_hold),
      .held         (held),
      .up_valid     (chain_valid[k]),
      .up_key       (chain_key[k]),
      .up_read      (chain_read[k]),
      .up_found     (chain_found[k]),
      .up_best      (chain_best[k]),
      .node_data    (node_data[k]),
      .down_valid   (chain_valid[k+1]),
      .down_key     (chain_key[k+1]),
      .next_read    (chain_read[k+1]),
      .next_address (chain_address[k+1]),
      .next_found   (chain_found[k+1]),
      .next_best    (chain_best[k+1])
    );
  end

  mcl_slice_leaf u_leaf (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .first_hold (first_hold),
    .held       (held),
    .up_valid   (chain_valid[7]),
    .up_key     (chain_key[7]),
    .up_read    (chain_read[7]),
    .up_found   (chain_found[7]),
    .up_best    (chain_best[7]),
    .node_data  (node_data[7]),
    .down_valid (chain_valid[8]),
    .down_key   (chain_key[8]),
    .next_found (chain_found[8]),
    .next_best  (chain_best[8])
  );

  // RECORD AND RESPONSE
  mcl_slice_record u_record (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .first_hold     (first_hold),
    .held           (held),
    .now            (now),
    .up_valid       (chain_valid[8]),
    .up_key         (chain_key[8]),
    .up_found       (chain_found[8]),
    .up_best        (chain_best[8]),
    .record_read    (record_read),
    .record_address (record_address),
    .record_data    (record_data),
    .pending_full   (pending_full),
    .miss_push      (miss_push),
    .miss_net       (miss_net),
    .miss_addr      (miss_addr),
    .miss_handle    (miss_handle),
    .lkp_rsp_valid  (lkp_rsp_valid),
    .lkp_rsp_handle (lkp_rsp_handle),
    .lkp_rsp_status (lkp_rsp_status),
    .lkp_rsp_record (lkp_rsp_record)
  );

  // MISS PATH
  mcl_slice_miss u_miss (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .now               (now),
    .miss_push         (miss_push),
    .miss_net          (miss_net),
    .miss_addr         (miss_addr),
    .miss_handle       (miss_handle),
    .pending_full      (pending_full),
    .reply_pop         (reply_pop),
    .reply_handle      (reply_handle),
    .reply_low         (reply_low),
    .scan_pending      (scan_pending),
    .scan_index        (scan_index),
    .scan_stamp        (scan_stamp),
    .scan_record_valid (scan_record_valid),
    .scan_taken        (scan_taken),
    .mreq_credit       (mreq_credit),
    .mreq_valid        (mreq_valid),
    .mreq_kind         (mreq_kind),
    .mreq_net          (mreq_net),
    .mreq_addr         (mreq_addr)
  );

  mcl_slice_scan u_scan (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .slice_id          (slice_id),
    .scan_read         (scan_read),
    .target_bank       (target_bank),
    .target_address    (target_address),
    .record_data       (record_data),
    .scan_taken        (scan_taken),
    .scan_pending      (scan_pending),
    .scan_index        (scan_index),
    .scan_stamp        (scan_stamp),
    .scan_record_valid (scan_record_valid)
  );

  // LISTS AND DRAIN
  mcl_slice_list u_list_control (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .mrsp_valid         (mrsp_valid),
    .mrsp_status        (mrsp_status),
    .mrsp_id            (mrsp_id),
    .reply_handle       (reply_handle),
    .reply_low          (reply_low),
    .reply_pop          (reply_pop),
    .token_push         (token_push),
    .token_handle       (token_handle),
    .mrel_valid         (mrel_valid),
    .mrel_id            (mrel_id),
    .mrel_net           (mrel_net),
    .mrel_prefix        (mrel_prefix),
    .list_enable        (list_enable),
    .list_write         (list_write),
    .list_address       (list_address),
    .list_write_data    (list_write_data),
    .list_read_data     (list_read_data),
    .drain_pop          (drain_pop),
    .drain_waiting      (drain_waiting),
    .drain_waiting_next (drain_waiting_next),
    .drain_key          (drain_key),
    .mdone_valid        (mdone_valid),
    .mdone_id           (mdone_id)
  );

  // NODE MEMORY PORTS
  // An install word takes its memory at the hold edge. The level 0 clear
  // runs while no lookup or install word can be present.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      node_enable[k]     = chain_read[k] | target_node[k];
      node_write[k]      = target_node[k];
      node_address[k]    = target_node[k] ? target_address : chain_address[k];
      node_write_data[k] = target_data[63:0];
    end
    if (clearing) begin
      node_enable[0]     = 1'b1;
      node_write[0]      = 1'b1;
      node_address[0]    = clear_address;
      node_write_data[0] = '0;
    end
  end

  // RECORD MEMORY PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      record_enable[b]       = record_read[b] | target_record[b];
      record_write[b]        = target_record[b] & target_write;
      record_port_address[b] = target_record[b] ? target_address : record_address;
    end
  end

  // MEMORIES
  sram_256x64 u_node0 (
    .clk        (core_clk),
    .enable     (node_enable[0]),
    .write      (node_write[0]),
    .address    (node_address[0]),
    .write_data (node_write_data[0]),
    .read_data  (node_data[0])
  );

  sram_256x64 u_node1 (
    .clk        (core_clk),
    .enable     (node_enable[1]),
    .write      (node_write[1]),
    .address    (node_address[1]),
    .write_data (node_write_data[1]),
    .read_data  (node_data[1])
  );

  sram_256x64 u_node2 (
    .clk        (core_clk),
    .enable     (node_enable[2]),
    .write      (node_write[2]),
    .address    (node_address[2]),
    .write_data (node_write_data[2]),
    .read_data  (node_data[2])
  );

  sram_256x64 u_node3 (
    .clk        (core_clk),
    .enable     (node_enable[3]),
    .write      (node_write[3]),
    .address    (node_address[3]),
    .write_data (node_write_data[3]),
    .read_data  (node_data[3])
  );

  sram_256x64 u_node4 (
    .clk        (core_clk),
    .enable     (node_enable[4]),
    .write      (node_write[4]),
    .address    (node_address[4]),
    .write_data (node_write_data[4]),
    .read_data  (node_data[4])
  );

  sram_256x64 u_node5 (
    .clk        (core_clk),
    .enable     (node_enable[5]),
    .write      (node_write[5]),
    .address    (node_address[5]),
    .write_data (node_write_data[5]),
    .read_data  (node_data[5])
  );

  sram_256x64 u_node6 (
    .clk        (core_clk),
    .enable     (node_enable[6]),
    .write      (node_write[6]),
    .address    (node_address[6]),
    .write_data (node_write_data[6]),
    .read_data  (node_data[6])
  );

  sram_256x64 u_node7 (
    .clk        (core_clk),
    .enable     (node_enable[7]),
    .write      (node_write[7]),
    .address    (node_address[7]),
    .write_data (node_write_data[7]),
    .read_data  (node_data[7])
  );

  sram_256x128 u_rec0 (
    .clk        (core_clk),
    .enable     (record_enable[0]),
    .write      (record_write[0]),
    .address    (record_port_address[0]),
    .write_data (target_data),
    .read_data  (record_data[0])
  );

  sram_256x128 u_rec1 (
    .clk        (core_clk),
    .enable     (record_enable[1]),
    .write      (record_write[1]),
    .address    (record_port_address[1]),
    .write_data (target_data),
    .read_data  (record_data[1])
  );

  sram_256x128 u_rec2 (
    .clk        (core_clk),
    .enable     (record_enable[2]),
    .write      (record_write[2]),
    .address    (record_port_address[2]),
    .write_data (target_data),
    .read_data  (record_data[2])
  );

  sram_256x128 u_rec3 (
    .clk        (core_clk),
    .enable     (record_enable[3]),
    .write      (record_write[3]),
    .address    (record_port_address[3]),
    .write_data (target_data),
    .read_data  (record_data[3])
  );

  sram_256x32 u_list (
    .clk        (core_clk),
    .enable     (list_enable),
    .write      (list_write),
    .address    (list_address),
    .write_data (list_write_data),
    .read_data  (list_read_data)
  );

endmodule
