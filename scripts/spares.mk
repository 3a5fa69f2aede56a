# Spare cells of both levels
# Include after flow/flow.mk and scripts/checks.mk, whose variables this file reads.

# The taps stage of each level places the spares.
$(SLICE_RESULTS)/2_taps.odb $(TOP_RESULTS)/2_taps.odb: flow/common/spares.tcl

SPARES_SLICE_FLOORPLAN ?= $(CHECK_SLICE)/2_taps.def
SPARES_TOP_FLOORPLAN ?= $(CHECK_TOP)/2_taps.def
SPARES_SLICE_LEFS := $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeram_32x46.lef
SPARES_TOP_LEFS := $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_SLICE_LEF)

# $(1) DEF of the slice to check
spares_slice = $(PYTHON) scripts/check_spares.py check --level verifier_slice --def $(1) \
  --floorplan $(SPARES_SLICE_FLOORPLAN) --chains $(CHECK_SLICE_CHAINS) --settings flow/slice/settings.tcl \
  --lef $(SPARES_SLICE_LEFS)
spares_top = $(PYTHON) scripts/check_spares.py check --level salado_mv --def $(CHECK_TOP_DEF) \
  --floorplan $(SPARES_TOP_FLOORPLAN) --chains $(CHECK_TOP_CHAINS) --settings flow/top/settings.tcl \
  --lef $(SPARES_TOP_LEFS)

.PHONY: check-spares check-spares-slice check-spares-top selftest-spares

check-spares:
	@status=0; \
	$(MAKE) --no-print-directory check-spares-slice || status=1; \
	$(MAKE) --no-print-directory check-spares-top || status=1; \
	exit $$status

check-spares-slice:
	@$(call spares_slice,$(CHECK_SLICE_DEF))

check-spares-top:
	@$(spares_top)

# The slice's own layout with spare group 0 removed, then with its flop's clock and scan input
# moved onto a functional flop's nets.
SPARES_SELFTEST = $(SELFTEST)/spares

selftest-spares:
	@mkdir -p $(SPARES_SELFTEST)
	@$(PYTHON) scripts/check_spares.py plant --def $(CHECK_SLICE_DEF) --fault group --group 0 \
	  --out $(SPARES_SELFTEST)/group_removed.def
	$(call expect_failure,spares-group,FAIL spares verifier_slice: .*spare cells of the floorplan are gone, \
	  $(call spares_slice,$(SPARES_SELFTEST)/group_removed.def))
	@$(PYTHON) scripts/check_spares.py plant --def $(CHECK_SLICE_DEF) --fault chain --group 0 \
	  --out $(SPARES_SELFTEST)/flop_on_chain.def
	$(call expect_failure,spares-chain,FAIL spares verifier_slice: .*spare flop spare_0_flop has its clock pin, \
	  $(call spares_slice,$(SPARES_SELFTEST)/flop_on_chain.def))
