# Spare cells of both levels
# Include after flow/flow.mk and scripts/checks.mk, whose variables this file reads.

# The taps stage of each level places the spares.
$(SLICE_RESULTS)/2_taps.odb $(TOP_RESULTS)/2_taps.odb: flow/common/spares.tcl

SPARES_SLICE_FLOORPLAN ?= $(CHECK_SLICE)/2_taps.def
SPARES_TOP_FLOORPLAN ?= $(CHECK_TOP)/2_taps.def
SPARES_SLICE_LEFS := $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeram_32x46.lef
SPARES_TOP_LEFS := $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_SLICE_LEF)

# An ECO names the spares it used and the cells it freed in one list a level. With no list every spare
# must stand untouched.
SPARES_SLICE_USED ?=
SPARES_TOP_USED ?=

# $(1) DEF of the slice to check, $(2) list of used spares
spares_slice = $(PYTHON) scripts/check_spares.py check --level verifier_slice --def $(1) \
  --floorplan $(SPARES_SLICE_FLOORPLAN) --chains $(CHECK_SLICE_CHAINS) --settings flow/slice/settings.tcl \
  --lef $(SPARES_SLICE_LEFS) $(if $(2),--used $(2))
spares_top = $(PYTHON) scripts/check_spares.py check --level salado_mv --def $(CHECK_TOP_DEF) \
  --floorplan $(SPARES_TOP_FLOORPLAN) --chains $(CHECK_TOP_CHAINS) --settings flow/top/settings.tcl \
  --lef $(SPARES_TOP_LEFS) $(if $(SPARES_TOP_USED),--used $(SPARES_TOP_USED))

.PHONY: check-spares check-spares-slice check-spares-top selftest-spares

check-spares:
	@status=0; \
	$(MAKE) --no-print-directory check-spares-slice || status=1; \
	$(MAKE) --no-print-directory check-spares-top || status=1; \
	exit $$status

check-spares-slice:
	@$(call spares_slice,$(CHECK_SLICE_DEF),$(SPARES_SLICE_USED))

check-spares-top:
	@$(spares_top)

# The slice's own layout with spare group 0 removed, then with its flop's clock and scan input
# moved onto a functional flop's nets. Against an ECO's list, spare_0_nand0 is then used (one input
# on a functional net, the output on a net of its own) without being listed, listed without being
# used, and a functional NAND2 is listed as freed with its inputs still on logic. The used spare
# with its list must pass.
SPARES_SELFTEST = $(SELFTEST)/spares
SPARES_SELFTEST_SPARE := spare_0_nand0 NAND2x1_ASAP7_75t_L

selftest-spares:
	@mkdir -p $(SPARES_SELFTEST)
	@$(PYTHON) scripts/check_spares.py plant --def $(CHECK_SLICE_DEF) --fault group --group 0 \
	  --out $(SPARES_SELFTEST)/group_removed.def
	$(call expect_failure,spares-group,FAIL spares verifier_slice: .*spare cells of the floorplan are gone, \
	  $(call spares_slice,$(SPARES_SELFTEST)/group_removed.def,$(SPARES_SLICE_USED)))
	@$(PYTHON) scripts/check_spares.py plant --def $(CHECK_SLICE_DEF) --fault chain --group 0 \
	  --out $(SPARES_SELFTEST)/flop_on_chain.def
	$(call expect_failure,spares-chain,FAIL spares verifier_slice: .*spare flop spare_0_flop has its clock pin, \
	  $(call spares_slice,$(SPARES_SELFTEST)/flop_on_chain.def,$(SPARES_SLICE_USED)))

	@$(PYTHON) scripts/check_spares.py plant --def $(CHECK_SLICE_DEF) --fault use --group 0 --member nand0 \
	  --out $(SPARES_SELFTEST)/spare_used.def
	@{ echo "# no spare used but an ECO's own"; $(if $(SPARES_SLICE_USED),cat $(SPARES_SLICE_USED);) } \
	  > $(SPARES_SELFTEST)/used_none.txt
	@{ echo "used $(SPARES_SELFTEST_SPARE)"; $(if $(SPARES_SLICE_USED),cat $(SPARES_SLICE_USED);) } \
	  > $(SPARES_SELFTEST)/used_nand.txt
	@{ awk '$$1 == "-" && $$3 ~ /^NAND2x/ && $$2 !~ /^spare_/ { print "freed", $$2, $$3; exit }' $(CHECK_SLICE_DEF); \
	  $(if $(SPARES_SLICE_USED),cat $(SPARES_SLICE_USED);) } > $(SPARES_SELFTEST)/freed_logic.txt
	@grep -q "^freed" $(SPARES_SELFTEST)/freed_logic.txt || { echo "FAIL selftest spares-freed: no functional NAND2 in $(CHECK_SLICE_DEF)"; exit 1; }
	$(call expect_failure,spares-unlisted,FAIL spares verifier_slice: .*spare_0_nand0 changed but is not on the used list, \
	  $(call spares_slice,$(SPARES_SELFTEST)/spare_used.def,$(SPARES_SELFTEST)/used_none.txt))
	$(call expect_failure,spares-unchanged,FAIL spares verifier_slice: .*spare_0_nand0 is on the used list but did not change, \
	  $(call spares_slice,$(CHECK_SLICE_DEF),$(SPARES_SELFTEST)/used_nand.txt))
	$(call expect_failure,spares-freed,FAIL spares verifier_slice: .*is listed as freed but 2 of its 2 inputs are not tied, \
	  $(call spares_slice,$(CHECK_SLICE_DEF),$(SPARES_SELFTEST)/freed_logic.txt))
	@$(call spares_slice,$(SPARES_SELFTEST)/spare_used.def,$(SPARES_SELFTEST)/used_nand.txt) \
	  > $(SPARES_SELFTEST)/listed.log 2>&1 \
	  && echo "PASS selftest spares-listed: $$(grep -m1 "^PASS" $(SPARES_SELFTEST)/listed.log | cut -c1-200)" \
	  || { echo "FAIL selftest spares-listed: the used spare fails with its list, see $(SPARES_SELFTEST)/listed.log"; exit 1; }
