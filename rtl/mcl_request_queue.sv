// Request queue of the merge table: resolution requests and expiry notices in issue order.
module mcl_request_queue
  import mcl_pkg::*;
#(
  parameter int DEPTH   = MERGE_ENTRIES,
  parameter int ID_BITS = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // BATCH FROM THE TABLE, NOTICE FIRST
  input  logic                     notice_valid,
  input  logic [25:0]              notice_data,      // record index and stamp
  input  logic [3:0]               resolve_valid,    // filled from bit 0
  input  logic [3:0][ID_BITS-1:0]  resolve_id,

  // ENTRY OF THE WORD AT THE HEAD
  output logic [ID_BITS-1:0]       lookup_id,
  input  logic [7:0]               lookup_net,
  input  logic [31:0]              lookup_addr,

  // REQUEST STREAM
  output logic                     req_valid,
  output logic [63:0]              req_data,
  input  logic                     req_ready,

  // THE WORD THAT THE CONTROL PLANE TOOK, REGISTERED AT THE PORT
  input  logic                     taken_valid,
  input  logic                     taken_notice,
  input  logic [MERGE_ID_BITS-1:0] taken_id,

  output logic                     sent_valid,       // a resolution word was taken at the port
  output logic [MERGE_ID_BITS-1:0] sent_id,
  output logic                     notice_queued,    // a notice waits here or at the port
  output logic [5:0]               queue_count       // words not yet taken at the port
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int TOTAL_BITS = $clog2(DEPTH + 2);
  localparam int TAG_BITS   = ID_BITS + 1;

  // INPUT REGISTER
  logic                     batch_notice;
  logic [3:0]               batch_resolve;
  logic [3:0][ID_BITS-1:0]  batch_id;
  logic [25:0]              notice_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_notice  <= 1'b0;
      batch_resolve <= '0;
    end else begin
      batch_notice  <= notice_valid;
      batch_resolve <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    batch_id <= resolve_id;
  end

  // At most one notice waits, so one register holds its data until it leaves.
  logic notice_clk;

  mcl_clock_gate u_notice_gate (
    .clk         (clk),
    .enable      (notice_valid),
    .test_enable (test_enable),
    .gated_clk   (notice_clk)
  );

  always_ff @(posedge notice_clk) begin
    notice_word <= notice_data;
  end

  // WRITE LIST
  logic [3:0]                write_valid;
  logic [3:0][TAG_BITS-1:0]  write_tag;         // notice flag and merge id
  logic [4:0]                write_total;       // one-hot count

  always_comb begin
    if (batch_notice) begin
      write_valid  = {batch_resolve[2:0], 1'b1};
      write_tag[0] = {1'b1, ID_BITS'(0)};
      for (int j = 1; j < 4; j++) begin
        write_tag[j] = {1'b0, batch_id[j-1]};
      end
    end else begin
      write_valid = batch_resolve;
      for (int j = 0; j < 4; j++) begin
        write_tag[j] = {1'b0, batch_id[j]};
      end
    end
  end

  always_comb begin
    write_total = 5'b00001;
    for (int j = 0; j < 4; j++) begin
      if (write_valid[j]) begin
        write_total = write_total << 1;
      end
    end
  end

  // SLOTS
  logic [DEPTH-1:0]                tail;      // one-hot
  logic [DEPTH-1:0]                head;      // one-hot
  logic [DEPTH-1:0][TAG_BITS-1:0]  slot_tag;
  logic [COUNT_BITS-1:0]           stored;
  logic [COUNT_BITS-1:0]           stored_next;
  logic [DEPTH-1:0]                tail_next;
  logic [TAG_BITS-1:0]             head_tag;
  logic                            pop;
  logic [2:0]                      write_count;

  always_comb begin
    write_count = '0;
    for (int n = 1; n <= 4; n++) begin
      if (write_total[n]) begin
        write_count = 3'(n);
      end
    end
  end

  assign pop = stored != '0 && (!req_valid || req_ready);

  always_comb begin
    tail_next = '0;
    for (int n = 0; n <= 4; n++) begin
      if (write_total[n]) begin
        for (int s = 0; s < DEPTH; s++) begin
          tail_next[s] = tail_next[s] | tail[(s - n + DEPTH) % DEPTH];
        end
      end
    end
  end

  assign stored_next = stored + COUNT_BITS'(write_count) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail   <= DEPTH'(1);
      head   <= DEPTH'(1);
      stored <= '0;
    end else begin
      tail   <= tail_next;
      stored <= stored_next;
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      for (int j = 0; j < 4; j++) begin
        if (write_valid[j] && tail[(s - j + DEPTH) % DEPTH]) begin
          slot_tag[s] <= write_tag[j];
        end
      end
    end
  end

  always_comb begin
    head_tag = '0;
    for (int s = 0; s < DEPTH; s++) begin
      if (head[s]) begin
        head_tag = head_tag | slot_tag[s];
      end
    end
  end

  assign lookup_id = head_tag[ID_BITS-1:0];

  // HEAD REGISTER
  // The word is formatted as it loads, so the request stream leaves from a
  // register on its way to the south end. Bits 61:53 are always zero.
  logic         head_clk;
  logic [1:0]   head_kind;
  logic [52:0]  head_word;

  mcl_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_tag[ID_BITS]) begin
      head_kind <= REQ_EXPIRED;
      head_word <= {11'b0, notice_word[25:16], 16'b0, notice_word[15:0]};
    end else begin
      head_kind <= REQ_RESOLVE;
      head_word <= {5'(head_tag[ID_BITS-1:0]), lookup_net, 8'b0, lookup_addr};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= pop || (req_valid && !req_ready);
    end
  end

  assign req_data = {head_kind, 9'b0, head_word};

  // STATUS
  // A word leaves the count, its entry's queued flag and the scan's hold when
  // the control plane takes it at the port, not when it moves into the port's
  // two slots.
  logic [TOTAL_BITS-1:0] word_total;       // from the slots to the port

  assign sent_valid = taken_valid && !taken_notice;
  assign sent_id    = taken_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_queued <= 1'b0;
      word_total    <= '0;
    end else begin
      if (notice_valid) begin
        notice_queued <= 1'b1;
      end else if (taken_valid && taken_notice) begin
        notice_queued <= 1'b0;
      end
      word_total <= word_total + TOTAL_BITS'(write_count) - TOTAL_BITS'(taken_valid);
    end
  end

  assign queue_count = 6'(word_total);

  // ASSERTIONS
  // Every resolution word belongs to an entry that stays queued, and so is
  // not freed, until the control plane has taken the word, and the scanner
  // keeps one notice at most until it is taken, so the input register, the
  // slots, the head register and the port's two slots hold at most DEPTH + 1
  // words together. The head register is empty after an edge only if the
  // slots were empty before it, so the slots never need more than DEPTH places.
  assert property (@(posedge clk) disable iff (!rst_n)
    32'(stored) + 32'(write_count) <= DEPTH + 32'(pop))
    else $error("request queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n)
    32'(word_total) + 32'(write_count) <= DEPTH + 1)
    else $error("more than DEPTH + 1 request words");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(batch_notice && batch_resolve[3]))
    else $error("expiry notice with four resolutions in one batch");

  // The count also holds the words in the port's slots and the one whose
  // transfer is in the port's register.
  assert property (@(posedge clk) disable iff (!rst_n)
    32'(word_total) >= 32'(stored) + 32'(req_valid))
    else $error("queue count out of step");

  assert property (@(posedge clk) disable iff (!rst_n)
    taken_valid |-> word_total != '0 && (!taken_notice || notice_queued))
    else $error("word taken at the port that the queue does not hold");

endmodule
