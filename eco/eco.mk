# ECO sources: copies of the RTL, bench and model with the patches of eco/ applied
#
# rtl/, tb/ and model/ stay as released. An ECO's changes are patches in eco/
# (every eco/*.patch, in name order), applied to a fresh copy under
# build/eco/src, which every ECO target reads. With no patch in eco/ the copy
# equals the sources and the ECO finds no changed register. ECO_PATCH_DIR
# takes the patches from another folder, to try one before it goes into eco/.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH_DIR ?= eco
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))

# ECO_BASE names the tree whose sources the start layout was built from. It is
# this checkout unless the ECO is made for a release from a later checkout.
ECO_BASE ?= .
eco_base_files = $(patsubst $(ECO_BASE)/%,%,$(wildcard $(addprefix $(ECO_BASE)/,$(1))))
ECO_COPIED := $(call eco_base_files,rtl/*.sv tb/*.sv tb/*.txt tb/models/*.sv model/*.py)
ECO_RTL_NAMES := $(filter rtl/%,$(ECO_COPIED))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(filter $(RTL_PKG),$(ECO_RTL_NAMES)) \
  $(sort $(filter-out $(RTL_PKG),$(ECO_RTL_NAMES))))

.PHONY: eco-sources eco-patch-list
eco-sources: $(ECO_SRC)/applied.txt

# The list of patches is written again only when it changes, so that a patch
# taken out of eco/ also makes the copies anew.
$(ECO_DIR)/patches.txt: eco-patch-list
	@mkdir -p $(@D)
	@echo "$(ECO_BASE) $(ECO_PATCHES)" | cmp -s - $@ || echo "$(ECO_BASE) $(ECO_PATCHES)" > $@

# A patch that does not apply cleanly stops the build, so no target reads a half-patched copy. No fuzz
# is allowed: a hunk whose context lines differ from the sources is refused, not shifted.
$(ECO_SRC)/applied.txt: $(ECO_DIR)/patches.txt $(ECO_PATCHES) $(addprefix $(ECO_BASE)/,$(ECO_COPIED)) eco/eco.mk
	@test -f $(ECO_BASE)/$(RTL_PKG) || { echo "eco: $(ECO_BASE) holds no $(RTL_PKG)"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_BASE) && cp -r --parents $(ECO_COPIED) $(abspath $(ECO_SRC))/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 -d $(ECO_SRC) --fuzz=0 --forward --batch --no-backup-if-mismatch < $$patch \
	        || { echo "eco: $$patch does not apply to the sources of $(ECO_BASE)"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	@if find $(ECO_SRC) -name "*.rej" | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	@echo "# sources of $(abspath $(ECO_BASE))" > $@.part
	@if [ -z "$(ECO_PATCHES)" ]; then \
	    echo "# no patch" >> $@.part; \
	    echo "eco: no patch in $(ECO_PATCH_DIR)/, so the copies equal the sources"; \
	else \
	    for patch in $(ECO_PATCHES); do sha256sum $$patch; done >> $@.part; \
	fi
	@mv $@.part $@
