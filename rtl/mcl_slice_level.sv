// Inner trie level 1 to 6: node read and best match, stages 2k+1 and 2k+2.
module mcl_slice_level
  import mcl_slice_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        first_hold,
  input  logic        held,

  input  logic        up_valid,
  input  key_t        up_key,
  input  logic        up_read,       // this level is read at this edge
  input  logic        up_found,
  input  logic [9:0]  up_best,

  input  logic [63:0] node_data,

  output logic        down_valid,
  output key_t        down_key,
  output logic        next_read,
  output logic [7:0]  next_address,
  output logic        next_found,
  output logic [9:0]  next_best
);

  logic       read_valid;
  key_t       read_key;
  logic       read_alive;
  logic       read_found;
  logic [9:0] read_best;
  logic       read_clk;
  logic       down_alive;
  logic       down_found;
  logic [9:0] down_best;
  logic       down_clk;
  logic       external_hit;
  logic [7:0] child_base;
  logic [3:0] external_below;
  logic       internal_hit;
  logic [9:0] result_base;
  logic [3:0] internal_below;
  logic       match;

  // STAGE 2K+1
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

  // NODE WORD
  mcl_slice_node u_node (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (advance & read_valid & read_alive),
    .save        (first_hold & read_valid & read_alive),
    .held        (held),
    .node_data   (node_data),
    .x           (nibble(read_key.addr, LEVEL)),
    .external_hit     (external_hit),
    .child_base  (child_base),
    .external_below   (external_below),
    .internal_hit     (internal_hit),
    .result_base (result_base),
    .internal_below   (internal_below)
  );

  // STAGE 2K+2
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

  // STEP TO THE NEXT LEVEL
  assign match        = down_alive & internal_hit;
  assign next_read    = down_valid & down_alive & external_hit;
  assign next_address = child_base + 8'(external_below);
  assign next_found   = down_found | match;
  assign next_best    = match ? result_base + 10'(internal_below) : down_best;

endmodule
