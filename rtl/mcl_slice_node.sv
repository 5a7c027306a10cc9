// Node summary of one inner trie level, with its hold side register.
module mcl_slice_node
  import mcl_slice_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,          // advancing edge, lookup read this level
  input  logic        save,          // first hold edge, lookup read this level
  input  logic        held,          // the word waits in the side register
  input  logic [63:0] node_data,
  input  logic [3:0]  x,

  output logic        external_hit,
  output logic [7:0]  child_base,
  output logic [3:0]  external_below,
  output logic        internal_hit,
  output logic [9:0]  result_base,
  output logic [3:0]  internal_below
);

  logic [15:0] external;
  logic [14:0] internal;
  logic [4:0]  match;
  logic [27:0] summary;
  logic [27:0] side;
  logic [27:0] word;
  logic        side_clk;
  logic        word_clk;

  // SUMMARY
  assign external = node_data[EXTERNAL_LSB +: 16];
  assign internal = node_data[INTERNAL_LSB +: 15];
  assign match    = node_match(internal, x[3:1]);

  assign summary = {external[x],
                    node_data[CHILD_BASE_LSB +: 8],
                    below16(external[14:0], x),
                    match[4],
                    node_data[RESULT_BASE_LSB +: 10],
                    match[3:0]};

  // SIDE REGISTER
  // The memory re-reads at a hold edge, so the word of the lookup that read
  // just before it is kept here until the pipeline moves again.
  mcl_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (save),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk)
    side <= summary;

  // WORD REGISTER
  mcl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk)
    word <= held ? side : summary;

  assign {external_hit, child_base, external_below, internal_hit, result_base, internal_below} = word;

endmodule
