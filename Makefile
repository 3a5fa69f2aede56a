# Salado-MV build
SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
THREADS ?= 8
PYTHON ?= python3

.PHONY: all help
all: place

help:
	@echo "targets: cases model-test sim synth early place signoff handoff ci"

include tools/tools.mk
include model/model.mk
include tb/bench.mk
include eco/bench.mk
include tests/formal/formal.mk
include tests/lockstep/lockstep.mk
include tb/walker.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/eco_base.mk
include flow/handoff.mk
include flow/readback.mk
include flow/arcs.mk
include flow/power.mk
include scripts/spares.mk
include eco/eco.mk
include eco/design.mk
include flow/eco.mk
include flow/eco_top.mk

# Continuous integration
# Each part runs in a make of its own with its log in build/ci, so that a
# failing part hides none of the others. The streams run side by side, each
# with its parts one after another at its own thread count, and together they
# take at most CI_CORES threads. .ci/run counts build/ci/parts.txt.
CI_DIR := $(BUILD)/ci
CI_CORES := 12
CI_SIGNOFF = signoff run -j $(CI_THREADS)

# Streams, as threads:part,part,...
# A Verilator build in the sign-off command holds min(4, -j) of the run's
# threads, and nothing else of the run starts until it ends, although it
# mostly compiles the bench's one large file on one core. Each level's
# function checks therefore run as three parts with one build each (bench,
# coverage and mutants), so that no build waits for another.
CI_STREAMS ?= \
  4:tools,model,runs,flow,equiv,floorplan,floorplan-faults,spares,early-slice,early-top,top-floorplan,mutants-slice \
  4:mutants-top \
  2:bench-top,coverage-top \
  2:bench-slice,coverage-slice
comma := ,
ci_stream_parts = $(subst $(comma), ,$(word 2,$(subst :, ,$(1))))
CI_PARTS := $(foreach stream,$(CI_STREAMS),$(call ci_stream_parts,$(stream)))
# Parts that read the placed slice. They follow flow in its stream and run only when it passed.
CI_PLACED := equiv floorplan floorplan-faults spares early-slice early-top top-floorplan

.PHONY: ci ci-libs ci-stream $(addprefix ci-,$(CI_PARTS))

# The libraries are unpacked once before the streams start, so that no two
# makes write the same copy.
ci:
	@threads=0; \
	for stream in $(CI_STREAMS); do \
	    [[ $$stream =~ ^[1-9][0-9]*:[a-z] ]] || { echo "FAIL ci: the stream $$stream is not written threads:part,part,..."; exit 1; }; \
	    threads=$$((threads + $${stream%%:*})); \
	done; \
	if [ $$threads -gt $(CI_CORES) ]; then \
	    echo "FAIL ci: the streams take $$threads threads, over the $(CI_CORES) that CI may use"; exit 1; \
	fi
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/parts.txt $(foreach part,$(CI_PARTS),$(CI_DIR)/$(part).result $(CI_DIR)/$(part).log)
	@$(MAKE) --no-print-directory ci-libs > $(CI_DIR)/libs.log 2>&1 < /dev/null \
	    || { echo "the libraries could not all be unpacked, see $(CI_DIR)/libs.log"; tail -n 10 $(CI_DIR)/libs.log; }
	@for stream in $(CI_STREAMS); do \
	    parts=$${stream#*:}; \
	    $(MAKE) --no-print-directory CI_THREADS=$${stream%%:*} CI_STREAM="$${parts//,/ }" ci-stream < /dev/null & \
	done; \
	wait
	@failed=0; \
	for part in $(CI_PARTS); do \
	    echo; echo "== $$part"; \
	    if [ -f $(CI_DIR)/$$part.result ]; then \
	        cat $(CI_DIR)/$$part.result >> $(CI_DIR)/parts.txt; \
	    else \
	        echo "ended without a result"; \
	        printf "%-18s %-4s %6d s\n" $$part FAIL 0 >> $(CI_DIR)/parts.txt; \
	    fi; \
	    if grep -qs " pass " $(CI_DIR)/$$part.result; then \
	        tail -n 4 $(CI_DIR)/$$part.log; \
	    else \
	        failed=$$((failed + 1)); tail -n 40 $(CI_DIR)/$$part.log 2> /dev/null; \
	    fi; \
	done; \
	echo; printf "%-18s %-4s %8s\n" part result time; cat $(CI_DIR)/parts.txt; \
	test $$failed -eq 0

CI_LIBS := $(sort $(SLICE_LIBS) $(TOP_LIBS) $(PLACED_LIBS))
ci-libs: $(CI_LIBS) $(ECO_SOURCES_DONE)

# One stream: its parts one after another, each leaving its line in PART.result
CI_STREAM ?=
CI_THREADS ?= 4
ci-stream:
	@for part in $(CI_STREAM); do \
	    start=$$(date +%s); \
	    if [[ " $(CI_PLACED) " == *" $$part "* ]] && ! grep -qs " pass " $(CI_DIR)/flow.result; then \
	        echo "not run, because the flow did not place the slice" > $(CI_DIR)/$$part.log; result=FAIL; \
	    elif $(MAKE) --no-print-directory THREADS=$(CI_THREADS) ci-$$part > $(CI_DIR)/$$part.log 2>&1 < /dev/null; then \
	        result=pass; \
	    else \
	        result=FAIL; \
	    fi; \
	    seconds=$$(($$(date +%s) - start)); \
	    printf "%-18s %-4s %6d s\n" $$part $$result $$seconds > $(CI_DIR)/$$part.result; \
	    echo "$$part: $$result after $$seconds s"; \
	done

# The four tools are named in tools/tools.mk alone, so they are found through its variables.
ci-tools:
	@status=0; \
	for command in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM_4STATE)) $(firstword $(EQUIV)) \
	        signoff verilator $(PYTHON) gzip; do \
	    if command -v $$command > /dev/null; then echo "found $$command"; \
	    else echo "$$command is not installed, and CI cannot install it"; status=1; fi; \
	done; \
	for variable in FLOW_HOME PDK_ROOT; do \
	    if [ -d "$${!variable}" ]; then echo "$$variable is $${!variable}"; \
	    else echo "$$variable does not name a folder, so the platform and kit files cannot be found"; status=1; fi; \
	done; \
	exit $$status

ci-model: model-test model-test-eco

ci-flow: synth-slice slice-global-place

ci-equiv: equiv-slice-placed

ci-floorplan: slice-check

ci-floorplan-faults: $(SLICE_RESULTS)/6_detail_place.odb
	$(PYTHON) tests/floorplan/plant_faults.py --checker scripts/check_floorplan.py --settings flow/slice/settings.tcl \
	    --def $(SLICE_RESULTS)/6_detail_place.def --chains $(SLICE_RESULTS)/scan_chains.txt --work $(CI_DIR)/faults

ci-early-slice: $(SLICE_RESULTS)/6_detail_place.odb
	$(CI_SIGNOFF) signoff/verifier_slice.toml --early $(SLICE_RESULTS)/6_detail_place.def \
	    --out $(BUILD)/signoff/ci.verifier_slice.early

# CI routes no slice, so the top is placed on an abstract of the placed slice.
ci-early-top:
	$(MAKE) --no-print-directory SLICE_ABSTRACT_STAGE=6_detail_place top-place
	$(CI_SIGNOFF) signoff/salado_mv.toml --early $(TOP_RESULTS)/6_detail_place.def --out $(BUILD)/signoff/ci.salado_mv.early

# The floorplan check of the top that ci-early-top placed, and its planted faults and bad inputs
ci-top-floorplan:
	$(MAKE) --no-print-directory SLICE_ABSTRACT_STAGE=6_detail_place top-check
	$(MAKE) --no-print-directory -k selftest-top-floorplan selftest-top-floorplan-inputs \
	  TOP_FLOORPLAN_DEF=$(TOP_RESULTS)/6_detail_place.def TOP_FLOORPLAN_CHAINS=$(TOP_RESULTS)/scan_chains.txt \
	  TOP_FLOORPLAN_SLICE_LEF=$(SLICE_LEF)

# The sign-off command takes the bench's runs only as a list in each level's design description, so
# each list is compared with tb/runs.txt, and the comparison is also run once on a list that lacks a
# run, where it must fail.
DESIGNS := designs/verifier_slice.json design.json
check_runs = $(PYTHON) scripts/check_bench_runs.py --design $(DESIGNS) --runs

ci-runs:
	$(check_runs) tb/runs.txt
	@mkdir -p $(CI_DIR)/runs
	@grep -v '^[[:space:]]*$$' tb/runs.txt | sed '$$d' > $(CI_DIR)/runs/runs_short.txt
	@if $(check_runs) $(CI_DIR)/runs/runs_short.txt > $(CI_DIR)/runs/runs_short.log; then \
	    echo "FAIL runs: the runs check passed on a list that lacks a run"; exit 1; \
	else \
	    echo "the runs check fails as it must on a list that lacks a run"; \
	fi
	@for level in verifier_slice salado_mv verifier_slice.eco salado_mv.eco; do \
	    signoff validate signoff/$$level.toml || exit 1; done
	$(PYTHON) scripts/check_bench_runs.py --design $(ECO_DESIGNS) --runs $(ECO_SRC)/tb/runs.txt
	$(MAKE) --no-print-directory check-eco-designs
	$(MAKE) --no-print-directory selftest-eco-designs

# The spare groups of the placed slice, and the check on a layout that lacks one
ci-spares: $(SLICE_RESULTS)/6_detail_place.odb
	$(MAKE) --no-print-directory check-spares-slice CHECK_SLICE_STAGE=6_detail_place
	$(MAKE) --no-print-directory selftest-spares CHECK_SLICE_STAGE=6_detail_place

# Function checks of one configuration, in three parts with a Verilator build each
# $(1) is the level's name in the part names, $(2) its configuration.
define ci_function_parts
ci-bench-$(1):
	$$(CI_SIGNOFF) $(2) --only lock,design,bench --out $$(BUILD)/signoff/ci.$(basename $(notdir $(2)))

ci-coverage-$(1):
	$$(CI_SIGNOFF) $(2) --only coverage --out $$(BUILD)/signoff/ci.$(basename $(notdir $(2))).coverage

ci-mutants-$(1):
	$$(CI_SIGNOFF) $(2) --only mutants --out $$(BUILD)/signoff/ci.$(basename $(notdir $(2))).mutants
endef

# Release 2.2 is the patched design, so its bench, coverage and mutants are those of the ECO
# configurations, on the patched copies that ci-libs writes before the streams start.
$(eval $(call ci_function_parts,slice,signoff/verifier_slice.eco.toml))
$(eval $(call ci_function_parts,top,signoff/salado_mv.eco.toml))

# Pictures for the documents
# doc/pictures holds scaled copies of the layout pictures that the flow draws, made by this target.
DOC_PICTURES := doc/pictures
.PHONY: doc-pictures
doc-pictures: $(ECO_TOP_RESULTS)/final.png $(TOP_RESULTS)/6_detail_place.png $(ECO_SLICE)/final.png $(SLICE_RESULTS)/6_detail_place.png
	mkdir -p $(DOC_PICTURES)
	convert $(ECO_TOP_RESULTS)/final.png -resize 900x $(DOC_PICTURES)/salado_mv.png
	convert $(ECO_SLICE)/final.png -resize 700x $(DOC_PICTURES)/verifier_slice.png
	convert $(SLICE_RESULTS)/6_detail_place.png -resize 700x $(DOC_PICTURES)/verifier_slice_placed.png
	convert $(TOP_RESULTS)/6_detail_place.png -resize 900x $(DOC_PICTURES)/salado_mv_placed.png
