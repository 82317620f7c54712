# ECO sources

# ID rehearsal: ID reads 0x444D_01FF, on patched copies of the RTL and the bench
#   rtl/ and tb/ stay as they are. The copies are made in $(ECO_ID_BUILD), which also links views/ and
#   tests/, because the bench runner reads the models and the test cases from its own root.
ECO_ID = id_01ff
ECO_ID_PATCHES = eco/$(ECO_ID)
ECO_ID_BUILD = $(BUILD)/eco/$(ECO_ID)
ECO_ID_RTL = $(patsubst rtl/%,$(ECO_ID_BUILD)/rtl/%,$(TOP_RTL))
ECO_ID_LOCKED_BENCH = $(ECO_ID_BUILD)/locked_bench
ECO_ID_PERIOD_NS = 0.8
ECO_PATCH = patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

# Copy rtl/ and tb/ and apply the patches, failing on any hunk that does not apply exactly
$(ECO_ID_BUILD)/sources.done: $(ECO_ID_PATCHES)/rtl.patch $(ECO_ID_PATCHES)/tb.patch $(TOP_RTL) \
  $(wildcard rtl/partition/*.sv) $(wildcard tb/*)
	rm -rf $(ECO_ID_BUILD)/rtl $(ECO_ID_BUILD)/tb $(ECO_ID_BUILD)/views $(ECO_ID_BUILD)/tests $@
	mkdir -p $(ECO_ID_BUILD)
	cp -r rtl tb $(ECO_ID_BUILD)/
	$(ECO_PATCH) -d $(ECO_ID_BUILD) < $(ECO_ID_PATCHES)/rtl.patch
	$(ECO_PATCH) -d $(ECO_ID_BUILD) < $(ECO_ID_PATCHES)/tb.patch
	ln -s $(CURDIR)/views $(CURDIR)/tests $(ECO_ID_BUILD)/
	touch $@

# Synthesize the patched top, the netlist that the rehearsal's equivalence compares with
$(ECO_ID_BUILD)/synth/$(TOP).v: $(ECO_ID_BUILD)/sources.done $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(TOP_ENV) SYNTH_DIR=$(@D) RTL_FILES="$(ECO_ID_RTL)" DESIGN_PARAMETERS="" \
	  $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log

# Write the design file of the patched sources for the rehearsal's sign-off configuration
$(ECO_ID_BUILD)/$(TOP).json: designs/$(TOP).json $(ECO_ID_BUILD)/sources.done scripts/eco_design.py
	python3 scripts/eco_design.py designs/$(TOP).json $(ECO_ID_BUILD) $@

# Run the patched bench on the patched RTL
eco-id-bench: $(ECO_ID_BUILD)/sources.done
	BENCH_BUILD=$(abspath $(ECO_ID_BUILD))/bench $(PIN) $(ECO_ID_BUILD)/tb/run.sh all +period_ns=$(ECO_ID_PERIOD_NS) \
	  2>&1 | tee $(ECO_ID_BUILD)/bench.log

# Run the locked bench on the patched RTL, which must fail, and only where it reads ID
#   A failing run stops at its first error, so each run that reads ID before any other check ends there.
ECO_ID_READ_FAILURE = register 0x0003 reads 444d01ff, expected 444d0101|first cycle after rst_reg_n: 0 acknowledges owed, data 444d01ff

eco-id-bench-locked: $(ECO_ID_BUILD)/sources.done
	rm -rf $(ECO_ID_LOCKED_BENCH)
	mkdir -p $(ECO_ID_LOCKED_BENCH)
	cp -r tb $(ECO_ID_LOCKED_BENCH)/
	ln -s $(abspath $(ECO_ID_BUILD))/rtl $(CURDIR)/views $(CURDIR)/tests $(ECO_ID_LOCKED_BENCH)/
	@if BENCH_BUILD=$(abspath $(ECO_ID_LOCKED_BENCH))/bench $(PIN) $(ECO_ID_LOCKED_BENCH)/tb/run.sh all \
	  +period_ns=$(ECO_ID_PERIOD_NS) > $(ECO_ID_LOCKED_BENCH)/bench.log 2>&1; then \
	  cat $(ECO_ID_LOCKED_BENCH)/bench.log; echo "FAIL eco-id-bench-locked: the locked bench passed on the patched RTL"; exit 1; fi
	@grep -h '^BENCH FAIL' $(ECO_ID_LOCKED_BENCH)/bench/run_*.log | tee $(ECO_ID_LOCKED_BENCH)/failures.txt
	@test -s $(ECO_ID_LOCKED_BENCH)/failures.txt || { echo "FAIL eco-id-bench-locked: the bench failed with no BENCH FAIL line"; exit 1; }
	@if grep -v -E '$(ECO_ID_READ_FAILURE)' $(ECO_ID_LOCKED_BENCH)/failures.txt; then \
	  echo "FAIL eco-id-bench-locked: a run failed on more than ID"; exit 1; fi
	@echo "PASS eco-id-bench-locked: $$(wc -l < $(ECO_ID_LOCKED_BENCH)/failures.txt) runs of the locked bench fail on the patched RTL, each at an ID read"

# Check the tie pairs of the patched netlist against the patched ID
eco-id-ties: $(ECO_ID_BUILD)/synth/$(TOP).v
	python3 scripts/id_ties.py $< --rtl $(ECO_ID_BUILD)/rtl/spine/dm_reg_port.sv

.PHONY: eco-id-sources eco-id-synth eco-id-design eco-id-bench eco-id-bench-locked eco-id-ties eco-id
eco-id-sources: $(ECO_ID_BUILD)/sources.done
eco-id-synth: $(ECO_ID_BUILD)/synth/$(TOP).v
eco-id-design: $(ECO_ID_BUILD)/$(TOP).json
eco-id: eco-id-synth eco-id-design eco-id-ties eco-id-bench eco-id-bench-locked
