# Counter saturation ECO on the release 1.2 top

ECO := build/pfl_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/counters.patch eco/model.patch eco/bench.patch
ECO_BASE := $(wildcard rtl/*.sv rtl/sim/* tb/pfl_top_tb.sv model/*.py) $(wildcard tests/cases/top/*.hex)

.PHONY: eco-sources synth-eco

eco-sources: $(ECO_SRC)/patched
synth-eco: $(ECO)/synth/1_synth.v

# Copy the frozen sources, apply the patches, and write the patched bench's vectors beside them
$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_BASE) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases/top $(ECO_SRC)/tests/cases/top
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SRC) < $$patch; \
	done
	$(PYTHON) $(ECO_SRC)/model/gen_top_vectors.py
	touch $@

# Synthesis of the patched RTL, as the top's
$(ECO)/synth/1_synth.v: $(ECO_SRC)/patched eco/pfl_top_eco.json constraints/pfl_top.sdc tools/synth.tcl tools/tools.mk \
    $(TILE_SLOW_VIEW)
	$(call synth_level,pfl_top,$(call design_files,eco/pfl_top_eco.json),$(TILE_SLOW_VIEW),$(ECO)/synth)

include eco/proof.mk
include eco/stage.mk

# Routing results of the ECO top against the open items
.PHONY: check-route-eco

check-route-eco: $(ECO)/6_final.odb scripts/check_route.py
	$(PYTHON) scripts/check_route.py pfl_top_eco
