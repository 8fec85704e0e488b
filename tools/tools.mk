# Team tools

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

# Synthesize level $(1) from the RTL files $(2) into build/$(1)/synth, with the tile's slow view $(3) at the top
define synth_level
mkdir -p build/$(1)/synth
printf '%s\n' $(2) > build/$(1)/synth/files.f
$(SYNTH) tools/synth.tcl $(1) build/$(1)/synth build/$(1)/synth/files.f $(3) 2>&1 | tee build/$(1)/synth/synth.log
endef

include tools/equivalence.mk
