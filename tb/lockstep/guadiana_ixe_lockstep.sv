// ----------------------------------------------------------------------------
// guadiana_ixe_lockstep.sv
// Release 2.0 and 2.1 side by side, ports compared
// ----------------------------------------------------------------------------

module guadiana_ixe #(
  parameter int COMPLETION_DEPTH = 7
)(
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  input  logic [8:0]   rx_conn,
  input  logic [31:0]  rx_seq,
  input  logic         rx_resync,
  output logic         rx_tready,

  output logic [255:0] dma_tdata,
  output logic [31:0]  dma_tkeep,
  output logic         dma_tlast,
  output logic         dma_tvalid,
  input  logic         dma_tready,
  output logic [127:0] dma_desc_data,
  output logic         dma_desc_valid,
  input  logic         dma_desc_ready,

  input  logic [127:0] cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  output logic [95:0]  txf_data,
  output logic         txf_valid,
  input  logic         txf_ready,

  output logic [127:0] cpl_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         pm_overtemp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Release 2.0, which drives the ports
  // ==========================================================================

  r20_guadiana_ixe #(
    .COMPLETION_DEPTH (COMPLETION_DEPTH)
  ) u_r20 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tvalid      (rx_tvalid),
    .rx_conn        (rx_conn),
    .rx_seq         (rx_seq),
    .rx_resync      (rx_resync),
    .rx_tready      (rx_tready),
    .dma_tdata      (dma_tdata),
    .dma_tkeep      (dma_tkeep),
    .dma_tlast      (dma_tlast),
    .dma_tvalid     (dma_tvalid),
    .dma_tready     (dma_tready),
    .dma_desc_data  (dma_desc_data),
    .dma_desc_valid (dma_desc_valid),
    .dma_desc_ready (dma_desc_ready),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .txf_data       (txf_data),
    .txf_valid      (txf_valid),
    .txf_ready      (txf_ready),
    .cpl_data       (cpl_data),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .pm_overtemp    (pm_overtemp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Release 2.1, compared only
  // ==========================================================================

  logic         r21_rx_tready;
  logic [255:0] r21_dma_tdata;
  logic [31:0]  r21_dma_tkeep;
  logic         r21_dma_tlast;
  logic         r21_dma_tvalid;
  logic [127:0] r21_dma_desc_data;
  logic         r21_dma_desc_valid;
  logic         r21_cmd_ready;
  logic [95:0]  r21_txf_data;
  logic         r21_txf_valid;
  logic [127:0] r21_cpl_data;
  logic         r21_cpl_valid;
  logic         r21_reg_ack;
  logic [31:0]  r21_reg_rdata;
  logic         r21_pm_overtemp;
  logic [15:0]  r21_scan_out;

  r21_guadiana_ixe #(
    .COMPLETION_DEPTH (COMPLETION_DEPTH)
  ) u_r21 (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tvalid      (rx_tvalid),
    .rx_conn        (rx_conn),
    .rx_seq         (rx_seq),
    .rx_resync      (rx_resync),
    .rx_tready      (r21_rx_tready),
    .dma_tdata      (r21_dma_tdata),
    .dma_tkeep      (r21_dma_tkeep),
    .dma_tlast      (r21_dma_tlast),
    .dma_tvalid     (r21_dma_tvalid),
    .dma_tready     (dma_tready),
    .dma_desc_data  (r21_dma_desc_data),
    .dma_desc_valid (r21_dma_desc_valid),
    .dma_desc_ready (dma_desc_ready),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (r21_cmd_ready),
    .txf_data       (r21_txf_data),
    .txf_valid      (r21_txf_valid),
    .txf_ready      (txf_ready),
    .cpl_data       (r21_cpl_data),
    .cpl_valid      (r21_cpl_valid),
    .cpl_ready      (cpl_ready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (r21_reg_ack),
    .reg_rdata      (r21_reg_rdata),
    .pm_overtemp    (r21_pm_overtemp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (r21_scan_out)
  );

  // ==========================================================================
  // ID read tracking
  // ==========================================================================

  localparam logic [31:0] ID_R20 = 32'h1C5E_0002;
  localparam logic [31:0] ID_R21 = 32'h1C5E_0003;

  // The register port latches the request at every reg_req and loads
  // reg_rdata one edge later unless reg_ack is high. reg_rdata is never reset
  // and holds its answer until the next one, so the mask is loaded at the
  // same edge as reg_rdata and stays on until a later answer.
  logic request_pending = 1'b0;
  logic request_is_id = 1'b0;
  logic rdata_holds_id = 1'b0;

  always @(posedge clk_core) begin
    if (request_pending && !reg_ack) rdata_holds_id <= request_is_id;
    request_pending <= reg_req;
    if (reg_req) request_is_id <= !reg_we && (reg_addr[11:2] == 10'd0);
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  localparam int ERRORS_SHOWN = 20;

  int  cycle = 0;
  int  compared_cycles = 0;
  int  mismatches = 0;
  int  stop_cycle = -1;
  bit  stopped = 1'b0;

  function automatic void compare_port(string name, string edge_name, logic [255:0] r20_value, logic [255:0] r21_value, int width);
    if (r20_value === r21_value) return;
    mismatches++;
    if (mismatches <= ERRORS_SHOWN) begin
      $error("lockstep: %s differs in cycle %0d (%s): 2.0 %0d'h%0h, 2.1 %0d'h%0h",
             name, cycle, edge_name, width, r20_value, width, r21_value);
    end
  endfunction

  function automatic void compare_ports(string edge_name);
    logic id_answer;
    id_answer = rdata_holds_id && (reg_rdata === ID_R20) && (r21_reg_rdata === ID_R21);
    compare_port("rx_tready", edge_name, 256'(rx_tready), 256'(r21_rx_tready), 1);
    compare_port("dma_tdata", edge_name, dma_tdata, r21_dma_tdata, 256);
    compare_port("dma_tkeep", edge_name, 256'(dma_tkeep), 256'(r21_dma_tkeep), 32);
    compare_port("dma_tlast", edge_name, 256'(dma_tlast), 256'(r21_dma_tlast), 1);
    compare_port("dma_tvalid", edge_name, 256'(dma_tvalid), 256'(r21_dma_tvalid), 1);
    compare_port("dma_desc_data", edge_name, 256'(dma_desc_data), 256'(r21_dma_desc_data), 128);
    compare_port("dma_desc_valid", edge_name, 256'(dma_desc_valid), 256'(r21_dma_desc_valid), 1);
    compare_port("cmd_ready", edge_name, 256'(cmd_ready), 256'(r21_cmd_ready), 1);
    compare_port("txf_data", edge_name, 256'(txf_data), 256'(r21_txf_data), 96);
    compare_port("txf_valid", edge_name, 256'(txf_valid), 256'(r21_txf_valid), 1);
    compare_port("cpl_data", edge_name, 256'(cpl_data), 256'(r21_cpl_data), 128);
    compare_port("cpl_valid", edge_name, 256'(cpl_valid), 256'(r21_cpl_valid), 1);
    compare_port("reg_ack", edge_name, 256'(reg_ack), 256'(r21_reg_ack), 1);
    if (!id_answer) compare_port("reg_rdata", edge_name, 256'(reg_rdata), 256'(r21_reg_rdata), 32);
    compare_port("pm_overtemp", edge_name, 256'(pm_overtemp), 256'(r21_pm_overtemp), 1);
    compare_port("scan_out", edge_name, 256'(scan_out), 256'(r21_scan_out), 16);
  endfunction

  // Rising edge of clk_core, values of the cycle that ends
  always @(posedge clk_core) begin
    if (!stopped) begin
      compare_ports("rise");
      compared_cycles++;
    end
    cycle <= cycle + 1;
  end

  // Falling edge of clk_core, values just loaded. The end event is a
  // register, so the ports loaded with it still hold release 2.0 behaviour
  // and are compared before the stop.
  always @(negedge clk_core) begin
    if (!stopped) begin
      compare_ports("fall");
      if (u_r20.u_parser.pdu_end_valid && u_r20.u_parser.pdu_end.length_error) begin
        stopped = 1'b1;
        stop_cycle = cycle;
        $display("lockstep: length error at a PDU end in cycle %0d, ports not compared from here on", cycle);
      end
    end
  end

  // Rising edge of the sensor clock (core/4) of each copy
  always @(posedge u_r20.u_sensor_if.sensor_clock) begin
    if (!stopped) compare_ports("sensor clock 2.0");
  end

  always @(posedge u_r21.u_sensor_if.sensor_clock) begin
    if (!stopped) compare_ports("sensor clock 2.1");
  end

  final begin
    $display("lockstep summary: compared %0d of %0d cycles, stopped at %s, %0d mismatches",
             compared_cycles, cycle, stopped ? $sformatf("%0d", stop_cycle) : "end", mismatches);
  end

endmodule
