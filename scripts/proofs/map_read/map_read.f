ICGx1_ASAP7_75t_R.sv
fakeram_256x128.sv
fakeram_256x64.sv
fakeram7_64x256.sv
dm_clock_gate.sv
dm_bank_address.sv
dm_count_banks.sv
dm_front_end.sv
dm_partition.sv
dm_rank_engine.sv
dm_slot_schedule.sv
dm_sram_256x128.sv
dm_sram_256x64.sv
dm_sram_64x256.sv
dm_table_stage.sv
dm_front_end_mutant.sv
dm_partition_mutant.sv
map_read_miter.sv
