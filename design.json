{
  "top": "chert_svo",
  "files": [
    "rtl/svo_sync.sv",
    "rtl/svo_reset_sync.sv",
    "rtl/svo_clock_gate.sv",
    "rtl/svo_sram_2p512x16.sv",
    "rtl/svo_sram_1p256x64.sv",
    "rtl/svo_input.sv",
    "rtl/svo_delay_line.sv",
    "rtl/svo_correlator.sv",
    "rtl/svo_metric.sv",
    "rtl/svo_acc_banks_512x16.sv",
    "rtl/svo_frame_acc.sv",
    "rtl/svo_peak.sv",
    "rtl/svo_history.sv",
    "rtl/svo_trellis.sv",
    "rtl/svo_tracker.sv",
    "rtl/svo_record.sv",
    "rtl/svo_channel.sv",
    "rtl/svo_record_mux.sv",
    "rtl/svo_ahb.sv",
    "rtl/svo_cdc_config.sv",
    "rtl/svo_cdc_read.sv",
    "rtl/chert_svo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fab_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chert_svo_tb",
    "files": [
      "tb/tb_ahb_master.sv",
      "tb/tb_record_monitor.sv",
      "tb/chert_svo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=7.142",
      "+test=speeds",
      "+test=fullscale",
      "+test=window",
      "+test=backpressure",
      "+test=acquire",
      "+test=gaps",
      "+test=missed",
      "+test=resets",
      "+test=bus",
      "+test=crossings +sweep=fabric",
      "+test=crossings +sweep=sample"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/svo_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
