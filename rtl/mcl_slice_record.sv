// Record read, expiry check and response register, stages 17 to 20.
module mcl_slice_record
  import mcl_pkg::*;
  import mcl_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         first_hold,
  input  logic         held,
  input  logic [15:0]  now,

  input  logic         up_valid,
  input  key_t         up_key,
  input  logic         up_found,
  input  logic [9:0]   up_best,

  output logic [3:0]   record_read,
  output logic [7:0]   record_address,
  input  logic [3:0][127:0] record_data,

  input  logic         pending_full,
  output logic         miss_push,
  output logic [7:0]   miss_net,
  output logic [31:0]  miss_addr,
  output logic [15:0]  miss_handle,

  output logic         lkp_rsp_valid,
  output logic [15:0]  lkp_rsp_handle,
  output logic [1:0]   lkp_rsp_status,
  output logic [127:0] lkp_rsp_record
);

  logic         index_valid;
  key_t         index_key;
  logic         index_found;
  logic [9:0]   index_best;
  logic         index_clk;
  logic         read_valid;
  key_t         read_key;
  logic         read_found;
  logic [1:0]   read_bank;
  logic         read_clk;
  logic [127:0] bank_word;
  logic [127:0] side;
  logic         side_clk;
  logic         check_valid;
  key_t         check_key;
  logic         check_found;
  logic         check_key_clk;
  logic [127:0] record;
  logic         record_clk;
  logic [15:0]  age;
  logic         expired;
  logic         hit;
  logic         miss;
  logic         respond;
  logic         response_clk;

  // STAGE 17
  always_ff @(posedge clk) begin
    if (!rst_n)
      index_valid <= 1'b0;
    else if (advance)
      index_valid <= up_valid;
  end

  mcl_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (advance & up_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_key   <= up_key;
    index_found <= up_found;
    index_best  <= up_best;
  end

  // RECORD READ
  always_comb begin
    for (int b = 0; b < 4; b++)
      record_read[b] = index_valid & index_found & (index_best[9:8] == 2'(b));
  end

  assign record_address = index_best[7:0];

  // STAGE 18
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (advance)
      read_valid <= index_valid;
  end

  mcl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance & index_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_key   <= index_key;
    read_found <= index_found;
    read_bank  <= index_best[9:8];
  end

  assign bank_word = record_data[read_bank];

  // SIDE REGISTER
  mcl_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (first_hold & read_valid & read_found),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk)
    side <= bank_word;

  // STAGE 19
  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else if (advance)
      check_valid <= read_valid;
  end

  mcl_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (advance & read_valid),
    .test_enable (scan_en),
    .gated_clk   (check_key_clk)
  );

  always_ff @(posedge check_key_clk) begin
    check_key   <= read_key;
    check_found <= read_found;
  end

  mcl_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (advance & read_valid & read_found),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk)
    record <= held ? side : bank_word;

  // EXPIRY CHECK
  assign age     = now - record[STAMP_LSB +: 16];
  assign expired = (age != 16'd0) & ~age[15];
  assign hit     = check_found & record[VALID_BIT] & ~expired;
  assign miss    = check_valid & ~check_key.token & ~hit;
  assign respond = check_valid & (check_key.token | hit | pending_full);

  // MISS PATH
  assign miss_push = advance & miss & ~pending_full;
  assign miss_net    = check_key.net;
  assign miss_addr   = check_key.addr;
  assign miss_handle = check_key.handle;

  // STAGE 20
  always_ff @(posedge clk) begin
    if (!rst_n)
      lkp_rsp_valid <= 1'b0;
    else
      lkp_rsp_valid <= advance & respond;
  end

  mcl_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (advance & respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    lkp_rsp_handle <= check_key.handle;
    if (hit) begin
      lkp_rsp_status <= record[NEGATIVE_BIT] ? RSP_NEGATIVE : RSP_HIT;
      lkp_rsp_record <= record;
    end else begin
      lkp_rsp_status <= RSP_UNPARKED;
      lkp_rsp_record <= '0;
    end
  end

endmodule
