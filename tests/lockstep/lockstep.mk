# Port comparison of the testbench runs between release 1.1 and the release 1.2 sources

LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_RELEASE_DIR := $(LOCKSTEP_DIR)/release_1.1
LOCKSTEP_ECO_DIR := $(LOCKSTEP_DIR)/release_1.2
# Release 1.1 is the frozen rtl/, and release 1.2 its copy with the patches of eco/ applied by
# eco-sources. Both lists are taken by file name, so they stay the same where RTL_FILES is given
# as either copy. LOCKSTEP_ECO_RTL can name another copy, which is how the comparison is shown
# to fail on a changed design.
LOCKSTEP_RELEASE_FILES := $(addprefix rtl/,$(notdir $(RTL_FILES)))
LOCKSTEP_ECO_RTL ?= $(ECO_SRC)/rtl
LOCKSTEP_ECO_FILES = $(addprefix $(LOCKSTEP_ECO_RTL)/,$(notdir $(RTL_FILES)))
LOCKSTEP_ECO_DONE := $(BUILD)/eco/src/applied.txt
LOCKSTEP_TRACE := tests/lockstep/port_trace.sv tests/lockstep/port_trace_bind.sv
LOCKSTEP_BENCH := $(BENCH_MODELS) $(BENCH_FILES) $(LOCKSTEP_TRACE) tb/bench.mk tests/lockstep/lockstep.mk
LOCKSTEP_RUN_NAMES = $$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' tb/runs.txt)

.PHONY: lockstep selftest-lockstep

# The testbench with the port trace bound in: $(1) build folder, $(2) RTL files
define lockstep_build
@mkdir -p $(1)
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j $(THREADS) --top-module salado_tb \
    --Mdir $(1)/obj -o Vsalado_tb $(2) $(BENCH_MODELS) $(BENCH_FILES) $(LOCKSTEP_TRACE) \
    > $(1)/build.log 2>&1 || { grep -A3 "%Error" $(1)/build.log | head -40; exit 1; }
endef

# Runs $(3) of tb/runs.txt on the build in $(1), each leaving RUN.trace, RUN.log
# and RUN.status in $(2). Every register starts at zero, because random start
# values are drawn in a different order once the versions hold different registers.
define lockstep_runs
mkdir -p $(2); \
for run in $(3); do \
    line=$$(grep -E -- "\+test=$$run( |$$)" tb/runs.txt); \
    test -n "$$line" || { echo "lockstep: no run $$run in tb/runs.txt"; exit 1; }; \
    rm -f $(2)/$$run.trace $(2)/$$run.log $(2)/$$run.status; \
    timeout 300 $(1)/obj/Vsalado_tb $$line +verilator+rand+reset+0 +verilator+seed+$(SIM_SEED) \
        +period_ns=$(BENCH_PERIOD_NS) +port_trace=$(2)/$$run.trace \
        > $(2)/$$run.log 2>&1; \
    echo $$? > $(2)/$$run.status; \
done
endef

# builds, each with the testbench of release 1.1
$(LOCKSTEP_RELEASE_DIR)/obj/Vsalado_tb: $(LOCKSTEP_RELEASE_FILES) $(LOCKSTEP_BENCH)
	$(call lockstep_build,$(LOCKSTEP_RELEASE_DIR),$(LOCKSTEP_RELEASE_FILES))

$(LOCKSTEP_ECO_DIR)/obj/Vsalado_tb: $(LOCKSTEP_ECO_DONE) $(LOCKSTEP_BENCH)
	@ls $(LOCKSTEP_ECO_FILES) > /dev/null || { echo "lockstep: the release 1.2 sources are incomplete"; exit 1; }
	$(call lockstep_build,$(LOCKSTEP_ECO_DIR),$(LOCKSTEP_ECO_FILES))

$(LOCKSTEP_DIR)/planted/obj/Vsalado_tb: $(LOCKSTEP_ECO_DONE) $(LOCKSTEP_BENCH) tests/lockstep/planted_rresp.patch
	rm -rf $(LOCKSTEP_DIR)/planted/rtl
	mkdir -p $(LOCKSTEP_DIR)/planted/rtl
	cp $(LOCKSTEP_ECO_FILES) $(LOCKSTEP_DIR)/planted/rtl/
	patch -s -p1 -d $(LOCKSTEP_DIR)/planted < tests/lockstep/planted_rresp.patch
	$(call lockstep_build,$(LOCKSTEP_DIR)/planted,$(addprefix $(LOCKSTEP_DIR)/planted/rtl/,$(notdir $(RTL_FILES))))

# every run on both versions
LOCKSTEP_TRACES := $(LOCKSTEP_DIR)/traces

lockstep: $(LOCKSTEP_RELEASE_DIR)/obj/Vsalado_tb $(LOCKSTEP_ECO_DIR)/obj/Vsalado_tb
	@$(call lockstep_runs,$(LOCKSTEP_RELEASE_DIR),$(LOCKSTEP_TRACES)/release_1.1,$(LOCKSTEP_RUN_NAMES))
	@$(call lockstep_runs,$(LOCKSTEP_ECO_DIR),$(LOCKSTEP_TRACES)/release_1.2,$(LOCKSTEP_RUN_NAMES))
	$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_TRACES)/release_1.1 $(LOCKSTEP_TRACES)/release_1.2 \
	    $(LOCKSTEP_RUN_NAMES)

# Planted difference and bad trace folders, each of which the comparison must
# refuse with the reason given. The release 1.2 build, the one called current here, run twice must
# compare the same.
LOCKSTEP_SELFTEST := $(LOCKSTEP_DIR)/selftest
LOCKSTEP_SELFTEST_RUN := limits

define lockstep_refuses
rm -rf $(LOCKSTEP_SELFTEST)/$(1)
cp -r $(LOCKSTEP_SELFTEST)/current $(LOCKSTEP_SELFTEST)/$(1)
$(2)
$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_SELFTEST)/current $(LOCKSTEP_SELFTEST)/$(1) \
    $(LOCKSTEP_SELFTEST_RUN) > $(LOCKSTEP_SELFTEST)/$(1).out; \
status=$$?; head -1 $(LOCKSTEP_SELFTEST)/$(1).out; \
test $$status -eq 1 && grep -q "$(3)" $(LOCKSTEP_SELFTEST)/$(1).out \
    || { echo "selftest-lockstep: $(1) was not refused with '$(3)'"; exit 1; }
endef

selftest-lockstep: $(LOCKSTEP_ECO_DIR)/obj/Vsalado_tb $(LOCKSTEP_DIR)/planted/obj/Vsalado_tb
	@$(call lockstep_runs,$(LOCKSTEP_ECO_DIR),$(LOCKSTEP_SELFTEST)/current,$(LOCKSTEP_SELFTEST_RUN))
	@$(call lockstep_runs,$(LOCKSTEP_ECO_DIR),$(LOCKSTEP_SELFTEST)/current_again,$(LOCKSTEP_SELFTEST_RUN))
	@$(call lockstep_runs,$(LOCKSTEP_DIR)/planted,$(LOCKSTEP_SELFTEST)/planted,$(LOCKSTEP_SELFTEST_RUN))

	@$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_SELFTEST)/current $(LOCKSTEP_SELFTEST)/current_again \
	    $(LOCKSTEP_SELFTEST_RUN) > $(LOCKSTEP_SELFTEST)/again.out; \
	status=$$?; sed "s/^/  /" $(LOCKSTEP_SELFTEST)/again.out; \
	test $$status -eq 0 || { echo "FAIL selftest lockstep: two runs of the same build differ"; exit 1; }

	@$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_SELFTEST)/current $(LOCKSTEP_SELFTEST)/planted \
	    $(LOCKSTEP_SELFTEST_RUN) > $(LOCKSTEP_SELFTEST)/planted.out; \
	status=$$?; sed "s/^/  /" $(LOCKSTEP_SELFTEST)/planted.out; \
	test $$status -eq 1 && grep -q "DIFFERS" $(LOCKSTEP_SELFTEST)/planted.out \
	    && grep -qE "^ +s_axil_rresp +current 0  planted 2$$" $(LOCKSTEP_SELFTEST)/planted.out \
	    || { echo "FAIL selftest lockstep: the planted RRESP difference was not found"; exit 1; }

	@$(call lockstep_refuses,truncated,sed -i '$$d' $(LOCKSTEP_SELFTEST)/truncated/$(LOCKSTEP_SELFTEST_RUN).trace,different length)
	@$(call lockstep_refuses,unparsed,sed -i '100s/ [0-9a-f]*$$//' $(LOCKSTEP_SELFTEST)/unparsed/$(LOCKSTEP_SELFTEST_RUN).trace,cannot be parsed)
	@$(call lockstep_refuses,empty,: > $(LOCKSTEP_SELFTEST)/empty/$(LOCKSTEP_SELFTEST_RUN).trace,no header line)
	@$(call lockstep_refuses,missing,rm $(LOCKSTEP_SELFTEST)/missing/$(LOCKSTEP_SELFTEST_RUN).trace,no trace)
	@$(call lockstep_refuses,failed,sed -i '/^BENCH PASS$$/d' $(LOCKSTEP_SELFTEST)/failed/$(LOCKSTEP_SELFTEST_RUN).log,did not end with BENCH PASS)
	@$(call lockstep_refuses,timeout,echo 124 > $(LOCKSTEP_SELFTEST)/timeout/$(LOCKSTEP_SELFTEST_RUN).status,exited with 124)
	@echo "PASS selftest lockstep: the planted RRESP difference and six damaged traces are refused"
