# Own sign-off checks and the whole sign-off run

SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
CHECK_MACROS := fakeram_256x128 fakeram_32x46 fakeram_256x64

CHECKS := $(BUILD)/checks
CHECK_VIEWS := $(CHECKS)/views
CHECK_SLICE ?= $(BUILD)/verifier_slice
CHECK_TOP ?= $(BUILD)/salado_mv

# Every check reads the database that its level signs off, the slice's final one and the top's after the
# timing ECO. CHECK_SLICE_STAGE or CHECK_TOP_STAGE points it at another stage, whose figures are then not
# sign-off figures.
CHECK_SLICE_STAGE ?= final
CHECK_TOP_STAGE ?= 12_eco
# the top's functional constraints, which the metal-only top of release 2.2 extends, and the top's
# constraints of each mode as a pattern on {mode}
CHECK_TOP_SDC ?= constraints/salado_mv.func.sdc
CHECK_TOP_MODE_SDC ?= constraints/salado_mv.{mode}.sdc
CHECK_SLICE_DB ?= $(CHECK_SLICE)/$(CHECK_SLICE_STAGE).odb
CHECK_SLICE_DEF ?= $(CHECK_SLICE)/$(CHECK_SLICE_STAGE).def
CHECK_SLICE_SPEF ?= $(CHECK_SLICE)/$(CHECK_SLICE_STAGE).spef
CHECK_SLICE_CHAINS ?= $(CHECK_SLICE)/scan_chains.txt
CHECK_SLICE_LEF ?= $(CHECK_SLICE)/views/verifier_slice.lef
CHECK_TOP_DB ?= $(CHECK_TOP)/$(CHECK_TOP_STAGE).odb
CHECK_TOP_DEF ?= $(CHECK_TOP)/$(CHECK_TOP_STAGE).def
CHECK_TOP_SPEF ?= $(CHECK_TOP)/$(CHECK_TOP_STAGE).spef
CHECK_TOP_CHAINS ?= $(CHECK_TOP)/scan_chains.txt

CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_CELL_LEFS := $(foreach flavor,L SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# $(1) database, $(2) netlist, $(3) verdict label, $(4) chain list and $(5) CHAIN:POSITION to cut
define write_netlist
@mkdir -p $(dir $(2))
@echo "netlist $(2) from $(1)"
@NETLIST_DB=$(1) NETLIST_OUT=$(2) NETLIST_CHAINS=$(4) NETLIST_CUT=$(5) $(PNR) -exit scripts/write_netlist.tcl \
  > $(2).log 2>&1 || { echo "FAIL $(3): no netlist from $(1), see $(2).log"; exit 1; }
endef

.PHONY: budget-table check-flat check-clock check-clock-slice check-scan-slice check-scan-top check-reset-x \
  check-reset-x-netlist check-top-floorplan check-slvt \
  check-utilization check-channels check-ir check-selftest signoff

# flat timing and port budgets
# Both modes at SS and FF, one session each, with each slice instance's parasitics read by its path. ASAP7
# has one set of extraction rules, so one file of each level serves both corners. A path with {corner}
# (or {instance} for the slice) takes a file for each.
check-flat:
	$(call write_netlist,$(CHECK_TOP_DB),$(CHECK_VIEWS)/salado_mv.v,flat timing)
	$(call write_netlist,$(CHECK_SLICE_DB),$(CHECK_VIEWS)/verifier_slice.v,flat timing)
	$(PYTHON) scripts/flat_timing.py --pnr "$(PNR)" --netlist $(CHECK_VIEWS)/salado_mv.v \
	  --block-netlist $(CHECK_VIEWS)/verifier_slice.v --instances $(SLICE_INSTANCES) --spef "$(CHECK_TOP_SPEF)" \
	  --block-spef "$(CHECK_SLICE_SPEF)" --macros "$(CHECK_MACROS)" --modes func shift --corners SS FF \
	  --work $(CHECKS)/flat --reference-results $(CHECK_TOP) --reference-stage $(CHECK_TOP_STAGE) \
	  --slice-lef $(CHECK_SLICE_LEF) --slice-lib $(CHECK_SLICE)/views/verifier_slice_ss.lib --sdc "$(CHECK_TOP_MODE_SDC)"

# slice port budgets and the margins that check-flat left on them
# It reads check-flat's work folder, so it runs after that check on the same databases, and writes under
# $(CHECKS) only. BUDGET_RUNS names the slice and top runs that check-flat read, by default those that the
# hand-off names, and BUDGET_COMMIT the commit that built them.
BUDGET_RUNS ?= $(HANDOFF_SLICE_RUN) and $(HANDOFF_TOP_RUN)
# Documents and records do not change the layout, so only changes elsewhere mark the commit.
BUDGET_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':(exclude)doc' ':(exclude)runs' \
  ':(exclude)README.md' || echo " with uncommitted changes")
BUDGET_TABLE := $(CHECKS)/budgets.csv $(CHECKS)/budgets.rst
# The committed document differs from the built table only in the line that names the runs and the commit.
BUDGET_ORIGIN_LINE := ^The margins come from flat timing of

budget-table:
	$(PYTHON) scripts/budget_table.py --flat $(CHECKS)/flat --settings flow/slice/settings.tcl \
	  --instances $(SLICE_INSTANCES) --modes func shift --corners SS FF --runs "$(BUDGET_RUNS)" \
	  --commit "$(BUDGET_COMMIT)" --csv $(CHECKS)/budgets.csv --rst $(CHECKS)/budgets.rst

# This target writes a committed file: doc/budgets.rst, from the table that budget-table built.
.PHONY: budget-doc check-budget-doc
budget-doc: budget-table
	@echo "writing the committed file doc/budgets.rst from $(CHECKS)/budgets.rst"
	cp $(CHECKS)/budgets.rst doc/budgets.rst

# BUDGET_DOC names another document to compare, such as a copy with a planted fault.
BUDGET_DOC ?= doc/budgets.rst
BUDGET_BUILT ?= $(CHECKS)/budgets.rst
check-budget-doc:
	@test -f $(BUDGET_BUILT) || { echo "FAIL budget document: $(BUDGET_BUILT) is missing, run make budget-table"; exit 1; }
	@test -f $(BUDGET_DOC) || { echo "FAIL budget document: $(BUDGET_DOC) is missing"; exit 1; }
	@mkdir -p $(CHECKS)
	@if diff <(grep -v "$(BUDGET_ORIGIN_LINE)" $(BUDGET_DOC)) <(grep -v "$(BUDGET_ORIGIN_LINE)" $(BUDGET_BUILT)) \
	    > $(CHECKS)/budget_doc.diff; then \
	  echo "PASS budget document: $(BUDGET_DOC) holds the table built from this layout"; \
	else \
	  echo "FAIL budget document: $(BUDGET_DOC) differs from $(BUDGET_BUILT), run make budget-doc"; \
	  head -n 8 $(CHECKS)/budget_doc.diff; exit 1; \
	fi

# clock insertion and skew
# Release 2.0 holds the skew across the hierarchy and the slice's latest sink to its own goals, 65 ps
# and 280 ps, inside the specification's limits of 100 ps and 300 ps.
CLOCK_LIMIT_PS := 600
CLOCK_SKEW_LIMIT_PS := 65
CLOCK_PIN_LIMIT_PS := 230
CLOCK_SLICE_LIMIT_PS := 280

clock_env = FLAT_MACROS="$(CHECK_MACROS)" CLOCK_NAME=clk CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS) \
  CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) CLOCK_PIN_LIMIT_PS=$(CLOCK_PIN_LIMIT_PS) \
  CLOCK_BLOCK_LIMIT_PS=$(CLOCK_SLICE_LIMIT_PS)

# $(1) corner, $(2) report folder, $(3) the rest of the session's environment
define clock_session
mkdir -p $(2); \
$(clock_env) FLAT_CORNER=$(1) CLOCK_REPORTS=$(2) $(3) $(PNR) -exit scripts/clock_insertion.tcl \
  > $(2)/clock.log 2>&1; status=$$?; \
grep -E "^(PASS|FAIL)|sinks" $(2)/clock.log || echo "FAIL clock insertion: no verdict, see $(2)/clock.log"; \
test $$status -eq 0 && grep -q "^PASS" $(2)/clock.log
endef

# $(1) instance, $(2) corner
slice_spef = $(subst {corner},$(2),$(subst {instance},$(1),$(CHECK_SLICE_SPEF)))

check-clock:
	$(call write_netlist,$(CHECK_TOP_DB),$(CHECK_VIEWS)/salado_mv.v,clock insertion)
	$(call write_netlist,$(CHECK_SLICE_DB),$(CHECK_VIEWS)/verifier_slice.v,clock insertion)
	@failed=0; for corner in SS FF; do \
	  $(call clock_session,$$corner,$(CHECKS)/clock/$$corner,FLAT_DESIGN=salado_mv \
	    FLAT_NETLISTS="$(CHECK_VIEWS)/salado_mv.v $(CHECK_VIEWS)/verifier_slice.v" \
	    FLAT_SDC=$(CHECK_TOP_SDC) FLAT_SPEF=$(subst {corner},$$corner,$(CHECK_TOP_SPEF)) \
	    FLAT_BLOCK_SPEFS="$(foreach instance,$(SLICE_INSTANCES),$(instance)=$(call slice_spef,$(instance),$$corner))") \
	    || failed=1; \
	done; exit $$failed

# The slice on its own, with its own parasitics, against its share of the insertion delay.
check-clock-slice:
	$(call write_netlist,$(CHECK_SLICE_DB),$(CHECK_VIEWS)/verifier_slice.v,clock insertion)
	@$(call clock_session,SS,$(CHECKS)/clock_slice,FLAT_DESIGN=verifier_slice CLOCK_LIMIT_PS=$(CLOCK_SLICE_LIMIT_PS) \
	  FLAT_NETLISTS=$(CHECK_VIEWS)/verifier_slice.v FLAT_SDC=constraints/verifier_slice.func.sdc \
	  FLAT_SPEF=$(subst {corner},SS,$(CHECK_SLICE_SPEF)))

# scan shift through every chain of the routed netlists
# SCAN_CUT=CHAIN:POSITION opens one link of a slice chain, to see the check fail.
SCAN_CUT ?=
SCAN_SLICE_WORK ?= $(CHECKS)/scan_slice
SCAN_TOP_WORK ?= $(CHECKS)/scan_top

check-scan-slice:
	$(call write_netlist,$(CHECK_SLICE_DB),$(SCAN_SLICE_WORK)/netlist.v,scan shift,$(CHECK_SLICE_CHAINS),$(SCAN_CUT))
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SLICE_WORK)/netlist.v --chains $(CHECK_SLICE_CHAINS) \
	  --work $(SCAN_SLICE_WORK) --simulator "$(SIM_4STATE)"

check-scan-top:
	$(call write_netlist,$(CHECK_SLICE_DB),$(SCAN_TOP_WORK)/slice.v,scan shift,$(CHECK_SLICE_CHAINS),$(SCAN_CUT))
	$(call write_netlist,$(CHECK_TOP_DB),$(SCAN_TOP_WORK)/netlist.v,scan shift)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TOP_WORK)/netlist.v --chains $(CHECK_TOP_CHAINS) \
	  --block verifier_slice=$(SCAN_TOP_WORK)/slice.v:$(CHECK_SLICE_CHAINS) \
	  --work $(SCAN_TOP_WORK) --simulator "$(SIM_4STATE)"

# four-state reset checks
# A release made of patches on the frozen sources is judged on its own sources, so while eco/ holds
# patches the RTL, the package, the memory models and the reset testbench are read from the patched
# copy. RESET_X_SOURCES names another copy, and empty reads rtl/ and tb/.
RESET_X_DIR ?= $(SIM_DIR)
RESET_X_SOURCES ?= $(if $(ECO_PATCHES),$(ECO_SRC))
reset_x_source = $(addprefix $(if $(RESET_X_SOURCES),$(RESET_X_SOURCES)/),$(1))

# Writes the patched copy when the check reads it, and names the sources and patches in origin.
# $(1) verdict label
define reset_x_origin
mkdir -p $(CHECKS); origin="sources: $(or $(RESET_X_SOURCES),rtl/ and tb/)"; \
if [ -n "$(filter $(ECO_SRC),$(RESET_X_SOURCES))" ] \
    && ! $(MAKE) --no-print-directory eco-sources > $(CHECKS)/reset_x_sources.log 2>&1; then \
  echo "FAIL $(1): the patched copy was not written ($$origin), see $(CHECKS)/reset_x_sources.log"; exit 1; \
fi; \
if [ -n "$(RESET_X_SOURCES)" ]; then \
  patches=$$(awk '!/^#/ {print $$2}' $(RESET_X_SOURCES)/applied.txt 2> /dev/null | xargs); \
  origin="$$origin, patches: $${patches:-none}"; \
fi
endef

check-reset-x:
	@$(call reset_x_origin,reset x); \
	$(MAKE) --no-print-directory sim-x SIM_DIR=$(RESET_X_DIR) SIM_X_SOURCES=$(RESET_X_SOURCES); status=$$?; \
	error=$$(grep -m1 "RESET-X ERROR" $(RESET_X_DIR)/reset_x.log 2> /dev/null | cut -c1-160); \
	if [ $$status -eq 0 ]; then \
	  echo "PASS reset x: no control output unknown after reset ($$origin)"; \
	else \
	  echo "FAIL reset x: $${error:-no verdict} ($$origin), see $(RESET_X_DIR)/reset_x.log"; exit 1; \
	fi

# the same reset check on the routed netlists
# The top netlist is joined by the slice netlist for its four instances, with the kit's cell models and the
# memory models. No RTL module is read. The testbench takes its widths and register offsets from the
# package, which holds only constants. RESET_X_NETLIST_ARGS takes the bad input (+no_reset).
RESET_X_NETLIST_WORK ?= $(CHECKS)/reset_x_netlist
RESET_X_NETLIST_PACKAGE ?= $(call reset_x_source,$(RTL_PKG))
RESET_X_NETLIST_ARGS ?=

check-reset-x-netlist:
	$(call write_netlist,$(CHECK_SLICE_DB),$(RESET_X_NETLIST_WORK)/slice.v,reset x netlist)
	$(call write_netlist,$(CHECK_TOP_DB),$(RESET_X_NETLIST_WORK)/netlist.v,reset x netlist)
	@$(call reset_x_origin,reset x netlist); \
	$(PYTHON) scripts/reset_x_netlist.py --netlist $(RESET_X_NETLIST_WORK)/netlist.v \
	  --block-netlist $(RESET_X_NETLIST_WORK)/slice.v --instances $(SLICE_INSTANCES) \
	  --package $(RESET_X_NETLIST_PACKAGE) --bench $(call reset_x_source,$(RESET_X_FILES)) \
	  --memories $(call reset_x_source,tb/models) \
	  --plusargs "+period_ns=$(BENCH_PERIOD_NS) $(RESET_X_NETLIST_ARGS)" --work $(RESET_X_NETLIST_WORK) \
	  --simulator "$(SIM_4STATE) $(SIM_NETLIST_OPTIONS)" | sed -E "s#^(PASS|FAIL) reset x netlist: .*#& ($$origin)#"; \
	test $${PIPESTATUS[0]} -eq 0

# floorplan and scan targets of the top
# A metal-only ECO moves no cell, so the ECO's own DEF holds its base's placement and is read as the
# signed-off top, with its routed wires.
TOP_FLOORPLAN_DEF ?= $(CHECK_TOP_DEF)
TOP_FLOORPLAN_CHAINS ?= $(CHECK_TOP_CHAINS)
TOP_FLOORPLAN_SLICE_LEF ?= $(CHECK_SLICE_LEF)
top_floorplan_check = $(call top_floorplan_inputs,$(TOP_FLOORPLAN_DEF),$(TOP_FLOORPLAN_CHAINS),$(TOP_FLOORPLAN_SLICE_LEF))

check-top-floorplan:
	$(PYTHON) scripts/check_top_floorplan.py $(top_floorplan_check)

# SLVT share of the slice alone and of the assembled block
check-slvt:
	@status=0; \
	$(PYTHON) scripts/slvt_share.py $(CHECK_SLICE_DEF) || status=1; \
	$(PYTHON) scripts/slvt_share.py $(CHECK_TOP_DEF) $(CHECK_SLICE_DEF) || status=1; \
	exit $$status

# static IR drop across both levels
# The sum of each rail's drop in the two levels' sign-off runs and the drop along the slice's M5 straps,
# against the specification's 3% a rail. It reads the reports of the whole sign-off runs.
IR_SLICE_REPORT ?= $(BUILD)/signoff/verifier_slice/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/salado_mv/report.json
IR_LIMIT_PCT := 3.0
ir_hierarchy = $(PYTHON) scripts/ir_hierarchy.py --slice-lef $(CHECK_SLICE_LEF) --top-def $(CHECK_TOP_DEF) \
  --tech-lef $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
  --limit $(IR_LIMIT_PCT)

check-ir:
	$(ir_hierarchy) --slice-report $(IR_SLICE_REPORT) --top-report $(IR_TOP_REPORT)

# Slice utilization is judged at the floorplan with its taps, before scan swap and placement grow the
# cells. The first placement and the final database are reported beside it.
UTILIZATION_FLOORPLAN ?= $(CHECK_SLICE)/2_taps.def
UTILIZATION_PLACED ?= $(CHECK_SLICE)/5_global_place.def

check-utilization:
	$(PYTHON) scripts/floorplan_figures.py utilization --floorplan $(UTILIZATION_FLOORPLAN) \
	  --placed $(UTILIZATION_PLACED) --final $(CHECK_SLICE_DEF) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef $(CHECK_LEF_DIR)/fakeram_32x46.lef

check-channels:
	$(PYTHON) scripts/floorplan_figures.py channels --top $(CHECK_TOP_DEF) \
	  --lef $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x64.lef $(CHECK_SLICE_LEF)

# workload power against the power goals
# Our estimate of each level's signed-off database on the workload at TT, held to the power_mw goal of
# the level's sign-off configuration. The top counts each slice at the slice's own estimate.
POWER_CHECK_TAG :=
POWER_CHECK_CONFIGS := signoff/verifier_slice.toml signoff/salado_mv.toml
power_check_slice := $(BUILD)/power/verifier_slice/$(CHECK_SLICE_STAGE)$(POWER_CHECK_TAG)/summary.txt
power_check_top := $(BUILD)/power/salado_mv/$(CHECK_TOP_STAGE)$(POWER_CHECK_TAG)/summary.txt
power_goal = $(PYTHON) scripts/power_goal.py --level $(1) --summary $(2) --config $(3)

check-power:
	@status=0; \
	$(MAKE) --no-print-directory power-estimate-slice STAGE=$(CHECK_SLICE_STAGE) POWER_SLICE_RESULTS=$(CHECK_SLICE) \
	  POWER_TAG=$(POWER_CHECK_TAG) || status=1; \
	$(MAKE) --no-print-directory power-estimate-top STAGE=$(CHECK_TOP_STAGE) POWER_TOP_RESULTS=$(CHECK_TOP) \
	  POWER_SLICE_VIEW=$(CHECK_SLICE)/views/verifier_slice_tt.lib SLICE_STAGE=$(CHECK_SLICE_STAGE) \
	  POWER_TAG=$(POWER_CHECK_TAG) || status=1; \
	$(call power_goal,verifier_slice,$(power_check_slice),$(word 1,$(POWER_CHECK_CONFIGS))) || status=1; \
	$(call power_goal,salado_mv,$(power_check_top),$(word 2,$(POWER_CHECK_CONFIGS))) || status=1; \
	exit $$status

# Each check on a bad input
# A self test passes only when its check fails with the expected line. The scan tests cut chain 3 of the
# slice, which breaks one chain of each slice instance at the top. The reset tests run the bench without a
# reset, on the RTL and on the netlists, and the clock and flat timing tests run a small two-level case
# (scripts/hierarchy_case.py) whose block instances differ. The same case with alike instances must pass.
SELFTEST := $(CHECKS)/selftest
SELFTESTS := scan scan-top reset-x reset-x-netlist slvt utilization channels top-floorplan top-floorplan-inputs clock \
  budgets flat alike ir budget-doc power-groups power spares lockstep eco-designs eco-registers

# $(1) test, $(2) line that the check must print, $(3) command
define expect_failure
@mkdir -p $(SELFTEST)
@if { $(3); } > $(SELFTEST)/$(1).log 2>&1; then \
  echo "FAIL selftest $(1): the check passed on a bad input, see $(SELFTEST)/$(1).log"; exit 1; \
elif grep -q "$(2)" $(SELFTEST)/$(1).log; then \
  echo "PASS selftest $(1): $$(grep -m1 "$(2)" $(SELFTEST)/$(1).log | cut -c1-200)"; \
else \
  echo "FAIL selftest $(1): the check failed without '$(2)', see $(SELFTEST)/$(1).log"; exit 1; \
fi
endef

# $(1) folder, $(2) options of the case, $(3) corner
case_clock = $(clock_env) FLAT_CORNER=$(3) FLAT_MACROS=fakeram_32x46 FLAT_DESIGN=case_top \
  FLAT_NETLISTS="$(1)/case_top.v $(1)/case_block.v" FLAT_SDC=$(1)/case_top.sdc FLAT_SPEF=$(1)/case_top.spef \
  FLAT_BLOCK_SPEFS="u_block0=$(1)/u_block0.spef u_block1=$(1)/u_block1.spef" CLOCK_REPORTS=$(1)/clock \
  $(PNR) -exit scripts/clock_insertion.tcl
case_flat = $(PYTHON) scripts/flat_timing.py --pnr "$(PNR)" --design case_top --block-design case_block \
  --netlist $(1)/case_top.v --block-netlist $(1)/case_block.v --instances u_block0 u_block1 \
  --spef $(1)/case_top.spef --block-spef "$(1)/{instance}.spef" --sdc $(1)/case_top.sdc \
  --block-sdc $(1)/case_block.sdc --macros fakeram_32x46 --modes func --corners SS FF --work $(1)/flat
case_write = $(PYTHON) scripts/hierarchy_case.py $(2) $(1) > /dev/null

.PHONY: $(addprefix selftest-,$(SELFTESTS))

check-selftest:
	@$(MAKE) --no-print-directory -k $(addprefix selftest-,$(SELFTESTS)) 2>&1 | grep -E "^(PASS|FAIL)"; \
	  test $${PIPESTATUS[0]} -eq 0

selftest-scan:
	$(call expect_failure,scan,FAIL scan shift: 1 of 8 chains broken,$(MAKE) --no-print-directory \
	  check-scan-slice SCAN_CUT=3:100 SCAN_SLICE_WORK=$(SELFTEST)/scan_cut)

selftest-scan-top:
	$(call expect_failure,scan-top,FAIL scan shift: 4 of 36 chains broken,$(MAKE) --no-print-directory \
	  check-scan-top SCAN_CUT=3:100 SCAN_TOP_WORK=$(SELFTEST)/scan_top_cut)

selftest-reset-x:
	$(call expect_failure,reset-x,FAIL reset x: RESET-X ERROR .* unknown control output.*sources: $(or \
	  $(RESET_X_SOURCES),rtl/),$(MAKE) --no-print-directory check-reset-x SIM_X_ARGS=+no_reset \
	  RESET_X_DIR=$(SELFTEST)/reset_x)

selftest-reset-x-netlist:
	$(call expect_failure,reset-x-netlist,FAIL reset x netlist: .*unknown control output,$(MAKE) --no-print-directory \
	  check-reset-x-netlist RESET_X_NETLIST_ARGS=+no_reset RESET_X_NETLIST_WORK=$(SELFTEST)/reset_x_netlist)

selftest-slvt:
	$(call expect_failure,slvt,FAIL slvt share: 40.0%,$(PYTHON) scripts/slvt_share.py tests/checks/slvt_heavy.def)

selftest-utilization:
	$(call expect_failure,utilization,FAIL slice utilization: .* outside,$(PYTHON) scripts/floorplan_figures.py \
	  utilization --floorplan tests/checks/slice_dense.def --lef $(CHECK_CELL_LEFS) $(CHECK_LEF_DIR)/fakeram_256x128.lef)

selftest-channels:
	$(call expect_failure,channels,FAIL channel widths: .*u_slice0 to u_slice2,$(PYTHON) scripts/floorplan_figures.py \
	  channels --top tests/checks/top_wide_channel.def --lef $(CHECK_CELL_LEFS) tests/checks/verifier_slice_outline.lef)

# Faults planted one at a time in copies of the top's DEF, chain list and settings, and inputs that the
# check cannot read. Each must fail the check on its own line.
define top_floorplan_faults
@mkdir -p $(SELFTEST)
@if $(PYTHON) tests/checks/top_floorplan_faults.py --checker scripts/check_top_floorplan.py $(top_floorplan_check) \
    --cases $(2) --work $(SELFTEST)/$(1) > $(SELFTEST)/$(1).log 2>&1; then \
  echo "PASS selftest $(1): $$(tail -n 1 $(SELFTEST)/$(1).log)"; \
else \
  grep "^MISS" $(SELFTEST)/$(1).log | sed "s/^/FAIL selftest $(1): /"; \
  echo "FAIL selftest $(1): $$(tail -n 1 $(SELFTEST)/$(1).log), see $(SELFTEST)/$(1).log"; exit 1; \
fi
endef

selftest-top-floorplan:
	$(call top_floorplan_faults,top-floorplan,faults)

selftest-top-floorplan-inputs:
	$(call top_floorplan_faults,top-floorplan-inputs,inputs)

selftest-ir:
	$(call expect_failure,ir,FAIL ir across levels: VSS: slice .* + top 3.00%,$(ir_hierarchy) \
	  --slice-report $(IR_SLICE_REPORT) --top-report tests/checks/ir_top_over.json)

# An estimate 0.01 mW over the top's goal
selftest-power:
	@mkdir -p $(SELFTEST)/power_over
	@limit=$$($(PYTHON) -c "import sys, tomllib; print(next(g['max'] for g in tomllib.load(open(sys.argv[1], 'rb'))['goal'] \
	  if g.get('figure') == 'power_mw'))" $(word 2,$(POWER_CHECK_CONFIGS))); \
	  echo "POWER salado_mv $(CHECK_TOP_STAGE) $$(echo "$$limit + 0.01" | bc)" > $(SELFTEST)/power_over/summary.txt
	$(call expect_failure,power,FAIL power estimate: salado_mv .* goal at most,$(call \
	  power_goal,salado_mv,$(SELFTEST)/power_over/summary.txt,$(word 2,$(POWER_CHECK_CONFIGS))))

selftest-clock:
	$(call expect_failure,clock,FAIL clock insertion: .*skew,$(call case_write,$(SELFTEST)/case,) && \
	  $(call case_clock,$(SELFTEST)/case,,SS))

selftest-budgets:
	$(call expect_failure,budgets,FAIL port budgets: .*u_block0/q: hold budget short,$(call \
	  case_write,$(SELFTEST)/case,) && $(call case_flat,$(SELFTEST)/case))

# A document whose table differs from the built one in one margin
selftest-budget-doc:
	$(call expect_failure,budget-doc,FAIL budget document: .*differs,$(MAKE) --no-print-directory check-budget-doc \
	  BUDGET_DOC=tests/checks/budgets_doc_changed.rst BUDGET_BUILT=tests/checks/budgets_doc_built.rst)

selftest-flat:
	$(call expect_failure,flat,FAIL flat timing: .*setup WNS -,$(call case_write,$(SELFTEST)/case_slow,--scale 40) \
	  && $(call case_flat,$(SELFTEST)/case_slow))

selftest-alike:
	@mkdir -p $(SELFTEST)
	@{ $(call case_write,$(SELFTEST)/case_alike,--alike) && $(call case_clock,$(SELFTEST)/case_alike,,SS) \
	  && $(call case_flat,$(SELFTEST)/case_alike); } > $(SELFTEST)/alike.log 2>&1 \
	  && ! grep -q "^FAIL" $(SELFTEST)/alike.log \
	  && echo "PASS selftest alike: the case with alike instances passes every limit" \
	  || { echo "FAIL selftest alike: the case with alike instances fails, see $(SELFTEST)/alike.log"; exit 1; }

# Whole sign-off run
# Both levels of release 2.0 are built from the sources, the slice to GDS and views and the top through
# its timing ECO, and held to the release's checksums. The metal-only ECO of release 2.2 then patches
# both. The sign-off command judges the ECO's slice and top, one whole run at a time, and every own
# check runs on the ECO. The run fails unless the summary holds a passing line for every level and check and nothing
# else. A miss that stands in signoff/pending under a check's target name is marked there and still
# fails the run.
OWN_CHECKS ?= check-eco-base equiv-eco-final check-eco-designs check-flat check-clock check-clock-slice check-scan-slice \
  check-scan-top check-reset-x check-reset-x-netlist check-slvt check-utilization check-channels check-top-floorplan check-ir \
  check-power check-spares check-selftest lockstep
SIGNOFF_LEVELS ?= verifier_slice.eco salado_mv.eco

# Release 2.2 is judged on the metal-only ECO of both levels. The checks read the ECO's final databases,
# its lists of used spares and its sign-off reports, and take the floorplan and placement figures from
# the release 2.0 base that the ECO starts from.
ECO_CHECK_VARS = CHECK_SLICE=$(ECO_SLICE) CHECK_TOP=$(ECO_TOP_RESULTS) CHECK_TOP_STAGE=final \
  CHECK_TOP_SDC=$(ECO_TOP_SDC) CHECK_TOP_MODE_SDC=constraints/salado_mv.eco.{mode}.sdc POWER_RTL_DIR=$(ECO_SRC)/rtl POWER_BENCH_SOURCES=$(ECO_SRC) \
  UTILIZATION_FLOORPLAN=$(SLICE_RESULTS)/2_taps.def UTILIZATION_PLACED=$(SLICE_RESULTS)/5_global_place.def \
  SPARES_SLICE_FLOORPLAN=$(SLICE_RESULTS)/2_taps.def SPARES_TOP_FLOORPLAN=$(TOP_RESULTS)/2_taps.def \
  SPARES_SLICE_USED=$(ECO_SLICE)/spares_used.txt SPARES_TOP_USED=$(ECO_TOP_RESULTS)/spares_used.txt \
  IR_SLICE_REPORT=$(BUILD)/signoff/verifier_slice.eco/report.json IR_TOP_REPORT=$(BUILD)/signoff/salado_mv.eco/report.json \
  POWER_SIGNOFF_SLICE=$(BUILD)/signoff/verifier_slice.eco POWER_SIGNOFF_TOP=$(BUILD)/signoff/salado_mv.eco \
  POWER_CHECK_CONFIGS="signoff/verifier_slice.eco.toml signoff/salado_mv.eco.toml"

# $(1) summary, $(2) rows that it must hold
define summary_passes
status=0; \
test -s $(1) || { echo "$(1) is empty"; status=1; }; \
for row in $(2); do \
  grep -q "^$$row " $(1) || { echo "$(1) has no line for $$row"; status=1; }; \
done; \
! grep -vE "^[a-z0-9_.-]+ +(SIGNOFF PASS|PASS )" $(1) > /dev/null || status=1; \
test $$status -eq 0
endef

.PHONY: signoff-build signoff-levels signoff-checks

signoff:
	$(MAKE) --no-print-directory signoff-build
	@$(MAKE) --no-print-directory signoff-levels
	@$(MAKE) --no-print-directory signoff-checks $(ECO_CHECK_VARS) || true
	@cat $(CHECKS)/levels.txt $(CHECKS)/own.txt > $(CHECKS)/summary.txt 2> /dev/null; true
	@echo; echo "sign-off summary"; cat $(CHECKS)/summary.txt
	@echo; if { $(call summary_passes,$(CHECKS)/summary.txt,$(SIGNOFF_LEVELS) $(OWN_CHECKS)); }; then \
	  echo "sign-off passed"; else echo "sign-off FAILED"; exit 1; fi

signoff-build:
	$(MAKE) --no-print-directory slice-gds slice-views
	$(MAKE) --no-print-directory top-final top-gds
	$(MAKE) --no-print-directory top-final-timing
	$(MAKE) --no-print-directory top-eco TOP_SIGNOFF_PARASITICS=$(TOP_FINAL_TIMING)/parasitics
	$(MAKE) --no-print-directory check-eco-base
	$(MAKE) --no-print-directory eco-slice
	$(MAKE) --no-print-directory eco-top

signoff-levels:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/levels.txt
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "== signoff $$level"; \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) signoff/$$level.toml --out $(BUILD)/signoff/$$level \
	    > $(CHECKS)/signoff_$$level.log 2>&1 < /dev/null; \
	  verdict=$$(grep -E "^SIGNOFF " $(CHECKS)/signoff_$$level.log | tail -1); \
	  printf "%-20s %s\n" $$level "$${verdict:-FAIL no verdict, see $(CHECKS)/signoff_$$level.log}" \
	    >> $(CHECKS)/levels.txt; \
	done

# The release runs each configuration again with the release bars, after make signoff has passed.
# SIGNOFF_OPTIONS takes --record for the runs of make signoff whose figures go into runs/signoff.csv.
SIGNOFF_OPTIONS ?=
RELEASE_LEVELS ?= $(SIGNOFF_LEVELS)

.PHONY: signoff-release
signoff-release:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/release.txt
	@for level in $(RELEASE_LEVELS); do \
	  echo "== release $$level"; \
	  signoff run -j $(SIGNOFF_JOBS) --release signoff/$$level.toml --out $(BUILD)/signoff/release.$$level \
	    > $(CHECKS)/release_$$level.log 2>&1 < /dev/null; \
	  verdict=$$(grep -E "^SIGNOFF " $(CHECKS)/release_$$level.log | tail -1); \
	  printf "%-20s %s\n" $$level "$${verdict:-FAIL no verdict, see $(CHECKS)/release_$$level.log}" \
	    >> $(CHECKS)/release.txt; \
	done
	@cat $(CHECKS)/release.txt
	@! grep -qv "SIGNOFF PASS" $(CHECKS)/release.txt

signoff-checks:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/own.txt
	@for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.txt 2>&1 < /dev/null; status=$$?; \
	  lines=$$(grep -E "^(PASS|FAIL) " $(CHECKS)/$$check.txt); \
	  if [ $$status -ne 0 ] && ! echo "$$lines" | grep -q "^FAIL"; then \
	    lines="$$lines$${lines:+$$'\n'}FAIL $$check: exit $$status without a verdict, see $(CHECKS)/$$check.txt"; \
	  elif [ -z "$$lines" ]; then \
	    lines="FAIL $$check: no verdict, see $(CHECKS)/$$check.txt"; \
	  fi; \
	  if echo "$$lines" | grep -q "^FAIL" && grep -qE "^$$check( |$$)" signoff/pending; then \
	    lines=$$(echo "$$lines" | sed "s/^FAIL /FAIL (pending) /"); \
	  fi; \
	  echo "$$lines" | while IFS= read -r line; do printf "%-20s %s\n" $$check "$$line"; done >> $(CHECKS)/own.txt; \
	done
	@cat $(CHECKS)/own.txt
