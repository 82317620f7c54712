# Proofs and own tests of surviving mutants

PROOFS_BUILD = $(BUILD)/proofs
PROOF_MODELS = $(sort $(wildcard scripts/proofs/models/*))

# Partition against its mutant without the reset of map_read
#   MAP_READ_TASK picks the task: spine (k-induction with a reset of 16 cycles or more, the default),
#   spine_bmc and spine_cover (bounded check and reachability under that reset) or single (one-cycle
#   reset, where the mutant's extra class lookup must be found). MAP_READ_MUTANT names the patch that
#   makes the mutant from the RTL, so that the proof can be pointed at another mutant.
MAP_READ_TASK ?= spine
MAP_READ_EXPECT_spine = PASS
MAP_READ_EXPECT_spine_bmc = PASS
MAP_READ_EXPECT_spine_cover = PASS
MAP_READ_EXPECT_single = FAIL
MAP_READ_EXPECT ?= $(MAP_READ_EXPECT_$(MAP_READ_TASK))
MAP_READ_MUTANT ?= scripts/proofs/map_read/map_read_mutant.patch
MAP_READ_PROOF = $(PROOFS_BUILD)/map_read/$(MAP_READ_TASK)
MAP_READ_SOURCE = $(MAP_READ_PROOF)/source

.PHONY: proof-map-read
proof-map-read:
	rm -rf $(MAP_READ_PROOF)
	mkdir -p $(MAP_READ_SOURCE)
	cp rtl/common/dm_clock_gate.sv $(sort $(wildcard rtl/partition/*.sv)) $(PROOF_MODELS) $(MAP_READ_SOURCE)/
	cp scripts/proofs/map_read/map_read_miter.sv scripts/proofs/map_read/map_read.f scripts/proofs/map_read/map_read.sby \
	  $(MAP_READ_SOURCE)/
	cp rtl/partition/dm_front_end.sv $(MAP_READ_SOURCE)/dm_front_end_mutant.sv
	cp rtl/partition/dm_partition.sv $(MAP_READ_SOURCE)/dm_partition_mutant.sv
	patch -d $(MAP_READ_SOURCE) -p1 < $(MAP_READ_MUTANT)
	cd $(MAP_READ_SOURCE) && { sby -f -d ../run map_read.sby $(MAP_READ_TASK) 2>&1 || true; } | tee ../sby.log

# Compare the solver's result with the one expected, so that an unknown result or a time-out fails
	@result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(MAP_READ_PROOF)/sby.log); \
	  echo "proof-map-read $(MAP_READ_TASK): $${result:-no result}, expected $(MAP_READ_EXPECT)"; \
	  test -n "$(MAP_READ_EXPECT)" && test "$$result" = "$(MAP_READ_EXPECT)"

# Check that the miter fails with a trace on a mutant that the ports show (res_valid stuck at 1)
.PHONY: proof-map-read-bad
proof-map-read-bad:
	$(MAKE) proof-map-read MAP_READ_TASK=spine_bmc MAP_READ_EXPECT=FAIL PROOFS_BUILD=$(PROOFS_BUILD)/bad \
	  MAP_READ_MUTANT=scripts/proofs/map_read/res_valid_bad_mutant.patch
	@trace=$$(ls $(PROOFS_BUILD)/bad/map_read/spine_bmc/run/engine_0/trace*.vcd 2>/dev/null | head -n 1); \
	  echo "proof-map-read-bad: trace $${trace:-missing}"; \
	  test -n "$$trace"

# Every task of the map_read proof, each with its expected result
.PHONY: proofs
proofs:
	$(MAKE) proof-map-read MAP_READ_TASK=spine
	$(MAKE) proof-map-read MAP_READ_TASK=spine_bmc
	$(MAKE) proof-map-read MAP_READ_TASK=spine_cover
	$(MAKE) proof-map-read-bad
	$(MAKE) proof-map-read MAP_READ_TASK=single

# Own tests of surviving mutants
#   MUTANT_TEST names the bench: partition_index (index add, early result, result hold and deferred class map
#   commits at the partition's ports) or
#   table_load (a table load in bypass at the register port's full rate, then a core reset with old entries
#   left in the table FIFO, then a count word committed after a class table write, each checked through the
#   output stream of the stimulus vectors at the ports of vitoria_dm).
#   With MUTANT_TEST_FAULT=NAME the bench runs on a copy of the RTL with a fault, a patch in tests/mutants/faults
#   that must fail at the message named beside it (BENCH_FAULT_MUTANT_TEST_CHECK where a bench has its own, else
#   FAULT_MUTANT_TEST_CHECK), so that a copy failing for another reason, such as a patch that no longer applies,
#   fails the target.

MUTANT_TEST ?= partition_index
MUTANT_TEST_FAULT ?=
MUTANT_TEST_TIME_LIMIT ?= 900
MUTANT_TEST_BUILD = $(BUILD)/mutant_tests
MUTANT_TEST_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)
MUTANT_TEST_RUN = $(MUTANT_TEST_BUILD)/$(MUTANT_TEST)/$(if $(MUTANT_TEST_FAULT),fault_$(MUTANT_TEST_FAULT),rtl)
MUTANT_TEST_RTL = $(if $(MUTANT_TEST_FAULT),$(MUTANT_TEST_RUN)/rtl,rtl)

partition_index_MUTANT_TEST_TOP = dm_partition_index_tb
partition_index_MUTANT_TEST_FILES = common/dm_clock_gate.sv partition/*.sv
partition_index_MUTANT_TEST_MODELS = views/sram/*.sv
partition_index_MUTANT_TEST_FAULTS = index_carry_31 result_gate_enable result_length_enable write_entry_enable \
  idle_engine_2 map_row_enable clock_gates_forced
partition_index_MUTANT_TEST_PASS = PARTITION INDEX PASS
table_load_MUTANT_TEST_TOP = dm_table_load_tb
table_load_MUTANT_TEST_FILES = common/*.sv partition/*.sv $(filter-out %/dm_pll.sv,$(wildcard rtl/spine/*.sv))
table_load_MUTANT_TEST_MODELS = views/pll/dm_pll_model.sv views/sram/*.sv
table_load_MUTANT_TEST_FAULTS = load_data_pop flush_pointer_bit_1 write_entry_enable
table_load_MUTANT_TEST_PASS = TABLE LOAD PASS

index_carry_31_MUTANT_TEST_CHECK = result [0-9]*: index
result_gate_enable_MUTANT_TEST_CHECK = res_index changed without res_valid
result_length_enable_MUTANT_TEST_CHECK = res_length changed without res_early
write_entry_enable_MUTANT_TEST_CHECK = result [0-9]*: index
idle_engine_2_MUTANT_TEST_CHECK = cycles from an idle partition
map_row_enable_MUTANT_TEST_CHECK = result [0-9]*: index
clock_gates_forced_MUTANT_TEST_CHECK = res_index changed without res_valid
load_data_pop_MUTANT_TEST_CHECK = after the load in bypass: output stream differs
flush_pointer_bit_1_MUTANT_TEST_CHECK = after the core reset: output stream differs
table_load_write_entry_enable_MUTANT_TEST_CHECK = after a count word committed after another region's write: output stream differs
MUTANT_TEST_CHECK = $(or $($(MUTANT_TEST)_$(MUTANT_TEST_FAULT)_MUTANT_TEST_CHECK),$($(MUTANT_TEST_FAULT)_MUTANT_TEST_CHECK))

MUTANT_TEST_SOURCES = $(addprefix $(MUTANT_TEST_RTL)/,$(patsubst rtl/%,%,$($(MUTANT_TEST)_MUTANT_TEST_FILES))) \
  $($(MUTANT_TEST)_MUTANT_TEST_MODELS) tests/mutants/dm_$(MUTANT_TEST)_tb.sv

.PHONY: mutant-test mutant-test-faults mutant-tests
mutant-test:
	@test -n "$($(MUTANT_TEST)_MUTANT_TEST_TOP)" || { echo "MUTANT TEST FAIL: no bench $(MUTANT_TEST)"; exit 1; }
	@test -n "$(MUTANT_TEST_CELLS)" || { echo "MUTANT TEST FAIL: no sequential cell model of the kit"; exit 1; }
	rm -rf $(MUTANT_TEST_RUN)
	mkdir -p $(MUTANT_TEST_RUN)
ifneq ($(MUTANT_TEST_FAULT),)
	@test -f tests/mutants/faults/$(MUTANT_TEST_FAULT).patch || { echo "MUTANT TEST FAIL: no fault $(MUTANT_TEST_FAULT)"; exit 1; }
	cp -r rtl $(MUTANT_TEST_RTL)
	patch -d $(MUTANT_TEST_RUN) -p1 --fuzz=0 --no-backup-if-mismatch < tests/mutants/faults/$(MUTANT_TEST_FAULT).patch
endif
	ls $(MUTANT_TEST_SOURCES) > $(MUTANT_TEST_RUN)/sources.f
	ls $(MUTANT_TEST_CELLS) > $(MUTANT_TEST_RUN)/libraries.f
	@echo "$(MUTANT_TEST): simulating in $(MUTANT_TEST_RUN)"
	@timeout $(MUTANT_TEST_TIME_LIMIT) $(SIMULATE) $($(MUTANT_TEST)_MUTANT_TEST_TOP) $(MUTANT_TEST_RUN)/sources.f \
	  $(MUTANT_TEST_RUN)/libraries.f > $(MUTANT_TEST_RUN)/run.log 2>&1; status=$$?; \
	  grep -E -i "partition index|table load|error|fatal" $(MUTANT_TEST_RUN)/run.log | head -n 20; \
	  if [ -z "$(MUTANT_TEST_FAULT)" ]; then \
	    test $$status -eq 0 && tail -n 5 $(MUTANT_TEST_RUN)/run.log | grep -q "^$($(MUTANT_TEST)_MUTANT_TEST_PASS)" \
	      && echo "$(MUTANT_TEST): passed"; \
	  else \
	    test -n "$(MUTANT_TEST_CHECK)" && test $$status -ne 0 && grep -q "$(MUTANT_TEST_CHECK)" $(MUTANT_TEST_RUN)/run.log \
	      && echo "$(MUTANT_TEST): fault $(MUTANT_TEST_FAULT) caught"; \
	  fi

# Every fault of a bench in turn
mutant-test-faults:
	$(foreach fault,$($(MUTANT_TEST)_MUTANT_TEST_FAULTS),$(MAKE) --no-print-directory mutant-test MUTANT_TEST_FAULT=$(fault) &&) true

# Every bench, on the RTL and with each of its faults
mutant-tests:
	$(foreach bench,partition_index table_load,$(MAKE) --no-print-directory mutant-test MUTANT_TEST=$(bench) \
	  && $(MAKE) --no-print-directory mutant-test-faults MUTANT_TEST=$(bench) &&) true

# An own bench on a sign-off draw's mutated design
#   MUTANT_TEST_DRAW is the --out folder of a mutant draw at the bench's level. The bench must pass with no
#   mutant on and fail with each of MUTANT_TEST_CAUGHT. MUTANT_TEST_OTHERS are run and reported, unchecked,
#   for the survivors that the review table argues.
MUTANT_TEST_DRAW ?=
MUTANT_TEST_CAUGHT ?=
MUTANT_TEST_OTHERS ?=
MUTANT_TEST_DRAW_RUN = $(MUTANT_TEST_BUILD)/$(MUTANT_TEST)/draw_$(notdir $(MUTANT_TEST_DRAW))
MUTANT_TEST_DRAW_MODELS = $($(MUTANT_TEST)_MUTANT_TEST_MODELS)

.PHONY: mutant-test-draw
mutant-test-draw:
	@test -f "$(MUTANT_TEST_DRAW)/mutants/mutated.v" || { echo "MUTANT TEST FAIL: no mutated design in $(MUTANT_TEST_DRAW)"; exit 1; }
	rm -rf $(MUTANT_TEST_DRAW_RUN)
	mkdir -p $(MUTANT_TEST_DRAW_RUN)
	ls $(MUTANT_TEST_DRAW)/mutants/mutated.v $(MUTANT_TEST_DRAW_MODELS) tests/mutants/dm_$(MUTANT_TEST)_tb.sv \
	  > $(MUTANT_TEST_DRAW_RUN)/sources.f
	ls $(MUTANT_TEST_CELLS) > $(MUTANT_TEST_DRAW_RUN)/libraries.f
	@status=0; \
	for mutant in none $(MUTANT_TEST_CAUGHT) $(MUTANT_TEST_OTHERS); do \
	  plusarg=; [ $$mutant = none ] || plusarg=+signoff_mutant=$$mutant; \
	  timeout $(MUTANT_TEST_TIME_LIMIT) $(SIMULATE) $($(MUTANT_TEST)_MUTANT_TEST_TOP) $(MUTANT_TEST_DRAW_RUN)/sources.f \
	    $(MUTANT_TEST_DRAW_RUN)/libraries.f $$plusarg > $(MUTANT_TEST_DRAW_RUN)/$$mutant.log 2>&1; run=$$?; \
	  if [ $$run -eq 0 ] && tail -n 5 $(MUTANT_TEST_DRAW_RUN)/$$mutant.log | grep -q "^$($(MUTANT_TEST)_MUTANT_TEST_PASS)"; then \
	    verdict=passes; else verdict=fails; fi; \
	  case " none $(MUTANT_TEST_CAUGHT) " in \
	    *" $$mutant "*) if [ $$mutant = none ]; then want=passes; else want=fails; fi ;; \
	    *) want=$$verdict ;; \
	  esac; \
	  echo "$(MUTANT_TEST) on $(notdir $(MUTANT_TEST_DRAW)): mutant $$mutant $$verdict$$( [ $$verdict = $$want ] || echo ', expected otherwise')"; \
	  [ $$verdict = $$want ] || status=1; \
	done; exit $$status
