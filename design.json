{
  "top": "gubbio_zsu",
  "files": [
    "rtl/zsu_sync.v",
    "rtl/zsu_sync_free.v",
    "rtl/zsu_reset_sync.v",
    "rtl/zsu_clock_gate.v",
    "rtl/zsu_revision.v",
    "rtl/zsu_spare_group.v",
    "rtl/zsu_sram_512x32.v",
    "rtl/zsu_sram_256x32.v",
    "rtl/zsu_cfg_receiver.v",
    "rtl/zsu_cdc_fifo.v",
    "rtl/zsu_cfg_parser.v",
    "rtl/zsu_config.v",
    "rtl/zsu_regs.v",
    "rtl/zsu_tail_stage.v",
    "rtl/zsu_input.v",
    "rtl/zsu_ring.v",
    "rtl/zsu_keep.v",
    "rtl/zsu_desc_arbiter.v",
    "rtl/zsu_assembler.v",
    "rtl/zsu_packer.v",
    "rtl/zsu_raw_stage.v",
    "rtl/zsu_raw.v",
    "rtl/gubbio_zsu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gubbio_zsu_tb",
    "files": [
      "model/zsu_model.sv",
      "tb/gubbio_zsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=config",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=overflow",
      "+test=windows",
      "+test=framing",
      "+test=latency",
      "+test=filter",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zsu_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gubbio_zsu_func.sdc"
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
