{
  "top": "kutchel_tc",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/kutchel_tc.sv",
    "rtl/tc_clock_gate.sv",
    "rtl/tc_config.sv",
    "rtl/tc_copy_engine.sv",
    "rtl/tc_read_xbar.sv",
    "rtl/tc_reset_sync.sv",
    "rtl/tc_rx_tap.sv",
    "rtl/tc_scheduler.sv",
    "rtl/tc_sram_512x32.sv",
    "rtl/tc_sram_port.sv",
    "rtl/tc_time_fanout.sv",
    "rtl/tc_tx_port.sv",
    "rtl/tc_tx_xbar.sv",
    "rtl/tc_write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tc_tb",
    "files": [
      "tb/tc_tb_pkg.sv",
      "tb/tc_rx_driver.sv",
      "tb/tc_tx_mac.sv",
      "tb/tc_scoreboard.sv",
      "tb/tc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=formats +cases=formats",
      "+test=config +cases=config",
      "+test=concurrent +cases=concurrent",
      "+test=cutthrough +cases=cutthrough",
      "+test=workload +cases=workload +engines=4",
      "+test=overload +cases=overload",
      "+test=ready +cases=ready",
      "+test=portstate +cases=portstate",
      "+test=reset +cases=reset",
      "+test=wrap +cases=wrap",
      "+test=twostep +cases=twostep",
      "+test=resets +cases=workload,reset,concurrent,overload,portstate,wrap +chop +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
