{
  "top": "cesena_ulf",
  "files": [
    "rtl/ulf_sync.sv",
    "rtl/ulf_reset_sync.sv",
    "rtl/ulf_clock_gate.sv",
    "rtl/ulf_clock_mux.sv",
    "rtl/ulf_sram_2p.sv",
    "rtl/ulf_channel_fifo.sv",
    "rtl/ulf_ingest.sv",
    "rtl/ulf_readout_arbiter.sv",
    "rtl/ulf_packer.sv",
    "rtl/ulf_derandomizer.sv",
    "rtl/ulf_trigger_primitive.sv",
    "rtl/ulf_loss_counters.sv",
    "rtl/ulf_bist_collar.sv",
    "rtl/ulf_group.sv",
    "rtl/cesena_ulf.sv",
    "rtl/ulf_bunch_trigger.sv",
    "rtl/ulf_frame_builder.sv",
    "rtl/ulf_frame_sequencer.sv",
    "rtl/ulf_interleaver.sv",
    "rtl/ulf_lane_tx.sv",
    "rtl/ulf_mbist_controller.sv",
    "rtl/ulf_merge_arbiter.sv",
    "rtl/ulf_receive_fifo.sv",
    "rtl/ulf_reg_port_sc.sv",
    "rtl/ulf_reg_port_word.sv",
    "rtl/ulf_id_cell.sv",
    "rtl/ulf_register_file.sv",
    "rtl/ulf_top_bist_collar.sv",
    "rtl/ulf_trigger_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_word",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_sc",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_word_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cesena_ulf_tb",
    "files": [
      "tb/ulf_tb_pkg.sv",
      "tb/cesena_ulf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=credits",
      "+test=registers",
      "+test=resets",
      "+test=ordering",
      "+test=lock",
      "+test=priority",
      "+test=mbist",
      "+test=mbist_stop",
      "+test=mbist_pulse",
      "+test=bunch_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulf_link.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ulf_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cesena_ulf/config.mk",
    "sdc": [
      "constraints/cesena_ulf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_readout_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
