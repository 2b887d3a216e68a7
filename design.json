{
  "top": "camera_bridge",
  "files": [
    "rtl/camera_bridge_pkg.sv",
    "rtl/skid_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/read_select.sv",
    "rtl/crc16_csi2.sv",
    "rtl/csi2_ingress.sv",
    "rtl/buffer_pair.sv",
    "rtl/reassembly_manager.sv",
    "rtl/egress_scheduler.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes128_column.sv",
    "rtl/ghash_digit.sv",
    "rtl/sa_context.sv",
    "rtl/encapsulator.sv",
    "rtl/egress_port.sv",
    "rtl/axil_regs.sv",
    "rtl/camera_bridge.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "camera_bridge_tb",
    "files": [
      "model/camera_bridge_model.sv",
      "tb/camera_bridge_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/camera_bridge_tests.sv",
      "tb/camera_bridge_if.sv",
      "tb/csi2_source.sv",
      "tb/mac_sink.sv",
      "tb/camera_bridge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=min_payload",
      "+test=slow_mac",
      "+test=random_ready +seed=2",
      "+test=stream_order,cameras_in_step",
      "+test=pn_exhaustion",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=power_up_ready_low,held_last_reset,crc_error,empty_packet,both_resets_held +verilator+rand+reset+2",
      "+test=presentation_time,short_length",
      "+test=rekey",
      "+test=sa_init +verilator+rand+reset+2",
      "+test=corner_cases,reset_ready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/camera_bridge_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/camera_bridge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hashed_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of Real-Time Image Acquisition Chip Based on Triple-Hybrid Encryption System, Electronics, 2022"
    ]
  }
}
