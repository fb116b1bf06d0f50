{
  "top": "sqm_chip",
  "files": [
    "rtl/sqm_cfg_pkg.sv",
    "rtl/sqm_regs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_div2.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/test_mux.sv",
    "rtl/hist_ram.sv",
    "rtl/ca_code_gen.sv",
    "rtl/channel_state.sv",
    "rtl/wipeoff.sv",
    "rtl/bin_classify.sv",
    "rtl/hist_update.sv",
    "rtl/prompt_corr.sv",
    "rtl/lane.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_port.sv",
    "rtl/engine_ctrl.sv",
    "rtl/readout.sv",
    "rtl/readout_tx.sv",
    "rtl/ring_stage.sv",
    "rtl/reg_file.sv",
    "rtl/sqm_core.sv",
    "rtl/sqm_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 33.333,
      "target_ns": 33.333
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sqm_chip_tb",
    "files": [
      "rtl/sqm_regs_pkg.sv",
      "tb/sqm_tb_pkg.sv",
      "tb/ring_neighbour.sv",
      "tb/sqm_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bins",
      "+test=resets",
      "+test=reset_min",
      "+test=ring_chain",
      "+test=overflow +then=sample_gaps",
      "+test=epoch_readout +then=readout_stop",
      "+test=loads +then=now_pending",
      "+test=databits",
      "+test=registers",
      "+test=epochs",
      "+test=exact_cycles"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sqm_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
