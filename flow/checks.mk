# Project checks that the sign-off command does not make

CHECK_THREADS ?= 4
CHECKS_DIR := build/checks

.PHONY: scan-shift xcheck flat-timing check-targets

# Shift a pattern through every chain of both levels' stitched netlists
scan-shift:
	$(PYTHON) scripts/scan_shift.py --out $(CHECKS_DIR)/scan --jobs $(CHECK_THREADS) $(SCAN_SHIFT_ARGS)

# Four-state simulation of each reset alone, with every control output and register known after it
xcheck:
	SIM=$(SIM) XCHECK_OUT=$(CHECKS_DIR)/xcheck bash tools/xcheck.sh

# Setup and hold of the top with its tiles flat, in both modes at SS and FF
# The router's timer reads the flat design in seconds, against minutes for OpenSTA.
FLAT_TIMING_STA ?= $(PNR)

flat-timing:
	$(PYTHON) scripts/flat_timing.py --out $(CHECKS_DIR)/flat_timing --threads $(CHECK_THREADS) --sta $(FLAT_TIMING_STA) \
	  $(FLAT_TIMING_ARGS)

# Vt mix, port register skew across the levels and the tile's routing overflow
check-targets:
	$(PYTHON) scripts/check_targets.py --arrivals '$(CHECKS_DIR)/flat_timing/func_{corner}.arrivals.tsv' \
	  $(CHECK_TARGETS_ARGS)

# Proof that the tile reads its track ranks only two or more cycles after a sort start, with no
# element written since, so that a sort started in every cycle gives the same reads
SORT_WINDOW_DIR := $(CHECKS_DIR)/sort_window

.PHONY: prove-sort-window prove-sort-window-selftest

prove-sort-window:
	sby -f -d $(SORT_WINDOW_DIR)/proof tb/formal/pfl_sort_window.sby proof

# The same proof with the sort start held low must fail
prove-sort-window-selftest:
	@status=0; \
	sby -f -d $(SORT_WINDOW_DIR)/stuck_low tb/formal/pfl_sort_window.sby stuck_low || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  echo "prove-sort-window-selftest: FAIL, the held sort start was not refuted (exit $$status)"; exit 1; \
	fi; \
	echo "prove-sort-window-selftest: PASS, the held sort start breaks the property"
