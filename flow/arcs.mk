# Port arcs of the Liberty views against flat timing of both levels

ARCS_WORK := $(HANDOFF_WORK)/arcs
ARCS_THREADS ?= 4
ARCS_REPORT_PORTS ?= msg_first vrd_valid
# From release 2.2 the AXI reset pin gates BVALID and RVALID. The views carry that combinational arc, and
# the functional constraints set the path false, so flat timing has no figure to hold it to.
ARCS_UNCOMPARED ?= s_axil_bvalid:s_axil_aresetn s_axil_rvalid:s_axil_aresetn
# Sessions start at ARCS_THREADS threads as well as run at them.
arcs_pnr = $(subst -threads $(TOOLS_THREADS),-threads $(ARCS_THREADS),$(PNR))
arcs_options = --pnr "$(arcs_pnr)" --instances $(SLICE_INSTANCES) --macros "$(CHECK_MACROS)" --corners SS FF \
  --top-results $(HANDOFF_TOP_RESULTS) --top-stage $(HANDOFF_STAGE) --slice-views $(HANDOFF_SLICE_VIEWS) \
  --threads $(ARCS_THREADS) --sdc $(HANDOFF_SDC_func) $(addprefix --uncompared ,$(ARCS_UNCOMPARED))

.PHONY: handoff-arcs handoff-arcs-selftest

# The views, netlists and parasitics are read from $(HANDOFF) as they stand, and the block-level slacks
# from the top's database that they were written from. None of these is a prerequisite, so that make
# never rebuilds a view or a database for this comparison.
handoff-arcs:
	$(PYTHON) scripts/arc_compare.py --handoff $(HANDOFF) $(arcs_options) --report-ports "$(ARCS_REPORT_PORTS)" \
	  --work $(ARCS_WORK) --summary $(ARCS_WORK)/summary.txt

# The planted copies reuse the session results of the clean run, and only the time-out case starts a session.
handoff-arcs-selftest: handoff-arcs
	$(PYTHON) tests/arcs/plant_arc_faults.py --checker scripts/arc_compare.py --handoff $(HANDOFF) \
	  --clean $(ARCS_WORK) --work $(ARCS_WORK)/faults -- $(arcs_options)
