# Testbench of the ECO: the bench with the patches of eco/ on the patched RTL

ECO_BENCH_SRC := $(BUILD)/eco/src
ECO_RUNS := $(ECO_BENCH_SRC)/tb/runs.txt
ECO_RUN_NAMES = $$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' $(ECO_RUNS))
ECO_BENCH = $(addprefix $(ECO_BENCH_SRC)/,$(BENCH_MODELS) $(BENCH_FILES))
ECO_SIM_DIR := $(BUILD)/eco/sim
ECO_SIM_BIN := $(ECO_SIM_DIR)/obj/Vsalado_tb

# $(1) build folder, $(2) RTL files, $(3) another copy of the sources to take the bench from
define eco_bench_build
@mkdir -p $(1)
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j $(THREADS) --top-module salado_tb \
    --Mdir $(1)/obj -o Vsalado_tb $(2) $(if $(3),$(addprefix $(3)/,$(BENCH_MODELS) $(BENCH_FILES)),$(ECO_BENCH)) \
    > $(1)/build.log 2>&1 || { grep -A3 "%Error" $(1)/build.log | head -40; exit 1; }
endef

.PHONY: eco-sim eco-sim-build eco-bench-faults eco-bench-planted

eco-sim-build: $(ECO_SIM_BIN)

$(ECO_SIM_BIN): $(ECO_BENCH_SRC)/applied.txt
	$(call eco_bench_build,$(ECO_SIM_DIR),$(addprefix $(ECO_BENCH_SRC)/,$(RTL_FILES)))

eco-sim-%: $(ECO_SIM_BIN)
	@$(call bench_run,$*,$(ECO_SIM_BIN),$(ECO_RUNS),$(ECO_SIM_DIR))

eco-sim: $(ECO_SIM_BIN)
	@failed=0; \
	for run in $(ECO_RUN_NAMES); do \
	    $(MAKE) --no-print-directory eco-sim-$$run || failed=$$((failed + 1)); \
	done; \
	echo "eco-sim: $$failed failing runs"; test $$failed -eq 0

# One run in the four-state simulator, which must take it too
eco-sim4-%: $(ECO_BENCH_SRC)/applied.txt
	@test -n "$(SIM_4STATE)" || { echo "eco-sim4: SIM_4STATE is not defined"; exit 1; }
	@mkdir -p $(ECO_SIM_DIR)
	@line=$$(grep -E -- "\+test=$*( |$$)" $(ECO_RUNS)); \
	test -n "$$line" || { echo "eco-sim4: no run $* in $(ECO_RUNS)"; exit 1; }; \
	$(SIM_4STATE) $(addprefix $(ECO_BENCH_SRC)/,$(RTL_FILES)) $(ECO_BENCH) $$line +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ECO_SIM_DIR)/$*.4state.log 2>&1; status=$$?; \
	last=$$(tail -1 $(ECO_SIM_DIR)/$*.4state.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$* (four-state) pass"; \
	else grep -m 10 "BENCH ERROR" $(ECO_SIM_DIR)/$*.4state.log; echo "$* (four-state) FAIL, see $(ECO_SIM_DIR)/$*.4state.log"; exit 1; fi

# Bad designs and bad inputs, each with the line that the run must fail on.
# Release 2.0's RTL is the lockstep build of release 2.0.
ECO_FAULTS_DIR := $(BUILD)/eco/bench_faults
ECO_BASE_BIN_DIR = $(LOCKSTEP_2_0_DIR)

# Case folders with one set replaced by another: pairs of source and target
# in tests/cases
ECO_CASES_mismatch := max_items/one.msgs.hex items_off/zero.msgs.hex
ECO_CASES_schema := items_off/long.schema.hex items_off/traffic.schema.hex
ECO_CASES_bounded := items_off/traffic.msgs.hex items_off/traffic.b.msgs.hex
ECO_CASES_types := items_off/traffic.schema.hex items_off/long.schema.hex \
                   items_off/traffic.schema.hex items_off/widest.schema.hex
ECO_CASE_FAULTS := mismatch schema bounded types

$(ECO_FAULTS_DIR)/cases_%/replaced.txt: eco/bench.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r tests/cases $(@D)/
	@set -- $(ECO_CASES_$*); test $$# -gt 0 || { echo "eco-bench-faults: no case fault $*"; exit 1; }; \
	while [ $$# -gt 1 ]; do cp tests/cases/$$1 $(@D)/cases/$$2; echo "$$2 from $$1" >> $@; shift 2; done

# $(1) case, $(2) build folder, $(3) run, $(4) plusargs, $(5) line
eco_must_fail = $(call bench_must_fail,$(2),$(3),$(4),$(5),$(ECO_RUNS),$(ECO_FAULTS_DIR)/$(1))

eco-bench-faults: $(ECO_SIM_BIN) lockstep-2.0-build $(foreach fault,$(ECO_CASE_FAULTS),$(ECO_FAULTS_DIR)/cases_$(fault)/replaced.txt)
	@status=0; \
	$(call eco_must_fail,release_2.0,$(ECO_BASE_BIN_DIR),limits,,REVISION read); \
	$(call eco_must_fail,release_2.0,$(ECO_BASE_BIN_DIR),core_reset,,REVISION read in the first cycle after a core reset); \
	$(call eco_must_fail,release_2.0,$(ECO_BASE_BIN_DIR),axi_reset,,REVISION read in the first cycle after an AXI reset); \
	$(call eco_must_fail,release_2.0,$(ECO_BASE_BIN_DIR),walk,,max_items/zero #2.*seen code 0x0d); \
	$(call eco_must_fail,expect_2.0,$(ECO_SIM_DIR),limits,+expect_2_0,read of unmapped 0x028: AXI_DONE); \
	$(call eco_must_fail,expect_2.0,$(ECO_SIM_DIR),walk,+expect_2_0,expected code 0x0d); \
	$(call eco_must_fail,bound_65535,$(ECO_SIM_DIR),walk,+off_bound=65535,items_off/long #0.*seen code 0x0d); \
	$(call eco_must_fail,bound_1,$(ECO_SIM_DIR),walk,+off_bound=1,too few for more than 65535 items); \
	$(call eco_must_fail,spacing,$(ECO_SIM_DIR),walk,+zero_spacing=8,within 8 cycles); \
	$(call eco_must_fail,mismatch,$(ECO_SIM_DIR),walk,+cases=$(ECO_FAULTS_DIR)/cases_mismatch/cases,max_items/zero has 13 messages); \
	$(call eco_must_fail,schema,$(ECO_SIM_DIR),walk,+cases=$(ECO_FAULTS_DIR)/cases_schema/cases,have different schemas); \
	$(call eco_must_fail,bounded,$(ECO_SIM_DIR),walk,+cases=$(ECO_FAULTS_DIR)/cases_bounded/cases,holds MAX_ITEMS 1); \
	$(call eco_must_fail,types,$(ECO_SIM_DIR),walk,+cases=$(ECO_FAULTS_DIR)/cases_types/cases,on types of their own); \
	$(call eco_must_fail,response_edges_1,$(ECO_SIM_DIR),response_reset,+response_edges=1,last and first high at edges 0 and 12 in phase A. expected 1 and 12); \
	$(call eco_must_fail,expect_2.0,$(ECO_SIM_DIR),response_reset,+expect_2_0,BVALID or RVALID last and first high at edges 0 and 12 in phase A. expected 3); \
	exit $$status

# Release 2.1 with the bench and model of release 2.2: rtl_2.1.patch and
# every bench and model patch of eco/, in a copy of their own. Both new checks of the
# valids in an AXI reset, the walk at MAX_ITEMS's reset value and REVISION
# must fail there, with the RTL's assertions off.
ECO_2_1_DIR := $(BUILD)/eco/release_2.1
ECO_2_1_PATCHES = $(sort eco/rtl_2.1.patch $(filter-out eco/rtl_%,$(ECO_PATCHES)))
ECO_2_1_SIM_DIR := $(ECO_2_1_DIR)/sim

# eco-sources makes the copy with ECO_DIR and ECO_PATCH_DIR set to its
# folder, and sources.txt keeps the list of the patches applied.
$(ECO_2_1_DIR)/sources.txt: $(ECO_2_1_PATCHES) eco/bench.mk
	rm -rf $(ECO_2_1_DIR)/patches
	mkdir -p $(ECO_2_1_DIR)/patches
	cp $(ECO_2_1_PATCHES) $(ECO_2_1_DIR)/patches/
	$(MAKE) --no-print-directory ECO_DIR=$(ECO_2_1_DIR) ECO_PATCH_DIR=$(ECO_2_1_DIR)/patches eco-sources
	@grep -q "REVISION_MINOR = 8'd1;" $(ECO_2_1_DIR)/src/rtl/salado_pkg.sv \
	    || { echo "eco-bench-2.1: the copy is not release 2.1's RTL"; exit 1; }
	cp $(ECO_2_1_DIR)/src/applied.txt $@

$(ECO_2_1_SIM_DIR)/obj/Vsalado_tb: $(ECO_2_1_DIR)/sources.txt
	$(call eco_bench_build,$(ECO_2_1_SIM_DIR),$(addprefix $(ECO_2_1_DIR)/src/,$(RTL_FILES)),$(ECO_2_1_DIR)/src)

.PHONY: eco-bench-2.1
eco-bench-2.1: $(ECO_2_1_SIM_DIR)/obj/Vsalado_tb
	@status=0; \
	$(call eco_must_fail,release_2.1,$(ECO_2_1_SIM_DIR),response_reset,,PHASE_B. functional mode: BVALID 1. RVALID 1 at axi_clk edge 1 of the reset); \
	$(call eco_must_fail,release_2.1,$(ECO_2_1_SIM_DIR),response_reset,,BVALID 1. RVALID 1 just after s_axil_aresetn fell); \
	$(call eco_must_fail,release_2.1,$(ECO_2_1_SIM_DIR),response_reset,,BVALID 1. RVALID 1 at edge 1 of an AXI reset in phase B); \
	$(call eco_must_fail,release_2.1,$(ECO_2_1_SIM_DIR),walk,,items_off/reset #0.*seen code 0x0d offset 0x1030); \
	$(call eco_must_fail,release_2.1,$(ECO_2_1_SIM_DIR),limits,,data 0x00000201. expected 0x00000202); \
	$(call eco_must_fail,release_2.1,$(ECO_2_1_SIM_DIR),limits,,after the first reset: MAX_ITEMS read AXI_DONE. response 00. data 0x00004000. expected 0x00000000); \
	exit $$status

# Faults planted in copies of the patched RTL, each of which the runs named
# must fail on, with the RTL's assertions off. A plant is a perl substitution
# that must change exactly one line, as for bench-planted.
ECO_PLANTED_DIR := $(BUILD)/eco/bench_planted
ECO_PLANT_revision_minor := rtl/salado_pkg.sv|s/REVISION_MINOR = 8\x27d2;/REVISION_MINOR = 8\x27d1;/
ECO_PLANT_revision_written := rtl/axil_regs.sv|s/^(\s*)REG_MAX_ITEMS: max_items/$$1REG_MAX_ITEMS, REG_REVISION: max_items/
ECO_PLANTS := revision_minor revision_written
ECO_PLANT_RUNS := limits core_reset

$(ECO_PLANTED_DIR)/%/obj/Vsalado_tb: $(ECO_BENCH_SRC)/applied.txt
	rm -rf $(ECO_PLANTED_DIR)/$*/rtl
	mkdir -p $(ECO_PLANTED_DIR)/$*/rtl
	cp $(addprefix $(ECO_BENCH_SRC)/,$(RTL_FILES)) $(ECO_PLANTED_DIR)/$*/rtl/
	@plant='$(ECO_PLANT_$*)'; file=$${plant%%|*}; script=$${plant#*|}; \
	test -n "$$script" || { echo "eco-bench-planted: no plant $*"; exit 1; }; \
	perl -pi -e "$$script" $(ECO_PLANTED_DIR)/$*/$$file; \
	changed=$$(diff $(ECO_BENCH_SRC)/$$file $(ECO_PLANTED_DIR)/$*/$$file | grep -c '^>'); \
	test "$$changed" = 1 || { echo "eco-bench-planted: plant $* changed $$changed lines of $$file"; exit 1; }; \
	diff $(ECO_BENCH_SRC)/$$file $(ECO_PLANTED_DIR)/$*/$$file | sed 's/^/    /'
	$(call eco_bench_build,$(ECO_PLANTED_DIR)/$*,$(addprefix $(ECO_PLANTED_DIR)/$*/,$(RTL_FILES)))

eco-bench-planted: $(foreach plant,$(ECO_PLANTS),$(ECO_PLANTED_DIR)/$(plant)/obj/Vsalado_tb)
	@status=0; \
	for plant in $(ECO_PLANTS); do \
	    caught=""; \
	    for run in $(ECO_PLANT_RUNS); do \
	        line=$$(grep -E -- "\+test=$$run( |$$)" $(ECO_RUNS)); \
	        log=$(ECO_PLANTED_DIR)/$$plant/$$run.log; \
	        timeout 300 $(ECO_PLANTED_DIR)/$$plant/obj/Vsalado_tb +verilator+noassert $$line +verilator+rand+reset+0 \
	            +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	        if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
	            caught="$$caught $$run"; \
	            echo "$$plant fails $$run: $$(grep -m 1 'BENCH ERROR' $$log | cut -c 1-160)"; \
	        fi; \
	    done; \
	    test -n "$$caught" || { echo "eco-bench-planted: $$plant passes every run of $(ECO_PLANT_RUNS)"; status=1; }; \
	done; \
	exit $$status
