# vitoria-dm build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

BUILD = build
.DEFAULT_GOAL := partition
THREADS ?= 4
export THREADS

include tools/tools.mk
include flow/common/asap7.mk
include flow/partition/config.mk
include flow/partition/backend.mk
include flow/partition/eco.mk

export SIGNOFF_SDC_DIR = /opt/signoff
export FLOW_COMMON = flow/common

# Write a content stamp: the sums of the inputs and the settings, replaced only when they change,
# so that a stage is redone when its inputs change and never for their dates alone
#   Each shell writes its own temporary file, since makes that run side by side can stamp the same stage.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) > $$new && echo '$(2)' >> $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:
.SECONDEXPANSION:

# Partition

PARTITION = dm_partition
ENGINES ?= 4
PARTITION_RTL = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
PARTITION_SDC ?= constraints/dm_partition_func.sdc
SYNTH_PARTITION = $(BUILD)/synth_partition
PARTITION_BUILD = $(BUILD)/partition
PARTITION_IMAGE = doc/images/dm_partition_placed.png

PARTITION_ENV = DESIGN_NAME=$(PARTITION) SDC_FILE=$(PARTITION_SDC) \
  SYNTH_DIR=$(SYNTH_PARTITION) RESULTS_DIR=$(PARTITION_BUILD) \
  NETLIST=$(SYNTH_PARTITION)/$(PARTITION).v LIB_FILES="$(SS_LIB_FILES)" $(PARTITION_SETTINGS)

SYNTH_LIBS = $(SS_LIB_FILES)
export SYNTH_LIBS

# Synthesis at the slow corner
$(SYNTH_PARTITION)/synth.sum: FORCE
	$(call stamp,$(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/asap7.mk,ENGINES=$(ENGINES) $(SS_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(SYNTH_VERSION))

$(SYNTH_PARTITION)/$(PARTITION).v: $(SYNTH_PARTITION)/synth.sum
	rm -rf $(SYNTH_PARTITION)/stages
	$(PARTITION_ENV) RTL_FILES="$(PARTITION_RTL)" DESIGN_PARAMETERS="ENGINES $(ENGINES)" \
	  $(SYNTHESIS) 2>&1 | tee $(SYNTH_PARTITION)/synth.log

# Layout stages, each from the database of the one before
PARTITION_STAGES = 2_floorplan 3_pdn 4_scan 5_place
2_floorplan_INPUT = $(SYNTH_PARTITION)/$(PARTITION).v
3_pdn_INPUT = $(PARTITION_BUILD)/2_floorplan.odb
4_scan_INPUT = $(PARTITION_BUILD)/3_pdn.odb
5_place_INPUT = $(PARTITION_BUILD)/4_scan.odb
FLOW_COMMON_FILES = $(filter-out $(ECO_COMMON_FILES) $(METAL_ECO_FILES),$(sort $(wildcard flow/common/*.tcl)))
ECO_COMMON_FILES = flow/common/eco.tcl flow/common/extract.tcl flow/common/eco_judge.tcl
# The metal-only ECO stage's scripts, which no stage of the base reads
METAL_ECO_FILES = flow/common/metal_eco.tcl flow/common/metal_eco_patch.tcl

$(PARTITION_STAGES:%=$(PARTITION_BUILD)/%.sum): $(PARTITION_BUILD)/%.sum: $$($$*_INPUT) FORCE
	$(call stamp,$($*_INPUT) flow/partition/$*.tcl $(FLOW_COMMON_FILES) $(PARTITION_SDC) flow/common/asap7.mk,$(LAYOUT_VERSION) $(DONT_USE_CELLS) $(PARTITION_SETTINGS))

$(PARTITION_STAGES:%=$(PARTITION_BUILD)/%.odb): $(PARTITION_BUILD)/%.odb: $(PARTITION_BUILD)/%.sum
	$(PARTITION_ENV) STAGE=$* STAGE_INPUT=$($*_INPUT) \
	  $(LAYOUT) flow/partition/$*.tcl 2>&1 | tee $(PARTITION_BUILD)/$*.log

# Back-end stages, each from the database of the one before, with the slow and fast corners loaded
BACKEND_STAGES = 6_cts 7_route 8_finish
6_cts_INPUT = $(PARTITION_BUILD)/5_place.odb
7_route_INPUT = $(PARTITION_BUILD)/6_cts.odb
7_eco_INPUT = $(PARTITION_BUILD)/7_route.odb
8_finish_INPUT = $(PARTITION_BUILD)/7_eco.odb
BACKEND_ENV = $(PARTITION_ENV) LIB_FILES= MACRO_LIBS= SRAM_LIBS="$(MACRO_LIBS)" $(BACKEND_SETTINGS) $(ECO_SETTINGS)

# Routing reads the hold procedure and cell of the ECO, and the ECO stage its procedures and margins
6_cts_FILES = flow/common/eco.tcl flow/partition/eco.mk
7_route_FILES = flow/common/eco.tcl flow/partition/eco.mk
7_eco_FILES = $(ECO_COMMON_FILES) flow/partition/eco.mk

$(BACKEND_STAGES:%=$(PARTITION_BUILD)/%.sum) $(PARTITION_BUILD)/7_eco.sum: $(PARTITION_BUILD)/%.sum: $$($$*_INPUT) FORCE
	$(call stamp,$($*_INPUT) flow/partition/$*.tcl flow/partition/corners.tcl $(FLOW_COMMON_FILES) $(PARTITION_SDC) flow/common/asap7.mk flow/partition/backend.mk $($*_FILES),$(LAYOUT_VERSION) $(DONT_USE_CELLS) $(PARTITION_SETTINGS) $(BACKEND_SETTINGS))

$(BACKEND_STAGES:%=$(PARTITION_BUILD)/%.odb): $(PARTITION_BUILD)/%.odb: $(PARTITION_BUILD)/%.sum
	$(BACKEND_ENV) STAGE=$* STAGE_INPUT=$($*_INPUT) \
	  $(LAYOUT) flow/partition/$*.tcl 2>&1 | tee $(PARTITION_BUILD)/$*.log

# Post-route ECO on the routed database
#   The wires are extracted by OpenROAD from the DEF, as sign-off extracts them, since the router's own
#   extraction reads about 7% more capacitance and shows hold at the fast corner better than sign-off
#   does. A second pass repairs what the first one's routing moved, such as the other loads of a net
#   that took a hold buffer, and each corner is then timed in a session of its own.
OPEN_LAYOUT = $(PIN) openroad -threads $(THREADS) -no_splash -no_init -exit
PARTITION_OPEN_ENV = FLOW_COMMON=$(FLOW_COMMON) SDC_FILE=$(PARTITION_SDC) $(ECO_SETTINGS)
ECO_CORNERS = ss ff

$(PARTITION_BUILD)/7_eco.odb: $(PARTITION_BUILD)/7_eco.sum
	$(PARTITION_OPEN_ENV) LIB_FILES= DEF_FILE=$(PARTITION_BUILD)/7_route.def SPEF_FILE=$(PARTITION_BUILD)/7_eco_route.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee $(PARTITION_BUILD)/7_eco_extract.log
	$(BACKEND_ENV) STAGE=7_eco STAGE_INPUT=$(7_eco_INPUT) ECO_SPEF=$(PARTITION_BUILD)/7_eco_route.spef ECO_OUTPUT=7_eco_pass1 \
	  $(LAYOUT) flow/partition/7_eco.tcl 2>&1 | tee $(PARTITION_BUILD)/7_eco_pass1.log
	$(PARTITION_OPEN_ENV) LIB_FILES= DEF_FILE=$(PARTITION_BUILD)/7_eco_pass1.def SPEF_FILE=$(PARTITION_BUILD)/7_eco_pass1.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee -a $(PARTITION_BUILD)/7_eco_extract.log
	$(BACKEND_ENV) STAGE=7_eco STAGE_INPUT=$(PARTITION_BUILD)/7_eco_pass1.odb ECO_SPEF=$(PARTITION_BUILD)/7_eco_pass1.spef \
	  ECO_OUTPUT=7_eco $(LAYOUT) flow/partition/7_eco.tcl 2>&1 | tee $(PARTITION_BUILD)/7_eco.log
	$(PARTITION_OPEN_ENV) LIB_FILES= DEF_FILE=$(PARTITION_BUILD)/7_eco.def SPEF_FILE=$(PARTITION_BUILD)/7_eco.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee -a $(PARTITION_BUILD)/7_eco_extract.log

# Time each corner of the ECO's result alone, before the layout is finished
$(PARTITION_BUILD)/7_eco_%.rpt: $(PARTITION_BUILD)/7_eco.odb
	$(PARTITION_OPEN_ENV) LIB_FILES="$($*_LIBS) $(MACRO_LIBS)" CORNER=$* JUDGE_LABEL=after \
	  DEF_FILE=$(PARTITION_BUILD)/7_eco.def SPEF_FILE=$(PARTITION_BUILD)/7_eco.spef REPORT_FILE=$@ \
	  $(OPEN_LAYOUT) flow/common/eco_judge.tcl 2>&1 | tee $(PARTITION_BUILD)/7_eco_$*.log

$(PARTITION_BUILD)/8_finish.sum: $(ECO_CORNERS:%=$(PARTITION_BUILD)/7_eco_%.rpt)

# GDS of the finished partition, merged from its DEF and the cells' layouts
PARTITION_GDS = $(PARTITION_BUILD)/$(PARTITION).gds

$(PARTITION_BUILD)/gds.sum: $(PARTITION_BUILD)/8_finish.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/8_finish.def flow/common/merge_gds.py flow/partition/backend.mk,$(CELL_GDS))

$(PARTITION_GDS): $(PARTITION_BUILD)/gds.sum
	$(PIN) klayout -zz -r flow/common/merge_gds.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd def_file=$(PARTITION_BUILD)/8_finish.def \
	  -rd cell_gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd output=$@ \
	  2>&1 | tee $(PARTITION_BUILD)/gds.log

# Views for the top, one session a corner
PARTITION_CORNERS = ss tt ff
PARTITION_VIEWS = $(PARTITION_BUILD)/$(PARTITION).lef $(PARTITION_CORNERS:%=$(PARTITION_BUILD)/$(PARTITION)_%.lib)
ss_LIBS = $(SS_LIB_FILES)
tt_LIBS = $(TT_LIB_FILES)
ff_LIBS = $(FF_LIB_FILES)

# The views come from the finished layout; PARTITION_ABSTRACT_SOURCE=5_place gives placed views
# with ideal clocks, for a top that starts before the partition is routed
PARTITION_ABSTRACT_SOURCE ?= 8_finish
ABSTRACT_INPUT = $(PARTITION_BUILD)/$(PARTITION_ABSTRACT_SOURCE).odb

$(PARTITION_BUILD)/abstract.sum: $(ABSTRACT_INPUT) FORCE
	$(call stamp,$(ABSTRACT_INPUT) flow/partition/abstract.tcl $(FLOW_COMMON_FILES) $(PARTITION_SDC) flow/partition/backend.mk,$(LAYOUT_VERSION))

$(PARTITION_BUILD)/$(PARTITION)_%.lib: $(PARTITION_BUILD)/abstract.sum
	$(PARTITION_ENV) LIB_FILES="$($*_LIBS)" CORNER=$* STAGE_INPUT=$(ABSTRACT_INPUT) \
	  $(LAYOUT) flow/partition/abstract.tcl 2>&1 | tee $(PARTITION_BUILD)/abstract_$*.log

$(PARTITION_BUILD)/$(PARTITION).lef: $(PARTITION_BUILD)/$(PARTITION)_ss.lib

# Placed timing at the slow corner
$(PARTITION_BUILD)/timing.sum: $(PARTITION_BUILD)/5_place.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/5_place.odb flow/partition/timing.tcl $(FLOW_COMMON_FILES) $(PARTITION_SDC),$(LAYOUT_VERSION))

$(PARTITION_BUILD)/timing.rpt: $(PARTITION_BUILD)/timing.sum
	$(PARTITION_ENV) STAGE_INPUT=$(PARTITION_BUILD)/5_place.odb \
	  $(LAYOUT) flow/partition/timing.tcl 2>&1 | tee $(PARTITION_BUILD)/timing.log

# Layout pictures, drawn from the DEF with each cell's outline: the placed cells, and the routed
# cells under the M5 and M6 wires
PARTITION_ROUTED_IMAGE = doc/images/dm_partition_routed.png
LAYOUT_IMAGE = $(PIN) klayout -zz -r flow/common/layout_image.py -rd tech=$(KLAYOUT_TECH) \
  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)"

$(PARTITION_BUILD)/image.sum: $(PARTITION_BUILD)/5_place.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/5_place.def flow/common/layout_image.py,)

$(PARTITION_IMAGE): $(PARTITION_BUILD)/image.sum
	@mkdir -p $(@D)
	$(LAYOUT_IMAGE) -rd def_file=$(PARTITION_BUILD)/5_place.def -rd layers="OUTLINE MACRO DIE" -rd output=$@ \
	  2>&1 | tee $(PARTITION_BUILD)/image.log

$(PARTITION_BUILD)/routed_image.sum: $(PARTITION_BUILD)/8_finish.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/8_finish.def flow/common/layout_image.py,)

$(PARTITION_ROUTED_IMAGE): $(PARTITION_BUILD)/routed_image.sum
	@mkdir -p $(@D)
	$(LAYOUT_IMAGE) -rd def_file=$(PARTITION_BUILD)/8_finish.def -rd layers="M5 M6 OUTLINE MACRO DIE" -rd output=$@ \
	  2>&1 | tee $(PARTITION_BUILD)/routed_image.log

# Floorplan and scan targets of the placed partition
partition-check: $(PARTITION_BUILD)/5_place.odb
	$(PARTITION_ENV) DEF_FILE=$(PARTITION_BUILD)/5_place.def FLOORPLAN_DOC=doc/floorplan.rst \
	  $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(PARTITION_BUILD)/check_floorplan.log

# Constraints of the placed partition: no name that matches nothing, no endpoint without a clock or delay
partition-constraints: $(PARTITION_BUILD)/5_place.odb
	@if grep -E '$(subst $() ,|,$(UNMATCHED_CONSTRAINT_CODES))' $(PARTITION_STAGES:%=$(PARTITION_BUILD)/%.log); then \
	  echo "FAIL constraints: a name matches nothing"; exit 1; fi
	@if [ ! -f $(PARTITION_BUILD)/5_place_check_setup.rpt ]; then echo "FAIL constraints: no setup check report"; exit 1; fi
	@if [ -s $(PARTITION_BUILD)/5_place_check_setup.rpt ]; then cat $(PARTITION_BUILD)/5_place_check_setup.rpt; \
	  echo "FAIL constraints: unconstrained endpoints or ports"; exit 1; fi
	@echo "PASS constraints: every name matches, every endpoint is constrained"

# Equivalence of the placed netlist with the RTL
$(PARTITION_BUILD)/equivalence.sum: $(PARTITION_BUILD)/5_place.odb FORCE
	$(call stamp,$(PARTITION_BUILD)/5_place.v $(PARTITION_RTL) tools/equivalence.sh,ENGINES=$(ENGINES) $(EQUIVALENCE_VERSION))

$(PARTITION_BUILD)/equivalence/pass: $(PARTITION_BUILD)/equivalence.sum
	rm -rf $(@D)
	mkdir -p $(@D)/inputs
	$(PARTITION_ENV) RTL_FILES="$(PARTITION_RTL)" DESIGN_PARAMETERS="ENGINES $(ENGINES)" \
	  WORK_DIR=$(@D) NETLIST=$(PARTITION_BUILD)/5_place.v EQUIVALENCE_CLOCKS=clk_core EQUIVALENCE_BUDGET=1800 \
	  $(EQUIVALENCE) 2>&1 | tee $(@D)/equivalence.log
	touch $@

.PHONY: partition partition-synth partition-floorplan partition-pdn partition-scan partition-place
.PHONY: partition-cts partition-route partition-eco partition-finish partition-gds
.PHONY: partition-abstract partition-timing partition-image partition-check partition-constraints partition-equivalence
.PHONY: partition-early ci-partition
partition-synth: $(SYNTH_PARTITION)/$(PARTITION).v
partition-floorplan: $(PARTITION_BUILD)/2_floorplan.odb
partition-pdn: $(PARTITION_BUILD)/3_pdn.odb
partition-scan: $(PARTITION_BUILD)/4_scan.odb
partition-place: $(PARTITION_BUILD)/5_place.odb
partition-cts: $(PARTITION_BUILD)/6_cts.odb
partition-route: $(PARTITION_BUILD)/7_route.odb
partition-eco: $(ECO_CORNERS:%=$(PARTITION_BUILD)/7_eco_%.rpt)
partition-finish: $(PARTITION_BUILD)/8_finish.odb
partition-gds: $(PARTITION_GDS)
partition-abstract: $(PARTITION_VIEWS)
partition-timing: $(PARTITION_BUILD)/timing.rpt
partition-image: $(PARTITION_IMAGE) $(PARTITION_ROUTED_IMAGE)
partition-equivalence: $(PARTITION_BUILD)/equivalence/pass
partition: partition-place partition-timing partition-abstract partition-gds partition-check

# Constraints and taps of the placed partition against the sign-off limits
partition-early: $(PARTITION_BUILD)/5_place.odb
	signoff run signoff/$(PARTITION).toml --early $(PARTITION_BUILD)/5_place.def

# What CI runs on every landing
ci-partition: partition-place partition-constraints partition-check partition-equivalence

-include flow/top/top.mk
include scripts/checks.mk
include scripts/eco_rtl.mk
include scripts/grade.mk
include scripts/latency.mk
include scripts/targets.mk
include scripts/ir_maps.mk
include scripts/mtbf.mk
include scripts/spares.mk
include scripts/handoff.mk
include scripts/proofs.mk
include scripts/figures.mk
include scripts/eco.mk

# PLL views from their generator, which sign-off compares with the committed ones
PLL_VIEWS_BUILD = $(BUILD)/pll_views

.PHONY: pll-views
pll-views:
	rm -rf $(PLL_VIEWS_BUILD)
	tclsh views/pll/dm_pll_views.tcl $(PLL_VIEWS_BUILD)

# Sign-off of a release: both levels built from RTL to GDS, the sign-off command on the partition and the top
# with their figures written to runs/signoff.csv, the project's own checks of both beside them, the drop maps and
# the hand-off folder
#   The commit and whether the work tree is clean are read first, into $(SIGNOFF_SOURCE), because the build
#   rewrites committed files (the layout pictures, the drop maps and, in the --record runs, runs/signoff.csv).
#   The hand-off names that commit. The top's run follows the partition's, whose whole run on the same GDS it
#   requires. The status of the whole target goes to $(SIGNOFF_STATUS), which make release reads.
#   Cores: a sign-off run takes SIGNOFF_JOBS and the own checks CHECK_JOBS jobs of up to TARGET_THREADS
#   threads each, 9 + 3 x 2 = 15 together. Memory: a top sign-off run holds up to 8 GB besides its DRC windows
#   (about half a GB each, so 13 GB at 9 jobs), a flat timing session of both levels about 6 GB, and the
#   gate-level power bench's build about 5 GB, so the plan is 13 + 3 x 6 = 31 GB of the 48. Run 034 measured
#   32.8 GB in use on the whole machine at the peak of make signoff, with a mutant draw and a proof beside it.
SIGNOFF_JOBS ?= 9
CHECK_JOBS ?= 3
CHECK_THREADS ?= 2
SIGNOFF_CONFIGS = $(PARTITION) $(TOP)
SIGNOFF_STATUS = $(BUILD)/signoff.status
SIGNOFF_SOURCE = $(BUILD)/signoff.source
RELEASE_CHECKS = checks targets latency-worst-gates grade-pll-gates spares-partition spares-top

# Name the checked-out commit, with -dirty where a tracked file is changed or a file is added
SOURCE_STATE = commit=$$(git rev-parse --short=7 HEAD) && \
  if [ -n "$$(git status --porcelain)" ]; then git status --porcelain; commit=$$commit-dirty; fi

.PHONY: signoff
signoff:
	rm -f $(SIGNOFF_STATUS)
	@mkdir -p $(BUILD)
	@$(SOURCE_STATE); echo "$$commit" > $(SIGNOFF_SOURCE); echo "signoff: sources of commit $$commit"
	$(MAKE) partition top-gds top-image pll-views
	status=0; \
	$(MAKE) -k -j $(CHECK_JOBS) TARGET_THREADS=$(CHECK_THREADS) $(RELEASE_CHECKS) > $(BUILD)/checks_targets.log 2>&1 & checks=$$!; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	  grep -q "^$$config," runs/signoff.csv || { echo "FAIL record: no rows of $$config in runs/signoff.csv"; status=1; }; \
	done; \
	wait $$checks || status=1; \
	cat $(BUILD)/checks_targets.log; \
	$(MAKE) ir-maps || status=1; \
	$(MAKE) handoff HANDOFF_COMMIT="$$(cat $(SIGNOFF_SOURCE))" HANDOFF_COMMIT_READ="at the start of make signoff" || status=1; \
	echo "$$status $$(git rev-parse HEAD)" > $(SIGNOFF_STATUS); \
	exit $$status

# Release runs of the partition and the top, after make signoff has ended with status 0 on the same build
#   The sign-off command refuses --release beside --record, so these runs come second, each in a folder of
#   its own beside make signoff's, and only while every input is as make signoff judged it. They go side by
#   side at 5 + 10 jobs. Memory: the top's run holds up to 8 GB besides its DRC windows (13 GB at 10 jobs), the
#   partition's less, so together under 25 GB. Run 034 measured 31.7 GB in use on the whole machine at the peak
#   of make release, with three niced DRC draws and a proof beside it.
RELEASE_CONFIGS = $(SIGNOFF_CONFIGS)
RELEASE_BUILD = $(BUILD)/signoff_release
$(PARTITION)_RELEASE_JOBS = 5
$(TOP)_RELEASE_JOBS = 10
release_run = signoff run signoff/$(1).toml --release -j $($(1)_RELEASE_JOBS) --out $(RELEASE_BUILD)/$(1)

.PHONY: release
release:
	@read status commit < $(SIGNOFF_STATUS) || { echo "FAIL release: no $(SIGNOFF_STATUS), run make signoff first"; exit 1; }; \
	  [ "$$status" = 0 ] || { echo "FAIL release: make signoff ended with status $$status"; exit 1; }; \
	  [ "$$commit" = "$$(git rev-parse HEAD)" ] || { echo "FAIL release: make signoff ran on $$commit"; exit 1; }; \
	  echo "release: make signoff ended with status 0 on $$commit"
	python3 scripts/release_inputs.py $(RELEASE_CONFIGS:%=$(BUILD)/signoff/%/report.json)
	@mkdir -p $(RELEASE_BUILD)
	status=0; \
	runs=""; \
	$(foreach config,$(RELEASE_CONFIGS),$(call release_run,$(config)) > $(RELEASE_BUILD)/$(config).log 2>&1 & runs="$$runs $$!"; ) \
	for run in $$runs; do wait $$run || status=1; done; \
	for config in $(RELEASE_CONFIGS); do cat $(RELEASE_BUILD)/$$config.log; done; \
	grep -h '^SIGNOFF ' $(RELEASE_CONFIGS:%=$(RELEASE_BUILD)/%.log) || status=1; \
	exit $$status
