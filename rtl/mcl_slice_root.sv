// Trie level 0: the root read by network index, pipeline stages 1 and 2.
module mcl_slice_root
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
  logic       read_clk;
  logic       down_clk;
  logic       external_hit;
  logic [7:0] child_base;
  logic [3:0] external_below;
  logic       internal_hit;
  logic [9:0] result_base;
  logic [3:0] internal_below;

  // STAGE 1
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

  always_ff @(posedge read_clk)
    read_key <= up_key;

  // NODE WORD
  mcl_slice_node u_node (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (advance & read_valid & ~read_key.token),
    .save        (first_hold & read_valid & ~read_key.token),
    .held        (held),
    .node_data   (node_data),
    .x           (nibble(read_key.addr, 0)),
    .external_hit     (external_hit),
    .child_base  (child_base),
    .external_below   (external_below),
    .internal_hit     (internal_hit),
    .result_base (result_base),
    .internal_below   (internal_below)
  );

  // STAGE 2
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

  always_ff @(posedge down_clk)
    down_key <= read_key;

  // STEP TO LEVEL 1
  assign next_read    = down_valid & ~down_key.token & external_hit;
  assign next_address = child_base + 8'(external_below);
  assign next_found   = ~down_key.token & internal_hit;
  assign next_best    = result_base + 10'(internal_below);

endmodule
