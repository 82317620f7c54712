# Release 1.1: the frame realignment flag, as an ECO on the 1.0 top

ECO_BUILD = $(BUILD)/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = $(wildcard eco/rtl.patch eco/bench.patch eco/model.patch)
ECO_BASE_FILES = $(shell find rtl tb model -type f -not -path '*/__pycache__/*' | sort)

# Patched copy of the RTL, the bench and the model, beside links to the unchanged views and cases
$(ECO_SOURCE)/source.sum: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES),)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/source.sum
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/views $(ECO_SOURCE)/tests $@
	cp -r rtl tb model $(ECO_SOURCE)/
	ln -s $(abspath views) $(ECO_SOURCE)/views
	ln -s $(abspath tests) $(ECO_SOURCE)/tests
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied

# Synthesis of the patched RTL, as the 1.0 top was synthesized
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/common/*.sv)) \
  $(filter-out rtl/spine/dm_pll.sv,$(sort $(wildcard rtl/spine/*.sv)))) $(ECO_SOURCE)/rtl/spine/dm_realign_sender.sv

$(ECO_SYNTH)/synth.sum: $(ECO_SOURCE)/applied $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) FORCE
	$(call stamp,$(ECO_RTL) $(TOP_SDC) $(TOP_BLOCK_LIBS) $(TOP_BLOCK_LEFS) $(SYNTH_SCRIPT) tools/tools.mk flow/common/asap7.mk,$(SS_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(SYNTH_VERSION))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/synth.sum
	rm -rf $(ECO_SYNTH)/stages
	$(TOP_ENV) SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(sort $(ECO_RTL))" DESIGN_PARAMETERS="" \
	  $(SYNTHESIS) 2>&1 | tee $(ECO_SYNTH)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/$(TOP).v

# Layout ECO on the final 1.0 top
#   Each stage saves a database under $(ECO_TOP). The patch copies the changed cones into the 1.0
#   database, the repair passes and the finish follow the 1.0 stages with every 1.0 cell locked.
ECO_TOP = $(ECO_BUILD)/top
ECO_BASE = $(TOP_BUILD)/8_finish
ECO_BASE_CHAINS = $(TOP_BUILD)/5_place_scan_chains.txt
ECO_SCAN_CELL = SDFHx1_ASAP7_75t_R
ECO_INVERTER = INVx1_ASAP7_75t_R
ECO_PROVE = u_reg_port\.|u_input_capture\.

# Own checks and targets of the changed top, which make signoff runs beside the 1.0 ones
ECO_CHECKS = checks-realign targets-realign
ECO_ENV = $(TOP_BACKEND_ENV) RESULTS_DIR=$(ECO_TOP)
ECO_OPEN_ENV = $(TOP_OPEN_ENV)
ECO_LIBERTY = $(SS_LIB_FILES) $(PARTITION_SS_LIB) $(PLL_SS_LIB)

# Cone patch: the registers whose next state changed, and the gates to copy
$(ECO_TOP)/cone_patch.sum: $(ECO_SYNTH)/$(TOP).v $(ECO_BASE).odb FORCE
	$(call stamp,$(ECO_SYNTH)/$(TOP).v $(ECO_BASE).v eco/cone_patch.py $(ECO_LIBERTY),$(ECO_SCAN_CELL) $(ECO_INVERTER) $(ECO_PROVE))

$(ECO_TOP)/cone_patch.tcl: $(ECO_TOP)/cone_patch.sum
	python3 eco/cone_patch.py --synth $(ECO_SYNTH)/$(TOP).v --final $(ECO_BASE).v --liberty $(ECO_LIBERTY) \
	  --scan-cell $(ECO_SCAN_CELL) --inverter $(ECO_INVERTER) --prove '$(ECO_PROVE)' \
	  --tcl $@ --report $(ECO_TOP)/cone_patch.rpt 2>&1 | tee $(ECO_TOP)/cone_patch.log

# Patch: cells added, dead gates removed, new cells placed beside their loads, clocked from leaves,
# stitched into chains, and their nets routed
$(ECO_TOP)/7_patch.sum: $(ECO_TOP)/cone_patch.tcl FORCE
	$(call stamp,$(ECO_TOP)/cone_patch.tcl $(ECO_BASE).def $(ECO_BASE_CHAINS) eco/7_patch.tcl $(TOP_FLOW_FILES) $(FLOW_COMMON_FILES) $(ECO_COMMON_FILES) $(TOP_SDC) $(TOP_BLOCK_LEFS) $(TOP_CORNER_LIBS) flow/common/asap7.mk flow/top/config.mk flow/top/eco.mk,$(LAYOUT_VERSION) $(DONT_USE_CELLS) $(TOP_SETTINGS) $(TOP_BACKEND_SETTINGS))

$(ECO_TOP)/7_patch.odb: $(ECO_TOP)/7_patch.sum
	$(ECO_ENV) STAGE_INPUT=$(ECO_BASE).odb ECO_OUTPUT=7_patch ECO_CONE_PATCH=$(ECO_TOP)/cone_patch.tcl \
	  SCAN_CHAINS=$(ECO_BASE_CHAINS) $(LAYOUT) eco/7_patch.tcl 2>&1 | tee $(ECO_TOP)/7_patch.log
	@! grep -E '$(subst $() ,|,$(UNMATCHED_CONSTRAINT_CODES))' $(ECO_TOP)/7_patch.log

# Repair in two passes with the 1.0 margins, each on its own extraction, then each corner timed alone
$(ECO_TOP)/7_repair.sum: $(ECO_TOP)/7_patch.odb FORCE
	$(call stamp,$(ECO_TOP)/7_patch.def eco/7_repair.tcl $(ECO_COMMON_FILES) flow/top/eco.mk,$(LAYOUT_VERSION))

$(ECO_TOP)/7_repair.odb: $(ECO_TOP)/7_repair.sum
	$(ECO_OPEN_ENV) LIB_FILES= DEF_FILE=$(ECO_TOP)/7_patch.def SPEF_FILE=$(ECO_TOP)/7_patch.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee $(ECO_TOP)/7_repair_extract.log
	$(ECO_ENV) STAGE_INPUT=$(ECO_TOP)/7_patch.odb ECO_SPEF=$(ECO_TOP)/7_patch.spef ECO_OUTPUT=7_repair_pass1 \
	  ECO_ADDED=$(ECO_TOP)/7_patch_added.txt $(LAYOUT) eco/7_repair.tcl 2>&1 | tee $(ECO_TOP)/7_repair_pass1.log
	$(ECO_OPEN_ENV) LIB_FILES= DEF_FILE=$(ECO_TOP)/7_repair_pass1.def SPEF_FILE=$(ECO_TOP)/7_repair_pass1.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee -a $(ECO_TOP)/7_repair_extract.log
	$(ECO_ENV) STAGE_INPUT=$(ECO_TOP)/7_repair_pass1.odb ECO_SPEF=$(ECO_TOP)/7_repair_pass1.spef ECO_OUTPUT=7_repair \
	  ECO_ADDED=$(ECO_TOP)/7_repair_pass1_added.txt $(LAYOUT) eco/7_repair.tcl 2>&1 | tee $(ECO_TOP)/7_repair.log
	$(ECO_OPEN_ENV) LIB_FILES= DEF_FILE=$(ECO_TOP)/7_repair.def SPEF_FILE=$(ECO_TOP)/7_repair.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee -a $(ECO_TOP)/7_repair_extract.log

$(ECO_TOP)/7_repair_%.rpt: $(ECO_TOP)/7_repair.odb
	$(ECO_OPEN_ENV) LIB_FILES="$($*_LIBS) $($*_TOP_BLOCK_LIBS)" CORNER=$* JUDGE_LABEL=after \
	  DEF_FILE=$(ECO_TOP)/7_repair.def SPEF_FILE=$(ECO_TOP)/7_repair.spef REPORT_FILE=$@ \
	  $(OPEN_LAYOUT) flow/common/eco_judge.tcl 2>&1 | tee $(ECO_TOP)/7_repair_$*.log

# Finish: the start fillers back where no new cell stands, fill, checks and the final database
$(ECO_TOP)/8_finish.sum: $(ECO_TOP)/7_repair.odb $(ECO_CORNERS:%=$(ECO_TOP)/7_repair_%.rpt) FORCE
	$(call stamp,$(ECO_TOP)/7_repair.def eco/8_finish.tcl,$(LAYOUT_VERSION))

$(ECO_TOP)/8_finish.odb: $(ECO_TOP)/8_finish.sum
	$(ECO_ENV) STAGE_INPUT=$(ECO_TOP)/7_repair.odb ECO_SPEF=$(ECO_TOP)/7_repair.spef \
	  ECO_FILLERS=$(ECO_TOP)/7_patch_fillers.txt $(LAYOUT) eco/8_finish.tcl 2>&1 | tee $(ECO_TOP)/8_finish.log
	cp $(ECO_TOP)/7_patch_scan_chains.txt $(ECO_TOP)/scan_chains.txt

# GDS of the changed top with the unchanged partition GDS merged in
ECO_GDS = $(ECO_TOP)/$(TOP).gds

$(ECO_TOP)/gds.sum: $(ECO_TOP)/8_finish.odb $(PARTITION_GDS_VIEW) FORCE
	$(call stamp,$(ECO_TOP)/8_finish.def $(PARTITION_GDS_VIEW) flow/common/merge_gds.py eco/eco.mk,$(CELL_GDS))

$(ECO_GDS): $(ECO_TOP)/gds.sum
	$(PIN) klayout -zz -r flow/common/merge_gds.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TOP_ABSOLUTE_LEFS)" -rd def_file=$(ECO_TOP)/8_finish.def \
	  -rd cell_gds="$(CELL_GDS) $(PARTITION_GDS_VIEW)" -rd allow_empty='dm_pll' -rd output=$@ \
	  2>&1 | tee $(ECO_TOP)/gds.log

.PHONY: eco-patch eco-repair eco-finish eco-gds
eco-patch: $(ECO_TOP)/7_patch.odb
eco-repair: $(ECO_CORNERS:%=$(ECO_TOP)/7_repair_%.rpt)
eco-finish: $(ECO_TOP)/8_finish.odb
eco-gds: $(ECO_GDS)

# The rebuilt 1.0 layouts against release 1.0's final DEF checksums (eco/release_1.0.sha256, written from
# the release's build), since the ECO and its frozen check start from them
.PHONY: release-1.0-checksums
release-1.0-checksums: $(PARTITION_BUILD)/8_finish.odb $(TOP_BUILD)/8_finish.odb
	@echo "DEF checksums of the rebuilt 1.0 layouts against release 1.0:"
	@sha256sum $(PARTITION_BUILD)/8_finish.def $(TOP_BUILD)/8_finish.def
	@sha256sum --check --strict eco/release_1.0.sha256

# Picture of the added cells on the changed top, with the M2 to M4 wires round them
ECO_IMAGE = doc/images/vitoria_dm_realign_eco.png

$(ECO_TOP)/image.sum: $(ECO_TOP)/8_finish.odb FORCE
	$(call stamp,$(ECO_TOP)/8_finish.def $(ECO_TOP)/7_patch_added.txt $(ECO_TOP)/7_repair_added.txt eco/eco_image.py,)

$(ECO_IMAGE): $(ECO_TOP)/image.sum
	cat $(ECO_TOP)/7_patch_added.txt $(ECO_TOP)/7_repair_added.txt | sort -u > $(ECO_TOP)/added.txt
	$(PIN) klayout -zz -r eco/eco_image.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TOP_ABSOLUTE_LEFS)" \
	  -rd def_file=$(ECO_TOP)/8_finish.def -rd added=$(ECO_TOP)/added.txt -rd width=480 -rd output=$@ \
	  2>&1 | grep -v '^Warning' | tee $(ECO_TOP)/image.log

.PHONY: eco-image
eco-image: $(ECO_IMAGE)
