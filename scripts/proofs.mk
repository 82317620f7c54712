# Proofs of surviving mutants

PROOFS_BUILD = $(BUILD)/proofs
PROOF_MODELS = $(sort $(wildcard scripts/proofs/models/*))

# Partition against its mutant without the reset of map_read
#   MAP_READ_TASK picks the reset that the environment gives: spine (16 cycles or more, the default)
#   or single (one cycle). MAP_READ_MUTANT names the patch that makes the mutant from the RTL, so that
#   the proof can be pointed at another mutant.
MAP_READ_TASK ?= spine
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
	cd $(MAP_READ_SOURCE) && sby -f -d ../run map_read.sby $(MAP_READ_TASK) 2>&1 | tee ../sby.log
