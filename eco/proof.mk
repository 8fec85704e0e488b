# Proof of the saturating event counters

COUNTERS_DIR := $(CHECKS_DIR)/counters
COUNTERS_PROOF := eco/formal/pfl_core_counters.sby
COUNTERS_FILES := $(COUNTERS_PROOF) eco/formal/pfl_core_counters_check.sv

.PHONY: prove-counters prove-counters-selftest

# Patched counters against their reference, from any state of the unit
prove-counters: $(ECO_SRC)/patched $(COUNTERS_FILES)
	@echo "prove-counters: proving the patched counters in $(COUNTERS_DIR)/patched"
	@start=$$SECONDS; status=0; \
	sby -f -d $(COUNTERS_DIR)/patched $(COUNTERS_PROOF) patched || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  echo "prove-counters: FAIL, the proof did not pass (exit $$status), see $(COUNTERS_DIR)/patched/logfile.txt"; \
	  exit 1; \
	fi; \
	echo "prove-counters: PASS, every property proved in $$((SECONDS - start)) s"

# The same proof on the unpatched counters must end in a counterexample
prove-counters-selftest: $(COUNTERS_FILES)
	@echo "prove-counters-selftest: running the proof on the unpatched counters in $(COUNTERS_DIR)/unpatched"
	@start=$$SECONDS; status=0; \
	sby -f -d $(COUNTERS_DIR)/unpatched $(COUNTERS_PROOF) unpatched || status=$$?; \
	if [ $$status -ne 2 ] || [ ! -s $(COUNTERS_DIR)/unpatched/engine_0/trace.vcd ]; then \
	  echo "prove-counters-selftest: FAIL, the unpatched counters were not refuted (exit $$status)"; exit 1; \
	fi; \
	sed -n 's/^.*summary: *failed assertion /prove-counters-selftest: failed /p' $(COUNTERS_DIR)/unpatched/logfile.txt; \
	echo "prove-counters-selftest: PASS, the wrapping counters break the proof in $$((SECONDS - start)) s," \
	  "trace in $(COUNTERS_DIR)/unpatched/engine_0/trace.vcd"
