{
  "top": "lamprey_channel",
  "files": [
    "rtl/common/lamprey_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/channel/channel_fifo.sv",
    "rtl/channel/command_path.sv",
    "rtl/channel/config_port.sv",
    "rtl/channel/host_buffer.sv",
    "rtl/channel/lamprey_channel.sv",
    "rtl/channel/pending_port.sv",
    "rtl/channel/pending_tags.sv",
    "rtl/channel/rd_path.sv",
    "rtl/channel/read_return.sv",
    "rtl/channel/retry_queue.sv",
    "rtl/channel/rs_correct.sv",
    "rtl/channel/rs_encode.sv",
    "rtl/channel/rs_erasure.sv",
    "rtl/channel/rs_outcome.sv",
    "rtl/channel/rs_solve.sv",
    "rtl/channel/rs_syndrome.sv",
    "rtl/channel/write_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_mem",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ck_half",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_mem_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lamprey_tb",
    "files": [
      "rtl/top/cfg_regs.sv",
      "rtl/top/clock_delay.sv",
      "rtl/top/clock_mux.sv",
      "rtl/top/clock_root.sv",
      "rtl/top/lamprey_ecc.sv",
      "rtl/top/lockup_latch.sv",
      "rtl/top/park_store.sv",
      "rtl/top/pw_store.sv",
      "rtl/top/ras_collect.sv",
      "rtl/top/ras_fifo.sv",
      "rtl/top/ras_framer.sv",
      "rtl/top/ras_out.sv",
      "rtl/top/ras_port.sv",
      "rtl/top/reset_bridge.sv",
      "rtl/top/reset_sync.sv",
      "rtl/top/scrub_sched.sv",
      "rtl/top/sram_park_check_256x34.sv",
      "rtl/top/sram_park_data_256x128.sv",
      "rtl/top/sram_pw_64x256.sv",
      "tb/lamprey_ref_pkg.sv",
      "tb/lamprey_tb_pkg.sv",
      "tb/lamprey_phy_model.sv",
      "tb/lamprey_mc_model.sv",
      "tb/lamprey_ras_model.sv",
      "tb/lamprey_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=retry",
      "+test=ordering",
      "+test=config",
      "+test=ras",
      "+test=reset_mem",
      "+test=reset_half",
      "+test=reset_qtr",
      "+test=reset_all",
      "+test=clocks",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lamprey_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lamprey_channel/config.mk",
    "sdc": [
      "constraints/lamprey_channel.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
