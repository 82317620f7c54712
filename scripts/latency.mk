# Worst-case latency test

LATENCY_BUILD = $(BUILD)/latency
LATENCY_TIME_LIMIT ?= 900
LATENCY_RUN = SIMULATE=$(SIMULATE) tclsh tests/latency/run_latency.tcl -time_limit $(LATENCY_TIME_LIMIT) \
  -cases $(LATENCY_BUILD)/cases
LATENCY_PERIODS = 0.8 1.0

# Another RTL folder can be named, with its design file
LATENCY_RTL ?= rtl
LATENCY_DESIGN ?= designs/vitoria_dm.json

.PHONY: latency-cases latency-take-delay latency-worst latency-worst-gates latency-worst-release
latency-cases: $(LATENCY_BUILD)/cases/expected.hex

# Stimulus, expected indices and class table from the reference model
$(LATENCY_BUILD)/cases/expected.hex: tests/latency/latency_cases.py tests/cases/classes_short.hex $(wildcard model/dm_model/*.py)
	python3 tests/latency/latency_cases.py --out $(@D)

# Take delay of every packer state reached in continuous input, which the derived worst case rests on
latency-take-delay:
	python3 tests/latency/take_delay.py

# RTL at both periods, each run to its verdict
latency-worst: latency-cases
	status=0; for period in $(LATENCY_PERIODS); do \
	  $(LATENCY_RUN) -work $(LATENCY_BUILD)/rtl_$$period -rtl $(LATENCY_RTL) -design $(LATENCY_DESIGN) \
	    -period $$period 2>&1 | tee $(LATENCY_BUILD)/rtl_$$period.log || status=1; done; exit $$status

# Final netlists of the top and the partition at 0.8 ns
#   Other netlists of both levels can be named, such as those of a release build.
LATENCY_TOP_NETLIST ?= $(TOP_BUILD)/8_finish.v
LATENCY_PARTITION_NETLIST ?= $(PARTITION_BUILD)/8_finish.v

latency-worst-gates: latency-cases
	@for netlist in $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST); do \
	  [ -f $$netlist ] || { echo "LATENCY WORST FAIL: no netlist $$netlist"; exit 1; }; done
	$(LATENCY_RUN) -work $(LATENCY_BUILD)/gates -netlists "$(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST)" \
	  -period 0.8 2>&1 | tee $(LATENCY_BUILD)/gates.log

# Release 1.2's RTL, whose worst block takes 45 cycles, must fail
LATENCY_RELEASE_COMMIT = 0b62ad1
LATENCY_RELEASE_BUILD = $(LATENCY_BUILD)/release_$(LATENCY_RELEASE_COMMIT)

latency-worst-release: latency-cases
	rm -rf $(LATENCY_RELEASE_BUILD)
	mkdir -p $(LATENCY_RELEASE_BUILD)/source
	git archive $(LATENCY_RELEASE_COMMIT) rtl designs/vitoria_dm.json | tar -x -C $(LATENCY_RELEASE_BUILD)/source
	$(LATENCY_RUN) -work $(LATENCY_RELEASE_BUILD)/run -rtl $(LATENCY_RELEASE_BUILD)/source/rtl \
	  -design $(LATENCY_RELEASE_BUILD)/source/designs/vitoria_dm.json -period 0.8 \
	  -expect_fail 'over the limit of 44' 2>&1 | tee $(LATENCY_RELEASE_BUILD)/run.log
