{
  "top": "dm_partition",
  "files": [
    "rtl/common/dm_clock_buffer.sv",
    "rtl/common/dm_clock_gate.sv",
    "rtl/common/dm_clock_mux.sv",
    "rtl/common/dm_sync.sv",
    "rtl/partition/dm_bank_address.sv",
    "rtl/partition/dm_count_banks.sv",
    "rtl/partition/dm_front_end.sv",
    "rtl/partition/dm_partition.sv",
    "rtl/partition/dm_rank_engine.sv",
    "rtl/partition/dm_slot_schedule.sv",
    "rtl/partition/dm_sram_256x128.sv",
    "rtl/partition/dm_sram_256x64.sv",
    "rtl/partition/dm_sram_64x256.sv",
    "rtl/partition/dm_table_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dm_tb",
    "files": [
      "rtl/spine/dm_async_fifo.sv",
      "rtl/spine/dm_clock_reset.sv",
      "rtl/spine/dm_dispatch.sv",
      "rtl/spine/dm_id_tie.sv",
      "rtl/spine/dm_input_capture.sv",
      "rtl/spine/dm_merge_packer.sv",
      "rtl/spine/dm_pll.sv",
      "rtl/spine/dm_pll_control.sv",
      "rtl/spine/dm_reg_port.sv",
      "rtl/spine/dm_result_queue.sv",
      "rtl/spine/dm_table_loader.sv",
      "rtl/spine/vitoria_dm.sv",
      "tb/dm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0",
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
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dm_model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dm_partition_func.sdc",
      "constraints/dm_partition_shift.sdc"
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
