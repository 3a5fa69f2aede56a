# Own power estimate of a stage database on the workload activity

POWER := $(BUILD)/power
POWER_CELLS := $(POWER)/cells/cells.v

include tools/power_sim.mk

.PHONY: power-groups power-estimate-slice power-estimate-top selftest-power-groups \
  selftest-power-estimate

# Sign-off power by cause and unit, with the memories' access and clock rates
POWER_SIGNOFF_SLICE ?= $(BUILD)/signoff/verifier_slice
POWER_SIGNOFF_TOP ?= $(BUILD)/signoff/salado_mv

power-groups:
	$(PYTHON) scripts/power_groups.py --slice $(POWER_SIGNOFF_SLICE) --top $(POWER_SIGNOFF_TOP) \
	  --rst $(POWER)/groups.rst --csv $(POWER)/groups.csv

# Estimate settings
# STAGE names the database in each level's results folder. Stages from 7_cts on carry a clock tree, and a
# stage with its own SPEF is read with it, otherwise wires are estimated from the placement. POWER_TAG is
# added to the name of the output folder, to keep estimates of other databases apart.
STAGE ?= 7_cts
POWER_TAG ?=
POWER_MIN_ANNOTATED ?= 90
POWER_SLICE_RESULTS ?= $(SLICE_RESULTS)
POWER_TOP_RESULTS ?= $(TOP_RESULTS)
POWER_SLICE_VIEW ?= $(SLICE_VIEWS)/verifier_slice_tt.lib
POWER_TREE = $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(STAGE)),0,1)
POWER_REFERENCE ?=

# The top counts each slice at SLICE_MW, or else at the slice's own estimate of SLICE_STAGE.
SLICE_MW ?=
SLICE_STAGE ?= final

# The netlist of a level replaces that level's RTL module, and the rest of the RTL stays around it. Modules
# that only the replaced one used are compiled but never elaborated.
POWER_RTL_DIR ?= rtl
POWER_RTL = $(POWER_RTL_DIR)/salado_pkg.sv $(filter-out %/salado_pkg.sv,$(sort $(wildcard $(POWER_RTL_DIR)/*.sv)))
# POWER_BENCH_SOURCES names the tree of the bench and memory models, the patched copy for an ECO.
POWER_BENCH_SOURCES ?= .
POWER_MEMORIES = $(addprefix $(POWER_BENCH_SOURCES)/,$(sort $(wildcard tb/models/fakeram_*.sv)))

# $(1) level, $(2) results folder, $(3) output folder, $(4) activity scope (dotted), $(5) macros,
# $(6) Liberty of hardened blocks, $(7) options of the sum
define power_estimate
@test -f $(2)/$(STAGE).odb || { echo "FAIL power estimate: no database $(2)/$(STAGE).odb"; exit 1; }
@rm -rf $(3) && mkdir -p $(3)
@start=$$(date +%s); \
NETLIST_DB=$(2)/$(STAGE).odb NETLIST_OUT=$(3)/netlist.v $(PNR) -exit scripts/write_netlist.tcl > $(3)/netlist.log 2>&1 \
  || { tail -5 $(3)/netlist.log; echo "FAIL power estimate: no netlist from $(2)/$(STAGE).odb"; exit 1; }; \
netlist=$$(date +%s); \
printf "%s\n" $(POWER_CELLS) $(POWER_MEMORIES) $(filter-out $(POWER_RTL_DIR)/$(1).sv,$(POWER_RTL)) \
  $(3)/netlist.v $(addprefix $(POWER_BENCH_SOURCES)/,$(BENCH_FILES)) > $(3)/files.f; \
$(call power_activity,$(3)/files.f,$(4),$(3)/activity.saif,$(3)/simulation.log); \
simulation=$$(date +%s); \
$(call power_session,$(1),$(2),$(3),$(3)/activity.saif,$(subst .,/,$(strip $(4))),$(5),$(6)); \
session=$$(date +%s); \
$(PYTHON) scripts/power_estimate.py --level $(1) --stage $(STAGE) --instances $(3)/instances.tsv \
  --limits signoff/$(1).limits.toml $(7) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) \
  --rst $(3)/groups.rst --csv $(3)/groups.csv --summary $(3)/summary.txt || exit 1; \
end=$$(date +%s); \
printf "netlist %d s, simulation %d s, power %d s, total %d s\n" $$((netlist - start)) $$((simulation - netlist)) \
  $$((session - simulation)) $$((end - start)) | tee $(3)/times.txt
endef

# One layout session on an activity file, which must annotate at least POWER_MIN_ANNOTATED% of the pins
# $(1) level, $(2) results folder, $(3) output folder, $(4) activity file, $(5) its scope as a path,
# $(6) macros, $(7) Liberty of hardened blocks
define power_session
RESULTS=$(strip $(2)) POWER_STAGE=$(STAGE) POWER_TREE=$(POWER_TREE) SDC=constraints/$(strip $(1)).func.sdc \
  POWER_SPEF=$(wildcard $(strip $(2))/$(STAGE).spef) POWER_MACROS="$(strip $(6))" \
  POWER_BLOCK_LIBS="$(strip $(7))" POWER_SAIF=$(strip $(4)) POWER_SCOPE=$(strip $(5)) \
  POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_INSTANCES=$(strip $(3))/instances.tsv \
  PNR_THREADS=$(PNR_THREADS) $(PNR) -exit flow/common/power_estimate.tcl > $(strip $(3))/power.log 2>&1; status=$$?; \
grep -h "^ANNOTATED" $(strip $(3))/power.log; \
if [ $$status -ne 0 ] || [ ! -s $(strip $(3))/instances.tsv ]; then \
  grep -h "Error\|ERROR" $(strip $(3))/power.log | head -5; \
  echo "FAIL power estimate: the layout session failed, see $(strip $(3))/power.log"; exit 1; \
fi
endef

power-estimate-slice: $(POWER_CELLS)
	$(call power_estimate,verifier_slice,$(POWER_SLICE_RESULTS),$(POWER)/verifier_slice/$(STAGE)$(POWER_TAG),\
salado_tb.dut.u_slice0,fakeram_256x128 fakeram_32x46,,)

power-estimate-top: $(POWER_CELLS)
	$(call power_estimate,salado_mv,$(POWER_TOP_RESULTS),$(POWER)/salado_mv/$(STAGE)$(POWER_TAG),\
salado_tb.dut,fakeram_256x64,$(POWER_SLICE_VIEW),\
$(if $(SLICE_MW),--slice-mw $(SLICE_MW),--slice-summary $(POWER)/verifier_slice/$(SLICE_STAGE)$(POWER_TAG)/summary.txt))

# Self-tests
# Each runs its check on a bad input and passes only when the check fails with the expected line.
POWER_SELFTEST := $(POWER)/selftest

# $(1) test, $(2) line that the check must print, $(3) command, run in a subshell of its own so that its
# exit ends only the command
define power_expect_failure
@mkdir -p $(POWER_SELFTEST)
@if ( $(3) ) > $(POWER_SELFTEST)/$(1).log 2>&1; then \
  echo "FAIL selftest $(1): the check passed on a bad input, see $(POWER_SELFTEST)/$(1).log"; exit 1; \
elif grep -q "$(2)" $(POWER_SELFTEST)/$(1).log; then \
  echo "PASS selftest $(1): $$(grep -m1 "$(2)" $(POWER_SELFTEST)/$(1).log | cut -c1-200)"; \
else \
  echo "FAIL selftest $(1): the check failed without '$(2)', see $(POWER_SELFTEST)/$(1).log"; exit 1; \
fi
endef

# A sign-off run whose per-instance table was cut off in mid-line
selftest-power-groups:
	$(call power_expect_failure,power-groups,FAIL power groups: .*instances.tsv:14: unparsed line,\
$(PYTHON) scripts/power_groups.py --slice tests/power/truncated_run --top tests/power/truncated_run \
  --rst $(POWER_SELFTEST)/groups.rst --csv $(POWER_SELFTEST)/groups.csv)

# The slice's activity read under the top's scope, where no cell name matches. It reuses the activity and
# database of the slice estimate at STAGE, which must have run before.
POWER_SELFTEST_SOURCE = $(POWER)/verifier_slice/$(STAGE)$(POWER_TAG)
selftest-power-estimate:
	$(call power_expect_failure,power-estimate,under the bar of $(POWER_MIN_ANNOTATED)%,\
test -s $(POWER_SELFTEST_SOURCE)/activity.saif || { echo "no activity in $(POWER_SELFTEST_SOURCE)"; exit 1; }; \
rm -rf $(POWER_SELFTEST)/wrong_scope && mkdir -p $(POWER_SELFTEST)/wrong_scope && \
$(call power_session,verifier_slice,$(POWER_SLICE_RESULTS),$(POWER_SELFTEST)/wrong_scope,\
$(POWER_SELFTEST_SOURCE)/activity.saif,salado_tb/dut,fakeram_256x128 fakeram_32x46,))
