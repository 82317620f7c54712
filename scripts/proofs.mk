# Proofs of surviving mutants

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

