{
  "top": "guadiana_ixe",
  "files": [
    "rtl/ixe_pkg.sv",
    "rtl/ixe_rx_pkg.sv",
    "rtl/ixe_ctl_pkg.sv",
    "rtl/guadiana_ixe.sv",
    "rtl/ixe_clock_buffer.sv",
    "rtl/ixe_clock_gate.sv",
    "rtl/ixe_completion_unit.sv",
    "rtl/ixe_header_parser.sv",
    "rtl/ixe_marker_aligner.sv",
    "rtl/ixe_payload_path.sv",
    "rtl/ixe_register_port.sv",
    "rtl/ixe_reset_sync.sv",
    "rtl/ixe_sensor_if.sv",
    "rtl/ixe_sequence_unit.sv",
    "rtl/ixe_sram_1r1w_128x64.sv",
    "rtl/ixe_sram_sp_256x128.sv",
    "rtl/ixe_sram_sp_64x256.sv",
    "rtl/ixe_task_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "guadiana_ixe_tb",
    "files": [
      "views/cells/ICGx1_ASAP7_75t_L.v",
      "views/cells/BUFx4_ASAP7_75t_L.v",
      "tb/ixe_tb_pkg.sv",
      "tb/guadiana_ixe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=min_pdu",
      "+test=latency",
      "+test=resync",
      "+test=errors",
      "+test=backpressure",
      "+test=commands",
      "+test=reset",
      "+test=reset_pulse",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ixe_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "vt_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/guadiana_ixe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
