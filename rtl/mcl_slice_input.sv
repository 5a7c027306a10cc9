// Stage 0 input register, unparked token queue and the lookup ready register.
module mcl_slice_input
  import mcl_pkg::*;
  import mcl_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        hold_next,
  input  logic        clear_next,

  input  logic        lkp_req_valid,
  input  logic [7:0]  lkp_req_net,
  input  logic [31:0] lkp_req_addr,
  input  logic [15:0] lkp_req_handle,
  output logic        lkp_req_ready,

  input  logic        token_push,
  input  logic [15:0] token_handle,

  input  logic        drain_waiting,        // a released packet waits now
  input  logic        drain_waiting_next,   // one waits after this edge
  input  key_t        drain_key,
  output logic        drain_pop,

  output logic        stage_valid,
  output key_t        stage_key
);

  localparam int TOKEN_BITS = $clog2(PENDING_DEPTH);

  logic [15:0]         token_handles [PENDING_DEPTH];
  logic [TOKEN_BITS:0] token_count;
  logic [TOKEN_BITS:0] token_count_next;
  logic [TOKEN_BITS-1:0] token_write;
  logic [TOKEN_BITS-1:0] token_read;
  logic                token_pop;
  logic                request_take;
  logic                ready;
  logic                stage_load;
  logic                stage_clk;
  key_t                stage_next;

  // SOURCE
  // Tokens go first, then released packets. Ready was computed one cycle
  // ahead from the same queues, so it is high only when both are empty.
  assign token_pop    = advance & (token_count != '0);
  assign drain_pop    = advance & (token_count == '0) & drain_waiting;
  assign request_take = lkp_req_valid & ready;
  assign stage_load   = token_pop | drain_pop | request_take;

  always_comb begin
    stage_next.token  = 1'b0;
    stage_next.net    = lkp_req_net;
    stage_next.addr   = lkp_req_addr;
    stage_next.handle = lkp_req_handle;
    if (token_pop) begin
      stage_next.token  = 1'b1;
      stage_next.handle = token_handles[token_read];
    end else if (drain_pop) begin
      stage_next = drain_key;
    end
  end

  // STAGE 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (advance)
      stage_valid <= stage_load;
  end

  mcl_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk)
    stage_key <= stage_next;

  // TOKEN QUEUE
  for (genvar i = 0; i < PENDING_DEPTH; i++) begin : g_token
    logic        entry_clk;
    logic [15:0] handle;

    mcl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (token_push & (token_write == TOKEN_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      handle <= token_handle;

    assign token_handles[i] = handle;
  end

  assign token_count_next = token_count + (TOKEN_BITS + 1)'(token_push) - (TOKEN_BITS + 1)'(token_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count <= '0;
      token_write <= '0;
      token_read  <= '0;
    end else begin
      token_count <= token_count_next;
      if (token_push)
        token_write <= token_write + 1'b1;
      if (token_pop)
        token_read <= token_read + 1'b1;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= ~clear_next & ~hold_next & (token_count_next == '0) & ~drain_waiting_next;
  end

  assign lkp_req_ready = ready & rst_n;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) ready |-> advance && token_count == '0 && !drain_waiting);
  assert property (@(posedge clk) disable iff (!rst_n) token_push |-> token_count < (TOKEN_BITS + 1)'(PENDING_DEPTH) || token_pop);

endmodule
