# Layout stages of the top, floorplan to detailed placement

TOP_RESULTS ?= $(BUILD)/salado_mv
TOP_NETLIST ?= $(BUILD)/synth/salado_mv/netlist.v
TOP_SDC ?= constraints/salado_mv.func.sdc
SLICE_VIEWS ?= $(BUILD)/verifier_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/verifier_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/verifier_slice_ss.lib
SLICE_SINKS ?= $(SLICE_RESULTS)/reports/final.sinks.txt
TOP_SCRIPTS := flow/top/settings.tcl flow/top/fences.tcl flow/common/libraries.tcl flow/common/design.tcl
TOP_BUDGETS := constraints/salado_mv.budgets.sdc flow/top/budgets.tcl
TOP_TIMING := $(TOP_SDC) $(TOP_SDC:.sdc=.clocks.sdc) constraints/common.sdc $(wildcard $(SLICE_LIB)) flow/top/report.tcl $(TOP_BUDGETS)

top_env = RESULTS=$(TOP_RESULTS) NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) SLICE_LEF=$(SLICE_LEF) \
  SLICE_LIB=$(SLICE_LIB) SLICE_SINKS=$(SLICE_SINKS) PNR_THREADS=$(PNR_THREADS) STAGE=$(1)

define top_stage
$(TOP_RESULTS)/$(1).odb: flow/top/$(2).tcl $(3) $(TOP_SCRIPTS)
	@mkdir -p $(TOP_RESULTS)/logs
	$(call top_env,$(1)) $(PNR) -exit flow/top/$(2).tcl 2>&1 | tee $(TOP_RESULTS)/logs/$(1).log; \
	  test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST) $(SLICE_LEF) flow/top/west_pins.txt))
$(eval $(call top_stage,2_taps,taps,$(TOP_RESULTS)/1_floorplan.odb flow/common/taps.tcl))
$(eval $(call top_stage,3_grid,grid,$(TOP_RESULTS)/2_taps.odb))
$(eval $(call top_stage,4_scan_swap,scan_swap,$(TOP_RESULTS)/3_grid.odb flow/common/scan_swap.tcl))
$(eval $(call top_stage,5_global_place,global_place,$(TOP_RESULTS)/4_scan_swap.odb $(TOP_TIMING) \
  flow/common/scan_stitch.tcl))
$(eval $(call top_stage,6_detail_place,detail_place,$(TOP_RESULTS)/5_global_place.odb $(TOP_TIMING)))

$(TOP_RESULTS)/%.png: $(TOP_RESULTS)/%.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/$*.def PICTURE=$@ SLICE_LEF=$(SLICE_LEF) \
	  $(OPENROAD) -gui -no_init -no_splash flow/top/picture.tcl > $(TOP_RESULTS)/logs/$*_picture.log 2>&1

.PHONY: top-floorplan top-global-place top-place top-picture top-early

top-floorplan: $(TOP_RESULTS)/1_floorplan.odb

top-global-place: $(TOP_RESULTS)/5_global_place.odb

top-place: $(TOP_RESULTS)/6_detail_place.odb

top-picture: $(TOP_RESULTS)/5_global_place.png $(TOP_RESULTS)/6_detail_place.png

top-early: $(TOP_RESULTS)/6_detail_place.odb
	signoff run signoff/salado_mv.toml --early $(TOP_RESULTS)/6_detail_place.def --out $(BUILD)/signoff/top_early

place: top-place

# Layout stages of the top, clock trees to GDS, and the ECO on the routed database

TOP_SHIFT_SDC ?= constraints/salado_mv.shift.sdc
# From release 2.2 the AXI reset pin gates BVALID and RVALID, and the metal-only top takes its own functional constraints.
ECO_TOP_SDC ?= constraints/salado_mv.eco.func.sdc
SLICE_GDS ?= $(BUILD)/verifier_slice/final.gds
TOP_VIEWS := $(wildcard $(SLICE_VIEWS)/verifier_slice_*.lib)
TOP_MODES := $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SDC:.sdc=.clocks.sdc) $(TOP_SHIFT_SDC:.sdc=.clocks.sdc) \
  constraints/common.sdc $(TOP_VIEWS) flow/top/corners.tcl flow/common/port_reference.tcl \
  flow/common/modes.tcl flow/common/report.tcl $(TOP_BUDGETS)
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
GDS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

define top_late_stage
$(TOP_RESULTS)/$(1).odb: flow/top/$(2).tcl $(3) $(TOP_SCRIPTS)
	@mkdir -p $(TOP_RESULTS)/logs
	$(call top_env,$(1)) SHIFT_SDC=$(TOP_SHIFT_SDC) $($(1)_env) $(PNR) -exit flow/top/$(2).tcl 2>&1 \
	  | tee $(TOP_RESULTS)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call top_late_stage,7_cts,clock_tree,$(TOP_RESULTS)/6_detail_place.odb $(TOP_TIMING) $(wildcard $(SLICE_SINKS)) \
  flow/top/clocks.tcl flow/common/clock_balance.tcl flow/common/clock_report.tcl flow/common/report.tcl))
$(eval $(call top_late_stage,8_repair,clock_repair,$(TOP_RESULTS)/7_cts.odb $(TOP_MODES) flow/top/hold.tcl))
$(eval $(call top_late_stage,9_global_route,global_route,$(TOP_RESULTS)/8_repair.odb $(TOP_MODES)))
$(eval $(call top_late_stage,10_detail_route,detail_route,$(TOP_RESULTS)/9_global_route.odb flow/top/drc.tcl \
  flow/common/report.tcl))
$(eval $(call top_late_stage,11_fill,fill,$(TOP_RESULTS)/10_detail_route.odb))
$(eval $(call top_late_stage,final,final,$(TOP_RESULTS)/11_fill.odb $(TOP_MODES) flow/top/drc.tcl))

# The ECO extracts the routed top itself. TOP_SIGNOFF_PARASITICS names the parasitics folder of a
# sign-off run on this same final database instead, and a newer run there makes the ECO again.
TOP_SIGNOFF_PARASITICS ?=
12_eco_env = ECO_PARASITICS=$(TOP_SIGNOFF_PARASITICS)

$(eval $(call top_late_stage,12_eco,eco,$(TOP_RESULTS)/final.odb $(TOP_MODES) flow/top/hold.tcl flow/top/drc.tcl \
  $(if $(TOP_SIGNOFF_PARASITICS),$(TOP_SIGNOFF_PARASITICS)/SS.spef)))

# sign-off timing of the final database
# The run is there for its parasitics, which the ECO reads. Its verdict is kept in the log and not
# judged here, because the final database may still miss the hold that the ECO mends.
TOP_FINAL_TIMING ?= $(BUILD)/signoff/top.timing
SIGNOFF_JOBS ?= 4

$(TOP_FINAL_TIMING)/parasitics/SS.spef: $(TOP_RESULTS)/final.odb
	@mkdir -p $(TOP_RESULTS)/logs
	-signoff run signoff/salado_mv.toml -D top_stage=final --only slack,electrical,clocks -j $(SIGNOFF_JOBS) \
	  --out $(TOP_FINAL_TIMING) > $(TOP_RESULTS)/logs/final_signoff_timing.log 2>&1 < /dev/null
	@grep -E "^(PASS|FAIL|N/A) |^SIGNOFF " $(TOP_RESULTS)/logs/final_signoff_timing.log
	@test -s $@ || { echo "no parasitics from sign-off, see $(TOP_RESULTS)/logs/final_signoff_timing.log"; exit 1; }

$(TOP_RESULTS)/final.def $(TOP_RESULTS)/final.spef $(TOP_RESULTS)/final.v: $(TOP_RESULTS)/final.odb
$(TOP_RESULTS)/12_eco.def $(TOP_RESULTS)/12_eco.spef $(TOP_RESULTS)/12_eco.v: $(TOP_RESULTS)/12_eco.odb

$(TOP_RESULTS)/reports/final.clocks.txt: $(TOP_RESULTS)/final.odb flow/top/final_clocks.tcl flow/top/clocks.tcl \
  flow/common/clock_report.tcl $(TOP_TIMING)
	$(call top_env,final) $(PNR) -exit flow/top/final_clocks.tcl 2>&1 | tee $(TOP_RESULTS)/logs/final_clocks.log; \
	  test $${PIPESTATUS[0]} -eq 0

# GDS of a routed stage with the cells' and the slice's own layout merged in. The fakeram macros
# have no layout and stay empty cells.
define top_stream
$(TOP_RESULTS)/$(1).gds: $(TOP_RESULTS)/$(2).odb flow/top/stream.py $(SLICE_GDS) $(SLICE_LEF)
	$(GDS_PYTHON) flow/top/stream.py --def $(TOP_RESULTS)/$(2).def --tech $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_LEF) \
	  --gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds $(SLICE_GDS) \
	  --empty 'fakeram_.*' --out $$@ > $(TOP_RESULTS)/logs/$(1)_gds.log 2>&1 \
	  || { tail -5 $(TOP_RESULTS)/logs/$(1)_gds.log; exit 1; }
endef

$(eval $(call top_stream,final,final))
$(eval $(call top_stream,12_eco,12_eco))

define top_routed_picture
$(TOP_RESULTS)/$(1).png: $(TOP_RESULTS)/$(1).odb flow/top/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/$(1).def PICTURE=$$@ SLICE_LEF=$(SLICE_LEF) \
	  $(OPENROAD) -gui -no_init -no_splash flow/top/routed_picture.tcl > $(TOP_RESULTS)/logs/$(1)_picture.log 2>&1
endef

$(eval $(call top_routed_picture,final))
$(eval $(call top_routed_picture,12_eco))

.PHONY: top-cts top-route top-final top-gds top-final-timing top-eco top-check

top-cts: $(TOP_RESULTS)/8_repair.odb

top-route: $(TOP_RESULTS)/10_detail_route.odb

top-final: $(TOP_RESULTS)/final.odb $(TOP_RESULTS)/reports/final.clocks.txt $(TOP_RESULTS)/final.png

top-gds: $(TOP_RESULTS)/final.gds

top-final-timing: $(TOP_FINAL_TIMING)/parasitics/SS.spef

top-eco: $(TOP_RESULTS)/12_eco.gds $(TOP_RESULTS)/12_eco.png

# floorplan and scan targets of a placed or routed top
# $(1) DEF, $(2) chain list, $(3) slice abstract
top_floorplan_inputs = --settings flow/top/settings.tcl --def $(1) --slice-lef $(3) --west-pins flow/top/west_pins.txt \
  --chains $(2)

top-check: $(TOP_RESULTS)/6_detail_place.odb
	$(PYTHON) scripts/check_top_floorplan.py $(call top_floorplan_inputs,$(TOP_RESULTS)/6_detail_place.def,$(TOP_RESULTS)/scan_chains.txt,$(SLICE_LEF))
