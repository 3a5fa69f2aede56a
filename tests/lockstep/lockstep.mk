# Port comparison of the testbench runs between releases: 2.0 against 2.2
# (make lockstep), and 1.2 against 2.0 (make lockstep-1.2)

LOCKSTEP_DIR := $(BUILD)/lockstep
LOCKSTEP_TRACE := tests/lockstep/port_trace.sv tests/lockstep/port_trace_bind.sv
LOCKSTEP_BENCH := $(BENCH_MODELS) $(BENCH_FILES) $(LOCKSTEP_TRACE) tb/bench.mk tests/lockstep/lockstep.mk
LOCKSTEP_RUN_NAMES = $$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' tb/runs.txt)

# Release 1.2 is the rtl/ of its build commit with that commit's eco/rtl.patch
# applied, taken from the history at make time.
LOCKSTEP_BASE ?= 8f2eb78
LOCKSTEP_BASE_DIR := $(LOCKSTEP_DIR)/release_1.2
LOCKSTEP_BASE_SRC := $(LOCKSTEP_BASE_DIR)/src
LOCKSTEP_CURRENT_DIR := $(LOCKSTEP_DIR)/release_2.0
lockstep_base_files = $$(ls $(LOCKSTEP_BASE_SRC)/rtl/salado_pkg.sv; ls $(LOCKSTEP_BASE_SRC)/rtl/*.sv | grep -v /salado_pkg.sv)

# Both releases run the bench with +release_1_2, which leaves MAX_ITEMS at its
# reset value and only reads it. Release 1.2 answers that read as an unmapped
# address (+no_max_items), and that response is the one difference allowed.
LOCKSTEP_ARGS_BASE := +release_1_2 +no_max_items
LOCKSTEP_ARGS_CURRENT := +release_1_2
LOCKSTEP_ALLOWED := --allow-address 0x01C

.PHONY: lockstep-1.2 lockstep-base-sources lockstep-base-build selftest-lockstep-1.2

lockstep-base-sources: $(LOCKSTEP_BASE_SRC)/applied.txt

$(LOCKSTEP_BASE_SRC)/applied.txt: tests/lockstep/lockstep.mk
	@git cat-file -e "$(LOCKSTEP_BASE)^{commit}" 2> /dev/null \
	    || { echo "lockstep: commit $(LOCKSTEP_BASE), the build commit of release 1.2, is not in this clone's history"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(LOCKSTEP_BASE) rtl eco/rtl.patch | tar -x -C $(@D)
	patch -p1 -d $(@D) --fuzz=0 --forward --batch --no-backup-if-mismatch < $(@D)/eco/rtl.patch \
	    || { echo "lockstep: eco/rtl.patch of $(LOCKSTEP_BASE) does not apply to its rtl/"; exit 1; }
	git rev-parse $(LOCKSTEP_BASE) > $@

# The testbench with the port trace bound in: $(1) build folder, $(2) RTL files
define lockstep_build
@mkdir -p $(1)
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j $(THREADS) --top-module salado_tb \
    --Mdir $(1)/obj -o Vsalado_tb $(2) $(BENCH_MODELS) $(BENCH_FILES) $(LOCKSTEP_TRACE) \
    > $(1)/build.log 2>&1 || { grep -A3 "%Error" $(1)/build.log | head -40; exit 1; }
endef

# Runs $(3) of tb/runs.txt, or of the list $(5), on the build in $(1) with
# the plusargs $(4), each leaving RUN.trace, RUN.log and RUN.status in $(2).
# Every register starts at zero, because random start values are drawn in a
# different order once the versions hold different registers.
define lockstep_runs
mkdir -p $(2); \
for run in $(3); do \
    line=$$(grep -E -- "\+test=$$run( |$$)" $(or $(5),tb/runs.txt)); \
    test -n "$$line" || { echo "lockstep: no run $$run in $(or $(5),tb/runs.txt)"; exit 1; }; \
    rm -f $(2)/$$run.trace $(2)/$$run.log $(2)/$$run.status; \
    timeout 300 $(1)/obj/Vsalado_tb $(4) $$line +verilator+rand+reset+0 +verilator+seed+$(SIM_SEED) \
        +period_ns=$(BENCH_PERIOD_NS) +port_trace=$(2)/$$run.trace \
        > $(2)/$$run.log 2>&1; \
    echo $$? > $(2)/$$run.status; \
done
endef

# builds, each with the testbench of release 2.0
$(LOCKSTEP_BASE_DIR)/obj/Vsalado_tb: $(LOCKSTEP_BASE_SRC)/applied.txt $(LOCKSTEP_BENCH)
	$(call lockstep_build,$(LOCKSTEP_BASE_DIR),$(lockstep_base_files))

$(LOCKSTEP_CURRENT_DIR)/obj/Vsalado_tb: $(RTL_FILES) $(LOCKSTEP_BENCH)
	$(call lockstep_build,$(LOCKSTEP_CURRENT_DIR),$(RTL_FILES))

lockstep-base-build: $(LOCKSTEP_BASE_DIR)/obj/Vsalado_tb

# every run on both releases
LOCKSTEP_TRACES := $(LOCKSTEP_DIR)/traces

lockstep-1.2: $(LOCKSTEP_BASE_DIR)/obj/Vsalado_tb $(LOCKSTEP_CURRENT_DIR)/obj/Vsalado_tb
	@$(call lockstep_runs,$(LOCKSTEP_BASE_DIR),$(LOCKSTEP_TRACES)/release_1.2,$(LOCKSTEP_RUN_NAMES),$(LOCKSTEP_ARGS_BASE))
	@$(call lockstep_runs,$(LOCKSTEP_CURRENT_DIR),$(LOCKSTEP_TRACES)/release_2.0,$(LOCKSTEP_RUN_NAMES),$(LOCKSTEP_ARGS_CURRENT))
	$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED) $(LOCKSTEP_TRACES)/release_1.2 \
	    $(LOCKSTEP_TRACES)/release_2.0 $(LOCKSTEP_RUN_NAMES)

# A planted difference, a missing history and bad trace folders, each of
# which must be refused with the reason given. The release 2.0 build, called
# current here, run twice must compare the same.
LOCKSTEP_SELFTEST := $(LOCKSTEP_DIR)/selftest
LOCKSTEP_SELFTEST_RUN := limits
LOCKSTEP_PLANTED := $(LOCKSTEP_DIR)/planted

$(LOCKSTEP_PLANTED)/obj/Vsalado_tb: $(RTL_FILES) $(LOCKSTEP_BENCH) tests/lockstep/planted_rresp.patch
	rm -rf $(LOCKSTEP_PLANTED)/rtl
	mkdir -p $(LOCKSTEP_PLANTED)/rtl
	cp $(RTL_FILES) $(LOCKSTEP_PLANTED)/rtl/
	patch -s -p1 -d $(LOCKSTEP_PLANTED) < tests/lockstep/planted_rresp.patch
	$(call lockstep_build,$(LOCKSTEP_PLANTED),$(addprefix $(LOCKSTEP_PLANTED)/,$(RTL_FILES)))

define lockstep_refuses
rm -rf $(LOCKSTEP_SELFTEST)/$(1)
cp -r $(LOCKSTEP_SELFTEST)/current $(LOCKSTEP_SELFTEST)/$(1)
$(2)
$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED) $(LOCKSTEP_SELFTEST)/current $(LOCKSTEP_SELFTEST)/$(1) \
    $(LOCKSTEP_SELFTEST_RUN) > $(LOCKSTEP_SELFTEST)/$(1).out; \
status=$$?; sed -n 2p $(LOCKSTEP_SELFTEST)/$(1).out; \
test $$status -eq 1 && grep -q "$(3)" $(LOCKSTEP_SELFTEST)/$(1).out \
    || { echo "selftest-lockstep: $(1) was not refused with '$(3)'"; exit 1; }
endef

selftest-lockstep-1.2: $(LOCKSTEP_CURRENT_DIR)/obj/Vsalado_tb $(LOCKSTEP_PLANTED)/obj/Vsalado_tb
	@$(call lockstep_runs,$(LOCKSTEP_CURRENT_DIR),$(LOCKSTEP_SELFTEST)/current,$(LOCKSTEP_SELFTEST_RUN),$(LOCKSTEP_ARGS_CURRENT))
	@$(call lockstep_runs,$(LOCKSTEP_CURRENT_DIR),$(LOCKSTEP_SELFTEST)/current_again,$(LOCKSTEP_SELFTEST_RUN),$(LOCKSTEP_ARGS_CURRENT))
	@$(call lockstep_runs,$(LOCKSTEP_PLANTED),$(LOCKSTEP_SELFTEST)/planted,$(LOCKSTEP_SELFTEST_RUN),$(LOCKSTEP_ARGS_CURRENT))

	@$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED) $(LOCKSTEP_SELFTEST)/current \
	    $(LOCKSTEP_SELFTEST)/current_again $(LOCKSTEP_SELFTEST_RUN) > $(LOCKSTEP_SELFTEST)/again.out; \
	status=$$?; sed "s/^/  /" $(LOCKSTEP_SELFTEST)/again.out; \
	test $$status -eq 0 || { echo "FAIL selftest lockstep: two runs of the same build differ"; exit 1; }

	@$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED) $(LOCKSTEP_SELFTEST)/current \
	    $(LOCKSTEP_SELFTEST)/planted $(LOCKSTEP_SELFTEST_RUN) > $(LOCKSTEP_SELFTEST)/planted.out; \
	status=$$?; sed "s/^/  /" $(LOCKSTEP_SELFTEST)/planted.out; \
	test $$status -eq 1 && grep -q "DIFFERS" $(LOCKSTEP_SELFTEST)/planted.out \
	    && grep -qE "^ +s_axil_rresp +current 0  planted 2$$" $(LOCKSTEP_SELFTEST)/planted.out \
	    || { echo "FAIL selftest lockstep: the planted RRESP difference was not found"; exit 1; }

	@rm -rf $(LOCKSTEP_SELFTEST)/history
	@if $(MAKE) --no-print-directory LOCKSTEP_DIR=$(LOCKSTEP_SELFTEST)/history \
	        LOCKSTEP_BASE=0000000000000000000000000000000000000000 lockstep-base-sources \
	        > $(LOCKSTEP_SELFTEST)/history.out 2>&1; then \
	    echo "FAIL selftest lockstep: release 1.2 was taken from a commit that does not exist"; exit 1; \
	elif grep -q "is not in this clone's history" $(LOCKSTEP_SELFTEST)/history.out; then \
	    grep -m1 "lockstep:" $(LOCKSTEP_SELFTEST)/history.out | sed "s/^/  /"; \
	else echo "FAIL selftest lockstep: a missing commit failed without saying so"; exit 1; fi

	@$(call lockstep_refuses,truncated,sed -i '$$d' $(LOCKSTEP_SELFTEST)/truncated/$(LOCKSTEP_SELFTEST_RUN).trace,different length)
	@$(call lockstep_refuses,unparsed,sed -i '100s/ [0-9a-f]*$$//' $(LOCKSTEP_SELFTEST)/unparsed/$(LOCKSTEP_SELFTEST_RUN).trace,cannot be parsed)
	@$(call lockstep_refuses,empty,: > $(LOCKSTEP_SELFTEST)/empty/$(LOCKSTEP_SELFTEST_RUN).trace,no header line)
	@$(call lockstep_refuses,missing,rm $(LOCKSTEP_SELFTEST)/missing/$(LOCKSTEP_SELFTEST_RUN).trace,no trace)
	@$(call lockstep_refuses,failed,sed -i '/^BENCH PASS$$/d' $(LOCKSTEP_SELFTEST)/failed/$(LOCKSTEP_SELFTEST_RUN).log,did not end with BENCH PASS)
	@$(call lockstep_refuses,timeout,echo 124 > $(LOCKSTEP_SELFTEST)/timeout/$(LOCKSTEP_SELFTEST_RUN).status,exited with 124)
	@echo "PASS selftest lockstep: the planted RRESP difference, a missing release 1.2 and six damaged traces are refused"

# Release 2.0 against release 2.2
# Release 2.0 is rtl/ as it stands, and release 2.2 its copy with the patches
# of eco/ (make eco-sources). Both run the bench of release 2.2 with
# +release_2_0, which keeps to the stimulus of release 2.0's runs, and release
# 2.0 also expects its own answers (+expect_2_0). Release 2.2 maps REVISION at
# 0x028, turns the walk limit off at MAX_ITEMS 0, resets MAX_ITEMS to 0 and
# gates BVALID and RVALID with the AXI reset pin. The responses to 0x028, the
# verdicts of messages latched at MAX_ITEMS 0, the reads of MAX_ITEMS before
# a write after a reset, and both valids in an AXI reset may therefore differ.
LOCKSTEP_ECO := $(LOCKSTEP_DIR)/eco
LOCKSTEP_2_0_DIR := $(LOCKSTEP_ECO)/release_2.0
LOCKSTEP_2_2_DIR := $(LOCKSTEP_ECO)/release_2.2
LOCKSTEP_ECO_SRC := $(BUILD)/eco/src
LOCKSTEP_ECO_RUNS := $(LOCKSTEP_ECO_SRC)/tb/runs.txt
LOCKSTEP_ECO_RUN_NAMES = $$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' $(LOCKSTEP_ECO_RUNS))
LOCKSTEP_ECO_BENCH = $(addprefix $(LOCKSTEP_ECO_SRC)/,$(BENCH_MODELS) $(BENCH_FILES)) $(LOCKSTEP_TRACE)
LOCKSTEP_ARGS_2_0 := +release_2_0 +expect_2_0
LOCKSTEP_ARGS_2_2 := +release_2_0
LOCKSTEP_ALLOWED_2_2 := --allow-address 0x028 --allow-items-off 0x01C --items-reset 16384,0 --allow-reset-valids

.PHONY: lockstep lockstep-2.0-build lockstep-2.2-build selftest-lockstep

# $(1) build folder, $(2) RTL files
define lockstep_eco_build
@mkdir -p $(1)
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j $(THREADS) --top-module salado_tb \
    --Mdir $(1)/obj -o Vsalado_tb $(2) $(LOCKSTEP_ECO_BENCH) \
    > $(1)/build.log 2>&1 || { grep -A3 "%Error" $(1)/build.log | head -40; exit 1; }
endef

$(LOCKSTEP_2_0_DIR)/obj/Vsalado_tb: $(RTL_FILES) $(LOCKSTEP_ECO_SRC)/applied.txt $(LOCKSTEP_TRACE) tests/lockstep/lockstep.mk
	$(call lockstep_eco_build,$(LOCKSTEP_2_0_DIR),$(RTL_FILES))

$(LOCKSTEP_2_2_DIR)/obj/Vsalado_tb: $(LOCKSTEP_ECO_SRC)/applied.txt $(LOCKSTEP_TRACE) tests/lockstep/lockstep.mk
	$(call lockstep_eco_build,$(LOCKSTEP_2_2_DIR),$(addprefix $(LOCKSTEP_ECO_SRC)/,$(RTL_FILES)))

lockstep-2.0-build: $(LOCKSTEP_2_0_DIR)/obj/Vsalado_tb

lockstep-2.2-build: $(LOCKSTEP_2_2_DIR)/obj/Vsalado_tb

lockstep: $(LOCKSTEP_2_0_DIR)/obj/Vsalado_tb $(LOCKSTEP_2_2_DIR)/obj/Vsalado_tb
	@$(call lockstep_runs,$(LOCKSTEP_2_0_DIR),$(LOCKSTEP_ECO)/traces/release_2.0,$(LOCKSTEP_ECO_RUN_NAMES),$(LOCKSTEP_ARGS_2_0),$(LOCKSTEP_ECO_RUNS))
	@$(call lockstep_runs,$(LOCKSTEP_2_2_DIR),$(LOCKSTEP_ECO)/traces/release_2.2,$(LOCKSTEP_ECO_RUN_NAMES),$(LOCKSTEP_ARGS_2_2),$(LOCKSTEP_ECO_RUNS))
	$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED_2_2) $(LOCKSTEP_ECO)/traces/release_2.0 \
	    $(LOCKSTEP_ECO)/traces/release_2.2 $(LOCKSTEP_ECO_RUN_NAMES)

# A planted difference, differences outside the allowed ones, each allowance
# left out, and bad trace folders, each of which must be refused with the
# reason given. Release 2.2 run twice must compare the same, and release 2.0
# against 2.2 must pass on limits, walk and response_reset, which hold every
# difference.
LOCKSTEP_ECO_SELFTEST := $(LOCKSTEP_ECO)/selftest
LOCKSTEP_ECO_PLANTED := $(LOCKSTEP_ECO)/planted
LOCKSTEP_ECO_SELFTEST_RUNS := limits walk response_reset

$(LOCKSTEP_ECO_PLANTED)/obj/Vsalado_tb: $(LOCKSTEP_ECO_SRC)/applied.txt $(LOCKSTEP_TRACE) tests/lockstep/lockstep.mk \
                                        tests/lockstep/planted_rresp.patch
	rm -rf $(LOCKSTEP_ECO_PLANTED)/rtl
	mkdir -p $(LOCKSTEP_ECO_PLANTED)/rtl
	cp $(addprefix $(LOCKSTEP_ECO_SRC)/,$(RTL_FILES)) $(LOCKSTEP_ECO_PLANTED)/rtl/
	patch -s -p1 -d $(LOCKSTEP_ECO_PLANTED) < tests/lockstep/planted_rresp.patch
	$(call lockstep_eco_build,$(LOCKSTEP_ECO_PLANTED),$(addprefix $(LOCKSTEP_ECO_PLANTED)/,$(RTL_FILES)))

# $(1) case, $(2) reference folder, $(3) command that damages the copy of
# release 2.2's folder, $(4) line that the refusal must hold, $(5) run
define lockstep_eco_refuses
rm -rf $(LOCKSTEP_ECO_SELFTEST)/$(1)
cp -r $(LOCKSTEP_ECO_SELFTEST)/release_2.2 $(LOCKSTEP_ECO_SELFTEST)/$(1)
$(3)
$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED_2_2) $(LOCKSTEP_ECO_SELFTEST)/$(2) \
    $(LOCKSTEP_ECO_SELFTEST)/$(1) $(5) > $(LOCKSTEP_ECO_SELFTEST)/$(1).out; \
status=$$?; grep -m1 -E "DIFFERS|FAIL" $(LOCKSTEP_ECO_SELFTEST)/$(1).out | sed "s/^/  /"; \
test $$status -eq 1 && grep -q "$(4)" $(LOCKSTEP_ECO_SELFTEST)/$(1).out \
    || { echo "selftest-lockstep: $(1) was not refused with '$(4)'"; exit 1; }
endef

# The first verdict of a trace after that of its first message, with its
# lowest data bit flipped. In walk the first message is the walk at
# MAX_ITEMS's reset value, and the second is latched at 16,384.
flip_second_verdict = awk '!done && $$4 == "1" && first != "" && substr($$5, 1, 4) != first { \
    last = substr($$5, length($$5)); \
    $$5 = substr($$5, 1, length($$5) - 1) substr("1032547698badcfe", index("0123456789abcdef", last), 1); done = 1 } \
    $$4 == "1" && first == "" { first = substr($$5, 1, 4) } 1'

# The first verdict of a trace given another code than WALK_LIMIT (0x0d), in
# every cycle in which it is shown
recode_first_verdict = awk '$$4 == "1" && !after { first = substr($$5, 1, 4); $$5 = first "0c" substr($$5, 7) } \
    $$4 == "0" && first != "" { after = 1 } 1'

selftest-lockstep: $(LOCKSTEP_2_0_DIR)/obj/Vsalado_tb $(LOCKSTEP_2_2_DIR)/obj/Vsalado_tb $(LOCKSTEP_ECO_PLANTED)/obj/Vsalado_tb
	@rm -rf $(LOCKSTEP_ECO_SELFTEST)
	@$(call lockstep_runs,$(LOCKSTEP_2_0_DIR),$(LOCKSTEP_ECO_SELFTEST)/release_2.0,$(LOCKSTEP_ECO_SELFTEST_RUNS),$(LOCKSTEP_ARGS_2_0),$(LOCKSTEP_ECO_RUNS))
	@$(call lockstep_runs,$(LOCKSTEP_2_2_DIR),$(LOCKSTEP_ECO_SELFTEST)/release_2.2,$(LOCKSTEP_ECO_SELFTEST_RUNS),$(LOCKSTEP_ARGS_2_2),$(LOCKSTEP_ECO_RUNS))
	@$(call lockstep_runs,$(LOCKSTEP_2_2_DIR),$(LOCKSTEP_ECO_SELFTEST)/again,limits,$(LOCKSTEP_ARGS_2_2),$(LOCKSTEP_ECO_RUNS))
	@$(call lockstep_runs,$(LOCKSTEP_ECO_PLANTED),$(LOCKSTEP_ECO_SELFTEST)/planted,limits,$(LOCKSTEP_ARGS_2_2),$(LOCKSTEP_ECO_RUNS))

	@$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED_2_2) $(LOCKSTEP_ECO_SELFTEST)/release_2.0 \
	    $(LOCKSTEP_ECO_SELFTEST)/release_2.2 $(LOCKSTEP_ECO_SELFTEST_RUNS) > $(LOCKSTEP_ECO_SELFTEST)/allowed.out; \
	status=$$?; sed "s/^/  /" $(LOCKSTEP_ECO_SELFTEST)/allowed.out; \
	test $$status -eq 0 && grep -q "responses to 0x028" $(LOCKSTEP_ECO_SELFTEST)/allowed.out \
	    && grep -q "latched at MAX_ITEMS 0" $(LOCKSTEP_ECO_SELFTEST)/allowed.out \
	    && grep -q "1 of them ended on WALK_LIMIT" $(LOCKSTEP_ECO_SELFTEST)/allowed.out \
	    && grep -q "reads of 0x01C at the reset values" $(LOCKSTEP_ECO_SELFTEST)/allowed.out \
	    && grep -q "BVALID and RVALID low" $(LOCKSTEP_ECO_SELFTEST)/allowed.out \
	    || { echo "FAIL selftest lockstep: release 2.0 and 2.2 do not compare with every difference allowed"; exit 1; }

	@$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED_2_2) $(LOCKSTEP_ECO_SELFTEST)/release_2.2 \
	    $(LOCKSTEP_ECO_SELFTEST)/again limits > $(LOCKSTEP_ECO_SELFTEST)/again.out; \
	status=$$?; sed "s/^/  /" $(LOCKSTEP_ECO_SELFTEST)/again.out; \
	test $$status -eq 0 && grep -q "limits  *same [0-9]* cycles$$" $(LOCKSTEP_ECO_SELFTEST)/again.out \
	    || { echo "FAIL selftest lockstep: two runs of release 2.2 differ"; exit 1; }

	@$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED_2_2) $(LOCKSTEP_ECO_SELFTEST)/release_2.2 \
	    $(LOCKSTEP_ECO_SELFTEST)/planted limits > $(LOCKSTEP_ECO_SELFTEST)/planted.out; \
	status=$$?; sed "s/^/  /" $(LOCKSTEP_ECO_SELFTEST)/planted.out; \
	test $$status -eq 1 && grep -q "DIFFERS" $(LOCKSTEP_ECO_SELFTEST)/planted.out \
	    && grep -qE "^ +s_axil_rresp +release_2.2 0  planted 2$$" $(LOCKSTEP_ECO_SELFTEST)/planted.out \
	    || { echo "FAIL selftest lockstep: the planted RRESP difference was not found"; exit 1; }

	@$(PYTHON) tests/lockstep/compare_traces.py --allow-address 0x028 $(LOCKSTEP_ECO_SELFTEST)/release_2.0 \
	    $(LOCKSTEP_ECO_SELFTEST)/release_2.2 walk > $(LOCKSTEP_ECO_SELFTEST)/no_items.out; \
	status=$$?; grep -m1 DIFFERS $(LOCKSTEP_ECO_SELFTEST)/no_items.out | sed "s/^/  /"; \
	test $$status -eq 1 && grep -qE "^ +vrd_data " $(LOCKSTEP_ECO_SELFTEST)/no_items.out \
	    || { echo "FAIL selftest lockstep: the verdicts at MAX_ITEMS 0 passed without their allowance"; exit 1; }

	@$(PYTHON) tests/lockstep/compare_traces.py --allow-items-off 0x01C --items-reset 16384,0 \
	    $(LOCKSTEP_ECO_SELFTEST)/release_2.0 $(LOCKSTEP_ECO_SELFTEST)/release_2.2 limits > $(LOCKSTEP_ECO_SELFTEST)/no_address.out; \
	status=$$?; grep -m1 DIFFERS $(LOCKSTEP_ECO_SELFTEST)/no_address.out | sed "s/^/  /"; \
	test $$status -eq 1 && grep -qE "^ +s_axil_(b|r)resp " $(LOCKSTEP_ECO_SELFTEST)/no_address.out \
	    || { echo "FAIL selftest lockstep: the responses to 0x028 passed without their allowance"; exit 1; }

	@for run in walk limits; do \
	    $(PYTHON) tests/lockstep/compare_traces.py --allow-address 0x028 --allow-items-off 0x01C --allow-reset-valids \
	        $(LOCKSTEP_ECO_SELFTEST)/release_2.0 $(LOCKSTEP_ECO_SELFTEST)/release_2.2 $$run > $(LOCKSTEP_ECO_SELFTEST)/no_reset_value.$$run.out; \
	    status=$$?; grep -m1 DIFFERS $(LOCKSTEP_ECO_SELFTEST)/no_reset_value.$$run.out | sed "s/^/  /"; \
	    test $$status -eq 1 && grep -qE "^ +(vrd_data|s_axil_rdata) " $(LOCKSTEP_ECO_SELFTEST)/no_reset_value.$$run.out \
	        || { echo "FAIL selftest lockstep: $$run passed without the allowance for MAX_ITEMS's reset values"; exit 1; }; \
	done

	@$(PYTHON) tests/lockstep/compare_traces.py --allow-address 0x028 --allow-items-off 0x01C --items-reset 16384,0 \
	    $(LOCKSTEP_ECO_SELFTEST)/release_2.0 $(LOCKSTEP_ECO_SELFTEST)/release_2.2 response_reset > $(LOCKSTEP_ECO_SELFTEST)/no_valids.out; \
	status=$$?; grep -m1 DIFFERS $(LOCKSTEP_ECO_SELFTEST)/no_valids.out | sed "s/^/  /"; \
	test $$status -eq 1 && grep -qE "^ +s_axil_(b|r)valid " $(LOCKSTEP_ECO_SELFTEST)/no_valids.out \
	    || { echo "FAIL selftest lockstep: BVALID and RVALID in an AXI reset passed without their allowance"; exit 1; }

	@rm -rf $(LOCKSTEP_ECO_SELFTEST)/recoded
	@cp -r $(LOCKSTEP_ECO_SELFTEST)/release_2.0 $(LOCKSTEP_ECO_SELFTEST)/recoded
	@$(recode_first_verdict) $(LOCKSTEP_ECO_SELFTEST)/release_2.0/walk.trace > $(LOCKSTEP_ECO_SELFTEST)/recoded/walk.trace
	@$(PYTHON) tests/lockstep/compare_traces.py $(LOCKSTEP_ALLOWED_2_2) $(LOCKSTEP_ECO_SELFTEST)/recoded \
	    $(LOCKSTEP_ECO_SELFTEST)/release_2.2 walk > $(LOCKSTEP_ECO_SELFTEST)/recoded.out; \
	status=$$?; grep -m1 DIFFERS $(LOCKSTEP_ECO_SELFTEST)/recoded.out | sed "s/^/  /"; \
	test $$status -eq 1 && grep -qE "^ +vrd_(valid|data) " $(LOCKSTEP_ECO_SELFTEST)/recoded.out \
	    || { echo "FAIL selftest lockstep: a walk latched at the reset value differed without WALK_LIMIT in release 2.0"; exit 1; }

	@$(call lockstep_eco_refuses,verdict,release_2.0,$(flip_second_verdict) $(LOCKSTEP_ECO_SELFTEST)/release_2.2/walk.trace \
	    > $(LOCKSTEP_ECO_SELFTEST)/verdict/walk.trace,^ *vrd_data ,walk)
	@$(call lockstep_eco_refuses,truncated,release_2.2,sed -i '$$d' $(LOCKSTEP_ECO_SELFTEST)/truncated/limits.trace,different length,limits)
	@$(call lockstep_eco_refuses,unparsed,release_2.2,sed -i '100s/ [0-9a-f]*$$//' $(LOCKSTEP_ECO_SELFTEST)/unparsed/limits.trace,cannot be parsed,limits)
	@$(call lockstep_eco_refuses,empty,release_2.2,: > $(LOCKSTEP_ECO_SELFTEST)/empty/limits.trace,no header line,limits)
	@$(call lockstep_eco_refuses,missing,release_2.2,rm $(LOCKSTEP_ECO_SELFTEST)/missing/limits.trace,no trace,limits)
	@$(call lockstep_eco_refuses,failed,release_2.2,sed -i '/^BENCH PASS$$/d' $(LOCKSTEP_ECO_SELFTEST)/failed/limits.log,did not end with BENCH PASS,limits)
	@$(call lockstep_eco_refuses,timeout,release_2.2,echo 124 > $(LOCKSTEP_ECO_SELFTEST)/timeout/limits.status,exited with 124,limits)
	@echo "PASS selftest lockstep: the allowed differences pass and each fails without its allowance; the planted RRESP difference, a changed verdict outside MAX_ITEMS 0, a walk at the reset value that release 2.0 does not end on WALK_LIMIT and six damaged traces are refused"
