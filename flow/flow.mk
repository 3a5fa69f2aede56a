# Layout stages of the slice and the top

PNR ?= openroad -no_init -no_splash
OPENROAD ?= openroad
PNR_THREADS := $(if $(filter 4 8,$(THREADS)),$(THREADS),8)

SLICE_RESULTS := $(BUILD)/verifier_slice
SLICE_NETLIST ?= $(BUILD)/synth/verifier_slice/netlist.v
SLICE_SDC ?= constraints/verifier_slice.func.sdc
SLICE_SHIFT_SDC ?= constraints/verifier_slice.shift.sdc
SLICE_ECO_FIXES ?= flow/slice/eco_fixes.txt
SLICE_ECO_PARASITICS ?= $(wildcard $(BUILD)/signoff/verifier_slice/parasitics)
SLICE_SCRIPTS := flow/slice/settings.tcl flow/common/libraries.tcl flow/common/design.tcl
SLICE_TIMING := $(SLICE_SDC) $(SLICE_SHIFT_SDC) constraints/verifier_slice.func.clocks.sdc \
  constraints/verifier_slice.shift.clocks.sdc constraints/common.sdc flow/common/modes.tcl flow/common/port_reference.tcl \
  flow/common/report.tcl

slice_env = RESULTS=$(SLICE_RESULTS) NETLIST=$(SLICE_NETLIST) SDC=$(SLICE_SDC) SHIFT_SDC=$(SLICE_SHIFT_SDC) \
  ECO_FIXES=$(SLICE_ECO_FIXES) ECO_PARASITICS=$(SLICE_ECO_PARASITICS) PNR_THREADS=$(PNR_THREADS)

# Each stage reads the database of the stage before it, so a change to one
# script reruns that stage and the ones after it.
define slice_stage
$(SLICE_RESULTS)/$(1).odb: flow/slice/$(2).tcl $(3) $(SLICE_SCRIPTS)
	@mkdir -p $(SLICE_RESULTS)/logs
	$(slice_env) $(PNR) -exit flow/slice/$(2).tcl 2>&1 | tee $(SLICE_RESULTS)/logs/$(1).log; \
	  test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call slice_stage,1_floorplan,floorplan,$(SLICE_NETLIST) flow/slice/pins.tcl))
$(eval $(call slice_stage,2_taps,taps,$(SLICE_RESULTS)/1_floorplan.odb flow/common/taps.tcl))
$(eval $(call slice_stage,3_grid,grid,$(SLICE_RESULTS)/2_taps.odb))
$(eval $(call slice_stage,4_scan_swap,scan_swap,$(SLICE_RESULTS)/3_grid.odb flow/common/scan_swap.tcl))
$(eval $(call slice_stage,5_global_place,global_place,$(SLICE_RESULTS)/4_scan_swap.odb $(SLICE_SDC) \
  flow/common/scan_stitch.tcl flow/common/report.tcl))
$(eval $(call slice_stage,6_detail_place,detail_place,$(SLICE_RESULTS)/5_global_place.odb $(SLICE_SDC) \
  flow/common/report.tcl))

# clock tree to final database
$(eval $(call slice_stage,7_cts,clock_tree,$(SLICE_RESULTS)/6_detail_place.odb $(SLICE_SDC) \
  flow/common/clock_report.tcl flow/common/clock_balance.tcl))
$(eval $(call slice_stage,8_repair,clock_repair,$(SLICE_RESULTS)/7_cts.odb $(SLICE_TIMING) \
  flow/common/clock_report.tcl flow/common/clock_balance.tcl))
$(eval $(call slice_stage,9_global_route,global_route,$(SLICE_RESULTS)/8_repair.odb $(SLICE_TIMING)))
$(eval $(call slice_stage,10_detail_route,detail_route,$(SLICE_RESULTS)/9_global_route.odb flow/common/report.tcl))
$(eval $(call slice_stage,11_route_repair,route_repair,$(SLICE_RESULTS)/10_detail_route.odb $(SLICE_TIMING) \
  flow/common/eco_round.tcl flow/common/clock_balance.tcl))
$(eval $(call slice_stage,12_fill,fill,$(SLICE_RESULTS)/11_route_repair.odb flow/common/report.tcl))
$(eval $(call slice_stage,final,final,$(SLICE_RESULTS)/12_fill.odb $(SLICE_TIMING) flow/common/clock_report.tcl))
$(eval $(call slice_stage,13_eco,eco,$(SLICE_RESULTS)/final.odb $(SLICE_ECO_FIXES) $(SLICE_TIMING) \
  flow/common/eco_round.tcl))

$(SLICE_RESULTS)/%.png: $(SLICE_RESULTS)/%.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(SLICE_RESULTS) STAGE=$* SETTINGS=flow/slice/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE_RESULTS)/logs/$*_picture.log 2>&1

# GDS
# The cells keep their own layouts as instances. The fakeram macros have no
# GDS in the platform and stay empty cells, as black boxes.
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
SLICE_MACROS := $(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/slice/settings.tcl)
SLICE_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach macro,$(SLICE_MACROS),$(ASAP7_PLATFORM)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach flavor,L SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(SLICE_RESULTS)/final.gds: $(SLICE_RESULTS)/final.odb flow/common/stream_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $(SLICE_RESULTS)/final.def \
	  --tech $(ASAP7_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(SLICE_LEFS)) \
	  $(addprefix --gds ,$(SLICE_CELL_GDS)) --black-box 'fakeram_*' --out $@ \
	  > $(SLICE_RESULTS)/logs/gds.log 2>&1 || { cat $(SLICE_RESULTS)/logs/gds.log; exit 1; }

# Abstract and timing views for the top
# The LEF follows the routed slice. SLICE_ABSTRACT_STAGE=6_detail_place gives
# the top an early one before the slice is routed. Each Liberty view is
# written in a session of its own corner.
SLICE_ABSTRACT_STAGE ?= final
SLICE_VIEWS := $(SLICE_RESULTS)/views
SLICE_VIEW_LIBS := $(foreach corner,ss tt ff,$(SLICE_VIEWS)/verifier_slice_$(corner).lib)

$(SLICE_VIEWS)/verifier_slice.lef: $(SLICE_RESULTS)/$(SLICE_ABSTRACT_STAGE).odb flow/slice/abstract.tcl
	$(slice_env) ABSTRACT_STAGE=$(SLICE_ABSTRACT_STAGE) $(PNR) -exit flow/slice/abstract.tcl \
	  > $(SLICE_RESULTS)/logs/abstract.log 2>&1

$(SLICE_VIEWS)/verifier_slice_%.lib: $(SLICE_RESULTS)/final.odb flow/slice/timing_view.tcl $(SLICE_SDC) \
                                     constraints/common.sdc $(SLICE_SCRIPTS)
	@mkdir -p $(@D)
	$(slice_env) SDC_NO_DRIVERS=1 VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(PNR) -exit flow/slice/timing_view.tcl \
	  > $(SLICE_RESULTS)/logs/view_$*.log 2>&1 || { tail -20 $(SLICE_RESULTS)/logs/view_$*.log; exit 1; }

.PHONY: slice-floorplan slice-global-place slice-place slice-picture slice-abstract slice-check slice-early place
.PHONY: slice-cts slice-route slice-final slice-gds slice-views slice-eco

slice-floorplan: $(SLICE_RESULTS)/1_floorplan.odb

slice-global-place: $(SLICE_RESULTS)/5_global_place.odb

slice-place: $(SLICE_RESULTS)/6_detail_place.odb

slice-picture: $(SLICE_RESULTS)/6_detail_place.png $(SLICE_RESULTS)/final.png

slice-abstract: $(SLICE_VIEWS)/verifier_slice.lef

slice-cts: $(SLICE_RESULTS)/8_repair.odb

slice-route: $(SLICE_RESULTS)/11_route_repair.odb

slice-final: $(SLICE_RESULTS)/final.odb

slice-gds: $(SLICE_RESULTS)/final.gds

slice-views: $(SLICE_VIEWS)/verifier_slice.lef $(SLICE_VIEW_LIBS)

slice-eco: $(SLICE_RESULTS)/13_eco.odb

slice-check: $(SLICE_RESULTS)/6_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/slice/settings.tcl \
	  --def $(SLICE_RESULTS)/6_detail_place.def --chains $(SLICE_RESULTS)/scan_chains.txt

slice-early: $(SLICE_RESULTS)/6_detail_place.odb
	signoff run signoff/verifier_slice.toml --early $(SLICE_RESULTS)/6_detail_place.def \
	  --out $(BUILD)/signoff/slice_early

place: slice-place

-include flow/top.mk
