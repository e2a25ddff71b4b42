{
  "top": "ltc_top",
  "files": [
    "rtl/ltc_sync.sv",
    "rtl/ltc_reset_sync.sv",
    "rtl/ltc_clock_gate.sv",
    "rtl/ltc_clock_mux.sv",
    "rtl/ltc_sram_window.sv",
    "rtl/ltc_sram_crossing.sv",
    "rtl/ltc_port_fifo.sv",
    "rtl/ltc_port_framer.sv",
    "rtl/ltc_port_tracker.sv",
    "rtl/ltc_port_matcher.sv",
    "rtl/ltc_port_formatter.sv",
    "rtl/ltc_port.sv",
    "rtl/ltc_window_bank.sv",
    "rtl/ltc_spine_port.sv",
    "rtl/ltc_merge.sv",
    "rtl/ltc_capture_buffer.sv",
    "rtl/ltc_axi_writer.sv",
    "rtl/ltc_timestamp.sv",
    "rtl/ltc_cfg_decoder.sv",
    "rtl/ltc_gate_control.sv",
    "rtl/ltc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk6",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk7",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ltc_tb",
    "files": [
      "tb/ltc_ref_pkg.sv",
      "tb/ltc_pcs_pkg.sv",
      "tb/ltc_case_pkg.sv",
      "tb/ltc_tb_if.sv",
      "tb/ltc_bench_pkg.sv",
      "tb/ltc_axi_slave.sv",
      "tb/ltc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=registers +seed=4",
      "+test=resync +seed=5",
      "+test=watermark +seed=6",
      "+test=replay_numbers +seed=7",
      "+test=short_burst +seed=8",
      "+test=flush +seed=9",
      "+test=axi_random +seed=10",
      "+test=three_ports +seed=11",
      "+test=model_cases +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ltc_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ltc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ltc_top/settings.tcl",
    "sdc": [
      "constraints/ltc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
