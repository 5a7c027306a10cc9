// Install engine: decodes install words and drives the broadcast to the pair taps.
module mcl_install_engine
  import mcl_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // from the ingress
  input  logic                    word_valid,
  input  logic [INSTALL_BITS-1:0] word_data,
  output logic                    word_ready,
  output logic                    fence_done,

  // from the scanner
  input  logic                    slot_valid,
  input  logic [9:0]              slot_index,
  output logic                    slot_take,
  input  logic                    tick,

  // broadcast to the pair stations
  output logic                    ins_valid,
  output logic [INSTALL_BITS-1:0] ins_word,
  output logic                    ins_tick,

  // release to the merge table
  output logic                    release_valid,
  output logic [4:0]              release_id,
  output logic [7:0]              release_net,
  output logic [23:0]             release_prefix
);

  localparam logic [4:0] FENCE_LAST = 5'(FENCE_CYCLES - 1);

  // SOUTH STATION
  logic                    station_valid;
  logic [INSTALL_BITS-1:0] station_word;
  logic                    engine_ready;

  mcl_south_station u_south_station (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (word_valid),
    .in_word     (word_data),
    .in_ready    (word_ready),
    .out_valid   (station_valid),
    .out_word    (station_word),
    .out_ready   (engine_ready)
  );

  // DECODE
  logic [3:0] opcode;
  logic [1:0] select_high;
  logic       take;
  logic       issue_write;
  logic       take_release;
  logic       take_fence;

  assign opcode       = station_word[143:140];
  assign select_high  = station_word[139:138];
  assign take         = station_valid & engine_ready;
  assign issue_write  = take & (opcode == OP_WRITE) & (select_high != 2'b11);
  assign take_release = take & (opcode == OP_RELEASE);
  assign take_fence   = take & (opcode == OP_FENCE);

  // A scan slot goes only in a cycle in which no word reaches the engine,
  // so it never delays a write. The fence blocks it through engine_ready.
  assign slot_take = slot_valid & engine_ready & !station_valid;

  // FENCE
  // The fence's own cycle and the next FENCE_CYCLES - 1 issue nothing, so no
  // hold edge falls in the FENCE_CYCLES edges after the last earlier write.
  logic [4:0] fence_count;

  assign engine_ready = fence_count == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_count <= 5'd0;
      fence_done  <= 1'b0;
    end else begin
      if (take_fence) begin
        fence_count <= FENCE_LAST;
      end else if (fence_count != 5'd0) begin
        fence_count <= fence_count - 5'd1;
      end
      fence_done <= fence_count == 5'd1;
    end
  end

  // BROADCAST REGISTER
  logic                    broadcast_load;
  logic                    broadcast_gclk;
  logic [INSTALL_BITS-1:0] scan_word;

  assign broadcast_load = issue_write | slot_take;

  always_comb begin
    scan_word          = '0;
    scan_word[143:140] = OP_SCAN;
    scan_word[139:136] = SEL_RECORD0 | {2'b00, slot_index[9:8]};
    scan_word[135:128] = slot_index[7:0];
  end

  mcl_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_load),
    .test_enable (test_enable),
    .gated_clk   (broadcast_gclk)
  );

  // The select looks only at the station's valid bit, so the opcode decode
  // drives the gate enable and not the 144 selects. The gate stays closed for
  // words that are not broadcast.
  always_ff @(posedge broadcast_gclk) begin
    ins_word <= station_valid ? station_word : scan_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ins_valid <= 1'b0;
      ins_tick  <= 1'b0;
    end else begin
      ins_valid <= broadcast_load;
      ins_tick  <= tick;
    end
  end

  // RELEASE
  // A release leaves one cycle later than a write would, which keeps it at
  // least two cycles behind every earlier write when it reaches the slices.
  logic        stage_valid;
  logic [4:0]  stage_id;
  logic [7:0]  stage_net;
  logic [23:0] stage_prefix;
  logic        stage_gclk;
  logic        release_gclk;

  mcl_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take_release),
    .test_enable (test_enable),
    .gated_clk   (stage_gclk)
  );

  mcl_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (test_enable),
    .gated_clk   (release_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_id     <= station_word[132:128];
    stage_net    <= station_word[31:24];
    stage_prefix <= station_word[23:0];
  end

  always_ff @(posedge release_gclk) begin
    release_id     <= stage_id;
    release_net    <= stage_net;
    release_prefix <= stage_prefix;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      stage_valid   <= take_release;
      release_valid <= stage_valid;
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) slot_take |-> !issue_write);
  assert property (@(posedge clk) disable iff (!rst_n) fence_count != 5'd0 |-> !broadcast_load);

endmodule
