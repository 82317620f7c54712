# Static drop maps

# The maps are generated from the IR check's voltage files of a sign-off run, so they are rebuilt
# whenever the run is repeated (make ir-maps); the committed pictures are not edited by hand.
PARTITION_SIGNOFF_DIR ?= $(BUILD)/signoff/$(PARTITION)
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)
IR_MAP = $(PIN) klayout -zz -r scripts/ir_map.py
REALIGN_SIGNOFF_DIR ?= $(BUILD)/signoff/$(TOP)_realign
IR_MAP_IMAGES = doc/images/dm_partition_ir_vdd.png doc/images/vitoria_dm_ir_vdd.png doc/images/vitoria_dm_ir_vdd_pll.png \
  doc/images/vitoria_dm_realign_ir_vdd.png doc/images/vitoria_dm_realign_ir_vdd_pll.png

# Maps of a top's two supplies from a sign-off run (1), its final DEF (2) and a file prefix (3)
top_ir_maps = \
	$(IR_MAP) -rd ir_dir=$(1)/ir -rd net=VDD -rd def_file=$(2) \
	  -rd lefs="$(TOP_BLOCK_LEFS)" -rd configs="signoff/$(TOP).limits.toml signoff/$(notdir $(1)).toml" \
	  -rd title="$(notdir $(1)) VDD" -rd bin=2.16 -rd width=560 -rd output=doc/images/$(3)_ir_vdd.png; \
	$(IR_MAP) -rd ir_dir=$(1)/ir -rd net=VDD_PLL -rd def_file=$(2) \
	  -rd lefs="$(TOP_BLOCK_LEFS)" -rd configs="signoff/$(TOP).limits.toml signoff/$(notdir $(1)).toml" \
	  -rd title="$(notdir $(1)) VDD_PLL" -rd window=u_pll -rd width=560 -rd output=doc/images/$(3)_ir_vdd_pll.png

.PHONY: ir-maps ir-maps-partition ir-maps-top ir-maps-realign
ir-maps: ir-maps-partition ir-maps-top ir-maps-realign

ir-maps-partition:
	@mkdir -p doc/images
	$(IR_MAP) -rd ir_dir=$(PARTITION_SIGNOFF_DIR)/ir -rd net=VDD -rd def_file=$(PARTITION_BUILD)/8_finish.def \
	  -rd lefs="$(MACRO_LEFS)" -rd configs="signoff/$(PARTITION).limits.toml signoff/$(PARTITION).toml" \
	  -rd title="$(PARTITION) VDD" -rd bin=1.08 -rd width=640 -rd output=doc/images/dm_partition_ir_vdd.png

ir-maps-top:
	@mkdir -p doc/images
	$(call top_ir_maps,$(TOP_SIGNOFF_DIR),$(TOP_BUILD)/8_finish.def,$(TOP))

# Release 1.1: the changed top, from its own run
ir-maps-realign:
	@mkdir -p doc/images
	$(call top_ir_maps,$(REALIGN_SIGNOFF_DIR),$(REALIGN_FINAL).def,$(TOP)_realign)
