// Control and status registers in the core clock domain.
module mcl_reg_file
  import mcl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // access from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,        // no register uses bits 31:24
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] read_data,

  // configuration
  output logic        scan_enable,
  output logic [23:0] tick_div,
  output logic [7:0]  scan_interval,

  // status
  input  logic [15:0] time_stamp,
  input  logic [9:0]  scan_pointer,
  input  logic        stale_increment,
  input  logic [5:0]  live_count,
  input  logic [5:0]  queue_count,
  input  logic [3:0]  reply_valid,         // merge table replies, one per pair
  input  logic [3:0][1:0] reply_status
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_CONTROL        = 8'h04;
  localparam logic [7:0] ADDR_TICK_DIV       = 8'h08;
  localparam logic [7:0] ADDR_SCAN_INTERVAL  = 8'h0C;
  localparam logic [7:0] ADDR_TIME           = 8'h10;
  localparam logic [7:0] ADDR_STALE_RELEASES = 8'h14;
  localparam logic [7:0] ADDR_MERGE_STATUS   = 8'h18;
  localparam logic [7:0] ADDR_SCAN_POINTER   = 8'h1C;
  localparam logic [7:0] ADDR_PARAMS         = 8'h20;
  localparam logic [7:0] ADDR_FULL_REPLIES   = 8'h24;
  localparam logic [7:0] ADDR_FULL_CYCLES    = 8'h28;
  localparam logic [7:0] ADDR_MERGE_PEAK     = 8'h2C;

  localparam logic [23:0] BLOCK_ID = 24'h4D_434C;   // above the revision byte
  localparam logic [7:0]  REVISION = 8'h04;

  // REVISION CELLS
  logic [7:0] revision;

  mcl_revision #(
    .REVISION (REVISION)
  ) u_revision (
    .revision (revision)
  );

  // WRITES
  logic        write_strobe;
  logic        freeze;                     // counters take no increment
  logic        stale_pulse;
  logic [15:0] stale_releases;

  assign write_strobe = access_valid & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_enable   <= 1'b0;
      freeze        <= 1'b0;
      tick_div      <= 24'd1024;
      scan_interval <= 8'd64;
    end else if (write_strobe) begin
      if (access_addr == ADDR_CONTROL) begin
        scan_enable <= access_wdata[0];
        freeze      <= access_wdata[1];
      end
      if (access_addr == ADDR_TICK_DIV) begin
        tick_div <= (access_wdata[23:4] == 20'd0) ? 24'(TICK_DIV_MIN) : access_wdata[23:0];
      end
      if (access_addr == ADDR_SCAN_INTERVAL) begin
        scan_interval <= (access_wdata[7:4] == 4'd0) ? 8'(SCAN_INTERVAL_MIN) : access_wdata[7:0];
      end
    end
  end

  // STALE RELEASES
  // A write clears the count, and a drop in the same cycle still counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_pulse    <= 1'b0;
      stale_releases <= 16'd0;
    end else begin
      stale_pulse <= stale_increment;
      if (write_strobe && access_addr == ADDR_STALE_RELEASES) begin
        stale_releases <= {15'd0, stale_pulse};
      end else if (stale_pulse && stale_releases != 16'hFFFF) begin
        stale_releases <= stale_releases + 16'd1;
      end
    end
  end

  // MERGE TABLE COUNTERS
  // The reply flags and the full flag are registered before they count, so the counters hang off the
  // table's outputs and add nothing to the compare paths inside it.
  logic [3:0]  full_reply;
  logic [3:0]  full_reply_counted;
  logic [2:0]  full_count;
  logic [32:0] full_replies_sum;
  logic [31:0] full_replies;
  logic        full_cycle;
  logic        full_cycle_counted;
  logic [32:0] full_cycles_sum;
  logic [31:0] full_cycles;
  logic [5:0]  merge_peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_reply <= '0;
      full_cycle <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        full_reply[p] <= reply_valid[p] & (reply_status[p] == MRSP_FULL);
      end
      full_cycle <= live_count == 6'(MERGE_ENTRIES);
    end
  end

  // FREEZE
  // Freeze gates the registered flags and the peak's load, so that all three counters stop at one edge.
  assign full_reply_counted = full_reply & {4{~freeze}};
  assign full_cycle_counted = full_cycle & ~freeze;

  assign full_count = 3'(full_reply_counted[0]) + 3'(full_reply_counted[1]) + 3'(full_reply_counted[2]) + 3'(full_reply_counted[3]);

  // An add that carries out of bit 31 leaves the count at its ceiling.
  assign full_replies_sum = {1'b0, full_replies} + 33'(full_count);
  assign full_cycles_sum  = {1'b0, full_cycles} + 33'(full_cycle_counted);

  // A write clears a count and keeps the increment of its own cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_replies <= '0;
    end else if (write_strobe && access_addr == ADDR_FULL_REPLIES) begin
      full_replies <= 32'(full_count);
    end else if (full_replies_sum[32]) begin
      full_replies <= '1;
    end else begin
      full_replies <= full_replies_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_cycles <= '0;
    end else if (write_strobe && access_addr == ADDR_FULL_CYCLES) begin
      full_cycles <= 32'(full_cycle_counted);
    end else if (full_cycles_sum[32]) begin
      full_cycles <= '1;
    end else begin
      full_cycles <= full_cycles_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_peak <= '0;
    end else if (write_strobe && access_addr == ADDR_MERGE_PEAK) begin
      merge_peak <= live_count;
    end else if (!freeze && live_count > merge_peak) begin
      merge_peak <= live_count;
    end
  end

  // READS
  always_comb begin
    read_data = 32'd0;
    case (access_addr)
      ADDR_ID:             read_data = {BLOCK_ID, revision};
      ADDR_CONTROL:        read_data[1:0] = {freeze, scan_enable};
      ADDR_TICK_DIV:       read_data[23:0] = tick_div;
      ADDR_SCAN_INTERVAL:  read_data[7:0] = scan_interval;
      ADDR_TIME:           read_data[15:0] = time_stamp;
      ADDR_STALE_RELEASES: read_data[15:0] = stale_releases;
      ADDR_MERGE_STATUS:   read_data = {18'd0, queue_count, 2'd0, live_count};
      ADDR_SCAN_POINTER:   read_data[9:0] = scan_pointer;
      ADDR_PARAMS:         read_data[5:0] = 6'(MERGE_ENTRIES);
      ADDR_FULL_REPLIES:   read_data = full_replies;
      ADDR_FULL_CYCLES:    read_data = full_cycles;
      ADDR_MERGE_PEAK:     read_data[5:0] = merge_peak;
      default:             read_data = 32'd0;
    endcase
  end

endmodule
