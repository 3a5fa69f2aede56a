# Release 1.2 sources: copies of the frozen RTL, bench and model with the patches of eco/ applied
#
# rtl/, tb/ and the existing case files stay as released in 1.1. The walk limit
# is carried by eco/rtl.patch, eco/tb.patch and eco/model.patch, applied in this
# order to a fresh copy under build/eco/src, which every release 1.2 target reads.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO_COPIED := $(RTL_FILES) $(wildcard tb/*.sv tb/*.txt tb/models/*.sv) $(wildcard model/*.py)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied.txt

# A patch that does not apply cleanly stops the build, so no target reads a half-patched copy. No fuzz
# is allowed: a hunk whose context lines differ from the release 1.1 sources is refused, not shifted.
$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(ECO_SRC) --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch \
	        || { echo "eco: $$patch does not apply to the release 1.1 sources"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@if find $(ECO_SRC) -name "*.rej" | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	for patch in $(ECO_PATCHES); do sha256sum $$patch; done > $@
