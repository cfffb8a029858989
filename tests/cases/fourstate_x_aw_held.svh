// Bad input for tests/fourstate: an X in the AXI4-Lite write address flop 40 cfg_clk cycles after reset
initial begin
  wait (core_rst_n & cfg_rst_n);
  repeat (40) @(posedge cfg_clk);
  #0.1;
  force dut.u_csr.aw_held = 1'bx;
  @(posedge cfg_clk);
  #0.1;
  release dut.u_csr.aw_held;
end
