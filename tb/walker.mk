# Walker unit test: lint, then every case set in two and in four states

WALKER_BUILD := $(BUILD)/walker
WALKER_RTL   := rtl/salado_pkg.sv $(sort $(wildcard rtl/walker*.sv)) rtl/msg_buffer.sv rtl/work_stack.sv \
                rtl/clock_gate.sv
WALKER_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_32x46.sv tb/models/icg_model.sv
WALKER_TB    := $(WALKER_MODELS) tb/walker_tb.sv
WALKER_BIN   := $(WALKER_BUILD)/obj/Vwalker_tb

# A set named NAME.b holds rows written over set NAME, so it is left to the
# top-level bench. The sets of max_items each carry their own bound and run
# alone. The walk sets are left to the top-level bench, whose walk run takes
# them in a set order.
WALKER_SETS ?= $(sort $(filter-out %.b,$(patsubst tests/cases/%.msgs.hex,%,$(wildcard tests/cases/*.msgs.hex)))) \
               $(sort $(patsubst tests/cases/%.msgs.hex,%,$(wildcard tests/cases/max_items/*.msgs.hex)))

# Each set also runs with beat gaps, verdict stalls and lost schema slots,
# and with a core reset dropped into every fifth message.
WALKER_STALL  ?= 25
WALKER_RESETS ?= 5
WALKER_SEED   ?= 7

.PHONY: walker-test walker-lint walker-test-2state walker-test-4state

walker-test: walker-lint walker-test-2state walker-test-4state

# The lint reads the RTL as synthesis does, without its checks, and
# tb/walker_lint.vlt holds its one waiver with the reason.
walker-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -DSYNTHESIS --top-module walker tb/walker_lint.vlt \
	    $(WALKER_RTL) $(addprefix -v ,$(WALKER_MODELS))

$(WALKER_BIN): $(WALKER_RTL) $(WALKER_TB)
	@mkdir -p $(@D)
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module walker_tb -Mdir $(@D) $(WALKER_RTL) $(WALKER_TB) > $(@D)/build.log

walker-test-2state: $(WALKER_BIN)
	@test -n "$(WALKER_SETS)" || { echo "walker-test: no case sets in tests/cases" >&2; exit 1; }
	@set -o pipefail; for set in $(WALKER_SETS); do \
	  $(WALKER_BIN) +cases=tests/cases/$$set | grep -v '^- ' || exit 1; \
	  $(WALKER_BIN) +cases=tests/cases/$$set +stall=$(WALKER_STALL) +seed=$(WALKER_SEED) \
	      | grep -v '^- ' || exit 1; \
	  $(WALKER_BIN) +cases=tests/cases/$$set +resets=$(WALKER_RESETS) +seed=$(WALKER_SEED) \
	      | grep -v '^- ' || exit 1; \
	done

walker-test-4state:
	@test -n "$(WALKER_SETS)" || { echo "walker-test: no case sets in tests/cases" >&2; exit 1; }
	@test -n "$(SIM_4STATE)" || { echo "walker-test: no four-state simulator in tools/tools.mk" >&2; exit 1; }
	@mkdir -p $(WALKER_BUILD)
	@for set in $(WALKER_SETS); do \
	  $(SIM_4STATE) $(WALKER_RTL) $(WALKER_TB) +cases=tests/cases/$$set +resets=$(WALKER_RESETS) \
	      +seed=$(WALKER_SEED) > $(WALKER_BUILD)/4state.$${set//\//.}.log 2>&1 \
	      || { cat $(WALKER_BUILD)/4state.$${set//\//.}.log; exit 1; }; \
	  grep -E '^(MISS|FIGURE|walker:)|reset' $(WALKER_BUILD)/4state.$${set//\//.}.log; \
	done
