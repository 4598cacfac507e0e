{
  "top": "ulf_group",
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
    "rtl/ulf_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_word",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_word_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "cesena_ulf_tb",
    "files": [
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
      "rtl/ulf_trigger_stage.sv",
      "tb/ulf_tb_pkg.sv",
      "tb/cesena_ulf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_group0",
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
  "model": "model/ulf_readout.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ulf_group/config.mk",
    "sdc": [
      "constraints/ulf_group_func.sdc"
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
