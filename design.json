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
      "+test=formats +cases=formats +engines=4",
      "+test=config +cases=config,configtake +engines=4",
      "+test=concurrent +cases=concurrent +engines=4",
      "+test=cutthrough +cases=cutthrough +engines=4",
      "+test=workload +cases=workload +engines=4",
      "+test=overload +cases=overload,staged,moveup +engines=4",
      "+test=ready +cases=ready +engines=4",
      "+test=portstate +cases=portstate,fallgrant,fallstart,tailcut +engines=4",
      "+test=reset +cases=reset,abandon,abortowed,admitbehind +engines=4",
      "+test=wrap +cases=wrap +engines=4",
      "+test=twostep +cases=twostep +engines=4",
      "+test=resets +cases=workload,reset,config,concurrent,overload,ready,portstate,cutthrough,wrap +chop +seed=7 +engines=4"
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
