{
  "top": "vergennes",
  "files": [
    "rtl/crc16_pkg.sv",
    "rtl/mbist_seeds_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/sram_buffer.sv",
    "rtl/gray_fifo.sv",
    "rtl/handshake_sync.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_front.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reg_file.sv",
    "rtl/port_regs.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/mbist_collar.sv",
    "rtl/link_rx.sv",
    "rtl/route_table.sv",
    "rtl/ingress_writer.sv",
    "rtl/ingress_reader.sv",
    "rtl/xbar_node.sv",
    "rtl/egress_writer.sv",
    "rtl/link_tx.sv",
    "rtl/vergennes_core.sv",
    "rtl/vergennes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "port_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vergennes_tb",
    "files": [
      "tb/sram_fault_pkg.sv",
      "tb/sram_model.sv",
      "tb/link_if.sv",
      "tb/link_pkg.sv",
      "tb/vergennes_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bist_image.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=bist",
      "+test=bist_fault",
      "+test=errors",
      "+test=flow",
      "+test=spi",
      "+test=reset_pin",
      "+test=reset_core",
      "+test=reset_port",
      "+test=reset_all",
      "+test=random",
      "+test=retry"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/switch.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossing_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
