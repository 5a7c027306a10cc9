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
  output logic [1:0]              held_words,   // request words in the output and skid registers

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
  logic [1:0]              count;
  logic [1:0]              count_next;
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
  assign word_valid   = count != 2'd0;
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

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
    end else begin
      count <= count_next;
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
  assign ready_base   = (delay_count == 9'd0) & !(fence_hold & !fence_done) & !((count == 2'd2) & !pop);
  assign full_if_push = (count == 2'd1) & !pop;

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
  // The output register drives the pins. The skid register takes the word
  // that the table sends in the cycle after the output stalls, so req_ready
  // can come from a register. cp_req_ready selects the output register's
  // data instead of its clock gate, for the same reason as cp_ins_valid, and
  // the skid register loads every arriving word, which is read only when it
  // was left behind by a stall.
  logic        out_valid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        arrive;
  logic        out_free;
  logic        out_load;
  logic        skid_load;
  logic        out_gclk;
  logic        skid_gclk;
  logic [63:0] skid_data;

  assign cp_req_valid    = out_valid & rst_n;
  assign held_words      = {1'b0, out_valid} + {1'b0, skid_valid};
  assign arrive          = req_valid & req_ready;
  assign out_free        = !out_valid | cp_req_ready;
  assign out_load        = skid_valid | arrive;
  assign skid_load       = arrive;
  assign skid_valid_next = !out_free & (skid_valid | arrive);

  mcl_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_gclk)
  );

  mcl_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (out_free) begin
      cp_req_data <= skid_valid ? skid_data : req_data;
    end
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= req_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | arrive;
      end
      skid_valid <= skid_valid_next;
      req_ready  <= !skid_valid_next;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n) arrive |-> !skid_valid);
  assert property (@(posedge clk) disable iff (!rst_n) fence_push |-> !fence_hold);

endmodule
