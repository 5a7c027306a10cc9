// Trie level 7: the leaf read and final best match, stages 15 and 16.
module mcl_slice_leaf
  import mcl_slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        first_hold,
  input  logic        held,

  input  logic        up_valid,
  input  key_t        up_key,
  input  logic        up_read,
  input  logic        up_found,
  input  logic [9:0]  up_best,

  input  logic [63:0] node_data,

  output logic        down_valid,
  output key_t        down_key,
  output logic        next_found,
  output logic [9:0]  next_best
);

  logic        read_valid;
  key_t        read_key;
  logic        read_alive;
  logic        read_found;
  logic [9:0]  read_best;
  logic        read_clk;
  logic        down_alive;
  logic        down_found;
  logic [9:0]  down_best;
  logic        down_clk;
  logic [15:0] summary;
  logic [15:0] side;
  logic [15:0] word;
  logic        side_clk;
  logic        word_clk;
  logic        internal_hit;
  logic [9:0]  result_base;
  logic [4:0]  internal_below;
  logic        match;

  // STAGE 15
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (advance)
      read_valid <= up_valid;
  end

  mcl_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance & up_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_key   <= up_key;
    read_alive <= up_read;
    read_found <= up_found;
    read_best  <= up_best;
  end

  // LEAF SUMMARY
  always_comb begin
    logic [5:0] leaf;
    leaf    = leaf_match(node_data[30:0], nibble(read_key.addr, 7));
    summary = {leaf[5], node_data[LEAF_BASE_LSB +: 10], leaf[4:0]};
  end

  mcl_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (first_hold & read_valid & read_alive),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk)
    side <= summary;

  mcl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (advance & read_valid & read_alive),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word <= held ? side : summary;

  assign {internal_hit, result_base, internal_below} = word;

  // STAGE 16
  always_ff @(posedge clk) begin
    if (!rst_n)
      down_valid <= 1'b0;
    else if (advance)
      down_valid <= read_valid;
  end

  mcl_clock_gate u_down_gate (
    .clk         (clk),
    .enable      (advance & read_valid),
    .test_enable (scan_en),
    .gated_clk   (down_clk)
  );

  always_ff @(posedge down_clk) begin
    down_key   <= read_key;
    down_alive <= read_alive;
    down_found <= read_found;
    down_best  <= read_best;
  end

  // BEST MATCH
  assign match      = down_alive & internal_hit;
  assign next_found = down_found | match;
  assign next_best  = match ? result_base + 10'(internal_below) : down_best;

endmodule
