# Counter saturation ECO stage on the routed top

ECO_START ?= build/pfl_top/6_final.odb
ECO_START_SPEF ?= $(ECO_START:.odb=.spef)
ECO_CONES := $(ECO)/eco/cones.tcl

# The changed registers: low part and carry of the five error counters
ECO_REGISTERS := u_core_counters\.gen_counter\[[2-6]\]\.(low_q\[[0-3]\]|carry_q)\$$_DFF_P_
ECO_REGISTER_COUNT := 25
ECO_LIBERTY := $(wildcard $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/pfl_tile_SS.lib

# The ECO lays out the top level, so the flow's rules for GDS and pictures take the top's views
LEVEL_LEFS_pfl_top_eco = $(LEVEL_LEFS_pfl_top)
LEVEL_GDS_pfl_top_eco = $(LEVEL_GDS_pfl_top)
LEVEL_EMPTY_pfl_top_eco = $(LEVEL_EMPTY_pfl_top)

.PHONY: eco-counters eco-counters-place eco-counters-grt

eco-counters: $(ECO)/6_final.odb $(ECO)/6_final.gds $(ECO)/reports/6_final.eco_area.png
eco-counters-place: $(ECO)/7_1_eco_place.odb
eco-counters-grt: $(ECO)/7_2_eco_grt.odb

# Settings of a step of the ECO stage, run by the flow's stage recipe in the ECO's own folder
eco_step = LEVEL=pfl_top PFL_SDC=constraints/pfl_top.sdc PFL_ECO_STEP=$(1) PFL_ECO_START=$(ECO_START) \
  PFL_ECO_START_SPEF=$(ECO_START_SPEF) PFL_ECO_CONES=$(ECO_CONES)

# Fan-in cones of the changed registers in the patched netlist
$(ECO_CONES): $(ECO)/synth/1_synth.v scripts/eco_cones.py $(TILE_VIEWS)/pfl_tile_SS.lib
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py $< $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --registers '$(ECO_REGISTERS)' --expect $(ECO_REGISTER_COUNT) --output $@

# Cones in, dead logic out, new cells placed and repaired; then global and detailed routes and the finish
$(ECO)/7_1_eco_place.odb: $(ECO_START) $(ECO_START_SPEF) $(ECO_CONES) flow/eco_counters.tcl $(PNR_HOOKS)
	$(call flow_stage,pfl_top_eco,eco_counters,$(call eco_step,place),_place)

$(ECO)/7_2_eco_grt.odb: $(ECO)/7_1_eco_place.odb
	$(call flow_stage,pfl_top_eco,eco_counters,$(call eco_step,global),_grt)

$(ECO)/6_final.odb: $(ECO)/7_2_eco_grt.odb
	$(call flow_stage,pfl_top_eco,eco_counters,$(call eco_step,route),_route)
	$(PYTHON) flow/path_summary.py $(ECO)/reports/6_final.paths.json --output $(ECO)/reports/6_final.paths.txt

$(ECO)/6_final.gds: build/pfl_tile/6_final.gds

# Picture of the area around the new cells
$(ECO)/reports/6_final.eco_area.png: $(ECO)/6_final.def scripts/eco_area_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_LEFS="$(LEVEL_LEFS_pfl_top)" \
	  LAYOUT_CELLS=$(ECO)/reports/6_final.new_cells.txt openroad -no_init -exit scripts/eco_area_image.tcl
