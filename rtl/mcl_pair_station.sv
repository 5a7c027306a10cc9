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
  // MISS_CREDITS words per slice, oldest in place 0, one for each credit. A
  // word's credit comes back four edges after it was sent, so four places let
  // a slice send in every cycle while its pair partner is idle.
  localparam int PLACES = MISS_CREDITS;

  logic [1:0][PLACES-1:0]          buffer_valid;   // thermometer from place 0
  logic [1:0][WORD_BITS-1:0]       incoming;
  logic [1:0]                      grant;
  logic [1:0]                      front_valid;    // place 0 after the next edge
  logic [1:0][WORD_BITS-1:0]       front_word;

  for (genvar s = 0; s < 2; s++) begin : g_buffer
    logic                             push;
    logic                             pop;
    logic [PLACES:0]                  valid_ext;
    logic [PLACES-1:0]                after_pop;
    logic [PLACES-1:0]                load;
    logic [PLACES-1:0]                shift;
    logic [PLACES-1:0]                valid_next;
    logic [PLACES-1:0]                place_clk;
    logic [PLACES:0][WORD_BITS-1:0]   word_ext;
    logic [PLACES-1:0][WORD_BITS-1:0] word_next;
    logic [PLACES-1:0][WORD_BITS-1:0] word_q;

    assign incoming[s] = {slice_mreq_kind[s], slice_mreq_net[s], slice_mreq_addr[s]};
    assign push        = slice_mreq_valid[s];
    assign pop         = grant[s];
    assign valid_ext   = {1'b0, buffer_valid[s]};
    assign word_ext    = {WORD_BITS'(0), word_q};

    // A pop moves every word down one place, and a new word goes into the
    // first place that is free after the move.
    for (genvar p = 0; p < PLACES; p++) begin : g_place
      assign after_pop[p]  = pop ? valid_ext[p+1] : valid_ext[p];
      assign shift[p]      = pop && valid_ext[p+1];
      assign valid_next[p] = after_pop[p] || load[p];
      assign word_next[p]  = shift[p] ? word_ext[p+1] : load[p] ? incoming[s] : word_q[p];

      if (p == 0) begin : g_first
        assign load[p] = push && !after_pop[p];
      end else begin : g_later
        assign load[p] = push && !after_pop[p] && after_pop[p-1];
      end

      mcl_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[p] || shift[p]),
        .test_enable (test_enable),
        .gated_clk   (place_clk[p])
      );

      always_ff @(posedge place_clk[p]) begin
        word_q[p] <= word_next[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[s] <= '0;
      end else begin
        buffer_valid[s] <= valid_next;
      end
    end

    assign front_valid[s] = valid_next[0];
    assign front_word[s]  = word_next[0];

    assert property (@(posedge clk) disable iff (!rst_n)
      !(push && buffer_valid[s][PLACES-1] && !pop))
      else $error("miss buffer overflow, slice %0d", s);
  end

  // ARBITER
  // Round robin: the slice not granted last goes first when both wait.
  // The grant of the next cycle is formed from the next state of the
  // buffers and registered with the word that it selects, so the miss
  // leaves for the table from registers and has the whole cycle for the
  // spine and the first compare. The reset clears only the valid bit, and
  // the slice and word registers are read only while it is set.
  logic       turn;        // 1: east goes first
  logic       turn_next;
  logic [1:0] grant_next;

  assign grant[0] = buffer_valid[0][0] && (!buffer_valid[1][0] || !turn);
  assign grant[1] = buffer_valid[1][0] && (!buffer_valid[0][0] || turn);

  always_comb begin
    if (grant[0]) begin
      turn_next = 1'b1;
    end else if (grant[1]) begin
      turn_next = 1'b0;
    end else begin
      turn_next = turn;
    end
  end

  assign grant_next[0] = front_valid[0] && (!front_valid[1] || !turn_next);
  assign grant_next[1] = front_valid[1] && (!front_valid[0] || turn_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn             <= 1'b0;
      table_miss_valid <= 1'b0;
    end else begin
      turn             <= turn_next;
      table_miss_valid <= |grant_next;
    end
  end

  // These load in every cycle. A clock gate would need its enable, which
  // follows the slices' miss valid, well before the registers' clock edge.
  always_ff @(posedge clk) begin
    table_miss_slice                                   <= grant_next[1];
    {table_miss_kind, table_miss_net, table_miss_addr} <= grant_next[1] ? front_word[1] : front_word[0];
  end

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
