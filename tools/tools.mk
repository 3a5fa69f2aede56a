# Tool commands and the synthesis and equivalence recipes

TOOLS_THREADS ?= $(if $(filter 1 2 3 4 5 6 7 8,$(THREADS)),$(THREADS),8)

# commands called by the rest of the build
SYNTH      := gatesyn
PNR        := laypnr -no_init -no_splash -threads $(TOOLS_THREADS)
SIM_4STATE := poppy sim --threads 4
EQUIV      := eqcheck

# gate-level runs of written netlists, which carry no delays
SIM_NETLIST_OPTIONS := -nospecify

# ASAP7 libraries at the slow corner, unpacked under build/
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIB_COPY   := $(BUILD)/lib/asap7
SYNTH_VT   ?= LVT
LIB_GROUPS := SEQ_LVT_SS_nldm_220123 \
              $(foreach vt,$(SYNTH_VT),INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 \
                OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120)
SYNTH_LIBS := $(patsubst %,$(LIB_COPY)/asap7sc7p5t_%.lib,$(LIB_GROUPS))

$(LIB_COPY)/%.lib: $(ASAP7_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_COPY)/%.lib: $(ASAP7_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# sources
RTL_PKG   := rtl/salado_pkg.sv
RTL_FILES := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))

# levels: the slice on its own, the top with the slice as a black box
SYNTH_SLICE := $(BUILD)/synth/verifier_slice
SYNTH_TOP   := $(BUILD)/synth/salado_mv

SLICE_LIBS := $(SYNTH_LIBS) $(LIB_COPY)/fakeram_256x128.lib $(LIB_COPY)/fakeram_32x46.lib
TOP_LIBS   := $(SYNTH_LIBS) $(LIB_COPY)/fakeram_256x64.lib

$(SYNTH_SLICE)/%: LEVEL_LIBS = $(SLICE_LIBS)
$(SYNTH_TOP)/%: LEVEL_LIBS = $(TOP_LIBS)
$(SYNTH_TOP)/%: LEVEL_BOXES = verifier_slice
eqcheck-slice: LEVEL_LIBS = $(SLICE_LIBS)
eqcheck-top: LEVEL_LIBS = $(TOP_LIBS)
eqcheck-top: LEVEL_BOXES = verifier_slice

.PHONY: synth synth-slice synth-top early eqcheck-slice eqcheck-top

synth: synth-slice synth-top

synth-slice: $(SYNTH_SLICE)/netlist.v

synth-top: $(SYNTH_TOP)/netlist.v

$(SYNTH_SLICE)/netlist.v: $(SLICE_LIBS)
$(SYNTH_TOP)/netlist.v: $(TOP_LIBS)

$(BUILD)/synth/%/netlist.v: tools/synth.tcl tools/tools.mk $(RTL_FILES) constraints/%.func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top $* out $(@D) threads $(TOOLS_THREADS) sdc constraints/$*.func.sdc \
	    blackbox "$(LEVEL_BOXES)" libs "$(LEVEL_LIBS)" files "$(RTL_FILES)" 2> $(@D)/synth.log \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# constraints and taps on each level's synthesized netlist
early: $(SYNTH_SLICE)/netlist.v $(SYNTH_TOP)/netlist.v
	signoff run -j $(TOOLS_THREADS) signoff/verifier_slice.toml --early $(SYNTH_SLICE)/netlist.v --out $(BUILD)/signoff/verifier_slice.early
	signoff run -j $(TOOLS_THREADS) signoff/salado_mv.toml --early $(SYNTH_TOP)/netlist.v --out $(BUILD)/signoff/salado_mv.early

# Equivalence of a synthesized netlist against its RTL. The checker refuses paths through the build link and
# inputs in its own folder, so the job runs in the resolved folder with its inputs one level below.
define run_eqcheck
rm -rf $(1)/eqcheck
mkdir -p $(1)/eqcheck/in
$(SYNTH) ref --top $(2) $(addprefix --blackbox ,$(LEVEL_BOXES)) $(addprefix --lib ,$(LEVEL_LIBS)) \
    -o $(1)/eqcheck/in/ref.v --findings $(1)/eqcheck/in/ref.findings $(or $(3),$(RTL_FILES)) 2> $(1)/eqcheck/ref.log
cp $(1)/netlist.v $(1)/eqcheck/in/net.v
cp -r $(1)/stages $(1)/eqcheck/in/stages
sed -e "s#@LIBS@#$$(realpath $(LEVEL_LIBS) | sed "s/.*/'&'/" | paste -sd, -)#" -e "s#@THREADS@#$(TOOLS_THREADS)#" tools/eqcheck/$(2).yaml \
    > $(1)/eqcheck/job.yaml
cd $$(realpath $(1)/eqcheck) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h "Verdict" run.log; exit $$status
endef

eqcheck-slice: $(SYNTH_SLICE)/netlist.v
	$(call run_eqcheck,$(SYNTH_SLICE),verifier_slice)

eqcheck-top: $(SYNTH_TOP)/netlist.v
	$(call run_eqcheck,$(SYNTH_TOP),salado_mv)

# ECO: the slice synthesized from the patched sources of eco/, with the script and options of synth-slice
ECO_SOURCES_DONE := $(BUILD)/eco/src/applied.txt
SYNTH_SLICE_ECO := $(BUILD)/eco/synth/verifier_slice

.PHONY: synth-slice-eco eqcheck-slice-eco

synth-slice-eco: $(SYNTH_SLICE_ECO)/netlist.v

$(SYNTH_SLICE_ECO)/netlist.v: tools/synth.tcl tools/tools.mk $(ECO_SOURCES_DONE) $(SLICE_LIBS) \
                              constraints/verifier_slice.func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top verifier_slice out $(@D) threads $(TOOLS_THREADS) sdc constraints/verifier_slice.func.sdc \
	    blackbox "" libs "$(SLICE_LIBS)" files "$(ECO_RTL_FILES)" 2> $(@D)/synth.log \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

eqcheck-slice-eco: LEVEL_LIBS = $(SLICE_LIBS)
eqcheck-slice-eco: $(SYNTH_SLICE_ECO)/netlist.v
	$(call run_eqcheck,$(SYNTH_SLICE_ECO),verifier_slice,$(ECO_RTL_FILES))

# ECO: the top synthesized from the patched sources, with the slice as a black box
SYNTH_TOP_ECO := $(BUILD)/eco/synth/salado_mv

.PHONY: synth-top-eco eqcheck-top-eco

synth-top-eco: $(SYNTH_TOP_ECO)/netlist.v

$(SYNTH_TOP_ECO)/netlist.v: tools/synth.tcl tools/tools.mk $(ECO_SOURCES_DONE) $(TOP_LIBS) \
                            constraints/salado_mv.func.sdc constraints/common.sdc
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl top salado_mv out $(@D) threads $(TOOLS_THREADS) sdc constraints/salado_mv.func.sdc \
	    blackbox "verifier_slice" libs "$(TOP_LIBS)" files "$(ECO_RTL_FILES)" 2> $(@D)/synth.log \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

eqcheck-top-eco: LEVEL_LIBS = $(TOP_LIBS)
eqcheck-top-eco: LEVEL_BOXES = verifier_slice
eqcheck-top-eco: $(SYNTH_TOP_ECO)/netlist.v
	$(call run_eqcheck,$(SYNTH_TOP_ECO),salado_mv,$(ECO_RTL_FILES))

# Registers whose next state differs between the start's netlist and the patched RTL. The ECO netlist stands
# for the patched RTL, to which eqcheck-slice-eco proves it equal. Its new registers become free inputs of both
# netlists, so that every other register pairs by name, and the list is written only when every compare point
# was decided. The start's netlist is the one that the start layout was built from (ECO_START_NETLIST), taken as
# it stands, because a prerequisite on it would synthesize it again whenever a source is newer. Where no patch
# was applied, nothing is synthesized and the list is empty.
ECO_CHANGED_REGISTERS := $(BUILD)/eco/changed_registers.txt
ECO_CHANGED_WORK := $(BUILD)/eco/synth/changed_registers
ECO_START_NETLIST ?= $(SYNTH_SLICE)/netlist.v

.PHONY: eco-changed-registers eco-changed-proof

eco-changed-registers: $(ECO_CHANGED_REGISTERS)

$(ECO_CHANGED_REGISTERS): $(ECO_SOURCES_DONE) tools/eqcheck/changed_registers.py tools/eqcheck/changed_registers.yaml
	@mkdir -p $(@D)
	@if grep -qx "# no patch" $(ECO_SOURCES_DONE); then \
	    printf "# no patch applied\n# 0 registers changed, 0 new, 0 box pins changed, 0 output ports changed\n" > $@; \
	    echo "eco: no patch applied, so no changed register"; \
	else \
	    $(MAKE) --no-print-directory eco-changed-proof; \
	fi

eco-changed-proof: eqcheck-slice-eco $(if $(wildcard $(ECO_START_NETLIST)),,$(ECO_START_NETLIST))
	rm -rf $(ECO_CHANGED_WORK) $(ECO_CHANGED_REGISTERS)
	mkdir -p $(ECO_CHANGED_WORK)/in
	$(PYTHON) tools/eqcheck/changed_registers.py prepare --new $(SYNTH_SLICE_ECO)/netlist.v --old $(ECO_START_NETLIST) \
	    --golden $(ECO_CHANGED_WORK)/in/golden.v --candidate $(ECO_CHANGED_WORK)/in/net.v --added $(ECO_CHANGED_WORK)/added.txt
	cp $(SYNTH_SLICE_ECO)/eqcheck/in/ref.v.boxes $(ECO_CHANGED_WORK)/in/boxes.v
	sed -e "s#@LIBS@#$$(realpath $(SLICE_LIBS) | sed "s/.*/'&'/" | paste -sd, -)#" -e "s#@THREADS@#$(TOOLS_THREADS)#" \
	    tools/eqcheck/changed_registers.yaml > $(ECO_CHANGED_WORK)/job.yaml
	cd $$(realpath $(ECO_CHANGED_WORK)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log || tail -5 run.log; test $$status -le 1
	$(PYTHON) tools/eqcheck/changed_registers.py list --report $(ECO_CHANGED_WORK)/report.json \
	    --new $(SYNTH_SLICE_ECO)/netlist.v --added $(ECO_CHANGED_WORK)/added.txt --out $(ECO_CHANGED_REGISTERS)
	@if grep -q "^# 0 registers changed, 0 new, 0 box pins changed, 0 output ports changed" $(ECO_CHANGED_REGISTERS); then \
	    echo "eco: the patched RTL equals $(ECO_START_NETLIST), so no changed register"; fi

# The same list for the top, whose start is the top's synthesized netlist of the release
ECO_CHANGED_REGISTERS_TOP := $(BUILD)/eco/changed_registers_top.txt
ECO_CHANGED_WORK_TOP := $(BUILD)/eco/synth/changed_registers_top
ECO_START_NETLIST_TOP ?= $(SYNTH_TOP)/netlist.v

.PHONY: eco-changed-registers-top eco-changed-proof-top

eco-changed-registers-top: $(ECO_CHANGED_REGISTERS_TOP)

$(ECO_CHANGED_REGISTERS_TOP): $(ECO_SOURCES_DONE) tools/eqcheck/changed_registers.py tools/eqcheck/changed_registers_top.yaml
	@mkdir -p $(@D)
	@if grep -qx "# no patch" $(ECO_SOURCES_DONE); then \
	    printf "# no patch applied\n# 0 registers changed, 0 new, 0 box pins changed, 0 output ports changed\n" > $@; \
	    echo "eco: no patch applied, so no changed register"; \
	else \
	    $(MAKE) --no-print-directory eco-changed-proof-top; \
	fi

eco-changed-proof-top: eqcheck-top-eco $(if $(wildcard $(ECO_START_NETLIST_TOP)),,$(ECO_START_NETLIST_TOP))
	rm -rf $(ECO_CHANGED_WORK_TOP) $(ECO_CHANGED_REGISTERS_TOP)
	mkdir -p $(ECO_CHANGED_WORK_TOP)/in
	$(PYTHON) tools/eqcheck/changed_registers.py prepare --new $(SYNTH_TOP_ECO)/netlist.v --old $(ECO_START_NETLIST_TOP) \
	    --golden $(ECO_CHANGED_WORK_TOP)/in/golden.v --candidate $(ECO_CHANGED_WORK_TOP)/in/net.v \
	    --added $(ECO_CHANGED_WORK_TOP)/added.txt
	cp $(SYNTH_TOP_ECO)/eqcheck/in/ref.v.boxes $(ECO_CHANGED_WORK_TOP)/in/boxes.v
	sed -e "s#@LIBS@#$$(realpath $(TOP_LIBS) | sed "s/.*/'&'/" | paste -sd, -)#" -e "s#@THREADS@#$(TOOLS_THREADS)#" \
	    tools/eqcheck/changed_registers_top.yaml > $(ECO_CHANGED_WORK_TOP)/job.yaml
	cd $$(realpath $(ECO_CHANGED_WORK_TOP)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log || tail -5 run.log; test $$status -le 1
	$(PYTHON) tools/eqcheck/changed_registers.py list --report $(ECO_CHANGED_WORK_TOP)/report.json \
	    --new $(SYNTH_TOP_ECO)/netlist.v --added $(ECO_CHANGED_WORK_TOP)/added.txt --out $(ECO_CHANGED_REGISTERS_TOP)
	@if grep -q "^# 0 registers changed, 0 new, 0 box pins changed, 0 output ports changed" $(ECO_CHANGED_REGISTERS_TOP); then \
	    echo "eco: the patched RTL equals $(ECO_START_NETLIST_TOP), so no changed register"; fi

# Equivalence of the globally placed slice against its RTL, on a netlist written from the placed database.
# The scan flops are held in mission mode with scan_en at 0. The RTL ties scan_out low and the placed netlist
# drives it from the chains, so scan_out is taken off the reference and off the copy of the netlist.
# Timing-driven placement may swap in SLVT cells, so both flavours are read.
PLACED_SLICE_DB ?= $(BUILD)/verifier_slice/5_global_place.odb
EQCHECK_PLACED := $(BUILD)/eqcheck/verifier_slice_placed
PLACED_LIBS := $(patsubst %,$(LIB_COPY)/asap7sc7p5t_%.lib,SEQ_LVT_SS_nldm_220123 SEQ_SLVT_SS_nldm_220123 \
                 $(foreach vt,LVT SLVT,INVBUF_$(vt)_SS_nldm_220122 AO_$(vt)_SS_nldm_211120 \
                   OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120)) \
               $(LIB_COPY)/fakeram_256x128.lib $(LIB_COPY)/fakeram_32x46.lib

.PHONY: eqcheck-slice-placed

eqcheck-slice-placed: $(PLACED_SLICE_DB) $(SYNTH_SLICE)/netlist.v $(PLACED_LIBS) tools/eqcheck/verifier_slice_placed.yaml
	rm -rf $(EQCHECK_PLACED)
	mkdir -p $(EQCHECK_PLACED)/in
	NETLIST_DB=$(PLACED_SLICE_DB) NETLIST_OUT=$(EQCHECK_PLACED)/placed.v $(PNR) -exit scripts/write_netlist.tcl \
	    > $(EQCHECK_PLACED)/netlist.log 2>&1 || { tail -5 $(EQCHECK_PLACED)/netlist.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\?scan_out;/ wire \1scan_out;/' \
	    $(EQCHECK_PLACED)/placed.v > $(EQCHECK_PLACED)/in/net.v
	@grep -q "^ wire .*scan_out;" $(EQCHECK_PLACED)/in/net.v && ! grep -qE "^ *scan_out(,|\);)$$" $(EQCHECK_PLACED)/in/net.v \
	    || { echo "eqcheck-slice-placed: scan_out was not taken off the placed netlist"; exit 1; }
	$(SYNTH) ref --top verifier_slice --remove-port scan_out $(addprefix --lib ,$(PLACED_LIBS)) \
	    -o $(EQCHECK_PLACED)/in/ref.v --findings $(EQCHECK_PLACED)/in/ref.findings $(RTL_FILES) \
	    2> $(EQCHECK_PLACED)/ref.log || { tail -5 $(EQCHECK_PLACED)/ref.log; exit 1; }
	cp -r $(SYNTH_SLICE)/stages $(EQCHECK_PLACED)/in/stages
	sed -e "s#@LIBS@#$$(realpath $(PLACED_LIBS) | sed "s/.*/'&'/" | paste -sd, -)#" -e "s#@THREADS@#$(TOOLS_THREADS)#" \
	    tools/eqcheck/verifier_slice_placed.yaml > $(EQCHECK_PLACED)/job.yaml
	cd $$(realpath $(EQCHECK_PLACED)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h "Verdict" run.log || tail -5 run.log; exit $$status

# tool-neutral name for CI
.PHONY: equiv-slice-placed
equiv-slice-placed: eqcheck-slice-placed

# Equivalence of each level's metal-only ECO netlist, written from its final database, against the patched
# RTL, with the scan flops held in mission mode and scan_out taken off both sides as for the placed slice.
# The top keeps the slice as a black box. $(1) level, $(2) database, $(3) work folder, $(4) libraries,
# $(5) black boxes, $(6) synthesis stages for hints
define eqcheck_final
rm -rf $(3)
mkdir -p $(3)/in
NETLIST_DB=$(2) NETLIST_OUT=$(3)/final.v $(PNR) -exit scripts/write_netlist.tcl \
    > $(3)/netlist.log 2>&1 || { tail -5 $(3)/netlist.log; exit 1; }
sed -e '/^ *scan_out,$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\?scan_out;/ wire \1scan_out;/' $(3)/final.v > $(3)/in/net.v
@grep -q "^ wire .*scan_out;" $(3)/in/net.v && ! grep -qE "^ *scan_out(,|\);)$$" $(3)/in/net.v \
    || { echo "eqcheck $(1): scan_out was not taken off the final netlist"; exit 1; }
$(SYNTH) ref --top $(1) --remove-port scan_out $(addprefix --blackbox ,$(5)) $(addprefix --lib ,$(4)) \
    -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(ECO_RTL_FILES) 2> $(3)/ref.log || { tail -5 $(3)/ref.log; exit 1; }
cp -r $(6) $(3)/in/stages
sed -e "s#@LIBS@#$$(realpath $(4) | sed "s/.*/'&'/" | paste -sd, -)#" -e "s#@THREADS@#$(TOOLS_THREADS)#" \
    tools/eqcheck/$(1)_final.yaml > $(3)/job.yaml
cd $$(realpath $(3)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
    grep -h "Verdict" run.log || tail -5 run.log; exit $$status
endef

ECO_FINAL_TOP_LIBS := $(filter-out $(LIB_COPY)/fakeram_256x128.lib $(LIB_COPY)/fakeram_32x46.lib,$(PLACED_LIBS)) \
  $(LIB_COPY)/fakeram_256x64.lib

.PHONY: eqcheck-slice-eco-final eqcheck-top-eco-final equiv-eco-final

eqcheck-slice-eco-final: $(BUILD)/eco/verifier_slice/final.odb $(SYNTH_SLICE_ECO)/netlist.v $(PLACED_LIBS) \
                         tools/eqcheck/verifier_slice_final.yaml
	$(call eqcheck_final,verifier_slice,$(BUILD)/eco/verifier_slice/final.odb,$(BUILD)/eqcheck/verifier_slice_eco,$(PLACED_LIBS),,$(SYNTH_SLICE_ECO)/stages)

eqcheck-top-eco-final: $(BUILD)/eco/salado_mv/final.odb $(SYNTH_TOP_ECO)/netlist.v $(ECO_FINAL_TOP_LIBS) \
                       tools/eqcheck/salado_mv_final.yaml
	$(call eqcheck_final,salado_mv,$(BUILD)/eco/salado_mv/final.odb,$(BUILD)/eqcheck/salado_mv_eco,$(ECO_FINAL_TOP_LIBS),verifier_slice,$(SYNTH_TOP_ECO)/stages)

# tool-neutral name for the own checks
equiv-eco-final:
	@status=0; \
	$(MAKE) --no-print-directory eqcheck-slice-eco-final && echo "PASS equiv verifier_slice: the ECO netlist equals the patched RTL" \
	  || { echo "FAIL equiv verifier_slice: see $(BUILD)/eqcheck/verifier_slice_eco/run.log"; status=1; }; \
	$(MAKE) --no-print-directory eqcheck-top-eco-final && echo "PASS equiv salado_mv: the ECO netlist equals the patched RTL" \
	  || { echo "FAIL equiv salado_mv: see $(BUILD)/eqcheck/salado_mv_eco/run.log"; status=1; }; \
	exit $$status
