{
  "top": "vitoria_dm",
  "files": [
    "rtl/common/dm_clock_buffer.sv",
    "rtl/common/dm_clock_gate.sv",
    "rtl/common/dm_clock_mux.sv",
    "rtl/common/dm_sync.sv",
    "rtl/common/dm_sync_held.sv",
    "rtl/partition/dm_bank_address.sv",
    "rtl/partition/dm_count_banks.sv",
    "rtl/partition/dm_front_end.sv",
    "rtl/partition/dm_partition.sv",
    "rtl/partition/dm_rank_engine.sv",
    "rtl/partition/dm_slot_schedule.sv",
    "rtl/partition/dm_sram_256x128.sv",
    "rtl/partition/dm_sram_256x64.sv",
    "rtl/partition/dm_sram_64x256.sv",
    "rtl/partition/dm_table_stage.sv",
    "rtl/spine/dm_async_fifo.sv",
    "rtl/spine/dm_clock_reset.sv",
    "rtl/spine/dm_dispatch.sv",
    "rtl/spine/dm_id_tie.sv",
    "rtl/spine/dm_input_capture.sv",
    "rtl/spine/dm_merge_packer.sv",
    "rtl/spine/dm_pll.sv",
    "rtl/spine/dm_pll_control.sv",
    "rtl/spine/dm_realign_sender.sv",
    "rtl/spine/dm_reg_port.sv",
    "rtl/spine/dm_result_queue.sv",
    "rtl/spine/dm_table_loader.sv",
    "rtl/spine/vitoria_dm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 5.12,
      "target_ns": 6.4
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dm_tb",
    "files": [
      "tb/dm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=short",
      "+test=restart",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=table_write",
      "+test=long_length",
      "+test=pll",
      "+test=test_mode",
      "+test=random +seed=1",
      "+test=realign"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dm_model/__init__.py",
  "macros": [
    "dm_pll",
    "dm_partition",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vitoria_dm_func.sdc",
      "constraints/vitoria_dm_shift.sdc"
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
