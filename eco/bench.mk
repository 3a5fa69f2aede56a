# Release 1.2 testbench: the patched bench, RTL and model from build/eco/src

ECO_BENCH := $(ECO_DIR)/bench
ECO_RUNS := $(ECO_SRC)/tb/runs.txt
ECO_BENCH_SOURCES = $(addprefix $(ECO_SRC)/,$(BENCH_MODELS) $(BENCH_FILES))
ECO_RUN_NAMES = $$(sed -n 's/.*+test=\([a-z_]*\).*/\1/p' $(ECO_RUNS))
ECO_WALK_RUNS := walk_bound walk_pairs walk_reset walk_slowest
ECO_CASES := $(ECO_BENCH)/cases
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
# $(3) adds plusargs. The pass rule is that of the release 1.1 bench.
define eco_bench_run
mkdir -p $(4); \
line=$$(grep -E -- "\+test=$(2)( |$$)" $(ECO_RUNS)); \
test -n "$$line" || { echo "eco-sim: no run $(2) in $(ECO_RUNS)"; exit 1; }; \
start=$$(date +%s.%N); \
timeout 300 $(1)/obj/Vsalado_tb $$line $(3) +verilator+rand+reset+$(SIM_START) +verilator+seed+$(SIM_SEED) \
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

# The patched model's tests, against the case files of tests/cases
eco-model-test: $(ECO_SRC)/applied.txt
	SALADO_CASES=$(ROOT)/tests/cases PYTHONDONTWRITEBYTECODE=1 \
	    $(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_model.py

# Every set from the patched generator. The sets of release 1.1 must come out
# byte for byte as they stand, and only the walk sets are written to tests/cases.
eco-cases: $(ECO_SRC)/applied.txt
	rm -rf $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)
	@for file in $(ECO_CASES)/*.hex; do \
	    name=$$(basename $$file); \
	    case $$name in \
	        walk_*) cp $$file tests/cases/$$name ;; \
	        *) cmp -s $$file tests/cases/$$name || { echo "eco-cases: $$name differs from tests/cases"; exit 1; } ;; \
	    esac; \
	done
	@echo "eco-cases: release 1.1 sets unchanged, walk sets written"

# Bad designs and bad inputs. Every walk run must fail on the release 1.1 RTL,
# which has no walk limit. The walk sets' verdicts recomputed with the bound one
# item off, either way, must fail at least one walk run on the patched RTL, and
# each check of the walk runs must fail on its own bad input.
ECO_BASE_BIN := $(ECO_BENCH)/base/obj/Vsalado_tb
ECO_OFF_BY_ONE := 16383 16385

$(ECO_BASE_BIN): $(ECO_SRC)/applied.txt $(ECO_RELEASE_RTL) eco/bench.mk
	$(call eco_bench_build,$(ECO_BENCH)/base,$(ECO_RELEASE_RTL))

$(ECO_BENCH)/bound_%/sets.txt: $(ECO_SRC)/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py --walk-items $* --out $(@D)/cases > $@

# A run $(1) on the patched RTL with the plusargs $(2) that must fail on the message $(3)
define eco_must_fail
( $(call eco_bench_run,$(ECO_BENCH)/sim,$(1),$(2),$(ECO_BENCH)/knobs) ) > /dev/null 2>&1; \
if [ $$? -ne 0 ] && grep -q "$(3)" $(ECO_BENCH)/knobs/$(1).log; then echo "$(1) fails with $(2)"; \
else echo "eco-bench-faults: $(1) does not fail on '$(3)' with $(2)"; status=1; fi
endef

eco-bench-faults: $(ECO_BASE_BIN) $(ECO_SIM_BIN) $(foreach bound,$(ECO_OFF_BY_ONE) 20000,$(ECO_BENCH)/bound_$(bound)/sets.txt)
	@status=0; \
	$(call eco_must_fail,walk_pairs,+round_messages=9,before every message was taken); \
	$(call eco_must_fail,walk_reset,+reset_shift=1000,was not discarded); \
	$(call eco_must_fail,walk_exact,+cases=$(ECO_BENCH)/bound_20000/cases,no message of the walk sets ends on WALK_LIMIT); \
	for run in $(ECO_WALK_RUNS); do \
	    if ( $(call eco_bench_run,$(ECO_BENCH)/base,$$run,,$(ECO_BENCH)/base/logs) ) > /dev/null 2>&1; then \
	        echo "eco-bench-faults: $$run passes on the release 1.1 RTL"; status=1; \
	    else echo "$$run fails on the release 1.1 RTL: $$(grep -m 1 'BENCH ERROR' $(ECO_BENCH)/base/logs/$$run.log)"; fi; \
	done; \
	for bound in $(ECO_OFF_BY_ONE); do \
	    failed=""; \
	    for run in $(ECO_WALK_RUNS); do \
	        ( $(call eco_bench_run,$(ECO_BENCH)/sim,$$run,+cases=$(ECO_BENCH)/bound_$$bound/cases,$(ECO_BENCH)/bound_$$bound/logs) ) \
	            > /dev/null 2>&1 || failed="$$failed $$run"; \
	    done; \
	    if [ -z "$$failed" ]; then echo "eco-bench-faults: every walk run passes with the bound at $$bound"; status=1; \
	    else echo "bound at $$bound items: fails$$failed"; fi; \
	done; \
	line=$$(grep -E -- "\+test=walk_slowest( |$$)" $(ECO_RUNS)); \
	allowed=$$(echo "$$line" | sed -n 's/.*+walk_cycles_max=\([0-9]*\).*/\1/p'); \
	if [ -z "$$allowed" ]; then echo "eco-bench-faults: walk_slowest sets no +walk_cycles_max"; status=1; \
	else \
	    mkdir -p $(ECO_BENCH)/tight; \
	    timeout 300 $(ECO_SIM_BIN) $$(echo "$$line" | sed "s/+walk_cycles_max=[0-9]*/+walk_cycles_max=$$((allowed - 1))/") \
	        +verilator+rand+reset+0 +period_ns=$(BENCH_PERIOD_NS) > $(ECO_BENCH)/tight/walk_slowest.log 2>&1; \
	    if grep -q "at most $$((allowed - 1)) allowed" $(ECO_BENCH)/tight/walk_slowest.log \
	        && grep -v "^- " $(ECO_BENCH)/tight/walk_slowest.log | tail -1 | grep -qx "BENCH FAIL"; then \
	        echo "walk_slowest fails with +walk_cycles_max=$$((allowed - 1))"; \
	    else echo "eco-bench-faults: walk_slowest does not fail with +walk_cycles_max=$$((allowed - 1))"; status=1; fi; \
	fi; \
	exit $$status

# Port comparison of walk_exact, whose messages all end before the bound, between
# the release 1.1 RTL and the patched RTL. Both must agree in every cycle.
ECO_LOCKSTEP := $(ECO_BENCH)/lockstep
ECO_LOCKSTEP_RUNS := walk_exact

$(ECO_LOCKSTEP)/release_1.1/obj/Vsalado_tb: $(ECO_SRC)/applied.txt $(ECO_RELEASE_RTL) $(LOCKSTEP_TRACE) eco/bench.mk
	$(call eco_bench_build,$(ECO_LOCKSTEP)/release_1.1,$(ECO_RELEASE_RTL),$(LOCKSTEP_TRACE))

$(ECO_LOCKSTEP)/release_1.2/obj/Vsalado_tb: $(ECO_SRC)/applied.txt $(LOCKSTEP_TRACE) eco/bench.mk
	$(call eco_bench_build,$(ECO_LOCKSTEP)/release_1.2,$(ECO_PATCHED_RTL),$(LOCKSTEP_TRACE))

eco-lockstep-walk: $(ECO_LOCKSTEP)/release_1.1/obj/Vsalado_tb $(ECO_LOCKSTEP)/release_1.2/obj/Vsalado_tb
	@for version in release_1.1 release_1.2; do \
	    mkdir -p $(ECO_LOCKSTEP)/traces/$$version; \
	    for run in $(ECO_LOCKSTEP_RUNS); do \
	        line=$$(grep -E -- "\+test=$$run( |$$)" $(ECO_RUNS)); \
	        test -n "$$line" || { echo "eco-lockstep-walk: no run $$run in $(ECO_RUNS)"; exit 1; }; \
	        folder=$(ECO_LOCKSTEP)/traces/$$version; \
	        rm -f $$folder/$$run.trace $$folder/$$run.log $$folder/$$run.status; \
	        timeout 300 $(ECO_LOCKSTEP)/$$version/obj/Vsalado_tb $$line +verilator+rand+reset+0 \
	            +verilator+seed+$(SIM_SEED) +period_ns=$(BENCH_PERIOD_NS) +port_trace=$$folder/$$run.trace \
	            > $$folder/$$run.log 2>&1; \
	        echo $$? > $$folder/$$run.status; \
	    done; \
	done
	$(PYTHON) tests/lockstep/compare_traces.py $(ECO_LOCKSTEP)/traces/release_1.1 $(ECO_LOCKSTEP)/traces/release_1.2 \
	    $(ECO_LOCKSTEP_RUNS)

# The bound planted one item off in the patched RTL itself. The plant moves each
# literal 16383, 16384 or 16385 in a copy of the RTL one up or one down, wherever
# it stands, and stops if it changes nothing. Each plant must fail at least one
# walk run. The runs are repeated without the RTL's assertions, and their results
# are only printed, because a plant may not change what the ports show.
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
	    for mode in asserted unasserted; do \
	        arguments=$$(test $$mode = asserted || echo +verilator+noassert); \
	        failed=""; \
	        for run in $(ECO_WALK_RUNS); do \
	            ( $(call eco_bench_run,$(ECO_PLANTED)/$$plant,$$run,$$arguments,$(ECO_PLANTED)/$$plant/$$mode) ) \
	                > /dev/null 2>&1 || failed="$$failed $$run"; \
	        done; \
	        echo "bound planted $$plant, $$mode: fails$${failed:- no run}"; \
	        first=$$(grep -h -m 1 -E "BENCH ERROR|Assertion failed" $(ECO_PLANTED)/$$plant/$$mode/*.log | head -1); \
	        test -z "$$first" || echo "    $$first"; \
	        if [ $$mode = asserted ] && [ -z "$$failed" ]; then status=1; fi; \
	    done; \
	done; \
	exit $$status
