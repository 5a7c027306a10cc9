// Control-plane port registers at the south end of the spine.
module mcl_ingress
  import mcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // install stream
  input  logic                    cp_ins_valid,
  output logic                    cp_ins_ready,
  input  logic [INSTALL_BITS-1:0] cp_ins_data,

  // toward the south station
  output logic                    word_valid,
  output logic [INSTALL_BITS-1:0] word_data,
  input  logic                    word_ready,
  input  logic                    fence_done,

  // request stream
  output logic                    cp_req_valid,
  input  logic                    cp_req_ready,
  output logic [63:0]             cp_req_data,

  // the word that the control plane took, one cycle later
  output logic                    taken_valid,
  output logic                    taken_notice,
  output logic [MERGE_ID_BITS-1:0] taken_id,

  // merge table queue head
  input  logic                    req_valid,
  input  logic [63:0]             req_data,
  output logic                    req_ready
);

  localparam logic [8:0] DELAY_LAST = 9'(READY_DELAY - 1);

  // INSTALL PORT REGISTERS
  // The entry under the write pointer takes the pins in every cycle that
  // shows ready, whether or not a word is offered, and the valid bit only
  // moves the pointer. Ready is shown only while that entry is free, and
  // cp_ins_valid then reaches plain flip-flops only, never a clock gate,
  // whose enable is due well before the registers' clock.
  logic                    ready_q;
  logic                    push;
  logic                    pop;
  logic                    full0;        // entry0 holds a word
  logic                    full1;        // entry1 holds a word
  logic                    write_ptr;
  logic                    read_ptr;
  logic                    load0;
  logic                    load1;
  logic                    gclk0;
  logic                    gclk1;
  logic [INSTALL_BITS-1:0] entry0;
  logic [INSTALL_BITS-1:0] entry1;

  assign cp_ins_ready = ready_q & rst_n;
  assign push         = cp_ins_valid & cp_ins_ready;
  assign word_valid   = full0 | full1;
  assign pop          = word_valid & word_ready;
  assign word_data    = read_ptr ? entry1 : entry0;
  assign load0        = cp_ins_ready & !write_ptr;
  assign load1        = cp_ins_ready & write_ptr;

  mcl_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (load0),
    .test_enable (test_enable),
    .gated_clk   (gclk0)
  );

  mcl_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (load1),
    .test_enable (test_enable),
    .gated_clk   (gclk1)
  );

  always_ff @(posedge gclk0) begin
    entry0 <= cp_ins_data;
  end

  always_ff @(posedge gclk1) begin
    entry1 <= cp_ins_data;
  end

  // Each entry has its own full flag, so that cp_ins_valid reaches a flag
  // through one set term and no counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full0     <= 1'b0;
      full1     <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
    end else begin
      full0 <= (push & !write_ptr) | (full0 & !(pop & !read_ptr));
      full1 <= (push & write_ptr) | (full1 & !(pop & read_ptr));
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // READY
  // A FENCE drops ready in the cycle after it is taken and keeps it low
  // until the engine has finished the fence, so one fence is in flight at most.
  // The terms are arranged so that the pins pass through a few gates only.
  logic [8:0] delay_count;
  logic       fence_hold;
  logic       fence_word;
  logic       fence_push;
  logic       ready_base;
  logic       full_if_push;

  assign fence_word   = cp_ins_data[143:140] == OP_FENCE;
  assign fence_push   = push & fence_word;
  assign ready_base   = (delay_count == 9'd0) & !(fence_hold & !fence_done) & !(full0 & full1 & !pop);
  assign full_if_push = (full0 ^ full1) & !pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_count <= DELAY_LAST;
      fence_hold  <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (delay_count != 9'd0) begin
        delay_count <= delay_count - 9'd1;
      end
      fence_hold <= fence_push | (fence_hold & !fence_done);
      ready_q    <= ready_base & !(push & (full_if_push | fence_word));
    end
  end

  // REQUEST PORT REGISTERS
  // Two slots in arrival order, and the port shows the older one through a
  // multiplexer. A word is written into the slot under the write pointer in
  // the cycle that it arrives, and req_ready comes from a register, because
  // the table sends only while a slot is sure to be free. cp_req_ready
  // reaches the valid flags and the read pointer only, never the 64 data
  // registers.
  logic        out_valid;     // a word is at the port
  logic        skid_valid;    // a second word waits behind it
  logic        skid_valid_next;
  logic        arrive;
  logic        out_free;
  logic        slot_write_ptr;
  logic        slot_read_ptr;
  logic        slot_load0;
  logic        slot_load1;
  logic        slot_gclk0;
  logic        slot_gclk1;
  logic [63:0] slot0;
  logic [63:0] slot1;

  assign cp_req_valid    = out_valid & rst_n;
  assign cp_req_data     = slot_read_ptr ? slot1 : slot0;
  assign arrive          = req_valid & req_ready;
  assign out_free        = !out_valid | cp_req_ready;
  assign skid_valid_next = !out_free & (skid_valid | arrive);
  assign slot_load0      = arrive & !slot_write_ptr;
  assign slot_load1      = arrive & slot_write_ptr;

  mcl_clock_gate u_slot_gate0 (
    .clk         (clk),
    .enable      (slot_load0),
    .test_enable (test_enable),
    .gated_clk   (slot_gclk0)
  );

  mcl_clock_gate u_slot_gate1 (
    .clk         (clk),
    .enable      (slot_load1),
    .test_enable (test_enable),
    .gated_clk   (slot_gclk1)
  );

  always_ff @(posedge slot_gclk0) begin
    slot0 <= req_data;
  end

  always_ff @(posedge slot_gclk1) begin
    slot1 <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid      <= 1'b0;
      skid_valid     <= 1'b0;
      req_ready      <= 1'b0;
      slot_write_ptr <= 1'b0;
      slot_read_ptr  <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | arrive;
      end
      skid_valid <= skid_valid_next;
      req_ready  <= !skid_valid_next;
      if (arrive) begin
        slot_write_ptr <= !slot_write_ptr;
      end
      if (out_valid && cp_req_ready) begin
        slot_read_ptr <= !slot_read_ptr;
      end
    end
  end

  // TAKEN WORD
  // The table and the scanner count a word as gone one cycle after the
  // control plane takes it. cp_req_ready reaches the taken flag alone, and the
  // kind and id load whenever a word is at the port.
  logic port_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= out_valid & cp_req_ready;
    end
  end

  mcl_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (test_enable),
    .gated_clk   (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    taken_notice <= cp_req_data[63:62] == REQ_EXPIRED;
    taken_id     <= cp_req_data[48 +: MERGE_ID_BITS];
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !(full0 & full1));
  assert property (@(posedge clk) disable iff (!rst_n) arrive |-> !skid_valid);
  assert property (@(posedge clk) disable iff (!rst_n) fence_push |-> !fence_hold);

endmodule
