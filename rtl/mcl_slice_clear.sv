// Level 0 clear after reset: zero into every root word, one per cycle.
module mcl_slice_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_active,
  output logic       clear_next,
  output logic [7:0] clear_address
);

  assign clear_next = clear_active & (clear_address != 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b1;
      clear_address <= '0;
    end else if (clear_active) begin
      clear_active  <= clear_next;
      clear_address <= clear_address + 8'd1;
    end
  end

endmodule
