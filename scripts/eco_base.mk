# Release 2.0 base of the metal-only ECO
# Include after flow/flow.mk and scripts/checks.mk, whose variables this file reads.

# A metal-only change is only one on the base layers that went to masks, so every ECO stage that
# reads a base layout waits for ECO_BASE_STAMP. The stamp is written when the rebuilt routed DEFs of
# both levels match the checksums recorded at release 2.0's sign-off. Each pair below is a name as it
# stands in the checksum file and the DEF that is held to it.
ECO_BASE_SUMS ?= runs/release-2.0.sha256
ECO_BASE_SLICE_DEF ?= $(SLICE_RESULTS)/final.def
ECO_BASE_TOP_DEF ?= $(TOP_RESULTS)/12_eco.def
ECO_BASE_FILES = build/verifier_slice/final.def=$(ECO_BASE_SLICE_DEF) build/salado_mv/12_eco.def=$(ECO_BASE_TOP_DEF)
ECO_BASE_STAMP ?= $(BUILD)/eco/base_checked.txt

.PHONY: check-eco-base eco-base-files selftest-eco-base selftest-eco-base-line

check-eco-base: $(ECO_BASE_STAMP)

# The check runs on every make that needs the stamp, and the stamp is written again only when its
# content changes, so that an unchanged base does not make the ECO stages run again.
eco-base-files:

$(ECO_BASE_STAMP): eco-base-files
	@mkdir -p $(@D)
	@rm -f $@.part
	@if [ ! -s $(ECO_BASE_SUMS) ]; then \
	  echo "FAIL eco base: the checksum file $(ECO_BASE_SUMS) is missing or empty"; rm -f $@; exit 1; \
	fi
	@unparsed=$$(grep -vnE '^(#.*|[0-9a-f]{64}  [^ ]+|)$$' $(ECO_BASE_SUMS) | head -n 1); \
	if [ -n "$$unparsed" ]; then \
	  echo "FAIL eco base: $(ECO_BASE_SUMS) has a line that is no checksum: $$unparsed"; rm -f $@; exit 1; \
	fi
	@echo "# release 2.0 routed layouts, held to $(ECO_BASE_SUMS)" > $@.part; \
	status=0; \
	for pair in $(ECO_BASE_FILES); do \
	  name=$${pair%%=*}; file=$${pair#*=}; \
	  expected=$$(awk -v name="$$name" '$$2 == name { print $$1 }' $(ECO_BASE_SUMS)); \
	  lines=$$(echo "$$expected" | grep -c .); \
	  if [ $$lines -ne 1 ]; then \
	    echo "FAIL eco base: $(ECO_BASE_SUMS) holds $$lines lines for $$name, not one"; status=1; continue; \
	  fi; \
	  if [ ! -f "$$file" ]; then \
	    echo "FAIL eco base: $$file is missing, so release 2.0's layout must be built first (make signoff-build)"; \
	    status=1; continue; \
	  fi; \
	  actual=$$(sha256sum "$$file" | cut -d " " -f 1); \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "FAIL eco base: $$file differs from release 2.0's $$name (sha256 $$actual, recorded $$expected)"; \
	    status=1; continue; \
	  fi; \
	  echo "$$actual  $$name" >> $@.part; \
	  echo "PASS eco base: $$file has release 2.0's checksum of $$name"; \
	done; \
	if [ $$status -ne 0 ]; then rm -f $@ $@.part; exit 1; fi
	@cmp -s $@.part $@ && rm -f $@.part || mv $@.part $@

# Self tests
# The slice DEF with its first placed cell moved by one site (54 database units) must fail, and so
# must a checksum file without the top's line.
ECO_BASE_SELFTEST = $(SELFTEST)/eco_base
SELFTESTS += eco-base eco-base-line

selftest-eco-base:
	@mkdir -p $(ECO_BASE_SELFTEST)
	@test -f $(ECO_BASE_SLICE_DEF) || { echo "FAIL selftest eco-base: $(ECO_BASE_SLICE_DEF) is missing"; exit 1; }
	@awk '!moved && $$1 == "-" && $$5 == "PLACED" && $$6 == "(" { $$7 += 54; moved = 1 } { print }' \
	  $(ECO_BASE_SLICE_DEF) > $(ECO_BASE_SELFTEST)/final.def
	$(call expect_failure,eco-base,FAIL eco base: .*final.def differs from release 2.0,$(MAKE) --no-print-directory \
	  check-eco-base ECO_BASE_SLICE_DEF=$(ECO_BASE_SELFTEST)/final.def ECO_BASE_STAMP=$(ECO_BASE_SELFTEST)/checked.txt)

selftest-eco-base-line:
	@mkdir -p $(ECO_BASE_SELFTEST)
	@grep -v "12_eco.def" $(ECO_BASE_SUMS) > $(ECO_BASE_SELFTEST)/release.sha256
	$(call expect_failure,eco-base-line,FAIL eco base: .*holds 0 lines for build/salado_mv/12_eco.def,$(MAKE) \
	  --no-print-directory check-eco-base ECO_BASE_SUMS=$(ECO_BASE_SELFTEST)/release.sha256 \
	  ECO_BASE_STAMP=$(ECO_BASE_SELFTEST)/checked.txt)
