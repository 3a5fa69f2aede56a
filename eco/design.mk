# Design descriptions of the ECO's sign-off, written from the release's own and the patched run list
ECO_DESIGNS := designs/verifier_slice.eco.json designs/salado_mv.eco.json

.PHONY: eco-designs check-eco-designs

designs/verifier_slice.eco.json: designs/verifier_slice.json
designs/salado_mv.eco.json: design.json $(ECO_TOP_SDC)

eco-designs: $(ECO_SOURCES_DONE)
	$(PYTHON) scripts/eco_design.py --base designs/verifier_slice.json --copy $(ECO_SRC) \
	  --runs $(ECO_SRC)/tb/runs.txt --out designs/verifier_slice.eco.json
	$(PYTHON) scripts/eco_design.py --base design.json --copy $(ECO_SRC) --runs $(ECO_SRC)/tb/runs.txt \
	  --sdc $(ECO_TOP_SDC) --out designs/salado_mv.eco.json

# The committed descriptions must equal what the generator writes from the committed sources.
ECO_DESIGNS_DIR ?= designs

check-eco-designs: $(ECO_SOURCES_DONE)
	@mkdir -p $(ECO_DIR)/designs
	@status=0; \
	$(PYTHON) scripts/eco_design.py --base designs/verifier_slice.json --copy $(ECO_SRC) \
	  --runs $(ECO_SRC)/tb/runs.txt --out $(ECO_DIR)/designs/verifier_slice.eco.json || status=1; \
	$(PYTHON) scripts/eco_design.py --base design.json --copy $(ECO_SRC) --runs $(ECO_SRC)/tb/runs.txt \
	  --sdc $(ECO_TOP_SDC) --out $(ECO_DIR)/designs/salado_mv.eco.json || status=1; \
	for name in verifier_slice salado_mv; do \
	  if cmp -s $(ECO_DIR)/designs/$$name.eco.json $(ECO_DESIGNS_DIR)/$$name.eco.json; then \
	    echo "PASS eco design: $(ECO_DESIGNS_DIR)/$$name.eco.json is up to date"; \
	  else \
	    echo "FAIL eco design: $(ECO_DESIGNS_DIR)/$$name.eco.json differs from what make eco-designs writes"; status=1; \
	  fi; \
	done; \
	exit $$status

# The ECO's own checks on bad inputs: a description with one run fewer, and a patch that leaves one
# changed register alone
.PHONY: selftest-eco-designs selftest-eco-registers

selftest-eco-designs:
	@mkdir -p $(SELFTEST)/eco_designs
	@cp designs/verifier_slice.eco.json designs/salado_mv.eco.json $(SELFTEST)/eco_designs/
	@$(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); design['bench']['plusargs'].pop(); \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $(SELFTEST)/eco_designs/salado_mv.eco.json
	$(call expect_failure,eco-designs,FAIL eco design: .*salado_mv.eco.json differs,\
	  $(MAKE) --no-print-directory check-eco-designs ECO_DESIGNS_DIR=$(SELFTEST)/eco_designs)

selftest-eco-registers:
	@mkdir -p $(SELFTEST)/eco_registers
	@grep -v "walker\[1\]" $(ECO_SLICE)/registers_patched.txt > $(SELFTEST)/eco_registers/patched.txt
	$(call expect_failure,eco-registers,FAIL eco registers: .* changed in the RTL but the patch leaves it,\
	  $(PYTHON) scripts/eco_registers.py --changed $(ECO_CHANGED_REGISTERS) --patched $(SELFTEST)/eco_registers/patched.txt)
