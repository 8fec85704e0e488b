# Snapshot hold ECO on the release 1.3 top

ECO2 := build/pfl_top_eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/snapshot.patch eco/snapshot_model.patch eco/snapshot_bench.patch

.PHONY: eco2-sources synth-eco2 eco-snapshot eco-snapshot-place eco-snapshot-grt

eco2-sources: $(ECO2_SRC)/patched
synth-eco2: $(ECO2)/synth/1_synth.v

# Copy release 1.3's patched sources, apply this ECO's patches, and write the vectors beside them
$(ECO2_SRC)/patched: $(ECO_SRC)/patched $(ECO2_PATCHES) eco/snapshot.mk
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)/tests/cases
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO2_SRC)/
	cp -r $(ECO_SRC)/tests/cases/top $(ECO2_SRC)/tests/cases/top
	for patch in $(ECO2_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO2_SRC) < $$patch; \
	done
	$(PYTHON) $(ECO2_SRC)/model/gen_top_vectors.py
	touch $@

# Synthesis of the patched RTL, as the top's
$(ECO2)/synth/1_synth.v: $(ECO2_SRC)/patched eco/pfl_top_eco2.json constraints/pfl_top.sdc tools/synth.tcl tools/tools.mk \
    $(TILE_SLOW_VIEW)
	$(call synth_level,pfl_top,$(call design_files,eco/pfl_top_eco2.json),$(TILE_SLOW_VIEW),$(ECO2)/synth)

# The ECO stage on release 1.3's routed top: new cells for the snapshot's take and restore, an AND on each
# snapshot register's data, and the apply's busy level in the counter read check
ECO2_START ?= $(ECO)/6_final.odb
ECO2_START_SPEF ?= $(ECO2_START:.odb=.spef)

LEVEL_LEFS_pfl_top_eco2 = $(LEVEL_LEFS_pfl_top)
LEVEL_GDS_pfl_top_eco2 = $(LEVEL_GDS_pfl_top)
LEVEL_EMPTY_pfl_top_eco2 = $(LEVEL_EMPTY_pfl_top)

eco2_step = LEVEL=pfl_top PFL_SDC=constraints/pfl_top.sdc PFL_ECO_STEP=$(1) PFL_ECO_START=$(ECO2_START) \
  PFL_ECO_START_SPEF=$(ECO2_START_SPEF)

eco-snapshot: $(ECO2)/6_final.odb $(ECO2)/6_final.gds $(ECO2)/reports/6_final.eco_area.png
eco-snapshot-place: $(ECO2)/7_1_eco_place.odb
eco-snapshot-grt: $(ECO2)/7_2_eco_grt.odb

$(ECO2)/7_1_eco_place.odb: $(ECO2_START) $(ECO2_START_SPEF) flow/eco_snapshot.tcl $(PNR_HOOKS)
	$(call flow_stage,pfl_top_eco2,eco_snapshot,$(call eco2_step,place),_place)

$(ECO2)/7_2_eco_grt.odb: $(ECO2)/7_1_eco_place.odb
	$(call flow_stage,pfl_top_eco2,eco_snapshot,$(call eco2_step,global),_grt)

$(ECO2)/6_final.odb: $(ECO2)/7_2_eco_grt.odb
	$(call flow_stage,pfl_top_eco2,eco_snapshot,$(call eco2_step,route),_route)
	$(PYTHON) flow/path_summary.py $(ECO2)/reports/6_final.paths.json --output $(ECO2)/reports/6_final.paths.txt

$(ECO2)/6_final.gds: build/pfl_tile/6_final.gds

$(ECO2)/reports/6_final.eco_area.png: $(ECO2)/6_final.def scripts/eco_area_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEFS="$(LEVEL_LEFS_pfl_top)" \
	  LAYOUT_CELLS=$(ECO2)/reports/6_final.new_cells.txt openroad -no_init -exit scripts/eco_area_image.tcl

# Routing results of the ECO top against the open items
.PHONY: check-route-eco2

check-route-eco2: $(ECO2)/6_final.odb scripts/check_route.py
	$(PYTHON) scripts/check_route.py pfl_top_eco2
