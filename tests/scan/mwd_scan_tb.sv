// Scan shift testbench of the mwd gate netlist. A pseudo-random stream, distinct per chain, is
// shifted into every scan_in with test_mode and scan_en held high, and every scan_out must return
// it exactly the traced chain length later, inverted where the chain inverts. The chain table comes
// from scripts/scan_netlist.tcl and is named with +chains=FILE.
`timescale 1ps / 1ps

module mwd_scan_tb;

  localparam int CHAINS = 32;
  localparam time SHIFT_PERIOD = 10000;
  localparam int EXTRA_BITS = 32;

  logic core_clk = 1'b0;
  logic other_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // core_clk at 100 MHz, the shift rate
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  // cfg_clk, rx_fwd0 and rx_fwd1 run at an unrelated rate, so a test clock mux that let one of
  // them through would corrupt its chains
  always #3700 other_clk = ~other_clk;

  mwd dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cfg_clk        (other_clk),
    .cfg_rst_n      (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wr_req_valid   (1'b0),
    .wr_req_data    ('0),
    .wr_req_addr    ('0),
    .wr_req_tag     ('0),
    .wr_req_last    (1'b0),
    .wr_cpl_ready   (1'b0),
    .rd_req_valid   (1'b0),
    .rd_req_addr    ('0),
    .rd_req_tag     ('0),
    .rd_rsp_ready   (1'b0),
    .lp_wr_ready    (1'b0),
    .lp_cm_valid    (1'b0),
    .lp_cm_id       ('0),
    .lp_rd_ready    (1'b0),
    .lp_rdat_valid  (1'b0),
    .lp_rdat_data   ('0),
    .lp_rdat_id     ('0),
    .lp_rdat_last   (1'b0),
    .mrx0_data      ('0),
    .mrx0_cmd       ('0),
    .rx_fwd0        (other_clk),
    .mrx1_data      ('0),
    .mrx1_cmd       ('0),
    .rx_fwd1        (other_clk),
    .s_axil_awvalid (1'b0),
    .s_axil_awaddr  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bready  (1'b0),
    .s_axil_arvalid (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_rready  (1'b0)
  );

  // chain table
  int length [CHAINS];
  bit inverting [CHAINS];
  bit listed [CHAINS];
  int max_length;
  int total_flops;
  string table_problem;

  task automatic read_table(input string path);
    int file;
    string line;
    int chain, flops, falling, buffers, inverters, inverts;

    table_problem = "";
    for (int index = 0; index < CHAINS; index++) listed[index] = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      table_problem = {"cannot open ", path};
      return;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#" || line.substr(0, 5) == "chain,") continue;
      if ($sscanf(line, "%d,%d,%d,%d,%d,%d", chain, flops, falling, buffers, inverters, inverts) != 6
          || chain < 0 || chain >= CHAINS || flops <= 0 || inverts > 1 || inverts < 0) begin
        table_problem = {"unparsed line: ", line};
        break;
      end
      if (listed[chain]) begin
        table_problem = $sformatf("chain %0d listed twice", chain);
        break;
      end
      listed[chain] = 1'b1;
      length[chain] = flops;
      inverting[chain] = inverts[0];
    end
    $fclose(file);
  endtask

  // stream of one chain, a 32-bit Galois LFSR
  function automatic logic [31:0] advance(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];

  initial begin : shift
    string path;
    int pattern_bits;
    int cycles;
    int failed;
    int missing;
    logic [31:0] state [CHAINS];
    logic [CHAINS-1:0] driven [];
    logic [CHAINS-1:0] sent;
    logic [CHAINS-1:0] next;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_shift: FAIL no chain table, run with +chains=FILE");
      $fatal(1);
    end
    read_table(path);
    if (table_problem != "") begin
      $display("scan_shift: FAIL %s", table_problem);
      $fatal(1);
    end
    missing = 0;
    max_length = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("chain %2d: missing from %s", chain, path);
        missing++;
        continue;
      end
      max_length = (length[chain] > max_length) ? length[chain] : max_length;
      total_flops += length[chain];
    end
    if (missing != 0) begin
      $display("scan_shift: FAIL (%0d of %0d chains missing)", missing, CHAINS);
      $fatal(1);
    end

    // The stream of every chain is longer than the longest chain, so every flop is checked on
    // fresh data after its unknown power-up value has left.
    pattern_bits = max_length + EXTRA_BITS;
    cycles = max_length + pattern_bits;
    driven = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_bad[chain] = -1;
    end

    // Strobe and drive a quarter period after each falling edge. A bit driven at strobe t is then
    // taken by a falling-edge head at the next falling edge, or by a rising-edge head at the next
    // rising edge, and reaches scan_out by strobe t + length either way.
    #(SHIFT_PERIOD + SHIFT_PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + pattern_bits) begin
          checked[chain]++;
          sent = driven[cycle - length[chain]];
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end else if (scan_out[chain] !== (sent[chain] ^ inverting[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = advance(state[chain]);
        next[chain] = state[chain][0];
      end
      driven[cycle] = next;
      scan_in = next;
      #(SHIFT_PERIOD);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknown[chain] == 0 && checked[chain] == pattern_bits) begin
        $display("chain %2d: %4d flops, %s, %0d bits ok", chain, length[chain],
                 inverting[chain] ? "inverting" : "not inverting", checked[chain]);
      end else begin
        failed++;
        $display("chain %2d: %4d flops, %s, %0d of %0d bits wrong and %0d unknown, first at shift %0d",
                 chain, length[chain], inverting[chain] ? "inverting" : "not inverting",
                 mismatches[chain], checked[chain], unknown[chain], first_bad[chain]);
      end
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL (%0d of %0d chains do not shift)", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS (%0d chains, %0d flops)", CHAINS, total_flops);
    $finish;
  end

  // The shift loop ends well within this time, which allows for chains far longer than planned.
  initial begin : watchdog
    #(SHIFT_PERIOD * 100000);
    $display("scan_shift: FAIL time-out after %0d shift cycles", 100000);
    $fatal(1);
  end

endmodule
