# Physical stages of pfl_tile and pfl_top

PYTHON ?= python3
THREADS ?= 8
FLOW_THREADS ?= $(THREADS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_VIEWS := build/pfl_tile/views
TOP_VIEWS := build/pfl_top/views
ECO_TOP_VIEWS := build/pfl_top_eco/views
ECO2_TOP_VIEWS := build/pfl_top_eco2/views

# Release whose top the hand-off views are written from: 1.3 is the top with the counter saturation ECO, 1.4
# the top with the snapshot hold ECO as well. An earlier release's views go to a folder of their own.
VIEWS_RELEASE ?= 1.4
HANDOFF := build/handoff$(if $(filter-out 1.4,$(VIEWS_RELEASE)),_$(VIEWS_RELEASE))
ABSTRACT_STAGE ?= 6_final
ROUTED_STAGE ?= 5_2_route
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

PNR_HOOKS ?= $(wildcard tools/pnr_hooks.tcl)
FLOW_SCRIPTS := flow/common.tcl flow/scan.tcl flow/guides.tcl
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
LEVEL_LEFS_pfl_tile := $(CELL_LEFS)
LEVEL_LEFS_pfl_top := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/pfl_tile.lef

# Layouts of the cells and blocks that each level places; the SRAMs have none and stay black boxes
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
LEVEL_GDS_pfl_tile := $(CELL_GDS)
LEVEL_GDS_pfl_top := $(CELL_GDS) build/pfl_tile/6_final.gds
LEVEL_EMPTY_pfl_top := fakeregfile_*

.PHONY: place-tile place-top tile-views grt-tile grt-top route-tile route-top eco-tile eco-top \
        gds-tile gds-top check-route loops-tile cell-classes cell-power congestion-images crossing-top

place-tile: build/pfl_tile/3_place.odb build/pfl_tile/3_place.png
place-top: build/pfl_top/3_place.odb build/pfl_top/3_place.png
tile-views: $(TILE_VIEWS)/pfl_tile.lef
grt-tile: build/pfl_tile/5_1_grt.odb
grt-top: build/pfl_top/5_1_grt.odb
route-tile: build/pfl_tile/6_final.odb build/pfl_tile/6_final.png
route-top: build/pfl_top/6_final.odb build/pfl_top/6_final.png
eco-tile: build/pfl_tile/5_3_eco.odb
eco-top: build/pfl_top/5_3_eco.odb
gds-tile: build/pfl_tile/6_final.gds
gds-top: build/pfl_top/6_final.gds

# Run flow script $(2) on level $(1) with settings $(3), its log under build/$(1)/logs
define flow_stage
mkdir -p build/$(1)/logs
LEVEL=$(1) PFL_BUILD=build/$(1) PFL_NETLIST=build/$(1)/synth/1_synth.v PFL_SDC=constraints/$(1).sdc \
  PFL_TILE_ABSTRACT=$(TILE_VIEWS) PFL_ABSTRACT_STAGE=$(ABSTRACT_STAGE) PFL_TOOL_HOOKS=$(PNR_HOOKS) SIGNOFF_MODE=func $(3) \
  $(PNR) -threads $(FLOW_THREADS) -exit flow/$(2).tcl 2>&1 | tee build/$(1)/logs/$(2)$(4).log
endef

# Floorplan, power grid and placement
build/%/1_floorplan.odb: build/%/synth/1_synth.v constraints/%.sdc flow/1_floorplan.tcl \
    flow/floorplan/%.tcl flow/settings/%.tcl $(FLOW_SCRIPTS)
	$(call flow_stage,$*,1_floorplan)

build/%/2_pdn.odb: build/%/1_floorplan.odb flow/2_pdn.tcl flow/pdn/%.tcl
	$(call flow_stage,$*,2_pdn)

build/%/3_place.odb: build/%/2_pdn.odb flow/3_place.tcl flow/path_summary.py
	$(call flow_stage,$*,3_place)
	$(PYTHON) flow/path_summary.py build/$*/reports/3_place.paths.json --output build/$*/reports/3_place.paths.txt

# Clock tree, then hold of the scan chains in a session of their own
build/%/4_cts.odb: build/%/3_place.odb flow/4_cts.tcl flow/scan_hold.tcl $(PNR_HOOKS)
	$(call flow_stage,$*,4_cts)
	$(PYTHON) flow/path_summary.py build/$*/reports/4_cts.paths.json --output build/$*/reports/4_cts.paths.txt
	$(call flow_stage,$*,scan_hold,PFL_STAGE=4_cts,_4_cts)

# Global routing, with the scan chains' hold after it, then detailed routing
build/%/5_1_grt.odb: build/%/4_cts.odb flow/5_route.tcl flow/scan_hold.tcl
	$(call flow_stage,$*,5_route,PFL_ROUTE_STEP=global,_1_grt)
	$(PYTHON) flow/path_summary.py build/$*/reports/5_1_grt.paths.json --output build/$*/reports/5_1_grt.paths.txt
	$(call flow_stage,$*,scan_hold,PFL_STAGE=5_1_grt,_5_1_grt)

build/%/5_2_route.odb: build/%/5_1_grt.odb
	$(call flow_stage,$*,5_route,PFL_ROUTE_STEP=detailed,_2_route)

# Repairs on the routed layout, with incremental routing (make ROUTED_STAGE=5_3_eco)
build/%/5_3_eco.odb: build/%/5_2_route.odb flow/eco.tcl
	$(call flow_stage,$*,eco)

# Fill, final database, parasitics and reports
build/%/6_final.odb: build/%/$(ROUTED_STAGE).odb flow/6_finish.tcl
	$(call flow_stage,$*,6_finish,PFL_ROUTED_STAGE=$(ROUTED_STAGE))
	$(PYTHON) flow/path_summary.py build/$*/reports/6_final.paths.json --output build/$*/reports/6_final.paths.txt

.NOTINTERMEDIATE: build/%/1_floorplan.odb build/%/2_pdn.odb build/%/3_place.odb build/%/4_cts.odb \
  build/%/5_1_grt.odb build/%/5_2_route.odb build/%/5_3_eco.odb build/%/6_final.odb \
  build/%/1_floorplan.def build/%/2_pdn.def build/%/3_place.def build/%/4_cts.def \
  build/%/5_1_grt.def build/%/5_2_route.def build/%/5_3_eco.def \
  build/%/6_final.def build/%/6_final.v build/%/6_final.spef build/%/6_final.sdc

build/%/1_floorplan.def: build/%/1_floorplan.odb ;
build/%/2_pdn.def: build/%/2_pdn.odb ;
build/%/3_place.def: build/%/3_place.odb ;
build/%/4_cts.def: build/%/4_cts.odb ;
build/%/5_1_grt.def: build/%/5_1_grt.odb ;
build/%/5_2_route.def: build/%/5_2_route.odb ;
build/%/5_3_eco.def: build/%/5_3_eco.odb ;
build/%/6_final.def build/%/6_final.v build/%/6_final.spef build/%/6_final.sdc: build/%/6_final.odb ;

# Worst paths of the register loops that a level's settings name, with their cell and wire delay
loops-tile: build/pfl_tile/6_final.odb flow/loops.tcl flow/path_summary.py
	$(call flow_stage,pfl_tile,loops)
	for report in build/pfl_tile/reports/6_final.loop_*.json; do \
	  $(PYTHON) flow/path_summary.py $$report --output $${report%.json}.summary.txt; \
	done

# The top places the tile as a block, from its abstract and slow timing view
build/pfl_top/1_floorplan.odb: $(TILE_VIEWS)/pfl_tile.lef

$(TILE_VIEWS)/pfl_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/pfl_tile_$(corner).lib) &: \
    build/pfl_tile/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$(call flow_stage,pfl_tile,abstract,PFL_VIEWS=1 PFL_CORNER=FF,_FF)
	$(call flow_stage,pfl_tile,abstract,PFL_VIEWS=1 PFL_CORNER=TT,_TT)
	$(call flow_stage,pfl_tile,abstract,PFL_VIEWS=1 PFL_CORNER=SS,_SS)

# GDS, streamed from the final DEF with each cell and block from its own GDS
build/%/6_final.gds: build/%/6_final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --technology $(KLAYOUT_TECH) --prefix $*_ \
	  $(addprefix --lef ,$(LEVEL_LEFS_$*)) $(addprefix --gds ,$(LEVEL_GDS_$*)) \
	  $(addprefix --allow-empty ,$(LEVEL_EMPTY_$*)) --output $@

build/pfl_top/6_final.gds: build/pfl_tile/6_final.gds

# The SRAM's Liberty view without its power tables, for the sign-off, which adds the 3 mW a macro
# that the specification gives for IR analysis
MACRO_VIEWS := build/macros

$(MACRO_VIEWS)/fakeregfile_128x64.lib: $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib scripts/macro_power_view.py
	mkdir -p $(@D)
	$(PYTHON) scripts/macro_power_view.py $< $@

# Cells of each level by the step that added them, with area and leakage at TT
TT_LIBS := $(wildcard $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

build/%/reports/6_final.classes.txt: build/%/6_final.def scripts/cell_classes.py
	$(PYTHON) scripts/cell_classes.py $< $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(TT_LIBS)) --output $@

# The top of the cell reports: pfl_top_eco for the top with the counter saturation ECO
CLASS_TOP ?= pfl_top

cell-classes: build/pfl_tile/reports/6_final.classes.txt build/$(CLASS_TOP)/reports/6_final.classes.txt

# The same with each class's power on the workload, from the whole sign-off's table of instance power
build/%/reports/6_final.class_power.txt: build/%/6_final.def build/signoff/%/power/instances.tsv scripts/cell_classes.py
	$(PYTHON) scripts/cell_classes.py $< $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(TT_LIBS)) \
	  --power build/signoff/$*/power/instances.tsv --output $@

cell-power: build/pfl_tile/reports/6_final.class_power.txt build/$(CLASS_TOP)/reports/6_final.class_power.txt

# Gcell edges at or over capacity after global routing, drawn over the macros
build/%/reports/5_1_grt.congestion.png: build/%/5_1_grt.def scripts/congestion_image.py
	$(PYTHON) scripts/congestion_image.py $< build/$*/reports/5_1_grt.congestion.rpt $@ \
	  $(addprefix --lef ,$(filter-out $(CELL_LEFS),$(LEVEL_LEFS_$*)))

congestion-images: build/pfl_tile/reports/5_1_grt.congestion.png build/pfl_top/reports/5_1_grt.congestion.png

# Nets across the top's tile column boundaries after global routing, by driving unit
build/pfl_top/reports/5_1_grt.crossing.txt: build/pfl_top/5_1_grt.odb flow/crossing.tcl
	$(call flow_stage,pfl_top,crossing,PFL_STAGE=5_1_grt)

crossing-top: build/pfl_top/reports/5_1_grt.crossing.txt

# Routing results against the open items
check-route: build/pfl_tile/6_final.odb build/pfl_top/6_final.odb scripts/check_route.py
	$(PYTHON) scripts/check_route.py pfl_tile pfl_top

# Pictures
build/%.png: build/%.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  LAYOUT_LEFS="$(LEVEL_LEFS_$(firstword $(subst /, ,$*)))" \
	  openroad -no_init -exit scripts/layout_image.tcl

include flow/views.mk
