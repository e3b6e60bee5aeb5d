// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift harness for the scan chains of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int Window = 64;

  // Ports
  logic         clk_core;
  logic         rst_n;
  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tvalid;
  logic [8:0]   rx_conn;
  logic [31:0]  rx_seq;
  logic         rx_resync;
  logic         rx_tready;
  logic [255:0] dma_tdata;
  logic [31:0]  dma_tkeep;
  logic         dma_tlast;
  logic         dma_tvalid;
  logic [127:0] dma_desc_data;
  logic         dma_desc_valid;
  logic         dma_tready;
  logic         dma_desc_ready;
  logic [127:0] cmd_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [95:0]  txf_data;
  logic         txf_valid;
  logic         txf_ready;
  logic [127:0] cpl_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pm_overtemp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  guadiana_ixe dut (.*);

  initial begin
    clk_core = 1'b0;
    forever #5 clk_core = !clk_core;
  end

  int expected_length [Chains];
  bit stimulus [Chains][$];
  bit response [Chains][$];
  bit [31:0] pattern [Chains];

  // Delay d and inversion p fit when every response from cycle d on equals
  // the stimulus d cycles earlier, XOR p
  function automatic bit fits(int chain, int delay, bit inverted);
    for (int t = delay; t < response[chain].size(); t++) begin
      if (response[chain][t] != (stimulus[chain][t - delay] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;

    // Idle inputs, shift mode
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    {rx_tdata, rx_tkeep, rx_tlast, rx_tvalid, rx_conn, rx_seq, rx_resync} = '0;
    {dma_tready, dma_desc_ready, txf_ready, cpl_ready} = '0;
    {cmd_data, cmd_valid} = '0;
    {reg_req, reg_we, reg_addr, reg_wdata} = '0;

    // Chain lengths from the chain list
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain])) begin
        $display("FAIL scan chain %0d: no length given", chain);
        $fatal(1);
      end
      if (expected_length[chain] > longest) longest = expected_length[chain];
      pattern[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    end
    cycles = longest + Window;

    // Shift a different pseudo-random pattern into every chain
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < Chains; chain++) begin
        response[chain].push_back(scan_out[chain]);
        pattern[chain] ^= pattern[chain] << 13;
        pattern[chain] ^= pattern[chain] >> 17;
        pattern[chain] ^= pattern[chain] << 5;
        stimulus[chain].push_back(pattern[chain][0]);
        scan_in[chain] = pattern[chain][0];
      end
    end

    // Length and inversion of each chain
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      bit inverted;
      bit found;
      length = expected_length[chain];
      inverted = length[0];
      if (length > 0 && fits(chain, length, inverted)) begin
        $display("PASS scan chain %0d: %0d registers, %0s", chain, length, inverted ? "inverting" : "not inverting");
        continue;
      end
      failures++;
      found = 1'b0;
      for (int delay = 1; delay <= cycles - Window && !found; delay++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          if (fits(chain, delay, bit'(polarity))) begin
            $display("FAIL scan chain %0d: shifts through %0d registers %0s, the chain list has %0d",
                     chain, delay, polarity ? "inverting" : "not inverting", length);
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        $display("FAIL scan chain %0d: scan_out[%0d] follows scan_in[%0d] at no delay up to %0d",
                 chain, chain, chain, cycles - Window);
      end
    end

    $display("scan shift: %0d cycles, %0d failing chains", cycles, failures);
    $finish;
  end

endmodule
