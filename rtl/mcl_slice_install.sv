// Install register, hold control and the slice's time stamp.
module mcl_slice_install
  import mcl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ins_valid,
  input  logic [143:0] ins_word,
  input  logic         ins_tick,

  output logic         hold_next,      // the next edge is a hold edge
  output logic         held,           // the previous edge was a hold edge
  output logic         first_hold,
  output logic         advance,

  output logic         scan_read,      // this edge reads a record bank for a scan
  output logic [7:0]   target_node,    // memory taken by the install word this edge
  output logic [3:0]   target_record,
  output logic         target_write,
  output logic [1:0]   target_bank,
  output logic [7:0]   target_address,
  output logic [127:0] target_data,

  output logic [15:0]  now
);

  logic [3:0]   opcode;
  logic         is_write_next;
  logic         is_scan_next;
  logic         is_write;
  logic         is_scan;
  logic         tick;
  logic         hold;           // this edge is a hold edge
  logic [3:0]   target_select;
  logic         word_clk;

  // DECODE
  assign opcode        = ins_word[143:140];
  assign is_write_next = ins_valid & (opcode == OP_WRITE);
  assign is_scan_next  = ins_valid & (opcode == OP_SCAN);
  assign hold_next     = is_write_next | is_scan_next;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold     <= 1'b0;
      held     <= 1'b0;
      is_write <= 1'b0;
      is_scan  <= 1'b0;
      tick     <= 1'b0;
    end else begin
      hold     <= hold_next;
      held     <= hold;
      is_write <= is_write_next;
      is_scan  <= is_scan_next;
      tick     <= ins_tick;
    end
  end

  assign advance    = ~hold;
  assign first_hold = hold & ~held;

  // WORD REGISTER
  mcl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (hold_next),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    target_select  <= ins_word[139:136];
    target_address <= ins_word[135:128];
    target_data    <= ins_word[127:0];
  end

  // TARGET
  always_comb begin
    target_node   = '0;
    target_record = '0;
    for (int k = 0; k < 8; k++)
      target_node[k] = hold & is_write & (target_select == 4'(k));
    for (int b = 0; b < 4; b++)
      target_record[b] = hold & (is_write | is_scan) & (target_select == 4'(8 + b));
  end

  assign target_write = is_write;
  assign target_bank  = target_select[1:0];
  assign scan_read    = hold & is_scan & target_select[3] & ~target_select[2];

  // TIME STAMP
  always_ff @(posedge clk) begin
    if (!rst_n)
      now <= '0;
    else if (tick)
      now <= now + 16'd1;
  end

endmodule
