# Release 1.2 testbench: the patched bench, RTL and model from build/eco/src

ECO_BENCH := $(ECO_DIR)/bench
ECO_RUNS := $(ECO_SRC)/tb/runs.txt
ECO_BENCH_SOURCES = $(addprefix $(ECO_SRC)/,$(BENCH_MODELS) $(BENCH_FILES))
ECO_RUN_NAMES = $$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' $(ECO_RUNS))
ECO_CASES := $(ECO_BENCH)/cases
ECO_WALK_CASES := tests/cases/walk_limit
ECO_RELEASE_RTL := $(addprefix rtl/,$(notdir $(RTL_FILES)))
ECO_PATCHED_RTL = $(addprefix $(ECO_SRC)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: eco-sim eco-sim-build eco-model-test eco-cases eco-bench-faults eco-bench-planted eco-lockstep-walk

# The bench on $(2) in the folder $(1)
define eco_bench_build
@mkdir -p $(1)
$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j $(THREADS) --top-module salado_tb \
    --Mdir $(1)/obj -o Vsalado_tb $(2) $(ECO_BENCH_SOURCES) $(3) \
    > $(1)/build.log 2>&1 || { grep -A3 "%Error" $(1)/build.log | head -40; exit 1; }
touch $(1)/obj/Vsalado_tb
endef

# One run $(2) of the patched list on the build in $(1), with its log in $(4).
# $(3) adds plusargs, ahead of the run's own so that the bench reads them
# first. The pass rule is that of the release 1.1 bench.
define eco_bench_run
mkdir -p $(4); \
line=$$(grep -E -- "\+test=$(2)( |$$)" $(ECO_RUNS)); \
test -n "$$line" || { echo "eco-sim: no run $(2) in $(ECO_RUNS)"; exit 1; }; \
start=$$(date +%s.%N); \
timeout 300 $(1)/obj/Vsalado_tb $(3) $$line +verilator+rand+reset+$(SIM_START) +verilator+seed+$(SIM_SEED) \
    +period_ns=$(BENCH_PERIOD_NS) > $(4)/$(2).log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v "^- " $(4)/$(2).log | tail -1); \
grep -h "^FIGURE" $(4)/$(2).log; \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" $(4)/$(2).log; \
then printf "%-14s pass  %6.1f s\n" $(2) $$seconds; \
else grep -m 10 "BENCH ERROR" $(4)/$(2).log; \
    printf "%-14s FAIL  %6.1f s  (exit %s, see %s)\n" $(2) $$seconds $$status $(4)/$(2).log; exit 1; fi
endef

ECO_SIM_BIN := $(ECO_BENCH)/sim/obj/Vsalado_tb

eco-sim-build: $(ECO_SIM_BIN)

$(ECO_SIM_BIN): $(ECO_SRC)/applied.txt eco/bench.mk
	$(call eco_bench_build,$(ECO_BENCH)/sim,$(ECO_PATCHED_RTL))

eco-sim-%: $(ECO_SIM_BIN)
	@$(call eco_bench_run,$(ECO_BENCH)/sim,$*,,$(ECO_BENCH)/sim/logs)

eco-sim: $(ECO_SIM_BIN)
	@failed=0; \
	for run in $(ECO_RUN_NAMES); do \
	    $(MAKE) --no-print-directory eco-sim-$$run || failed=$$((failed + 1)); \
	done; \
	echo "eco-sim: $$failed failing runs"; test $$failed -eq 0

# One run of the patched bench in the four-state simulator
eco-sim4-%: $(ECO_SRC)/applied.txt
	@test -n "$(SIM_4STATE)" || { echo "eco-sim4: SIM_4STATE is not defined"; exit 1; }
	@mkdir -p $(ECO_BENCH)/sim4
	@line=$$(grep -E -- "\+test=$*( |$$)" $(ECO_RUNS)); \
	test -n "$$line" || { echo "eco-sim4: no run $* in $(ECO_RUNS)"; exit 1; }; \
	start=$$(date +%s); \
	$(SIM_4STATE) $(ECO_PATCHED_RTL) $(ECO_BENCH_SOURCES) $$line +period_ns=$(BENCH_PERIOD_NS) \
	    > $(ECO_BENCH)/sim4/$*.log 2>&1; status=$$?; \
	seconds=$$(($$(date +%s) - start)); \
	grep -h "^FIGURE" $(ECO_BENCH)/sim4/$*.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(ECO_BENCH)/sim4/$*.log)" = "BENCH PASS" ]; then \
	    echo "$* (four-state) pass in $$seconds s"; \
	else grep -m 10 "BENCH ERROR" $(ECO_BENCH)/sim4/$*.log; \
	    echo "$* (four-state) FAIL, see $(ECO_BENCH)/sim4/$*.log"; exit 1; fi

# The patched model's tests, against the case files of tests/cases
eco-model-test: $(ECO_SRC)/applied.txt
	SALADO_CASES=$(ROOT)/tests/cases PYTHONDONTWRITEBYTECODE=1 \
	    $(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_model.py

# Every set from the patched generator. The sets of release 1.1 must come out
# byte for byte as they stand, and only the walk sets are written, to their
# own folder so that the release 1.1 generator and walker bench never see them.
eco-cases: $(ECO_SRC)/applied.txt
	rm -rf $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)
	@for file in $(ECO_CASES)/*.hex; do \
	    cmp -s $$file tests/cases/$$(basename $$file) \
	        || { echo "eco-cases: $$(basename $$file) differs from tests/cases"; exit 1; }; \
	done
	mkdir -p $(ECO_WALK_CASES)
	cp $(ECO_CASES)/walk_limit/*.hex $(ECO_WALK_CASES)/
	@echo "eco-cases: release 1.1 sets unchanged, walk sets written to $(ECO_WALK_CASES)"

# Bad designs and bad inputs for the walk run. It must fail on the release 1.1
# RTL, which has no walk limit, on the walk sets with the verdicts of a bound
# one item off either way, and on each bad input of its own checks.
ECO_BASE_BIN := $(ECO_BENCH)/base/obj/Vsalado_tb
ECO_OFF_BY_ONE := 16383 16385

$(ECO_BASE_BIN): $(ECO_SRC)/applied.txt $(ECO_RELEASE_RTL) eco/bench.mk
	$(call eco_bench_build,$(ECO_BENCH)/base,$(ECO_RELEASE_RTL))

$(ECO_BENCH)/bound_%/sets.txt: $(ECO_SRC)/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --walk-items $* --out $(@D)/cases > $@

# The walk run on build $(1) with the plusargs $(2) must fail, with $(3) in its log
define eco_must_fail
( $(call eco_bench_run,$(1),walk,$(2),$(ECO_BENCH)/knobs) ) > /dev/null 2>&1; \
if [ $$? -ne 0 ] && grep -q "$(3)" $(ECO_BENCH)/knobs/walk.log; then \
    echo "walk fails with '$(2)': $$(grep -m 1 'BENCH ERROR' $(ECO_BENCH)/knobs/walk.log | cut -c 1-160)"; \
else echo "eco-bench-faults: walk does not fail on '$(3)' with '$(2)'"; status=1; fi
endef

eco-bench-faults: $(ECO_BASE_BIN) $(ECO_SIM_BIN) $(foreach bound,$(ECO_OFF_BY_ONE) 20000,$(ECO_BENCH)/bound_$(bound)/sets.txt)
	@status=0; \
	allowed=$$(grep -E -- "\+test=walk( |$$)" $(ECO_RUNS) | sed -n 's/.*+walk_cycles_max=\([0-9]*\).*/\1/p'); \
	test -n "$$allowed" || { echo "eco-bench-faults: the walk run sets no +walk_cycles_max"; exit 1; }; \
	$(call eco_must_fail,$(ECO_BENCH)/base,,expected code 0x0d); \
	for bound in $(ECO_OFF_BY_ONE); do \
	    $(call eco_must_fail,$(ECO_BENCH)/sim,+cases=$(ECO_BENCH)/bound_$$bound/cases,expected code); \
	done; \
	$(call eco_must_fail,$(ECO_BENCH)/sim,+walk_cycles_max=$$((allowed - 1)),at most $$((allowed - 1)) allowed); \
	$(call eco_must_fail,$(ECO_BENCH)/sim,+walk_reset_cycles=100000,was not discarded); \
	$(call eco_must_fail,$(ECO_BENCH)/sim,+walk_pair_gap=2,did not reach the bound together); \
	$(call eco_must_fail,$(ECO_BENCH)/sim,+walk_bounded_only +cases=$(ECO_BENCH)/bound_20000/cases,no message of the walk sets ends on WALK_LIMIT); \
	exit $$status

# Port comparison of the walk run without its messages that end on WALK_LIMIT,
# between the release 1.1 RTL and the patched RTL. Both must agree in every cycle.
ECO_LOCKSTEP := $(ECO_BENCH)/lockstep

$(ECO_LOCKSTEP)/release_1.1/obj/Vsalado_tb: $(ECO_SRC)/applied.txt $(ECO_RELEASE_RTL) $(LOCKSTEP_TRACE) eco/bench.mk
	$(call eco_bench_build,$(ECO_LOCKSTEP)/release_1.1,$(ECO_RELEASE_RTL),$(LOCKSTEP_TRACE))

$(ECO_LOCKSTEP)/release_1.2/obj/Vsalado_tb: $(ECO_SRC)/applied.txt $(LOCKSTEP_TRACE) eco/bench.mk
	$(call eco_bench_build,$(ECO_LOCKSTEP)/release_1.2,$(ECO_PATCHED_RTL),$(LOCKSTEP_TRACE))

eco-lockstep-walk: $(ECO_LOCKSTEP)/release_1.1/obj/Vsalado_tb $(ECO_LOCKSTEP)/release_1.2/obj/Vsalado_tb
	@line=$$(grep -E -- "\+test=walk( |$$)" $(ECO_RUNS)); \
	test -n "$$line" || { echo "eco-lockstep-walk: no run walk in $(ECO_RUNS)"; exit 1; }; \
	for version in release_1.1 release_1.2; do \
	    folder=$(ECO_LOCKSTEP)/traces/$$version; \
	    mkdir -p $$folder; \
	    rm -f $$folder/walk.trace $$folder/walk.log $$folder/walk.status; \
	    timeout 300 $(ECO_LOCKSTEP)/$$version/obj/Vsalado_tb $$line +walk_bounded_only +verilator+rand+reset+0 \
	        +verilator+seed+$(SIM_SEED) +period_ns=$(BENCH_PERIOD_NS) +port_trace=$$folder/walk.trace \
	        > $$folder/walk.log 2>&1; \
	    echo $$? > $$folder/walk.status; \
	done
	$(PYTHON) tests/lockstep/compare_traces.py $(ECO_LOCKSTEP)/traces/release_1.1 $(ECO_LOCKSTEP)/traces/release_1.2 walk

# The bound planted one item off in the patched RTL itself. The plant moves each
# literal 16383, 16384 or 16385 in a copy of the RTL one up or one down, wherever
# it stands, and stops if it changes nothing. Each plant must fail the walk run
# on its verdicts alone, with the RTL's assertions off, and with them on.
ECO_PLANTED := $(ECO_BENCH)/planted
ECO_PLANTS := up down

$(ECO_PLANTED)/%/obj/Vsalado_tb: $(ECO_SRC)/applied.txt eco/bench.mk
	rm -rf $(ECO_PLANTED)/$*/rtl
	mkdir -p $(ECO_PLANTED)/$*/rtl
	cp $(ECO_PATCHED_RTL) $(ECO_PLANTED)/$*/rtl/
	perl -pi -e 's/\b(1638[345])\b/$$1 + $(if $(filter up,$*),1,-1)/ge' $(ECO_PLANTED)/$*/rtl/*.sv
	@changed=0; for file in $(ECO_PLANTED)/$*/rtl/*.sv; do \
	    cmp -s $$file $(ECO_SRC)/rtl/$$(basename $$file) || changed=$$((changed + 1)); done; \
	test $$changed -gt 0 || { echo "eco-bench-planted: no literal of the bound found to plant"; exit 1; }
	$(call eco_bench_build,$(ECO_PLANTED)/$*,$(addprefix $(ECO_PLANTED)/$*/rtl/,$(notdir $(RTL_FILES))))

eco-bench-planted: $(foreach plant,$(ECO_PLANTS),$(ECO_PLANTED)/$(plant)/obj/Vsalado_tb)
	@status=0; \
	for plant in $(ECO_PLANTS); do \
	    for mode in unasserted asserted; do \
	        arguments=$$(test $$mode = asserted || echo +verilator+noassert); \
	        folder=$(ECO_PLANTED)/$$plant/$$mode; \
	        if ( $(call eco_bench_run,$(ECO_PLANTED)/$$plant,walk,$$arguments,$$folder) ) > /dev/null 2>&1; then \
	            echo "eco-bench-planted: the walk run passes with the bound planted $$plant, $$mode"; status=1; \
	        else \
	            echo "bound planted $$plant, $$mode: walk fails"; \
	            grep -h -m 2 -E "BENCH ERROR|Assertion failed" $$folder/walk.log | cut -c 1-200 | sed 's/^/    /'; \
	        fi; \
	    done; \
	done; \
	exit $$status
