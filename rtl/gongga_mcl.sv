// Gongga-MCL top: eight lookup slices along the spine and the spine logic between them.
module gongga_mcl
  import mcl_pkg::*;
(
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  // pipe 0
  input  logic         lkp0_req_valid,
  input  logic [7:0]   lkp0_req_net,
  input  logic [31:0]  lkp0_req_addr,
  input  logic [15:0]  lkp0_req_handle,
  output logic         lkp0_req_ready,
  output logic         lkp0_rsp_valid,
  output logic [15:0]  lkp0_rsp_handle,
  output logic [1:0]   lkp0_rsp_status,
  output logic [127:0] lkp0_rsp_record,
  input  logic [15:0]  scan_in_s0,
  output logic [15:0]  scan_out_s0,

  // pipe 1
  input  logic         lkp1_req_valid,
  input  logic [7:0]   lkp1_req_net,
  input  logic [31:0]  lkp1_req_addr,
  input  logic [15:0]  lkp1_req_handle,
  output logic         lkp1_req_ready,
  output logic         lkp1_rsp_valid,
  output logic [15:0]  lkp1_rsp_handle,
  output logic [1:0]   lkp1_rsp_status,
  output logic [127:0] lkp1_rsp_record,
  input  logic [15:0]  scan_in_s1,
  output logic [15:0]  scan_out_s1,

  // pipe 2
  input  logic         lkp2_req_valid,
  input  logic [7:0]   lkp2_req_net,
  input  logic [31:0]  lkp2_req_addr,
  input  logic [15:0]  lkp2_req_handle,
  output logic         lkp2_req_ready,
  output logic         lkp2_rsp_valid,
  output logic [15:0]  lkp2_rsp_handle,
  output logic [1:0]   lkp2_rsp_status,
  output logic [127:0] lkp2_rsp_record,
  input  logic [15:0]  scan_in_s2,
  output logic [15:0]  scan_out_s2,

  // pipe 3
  input  logic         lkp3_req_valid,
  input  logic [7:0]   lkp3_req_net,
  input  logic [31:0]  lkp3_req_addr,
  input  logic [15:0]  lkp3_req_handle,
  output logic         lkp3_req_ready,
  output logic         lkp3_rsp_valid,
  output logic [15:0]  lkp3_rsp_handle,
  output logic [1:0]   lkp3_rsp_status,
  output logic [127:0] lkp3_rsp_record,
  input  logic [15:0]  scan_in_s3,
  output logic [15:0]  scan_out_s3,

  // pipe 4
  input  logic         lkp4_req_valid,
  input  logic [7:0]   lkp4_req_net,
  input  logic [31:0]  lkp4_req_addr,
  input  logic [15:0]  lkp4_req_handle,
  output logic         lkp4_req_ready,
  output logic         lkp4_rsp_valid,
  output logic [15:0]  lkp4_rsp_handle,
  output logic [1:0]   lkp4_rsp_status,
  output logic [127:0] lkp4_rsp_record,
  input  logic [15:0]  scan_in_s4,
  output logic [15:0]  scan_out_s4,

  // pipe 5
  input  logic         lkp5_req_valid,
  input  logic [7:0]   lkp5_req_net,
  input  logic [31:0]  lkp5_req_addr,
  input  logic [15:0]  lkp5_req_handle,
  output logic         lkp5_req_ready,
  output logic         lkp5_rsp_valid,
  output logic [15:0]  lkp5_rsp_handle,
  output logic [1:0]   lkp5_rsp_status,
  output logic [127:0] lkp5_rsp_record,
  input  logic [15:0]  scan_in_s5,
  output logic [15:0]  scan_out_s5,

  // pipe 6
  input  logic         lkp6_req_valid,
  input  logic [7:0]   lkp6_req_net,
  input  logic [31:0]  lkp6_req_addr,
  input  logic [15:0]  lkp6_req_handle,
  output logic         lkp6_req_ready,
  output logic         lkp6_rsp_valid,
  output logic [15:0]  lkp6_rsp_handle,
  output logic [1:0]   lkp6_rsp_status,
  output logic [127:0] lkp6_rsp_record,
  input  logic [15:0]  scan_in_s6,
  output logic [15:0]  scan_out_s6,

  // pipe 7
  input  logic         lkp7_req_valid,
  input  logic [7:0]   lkp7_req_net,
  input  logic [31:0]  lkp7_req_addr,
  input  logic [15:0]  lkp7_req_handle,
  output logic         lkp7_req_ready,
  output logic         lkp7_rsp_valid,
  output logic [15:0]  lkp7_rsp_handle,
  output logic [1:0]   lkp7_rsp_status,
  output logic [127:0] lkp7_rsp_record,
  input  logic [15:0]  scan_in_s7,
  output logic [15:0]  scan_out_s7,

  // install stream
  input  logic         cp_ins_valid,
  output logic         cp_ins_ready,
  input  logic [143:0] cp_ins_data,

  // request stream
  output logic         cp_req_valid,
  input  logic         cp_req_ready,
  output logic [63:0]  cp_req_data,

  // register port
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [7:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  // spine scan chains, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in_sp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out_sp
);

  // RESET
  // The slices take the raw core_rst_n and synchronize it themselves.
  logic core_reset_n;

  mcl_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // SPINE SCAN CHAINS
  assign scan_out_sp = '0;

  // SLICE SIDE OF THE STATIONS
  logic [PAIR_COUNT-1:0]                   tap_valid;
  logic [PAIR_COUNT-1:0][INSTALL_BITS-1:0] tap_word;
  logic [PAIR_COUNT-1:0]                   tap_tick;
  logic [SLICE_COUNT-1:0]                  mreq_valid;
  logic [SLICE_COUNT-1:0][1:0]             mreq_kind;
  logic [SLICE_COUNT-1:0][7:0]             mreq_net;
  logic [SLICE_COUNT-1:0][31:0]            mreq_addr;
  logic [SLICE_COUNT-1:0]                  mreq_credit;
  logic [SLICE_COUNT-1:0]                  mrsp_valid;
  logic [SLICE_COUNT-1:0][1:0]             mrsp_status;
  logic [SLICE_COUNT-1:0][4:0]             mrsp_id;
  logic [PAIR_COUNT-1:0]                   mrel_valid;
  logic [PAIR_COUNT-1:0][4:0]              mrel_id;
  logic [PAIR_COUNT-1:0][7:0]              mrel_net;
  logic [PAIR_COUNT-1:0][23:0]             mrel_prefix;
  logic [SLICE_COUNT-1:0]                  mdone_valid;
  logic [SLICE_COUNT-1:0][4:0]             mdone_id;

  // TABLE SIDE OF THE STATIONS
  logic [PAIR_COUNT-1:0]                   miss_valid;
  logic [PAIR_COUNT-1:0][1:0]              miss_kind;
  logic [PAIR_COUNT-1:0]                   miss_slice;
  logic [PAIR_COUNT-1:0][7:0]              miss_net;
  logic [PAIR_COUNT-1:0][31:0]             miss_addr;
  logic [PAIR_COUNT-1:0]                   reply_valid;
  logic [PAIR_COUNT-1:0]                   reply_slice;
  logic [PAIR_COUNT-1:0][1:0]              reply_status;
  logic [PAIR_COUNT-1:0][4:0]              reply_id;
  logic                                    release_out_valid;
  logic [4:0]                              release_out_id;
  logic [7:0]                              release_out_net;
  logic [23:0]                             release_out_prefix;
  logic [SLICE_COUNT-1:0]                  done_valid;
  logic [SLICE_COUNT-1:0][4:0]             done_id;

  // INSTALL BROADCAST
  logic                                    ins_valid;
  logic [INSTALL_BITS-1:0]                 ins_word;
  logic                                    ins_tick;

  // SPINE CONTROL
  logic                                    word_valid;
  logic [INSTALL_BITS-1:0]                 word_data;
  logic                                    word_ready;
  logic                                    fence_done;
  logic                                    req_valid;
  logic [63:0]                             req_data;
  logic                                    req_ready;
  logic                                    release_valid;
  logic [4:0]                              release_id;
  logic [7:0]                              release_net;
  logic [23:0]                             release_prefix;
  logic                                    slot_valid;
  logic [9:0]                              slot_index;
  logic                                    slot_take;
  logic                                    tick;
  logic [15:0]                             time_stamp;
  logic                                    scan_answer;
  logic                                    notice_queued;
  logic                                    stale_increment;
  logic [5:0]                              live_count;
  logic [5:0]                              queue_count;
  logic                                    taken_valid;
  logic                                    taken_notice;
  logic [4:0]                              taken_id;
  logic                                    scan_enable;
  logic [23:0]                             tick_div;
  logic [7:0]                              scan_interval;
  logic                                    access_valid;
  logic                                    access_write;
  logic [7:0]                              access_addr;
  logic [31:0]                             access_wdata;
  logic [31:0]                             read_data;

  // SLICES
  mcl_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_s0),
    .scan_out       (scan_out_s0),
    .slice_id       (3'd0),
    .lkp_req_valid  (lkp0_req_valid),
    .lkp_req_net    (lkp0_req_net),
    .lkp_req_addr   (lkp0_req_addr),
    .lkp_req_handle (lkp0_req_handle),
    .lkp_req_ready  (lkp0_req_ready),
    .lkp_rsp_valid  (lkp0_rsp_valid),
    .lkp_rsp_handle (lkp0_rsp_handle),
    .lkp_rsp_status (lkp0_rsp_status),
    .lkp_rsp_record (lkp0_rsp_record),
    .ins_valid      (tap_valid[0]),
    .ins_word       (tap_word[0]),
    .ins_tick       (tap_tick[0]),
    .mreq_valid     (mreq_valid[0]),
    .mreq_kind      (mreq_kind[0]),
    .mreq_net       (mreq_net[0]),
    .mreq_addr      (mreq_addr[0]),
    .mreq_credit    (mreq_credit[0]),
    .mrsp_valid     (mrsp_valid[0]),
    .mrsp_status    (mrsp_status[0]),
    .mrsp_id        (mrsp_id[0]),
    .mrel_valid     (mrel_valid[0]),
    .mrel_id        (mrel_id[0]),
    .mrel_net       (mrel_net[0]),
    .mrel_prefix    (mrel_prefix[0]),
    .mdone_valid    (mdone_valid[0]),
    .mdone_id       (mdone_id[0])
  );

  mcl_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_s1),
    .scan_out       (scan_out_s1),
    .slice_id       (3'd1),
    .lkp_req_valid  (lkp1_req_valid),
    .lkp_req_net    (lkp1_req_net),
    .lkp_req_addr   (lkp1_req_addr),
    .lkp_req_handle (lkp1_req_handle),
    .lkp_req_ready  (lkp1_req_ready),
    .lkp_rsp_valid  (lkp1_rsp_valid),
    .lkp_rsp_handle (lkp1_rsp_handle),
    .lkp_rsp_status (lkp1_rsp_status),
    .lkp_rsp_record (lkp1_rsp_record),
    .ins_valid      (tap_valid[0]),
    .ins_word       (tap_word[0]),
    .ins_tick       (tap_tick[0]),
    .mreq_valid     (mreq_valid[1]),
    .mreq_kind      (mreq_kind[1]),
    .mreq_net       (mreq_net[1]),
    .mreq_addr      (mreq_addr[1]),
    .mreq_credit    (mreq_credit[1]),
    .mrsp_valid     (mrsp_valid[1]),
    .mrsp_status    (mrsp_status[1]),
    .mrsp_id        (mrsp_id[1]),
    .mrel_valid     (mrel_valid[0]),
    .mrel_id        (mrel_id[0]),
    .mrel_net       (mrel_net[0]),
    .mrel_prefix    (mrel_prefix[0]),
    .mdone_valid    (mdone_valid[1]),
    .mdone_id       (mdone_id[1])
  );

  mcl_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_s2),
    .scan_out       (scan_out_s2),
    .slice_id       (3'd2),
    .lkp_req_valid  (lkp2_req_valid),
    .lkp_req_net    (lkp2_req_net),
    .lkp_req_addr   (lkp2_req_addr),
    .lkp_req_handle (lkp2_req_handle),
    .lkp_req_ready  (lkp2_req_ready),
    .lkp_rsp_valid  (lkp2_rsp_valid),
    .lkp_rsp_handle (lkp2_rsp_handle),
    .lkp_rsp_status (lkp2_rsp_status),
    .lkp_rsp_record (lkp2_rsp_record),
    .ins_valid      (tap_valid[1]),
    .ins_word       (tap_word[1]),
    .ins_tick       (tap_tick[1]),
    .mreq_valid     (mreq_valid[2]),
    .mreq_kind      (mreq_kind[2]),
    .mreq_net       (mreq_net[2]),
    .mreq_addr      (mreq_addr[2]),
    .mreq_credit    (mreq_credit[2]),
    .mrsp_valid     (mrsp_valid[2]),
    .mrsp_status    (mrsp_status[2]),
    .mrsp_id        (mrsp_id[2]),
    .mrel_valid     (mrel_valid[1]),
    .mrel_id        (mrel_id[1]),
    .mrel_net       (mrel_net[1]),
    .mrel_prefix    (mrel_prefix[1]),
    .mdone_valid    (mdone_valid[2]),
    .mdone_id       (mdone_id[2])
  );

  mcl_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_s3),
    .scan_out       (scan_out_s3),
    .slice_id       (3'd3),
    .lkp_req_valid  (lkp3_req_valid),
    .lkp_req_net    (lkp3_req_net),
    .lkp_req_addr   (lkp3_req_addr),
    .lkp_req_handle (lkp3_req_handle),
    .lkp_req_ready  (lkp3_req_ready),
    .lkp_rsp_valid  (lkp3_rsp_valid),
    .lkp_rsp_handle (lkp3_rsp_handle),
    .lkp_rsp_status (lkp3_rsp_status),
    .lkp_rsp_record (lkp3_rsp_record),
    .ins_valid      (tap_valid[1]),
    .ins_word       (tap_word[1]),
    .ins_tick       (tap_tick[1]),
    .mreq_valid     (mreq_valid[3]),
    .mreq_kind      (mreq_kind[3]),
    .mreq_net       (mreq_net[3]),
    .mreq_addr      (mreq_addr[3]),
    .mreq_credit    (mreq_credit[3]),
    .mrsp_valid     (mrsp_valid[3]),
    .mrsp_status    (mrsp_status[3]),
    .mrsp_id        (mrsp_id[3]),
    .mrel_valid     (mrel_valid[1]),
    .mrel_id        (mrel_id[1]),
    .mrel_net       (mrel_net[1]),
    .mrel_prefix    (mrel_prefix[1]),
    .mdone_valid    (mdone_valid[3]),
    .mdone_id       (mdone_id[3])
  );

  mcl_slice u_slice4 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_s4),
    .scan_out       (scan_out_s4),
    .slice_id       (3'd4),
    .lkp_req_valid  (lkp4_req_valid),
    .lkp_req_net    (lkp4_req_net),
    .lkp_req_addr   (lkp4_req_addr),
    .lkp_req_handle (lkp4_req_handle),
    .lkp_req_ready  (lkp4_req_ready),
    .lkp_rsp_valid  (lkp4_rsp_valid),
    .lkp_rsp_handle (lkp4_rsp_handle),
    .lkp_rsp_status (lkp4_rsp_status),
    .lkp_rsp_record (lkp4_rsp_record),
    .ins_valid      (tap_valid[2]),
    .ins_word       (tap_word[2]),
    .ins_tick       (tap_tick[2]),
    .mreq_valid     (mreq_valid[4]),
    .mreq_kind      (mreq_kind[4]),
    .mreq_net       (mreq_net[4]),
    .mreq_addr      (mreq_addr[4]),
    .mreq_credit    (mreq_credit[4]),
    .mrsp_valid     (mrsp_valid[4]),
    .mrsp_status    (mrsp_status[4]),
    .mrsp_id        (mrsp_id[4]),
    .mrel_valid     (mrel_valid[2]),
    .mrel_id        (mrel_id[2]),
    .mrel_net       (mrel_net[2]),
    .mrel_prefix    (mrel_prefix[2]),
    .mdone_valid    (mdone_valid[4]),
    .mdone_id       (mdone_id[4])
  );

  mcl_slice u_slice5 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_s5),
    .scan_out       (scan_out_s5),
    .slice_id       (3'd5),
    .lkp_req_valid  (lkp5_req_valid),
    .lkp_req_net    (lkp5_req_net),
    .lkp_req_addr   (lkp5_req_addr),
    .lkp_req_handle (lkp5_req_handle),
    .lkp_req_ready  (lkp5_req_ready),
    .lkp_rsp_valid  (lkp5_rsp_valid),
    .lkp_rsp_handle (lkp5_rsp_handle),
    .lkp_rsp_status (lkp5_rsp_status),
    .lkp_rsp_record (lkp5_rsp_record),
    .ins_valid      (tap_valid[2]),
    .ins_word       (tap_word[2]),
    .ins_tick       (tap_tick[2]),
    .mreq_valid     (mreq_valid[5]),
    .mreq_kind      (mreq_kind[5]),
    .mreq_net       (mreq_net[5]),
    .mreq_addr      (mreq_addr[5]),
    .mreq_credit    (mreq_credit[5]),
    .mrsp_valid     (mrsp_valid[5]),
    .mrsp_status    (mrsp_status[5]),
    .mrsp_id        (mrsp_id[5]),
    .mrel_valid     (mrel_valid[2]),
    .mrel_id        (mrel_id[2]),
    .mrel_net       (mrel_net[2]),
    .mrel_prefix    (mrel_prefix[2]),
    .mdone_valid    (mdone_valid[5]),
    .mdone_id       (mdone_id[5])
  );

  mcl_slice u_slice6 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_s6),
    .scan_out       (scan_out_s6),
    .slice_id       (3'd6),
    .lkp_req_valid  (lkp6_req_valid),
    .lkp_req_net    (lkp6_req_net),
    .lkp_req_addr   (lkp6_req_addr),
    .lkp_req_handle (lkp6_req_handle),
    .lkp_req_ready  (lkp6_req_ready),
    .lkp_rsp_valid  (lkp6_rsp_valid),
    .lkp_rsp_handle (lkp6_rsp_handle),
    .lkp_rsp_status (lkp6_rsp_status),
    .lkp_rsp_record (lkp6_rsp_record),
    .ins_valid      (tap_valid[3]),
    .ins_word       (tap_word[3]),
    .ins_tick       (tap_tick[3]),
    .mreq_valid     (mreq_valid[6]),
    .mreq_kind      (mreq_kind[6]),
    .mreq_net       (mreq_net[6]),
    .mreq_addr      (mreq_addr[6]),
    .mreq_credit    (mreq_credit[6]),
    .mrsp_valid     (mrsp_valid[6]),
    .mrsp_status    (mrsp_status[6]),
    .mrsp_id        (mrsp_id[6]),
    .mrel_valid     (mrel_valid[3]),
    .mrel_id        (mrel_id[3]),
    .mrel_net       (mrel_net[3]),
    .mrel_prefix    (mrel_prefix[3]),
    .mdone_valid    (mdone_valid[6]),
    .mdone_id       (mdone_id[6])
  );

  mcl_slice u_slice7 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in_s7),
    .scan_out       (scan_out_s7),
    .slice_id       (3'd7),
    .lkp_req_valid  (lkp7_req_valid),
    .lkp_req_net    (lkp7_req_net),
    .lkp_req_addr   (lkp7_req_addr),
    .lkp_req_handle (lkp7_req_handle),
    .lkp_req_ready  (lkp7_req_ready),
    .lkp_rsp_valid  (lkp7_rsp_valid),
    .lkp_rsp_handle (lkp7_rsp_handle),
    .lkp_rsp_status (lkp7_rsp_status),
    .lkp_rsp_record (lkp7_rsp_record),
    .ins_valid      (tap_valid[3]),
    .ins_word       (tap_word[3]),
    .ins_tick       (tap_tick[3]),
    .mreq_valid     (mreq_valid[7]),
    .mreq_kind      (mreq_kind[7]),
    .mreq_net       (mreq_net[7]),
    .mreq_addr      (mreq_addr[7]),
    .mreq_credit    (mreq_credit[7]),
    .mrsp_valid     (mrsp_valid[7]),
    .mrsp_status    (mrsp_status[7]),
    .mrsp_id        (mrsp_id[7]),
    .mrel_valid     (mrel_valid[3]),
    .mrel_id        (mrel_id[3]),
    .mrel_net       (mrel_net[3]),
    .mrel_prefix    (mrel_prefix[3]),
    .mdone_valid    (mdone_valid[7]),
    .mdone_id       (mdone_id[7])
  );
  // PAIR STATIONS
  mcl_pair_station u_station0 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .slice_mreq_valid     (mreq_valid[1:0]),
    .slice_mreq_kind      (mreq_kind[1:0]),
    .slice_mreq_net       (mreq_net[1:0]),
    .slice_mreq_addr      (mreq_addr[1:0]),
    .slice_mreq_credit    (mreq_credit[1:0]),
    .slice_mrsp_valid     (mrsp_valid[1:0]),
    .slice_mrsp_status    (mrsp_status[1:0]),
    .slice_mrsp_id        (mrsp_id[1:0]),
    .slice_mrel_valid     (mrel_valid[0]),
    .slice_mrel_id        (mrel_id[0]),
    .slice_mrel_net       (mrel_net[0]),
    .slice_mrel_prefix    (mrel_prefix[0]),
    .slice_mdone_valid    (mdone_valid[1:0]),
    .slice_mdone_id       (mdone_id[1:0]),
    .slice_ins_valid      (tap_valid[0]),
    .slice_ins_word       (tap_word[0]),
    .slice_ins_tick       (tap_tick[0]),
    .ins_valid            (ins_valid),
    .ins_word             (ins_word),
    .ins_tick             (ins_tick),
    .table_miss_valid     (miss_valid[0]),
    .table_miss_kind      (miss_kind[0]),
    .table_miss_slice     (miss_slice[0]),
    .table_miss_net       (miss_net[0]),
    .table_miss_addr      (miss_addr[0]),
    .table_reply_valid    (reply_valid[0]),
    .table_reply_slice    (reply_slice[0]),
    .table_reply_status   (reply_status[0]),
    .table_reply_id       (reply_id[0]),
    .table_release_valid  (release_out_valid),
    .table_release_id     (release_out_id),
    .table_release_net    (release_out_net),
    .table_release_prefix (release_out_prefix),
    .table_done_valid     (done_valid[1:0]),
    .table_done_id        (done_id[1:0])
  );

  mcl_pair_station u_station1 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .slice_mreq_valid     (mreq_valid[3:2]),
    .slice_mreq_kind      (mreq_kind[3:2]),
    .slice_mreq_net       (mreq_net[3:2]),
    .slice_mreq_addr      (mreq_addr[3:2]),
    .slice_mreq_credit    (mreq_credit[3:2]),
    .slice_mrsp_valid     (mrsp_valid[3:2]),
    .slice_mrsp_status    (mrsp_status[3:2]),
    .slice_mrsp_id        (mrsp_id[3:2]),
    .slice_mrel_valid     (mrel_valid[1]),
    .slice_mrel_id        (mrel_id[1]),
    .slice_mrel_net       (mrel_net[1]),
    .slice_mrel_prefix    (mrel_prefix[1]),
    .slice_mdone_valid    (mdone_valid[3:2]),
    .slice_mdone_id       (mdone_id[3:2]),
    .slice_ins_valid      (tap_valid[1]),
    .slice_ins_word       (tap_word[1]),
    .slice_ins_tick       (tap_tick[1]),
    .ins_valid            (ins_valid),
    .ins_word             (ins_word),
    .ins_tick             (ins_tick),
    .table_miss_valid     (miss_valid[1]),
    .table_miss_kind      (miss_kind[1]),
    .table_miss_slice     (miss_slice[1]),
    .table_miss_net       (miss_net[1]),
    .table_miss_addr      (miss_addr[1]),
    .table_reply_valid    (reply_valid[1]),
    .table_reply_slice    (reply_slice[1]),
    .table_reply_status   (reply_status[1]),
    .table_reply_id       (reply_id[1]),
    .table_release_valid  (release_out_valid),
    .table_release_id     (release_out_id),
    .table_release_net    (release_out_net),
    .table_release_prefix (release_out_prefix),
    .table_done_valid     (done_valid[3:2]),
    .table_done_id        (done_id[3:2])
  );

  mcl_pair_station u_station2 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .slice_mreq_valid     (mreq_valid[5:4]),
    .slice_mreq_kind      (mreq_kind[5:4]),
    .slice_mreq_net       (mreq_net[5:4]),
    .slice_mreq_addr      (mreq_addr[5:4]),
    .slice_mreq_credit    (mreq_credit[5:4]),
    .slice_mrsp_valid     (mrsp_valid[5:4]),
    .slice_mrsp_status    (mrsp_status[5:4]),
    .slice_mrsp_id        (mrsp_id[5:4]),
    .slice_mrel_valid     (mrel_valid[2]),
    .slice_mrel_id        (mrel_id[2]),
    .slice_mrel_net       (mrel_net[2]),
    .slice_mrel_prefix    (mrel_prefix[2]),
    .slice_mdone_valid    (mdone_valid[5:4]),
    .slice_mdone_id       (mdone_id[5:4]),
    .slice_ins_valid      (tap_valid[2]),
    .slice_ins_word       (tap_word[2]),
    .slice_ins_tick       (tap_tick[2]),
    .ins_valid            (ins_valid),
    .ins_word             (ins_word),
    .ins_tick             (ins_tick),
    .table_miss_valid     (miss_valid[2]),
    .table_miss_kind      (miss_kind[2]),
    .table_miss_slice     (miss_slice[2]),
    .table_miss_net       (miss_net[2]),
    .table_miss_addr      (miss_addr[2]),
    .table_reply_valid    (reply_valid[2]),
    .table_reply_slice    (reply_slice[2]),
    .table_reply_status   (reply_status[2]),
    .table_reply_id       (reply_id[2]),
    .table_release_valid  (release_out_valid),
    .table_release_id     (release_out_id),
    .table_release_net    (release_out_net),
    .table_release_prefix (release_out_prefix),
    .table_done_valid     (done_valid[5:4]),
    .table_done_id        (done_id[5:4])
  );

  mcl_pair_station u_station3 (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .slice_mreq_valid     (mreq_valid[7:6]),
    .slice_mreq_kind      (mreq_kind[7:6]),
    .slice_mreq_net       (mreq_net[7:6]),
    .slice_mreq_addr      (mreq_addr[7:6]),
    .slice_mreq_credit    (mreq_credit[7:6]),
    .slice_mrsp_valid     (mrsp_valid[7:6]),
    .slice_mrsp_status    (mrsp_status[7:6]),
    .slice_mrsp_id        (mrsp_id[7:6]),
    .slice_mrel_valid     (mrel_valid[3]),
    .slice_mrel_id        (mrel_id[3]),
    .slice_mrel_net       (mrel_net[3]),
    .slice_mrel_prefix    (mrel_prefix[3]),
    .slice_mdone_valid    (mdone_valid[7:6]),
    .slice_mdone_id       (mdone_id[7:6]),
    .slice_ins_valid      (tap_valid[3]),
    .slice_ins_word       (tap_word[3]),
    .slice_ins_tick       (tap_tick[3]),
    .ins_valid            (ins_valid),
    .ins_word             (ins_word),
    .ins_tick             (ins_tick),
    .table_miss_valid     (miss_valid[3]),
    .table_miss_kind      (miss_kind[3]),
    .table_miss_slice     (miss_slice[3]),
    .table_miss_net       (miss_net[3]),
    .table_miss_addr      (miss_addr[3]),
    .table_reply_valid    (reply_valid[3]),
    .table_reply_slice    (reply_slice[3]),
    .table_reply_status   (reply_status[3]),
    .table_reply_id       (reply_id[3]),
    .table_release_valid  (release_out_valid),
    .table_release_id     (release_out_id),
    .table_release_net    (release_out_net),
    .table_release_prefix (release_out_prefix),
    .table_done_valid     (done_valid[7:6]),
    .table_done_id        (done_id[7:6])
  );
  // MERGE TABLE
  mcl_merge_table u_merge_table (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
    .miss_valid         (miss_valid),
    .miss_kind          (miss_kind),
    .miss_slice         (miss_slice),
    .miss_net           (miss_net),
    .miss_addr          (miss_addr),
    .reply_valid        (reply_valid),
    .reply_slice        (reply_slice),
    .reply_status       (reply_status),
    .reply_id           (reply_id),
    .release_out_valid  (release_out_valid),
    .release_out_id     (release_out_id),
    .release_out_net    (release_out_net),
    .release_out_prefix (release_out_prefix),
    .done_valid         (done_valid),
    .done_id            (done_id),
    .release_valid      (release_valid),
    .release_id         (release_id),
    .release_net        (release_net),
    .release_prefix     (release_prefix),
    .req_valid          (req_valid),
    .req_data           (req_data),
    .req_ready          (req_ready),
    .taken_valid        (taken_valid),
    .taken_notice       (taken_notice),
    .taken_id           (taken_id),
    .scan_answer        (scan_answer),
    .notice_queued      (notice_queued),
    .stale_increment    (stale_increment),
    .live_count         (live_count),
    .queue_count        (queue_count)
  );

  // CONTROL-PLANE INGRESS
  mcl_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (scan_en),
    .cp_ins_valid (cp_ins_valid),
    .cp_ins_ready (cp_ins_ready),
    .cp_ins_data  (cp_ins_data),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_ready   (word_ready),
    .fence_done   (fence_done),
    .cp_req_valid (cp_req_valid),
    .cp_req_ready (cp_req_ready),
    .cp_req_data  (cp_req_data),
    .taken_valid  (taken_valid),
    .taken_notice (taken_notice),
    .taken_id     (taken_id),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_ready    (req_ready)
  );

  // INSTALL ENGINE
  mcl_install_engine u_install_engine (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_ready     (word_ready),
    .fence_done     (fence_done),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_take      (slot_take),
    .tick           (tick),
    .ins_valid      (ins_valid),
    .ins_word       (ins_word),
    .ins_tick       (ins_tick),
    .release_valid  (release_valid),
    .release_id     (release_id),
    .release_net    (release_net),
    .release_prefix (release_prefix)
  );

  // TTL SCANNER
  mcl_ttl_scanner u_ttl_scanner (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_enable   (scan_enable),
    .tick_div      (tick_div),
    .scan_interval (scan_interval),
    .scan_answer   (scan_answer),
    .notice_queued (notice_queued),
    .slot_valid    (slot_valid),
    .slot_index    (slot_index),
    .slot_take     (slot_take),
    .tick          (tick),
    .time_stamp    (time_stamp)
  );

  // REGISTER PORT
  mcl_reg_port u_reg_port (
    .test_mode    (test_mode),
    .test_enable  (scan_en),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rp_req       (rp_req),
    .rp_ack       (rp_ack),
    .rp_write     (rp_write),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_rdata     (rp_rdata),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  mcl_reg_file u_reg_file (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .read_data       (read_data),
    .scan_enable     (scan_enable),
    .tick_div        (tick_div),
    .scan_interval   (scan_interval),
    .time_stamp      (time_stamp),
    .scan_pointer    (slot_index),
    .stale_increment (stale_increment),
    .live_count      (live_count),
    .queue_count     (queue_count),      // every request word not yet taken at the port
    .reply_valid     (reply_valid),
    .reply_status    (reply_status)
  );

endmodule
