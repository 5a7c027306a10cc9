// Parked packet lists: merge replies, parks, release queue and drain.
module mcl_slice_list
  import mcl_pkg::*;
  import mcl_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mrsp_valid,
  input  logic [1:0]  mrsp_status,
  input  logic [4:0]  mrsp_id,
  input  logic [15:0] reply_handle,    // oldest pending miss
  input  logic [7:0]  reply_low,
  output logic        reply_pop,
  output logic        token_push,
  output logic [15:0] token_handle,

  input  logic        mrel_valid,
  input  logic [4:0]  mrel_id,
  input  logic [7:0]  mrel_net,
  input  logic [23:0] mrel_prefix,

  output logic        list_enable,
  output logic        list_write,
  output logic [7:0]  list_address,
  output logic [31:0] list_write_data,
  input  logic [31:0] list_read_data,

  input  logic        drain_pop,
  output logic        drain_waiting,
  output logic        drain_waiting_next,
  output key_t        drain_key,

  output logic        mdone_valid,
  output logic [4:0]  mdone_id
);

  localparam int ID_BITS    = $clog2(MERGE_ENTRIES);
  localparam int QUEUE_BITS = $clog2(MERGE_ENTRIES + 1);
  localparam int ROWS       = 1 << ID_BITS;   // rows that an id can reach

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    FINISH
  } drain_state_t;

  logic [ID_BITS-1:0]    reply_id;
  logic                  exists_after;
  logic                  wants_park;
  logic                  slots_enough;
  logic                  park_next;

  logic                  park_valid;
  logic [ID_BITS-1:0]    park_id;
  logic [15:0]           park_handle;
  logic [7:0]            park_low;
  logic                  park_first;
  logic [7:0]            park_slot;
  logic [7:0]            park_next_slot;

  logic [MERGE_ENTRIES-1:0] exists;
  logic [ROWS-1:0]       exists_row;
  logic [7:0]            heads [ROWS];
  logic [7:0]            tails [ROWS];

  logic [7:0]            spare_first;
  logic [7:0]            spare_second;
  logic [1:0]            spares;
  logic [1:0]            spares_next;

  logic [36:0]           releases [ROWS];
  logic [ID_BITS-1:0]    release_write;
  logic [ID_BITS-1:0]    release_read;
  logic [QUEUE_BITS-1:0] release_count;
  logic [4:0]            release_id;
  logic [ID_BITS-1:0]    release_index;

  drain_state_t          state;
  logic [ID_BITS-1:0]    drain_index;
  logic [4:0]            drain_id;
  logic [7:0]            drain_net;
  logic [23:0]           drain_prefix;
  logic                  drain_clk;
  logic                  start;
  logic                  start_walk;
  logic                  last_read;
  logic [7:0]            walk_pointer;
  logic [7:0]            end_slot;
  logic [7:0]            walk_address;
  logic                  at_end;
  logic                  drain_read;
  logic                  finish;
  logic                  report;

  logic [15:0]           fifo_handle [2];
  logic [7:0]            fifo_low [2];
  logic [1:0]            fifo_count;
  logic [1:0]            fifo_count_next;
  logic                  fifo_write;
  logic                  fifo_read;

  // REPLY
  // A reply is parked or turned into a token at the edge that registers it,
  // because lkp_req_ready for the token's cycle is loaded at that edge too.
  assign reply_id     = mrsp_id[ID_BITS-1:0];
  assign exists_after = exists_row[reply_id] | (park_valid & (park_id == reply_id));
  assign wants_park   = (mrsp_status == MRSP_NEW) | (mrsp_status == MRSP_MERGED);
  assign slots_enough = exists_after ? (spares_next != 2'd0) : (spares_next == 2'd2);
  assign park_next    = mrsp_valid & wants_park & slots_enough;
  assign reply_pop    = mrsp_valid;
  assign token_push   = mrsp_valid & ~(wants_park & slots_enough);
  assign token_handle = reply_handle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      park_valid <= 1'b0;
    else
      park_valid <= park_next;
  end

  always_ff @(posedge clk) begin
    if (park_next) begin
      park_first  <= ~exists_after;
      park_id     <= reply_id;
      park_handle <= reply_handle;
      park_low    <= reply_low;
    end
  end

  // PARK
  // The tail slot of a list is allocated but empty, so a park is one write:
  // the packet goes into the tail, and a fresh slot becomes the new tail.
  assign park_slot      = park_first ? spare_first : tails[park_id];
  assign park_next_slot = park_first ? spare_second : spare_first;

  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_id
    logic       pointer_clk;
    logic [7:0] head;
    logic [7:0] tail;

    mcl_clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (park_valid & (park_id == ID_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      if (park_first)
        head <= spare_first;
      tail <= park_next_slot;
    end

    assign heads[i] = head;
    assign tails[i] = tail;
  end

  // ROWS PAST THE LAST ID
  // With MERGE_ENTRIES below a power of two, an id can name a row that does not exist. Such a row reads
  // as zero, so no table read is unknown; the checks below show that no such id arrives.
  assign exists_row = ROWS'(exists);

  for (genvar i = MERGE_ENTRIES; i < ROWS; i++) begin : g_pad
    assign heads[i]    = '0;
    assign tails[i]    = '0;
    assign releases[i] = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exists <= '0;
    end else begin
      if (finish)
        exists[drain_index] <= 1'b0;
      if (park_valid)
        exists[park_id] <= 1'b1;
    end
  end

  // FREE SLOTS
  mcl_slice_slots u_slots (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .take_one     (park_valid & ~park_first),
    .take_two     (park_valid & park_first),
    .free         (drain_read | finish),
    .free_slot    (walk_address),
    .spare_first  (spare_first),
    .spare_second (spare_second),
    .spares       (spares),
    .spares_next  (spares_next)
  );

  // LIST MEMORY
  // Parks take the memory first, and a drain read waits for a free cycle.
  assign list_enable     = park_valid | drain_read;
  assign list_write      = park_valid;
  assign list_address    = park_valid ? park_slot : walk_address;
  assign list_write_data = {park_handle, park_low, park_next_slot};

  // RELEASE QUEUE
  for (genvar i = 0; i < MERGE_ENTRIES; i++) begin : g_release
    logic        entry_clk;
    logic [36:0] entry;

    mcl_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (mrel_valid & (release_write == ID_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {mrel_id, mrel_net, mrel_prefix};

    assign releases[i] = entry;
  end

  assign release_id    = releases[release_read][36:32];
  assign release_index = release_id[ID_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_write <= '0;
      release_read  <= '0;
      release_count <= '0;
    end else begin
      if (mrel_valid)
        release_write <= (release_write == ID_BITS'(MERGE_ENTRIES - 1)) ? '0 : release_write + 1'b1;
      if (start)
        release_read <= (release_read == ID_BITS'(MERGE_ENTRIES - 1)) ? '0 : release_read + 1'b1;
      release_count <= release_count + QUEUE_BITS'(mrel_valid) - QUEUE_BITS'(start);
    end
  end

  // DRAIN
  // A release waits while a park is registered, so a reply that arrived
  // with it is on the list before the list is read.
  assign start      = (state == IDLE) & (release_count != '0) & ~park_valid;
  assign start_walk = start & exists_row[release_index];

  assign walk_address = last_read ? list_read_data[7:0] : walk_pointer;
  assign at_end       = walk_address == end_slot;
  assign drain_read   = (state == WALK) & ~park_valid & ~at_end & (fifo_count_next <= 2'd1);
  assign finish       = (state == WALK) & at_end;
  assign report       = (start & ~start_walk) | ((state == FINISH) & (fifo_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      last_read <= 1'b0;
    end else begin
      last_read <= drain_read;
      case (state)
        IDLE: begin
          if (start_walk)
            state <= WALK;
        end
        WALK: begin
          if (finish)
            state <= FINISH;
        end
        FINISH: begin
          if (fifo_count == 2'd0)
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  mcl_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk)
    {drain_id, drain_net, drain_prefix} <= releases[release_read];

  assign drain_index = drain_id[ID_BITS-1:0];

  always_ff @(posedge clk) begin
    if (start_walk) begin
      walk_pointer <= heads[release_index];
      end_slot     <= tails[release_index];
    end else if (last_read) begin
      walk_pointer <= list_read_data[7:0];
    end
  end

  // DRAINED PACKETS
  assign fifo_count_next = fifo_count + 2'(last_read) - 2'(drain_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write <= 1'b0;
      fifo_read  <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (last_read)
        fifo_write <= ~fifo_write;
      if (drain_pop)
        fifo_read <= ~fifo_read;
    end
  end

  always_ff @(posedge clk) begin
    if (last_read) begin
      fifo_handle[fifo_write] <= list_read_data[31:16];
      fifo_low[fifo_write]    <= list_read_data[15:8];
    end
  end

  assign drain_waiting      = fifo_count != 2'd0;
  assign drain_waiting_next = fifo_count_next != 2'd0;

  always_comb begin
    drain_key.token  = 1'b0;
    drain_key.net    = drain_net;
    drain_key.addr   = {drain_prefix, fifo_low[fifo_read]};
    drain_key.handle = fifo_handle[fifo_read];
  end

  // DRAINED REPORT
  always_ff @(posedge clk) begin
    if (!rst_n)
      mdone_valid <= 1'b0;
    else
      mdone_valid <= report;
  end

  always_ff @(posedge clk) begin
    if (report)
      mdone_id <= (state == FINISH) ? drain_id : release_id;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) mrsp_valid |-> int'(mrsp_id) < MERGE_ENTRIES);
  assert property (@(posedge clk) disable iff (!rst_n) mrel_valid |-> int'(mrel_id) < MERGE_ENTRIES);
  assert property (@(posedge clk) disable iff (!rst_n) int'(release_read) < MERGE_ENTRIES);
  assert property (@(posedge clk) disable iff (!rst_n) start |-> int'(release_index) < MERGE_ENTRIES);
  assert property (@(posedge clk) disable iff (!rst_n) state != IDLE |-> int'(drain_index) < MERGE_ENTRIES);
  assert property (@(posedge clk) disable iff (!rst_n) mrel_valid |-> release_count < QUEUE_BITS'(MERGE_ENTRIES) || start);
  assert property (@(posedge clk) disable iff (!rst_n) fifo_count_next <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) drain_pop |-> drain_waiting);
  assert property (@(posedge clk) disable iff (!rst_n) park_valid |-> park_first == !exists_row[park_id]);
  assert property (@(posedge clk) disable iff (!rst_n) park_valid && park_first |-> spares == 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) park_valid && !park_first |-> spares != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(finish && park_valid && park_id == drain_index));

endmodule
