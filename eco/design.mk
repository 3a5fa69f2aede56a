# Design descriptions of the ECO's sign-off, written from the release's own and the patched run list
ECO_DESIGNS := designs/verifier_slice.eco.json designs/salado_mv.eco.json

.PHONY: eco-designs check-eco-designs

designs/verifier_slice.eco.json: designs/verifier_slice.json
designs/salado_mv.eco.json: design.json

eco-designs: $(ECO_SOURCES_DONE)
	$(PYTHON) scripts/eco_design.py --base designs/verifier_slice.json --copy $(ECO_SRC) \
	  --runs $(ECO_SRC)/tb/runs.txt --out designs/verifier_slice.eco.json
	$(PYTHON) scripts/eco_design.py --base design.json --copy $(ECO_SRC) --runs $(ECO_SRC)/tb/runs.txt \
	  --out designs/salado_mv.eco.json

# The committed descriptions must equal what the generator writes from the committed sources.
check-eco-designs: $(ECO_SOURCES_DONE)
	@mkdir -p $(ECO_DIR)/designs
	@status=0; \
	$(PYTHON) scripts/eco_design.py --base designs/verifier_slice.json --copy $(ECO_SRC) \
	  --runs $(ECO_SRC)/tb/runs.txt --out $(ECO_DIR)/designs/verifier_slice.eco.json || status=1; \
	$(PYTHON) scripts/eco_design.py --base design.json --copy $(ECO_SRC) --runs $(ECO_SRC)/tb/runs.txt \
	  --out $(ECO_DIR)/designs/salado_mv.eco.json || status=1; \
	for name in verifier_slice salado_mv; do \
	  if cmp -s $(ECO_DIR)/designs/$$name.eco.json designs/$$name.eco.json; then \
	    echo "PASS eco design: designs/$$name.eco.json is up to date"; \
	  else \
	    echo "FAIL eco design: designs/$$name.eco.json differs from what make eco-designs writes"; status=1; \
	  fi; \
	done; \
	exit $$status
