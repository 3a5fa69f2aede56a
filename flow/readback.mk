# Read-back of the hand-off views as chip integration reads them

READBACK_WORK = $(HANDOFF)/work/readback
READBACK_JOBS ?= 4
READBACK_TIMEOUT ?= 600
READBACK_SESSIONS := func_SS func_FF shift_SS shift_FF
READBACK_ALL := chip $(addprefix sdc_,$(READBACK_SESSIONS)) place $(addprefix timing_,$(READBACK_SESSIONS)) \
  flat_SS flat_FF gds
# The self-test runs a part of the steps on some of its copies.
READBACK_STEPS ?= $(READBACK_ALL)

# The sessions read the hand-off folder and the kit, and nothing else. Each runs at one thread, so that
# READBACK_JOBS sessions side by side keep to as many threads.
readback_env = READBACK_HANDOFF=$(abspath $(HANDOFF)) READBACK_WORK=$(abspath $(READBACK_WORK)) READBACK_THREADS=1

# $(1) step, $(2) command, $(3) the status that make sees. The step leaves its log and exit status, and a
# step that fails or runs past READBACK_TIMEOUT seconds stops only the steps that need its output.
define readback_step
@echo "readback: $(1)"
@timeout $(READBACK_TIMEOUT) $(2) > $(READBACK_WORK)/$(1).log 2>&1; status=$$?; \
  echo $$status > $(READBACK_WORK)/$(1).status; exit $(if $(3),$(3),$$status)
endef

# $(1) step, $(2) script, then the session's own variables
readback_session = $(call readback_step,$(1),env $(readback_env) READBACK_STEP=$(1) \
  READBACK_RESULT=$(abspath $(READBACK_WORK))/$(1).txt $(3) $(PNR) -exit $(2))

.PHONY: handoff-readback handoff-readback-steps handoff-readback-selftest

handoff-readback:
	@test -n "$(HANDOFF)" && rm -rf $(READBACK_WORK)
	@mkdir -p $(READBACK_WORK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(READBACK_JOBS) THREADS=1 handoff-readback-steps; \
	$(PYTHON) scripts/readback_views.py report --handoff $(HANDOFF) --work $(READBACK_WORK) \
	  --steps $(READBACK_STEPS) --out $(READBACK_WORK)/readback.txt; status=$$?; \
	echo "handoff-readback took $$(($$(date +%s) - start)) s at $(READBACK_JOBS) sessions of one thread"; \
	exit $$status

handoff-readback-steps: $(foreach step,$(READBACK_STEPS),$(READBACK_WORK)/$(step).status)

# chip netlist and constraints
$(READBACK_WORK)/chip.status:
	$(call readback_step,chip,$(PYTHON) scripts/readback_views.py chip --handoff $(HANDOFF) \
	  --out $(READBACK_WORK)/chip.v --ports $(READBACK_WORK)/ports.txt)

# The port delays count from the mean arrival of the port reference table, so a hand-off without it fails.
$(READBACK_WORK)/sdc_%.status: $(READBACK_WORK)/chip.status
	$(call readback_step,sdc_$*,$(PYTHON) scripts/readback_views.py sdc --handoff $(HANDOFF) \
	  --mode $(firstword $(subst _, ,$*)) --corner $(lastword $(subst _, ,$*)) --ports $(READBACK_WORK)/ports.txt \
	  --reference $(HANDOFF)/port_reference.csv --out $(READBACK_WORK)/chip_$*.sdc \
	  --facts $(READBACK_WORK)/facts_$*.json,0)

# chip placement from the abstract
$(READBACK_WORK)/place.status: $(READBACK_WORK)/chip.status
	$(call readback_session,place,scripts/readback_place.tcl)

# interface timing from the Liberty views
$(READBACK_WORK)/timing_%.status: $(READBACK_WORK)/sdc_%.status
	$(call readback_session,timing_$*,scripts/readback_timing.tcl,READBACK_MODE=$(firstword $(subst _, ,$*)) \
	  READBACK_CORNER=$(lastword $(subst _, ,$*)))

# Both levels flat, the func constraints at SS and the shift constraints at FF, so that each hand-off
# constraint file is read once on the netlists that it was written for.
$(READBACK_WORK)/flat_SS.status:
	$(call readback_session,flat_SS,scripts/readback_flat.tcl,READBACK_MODE=func READBACK_CORNER=SS)

$(READBACK_WORK)/flat_FF.status:
	$(call readback_session,flat_FF,scripts/readback_flat.tcl,READBACK_MODE=shift READBACK_CORNER=FF)

# merged layout
$(READBACK_WORK)/gds.status:
	$(call readback_step,gds,$(GDS_PYTHON) scripts/readback_views.py gds --handoff $(HANDOFF) \
	  --out $(READBACK_WORK)/gds.txt)

# Faults planted one at a time in copies of the views, each read back by the steps that read that view
handoff-readback-selftest:
	$(GDS_PYTHON) tests/readback/plant_faults.py --handoff $(HANDOFF) --work $(HANDOFF)/work/readback-selftest \
	  --make "$(MAKE) --no-print-directory"
