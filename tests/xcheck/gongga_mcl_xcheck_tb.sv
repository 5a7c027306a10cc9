// Four-state check that no control output of the top is unknown once reset has acted.
`timescale 1ns/1ps

`define PIPE_SIGNALS(p) \
  logic         lkp``p``_req_valid; \
  logic [7:0]   lkp``p``_req_net; \
  logic [31:0]  lkp``p``_req_addr; \
  logic [15:0]  lkp``p``_req_handle; \
  logic         lkp``p``_req_ready; \
  logic         lkp``p``_rsp_valid; \
  logic [15:0]  lkp``p``_rsp_handle; \
  logic [1:0]   lkp``p``_rsp_status; \
  logic [127:0] lkp``p``_rsp_record; \
  logic [15:0]  scan_in_s``p; \
  logic [15:0]  scan_out_s``p;

`define PIPE_DRIVE(p, valid) \
  lkp``p``_req_valid  = valid; \
  lkp``p``_req_net    = 8'(p); \
  lkp``p``_req_addr   = 32'h0a000000 | 32'(p); \
  lkp``p``_req_handle = 16'(p); \
  scan_in_s``p        = '0;

`define PIPE_CONTROL(p) {lkp``p``_req_ready, lkp``p``_rsp_valid}

module gongga_mcl_xcheck_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic test_mode;
  `PIPE_SIGNALS(0)
  `PIPE_SIGNALS(1)
  `PIPE_SIGNALS(2)
  `PIPE_SIGNALS(3)
  `PIPE_SIGNALS(4)
  `PIPE_SIGNALS(5)
  `PIPE_SIGNALS(6)
  `PIPE_SIGNALS(7)
  logic         cp_ins_valid;
  logic         cp_ins_ready;
  logic [143:0] cp_ins_data;
  logic         cp_req_valid;
  logic         cp_req_ready;
  logic [63:0]  cp_req_data;
  logic         rp_req;
  logic         rp_ack;
  logic         rp_write;
  logic [7:0]   rp_addr;
  logic [31:0]  rp_wdata;
  logic [31:0]  rp_rdata;
  logic [15:0]  scan_in_sp;
  logic [15:0]  scan_out_sp;

  gongga_mcl dut (.*);

  always #0.4445 core_clk = ~core_clk;
  always #2.0 reg_clk = ~reg_clk;

  // CONTROL OUTPUTS
  logic [20:0] control;
  assign control = {`PIPE_CONTROL(0), `PIPE_CONTROL(1), `PIPE_CONTROL(2), `PIPE_CONTROL(3),
                    `PIPE_CONTROL(4), `PIPE_CONTROL(5), `PIPE_CONTROL(6), `PIPE_CONTROL(7),
                    cp_ins_ready, cp_req_valid, rp_ack, rp_rdata[0], rp_rdata[31]};

  int unknown_cycles = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control[20:2])) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown control output in cycle %0d after reset: %b", checked_cycles + 4, control[20:2]);
      end
    end
  end

  // STIMULUS
  // Inputs are known from the start, registers and memories are not. Reset is held for
  // 16 core cycles, then lookups are offered on every pipe and a register read is made.
  // cp_req_ready stays low at first, so that a valid flag that is never reset stays unknown.
  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    `PIPE_DRIVE(0, 1'b0)
    `PIPE_DRIVE(1, 1'b0)
    `PIPE_DRIVE(2, 1'b0)
    `PIPE_DRIVE(3, 1'b0)
    `PIPE_DRIVE(4, 1'b0)
    `PIPE_DRIVE(5, 1'b0)
    `PIPE_DRIVE(6, 1'b0)
    `PIPE_DRIVE(7, 1'b0)
    cp_ins_valid = 1'b0;
    cp_ins_data = '0;
    cp_req_ready = 1'b0;
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = 8'h00;
    rp_wdata = '0;
    scan_in_sp = '0;

    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    repeat (300) @(posedge core_clk);
    `PIPE_DRIVE(0, 1'b1)
    `PIPE_DRIVE(1, 1'b1)
    `PIPE_DRIVE(2, 1'b1)
    `PIPE_DRIVE(3, 1'b1)
    `PIPE_DRIVE(4, 1'b1)
    `PIPE_DRIVE(5, 1'b1)
    `PIPE_DRIVE(6, 1'b1)
    `PIPE_DRIVE(7, 1'b1)
    cp_req_ready = 1'b1;
    @(posedge reg_clk);
    rp_req = 1'b1;
    wait (rp_ack === 1'b1);
    if ($isunknown(rp_rdata))
      $error("register read returned unknown data %h", rp_rdata);
    @(posedge reg_clk);
    rp_req = 1'b0;
    repeat (200) @(posedge core_clk);

    if (unknown_cycles != 0)
      $error("control outputs unknown in %0d cycles after reset", unknown_cycles);
    else
      $display("XCHECK PASS: no control output unknown in %0d cycles after reset", checked_cycles);
    $finish;
  end

  initial begin
    #5000;
    $error("watchdog: the check did not finish");
    $finish;
  end

endmodule
