// Install word station between the south port and the install engine.
module mcl_south_station
  import mcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // from the ingress
  input  logic                    in_valid,
  input  logic [INSTALL_BITS-1:0] in_word,
  output logic                    in_ready,

  // to the engine
  output logic                    out_valid,
  output logic [INSTALL_BITS-1:0] out_word,
  input  logic                    out_ready
);

  // ENTRIES
  // Two entries behind a registered ready, so a word that was already on its
  // way when the engine stalled always has a place.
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

  assign push      = in_valid & in_ready;
  assign out_valid = count != 2'd0;
  assign pop       = out_valid & out_ready;
  assign out_word  = read_ptr ? entry1 : entry0;
  assign load0     = push & !write_ptr;
  assign load1     = push & write_ptr;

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
    entry0 <= in_word;
  end

  always_ff @(posedge gclk1) begin
    entry1 <= in_word;
  end

  // CONTROL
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
      in_ready  <= 1'b0;
    end else begin
      count    <= count_next;
      in_ready <= count_next != 2'd2;
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 2'd2);

endmodule
