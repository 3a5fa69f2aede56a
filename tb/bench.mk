# Top-level testbench: every run in Verilator, and the four-state reset check

SIM_DIR := $(BUILD)/sim
SIM_BIN := $(SIM_DIR)/obj/Vsalado_tb
SIM_SEED ?= 1
SIM_START ?= 0
BENCH_PERIOD_NS := 1.176
VERILATOR ?= verilator

BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_COMMON := tb/salado_bench_pkg.sv tb/bench_random.sv tb/bench_message.sv
BENCH_FILES := $(BENCH_COMMON) tb/case_set.sv tb/case_loader.sv tb/message_driver.sv \
               tb/verdict_scoreboard.sv tb/axil_master.sv tb/salado_tb.sv
RESET_X_FILES := $(BENCH_COMMON) tb/message_driver.sv tb/axil_master.sv tb/reset_x_tb.sv

.PHONY: sim sim-x sim-build

sim-build: $(SIM_BIN)

$(SIM_BIN): $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -j $(THREADS) --top-module salado_tb \
	    --Mdir $(SIM_DIR)/obj -o Vsalado_tb $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) \
	    > $(SIM_DIR)/build.log 2>&1 || { grep -A3 "%Error" $(SIM_DIR)/build.log | head -40; exit 1; }

# One run: its line of tb/runs.txt with the clock period last. SIM_START=2
# starts every register and memory from random values seeded by SIM_SEED,
# and 0 from zeros. A run passes on a last line of BENCH PASS, not counting
# the simulator's own closing lines. The build, the list of runs and the log
# folder can be given as $(2) to $(4), for the bench of an ECO.
define bench_run
line=$$(grep -E -- "\+test=$(1)( |$$)" $(or $(3),tb/runs.txt)); \
test -n "$$line" || { echo "sim: no run $(1) in $(or $(3),tb/runs.txt)"; exit 1; }; \
log=$(or $(4),$(SIM_DIR))/$(1).log; \
start=$$(date +%s.%N); \
timeout 300 $(or $(2),$(SIM_BIN)) $$line +verilator+rand+reset+$(SIM_START) +verilator+seed+$(SIM_SEED) +period_ns=$(BENCH_PERIOD_NS) \
    > $$log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v "^- " $$log | tail -1); \
grep -h "^FIGURE" $$log; \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" $$log; \
then printf "%-14s pass  %6.1f s\n" $(1) $$seconds; \
else grep -m 10 "BENCH ERROR" $$log; printf "%-14s FAIL  %6.1f s  (exit %s, see %s)\n" $(1) $$seconds $$status $$log; exit 1; fi
endef

sim-%: $(SIM_BIN)
	@$(call bench_run,$*)

sim: $(SIM_BIN)
	@failed=0; \
	for run in $$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' tb/runs.txt); do \
	    $(MAKE) --no-print-directory sim-$$run || failed=$$((failed + 1)); \
	done; \
	echo "sim: $$failed failing runs"; test $$failed -eq 0

# Four-state reset check in the team's simulator. SIM_X_ARGS takes the bad
# inputs that the check must fail on (+no_reset, +core_reset=N, +axi_reset=N).
# SIM_X_SOURCES names a copy of rtl/ and tb/ to read in their place, such as
# the patched copy of an ECO, which must exist before the run.
SIM_X_SOURCES ?=
SIM_X_FILES = $(addprefix $(if $(SIM_X_SOURCES),$(SIM_X_SOURCES)/),$(RTL_FILES) $(BENCH_MODELS) $(RESET_X_FILES))

sim-x: $(SIM_X_FILES)
	@test -n "$(SIM_4STATE)" || { echo "sim-x: SIM_4STATE is not defined"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@echo "sim-x: sources $(or $(SIM_X_SOURCES),rtl/ and tb/)" | tee $(SIM_DIR)/reset_x.log
	@$(SIM_4STATE) $(SIM_X_FILES) +period_ns=$(BENCH_PERIOD_NS) $(SIM_X_ARGS) \
	    >> $(SIM_DIR)/reset_x.log 2>&1; status=$$?; \
	grep -E "RESET-X|resets released" $(SIM_DIR)/reset_x.log | head -8; \
	test $$status -eq 0 && grep -q "^RESET-X PASS" $(SIM_DIR)/reset_x.log \
	    || { echo "sim-x: FAIL (exit $$status, see $(SIM_DIR)/reset_x.log)"; exit 1; }

# One run of the bench in the four-state simulator, which must take it too
sim4-%: $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES)
	@test -n "$(SIM_4STATE)" || { echo "sim4: SIM_4STATE is not defined"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@line=$$(grep -E -- "\+test=$*( |$$)" tb/runs.txt); \
	test -n "$$line" || { echo "sim4: no run $* in tb/runs.txt"; exit 1; }; \
	$(SIM_4STATE) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_FILES) $$line +period_ns=$(BENCH_PERIOD_NS) \
	    > $(SIM_DIR)/$*.4state.log 2>&1; status=$$?; \
	last=$$(tail -1 $(SIM_DIR)/$*.4state.log); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$* (four-state) pass"; \
	else grep -m 10 "BENCH ERROR" $(SIM_DIR)/$*.4state.log; echo "$* (four-state) FAIL, see $(SIM_DIR)/$*.4state.log"; exit 1; fi

# Bad inputs and bad designs for the walk run, each of which it must fail on
# with the line given: the walk sets written for a bound one item off either
# way, its own knobs set past what the design does, and release 1.2, which has
# no MAX_ITEMS. The limits run must also fail when it expects 0x01C unmapped.
FAULTS_DIR := $(BUILD)/bench_faults
FAULTS_OFF_BY_ONE := 16383 16385

$(FAULTS_DIR)/bound_%/sets.txt: model/gen_cases.py model/salado_model.py model/casefile.py
	rm -rf $(@D)
	mkdir -p $(@D)/cases
	cp -r tests/cases/max_items $(@D)/cases/
	$(PYTHON) model/gen_cases.py --walk-items $* --out $(@D)/cases > $@

# Run $(2) on the build in $(1) with the plusargs $(3) must fail with $(4) in
# its log. The RTL's assertions are off, so the bench's own checks decide.
# $(5) and $(6) name another list of runs and log folder.
define bench_must_fail
line=$$(grep -E -- "\+test=$(2)( |$$)" $(or $(5),tb/runs.txt)); \
mkdir -p $(or $(6),$(FAULTS_DIR)/logs); \
log=$(or $(6),$(FAULTS_DIR)/logs)/$(2).log; \
timeout 300 $(1)/obj/Vsalado_tb +verilator+noassert $(3) $$line +verilator+rand+reset+0 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] && grep -q -- "$(4)" $$log; then \
    echo "$(2) fails with '$(3)': $$(grep -m 1 -E 'BENCH ERROR|Assertion failed' $$log | cut -c 1-170)"; \
else echo "bench-faults: $(2) does not fail on '$(4)' with '$(3)'"; status=1; fi
endef

.PHONY: bench-faults
bench-faults: $(SIM_BIN) lockstep-base-build $(foreach bound,$(FAULTS_OFF_BY_ONE),$(FAULTS_DIR)/bound_$(bound)/sets.txt)
	@status=0; \
	allowed=$$(grep -E -- "\+test=walk( |$$)" tb/runs.txt | sed -n 's/.*+walk_cycles_max=\([0-9]*\).*/\1/p'); \
	test -n "$$allowed" || { echo "bench-faults: the walk run sets no +walk_cycles_max"; exit 1; }; \
	$(call bench_must_fail,$(LOCKSTEP_BASE_DIR),walk,,write to 0x01c answered 10); \
	for bound in $(FAULTS_OFF_BY_ONE); do \
	    $(call bench_must_fail,$(SIM_DIR),walk,+cases=$(FAULTS_DIR)/bound_$$bound/cases,expected code); \
	done; \
	$(call bench_must_fail,$(SIM_DIR),walk,+walk_cycles_max=$$((allowed - 1)),at most $$((allowed - 1)) allowed); \
	$(call bench_must_fail,$(SIM_DIR),walk,+walk_reset_cycles=100000,was not discarded); \
	$(call bench_must_fail,$(SIM_DIR),walk,+walk_pair_gap=2,did not reach the bound together); \
	$(call bench_must_fail,$(SIM_DIR),walk,+walk_pair_shift=1,so the bounds are not reached together); \
	$(call bench_must_fail,$(SIM_DIR),limits,+no_max_items,unmapped in release 1.2); \
	exit $$status

# Faults planted in copies of the RTL, each of which the runs named must fail
# on their verdicts alone, with the RTL's assertions off. A plant is a perl
# substitution that must change exactly one line. PLANT_BASE names another
# copy of the RTL to plant into, which must pass the runs unplanted.
PLANTED_DIR := $(BUILD)/bench_planted
PLANT_BASE ?= rtl
PLANT_reset_value := rtl/salado_pkg.sv|s/16\x27d16384;/16\x27d16383;/
PLANT_zero_unflagged := rtl/walker_engine.sv|s/walk_limit_q <= item_limit == \x270;/walk_limit_q <= 1\x27b0;/
PLANT_near_late := rtl/walker_engine.sv|s/walk_near_q <= walk_left_q == ITEMS_W\x27\(2\);/walk_near_q <= walk_left_q == ITEMS_W\x27(3);/
PLANT_late_data := rtl/salado_mv.sv|s/\.commit_data    \(commit_data\),/.commit_data    (staged_data),/
PLANTS := reset_value zero_unflagged near_late late_data
PLANT_RUNS := limits walk axi_reset

$(PLANTED_DIR)/%/obj/Vsalado_tb: $(addprefix $(PLANT_BASE)/,$(notdir $(RTL_FILES))) $(BENCH_MODELS) $(BENCH_FILES) tb/bench.mk
	rm -rf $(PLANTED_DIR)/$*/rtl
	mkdir -p $(PLANTED_DIR)/$*/rtl
	cp $(addprefix $(PLANT_BASE)/,$(notdir $(RTL_FILES))) $(PLANTED_DIR)/$*/rtl/
	@plant='$(PLANT_$*)'; file=$${plant%%|*}; script=$${plant#*|}; \
	test -n "$$script" || { echo "bench-planted: no plant $*"; exit 1; }; \
	perl -pi -e "$$script" $(PLANTED_DIR)/$*/$$file; \
	changed=$$(diff $(PLANT_BASE)/$${file#rtl/} $(PLANTED_DIR)/$*/$$file | grep -c '^>'); \
	test "$$changed" = 1 || { echo "bench-planted: plant $* changed $$changed lines of $$file"; exit 1; }; \
	diff $(PLANT_BASE)/$${file#rtl/} $(PLANTED_DIR)/$*/$$file | sed 's/^/    /'
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --x-assign unique --x-initial unique -j $(THREADS) --top-module salado_tb \
	    --Mdir $(PLANTED_DIR)/$*/obj -o Vsalado_tb $(addprefix $(PLANTED_DIR)/$*/,$(RTL_FILES)) $(BENCH_MODELS) \
	    $(BENCH_FILES) > $(PLANTED_DIR)/$*/build.log 2>&1 || { grep -A3 "%Error" $(PLANTED_DIR)/$*/build.log | head -20; exit 1; }

.PHONY: bench-planted
bench-planted: $(foreach plant,$(PLANTS),$(PLANTED_DIR)/$(plant)/obj/Vsalado_tb)
	@status=0; \
	for plant in $(PLANTS); do \
	    caught=""; \
	    for run in $(PLANT_RUNS); do \
	        line=$$(grep -E -- "\+test=$$run( |$$)" tb/runs.txt); \
	        log=$(PLANTED_DIR)/$$plant/$$run.log; \
	        timeout 300 $(PLANTED_DIR)/$$plant/obj/Vsalado_tb +verilator+noassert $$line +verilator+rand+reset+0 \
	            +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	        if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ]; then \
	            caught="$$caught $$run"; \
	            echo "$$plant fails $$run: $$(grep -m 1 'BENCH ERROR' $$log | cut -c 1-160)"; \
	        fi; \
	    done; \
	    test -n "$$caught" || { echo "bench-planted: $$plant passes every run of $(PLANT_RUNS)"; status=1; }; \
	done; \
	exit $$status
