// AXI4-Lite master of the control processor, on cfg_clk
`timescale 1ns/1ps
module mwd_axi_master (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [11:0] s_axil_araddr,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp
);

  bit write_active = 0;
  bit read_active = 0;
  longint write_accepted_cycle = 0;
  int write_wait_cycles = 0;
  int ready_delay = 0;

  initial begin
    s_axil_awvalid = 0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 0;
    s_axil_arvalid = 0;
    s_axil_araddr = '0;
    s_axil_rready = 0;
  end

  // Inputs change a little after the cfg_clk edge, never at it, so that the clock mux in front of the
  // port cannot let the block see them early. aborted is set when cfg_rst_n cuts a transfer short.
  task automatic settle();
    #(0.1 * mwd_tb_pkg::period_ns);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit aborted);
    bit address_done = 0;
    bit data_done = 0;
    aborted = 0;
    response = 2'b11;
    while (write_active) @(posedge cfg_clk);
    write_active = 1;
    write_wait_cycles = 0;
    @(posedge cfg_clk);
    settle();
    s_axil_awvalid = 1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        aborted = 1;
        break;
      end
      if (s_axil_awvalid && s_axil_awready) address_done = 1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1;
      if (address_done && data_done) write_accepted_cycle = mwd_tb_pkg::cycle;
      settle();
      if (address_done) s_axil_awvalid = 0;
      if (data_done) s_axil_wvalid = 0;
      write_wait_cycles++;
    end
    if (!aborted) begin
      s_axil_bready = (ready_delay == 0);
      for (int wait_count = 0; ; wait_count++) begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          aborted = 1;
          break;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          response = s_axil_bresp;
          break;
        end
        settle();
        if (wait_count >= ready_delay) s_axil_bready = 1;
      end
    end
    settle();
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    write_active = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit aborted);
    aborted = 0;
    data = '0;
    response = 2'b11;
    while (read_active) @(posedge cfg_clk);
    read_active = 1;
    @(posedge cfg_clk);
    settle();
    s_axil_arvalid = 1;
    s_axil_araddr = address;
    s_axil_rready = 0;
    forever begin
      @(posedge cfg_clk);
      if (!cfg_rst_n) begin
        aborted = 1;
        break;
      end
      if (s_axil_arvalid && s_axil_arready) break;
    end
    settle();
    s_axil_arvalid = 0;
    if (!aborted) begin
      s_axil_rready = (ready_delay == 0);
      for (int wait_count = 0; ; wait_count++) begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          aborted = 1;
          break;
        end
        if (s_axil_rvalid && s_axil_rready) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          break;
        end
        settle();
        if (wait_count >= ready_delay) s_axil_rready = 1;
      end
    end
    settle();
    s_axil_rready = 0;
    read_active = 0;
  endtask

endmodule
