# Top of the ECO

# The top's RTL does not change in a slice ECO, so the top starts from its routed database after its own
# timing ECO ($(TOP_RESULTS)/12_eco) and is timed again with the views of the ECO slice. The layout stays
# the start's unless that timing calls for a round of repair, and the GDS takes the ECO slice's layout
# either way. The start's files are named by absolute path, so that make never rebuilds them from here.
ECO_TOP_RESULTS ?= $(BUILD)/eco/salado_mv
ECO_TOP_STAGE := final
ECO_TOP_START_STAGE ?= 12_eco
ECO_TOP_START := $(abspath $(TOP_RESULTS))/$(ECO_TOP_START_STAGE)
ECO_TOP_CHAINS := $(abspath $(TOP_RESULTS))/scan_chains.txt
ECO_TOP_START_LEF := $(abspath $(SLICE_LEF))
ECO_TOP_SLICE_VIEWS := $(ECO_SLICE)/views
ECO_TOP_SLICE_LEF := $(ECO_TOP_SLICE_VIEWS)/verifier_slice.lef
ECO_TOP_SLICE_LIBS := $(foreach corner,ss tt ff,$(ECO_TOP_SLICE_VIEWS)/verifier_slice_$(corner).lib)
ECO_TOP_SLICE_GDS := $(ECO_SLICE)/final.gds
ECO_TOP_FINAL := $(ECO_TOP_RESULTS)/$(ECO_TOP_STAGE)
ECO_TOP_TIMING := $(ECO_TOP_RESULTS)/reports/start.views.txt
ECO_TOP_SCRIPTS := $(TOP_SCRIPTS) $(TOP_BUDGETS) flow/top/corners.tcl flow/top/clocks.tcl flow/top/hold.tcl \
  flow/common/modes.tcl flow/common/port_reference.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SDC:.sdc=.clocks.sdc) \
  $(TOP_SHIFT_SDC:.sdc=.clocks.sdc) constraints/common.sdc

# ECO_TOP_REPAIR=always runs the round of repair even where the timing asks for none.
ECO_TOP_REPAIR ?= auto

eco_top_env = RESULTS=$(ECO_TOP_RESULTS) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) SLICE_LEF=$(ECO_TOP_SLICE_LEF) \
  SLICE_LIB=$(firstword $(ECO_TOP_SLICE_LIBS)) ECO_START_STAGE=start PNR_THREADS=$(PNR_THREADS)

.PHONY: eco-top eco-top-layout eco-top-timing

eco-top-layout: $(ECO_TOP_FINAL).gds

eco-top-timing: $(ECO_TOP_TIMING)

eco-top: $(ECO_CHANGED)
	@if $(eco_has_changes); then \
	  $(MAKE) --no-print-directory eco-top-layout; \
	else \
	  echo "eco: $(ECO_NONE), and $(ECO_TOP_START).odb stands as the top"; \
	fi

# start: the routed top as it stands
$(ECO_TOP_RESULTS)/start.odb: $(addprefix $(ECO_TOP_START).,odb def v spef) $(ECO_TOP_CHAINS)
	@mkdir -p $(@D)/logs $(@D)/reports
	for kind in def v spef; do cp $(ECO_TOP_START).$$kind $(@D)/start.$$kind || exit 1; done
	cp $(ECO_TOP_CHAINS) $(@D)/scan_chains.txt
	cp $(ECO_TOP_START).odb $@

$(ECO_TOP_RESULTS)/start.def $(ECO_TOP_RESULTS)/start.v $(ECO_TOP_RESULTS)/start.spef: $(ECO_TOP_RESULTS)/start.odb

# The top was assembled with the start slice's abstract, which its database still holds. The ECO keeps
# the slice's outline and pins, so its abstract must not differ in anything but the comment lines.
$(ECO_TOP_RESULTS)/reports/abstract.txt: $(ECO_TOP_SLICE_LEF) $(ECO_TOP_START_LEF) $(ECO_TOP_RESULTS)/start.odb
	@if diff <(grep -v "^#" $(ECO_TOP_START_LEF)) <(grep -v "^#" $(ECO_TOP_SLICE_LEF)) > $@.diff; then \
	  echo "PASS slice abstract: $(ECO_TOP_SLICE_LEF) equals $(ECO_TOP_START_LEF), which the top was assembled with" \
	    | tee $@; \
	else \
	  echo "FAIL slice abstract: $(ECO_TOP_SLICE_LEF) differs from $(ECO_TOP_START_LEF), which the top was assembled with"; \
	  head -n 8 $@.diff; rm -f $@; exit 1; \
	fi

# timing with the slice ECO's views
$(ECO_TOP_TIMING): $(ECO_TOP_RESULTS)/start.odb $(ECO_TOP_RESULTS)/start.spef $(ECO_TOP_SLICE_LIBS) \
                   $(ECO_TOP_RESULTS)/reports/abstract.txt flow/top/eco_timing.tcl $(ECO_TOP_SCRIPTS)
	$(eco_top_env) ECO_TIMING_OUT=$@.part $(PNR) -exit flow/top/eco_timing.tcl > $(ECO_TOP_RESULTS)/logs/start_views.log 2>&1 \
	  || { tail -20 $(ECO_TOP_RESULTS)/logs/start_views.log; rm -f $@.part; exit 1; }
	mv $@.part $@
	@cat $@

# The final database is the start's own where the timing report needs no ECO, and otherwise that of a
# round of repair on it. A round that fails removes the database that it may have saved.
$(ECO_TOP_FINAL).odb: $(ECO_TOP_TIMING) flow/top/eco_repair.tcl flow/top/drc.tcl flow/top/fences.tcl
	@case "$(ECO_TOP_REPAIR)" in auto|always) ;; *) echo "ECO_TOP_REPAIR is auto or always"; exit 1;; esac
	@grep -qE "^top ECO: (not needed|needed for)" $< || { echo "$< gives no verdict on a top ECO"; exit 1; }
	@if [ "$(ECO_TOP_REPAIR)" = auto ] && grep -q "^top ECO: not needed" $<; then \
	  echo "top ECO not needed, $(ECO_TOP_STAGE) is the start's $(ECO_TOP_START_STAGE)"; \
	  for kind in def v spef odb; do cp $(ECO_TOP_RESULTS)/start.$$kind $(ECO_TOP_FINAL).$$kind || exit 1; done; \
	  grep "^top ECO" $< > $(ECO_TOP_RESULTS)/reports/$(ECO_TOP_STAGE).origin.txt; \
	else \
	  grep "^top ECO" $<; \
	  $(eco_top_env) ECO_STAGE=$(ECO_TOP_STAGE) $(PNR) -exit flow/top/eco_repair.tcl 2>&1 \
	    | tee $(ECO_TOP_RESULTS)/logs/$(ECO_TOP_STAGE).log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $(ECO_TOP_FINAL).odb; exit 1; }; \
	  echo "round of repair on the start's $(ECO_TOP_START_STAGE) ($(ECO_TOP_REPAIR)), $$(grep "^top ECO" $<)" \
	    > $(ECO_TOP_RESULTS)/reports/$(ECO_TOP_STAGE).origin.txt; \
	fi

$(ECO_TOP_FINAL).def $(ECO_TOP_FINAL).v $(ECO_TOP_FINAL).spef: $(ECO_TOP_FINAL).odb

# GDS with the slice ECO's layout merged in
$(ECO_TOP_FINAL).gds: $(ECO_TOP_FINAL).odb flow/top/stream.py $(ECO_TOP_SLICE_GDS) $(ECO_TOP_SLICE_LEF)
	$(GDS_PYTHON) flow/top/stream.py --def $(ECO_TOP_FINAL).def --tech $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_PLATFORM)/lef/fakeram_256x64.lef $(ECO_TOP_SLICE_LEF) \
	  --gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    $(ECO_TOP_SLICE_GDS) \
	  --empty 'fakeram_.*' --out $@ > $(ECO_TOP_RESULTS)/logs/$(ECO_TOP_STAGE)_gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP_RESULTS)/logs/$(ECO_TOP_STAGE)_gds.log; exit 1; }
	@tail -1 $(ECO_TOP_RESULTS)/logs/$(ECO_TOP_STAGE)_gds.log
