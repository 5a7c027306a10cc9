module counter_preset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  gongga_mcl_tb bench ();

  // PRESET
  // The counters are registers of the RTL's register file, so this run serves
  // the RTL alone. The force holds for one core edge and the released register
  // keeps the value, so the count of that one edge is lost.
  initial begin
    bench.preset_hook = 1'b1;
    forever begin
      wait (bench.preset_asked && !bench.preset_done);
      @(negedge bench.core_clk);
      if (bench.preset_target == 0)
        force bench.dut.u_reg_file.full_replies = bench.preset_value;
      else
        force bench.dut.u_reg_file.full_cycles = bench.preset_value;
      @(negedge bench.core_clk);
      release bench.dut.u_reg_file.full_replies;
      release bench.dut.u_reg_file.full_cycles;
      bench.preset_done = 1'b1;
      wait (!bench.preset_asked);
    end
  end

endmodule
