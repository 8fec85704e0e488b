# Hand-off views of pfl_tile and pfl_top

VIEW_LEVELS := pfl_tile pfl_top
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_TIMER ?= $(PNR)
VIEWS_JOBS ?= 4

.PHONY: views

# The top's abstract and timing views, from its finished layout, each corner in a session of its own.
# PFL_VIEWS leaves the clock ports without a driving cell, which would else count into every arc.
$(TOP_VIEWS)/pfl_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/pfl_top_$(corner).lib) &: \
    build/pfl_top/6_final.odb flow/abstract.tcl constraints/pfl_top.sdc
	$(call flow_stage,pfl_top,abstract,PFL_VIEWS=1 PFL_CORNER=FF PFL_ABSTRACT_STAGE=6_final,_FF)
	$(call flow_stage,pfl_top,abstract,PFL_VIEWS=1 PFL_CORNER=TT PFL_ABSTRACT_STAGE=6_final,_TT)
	$(call flow_stage,pfl_top,abstract,PFL_VIEWS=1 PFL_CORNER=SS PFL_ABSTRACT_STAGE=6_final,_SS)

# Constraints of each level in each mode, written from its finished layout
define mode_constraints
build/$(1)/views/$(1)_%.sdc: build/$(1)/6_final.odb build/$(1)/6_final.spef constraints/$(1).sdc flow/mode_sdc.tcl
	$$(call flow_stage,$(1),mode_sdc,PFL_MODE=$$*,_$$*)
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call mode_constraints,$(level))))
.NOTINTERMEDIATE: $(foreach level,$(VIEW_LEVELS),build/$(level)/views/$(level)_%.sdc)

# Copies under the hand-off folder. The extraction has one set of rules, so each corner's SPEF is
# the same file, and the corners differ in the cell views alone.
copy_view = mkdir -p $(@D) && cp $< $@

define handoff_files
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/6_final.gds ; $$(copy_view)
$(HANDOFF)/$(1)/$(1).v: build/$(1)/6_final.v ; $$(copy_view)
$(HANDOFF)/$(1)/$(1).lef: build/$(1)/views/$(1).lef ; $$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.lib: build/$(1)/views/$(1)_%.lib ; $$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.sdc: build/$(1)/views/$(1)_%.sdc ; $$(copy_view)
$(HANDOFF)/$(1)/$(1)_%.spef: build/$(1)/6_final.spef ; $$(copy_view)
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call handoff_files,$(level))))

HANDOFF_VIEWS := $(foreach level,$(VIEW_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc)))

# The integration guide goes with the views
$(HANDOFF)/integration.rst: doc/integration.rst ; $(copy_view)

# Read every view back in the tool that takes it, and fail on any that does not read
views: $(HANDOFF_VIEWS) $(HANDOFF)/integration.rst scripts/check_views.py scripts/check_views.tcl scripts/annotation.tcl scripts/inputs.tcl
	$(KLAYOUT_PYTHON) scripts/check_views.py $(VIEW_LEVELS) --handoff $(HANDOFF) \
	  --timer $(VIEWS_TIMER) --jobs $(VIEWS_JOBS) 2>&1 | tee $(HANDOFF)/check_views.log
