// Bad input for tests/fourstate +test=reset_edges: wr_req_ready held high to the 7th edge of the first core reset
initial begin
  wait (core_rst_n & cfg_rst_n);
  @(negedge core_rst_n);
  force dut.u_ingress.wr_req_ready = 1'b1;

  // Released after the 6th edge, the flop keeps the forced value until the 7th.
  wait (edge_count == 7);
  release dut.u_ingress.wr_req_ready;
end
