// ----------------------------------------------------------------------------
// xcheck_tb.sv
// Harness for the unknown-output check after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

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
    forever #0.588 clk_core = !clk_core;
  end

  // Idle host with every ready high, so that the ready paths are driven
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {rx_tdata, rx_tkeep, rx_tlast, rx_tvalid, rx_conn, rx_seq, rx_resync} = '0;
    {dma_tready, dma_desc_ready, txf_ready, cpl_ready} = '1;
    {cmd_data, cmd_valid} = '0;
    {reg_req, reg_we, reg_addr, reg_wdata} = '0;

    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);

    $display("xcheck rx_tready %b", rx_tready);
    $display("xcheck dma_tvalid %b", dma_tvalid);
    $display("xcheck dma_tlast %b", dma_tlast);
    $display("xcheck dma_desc_valid %b", dma_desc_valid);
    $display("xcheck cmd_ready %b", cmd_ready);
    $display("xcheck txf_valid %b", txf_valid);
    $display("xcheck cpl_valid %b", cpl_valid);
    $display("xcheck reg_ack %b", reg_ack);
    $display("xcheck pm_overtemp %b", pm_overtemp);
    $finish;
  end

endmodule
