# Hand-off views of the block, from the databases that sign-off reads

# Release 2.2 hands off the metal-only ECO of both levels.
HANDOFF_RELEASE ?= 2.2
HANDOFF ?= $(BUILD)/handoff
HANDOFF_TOP_RESULTS := $(abspath $(BUILD)/eco/salado_mv)
HANDOFF_SLICE_RESULTS := $(abspath $(BUILD)/eco/verifier_slice)
HANDOFF_STAGE ?= final
HANDOFF_CHECKS := $(abspath $(BUILD)/checks)
HANDOFF_TOP_TARGET := make eco-top
HANDOFF_SLICE_NOTE := after the metal-only ECO

# Names of the runs in runs/README.rst that made the databases. They go into every view's header, so
# they must change with the databases, and the origin is refused while the table lacks either.
HANDOFF_TOP_RUN ?= R16
HANDOFF_SLICE_RUN ?= S22

# The databases are named by absolute path. Make then takes them as given files and never reruns a
# layout stage for the hand-off, even where a stage script is newer than its database.
HANDOFF_TOP := $(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE)
HANDOFF_SLICE := $(HANDOFF_SLICE_RESULTS)/final
HANDOFF_SLICE_VIEWS := $(HANDOFF_SLICE_RESULTS)/views
HANDOFF_SLICE_LEF := $(HANDOFF_SLICE_VIEWS)/verifier_slice.lef
HANDOFF_SLICE_LIBS := $(foreach corner,ss tt ff,$(HANDOFF_SLICE_VIEWS)/verifier_slice_$(corner).lib)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_ORIGIN := $(HANDOFF)/origin.txt
HANDOFF_GROUPS := $(SLICE_INSTANCES) salado_mv

# the top's constraints by mode
HANDOFF_SDC_func := $(ECO_TOP_SDC)
HANDOFF_SDC_shift := $(TOP_SHIFT_SDC)
HANDOFF_SDC_FILES := $(HANDOFF_SDC_func) $(HANDOFF_SDC_func:.sdc=.clocks.sdc) constraints/salado_mv.func.sdc \
  constraints/salado_mv.func.clocks.sdc constraints/salado_mv.shift.sdc constraints/salado_mv.shift.clocks.sdc
comma := ,
handoff_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# A checkout without the databases stops here with their names, before make looks for rules.
HANDOFF_INPUTS := $(addprefix $(HANDOFF_TOP).,odb def gds v spef) $(addprefix $(HANDOFF_SLICE).,odb gds v spef) \
  $(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_LIBS)
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
HANDOFF_MISSING := $(filter-out $(wildcard $(HANDOFF_INPUTS)),$(HANDOFF_INPUTS))
ifneq ($(HANDOFF_MISSING),)
$(error the hand-off needs the final databases and slice views, and these are missing: $(HANDOFF_MISSING); make signoff builds them)
endif
endif

handoff_env = RESULTS=$(HANDOFF_TOP_RESULTS) HANDOFF_STAGE=$(HANDOFF_STAGE) SLICE_LEF=$(HANDOFF_SLICE_LEF) \
  SLICE_LIB=$(firstword $(HANDOFF_SLICE_LIBS)) PNR_THREADS=$(PNR_THREADS)
# $(1) comment style, $(2) title line, $(3) source, $(4) view, then any --note options
handoff_stamp = $(PYTHON) scripts/handoff_files.py stamp --origin $(HANDOFF_ORIGIN) --comment $(1) --title "$(2)" \
  $(5) $(3) $(4)
# $(1) file that must be newer than $(2), $(3) what to run when it is not
handoff_newer = test $(1) -nt $(2) || { echo "handoff: $(1) is older than $(2), run $(3) first"; exit 1; }

# The origin is rewritten only when the runs, the databases or the commit change, and every view
# depends on it, so a hand-off from another commit names that commit.
.PHONY: handoff-origin-force
handoff-origin-force:

$(HANDOFF_ORIGIN): handoff-origin-force
	@$(PYTHON) scripts/handoff_files.py origin --release $(HANDOFF_RELEASE) --runs runs/README.rst \
	  --top-run $(HANDOFF_TOP_RUN) --slice-run $(HANDOFF_SLICE_RUN) \
	  --top-db $(HANDOFF_TOP).odb --slice-db $(HANDOFF_SLICE).odb --out $@

# layouts
$(HANDOFF)/salado_mv.gds: $(HANDOFF_TOP).gds $(HANDOFF_TOP).odb $(HANDOFF_ORIGIN)
	@$(call handoff_newer,$(HANDOFF_TOP).gds,$(HANDOFF_TOP).odb,$(HANDOFF_TOP_TARGET))
	@$(call handoff_newer,$(HANDOFF_TOP).gds,$(HANDOFF_SLICE).gds,$(HANDOFF_TOP_TARGET))
	cp $< $@

# The top was assembled with release 2.0's slice abstract, and the ECO's own must equal it, which the
# ECO top's abstract report states.
HANDOFF_ABSTRACT_REPORT := $(HANDOFF_TOP_RESULTS)/reports/abstract.txt
handoff_abstract = grep -qs "^PASS slice abstract" $(HANDOFF_ABSTRACT_REPORT) \
  || { echo "handoff: $(HANDOFF_ABSTRACT_REPORT) does not show the ECO slice's abstract equal to release 2.0's, run make eco-top"; exit 1; }

$(HANDOFF)/verifier_slice.lef: $(HANDOFF_SLICE_LEF) $(HANDOFF_ABSTRACT_REPORT) $(HANDOFF_ORIGIN)
	@$(handoff_abstract)
	$(call handoff_stamp,hash,verifier_slice abstract that the top was assembled with,$<,$@)

$(HANDOFF)/salado_mv.lef: $(HANDOFF_TOP).odb flow/top/abstract.tcl $(HANDOFF_ORIGIN)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF_WORK)
	$(handoff_env) VIEW_OUT=$(HANDOFF_WORK)/salado_mv.lef $(PNR) -exit flow/top/abstract.tcl \
	  > $(HANDOFF)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }
	$(call handoff_stamp,hash,salado_mv abstract for chip placement and routing,$(HANDOFF_WORK)/salado_mv.lef,$@)

# timing views, one session a corner
$(HANDOFF)/salado_mv_%.lib: $(HANDOFF_TOP).odb $(HANDOFF_TOP).spef flow/top/timing_view.tcl $(HANDOFF_SDC_FILES) \
                            constraints/common.sdc $(HANDOFF_SLICE_LIBS) $(HANDOFF_ORIGIN)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF_WORK)
	$(handoff_env) SDC=$(HANDOFF_SDC_func) SDC_NO_DRIVERS=1 VIEW_CORNER=$(call handoff_corner,$*) \
	  VIEW_OUT=$(HANDOFF_WORK)/salado_mv_$*.lib $(PNR) -exit flow/top/timing_view.tcl \
	  > $(HANDOFF)/logs/view_$*.log 2>&1 || { tail -20 $(HANDOFF)/logs/view_$*.log; exit 1; }
	$(call handoff_stamp,c,salado_mv Liberty view at $(call handoff_corner,$*)$(comma) func mode$(comma) without port driving cells,\
	  $(HANDOFF_WORK)/salado_mv_$*.lib,$@)

# netlists and parasitics
$(HANDOFF)/salado_mv.v: $(HANDOFF_TOP).v $(HANDOFF_ORIGIN)
	$(call handoff_stamp,slash,salado_mv netlist after routing and the timing ECO,$<,$@)

$(HANDOFF)/verifier_slice.v: $(HANDOFF_SLICE).v $(HANDOFF_ORIGIN)
	$(call handoff_stamp,slash,verifier_slice netlist $(HANDOFF_SLICE_NOTE),$<,$@)

handoff_spef_note = --note "ASAP7 has one set of extraction rules$(comma) so this file serves SS$(comma) TT and FF alike."

$(HANDOFF)/salado_mv.spef: $(HANDOFF_TOP).spef $(HANDOFF_ORIGIN)
	$(call handoff_stamp,slash,salado_mv parasitics of the top's own nets,$<,$@,$(handoff_spef_note))

$(HANDOFF)/verifier_slice.spef: $(HANDOFF_SLICE).spef $(HANDOFF_ORIGIN)
	$(call handoff_stamp,slash,verifier_slice parasitics$(comma) read once for each instance by its path,$<,$@,\
	  $(handoff_spef_note))

# scan chains, as the layout flow stitched them
$(HANDOFF)/scan_chains_salado_mv.txt: $(HANDOFF_TOP_RESULTS)/scan_chains.txt $(HANDOFF_ORIGIN)
	$(call handoff_stamp,hash,salado_mv scan chains 0 to 3,$<,$@)

$(HANDOFF)/scan_chains_verifier_slice.txt: $(HANDOFF_SLICE_RESULTS)/scan_chains.txt $(HANDOFF_ORIGIN)
	$(call handoff_stamp,hash,verifier_slice scan chains 0 to 7$(comma) chain k of u_sliceS on scan_in and scan_out 4+8S+k,$<,$@)

# port delay references
# The port delays count from the mean clock arrival at the top's own registers, at the register nearest
# that mean, which a session of the top alone takes at each corner as sign-off does. One session a mode
# and corner writes its two registers, and the table gives every one with the mean and the register's
# early and late arrival.
HANDOFF_REFERENCE_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

$(HANDOFF_WORK)/reference_%.txt: $(HANDOFF_TOP).odb $(HANDOFF_TOP).spef $(HANDOFF_SLICE_LIBS) \
                                 $(HANDOFF_SDC_FILES) constraints/common.sdc scripts/port_reference.tcl
	@mkdir -p $(HANDOFF)/logs $(@D)
	$(handoff_env) REFERENCE_STAGE=$(HANDOFF_STAGE) SDC=$(HANDOFF_SDC_$(firstword $(subst _, ,$*))) \
	  VIEW_CORNER=$(lastword $(subst _, ,$*)) REFERENCE_MODE=$(firstword $(subst _, ,$*)) REFERENCE_OUT=$@.part \
	  $(PNR) -exit scripts/port_reference.tcl > $(HANDOFF)/logs/reference_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/reference_$*.log; exit 1; }
	mv $@.part $@

$(HANDOFF)/port_reference.csv: $(foreach session,$(HANDOFF_REFERENCE_SESSIONS),$(HANDOFF_WORK)/reference_$(session).txt) \
                               $(HANDOFF_ORIGIN)
	{ echo "mode,clock,corner,mean_ps,reference_pin,reference_early_ps,reference_late_ps"; \
	  cat $(filter $(HANDOFF_WORK)/reference_%.txt,$^) | awk '{ printf "%s,%s,%s,%s,%s,%s,%s\n", $$2, $$4, $$3, $$6, $$5, $$7, $$8 }'; } \
	  > $(HANDOFF_WORK)/port_reference.csv
	$(call handoff_stamp,hash,salado_mv port delay references: the register nearest the mean clock arrival at the top's own registers$(comma) by mode and corner,\
	  $(HANDOFF_WORK)/port_reference.csv,$@)

handoff_reference_note = { printf "Port delays on %s count from the mean clock arrival at the registers of the top level, %.1f ps after the %s pin at %s, at register %s.\n", $$4, $$6, $$4, $$3, $$5 }

# constraints by mode
# The committed constraints take their port budgets from the sign-off command's at_mean_arrival.
# The hand-off gets them as the timer reads them on the final database at SS, with every number resolved,
# and names the reference of each corner in its first lines.
$(HANDOFF)/salado_mv.%.sdc: $(HANDOFF_TOP).odb $(HANDOFF_TOP).spef $(HANDOFF_SDC_FILES) \
                            constraints/common.sdc scripts/handoff_sdc.tcl $(HANDOFF_WORK)/reference_%_SS.txt \
                            $(HANDOFF_WORK)/reference_%_FF.txt $(HANDOFF_ORIGIN)
	@mkdir -p $(HANDOFF)/logs $(HANDOFF_WORK)
	$(handoff_env) SDC=$(HANDOFF_SDC_$*) VIEW_OUT=$(HANDOFF_WORK)/salado_mv.$*.sdc \
	  $(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF)/logs/sdc_$*.log; exit 1; }
	cat $(HANDOFF_WORK)/reference_$*_SS.txt $(HANDOFF_WORK)/reference_$*_FF.txt | awk '$(handoff_reference_note)' \
	  > $(HANDOFF_WORK)/salado_mv.$*.notes
	$(call handoff_stamp,hash,salado_mv constraints of the $* mode$(comma) written by the timer from $(HANDOFF_SDC_$*),\
	  $(HANDOFF_WORK)/salado_mv.$*.sdc,$@,--note-file $(HANDOFF_WORK)/salado_mv.$*.notes)

# west-edge pins
# The table is written from the routed DEF and then checked against it, against the abstract and
# against the intended order in flow/top/west_pins.txt. A table that fails is removed.
$(HANDOFF)/west_pins.csv: $(HANDOFF_TOP).def $(HANDOFF)/salado_mv.lef flow/top/west_pins.txt scripts/handoff_pins.py \
                          $(HANDOFF_ORIGIN)
	$(PYTHON) scripts/handoff_pins.py write --def $(HANDOFF_TOP).def --order flow/top/west_pins.txt \
	  --lef $(HANDOFF)/salado_mv.lef --out $@ --header "salado_mv west-edge pins for the RPC engine" \
	  --header "$$(cat $(HANDOFF_ORIGIN))" || { rm -f $@; exit 1; }

# PINS_TABLE names another table to check, such as a copy with a planted fault.
PINS_TABLE ?= $(HANDOFF)/west_pins.csv

.PHONY: handoff-pins-check handoff-selftest
handoff-pins-check:
	$(PYTHON) scripts/handoff_pins.py check --def $(HANDOFF_TOP).def --order flow/top/west_pins.txt \
	  --lef $(HANDOFF)/salado_mv.lef --out $(PINS_TABLE)

handoff-selftest: $(HANDOFF)/west_pins.csv
	$(PYTHON) tests/handoff/plant_pin_faults.py --checker scripts/handoff_pins.py --table $< \
	  --def $(HANDOFF_TOP).def --order flow/top/west_pins.txt --lef $(HANDOFF)/salado_mv.lef --work $(HANDOFF_WORK)/faults

# flat timing by instance
# Setup at SS, and hold at SS and FF, in both modes. Each session writes a report for every slice
# instance and for the top's own logic, and a summary file that it moves into place last.
HANDOFF_SESSIONS := func_SS func_FF shift_SS shift_FF
HANDOFF_SPEFS = $(foreach instance,$(SLICE_INSTANCES),$(instance)=$(HANDOFF_SLICE).spef)

$(HANDOFF)/reports/summary_%.txt: $(HANDOFF_WORK)/reference_%.txt \
                                  $(HANDOFF_TOP).v $(HANDOFF_SLICE).v $(HANDOFF_TOP).spef $(HANDOFF_SLICE).spef \
                                  scripts/handoff_timing.tcl scripts/flat_design.tcl constraints/common.sdc \
                                  $(HANDOFF_SDC_FILES) $(HANDOFF_ORIGIN)
	@mkdir -p $(HANDOFF)/logs $(@D)
	FLAT_DESIGN=salado_mv FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_MACROS="$(CHECK_MACROS)" \
	  FLAT_NETLISTS="$(HANDOFF_TOP).v $(HANDOFF_SLICE).v" FLAT_SDC=$(HANDOFF_SDC_$(firstword $(subst _, ,$*))) \
	  FLAT_SPEF=$(HANDOFF_TOP).spef FLAT_BLOCK_SPEFS="$(HANDOFF_SPEFS)" TIMING_MODE=$(firstword $(subst _, ,$*)) \
	  FLAT_PORT_REFERENCE="$$(awk '{ printf "%s %s ", $$4, $$5 }' $(HANDOFF_WORK)/reference_$*.txt)" \
	  TIMING_DELAYS="$(if $(filter %_SS,$*),max min,min)" TIMING_REPORTS=$(@D) HANDOFF_ORIGIN="$$(cat $(HANDOFF_ORIGIN))" \
	  $(PNR) -exit scripts/handoff_timing.tcl > $(HANDOFF)/logs/timing_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/timing_$*.log; exit 1; }

# The clock insertion and port budget reports come from the own checks of make signoff (check-clock,
# check-flat), which must be newer than both databases. They are sorted into one folder per instance.
HANDOFF_CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach group,$(HANDOFF_GROUPS),$(HANDOFF_CHECKS)/clock/$(corner)/$(group).rpt))
HANDOFF_PORT_TABLES := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_CHECKS)/flat/$(session)_ports.txt)

$(HANDOFF)/reports/summary.txt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/reports/summary_$(session).txt) \
                                $(HANDOFF_CLOCK_REPORTS) $(HANDOFF_PORT_TABLES) $(HANDOFF_CHECKS)/check-clock.txt \
                                $(HANDOFF_CHECKS)/check-flat.txt $(HANDOFF_ORIGIN)
	@for report in $(HANDOFF_CLOCK_REPORTS) $(HANDOFF_PORT_TABLES) $(HANDOFF_CHECKS)/check-clock.txt \
	    $(HANDOFF_CHECKS)/check-flat.txt; do \
	  for database in $(HANDOFF_TOP).odb $(HANDOFF_SLICE).odb; do \
	    $(call handoff_newer,$$report,$$database,make check-clock check-flat); \
	  done; \
	done
	for corner in SS FF; do for group in $(HANDOFF_GROUPS); do \
	  $(call handoff_stamp,hash,$$group: clk insertion at $$corner from the own check check-clock,\
	    $(HANDOFF_CHECKS)/clock/$$corner/$$group.rpt,$(@D)/$$group/clock_$$corner.rpt) || exit 1; \
	done; done
	for session in $(HANDOFF_SESSIONS); do for instance in $(SLICE_INSTANCES); do \
	  { head -2 $(HANDOFF_CHECKS)/flat/$${session}_ports.txt; \
	    grep "^$$instance " $(HANDOFF_CHECKS)/flat/$${session}_ports.txt; } > $(HANDOFF_WORK)/ports.txt || exit 1; \
	  $(call handoff_stamp,hash,$$instance: port budget margins of $$session from the own check check-flat,\
	    $(HANDOFF_WORK)/ports.txt,$(@D)/$$instance/ports_$$session.txt) || exit 1; \
	done; done
	$(call handoff_stamp,hash,verdicts of the own check check-clock,$(HANDOFF_CHECKS)/check-clock.txt,$(@D)/check-clock.txt)
	$(call handoff_stamp,hash,verdicts of the own check check-flat,$(HANDOFF_CHECKS)/check-flat.txt,$(@D)/check-flat.txt)
	$(PYTHON) scripts/handoff_files.py summary --origin $(HANDOFF_ORIGIN) --dir $(@D) --groups $(HANDOFF_GROUPS) \
	  --timing $(filter %.txt,$(filter $(@D)/summary_%,$^)) --out $@

# partition budgets
# The table is built under the check folder from the flat check of make signoff, which must be newer
# than both databases, with the runs that the hand-off names. The committed doc/budgets.rst must hold
# the same table, and make budget-doc writes it when it does not.
HANDOFF_BUDGET_DOC = doc/budgets.rst

.PHONY: handoff-budgets
handoff-budgets: $(HANDOFF_ORIGIN)
	@for report in $(HANDOFF_PORT_TABLES); do \
	  for database in $(HANDOFF_TOP).odb $(HANDOFF_SLICE).odb; do \
	    $(call handoff_newer,$$report,$$database,make check-flat); \
	  done; \
	done
	@mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory budget-table \
	  BUDGET_RUNS="$(HANDOFF_SLICE_RUN) and $(HANDOFF_TOP_RUN)"
	$(MAKE) --no-print-directory check-budget-doc BUDGET_DOC=$(HANDOFF_BUDGET_DOC)
	$(call handoff_stamp,hash,salado_mv partition budgets from make budget-table,$(HANDOFF_CHECKS)/budgets.csv,\
	  $(HANDOFF)/budgets.csv)

HANDOFF_VIEWS := salado_mv.gds verifier_slice.lef salado_mv.lef $(foreach corner,ss tt ff,salado_mv_$(corner).lib) \
  salado_mv.v verifier_slice.v salado_mv.spef verifier_slice.spef salado_mv.func.sdc salado_mv.shift.sdc port_reference.csv \
  west_pins.csv scan_chains_salado_mv.txt scan_chains_verifier_slice.txt reports/summary.txt

# Once the views stand, they are read back as integration reads them, their port arcs are held against
# flat timing, and the checks of the pin table, the read-back and the arc comparison each fail on views
# with planted faults. Their reports stay under work/.
.PHONY: handoff handoff-checks
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) handoff-budgets
	@start=$$(date +%s); $(MAKE) --no-print-directory handoff-checks; status=$$?; \
	  echo "hand-off checks took $$(($$(date +%s) - start)) s"; exit $$status
	$(PYTHON) scripts/handoff_files.py manifest --origin $(HANDOFF_ORIGIN) --dir $(HANDOFF) \
	  --skip logs work MANIFEST.txt --out $(HANDOFF)/MANIFEST.txt
	@echo "hand-off views in $(HANDOFF): $$(cat $(HANDOFF_ORIGIN))"

handoff-checks:
	$(MAKE) --no-print-directory handoff-readback
	$(MAKE) --no-print-directory handoff-arcs
	$(MAKE) --no-print-directory handoff-selftest
	$(MAKE) --no-print-directory handoff-readback-selftest
	$(MAKE) --no-print-directory handoff-arcs-selftest
