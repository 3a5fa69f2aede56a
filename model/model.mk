# reference model and case sets

.PHONY: cases model-test
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

# Release 2.2 model, run from the copy that eco/eco.mk patches, against the
# case files of this checkout
.PHONY: model-test-eco eco-cases
model-test-eco: eco-sources
	SALADO_CASES=$(ROOT)/tests/cases PYTHONDONTWRITEBYTECODE=1 \
	    $(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_model.py

# The patched generator writes every set. Each one that tests/cases already
# holds must come out byte for byte, and only items_off is copied back.
eco-cases: eco-sources
	rm -rf $(ECO_DIR)/cases
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_DIR)/cases
	@cd $(ECO_DIR)/cases && for file in $$(find . -name "*.hex" ! -path "./items_off/*" | sort); do \
	    cmp -s $$file $(ROOT)/tests/cases/$$file || { echo "eco-cases: $$file differs from tests/cases"; exit 1; }; \
	done
	rm -rf tests/cases/items_off
	cp -r $(ECO_DIR)/cases/items_off tests/cases/items_off
	@echo "eco-cases: every earlier set unchanged, items_off written to tests/cases/items_off"
