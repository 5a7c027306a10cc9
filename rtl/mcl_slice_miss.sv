// Miss path: pending and send queue, miss channel credits and register.
module mcl_slice_miss
  import mcl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] now,

  input  logic        miss_push,
  input  logic [7:0]  miss_net,
  input  logic [31:0] miss_addr,
  input  logic [15:0] miss_handle,
  output logic        pending_full,

  input  logic        reply_pop,
  output logic [15:0] reply_handle,
  output logic [7:0]  reply_low,

  input  logic        scan_pending,
  input  logic [9:0]  scan_index,
  input  logic [15:0] scan_stamp,
  input  logic        scan_record_valid,
  output logic        scan_taken,

  input  logic        mreq_credit,
  output logic        mreq_valid,
  output logic [1:0]  mreq_kind,
  output logic [7:0]  mreq_net,
  output logic [31:0] mreq_addr
);

  // The queue is a ring with one write pointer and two read pointers: send
  // follows allocation, and reply follows send. Depth is a power of two.
  localparam int POINTER_BITS = $clog2(PENDING_DEPTH);
  localparam int CREDIT_BITS  = $clog2(MISS_CREDITS + 1);

  logic [55:0]           entries [PENDING_DEPTH];
  logic [POINTER_BITS:0] allocate_pointer;
  logic [POINTER_BITS:0] send_pointer;
  logic [POINTER_BITS:0] reply_pointer;
  logic                  send_waiting;
  logic                  credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic                  credit_ready;
  logic                  send_scan;
  logic                  send_miss;
  logic                  send;
  logic [15:0]           scan_age;
  logic                  scan_expired;
  logic                  word_clk;

  // QUEUE ENTRIES
  for (genvar i = 0; i < PENDING_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [55:0] entry;

    mcl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (miss_push & (allocate_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {miss_handle, miss_net, miss_addr};

    assign entries[i] = entry;
  end

  assign reply_handle = entries[reply_pointer[POINTER_BITS-1:0]][55:40];
  assign reply_low    = entries[reply_pointer[POINTER_BITS-1:0]][7:0];

  // POINTERS
  assign pending_full = (allocate_pointer[POINTER_BITS] != reply_pointer[POINTER_BITS]) &
                        (allocate_pointer[POINTER_BITS-1:0] == reply_pointer[POINTER_BITS-1:0]);
  assign send_waiting = send_pointer != allocate_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      send_pointer  <= '0;
      reply_pointer <= '0;
    end else begin
      if (miss_push)
        allocate_pointer <= allocate_pointer + 1'b1;
      if (send_miss)
        send_pointer <= send_pointer + 1'b1;
      if (reply_pop)
        reply_pointer <= reply_pointer + 1'b1;
    end
  end

  // CREDITS
  assign credit_ready = (credits != '0) | credit_in;
  assign send_scan    = credit_ready & scan_pending;
  assign send_miss    = credit_ready & ~scan_pending & send_waiting;
  assign send         = send_scan | send_miss;
  assign scan_taken   = send_scan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= CREDIT_BITS'(MISS_CREDITS);
    end else begin
      credit_in <= mreq_credit;
      credits   <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(send);
    end
  end

  // SCAN RESULT
  assign scan_age     = now - scan_stamp;
  assign scan_expired = scan_record_valid & (scan_age != 16'd0) & ~scan_age[15];

  // MISS CHANNEL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      mreq_valid <= 1'b0;
    else
      mreq_valid <= send;
  end

  mcl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (send_scan) begin
      mreq_kind <= scan_expired ? MREQ_EXPIRED : MREQ_LIVE;
      mreq_net  <= '0;
      mreq_addr <= {6'b0, scan_index, scan_stamp};
    end else begin
      mreq_kind <= MREQ_MISS;
      mreq_net  <= entries[send_pointer[POINTER_BITS-1:0]][39:32];
      mreq_addr <= entries[send_pointer[POINTER_BITS-1:0]][31:0];
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) reply_pop |-> reply_pointer != send_pointer);
  assert property (@(posedge clk) disable iff (!rst_n) miss_push |-> !pending_full);
  assert property (@(posedge clk) disable iff (!rst_n) credits <= CREDIT_BITS'(MISS_CREDITS));

endmodule
