# Proof that top mutant 109 changes no port of a walker

FORMAL_DIR := $(BUILD)/formal
FORMAL_DEPTH ?= 4
FORMAL_COVER_DEPTH ?= 40
FORMAL_BMC_DEPTH ?= 24
FORMAL_FILES := tests/formal/free_macros.sv tests/formal/field_late_check.sv
FORMAL_RTL_NAMES := salado_pkg.sv walker.sv walker_engine.sv walker_field_check.sv walker_read_port.sv \
                    walker_schema.sv walker_strings.sv walker_vtable.sv
FORMAL_PLANT := s/cursor_q <= first_hit;/cursor_q <= first_hit + 4\x27d1;/

.PHONY: formal-field-late selftest-formal-field-late

# $(1) job folder, $(2) RTL folder, $(3) task (prove, cover or bmc)
define formal_job
rm -rf $(1) && mkdir -p $(1); \
{ echo "[options]"; \
  echo "mode $(3)"; \
  echo "depth $(if $(filter cover,$(3)),$(FORMAL_COVER_DEPTH),$(if $(filter bmc,$(3)),$(FORMAL_BMC_DEPTH),$(FORMAL_DEPTH)))"; \
  echo "[engines]"; \
  echo "smtbmc $(if $(filter bmc,$(3)),--keep-going )yices"; \
  echo "[script]"; \
  echo "read_slang -D SYNTHESIS --top walker $(FORMAL_RTL_NAMES) $(notdir $(FORMAL_FILES))"; \
  echo "setundef -undriven -anyseq"; \
  echo "setundef -anyseq"; \
  echo "prep -top walker"; \
  echo "[files]"; \
  for file in $(addprefix $(2)/,$(FORMAL_RTL_NAMES)) $(FORMAL_FILES); do realpath $$file; done; } > $(1)/field_late.sby; \
(cd $(1) && timeout 3600 sby -f field_late.sby > sby.log 2>&1); \
grep -E "summary: +(engine|failed|reached|unreached)|DONE" $(1)/sby.log | sed "s/^SBY *[0-9:]* *//"
endef

# Induction on release 2.0's RTL and on the patched RTL of eco/, then the
# cover of each state that reads field_q, which no assumption may cut off
formal-field-late: $(ECO_BENCH_SRC)/applied.txt
	@status=0; \
	for release in 2.0 2.1; do \
	    rtl=$$([ $$release = 2.0 ] && echo rtl || echo $(ECO_BENCH_SRC)/rtl); \
	    $(call formal_job,$(FORMAL_DIR)/release_$$release,$$rtl,prove); \
	    if grep -q "DONE (PASS" $(FORMAL_DIR)/release_$$release/sby.log; then \
	        echo "release $$release: mutant 109 proved invisible at the walker's ports"; \
	    else echo "FAIL formal: the proof did not pass on release $$release"; status=1; fi; \
	done; \
	$(call formal_job,$(FORMAL_DIR)/cover_2.1,$(ECO_BENCH_SRC)/rtl,cover); \
	if grep -q "unreached cover" $(FORMAL_DIR)/cover_2.1/sby.log || ! grep -q "DONE (PASS" $(FORMAL_DIR)/cover_2.1/sby.log; then \
	    echo "FAIL formal: a state that reads field_q was not reached"; status=1; fi; \
	exit $$status

# A cursor planted one field past the taken one, where a bounded run from
# reset must fail field_agrees
selftest-formal-field-late: $(ECO_BENCH_SRC)/applied.txt
	@rm -rf $(FORMAL_DIR)/planted/rtl && mkdir -p $(FORMAL_DIR)/planted/rtl
	@cp $(addprefix $(ECO_BENCH_SRC)/rtl/,$(FORMAL_RTL_NAMES)) $(FORMAL_DIR)/planted/rtl/
	@perl -pi -e '$(FORMAL_PLANT)' $(FORMAL_DIR)/planted/rtl/walker_engine.sv
	@changed=$$(diff $(ECO_BENCH_SRC)/rtl/walker_engine.sv $(FORMAL_DIR)/planted/rtl/walker_engine.sv | grep -c '^>'); \
	test "$$changed" = 1 || { echo "selftest-formal: the plant changed $$changed lines"; exit 1; }
	@$(call formal_job,$(FORMAL_DIR)/planted/job,$(FORMAL_DIR)/planted/rtl,bmc); \
	if grep -q "DONE (FAIL" $(FORMAL_DIR)/planted/job/sby.log && grep -q "failed assertion.*field_agrees" $(FORMAL_DIR)/planted/job/sby.log; then \
	    echo "PASS selftest formal: with the cursor planted one field past the taken one, field_agrees fails from reset"; \
	else echo "FAIL selftest formal: the proof did not fail on the planted cursor"; exit 1; fi
