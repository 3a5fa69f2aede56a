# Functional ECO of the slice on its routed database
#
# The start is the slice as make built it from this checkout
# ($(SLICE_RESULTS)/final.odb), copied and never written. The changed
# registers' cones come from the patched RTL's netlist, and the edit session
# places, stitches, clocks and routes them. The flow's own fill and final
# stages, GDS, pictures and views then run on the ECO folder, so the ECO's
# repair stage takes the name that the fill stage reads (11_route_repair).

ECO_SLICE ?= $(BUILD)/eco/verifier_slice
ECO_SLICE_NETLIST ?= $(SYNTH_SLICE_ECO)/netlist.v
ECO_CHANGED := $(ECO_CHANGED_REGISTERS)
ECO_LIBERTY := $(foreach group,AO OA SIMPLE,$(foreach vt,LVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
  $(foreach vt,LVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)
ECO_LEFS := $(foreach flavor,L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS),$(ASAP7_PLATFORM)/lef/$(macro).lef)

eco_slice_env = RESULTS=$(ECO_SLICE) NETLIST=$(ECO_SLICE_NETLIST) SDC=$(SLICE_SDC) SHIFT_SDC=$(SLICE_SHIFT_SDC) \
  PNR_THREADS=$(PNR_THREADS) ECO_CONES=$(ECO_SLICE)/eco_cones.tcl ECO_FLOPS=$(ECO_SLICE)/eco_flops.txt \
  ECO_START_CHAINS=$(ECO_SLICE)/start_chains.txt

# An empty list of changed registers ends the ECO here.
eco_has_changes = grep -q "^[^\#[:space:]]" $(ECO_CHANGED)
ECO_NONE = no changed register in $(ECO_CHANGED), so the slice ECO has nothing to do

# start
# The routed slice and the netlist it was built from are taken as they stand
# once they exist. A prerequisite on them would let make build them again
# whenever a file of the checkout is newer.
ECO_SLICE_START := $(if $(wildcard $(SLICE_RESULTS)/final.odb),,$(SLICE_RESULTS)/final.odb) \
  $(if $(wildcard $(ECO_START_NETLIST)),,$(ECO_START_NETLIST))

$(ECO_SLICE)/eco_0_start.odb: $(ECO_SLICE_START)
	@mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	cp $(SLICE_RESULTS)/final.odb $@
	cp $(SLICE_RESULTS)/final.def $(ECO_SLICE)/eco_0_start.def
	cp $(SLICE_RESULTS)/final.v $(ECO_SLICE)/start.v
	cp $(ECO_START_NETLIST) $(ECO_SLICE)/start_synth.v
	cp $(SLICE_RESULTS)/scan_chains.txt $(ECO_SLICE)/start_chains.txt
	cp $(SLICE_RESULTS)/reports/final.sinks.txt $(ECO_SLICE)/reports/start.sinks.txt

# cones
# The start's synthesized netlist must hold the same registers as its routed
# netlist, which shows that the changed registers were found against the
# netlist that the layout was built from.
$(ECO_SLICE)/eco_cones.tcl: scripts/eco_cones.py $(ECO_SLICE)/eco_0_start.odb $(ECO_CHANGED)
	@$(eco_has_changes) || { echo "eco: $(ECO_NONE)"; exit 1; }
	$(PYTHON) scripts/eco_cones.py --layout $(ECO_SLICE)/start.v --new $(ECO_SLICE_NETLIST) --changed $(ECO_CHANGED) \
	  --reference $(ECO_SLICE)/start_synth.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --tcl $@ --flops $(ECO_SLICE)/eco_flops.txt --report $(ECO_SLICE)/reports/eco_cones.txt

# edit session: cones, placement, scan, clock and route, one database each
$(ECO_SLICE)/eco_6_route.odb: $(ECO_SLICE)/eco_cones.tcl flow/slice/eco_edit.tcl flow/slice/eco_place.tcl \
                              flow/slice/eco_scan.tcl flow/slice/eco_clock.tcl flow/slice/eco_route.tcl \
                              flow/common/eco_round.tcl $(SLICE_SCRIPTS) \
                              $(SLICE_TIMING)
	$(eco_slice_env) $(PNR) -exit flow/slice/eco_edit.tcl 2>&1 | tee $(ECO_SLICE)/logs/eco_edit.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(foreach stage,eco_1_cones eco_2_place eco_3_scan eco_4_clock eco_5_repair,$(ECO_SLICE)/$(stage).odb): $(ECO_SLICE)/eco_6_route.odb ;

# repair on the extracted ECO route, then the flow's fill and final stages
$(ECO_SLICE)/11_route_repair.odb: $(ECO_SLICE)/eco_6_route.odb flow/slice/eco_repair.tcl flow/slice/eco_route.tcl $(SLICE_TIMING) \
                                  flow/common/clock_report.tcl
	$(eco_slice_env) $(PNR) -exit flow/slice/eco_repair.tcl 2>&1 | tee $(ECO_SLICE)/logs/eco_repair.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO_SLICE)/12_fill.odb: $(ECO_SLICE)/11_route_repair.odb flow/slice/fill.tcl
	$(eco_slice_env) $(PNR) -exit flow/slice/fill.tcl 2>&1 | tee $(ECO_SLICE)/logs/12_fill.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/12_fill.odb flow/slice/final.tcl $(SLICE_TIMING) flow/common/clock_report.tcl
	$(eco_slice_env) $(PNR) -exit flow/slice/final.tcl 2>&1 | tee $(ECO_SLICE)/logs/final.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb flow/common/stream_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $(ECO_SLICE)/final.def \
	  --tech $(ASAP7_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(SLICE_LEFS)) \
	  $(addprefix --gds ,$(SLICE_CELL_GDS)) --black-box 'fakeram_*' --out $@ \
	  > $(ECO_SLICE)/logs/gds.log 2>&1 || { cat $(ECO_SLICE)/logs/gds.log; exit 1; }

$(ECO_SLICE)/%.png: $(ECO_SLICE)/%.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(ECO_SLICE) STAGE=$* SETTINGS=flow/slice/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(ECO_SLICE)/logs/$*_picture.log 2>&1

# views for the top, each corner's Liberty in a session of its own
ECO_SLICE_VIEWS := $(ECO_SLICE)/views

$(ECO_SLICE_VIEWS)/verifier_slice.lef: $(ECO_SLICE)/final.odb flow/slice/abstract.tcl
	$(eco_slice_env) ABSTRACT_STAGE=final $(PNR) -exit flow/slice/abstract.tcl > $(ECO_SLICE)/logs/abstract.log 2>&1 \
	  || { tail -20 $(ECO_SLICE)/logs/abstract.log; exit 1; }

$(ECO_SLICE_VIEWS)/verifier_slice_%.lib: $(ECO_SLICE)/final.odb flow/slice/timing_view.tcl $(SLICE_SDC) \
                                         constraints/common.sdc $(SLICE_SCRIPTS)
	@mkdir -p $(@D)
	$(eco_slice_env) SDC_NO_DRIVERS=1 VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) -exit flow/slice/timing_view.tcl \
	  > $(ECO_SLICE)/logs/view_$*.log 2>&1 || { tail -20 $(ECO_SLICE)/logs/view_$*.log; exit 1; }

# picture of the final layout with the cells that the ECO added highlighted
$(ECO_SLICE)/eco_added.txt: $(ECO_SLICE)/reports/eco_changes.txt
	awk '/^added cells:/ { listed = 1; next } listed && NF { print $$1 }' $< | sed 's/\\//g' > $@
	@test -s $@ || { echo "no added cells in $<"; rm -f $@; exit 1; }

$(ECO_SLICE)/eco_cells.png: $(ECO_SLICE)/final.odb $(ECO_SLICE)/eco_added.txt flow/slice/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(ECO_SLICE) STAGE=final SETTINGS=flow/slice/settings.tcl \
	  ECO_CELLS=$(ECO_SLICE)/eco_added.txt PICTURE=$@ \
	  $(OPENROAD) -gui -no_init -no_splash flow/slice/eco_picture.tcl > $(ECO_SLICE)/logs/eco_cells_picture.log 2>&1

# cells and nets that the ECO changed, with the clock sinks and chains before and after
$(ECO_SLICE)/reports/eco_changes.txt: $(ECO_SLICE)/final.odb scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py --start $(ECO_SLICE)/eco_0_start.def --final $(ECO_SLICE)/final.def \
	  --start-sinks $(ECO_SLICE)/reports/start.sinks.txt --final-sinks $(ECO_SLICE)/reports/final.sinks.txt \
	  --start-chains $(ECO_SLICE)/start_chains.txt --final-chains $(ECO_SLICE)/scan_chains.txt --report $@

.PHONY: eco-slice eco-slice-layout eco-slice-cones eco-slice-route eco-slice-views eco-slice-scan
eco-slice-cones: $(ECO_SLICE)/eco_cones.tcl

eco-slice-route: $(ECO_SLICE)/eco_6_route.odb

eco-slice-views: $(ECO_SLICE_VIEWS)/verifier_slice.lef $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/verifier_slice_$(corner).lib)

eco-slice-layout: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.gds $(ECO_SLICE)/final.png $(ECO_SLICE)/eco_2_place.png \
                  eco-slice-views $(ECO_SLICE)/reports/eco_changes.txt

eco-slice: $(ECO_CHANGED)
	@if $(eco_has_changes); then \
	  $(MAKE) --no-print-directory eco-slice-layout; \
	else \
	  echo "eco: $(ECO_NONE), and $(SLICE_RESULTS)/final.odb stands as the slice"; \
	fi

# scan shift through the ECO's chains, with the own check of scripts/checks.mk
eco-slice-scan: $(ECO_SLICE)/final.odb
	$(MAKE) --no-print-directory check-scan-slice CHECK_SLICE=$(ECO_SLICE) SCAN_SLICE_WORK=$(BUILD)/eco/checks/scan_slice
