# Equivalence of the netlists with the RTL

EQUIVALENCE_DIR ?= build/checks/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 3600
EQUIVALENCE_TILE_NETLIST ?= build/pfl_tile/6_final.v
EQUIVALENCE_TOP_NETLIST ?= build/pfl_top/6_final.v
EQUIVALENCE_RUN = SYNTH=$(SYNTH) EQ=$(EQ) $(PYTHON) tools/equivalence.py \
  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)

.PHONY: equivalence equivalence-tile equivalence-top equivalence-selftest

# Prove both levels, the second even when the first fails
equivalence:
	@failed=""; \
	for level in tile top; do \
	  $(MAKE) --no-print-directory equivalence-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "equivalence: failed:$$failed"; exit 1; fi; \
	echo "equivalence: both levels proved"

equivalence-tile:
	$(EQUIVALENCE_RUN) pfl_tile $(EQUIVALENCE_TILE_NETLIST) --out $(EQUIVALENCE_DIR)/pfl_tile

# The tile stays a block, read from its slow view where synthesis of the top read one
equivalence-top:
	$(EQUIVALENCE_RUN) pfl_top $(EQUIVALENCE_TOP_NETLIST) --out $(EQUIVALENCE_DIR)/pfl_top \
	  $(addprefix --tile-lib ,$(TILE_LIB))

# Turn one AND2 before a flop into an OR2 in the tile's synthesized netlist, and expect a difference
equivalence-selftest: build/pfl_tile/synth/1_synth.v
	mkdir -p $(EQUIVALENCE_DIR)/selftest
	$(PYTHON) scripts/mutate_netlist.py $< $(EQUIVALENCE_DIR)/selftest/pfl_tile_mutant.v
	@status=0; \
	$(EQUIVALENCE_RUN) pfl_tile $(EQUIVALENCE_DIR)/selftest/pfl_tile_mutant.v \
	  --out $(EQUIVALENCE_DIR)/selftest/pfl_tile || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "equivalence-selftest: FAIL, the mutant was not shown to differ (exit $$status)"; exit 1; \
	fi; \
	echo "equivalence-selftest: PASS, the mutant differs from the RTL"
