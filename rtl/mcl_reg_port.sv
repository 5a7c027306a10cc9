// Register port front end on reg_clk and its crossing into the core clock.
module mcl_reg_port (
  input  logic        test_mode,
  input  logic        test_enable,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rp_req,
  output logic        rp_ack,
  input  logic        rp_write,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic [31:0] rp_rdata,

  // core side
  input  logic        core_clk,
  input  logic        core_reset_n,        // synchronized core reset
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  // RESETS
  // The core side of the handshake belongs to the port, not to the core. It is
  // reset from the port reset after that reset has cleared request_toggle on
  // reg_clk, so both toggles start from zero and no stale toggle survives. A
  // core reset leaves the handshake alone.
  // The core reset asserts asynchronously to both clocks, so each decision
  // that outlives it sees its assertion through one flip-flop only. On
  // reg_clk, core_ready reaches the acknowledge register alone, and the front
  // end decides on core_live, which holds even a short core reset for two
  // edges. On core_clk, the port's side decides on core_run.
  logic reg_reset_n;
  logic core_ready;
  logic core_live;
  logic port_reset_n;

  mcl_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  mcl_reset_sync u_core_ready_sync (
    .clk       (reg_clk),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (core_ready)
  );

  mcl_sync u_core_live_sync (
    .clk      (reg_clk),
    .rst_n    (reg_reset_n),
    .data_in  (core_ready),
    .data_out (core_live)
  );

  mcl_reset_sync u_port_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (reg_reset_n),
    .test_mode (test_mode),
    .rst_out_n (port_reset_n)
  );

  // FRONT END
  // A core reset that begins while an access is in flight, or before its
  // acknowledge has been shown, makes the front end issue the access again once
  // the first one has returned. Its effect and read data are then those of an
  // access after the reset.
  // rp_ack leaves a register that shown follows, so an acknowledge that the
  // host may have taken is never issued again.
  logic        request_toggle;
  logic        ack_toggle;
  logic        ack_sync;
  logic        busy;
  logic        done;
  logic        redo;
  logic        shown;
  logic        ack_q;
  logic        ack_next;
  logic        core_live_q;
  logic        launch;
  logic        returned;
  logic        relaunch;
  logic        finish;
  logic        hold_gclk;
  logic        rdata_gclk;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  assign rp_ack    = ack_q & reg_reset_n;
  assign launch    = !busy & !done & rp_req;
  assign returned  = busy & (ack_sync == request_toggle);
  assign relaunch  = returned & redo & core_live;
  assign finish    = returned & !redo & core_live;
  assign ack_next  = (finish | (done & rp_req)) & core_ready & core_live;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request_toggle <= 1'b0;
      busy           <= 1'b0;
      done           <= 1'b0;
      redo           <= 1'b0;
      shown          <= 1'b0;
      ack_q          <= 1'b0;
      core_live_q    <= 1'b0;
    end else begin
      core_live_q <= core_live;
      ack_q       <= ack_next;
      if (!done) begin
        shown <= 1'b0;
      end else if (ack_q) begin
        shown <= 1'b1;
      end
      if (launch || relaunch) begin
        request_toggle <= !request_toggle;
        busy           <= 1'b1;
      end
      if (relaunch) begin
        redo <= 1'b0;
      end else if (busy && core_live_q && !core_live) begin
        redo <= 1'b1;
      end
      if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (done && !rp_req) begin
        done <= 1'b0;
      end else if (done && !shown && !ack_q && !core_live) begin
        done <= 1'b0;
        busy <= 1'b1;
        redo <= 1'b1;
      end
    end
  end

  // Request fields stay in these registers until the acknowledge returns.
  mcl_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (launch),
    .test_enable (test_enable),
    .gated_clk   (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_write <= rp_write;
    hold_addr  <= rp_addr;
    hold_wdata <= rp_wdata;
  end

  // read_hold was loaded in the core cycle that flipped the acknowledge, so
  // it is stable by the time the toggle has passed the synchronizer.
  mcl_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (finish),
    .test_enable (test_enable),
    .gated_clk   (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rp_rdata <= read_hold;
  end

  mcl_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_reset_n),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  // CORE SIDE
  // An access waits while the core is in reset. One cut off between its start
  // and its end is started again, so it always completes after the reset.
  // Every register here takes or misses an edge at which the core reset
  // begins together, because all decide on core_run.
  logic core_run;
  logic request_sync;
  logic request_done;
  logic start;
  logic complete;
  logic access_gclk;
  logic read_gclk;

  mcl_sync u_request_sync (
    .clk      (core_clk),
    .rst_n    (port_reset_n),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  mcl_sync u_core_run_sync (
    .clk      (core_clk),
    .rst_n    (port_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_run)
  );

  assign start    = (request_sync != request_done) & !access_valid & core_run;
  assign complete = access_valid & core_run;

  always_ff @(posedge core_clk) begin
    if (!port_reset_n) begin
      access_valid <= 1'b0;
      request_done <= 1'b0;
      ack_toggle   <= 1'b0;
    end else begin
      access_valid <= start;
      if (complete) begin
        request_done <= request_sync;
        ack_toggle   <= !ack_toggle;
      end
    end
  end

  mcl_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    access_write <= hold_write;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  mcl_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (complete),
    .test_enable (test_enable),
    .gated_clk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_hold <= read_data;
  end

  // ASSERTIONS
  assert property (@(posedge core_clk) disable iff (!port_reset_n) access_valid |=> !access_valid);
  assert property (@(posedge reg_clk) disable iff (!reg_reset_n) !(busy && done));
  assert property (@(posedge reg_clk) disable iff (!reg_reset_n) ack_q |-> done);
  assert property (@(posedge reg_clk) disable iff (!reg_reset_n) launch |-> ack_sync == request_toggle);

endmodule
