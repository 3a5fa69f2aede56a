# Metal-only ECO of the top on the routed top of the release
#
# The start is the routed top after its timing ECO ($(TOP_RESULTS)/12_eco),
# copied once its DEF has been held to the release's checksum. The patch
# wires spares into the register file, and the top is then timed with the
# views of the ECO slice, whose outline and pins must equal those that the
# top was assembled with. The GDS takes the ECO slice's layout.

ECO_TOP_RESULTS ?= $(BUILD)/eco/salado_mv
ECO_TOP_PATCH ?= flow/top/spare_patch_2.2.tcl
ECO_TOP_START_STAGE ?= 12_eco
ECO_TOP_START := $(abspath $(TOP_RESULTS))/$(ECO_TOP_START_STAGE)
ECO_TOP_START_LEF := $(abspath $(SLICE_LEF))
ECO_TOP_SLICE_LEF := $(ECO_SLICE_VIEWS)/verifier_slice.lef
ECO_TOP_SLICE_LIBS := $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/verifier_slice_$(corner).lib)
ECO_TOP_SLICE_GDS := $(ECO_SLICE)/final.gds
ECO_TOP_TIMING := $(ECO_TOP_RESULTS)/reports/final.views.txt
ECO_TOP_SCRIPTS := $(TOP_SCRIPTS) $(TOP_BUDGETS) flow/top/corners.tcl flow/top/clocks.tcl flow/top/hold.tcl \
  flow/common/modes.tcl flow/common/port_reference.tcl $(ECO_TOP_SDC) $(ECO_TOP_SDC:.sdc=.clocks.sdc) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SDC:.sdc=.clocks.sdc) \
  $(TOP_SHIFT_SDC:.sdc=.clocks.sdc) constraints/common.sdc

eco_top_env = RESULTS=$(ECO_TOP_RESULTS) NETLIST=$(TOP_NETLIST) SDC=$(ECO_TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) \
  SLICE_LEF=$(ECO_TOP_SLICE_LEF) SLICE_LIB=$(firstword $(ECO_TOP_SLICE_LIBS)) PNR_THREADS=$(PNR_THREADS) \
  ECO_PATCH=$(ECO_TOP_PATCH)

.PHONY: eco-top eco-top-timing

eco-top: $(ECO_TOP_RESULTS)/final.gds $(ECO_TOP_TIMING) $(ECO_TOP_RESULTS)/reports/eco_wires.txt $(ECO_TOP_RESULTS)/final.png

eco-top-timing: $(ECO_TOP_TIMING)

# start
$(ECO_TOP_RESULTS)/eco_0_start.odb: $(ECO_BASE_CHECKED)
	@mkdir -p $(@D)/logs $(@D)/reports
	cp $(ECO_TOP_START).def $(@D)/eco_0_start.def
	cp $(abspath $(TOP_RESULTS))/scan_chains.txt $(@D)/scan_chains.txt
	cp $(ECO_TOP_START).odb $@

$(ECO_TOP_RESULTS)/eco_0_start.def: $(ECO_TOP_RESULTS)/eco_0_start.odb ;

# The ECO keeps the slice's outline and pins, so its abstract must not differ in anything but the comment
# lines from the one that the top was assembled with.
$(ECO_TOP_RESULTS)/reports/abstract.txt: $(ECO_TOP_SLICE_LEF) $(ECO_TOP_START_LEF) $(ECO_TOP_RESULTS)/eco_0_start.odb
	@if diff <(grep -v "^#" $(ECO_TOP_START_LEF)) <(grep -v "^#" $(ECO_TOP_SLICE_LEF)) > $@.diff; then \
	  echo "PASS slice abstract: $(ECO_TOP_SLICE_LEF) equals $(ECO_TOP_START_LEF), which the top was assembled with" \
	    | tee $@; \
	else \
	  echo "FAIL slice abstract: $(ECO_TOP_SLICE_LEF) differs from $(ECO_TOP_START_LEF), which the top was assembled with"; \
	  head -n 8 $@.diff; rm -f $@; exit 1; \
	fi

# patch on the spares, routing, extraction
$(ECO_TOP_RESULTS)/final.odb: $(ECO_TOP_RESULTS)/eco_0_start.odb $(ECO_TOP_RESULTS)/reports/abstract.txt $(ECO_TOP_PATCH) \
                              flow/top/metal_eco.tcl flow/top/drc.tcl $(ECO_LEVEL_SCRIPTS) $(ECO_TOP_SCRIPTS) \
                              $(ECO_CHANGED_REGISTERS_TOP)
	$(eco_top_env) $(PNR) -exit flow/top/metal_eco.tcl 2>&1 | tee $(ECO_TOP_RESULTS)/logs/final.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	$(PYTHON) scripts/eco_registers.py --changed $(ECO_CHANGED_REGISTERS_TOP) \
	  --patched $(ECO_TOP_RESULTS)/registers_patched.txt || { rm -f $@; exit 1; }

$(ECO_TOP_RESULTS)/final.def $(ECO_TOP_RESULTS)/final.v $(ECO_TOP_RESULTS)/final.spef: $(ECO_TOP_RESULTS)/final.odb ;

# Timing with the ECO slice's views. A metal-only ECO has no repair round of its own, so any miss stops here.
$(ECO_TOP_TIMING): $(ECO_TOP_RESULTS)/final.odb $(ECO_TOP_SLICE_LIBS) flow/top/eco_timing.tcl $(ECO_TOP_SCRIPTS)
	$(eco_top_env) ECO_START_STAGE=final ECO_TIMING_OUT=$@.part $(PNR) -exit flow/top/eco_timing.tcl \
	  > $(ECO_TOP_RESULTS)/logs/final_views.log 2>&1 || { tail -20 $(ECO_TOP_RESULTS)/logs/final_views.log; rm -f $@.part; exit 1; }
	@cat $@.part
	@grep -q "^top ECO: not needed" $@.part || { echo "the metal-only top misses its timing, see $@.part"; exit 1; }
	mv $@.part $@

$(ECO_TOP_RESULTS)/reports/eco_wires.txt: $(ECO_TOP_RESULTS)/final.def scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py --start $(ECO_TOP_RESULTS)/eco_0_start.def --final $(ECO_TOP_RESULTS)/final.def \
	  --report $@ --frozen $(ECO_TOP_RESULTS)/reports/frozen_layers.txt

# GDS with the ECO slice's layout merged in
$(ECO_TOP_RESULTS)/final.gds: $(ECO_TOP_RESULTS)/final.odb flow/top/stream.py $(ECO_TOP_SLICE_GDS) $(ECO_TOP_SLICE_LEF)
	$(GDS_PYTHON) flow/top/stream.py --def $(ECO_TOP_RESULTS)/final.def --tech $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_PLATFORM)/lef/fakeram_256x64.lef $(ECO_TOP_SLICE_LEF) \
	  --gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    $(ECO_TOP_SLICE_GDS) \
	  --empty 'fakeram_.*' --out $@ > $(ECO_TOP_RESULTS)/logs/final_gds.log 2>&1 \
	  || { tail -5 $(ECO_TOP_RESULTS)/logs/final_gds.log; exit 1; }
	@tail -1 $(ECO_TOP_RESULTS)/logs/final_gds.log

$(ECO_TOP_RESULTS)/final.png: $(ECO_TOP_RESULTS)/final.odb flow/top/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_TOP_RESULTS)/final.def PICTURE=$@ SLICE_LEF=$(ECO_TOP_SLICE_LEF) \
	  $(OPENROAD) -gui -no_init -no_splash flow/top/routed_picture.tcl > $(ECO_TOP_RESULTS)/logs/final_picture.log 2>&1
