# Hand-off views of pfl_tile and pfl_top

VIEW_LEVELS := pfl_tile pfl_top
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_TIMER ?= $(PNR)
VIEWS_JOBS ?= 4

.PHONY: views

# The top's abstract and timing views, from its finished layout in build folder $(1), each corner in a session
# of its own, with $(2) in the log names. PFL_VIEWS leaves the clock ports without a driving cell, which would
# else count into every arc.
define top_views
$(1)/views/pfl_top.lef $(foreach corner,$(VIEW_CORNERS),$(1)/views/pfl_top_$(corner).lib) &: \
    $(1)/6_final.odb flow/abstract.tcl constraints/pfl_top.sdc
	$$(call flow_stage,pfl_top,abstract,PFL_BUILD=$(1) PFL_VIEWS=1 PFL_CORNER=FF PFL_ABSTRACT_STAGE=6_final,$(2)_FF)
	$$(call flow_stage,pfl_top,abstract,PFL_BUILD=$(1) PFL_VIEWS=1 PFL_CORNER=TT PFL_ABSTRACT_STAGE=6_final,$(2)_TT)
	$$(call flow_stage,pfl_top,abstract,PFL_BUILD=$(1) PFL_VIEWS=1 PFL_CORNER=SS PFL_ABSTRACT_STAGE=6_final,$(2)_SS)
endef

# Constraints of a level in each mode, written from its finished layout in build folder $(2)
define mode_constraints
$(2)/views/$(1)_%.sdc: $(2)/6_final.odb $(2)/6_final.spef constraints/$(1).sdc flow/mode_sdc.tcl
	$$(call flow_stage,$(1),mode_sdc,PFL_BUILD=$(2) PFL_MODE=$$*,$(3)_$$*)
endef

# For release 1.2's top and for the tops with each ECO, from its own build folder
$(eval $(call top_views,build/pfl_top,))
$(eval $(call top_views,build/pfl_top_eco,_eco))
$(eval $(call top_views,build/pfl_top_eco2,_eco2))
$(foreach level,$(VIEW_LEVELS),$(eval $(call mode_constraints,$(level),build/$(level))))
$(eval $(call mode_constraints,pfl_top,build/pfl_top_eco,_eco))
$(eval $(call mode_constraints,pfl_top,build/pfl_top_eco2,_eco2))
.NOTINTERMEDIATE: $(foreach level,$(VIEW_LEVELS),build/$(level)/views/$(level)_%.sdc) $(ECO_TOP_VIEWS)/pfl_top_%.sdc \
  $(ECO2_TOP_VIEWS)/pfl_top_%.sdc

# Build folder of each level's views: release 1.3's top is the counter saturation ECO's, release 1.4's the
# snapshot hold ECO's
VIEW_BUILD_pfl_tile := build/pfl_tile
VIEW_BUILD_pfl_top_1.2 := build/pfl_top
VIEW_BUILD_pfl_top_1.3 := build/pfl_top_eco
VIEW_BUILD_pfl_top_1.4 := build/pfl_top_eco2
VIEW_BUILD_pfl_top := $(VIEW_BUILD_pfl_top_$(VIEWS_RELEASE))
RELEASE_TOP_VIEWS := $(VIEW_BUILD_pfl_top)/views

# Copies under the hand-off folder. The extraction has one set of rules, so each corner's SPEF is
# the same file, and the corners differ in the cell views alone.
copy_view = mkdir -p $(@D) && cp $< $@

define handoff_files
$(HANDOFF)/$(1)/$(1).gds: $(VIEW_BUILD_$(1))/6_final.gds ; $$(copy_view)
$(HANDOFF)/$(1)/$(1).v: $(VIEW_BUILD_$(1))/6_final.v ; $$(copy_view)
$(HANDOFF)/$(1)/$(1).lef: $(VIEW_BUILD_$(1))/views/$(1).lef ; $$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.lib: $(VIEW_BUILD_$(1))/views/$(1)_%.lib ; $$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.sdc: $(VIEW_BUILD_$(1))/views/$(1)_%.sdc ; $$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.spef: $(VIEW_BUILD_$(1))/6_final.spef ; $$(copy_view)
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call handoff_files,$(level))))

HANDOFF_VIEWS := $(foreach level,$(VIEW_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc)))

# The integration guide goes with the views
$(HANDOFF)/integration.rst: doc/integration.rst ; $(copy_view)

# A later release's top keeps release 1.2's pins in its abstract and timing views
.PHONY: view-pins

view-pins: $(TOP_VIEWS)/pfl_top.lef $(RELEASE_TOP_VIEWS)/pfl_top.lef scripts/view_pins.py \
    $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/pfl_top_$(corner).lib $(RELEASE_TOP_VIEWS)/pfl_top_$(corner).lib)
	$(PYTHON) scripts/view_pins.py pfl_top --lef $(TOP_VIEWS)/pfl_top.lef $(RELEASE_TOP_VIEWS)/pfl_top.lef \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(TOP_VIEWS)/pfl_top_$(corner).lib $(RELEASE_TOP_VIEWS)/pfl_top_$(corner).lib)

# Read every view back in the tool that takes it, and fail on any that does not read
views: $(HANDOFF_VIEWS) $(HANDOFF)/integration.rst scripts/check_views.py scripts/check_views.tcl scripts/annotation.tcl scripts/inputs.tcl \
    $(if $(filter 1.2,$(VIEWS_RELEASE)),,view-pins)
	$(KLAYOUT_PYTHON) scripts/check_views.py $(VIEW_LEVELS) --handoff $(HANDOFF) \
	  --timer $(VIEWS_TIMER) --jobs $(VIEWS_JOBS) 2>&1 | tee $(HANDOFF)/check_views.log
