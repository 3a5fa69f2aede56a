# Metal-only ECO of the slice on the routed slice of the release
#
# The start is the routed slice that make builds from this checkout
# ($(SLICE_RESULTS)/final.odb), copied once its DEF has been held to the
# release's checksum. The patch script wires spare cells of the floorplan
# into the changed registers' logic and routes the touched nets again. The
# flow's final stage, GDS, pictures and views then run on the ECO folder, so
# the ECO's stage takes the name that the final stage reads (12_fill).

ECO_SLICE ?= $(BUILD)/eco/verifier_slice
ECO_SLICE_NETLIST ?= $(SYNTH_SLICE_ECO)/netlist.v
ECO_SLICE_PATCH ?= flow/slice/spare_patch.tcl
ECO_BASE_CHECKED := $(ECO_BASE_STAMP)
ECO_LEVEL_SCRIPTS := flow/common/spare_eco.tcl scripts/eco_wires.py scripts/eco_registers.py

eco_slice_env = RESULTS=$(ECO_SLICE) NETLIST=$(ECO_SLICE_NETLIST) SDC=$(SLICE_SDC) SHIFT_SDC=$(SLICE_SHIFT_SDC) \
  PNR_THREADS=$(PNR_THREADS) ECO_PATCH=$(ECO_SLICE_PATCH)

# start
$(ECO_SLICE)/eco_0_start.odb: $(ECO_BASE_CHECKED)
	@mkdir -p $(ECO_SLICE)/logs $(ECO_SLICE)/reports
	cp $(SLICE_RESULTS)/final.odb $@
	cp $(SLICE_RESULTS)/final.def $(ECO_SLICE)/eco_0_start.def
	cp $(SLICE_RESULTS)/scan_chains.txt $(ECO_SLICE)/scan_chains.txt
	cp $(SLICE_RESULTS)/reports/final.sinks.txt $(ECO_SLICE)/reports/start.sinks.txt

$(ECO_SLICE)/eco_0_start.def: $(ECO_SLICE)/eco_0_start.odb ;

# patch on the spares and routing of the touched nets
$(ECO_SLICE)/12_fill.odb: $(ECO_SLICE)/eco_0_start.odb $(ECO_SLICE_PATCH) flow/slice/metal_eco.tcl flow/slice/eco_route.tcl \
                          $(ECO_LEVEL_SCRIPTS) $(SLICE_SCRIPTS) $(ECO_CHANGED_REGISTERS)
	$(eco_slice_env) $(PNR) -exit flow/slice/metal_eco.tcl 2>&1 | tee $(ECO_SLICE)/logs/eco_1_metal.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	$(PYTHON) scripts/eco_registers.py --changed $(ECO_CHANGED_REGISTERS) --patched $(ECO_SLICE)/registers_patched.txt \
	  || { rm -f $@; exit 1; }

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/12_fill.odb flow/slice/final.tcl $(SLICE_TIMING) flow/common/clock_report.tcl
	$(eco_slice_env) $(PNR) -exit flow/slice/final.tcl 2>&1 | tee $(ECO_SLICE)/logs/final.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef: $(ECO_SLICE)/final.odb ;

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb flow/common/stream_gds.py
	$(GDS_PYTHON) flow/common/stream_gds.py --def $(ECO_SLICE)/final.def \
	  --tech $(ASAP7_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(SLICE_LEFS)) \
	  $(addprefix --gds ,$(SLICE_CELL_GDS)) --black-box 'fakeram_*' --out $@ \
	  > $(ECO_SLICE)/logs/gds.log 2>&1 || { cat $(ECO_SLICE)/logs/gds.log; exit 1; }

$(ECO_SLICE)/%.png: $(ECO_SLICE)/%.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen RESULTS=$(ECO_SLICE) STAGE=$* SETTINGS=flow/slice/settings.tcl \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(ECO_SLICE)/logs/$*_picture.log 2>&1

# wires and layers that the ECO changed, and the layers that it left alone
$(ECO_SLICE)/reports/eco_wires.txt: $(ECO_SLICE)/final.def scripts/eco_wires.py
	$(PYTHON) scripts/eco_wires.py --start $(ECO_SLICE)/eco_0_start.def --final $(ECO_SLICE)/final.def \
	  --report $@ --frozen $(ECO_SLICE)/reports/frozen_layers.txt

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

.PHONY: eco-slice eco-slice-views eco-slice-scan

eco-slice-views: $(ECO_SLICE_VIEWS)/verifier_slice.lef $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/verifier_slice_$(corner).lib)

eco-slice: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.gds $(ECO_SLICE)/final.png eco-slice-views $(ECO_SLICE)/reports/eco_wires.txt

# scan shift through the ECO's chains, with the own check of scripts/checks.mk
eco-slice-scan: $(ECO_SLICE)/final.odb
	$(MAKE) --no-print-directory check-scan-slice CHECK_SLICE=$(ECO_SLICE) SCAN_SLICE_WORK=$(BUILD)/eco/checks/scan_slice
