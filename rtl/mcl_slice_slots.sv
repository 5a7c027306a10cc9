// Free-slot map of the list memory, with two slots kept ready for parks.
module mcl_slice_slots (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       take_one,        // a park takes the first spare at this edge
  input  logic       take_two,        // a first park takes both spares
  input  logic       free,
  input  logic [7:0] free_slot,

  output logic [7:0] spare_first,
  output logic [7:0] spare_second,
  output logic [1:0] spares,
  output logic [1:0] spares_next     // spares after this edge
);

  logic [255:0] map;
  logic [255:0] map_next;
  logic [8:0]   map_count;          // free slots in the map
  logic         map_clk;
  logic [15:0]  group_any;
  logic [3:0]   group_lowest [16];
  logic [3:0]   group_highest [16];
  logic [3:0]   lowest_group;
  logic [3:0]   highest_group;
  logic         map_any;
  logic [7:0]   lowest;
  logic [7:0]   highest;
  logic         map_two;
  logic [1:0]   taken;
  logic [1:0]   kept;
  logic         pick_lowest;
  logic         pick_highest;
  logic [7:0]   first_next;
  logic [7:0]   second_next;

  function automatic logic [3:0] lowest_of(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--)
      if (bits[i])
        index = 4'(i);
    return index;
  endfunction

  function automatic logic [3:0] highest_of(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      if (bits[i])
        index = 4'(i);
    return index;
  endfunction

  // SEARCH
  // Lowest and highest free slot are found in parallel: they differ whenever
  // two or more slots are free, so both spares refill in one cycle.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]     = |map[16 * g +: 16];
      group_lowest[g]  = lowest_of(map[16 * g +: 16]);
      group_highest[g] = highest_of(map[16 * g +: 16]);
    end
  end

  assign lowest_group  = lowest_of(group_any);
  assign highest_group = highest_of(group_any);
  assign lowest        = {lowest_group, group_lowest[lowest_group]};
  assign highest       = {highest_group, group_highest[highest_group]};

  // The count, not the search, decides how many spares refill, so the park
  // decision does not wait for the search.
  assign map_any = map_count != 9'd0;
  assign map_two = map_count[8:1] != 8'd0;

  // REFILL
  assign taken        = take_two ? 2'd2 : {1'b0, take_one};
  assign kept         = spares - taken;
  assign pick_lowest  = map_any & (kept != 2'd2);
  assign pick_highest = map_two & (kept == 2'd0);
  assign spares_next  = kept + 2'(pick_lowest) + 2'(pick_highest);

  always_comb begin
    first_next  = spare_first;
    second_next = spare_second;
    if (kept == 2'd0) begin
      first_next  = lowest;
      second_next = highest;
    end else if (kept == 2'd1) begin
      if (take_one)
        first_next = spare_second;
      second_next = lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spares    <= '0;
      map_count <= 9'd256;
    end else begin
      spares    <= spares_next;
      map_count <= map_count - 9'(pick_lowest) - 9'(pick_highest) + 9'(free);
    end
  end

  always_ff @(posedge clk) begin
    spare_first  <= first_next;
    spare_second <= second_next;
  end

  // MAP
  always_comb begin
    map_next = map;
    if (pick_lowest)
      map_next[lowest] = 1'b0;
    if (pick_highest)
      map_next[highest] = 1'b0;
    if (free)
      map_next[free_slot] = 1'b1;
  end

  mcl_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (~rst_n | pick_lowest | free),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (!rst_n)
      map <= '1;
    else
      map <= map_next;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) taken <= spares);
  assert property (@(posedge clk) disable iff (!rst_n) free |-> !map[free_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) map_two == (map_any && lowest != highest));
  assert property (@(posedge clk) disable iff (!rst_n) map_any == (map != '0));

endmodule
