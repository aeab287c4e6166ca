{
  "top": "izar_dsp",
  "files": [
    "rtl/izar_sync.sv",
    "rtl/izar_clock_gate.sv",
    "rtl/izar_sram_512x32.sv",
    "rtl/izar_reset_ctrl.sv",
    "rtl/izar_sample_fifo.sv",
    "rtl/izar_axi_slave.sv",
    "rtl/izar_host_bridge.sv",
    "rtl/izar_accumulate.sv",
    "rtl/izar_agu.sv",
    "rtl/izar_alu.sv",
    "rtl/izar_control.sv",
    "rtl/izar_data_port.sv",
    "rtl/izar_decode.sv",
    "rtl/izar_fetch.sv",
    "rtl/izar_host_port.sv",
    "rtl/izar_loop_stack.sv",
    "rtl/izar_mac.sv",
    "rtl/izar_multiplier.sv",
    "rtl/izar_predecode.sv",
    "rtl/izar_prefix_adder.sv",
    "rtl/izar_regfile.sv",
    "rtl/izar_core.sv",
    "rtl/izar_dsp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "bus_clk",
      "period_ns": 16.948,
      "target_ns": 16.948
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "izar_dsp_tb",
    "files": [
      "tb/izar_tb_port_checks.sv",
      "tb/izar_dsp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/gen",
      "tests/cases/gen_overrun",
      "tests/cases/gen_underrun"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=branches",
      "+test=mac",
      "+test=directed",
      "+test=streams",
      "+test=debug",
      "+test=registers",
      "+test=reset_core +verilator+rand+reset+2",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=overrun",
      "+test=underrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/izar_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/izar_dsp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
