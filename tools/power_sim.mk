# Workload activity of a netlist in Poppy, for the power estimate

# The memory models run in two states from random contents, as the macros power up. In four states their
# unwritten rows read X, and the word-select logic behind them then showed no toggles for more than half of
# the run, which put the slice 0.2 mW low.
POWER_SIM := poppy sim --threads 4 --two-state=random:1 \
  $(addprefix --two-state-module ,fakeram_256x128 fakeram_32x46 fakeram_256x64)
POWER_SIM_SECONDS ?= 1800

# Kit cell models, renamed for each flavour that the netlists use
# Poppy leaves cells out of its activity file when they are marked `celldefine or hold a specify block,
# and the layout tool then finds no activity on their pins. The copies drop both. The specify block is also
# what drives the delayed_ copies of a sequential cell's inputs, so tools/power_cells.awk assigns those
# from their pins.
POWER_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_KIT_FILES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020,$(POWER_KIT_MODELS)/asap7sc7p5t_$(group).v)

$(POWER_CELLS): $(POWER_KIT_FILES) tools/power_cells.awk tools/power_sim.mk
	@mkdir -p $(@D)
	for flavor in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(POWER_KIT_FILES) | awk -f tools/power_cells.awk || exit 1; \
	done > $@.part
	@grep -q "^module DFFHQNx1_ASAP7_75t_SL" $@.part && ! grep -q "specify" $@.part \
	  || { echo "FAIL power estimate: the cell models in $@.part are not as expected"; exit 1; }
	mv $@.part $@

# $(1) file list, $(2) scope as a dotted path, $(3) activity file, $(4) log
# The workload's plusargs are those of tb/runs.txt. A run passes on an exit of 0 and a line BENCH PASS.
define power_activity
line=$$(grep -E -- "\+test=workload( |$$)" tb/runs.txt); \
test -n "$$line" || { echo "FAIL power estimate: no workload run in tb/runs.txt"; exit 1; }; \
timeout $(POWER_SIM_SECONDS) $(POWER_SIM) -f $(1) --top salado_tb $$line +period_ns=$(BENCH_PERIOD_NS) \
  --activity $(3) --activity-scope $(2) > $(4) 2>&1; status=$$?; \
if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(4); then \
  grep -m 5 "BENCH ERROR\|error" $(4); \
  echo "FAIL power estimate: the workload run on the netlist ended with exit $$status, see $(4)"; exit 1; \
fi; \
test -s $(3) || { echo "FAIL power estimate: no activity file $(3)"; exit 1; }
endef
