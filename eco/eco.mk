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
