// TTL scanner: time base and expiry scan slots.
module mcl_ttl_scanner (
  input  logic        clk,
  input  logic        rst_n,

  // configuration
  input  logic        scan_enable,
  input  logic [23:0] tick_div,
  input  logic [7:0]  scan_interval,

  // merge table
  input  logic        scan_answer,
  input  logic        notice_queued,

  // install engine
  output logic        slot_valid,
  output logic [9:0]  slot_index,
  input  logic        slot_take,
  output logic        tick,

  // status
  output logic [15:0] time_stamp
);

  // TIME BASE
  // count runs from 2 and the period ends at the edge after it reaches
  // TICK_DIV, so the compare result is registered before it selects the
  // reload. The compare is a bound rather than an equality, so lowering
  // TICK_DIV below the count ends the period at once.
  logic [23:0] count;
  logic        due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 24'd2;
      due        <= 1'b0;
      tick       <= 1'b0;
      time_stamp <= 16'd0;
    end else begin
      due  <= !due & (count >= tick_div);
      tick <= due;
      if (due) begin
        count      <= 24'd2;
        time_stamp <= time_stamp + 16'd1;
      end else begin
        count <= count + 24'd1;
      end
    end
  end

  // SCAN SLOTS
  // The answer is registered before it frees the next slot, which also covers
  // a notice_queued that rises one cycle after the answer.
  logic       outstanding;
  logic       answer_seen;
  logic [7:0] wait_count;

  assign slot_valid = scan_enable & !outstanding & (wait_count[7:1] == 7'd0) & !notice_queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      answer_seen <= 1'b0;
      wait_count  <= 8'd0;
      slot_index  <= 10'd0;
    end else begin
      answer_seen <= scan_answer;
      if (slot_take) begin
        outstanding <= 1'b1;
      end else if (answer_seen) begin
        outstanding <= 1'b0;
      end
      if (slot_take) begin
        wait_count <= scan_interval;
      end else if (wait_count != 8'd0) begin
        wait_count <= wait_count - 8'd1;
      end
      if (slot_take) begin
        slot_index <= slot_index + 10'd1;
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) slot_take |-> slot_valid);

endmodule
