# Equivalence of the netlists with the RTL

EQUIVALENCE_DIR ?= build/checks/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 3600
EQUIVALENCE_TILE_NETLIST ?= build/pfl_tile/6_final.v
EQUIVALENCE_TOP_NETLIST ?= build/pfl_top/6_final.v
EQUIVALENCE_RUN = SYNTH=$(SYNTH) EQ=$(EQ) $(PYTHON) tools/equivalence.py \
  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)

.PHONY: equivalence equivalence-tile equivalence-top equivalence-selftest equivalence-eco equivalence-eco-selftest \
        equivalence-eco-unpatched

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

# The top with the counter saturation ECO, against the patched RTL
EQUIVALENCE_ECO_NETLIST ?= build/pfl_top_eco/6_final.v
EQUIVALENCE_ECO_BUDGET ?= 600

equivalence-eco: build/pfl_top_eco/synth/1_synth.v
	$(EQUIVALENCE_RUN) pfl_top $(EQUIVALENCE_ECO_NETLIST) --design eco/pfl_top_eco.json \
	  --stages build/pfl_top_eco/synth/stages --tile-lib $(TILE_SLOW_VIEW) --out $(EQUIVALENCE_DIR)/pfl_top_eco

# The ECO top against the frozen design must differ, and at the changed registers of the five error counters only.
# Against release 1.2's routed netlist, which equivalence-top proves equal to the frozen RTL, the registers pair
# by name. With the changed registers' data cut to free inputs in both, the two must be equal; uncut, they must
# differ, at those registers. The tool lists the differences that its random cycles happen to show, a different
# share in each run, so the uncut run takes its first differences.
ECO_CUT := u_core_counters\.gen_counter\[[2-6]\]\.(low_q\[[0-3]\]|carry_q)\$$_DFF_P_

# Compare netlist $(1) with the earlier release's netlist $(2), register by register, in folder $(3): equal with
# the data of the instances that $(4) matches cut to free inputs, and uncut differing only at their compare points
# $(5)
define release_comparison
$(EQUIVALENCE_RUN) pfl_top $(1) --golden-netlist $(2) --tile-lib $(TILE_SLOW_VIEW) \
  --out $(EQUIVALENCE_DIR)/$(3)_cut --cut '$(4)'
$(EQUIVALENCE_RUN) pfl_top $(1) --golden-netlist $(2) --tile-lib $(TILE_SLOW_VIEW) \
  --out $(EQUIVALENCE_DIR)/$(3) --expect-differences '($(4)):$(5)' --first-difference
endef

equivalence-eco-selftest: build/pfl_top/6_final.v
	$(call release_comparison,$(EQUIVALENCE_ECO_NETLIST),build/pfl_top/6_final.v,pfl_top_eco_release_1_2,$(ECO_CUT),data)

# The proof against the frozen RTL itself, which must fail at the APB read data. A difference shows there only
# after 65,535 counted events, and the proof has not found one within its budget, so the run stays open.
equivalence-eco-unpatched:
	$(EQUIVALENCE_RUN) pfl_top $(EQUIVALENCE_ECO_NETLIST) --budget $(EQUIVALENCE_ECO_BUDGET) \
	  --stages build/pfl_top/synth/stages --tile-lib $(TILE_SLOW_VIEW) --out $(EQUIVALENCE_DIR)/pfl_top_eco_unpatched \
	  --expect-differences 'prdata\[([0-9]+)\]' --open-as pfl_top_eco_equivalence_unpatched

# The top with the snapshot hold ECO, against its patched RTL
EQUIVALENCE_ECO2_NETLIST ?= build/pfl_top_eco2/6_final.v

.PHONY: equivalence-eco2 equivalence-eco2-selftest equivalence-eco2-unpatched

equivalence-eco2: build/pfl_top_eco2/synth/1_synth.v
	$(EQUIVALENCE_RUN) pfl_top $(EQUIVALENCE_ECO2_NETLIST) --design eco/pfl_top_eco2.json \
	  --stages build/pfl_top_eco2/synth/stages --tile-lib $(TILE_SLOW_VIEW) --out $(EQUIVALENCE_DIR)/pfl_top_eco2

# Against release 1.3's routed netlist, register by register, the ECO top must be equal with the data of the
# snapshot registers, their clock gate and the APB response registers cut to free inputs, and differ uncut, there
ECO2_CUT := u_core_counters\.snapshot\[[0-9]+\]\$$_DFF_P_|u_core_counters\.u_snapshot_gate\.u_icg|u_apb\.(prdata\[[0-9]+\]|pslverr)\$$_SDFF_PP0_

equivalence-eco2-selftest: build/pfl_top_eco/6_final.v
	$(call release_comparison,$(EQUIVALENCE_ECO2_NETLIST),build/pfl_top_eco/6_final.v,pfl_top_eco2_release_1_3,$(ECO2_CUT),(data|input))

# Against release 1.3's patched RTL the proof must fail at the APB response, where a counter read while an apply
# is busy fails only with the ECO. The proof stops at its first differences, which must all be there.
equivalence-eco2-unpatched: build/pfl_top_eco/synth/1_synth.v
	$(EQUIVALENCE_RUN) pfl_top $(EQUIVALENCE_ECO2_NETLIST) --design eco/pfl_top_eco.json \
	  --stages build/pfl_top_eco/synth/stages --tile-lib $(TILE_SLOW_VIEW) \
	  --out $(EQUIVALENCE_DIR)/pfl_top_eco2_unpatched --expect-differences '(prdata|pslverr)(\[[0-9]+\])?' \
	  --first-difference
