// Bench of the register port with a core reset that begins at a handshake edge.
`timescale 1ns/1ps

// RTL simulation cannot split one clock edge, so for each such edge the bench makes every state that the
// flip-flops sampling the core reset at that edge can be left in: the reset just before the edge (all of them
// see it), just after it (none does), and the split states, made by depositing into single flip-flops, or into
// the host's own sample, the value that they take when they see the reset. That value is found by probing the
// flip-flop's input with the reset asserted, so a design in which the input does not see the reset gets no
// split. The stand-in register file behind access_* reads a different value at every address.
module reg_port_tb;

  localparam realtime REG_HALF  = 2.0;
  localparam realtime CORE_HALF = 0.417;
  localparam int      TIMEOUT   = 400;     // reg_clk cycles for one handshake phase

  logic        reg_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        core_reset_n = 1'b0;        // the spine's synchronized core reset
  logic        rp_req = 1'b0;
  logic        rp_ack;
  logic        rp_write = 1'b0;
  logic [7:0]  rp_addr = '0;
  logic [31:0] rp_wdata = '0;
  logic [31:0] rp_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  initial begin
    #0.1;
    forever #REG_HALF reg_clk = ~reg_clk;
  end

  always #CORE_HALF core_clk = ~core_clk;

  mcl_reg_port dut (
    .test_mode    (1'b0),
    .test_enable  (1'b0),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rp_req       (rp_req),
    .rp_ack       (rp_ack),
    .rp_write     (rp_write),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_rdata     (rp_rdata),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data)
  );

  // STAND-IN REGISTER FILE
  // Sixteen registers at 0x00 to 0x3C, reset by the core reset to 0xA0000000 plus the address.
  logic [15:0][31:0] regs;

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    return 32'hA000_0000 | 32'(addr);
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int i = 0; i < 16; i++) regs[i] <= reset_value(8'(4 * i));
    end else if (access_valid && access_write) begin
      regs[access_addr[5:2]] <= access_wdata;
    end
  end

  assign read_data = regs[access_addr[5:2]];

  // A value deposited into one flip-flop: forced for a picosecond, then kept until its next edge.
  logic deposit;

  // RESULTS
  int failures = 0;
  int runs     = 0;

  task automatic fail(input string name, input string what);
    failures++;
    $display("REG PORT FAIL %s: %s", name, what);
  endtask

  // rp_ack is low from the first reg_clk edge after a core reset begins until the core is out of reset.
  int reset_edges = 0;

  always @(posedge reg_clk) begin
    if (core_reset_n === 1'b0 && reg_rst_n === 1'b1) begin
      if (reset_edges >= 1 && rp_ack !== 1'b0)
        fail("monitor", $sformatf("rp_ack high %0d reg_clk edges into a core reset", reset_edges));
      reset_edges++;
    end else begin
      reset_edges = 0;
    end
  end

  // HOST
  // It drives the request fields after a reg_clk edge and samples rp_ack at the edge.
  task automatic host_raise(input logic write, input logic [7:0] addr, input logic [31:0] wdata);
    #0.5;
    rp_req   = 1'b1;
    rp_write = write;
    rp_addr  = addr;
    rp_wdata = wdata;
  endtask

  // Waits for rp_ack high at an edge; 0 on a timeout.
  task automatic wait_ack(output bit ok, output logic [31:0] data);
    ok = 0;
    for (int i = 0; i < TIMEOUT; i++) begin
      @(posedge reg_clk);
      if (rp_ack === 1'b1) begin
        ok   = 1;
        data = rp_rdata;
        return;
      end
    end
  endtask

  task automatic wait_ack_low(output bit ok);
    ok = 0;
    for (int i = 0; i < TIMEOUT; i++) begin
      @(posedge reg_clk);
      if (rp_ack === 1'b0) begin
        ok = 1;
        return;
      end
    end
  endtask

  // One whole four-phase access; 0 on a timeout.
  task automatic access(input string name, input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                        output bit ok, output logic [31:0] data);
    bit low_ok;
    @(posedge reg_clk);
    host_raise(write, addr, wdata);
    wait_ack(ok, data);
    if (!ok) begin
      fail(name, $sformatf("%s of 0x%02h not acknowledged (hang)", write ? "write" : "read", addr));
      return;
    end
    #0.5 rp_req = 1'b0;
    wait_ack_low(low_ok);
    if (!low_ok) begin
      ok = 0;
      fail(name, $sformatf("rp_ack of 0x%02h stays high after rp_req fell", addr));
    end
  endtask

  task automatic expect_read(input string name, input logic [7:0] addr, input logic [31:0] want, input string what);
    bit          ok;
    logic [31:0] data;
    access(name, 1'b0, addr, '0, ok, data);
    if (ok && data !== want) begin
      if (data === reset_value(8'h20) || data === 32'h1234_0020)
        fail(name, $sformatf("read of 0x%02h returned %08h, the value of 0x20, not %08h (%s)", addr, data, want, what));
      else
        fail(name, $sformatf("read of 0x%02h returned %08h, not %08h (%s)", addr, data, want, what));
    end
  endtask

  task automatic write_reg(input string name, input logic [7:0] addr, input logic [31:0] wdata);
    bit          ok;
    logic [31:0] data;
    access(name, 1'b1, addr, wdata, ok, data);
  endtask

  // RESETS
  task automatic core_reset_for(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.05 core_reset_n = 1'b1;            // released at a core edge, as by the synchronizer
  endtask

  // Both resets, and the registers that the cases read loaded with values that differ from their reset values.
  task automatic clean_start(input string name);
    rp_req = 1'b0;
    #1 reg_rst_n = 1'b0;
    core_reset_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.3 reg_rst_n = 1'b1;
    core_reset_for(4);
    repeat (12) @(posedge reg_clk);
    write_reg(name, 8'h20, 32'h1234_0020);
    write_reg(name, 8'h24, 32'h1234_0024);
    write_reg(name, 8'h30, 32'h1234_0030);
  endtask

  // The next core_clk edge at or after now, less or more an offset.
  task automatic to_core_edge(input realtime offset);
    @(negedge core_clk);
    #(CORE_HALF + offset);
  endtask

  task automatic to_reg_edge(input realtime offset);
    @(negedge reg_clk);
    #(REG_HALF + offset);
  endtask

  // CASE A: the core reset begins at the core edge at which access_valid is 1 (the access completes there).
  // mode 0: reset before the edge; 1: after it; 2: after it, and ack_toggle takes the edge as if it had seen
  // the reset; 3: after it, and request_done does.
  task automatic case_complete(input int mode, input bit write);
    string       name;
    logic [7:0]  addr;
    logic [31:0] want;
    logic        complete_seen;
    logic        rd_before;
    logic        ack_before;
    logic        sync_before;
    bit          ok;
    bit          low_ok;
    logic [31:0] data;
    addr = write ? 8'h24 : 8'h20;
    want = write ? 32'hCAFE_0024 : reset_value(8'h20);
    name = $sformatf("complete edge, %s, %s", write ? "write 0x24" : "read 0x20",
                     mode == 0 ? "reset before the edge" : mode == 1 ? "reset after the edge" :
                     mode == 2 ? "split: ack_toggle sees the reset, request_done not" :
                                 "split: request_done sees the reset, ack_toggle not");
    runs++;
    clean_start(name);
    @(posedge reg_clk);
    host_raise(write, addr, 32'hCAFE_0024);
    @(posedge access_valid);
    if (mode == 0) begin
      to_core_edge(-0.010);
      core_reset_n = 1'b0;
    end else begin
      // Probe what the core side's flip-flops take at the edge when they see the reset.
      to_core_edge(-0.020);
      core_reset_n = 1'b0;
      #0.001 complete_seen = dut.complete;
      core_reset_n = 1'b1;
      rd_before   = dut.request_done;
      ack_before  = dut.ack_toggle;
      sync_before = dut.request_sync;
      #0.020;                            // the edge
      #0.001;
      if (mode == 2) begin
        deposit = complete_seen ? !ack_before : ack_before;
        force dut.ack_toggle = deposit;
        #0.001 release dut.ack_toggle;
      end
      if (mode == 3) begin
        deposit = complete_seen ? sync_before : rd_before;
        force dut.request_done = deposit;
        #0.001 release dut.request_done;
      end
      #0.008 core_reset_n = 1'b0;
    end
    core_reset_for(20);
    // (a) the access is acknowledged after the reset, carried out on the reset values
    wait_ack(ok, data);
    if (!ok) begin
      fail(name, $sformatf("%s of 0x%02h not acknowledged (hang)", write ? "write" : "read", addr));
      recover();
      return;
    end
    if (!write && data !== want)
      fail(name, $sformatf("read of 0x20 returned %08h, not %08h", data, want));
    #0.5 rp_req = 1'b0;
    wait_ack_low(low_ok);
    if (write)
      expect_read(name, 8'h24, want, "the write cut off by the reset");
    // (b) later accesses work and return their own data
    expect_read(name, 8'h30, reset_value(8'h30), "first read after the reset");
    write_reg(name, 8'h30, 32'h5A5A_0030);
    expect_read(name, 8'h30, 32'h5A5A_0030, "read after a write");
    expect_read(name, 8'h20, write ? reset_value(8'h20) : reset_value(8'h20), "read of 0x20");
  endtask

  // CASE B: the core reset begins at the reg_clk edge at which the host first samples rp_ack of a read of 0x20.
  // mode 0: before the edge; 1: after it; 2: before it, but the host takes rp_ack as it was before the reset
  // (the host takes it high, the front end low); 3: after it, but the host takes rp_ack as it is after
  // the reset; 4: before it, but core_live's first stage misses the reset; 5: after it, but that stage sees it.
  task automatic case_ack(input int mode);
    string       name;
    logic        host_view;
    logic        ack_before;
    bit          ok;
    bit          low_ok;
    logic [31:0] data;
    name = $sformatf("ack edge, read 0x20, %s",
                     mode == 0 ? "reset before the edge" : mode == 1 ? "reset after the edge" :
                     mode == 2 ? "split: host takes rp_ack as before the reset, the port as after" :
                     mode == 3 ? "split: host takes rp_ack as after the reset, the port as before" :
                     mode == 4 ? "split: core_live's first stage misses the reset" :
                                 "split: core_live's first stage sees the reset");
    runs++;
    clean_start(name);
    @(posedge reg_clk);
    host_raise(1'b0, 8'h20, '0);
    @(posedge rp_ack);
    if (mode == 0 || mode == 2 || mode == 4) begin
      to_reg_edge(-0.011);
      ack_before = rp_ack;
      #0.001 core_reset_n = 1'b0;
      #0.010;                            // the edge
      host_view = (mode == 2) ? ack_before : rp_ack;
      if (mode == 4) begin
        #0.001 force dut.u_core_live_sync.stage1 = 1'b1;
        #0.001 release dut.u_core_live_sync.stage1;
      end
    end else begin
      to_reg_edge(-0.001);
      host_view = rp_ack;
      #0.002;                            // just after the edge
      if (mode == 5) begin
        #0.001 force dut.u_core_live_sync.stage1 = 1'b0;
        #0.001 release dut.u_core_live_sync.stage1;
      end
      #0.007 core_reset_n = 1'b0;
      #0.001;
      if (mode == 3)
        host_view = rp_ack;
    end
    fork
      core_reset_for(20);
    join_none
    if (host_view === 1'b1) begin
      // The host has its acknowledge with the data of before the reset; it keeps rp_req high three more edges.
      if (rp_rdata !== 32'h1234_0020)
        fail(name, $sformatf("read of 0x20 acknowledged with %08h", rp_rdata));
      repeat (3) @(posedge reg_clk);
      #0.5 rp_req = 1'b0;
    end else begin
      // The host has not seen the acknowledge: the read ends after the reset, with either value.
      wait_ack(ok, data);
      if (!ok) begin
        fail(name, "read of 0x20 not acknowledged (hang)");
        wait fork;
        recover();
        return;
      end
      if (data !== 32'h1234_0020 && data !== reset_value(8'h20))
        fail(name, $sformatf("read of 0x20 returned %08h", data));
      #0.5 rp_req = 1'b0;
    end
    wait_ack_low(low_ok);
    if (!low_ok)
      fail(name, "rp_ack stays high after rp_req fell");
    wait fork;
    expect_read(name, 8'h30, reset_value(8'h30), "read after the reset");
    write_reg(name, 8'h30, 32'h5A5A_0030);
    expect_read(name, 8'h30, 32'h5A5A_0030, "read after a write");
    expect_read(name, 8'h20, reset_value(8'h20), "read of 0x20");
  endtask

  // After a hang, the port reset brings the port back for the next case.
  task automatic recover();
    rp_req = 1'b0;
    #1 reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #0.3 reg_rst_n = 1'b1;
    repeat (12) @(posedge reg_clk);
  endtask

  initial begin
    for (int mode = 0; mode < 4; mode++) begin
      case_complete(mode, 1'b0);
      case_complete(mode, 1'b1);
    end
    for (int mode = 0; mode < 6; mode++) begin
      case_ack(mode);
    end
    $display("REG PORT BENCH: %0d cases, %0d failures", runs, failures);
    if (failures == 0)
      $display("REG PORT BENCH PASS");
    else
      $display("REG PORT BENCH FAIL");
    $finish;
  end

  // The whole bench may not run away.
  initial begin
    #2ms;
    $display("REG PORT FAIL: bench timeout");
    $display("REG PORT BENCH FAIL");
    $finish;
  end

endmodule
