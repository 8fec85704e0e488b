# Physical stages of pfl_tile and pfl_top

PYTHON ?= python3
THREADS ?= 8
FLOW_THREADS ?= $(THREADS)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_VIEWS := build/pfl_tile/views
ABSTRACT_STAGE ?= 3_place

FLOW_SCRIPTS := flow/common.tcl flow/scan.tcl flow/guides.tcl
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
LEVEL_LEFS_pfl_tile := $(CELL_LEFS)
LEVEL_LEFS_pfl_top := $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/pfl_tile.lef

.PHONY: place-tile place-top tile-views

place-tile: build/pfl_tile/3_place.odb build/pfl_tile/3_place.png
place-top: build/pfl_top/3_place.odb build/pfl_top/3_place.png
tile-views: $(TILE_VIEWS)/pfl_tile.lef

# Run flow script $(2) on level $(1) with settings $(3), its log under build/$(1)/logs
define flow_stage
mkdir -p build/$(1)/logs
LEVEL=$(1) PFL_BUILD=build/$(1) PFL_NETLIST=build/$(1)/synth/1_synth.v PFL_SDC=constraints/$(1).sdc \
  PFL_TILE_ABSTRACT=$(TILE_VIEWS) PFL_ABSTRACT_STAGE=$(ABSTRACT_STAGE) SIGNOFF_MODE=func $(3) \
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

.NOTINTERMEDIATE: build/%/1_floorplan.odb build/%/2_pdn.odb build/%/3_place.odb

build/%/1_floorplan.def: build/%/1_floorplan.odb ;
build/%/2_pdn.def: build/%/2_pdn.odb ;
build/%/3_place.def: build/%/3_place.odb ;

# The top places the tile as a block, from its abstract and slow timing view
build/pfl_top/1_floorplan.odb: $(TILE_VIEWS)/pfl_tile.lef

$(TILE_VIEWS)/pfl_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/pfl_tile_$(corner).lib) &: \
    build/pfl_tile/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$(call flow_stage,pfl_tile,abstract,PFL_VIEWS=1 PFL_CORNER=FF,_FF)
	$(call flow_stage,pfl_tile,abstract,PFL_VIEWS=1 PFL_CORNER=TT,_TT)
	$(call flow_stage,pfl_tile,abstract,PFL_VIEWS=1 PFL_CORNER=SS,_SS)

# Pictures
build/%.png: build/%.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ \
	  LAYOUT_LEFS="$(LEVEL_LEFS_$(firstword $(subst /, ,$*)))" \
	  openroad -no_init -exit scripts/layout_image.tcl
