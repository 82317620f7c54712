# Static drop maps

# The maps are generated from the IR check's voltage files of a sign-off run, so they are rebuilt
# whenever the run is repeated (make ir-maps); the committed pictures are not edited by hand.
PARTITION_SIGNOFF_DIR ?= $(BUILD)/signoff/$(PARTITION)
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
IR_MAP = $(PIN) klayout -zz -r scripts/ir_map.py

.PHONY: ir-maps ir-maps-partition ir-maps-top
ir-maps: ir-maps-partition ir-maps-top

ir-maps-partition:
	@mkdir -p doc/images
	$(IR_MAP) -rd ir_dir=$(PARTITION_SIGNOFF_DIR)/ir -rd net=VDD -rd def_file=$(PARTITION_BUILD)/8_finish.def \
	  -rd lefs="$(MACRO_LEFS)" -rd configs="signoff/$(PARTITION).limits.toml signoff/$(PARTITION).toml" \
	  -rd title="$(PARTITION) VDD" -rd bin=1.08 -rd width=640 -rd output=doc/images/dm_partition_ir_vdd.png

# Both supplies of the top, the PLL's in a window round it
ir-maps-top:
	@mkdir -p doc/images
	$(IR_MAP) -rd ir_dir=$(TOP_SIGNOFF_DIR)/ir -rd net=VDD -rd def_file=$(TOP_BUILD)/8_finish.def \
	  -rd lefs="$(TOP_BLOCK_LEFS)" -rd configs="signoff/$(TOP).limits.toml signoff/$(TOP).toml" \
	  -rd title="$(TOP) VDD" -rd bin=2.16 -rd width=560 -rd output=doc/images/vitoria_dm_ir_vdd.png
	$(IR_MAP) -rd ir_dir=$(TOP_SIGNOFF_DIR)/ir -rd net=VDD_PLL -rd def_file=$(TOP_BUILD)/8_finish.def \
	  -rd lefs="$(TOP_BLOCK_LEFS)" -rd configs="signoff/$(TOP).limits.toml signoff/$(TOP).toml" \
	  -rd title="$(TOP) VDD_PLL" -rd window=u_pll -rd width=560 -rd output=doc/images/vitoria_dm_ir_vdd_pll.png
