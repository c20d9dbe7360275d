{
  "top": "sdadc_dbe",
  "files": [
    "rtl/dbe_filter_pkg.sv",
    "rtl/cell_clock_gate.sv",
    "rtl/cell_clock_mux.sv",
    "rtl/cell_sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/mod_if.sv",
    "rtl/cic_decim.sv",
    "rtl/decim_ctrl.sv",
    "rtl/hb_decim.sv",
    "rtl/fir_mac.sv",
    "rtl/fir_decim.sv",
    "rtl/bb_if.sv",
    "rtl/tone_gen.sv",
    "rtl/lms_engine.sv",
    "rtl/stab_mon.sv",
    "rtl/capture_buf.sv",
    "rtl/core_regs.sv",
    "rtl/cdc_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/sdadc_dbe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.698,
      "target_ns": 12.698
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdadc_dbe_tb",
    "files": [
      "tb/sdadc_dbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=data_random",
      "+test=data_steps",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=reset_sweep",
      "+test=registers",
      "+test=ordering",
      "+test=monitor",
      "+test=capture",
      "+test=lms",
      "+test=rephase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decimator.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
