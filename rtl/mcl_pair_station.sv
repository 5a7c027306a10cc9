// Pair station: miss buffers and arbiter, reply and release registers, install tap and drained reports of one pair.
module mcl_pair_station
  import mcl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // SLICE SIDE, WEST 0 AND EAST 1
  input  logic [1:0]         slice_mreq_valid,
  input  logic [1:0][1:0]    slice_mreq_kind,
  input  logic [1:0][7:0]    slice_mreq_net,
  input  logic [1:0][31:0]   slice_mreq_addr,
  output logic [1:0]         slice_mreq_credit,
  output logic [1:0]         slice_mrsp_valid,
  output logic [1:0][1:0]    slice_mrsp_status,
  output logic [1:0][4:0]    slice_mrsp_id,
  output logic               slice_mrel_valid,
  output logic [4:0]         slice_mrel_id,
  output logic [7:0]         slice_mrel_net,
  output logic [23:0]        slice_mrel_prefix,
  input  logic [1:0]         slice_mdone_valid,
  input  logic [1:0][4:0]    slice_mdone_id,
  output logic               slice_ins_valid,
  output logic [143:0]       slice_ins_word,
  output logic               slice_ins_tick,

  // SPINE SIDE
  input  logic               ins_valid,
  input  logic [143:0]       ins_word,
  input  logic               ins_tick,
  output logic               table_miss_valid,
  output logic [1:0]         table_miss_kind,
  output logic               table_miss_slice,
  output logic [7:0]         table_miss_net,
  output logic [31:0]        table_miss_addr,
  input  logic               table_reply_valid,
  input  logic               table_reply_slice,
  input  logic [1:0]         table_reply_status,
  input  logic [4:0]         table_reply_id,
  input  logic               table_release_valid,
  input  logic [4:0]         table_release_id,
  input  logic [7:0]         table_release_net,
  input  logic [23:0]        table_release_prefix,
  output logic [1:0]         table_done_valid,
  output logic [1:0][4:0]    table_done_id
);

  localparam int WORD_BITS = 42;   // kind, network, address

  // MISS BUFFERS
  // Two words per slice, oldest in place 0, matching the slice's two credits.
  logic [1:0][1:0]                 buffer_valid;
  logic [1:0][1:0][WORD_BITS-1:0]  buffer_word;
  logic [1:0][WORD_BITS-1:0]       incoming;
  logic [1:0]                      grant;

  for (genvar s = 0; s < 2; s++) begin : g_buffer
    logic                 push;
    logic                 pop;
    logic [1:0]           load;
    logic [1:0]           place_clk;
    logic [WORD_BITS-1:0] word0_q;
    logic [WORD_BITS-1:0] word1_q;

    assign incoming[s] = {slice_mreq_kind[s], slice_mreq_net[s], slice_mreq_addr[s]};
    assign push        = slice_mreq_valid[s];
    assign pop         = grant[s];

    assign load[0] = push && (!buffer_valid[s][0] || (pop && !buffer_valid[s][1]));
    assign load[1] = push && (pop ? buffer_valid[s][1] : buffer_valid[s][0] && !buffer_valid[s][1]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[s] <= '0;
      end else begin
        buffer_valid[s][0] <= buffer_valid[s][1] || push || (buffer_valid[s][0] && !pop);
        buffer_valid[s][1] <= push ? buffer_valid[s][0] && (buffer_valid[s][1] || !pop) : buffer_valid[s][1] && !pop;
      end
    end

    mcl_clock_gate u_gate0 (
      .clk         (clk),
      .enable      (load[0] || (pop && buffer_valid[s][1])),
      .test_enable (test_enable),
      .gated_clk   (place_clk[0])
    );

    mcl_clock_gate u_gate1 (
      .clk         (clk),
      .enable      (load[1]),
      .test_enable (test_enable),
      .gated_clk   (place_clk[1])
    );

    always_ff @(posedge place_clk[0]) begin
      if (pop && buffer_valid[s][1]) begin
        word0_q <= word1_q;
      end else begin
        word0_q <= incoming[s];
      end
    end

    always_ff @(posedge place_clk[1]) begin
      word1_q <= incoming[s];
    end

    assign buffer_word[s][0] = word0_q;
    assign buffer_word[s][1] = word1_q;

    assert property (@(posedge clk) disable iff (!rst_n)
      !(push && buffer_valid[s][1] && !pop))
      else $error("miss buffer overflow, slice %0d", s);
  end

  // ARBITER
  // Round robin: the slice not granted last goes first when both wait.
  logic turn;   // 1: east goes first

  assign grant[0] = buffer_valid[0][0] && (!buffer_valid[1][0] || !turn);
  assign grant[1] = buffer_valid[1][0] && (!buffer_valid[0][0] || turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (grant[0]) begin
      turn <= 1'b1;
    end else if (grant[1]) begin
      turn <= 1'b0;
    end
  end

  assign table_miss_valid = |grant;
  assign table_miss_slice = grant[1];
  assign {table_miss_kind, table_miss_net, table_miss_addr} = grant[1] ? buffer_word[1][0] : buffer_word[0][0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_mreq_credit <= '0;
    end else begin
      slice_mreq_credit <= grant;
    end
  end

  // REPLIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_mrsp_valid <= '0;
    end else begin
      slice_mrsp_valid[0] <= table_reply_valid && !table_reply_slice;
      slice_mrsp_valid[1] <= table_reply_valid && table_reply_slice;
    end
  end

  always_ff @(posedge clk) begin
    slice_mrsp_status <= {2{table_reply_status}};
    slice_mrsp_id     <= {2{table_reply_id}};
  end

  // RELEASE
  logic release_clk;

  mcl_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (table_release_valid),
    .test_enable (test_enable),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_mrel_valid <= 1'b0;
    end else begin
      slice_mrel_valid <= table_release_valid;
    end
  end

  always_ff @(posedge release_clk) begin
    slice_mrel_id     <= table_release_id;
    slice_mrel_net    <= table_release_net;
    slice_mrel_prefix <= table_release_prefix;
  end

  // DRAINED REPORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_done_valid <= '0;
    end else begin
      table_done_valid <= slice_mdone_valid;
    end
  end

  always_ff @(posedge clk) begin
    table_done_id <= slice_mdone_id;
  end

  // INSTALL TAP
  logic install_clk;

  mcl_clock_gate u_install_gate (
    .clk         (clk),
    .enable      (ins_valid),
    .test_enable (test_enable),
    .gated_clk   (install_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ins_valid <= 1'b0;
      slice_ins_tick  <= 1'b0;
    end else begin
      slice_ins_valid <= ins_valid;
      slice_ins_tick  <= ins_tick;
    end
  end

  always_ff @(posedge install_clk) begin
    slice_ins_word <= ins_word;
  end

  // ASSERTIONS
  // The table registers a miss and answers it at the next edge, so every
  // miss of a slice is followed two cycles later by exactly one reply to it.
  assert property (@(posedge clk) disable iff (!rst_n)
    table_reply_valid == $past(table_miss_valid && table_miss_kind == MREQ_MISS, 2)
    && (!table_reply_valid || table_reply_slice == $past(table_miss_slice, 2)))
    else $error("reply without its miss");

endmodule
